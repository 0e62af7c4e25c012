// Simulation model of the IHP two-port 512x32 SRAM with port conflicts made visible
//
// It behaves as the PDK's functional model (BIST multiplexers, bit mask, write-through,
// one-cycle read) except where both ports touch one word at the same clock edge. The
// macro has no conflict handling there, so a read of a word that the other port writes
// returns X and two writes of one word leave it X. An immediate assertion fails on
// either, because the design must never do it.

// The delay pins only trim the macro's internal timing and are not modelled.
/* verilator lint_off UNUSEDSIGNAL */
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [0:511];
  logic [31:0] a_data_out;
  logic [31:0] b_data_out;

  // BIST multiplexers
  logic        a_clk;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic        b_clk;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;

  assign a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  assign b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  assign b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  assign b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  assign b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  assign b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  // Access of each port at its latest edge
  logic       a_clk_last;
  logic       b_clk_last;
  realtime    a_edge_time;
  logic       a_wrote;
  logic       a_read;
  logic [8:0] a_edge_addr;
  realtime    b_edge_time;
  logic       b_wrote;
  logic       b_read;
  logic [8:0] b_edge_addr;

  initial begin
    a_clk_last = 1'b0;
    b_clk_last = 1'b0;
    a_edge_time = -1.0;
    a_wrote = 1'b0;
    a_read = 1'b0;
    a_edge_addr = '0;
    b_edge_time = -1.0;
    b_wrote = 1'b0;
    b_read = 1'b0;
    b_edge_addr = '0;
  end

  // One process serves both clocks, so the ports see each other's records in a fixed
  // order whatever the simulator's scheduling. The port evaluated second in a time step
  // finds the other's record and spoils the result, and because its assignments are
  // scheduled last the X wins. Times are compared with $realtime, which keeps edges
  // apart even when this file gets a coarse default time unit.
  always @(a_clk or b_clk) begin
    if (a_clk === 1'b1 && a_clk_last === 1'b0) begin
      a_edge_time = $realtime;
      a_wrote = a_men && a_wen;
      a_read = a_men && a_ren;
      a_edge_addr = a_addr;

      if (a_wrote) begin
        memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
        if (a_read) begin
          a_data_out <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
        end
      end else if (a_read) begin
        a_data_out <= memory[a_addr];
      end

      if (b_edge_time == $realtime && b_edge_addr == a_addr) begin
        assert (!(a_wrote && b_read) && !(a_read && b_wrote) && !(a_wrote && b_wrote))
          else $error("SRAM %m: ports A and B access word %0d at the same edge", a_addr);
        if (a_wrote && b_read) begin
          b_data_out <= 'x;
        end
        if (a_read && b_wrote) begin
          a_data_out <= 'x;
        end
        if (a_wrote && b_wrote) begin
          memory[a_addr] <= 'x;
        end
      end
    end

    if (b_clk === 1'b1 && b_clk_last === 1'b0) begin
      b_edge_time = $realtime;
      b_wrote = b_men && b_wen;
      b_read = b_men && b_ren;
      b_edge_addr = b_addr;

      if (b_wrote) begin
        memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
        if (b_read) begin
          b_data_out <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
        end
      end else if (b_read) begin
        b_data_out <= memory[b_addr];
      end

      if (a_edge_time == $realtime && a_edge_addr == b_addr) begin
        assert (!(b_wrote && a_read) && !(b_read && a_wrote) && !(b_wrote && a_wrote))
          else $error("SRAM %m: ports A and B access word %0d at the same edge", b_addr);
        if (b_wrote && a_read) begin
          a_data_out <= 'x;
        end
        if (b_read && a_wrote) begin
          b_data_out <= 'x;
        end
        if (b_wrote && a_wrote) begin
          memory[b_addr] <= 'x;
        end
      end
    end

    a_clk_last = a_clk;
    b_clk_last = b_clk;
  end

  assign A_DOUT = a_data_out;
  assign B_DOUT = b_data_out;

endmodule

/* verilator lint_on UNUSEDSIGNAL */
