// Crossing between the register ring and the core.
// A request and acknowledge toggle pair runs without pause. Each round the core
// snapshots its event counters and toggles the request. The ring side then copies
// the snapshot into the mirror and the shadow into the configuration hold register
// and toggles the acknowledge, after which the core loads its working copy at once.
module ring_cdc (
  input  logic         ring_clk,
  input  logic         clk,
  input  logic         ring_rst_n,
  input  logic         rst_n,
  input  logic         rst_n_pin,
  input  logic         ring_rst_n_pin,
  input  logic         test_mode,
  input  logic         test_enable,

  // ring side
  input  logic [179:0] shadow,
  output logic [203:0] mirror,

  // working copy
  output logic [79:0]  threshold,
  output logic [79:0]  watermark,
  output logic [7:0]   enable,
  output logic [11:0]  bunch_offset,
  output logic         cfg_loaded,

  // events
  input  logic [7:0]   trunc_event,
  input  logic [7:0]   lost_event,
  input  logic         bcr_mismatch_event
);

  // Writable field defaults, as in ring_regs
  localparam logic [179:0] DEFAULTS = {12'd0, 8'hFF, {8{10'd768}}, {8{10'd0}}};

  // Handshake resets
  // Either pin clears the toggles of both domains, so neither side can be left
  // waiting for a toggle that the other side has forgotten.
  logic handshake_pins_n;
  logic core_handshake_rst_n;
  logic ring_handshake_rst_n;

  assign handshake_pins_n = rst_n_pin & ring_rst_n_pin;

  reset_sync u_core_handshake_reset (
    .clk       (clk),
    .rst_n_in  (handshake_pins_n),
    .test_mode (test_mode),
    .rst_n_out (core_handshake_rst_n)
  );

  reset_sync u_ring_handshake_reset (
    .clk       (ring_clk),
    .rst_n_in  (handshake_pins_n),
    .test_mode (test_mode),
    .rst_n_out (ring_handshake_rst_n)
  );

  // Event counters
  logic [16:0]       events;
  logic [16:0][11:0] counts;

  assign events = {bcr_mismatch_event, lost_event, trunc_event};

  // Each counter is clocked only on its events, and its gate is held open during
  // reset, as the snapshot gate below is.
  for (genvar i = 0; i < 17; i++) begin : g_counter
    logic        count_clk;
    logic [11:0] count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((events[i] && count != 12'hFFF) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 12'd1;
      end
    end

    assign counts[i] = count;
  end

  // Core side of the handshake
  logic request;
  logic acknowledge;
  logic acknowledge_sync;
  logic round_open;
  logic round_idle;
  logic load;

  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (core_handshake_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // After a reset the first idle state starts a round without completing one
  assign round_idle = acknowledge_sync == request;
  assign load       = round_idle && round_open;

  always_ff @(posedge clk or negedge core_handshake_rst_n) begin
    if (!core_handshake_rst_n) begin
      request    <= 1'b0;
      round_open <= 1'b0;
    end else if (round_idle) begin
      request    <= !request;
      round_open <= 1'b1;
    end
  end

  // Counter snapshot
  // This gate is held open during reset, and so are the mirror and working copy gates.
  // A reset that is low from time zero has no falling edge, so a simulator applies it
  // to gated flops only at a gated clock edge.
  logic         hold_clk;
  logic [203:0] counter_hold;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (round_idle || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_hold <= '0;
    end else begin
      counter_hold <= counts;
    end
  end

  // Ring side of the handshake
  logic request_sync;
  logic copy;

  sync_2ff u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_handshake_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign copy = request_sync != acknowledge;

  always_ff @(posedge ring_clk or negedge ring_handshake_rst_n) begin
    if (!ring_handshake_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Mirror
  // The copy gates take request_sync and never the raw request. A raw toggle close to
  // the ring_clk edge could leave the gate latch undecided and clip the gated clock.
  logic mirror_clk;

  clock_gate u_mirror_gate (
    .clk         (ring_clk),
    .enable      (copy || !ring_rst_n),
    .test_enable (test_enable),
    .gated_clk   (mirror_clk)
  );

  always_ff @(posedge mirror_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mirror <= '0;
    end else begin
      mirror <= counter_hold;
    end
  end

  // Configuration hold
  // No reset and a gate of its own, so that only a copy writes config_hold. The handshake
  // keeps every copy away from the core's load, but a ring reset can assert in the very
  // cycle of a load and would hand the core a mix of old fields and defaults. Its power-up
  // value is never read, because every reset clears round_open and the first load then
  // waits for a round whose copy has filled it.
  logic         copy_clk;
  logic [179:0] config_hold;

  clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (copy),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    config_hold <= shadow;
  end

  // Working copy
  // config_hold crosses from the ring domain here. It is the handshake, not the gate,
  // that holds it still while load is high.
  logic         load_clk;
  logic [179:0] working;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      working    <= DEFAULTS;
      cfg_loaded <= 1'b0;
    end else begin
      working    <= config_hold;
      cfg_loaded <= 1'b1;
    end
  end

  assign threshold    = working[79:0];
  assign watermark    = working[159:80];
  assign enable       = working[167:160];
  assign bunch_offset = working[179:168];

endmodule
