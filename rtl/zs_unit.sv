// Zero suppression of one channel
//
// The channel word is registered at the pin, and in every cycle of a crossing its two
// hits are compared with the threshold and the survivors are appended to a six-hit
// store, low halfword first. After the third word of a triggered, locked crossing the
// unit pulses pkt_valid for one cycle while the store holds that crossing's hits.
// Threshold and enable are taken once per crossing, so a change never splits one.
module zs_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // channel pins
  input  logic [31:0] ch_data,
  input  logic        ch_valid,

  // crossing of the word in the input register
  input  logic [1:0]  bx_phase,
  input  logic        bx_locked,
  input  logic        bx_l1a,
  input  logic [11:0] bx_id,

  // working copy
  input  logic [9:0]  threshold,
  input  logic        enable,

  // packet
  output logic        pkt_valid,
  output logic [11:0] pkt_id,
  output logic [2:0]  pkt_count,
  output logic [95:0] pkt_hits
);

  // Crossing settings
  // The settings load at the edge that captures the first word of a crossing, and at
  // every edge while unlocked, so the first locked crossing has the current values.
  logic       reload;
  logic       crossing_enable;
  logic [9:0] crossing_threshold;
  logic       capture_enable;

  assign reload = (bx_phase == 2'd2) || !bx_locked;
  assign capture_enable = reload ? enable : crossing_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_enable <= 1'b1;
      crossing_threshold <= '0;
    end else if (reload) begin
      crossing_enable <= enable;
      crossing_threshold <= threshold;
    end
  end

  // Input registers
  // The data register is gated with the enable of the crossing that it captures, and
  // the same value masks the valid bit below, so a stale word never counts.
  logic        data_clk;
  logic [31:0] data_q;
  logic        valid_q;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= ch_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= ch_valid;
    end
  end

  // Threshold compare
  logic word_valid;
  logic low_survives;
  logic high_survives;

  assign word_valid = valid_q && crossing_enable;
  assign low_survives = word_valid && (data_q[9:0] >= crossing_threshold);
  assign high_survives = word_valid && (data_q[25:16] >= crossing_threshold);

  // Compaction
  logic [2:0] base;
  logic [2:0] count_next;

  assign base = (bx_phase == 2'd0) ? 3'd0 : pkt_count;
  assign count_next = base + {2'b0, low_survives} + {2'b0, high_survives};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_count <= '0;
    end else begin
      pkt_count <= count_next;
    end
  end

  // Hit store
  // Each slot has a clock gate of its own and is clocked only when a survivor lands
  // in it, since a free-running store took 4.4 mW at the workload for six loads at
  // most per crossing.
  for (genvar i = 0; i < 6; i++) begin : g_slot
    logic        low_load;
    logic        high_load;
    logic        slot_clk;
    logic [15:0] hit;

    assign low_load = low_survives && (base == 3'(i));
    assign high_load = high_survives && (base + {2'b0, low_survives} == 3'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (low_load || high_load),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      hit <= low_load ? data_q[15:0] : data_q[31:16];
    end

    assign pkt_hits[16*i +: 16] = hit;
  end

  // Trigger and packet
  logic triggered;
  logic triggered_next;

  assign triggered_next = ((bx_phase != 2'd0) && triggered) || (bx_l1a && bx_locked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triggered <= 1'b0;
      pkt_valid <= 1'b0;
    end else begin
      triggered <= triggered_next;
      pkt_valid <= (bx_phase == 2'd2) && bx_locked && triggered_next;
    end
  end

  // The bunch id of the phase 2 word is still held here while pkt_valid is high.
  always_ff @(posedge clk) begin
    pkt_id <= bx_id;
  end

endmodule
