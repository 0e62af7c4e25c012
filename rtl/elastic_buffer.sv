// Event buffer of one channel
//
// An admitted packet (header and kept hits) is written whole into a 16-halfword staging
// FIFO, whose entry e always holds the halfword bound for SRAM halfword position e mod 16.
// The writer moves it into the SRAM, a circular buffer of 1,024 halfwords, two halfwords
// per cycle on an even pointer and one with the bit mask otherwise. The reader fetches one
// word per credit and ships it from the capture flop at the macro pins to the window.
module elastic_buffer #(
  parameter int SKID_DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // packet from zs_unit
  input  logic        pkt_valid,
  input  logic [11:0] pkt_id,
  input  logic [2:0]  pkt_count,
  input  logic [95:0] pkt_hits,

  // configuration
  input  logic [9:0]  watermark,

  // transport to the window
  input  logic        credit,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic [1:0]  rd_half,

  // status
  output logic        chan_over,
  output logic        trunc_event,
  output logic        lost_event
);

  localparam int CreditWidth = $clog2(SKID_DEPTH + 1);

  // Pointers and counts
  // fifo_count and occupancy are kept as registers of their own so that admission
  // needs no pointer subtraction.
  logic [4:0]  fifo_count;
  logic [3:0]  fifo_tail;
  logic [10:0] write_ptr;
  logic [10:0] read_ptr;
  logic [10:0] occupancy;
  logic [CreditWidth-1:0] credit_count;

  // Admission
  logic [2:0]  fifo_room;
  logic [2:0]  sram_room;
  logic [2:0]  room;
  logic [2:0]  kept;
  logic        header_room;
  logic        admit;
  logic        truncated;
  logic [15:0] header;
  logic [3:0]  added;

  always_comb begin
    if (fifo_count <= 5'd7) begin
      fifo_room = 3'd7;
    end else if (fifo_count >= 5'd14) begin
      fifo_room = 3'd0;
    end else begin
      fifo_room = 3'(5'd14 - fifo_count);
    end

    if (occupancy <= 11'd984) begin
      sram_room = 3'd7;
    end else if (occupancy >= 11'd991) begin
      sram_room = 3'd0;
    end else begin
      sram_room = 3'(11'd991 - occupancy);
    end
  end

  assign room = (fifo_room < sram_room) ? fifo_room : sram_room;
  assign kept = (pkt_count < room) ? pkt_count : room;
  assign truncated = (kept != pkt_count);
  assign header_room = (fifo_count != 5'd16) && (occupancy != 11'd1024);
  assign admit = pkt_valid && header_room;
  assign header = {pkt_id, kept, truncated};
  assign added = admit ? {1'b0, kept} + 4'd1 : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trunc_event <= 1'b0;
      lost_event <= 1'b0;
    end else begin
      trunc_event <= admit && truncated;
      lost_event <= pkt_valid && !header_room;
    end
  end

  // Staging FIFO write
  // Halfword i of the packet goes to entry fifo_tail + i, and entry e takes lane e mod 8.
  // A packet has at most seven halfwords, so no two of them share a lane.
  logic [15:0] packet [8];
  logic [15:0] lane [8];
  logic [15:0] staging [16];
  logic [15:0] entry_load;
  logic [15:0] entry_clk;

  always_comb begin
    packet[0] = header;
    for (int i = 1; i < 7; i++) begin
      packet[i] = pkt_hits[16*(i-1) +: 16];
    end
    packet[7] = '0;

    for (int b = 0; b < 8; b++) begin
      lane[b] = packet[3'(b) - fifo_tail[2:0]];
    end

    for (int e = 0; e < 16; e++) begin
      entry_load[e] = admit && ((4'(e) - fifo_tail) <= {1'b0, kept});
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    logic [15:0] entry;

    always_ff @(posedge entry_clk[e]) begin
      entry <= lane[e % 8];
    end

    assign staging[e] = entry;
  end

  // SRAM writer
  // The FIFO head is write_ptr[3:0], so even entries feed the low half of the word and
  // odd entries the high half.
  logic        write_any;
  logic        write_pair;
  logic [1:0]  write_count;
  logic [1:0]  write_mask;
  logic [2:0]  head_pair;

  assign write_any = (fifo_count != 5'd0);
  assign write_pair = !write_ptr[0] && (fifo_count[4:1] != 4'd0);
  assign write_count = {write_pair, write_any && !write_pair};
  assign head_pair = write_ptr[3:1];

  always_comb begin
    if (write_pair) begin
      write_mask = 2'b11;
    end else if (write_ptr[0]) begin
      write_mask = 2'b10;
    end else begin
      write_mask = 2'b01;
    end
  end

  // Reader
  // The macro has no conflict handling, so a read of the word that port A writes in
  // the same cycle is held for one cycle. Comparing nine bits also covers the full
  // buffer, where the low half of the word is rewritten while its high half waits.
  logic       read_waiting;
  logic       read_collision;
  logic       read_credit;
  logic       read_issue;
  logic [1:0] read_half;
  logic [1:0] read_count;

  assign read_waiting = (read_ptr != write_ptr);
  assign read_collision = write_any && (read_ptr[9:1] == write_ptr[9:1]);
  assign read_credit = (credit_count != '0) || credit;
  assign read_issue = read_waiting && read_credit && !read_collision;
  assign read_half = {read_ptr[0] || (read_ptr[10:1] != write_ptr[10:1]), !read_ptr[0]};
  assign read_count = read_issue ? {1'b0, read_half[0]} + {1'b0, read_half[1]} : 2'd0;

  // SRAM input registers
  logic        sram_write_enable;
  logic [8:0]  sram_write_addr;
  logic [31:0] sram_write_data;
  logic [1:0]  sram_write_mask;
  logic        sram_read_enable;
  logic [8:0]  sram_read_addr;
  logic [31:0] sram_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write_enable <= 1'b0;
      sram_read_enable <= 1'b0;
    end else begin
      sram_write_enable <= write_any;
      sram_read_enable <= read_issue;
    end
  end

  // The address, data and mask registers are clocked only in the cycles that
  // issue an access, since the macro ignores its pins while its enable is low.
  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_any),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_write_addr <= write_ptr[9:1];
    sram_write_data <= {staging[{head_pair, 1'b1}], staging[{head_pair, 1'b0}]};
    sram_write_mask <= write_mask;
  end

  always_ff @(posedge read_clk) begin
    sram_read_addr <= read_ptr[9:1];
  end

  sram_2p_512x32 u_sram (
    .write_clk    (clk),
    .write_enable (sram_write_enable),
    .write_addr   (sram_write_addr),
    .write_data   (sram_write_data),
    .write_mask   (sram_write_mask),
    .read_clk     (clk),
    .read_enable  (sram_read_enable),
    .read_addr    (sram_read_addr),
    .read_data    (sram_read_data)
  );

  // Pointer updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_tail <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      occupancy <= '0;
      credit_count <= CreditWidth'(SKID_DEPTH);
    end else begin
      fifo_count <= fifo_count + {1'b0, added} - {3'b0, write_count};
      fifo_tail <= fifo_tail + added;
      write_ptr <= write_ptr + {9'b0, write_count};
      read_ptr <= read_ptr + {9'b0, read_count};
      occupancy <= occupancy + {7'b0, added} - {9'b0, read_count};
      credit_count <= credit_count + CreditWidth'(credit) - CreditWidth'(read_issue);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_over <= 1'b0;
    end else begin
      chan_over <= (occupancy > {1'b0, watermark});
    end
  end

  // Read pipeline
  // rd_data is the capture flop at the macro pins, with nothing in front of it,
  // because clock to output leaves no room for a mux. A clock gate, which sits on
  // the clock side, lets it take B_DOUT only in the cycle after a read.
  logic [1:0] half_address_stage;
  logic       valid_macro_stage;
  logic [1:0] half_macro_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_address_stage <= '0;
      valid_macro_stage <= 1'b0;
      half_macro_stage <= '0;
      rd_valid <= 1'b0;
      rd_half <= '0;
    end else begin
      half_address_stage <= read_half;
      valid_macro_stage <= sram_read_enable;
      half_macro_stage <= half_address_stage;
      rd_valid <= valid_macro_stage;
      rd_half <= half_macro_stage;
    end
  end

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (valid_macro_stage),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= sram_read_data;
  end

endmodule
