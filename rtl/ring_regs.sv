// Serial register ring with its shadow of the writable fields
module ring_regs (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_enable,
  input  logic         ring_din,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_dout,
  output logic [179:0] shadow,
  input  logic [203:0] mirror
);

  // Writable field defaults
  localparam logic [179:0] DEFAULTS = {12'd0, 8'hFF, {8{10'd768}}, {8{10'd0}}};

  // Clock gates
  // Every gate is held open during reset. A reset that is low from time zero has no
  // falling edge, so a simulator applies it to these flops only at a gated clock edge.
  logic shift_enable;
  logic load_enable;
  logic shadow_enable;
  logic shift_clk;
  logic load_clk;
  logic shadow_clk;

  assign shift_enable  = ring_shift || !ring_rst_n;
  assign load_enable   = ring_shift || ring_update || !ring_rst_n;
  assign shadow_enable = (ring_update && !ring_shift) || !ring_rst_n;

  clock_gate u_shift_gate (
    .clk         (ring_clk),
    .enable      (shift_enable),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  clock_gate u_load_gate (
    .clk         (ring_clk),
    .enable      (load_enable),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  clock_gate u_shadow_gate (
    .clk         (ring_clk),
    .enable      (shadow_enable),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  // Ring, writable fields R[179:0]
  logic [179:0] ring_fields;
  logic [203:0] ring_status;

  always_ff @(posedge shift_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_fields <= DEFAULTS;
    end else begin
      ring_fields <= {ring_fields[178:0], ring_din};
    end
  end

  // Ring, read-only fields R[383:180]
  always_ff @(posedge load_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_status <= '0;
    end else if (ring_shift) begin
      ring_status <= {ring_status[202:0], ring_fields[179]};
    end else begin
      ring_status <= mirror;
    end
  end

  // Shadow
  always_ff @(posedge shadow_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shadow <= DEFAULTS;
    end else begin
      shadow <= ring_fields;
    end
  end

  assign ring_dout = ring_status[203];

endmodule
