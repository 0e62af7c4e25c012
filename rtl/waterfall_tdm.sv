// Bunch-synchronous frame multiplexer of the readout concentrator
module waterfall_tdm #(
  parameter int WINDOW_DEPTH = 9
) (
  // clocks and resets
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  // front-end channels
  input  logic [255:0] ch_data,
  input  logic [7:0]   ch_valid,
  input  logic [39:0]  ch_tp,

  // fast commands and slow control
  input  logic         fc_bcr,
  input  logic         fc_l1a,
  input  logic [7:0]   sc_data,
  output logic         throttle,

  // frame output to the serializer
  output logic [127:0] frame_data,
  output logic         frame_sof,
  output logic         frame_valid,

  // register ring
  input  logic         ring_din,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_dout,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int SKID_DEPTH  = 6;
  localparam int INDEX_WIDTH = $clog2(WINDOW_DEPTH);

  // Reset synchronizers
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // Working copy and status
  logic [79:0]  threshold;
  logic [79:0]  watermark;
  logic [7:0]   enable;
  logic [11:0]  bunch_offset;
  logic         cfg_loaded;
  logic [7:0]   chan_over;
  logic [7:0]   trunc_event;
  logic [7:0]   lost_event;
  logic         bcr_mismatch_event;

  // Crossing timing
  logic [1:0]   bx_phase;
  logic         bx_locked;
  logic         bx_l1a;
  logic [11:0]  bx_id;
  logic [1:0]   pack_word;
  logic         pack_run;
  logic [127:0] xbar_data;

  frame_sched u_frame_sched (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .fc_bcr             (fc_bcr),
    .fc_l1a             (fc_l1a),
    .sc_data            (sc_data),
    .ch_tp              (ch_tp),
    .cfg_loaded         (cfg_loaded),
    .bunch_offset       (bunch_offset),
    .chan_over          (chan_over),
    .xbar_data          (xbar_data),
    .frame_data         (frame_data),
    .frame_sof          (frame_sof),
    .frame_valid        (frame_valid),
    .throttle           (throttle),
    .bx_phase           (bx_phase),
    .bx_locked          (bx_locked),
    .bx_l1a             (bx_l1a),
    .bx_id              (bx_id),
    .pack_word          (pack_word),
    .pack_run           (pack_run),
    .bcr_mismatch_event (bcr_mismatch_event)
  );

  // Channels
  logic [23:0]                 next_last_taken;
  logic [7:0]                  next_ready_taken;
  logic [23:0]                 next_last_kept;
  logic [7:0]                  next_ready_kept;
  logic [23:0]                 packet_last;
  logic [23:0]                 take;
  logic [128*WINDOW_DEPTH-1:0] window_data;

  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic        pkt_valid;
    logic [11:0] pkt_id;
    logic [2:0]  pkt_count;
    logic [95:0] pkt_hits;
    logic        credit;
    logic        rd_valid;
    logic [31:0] rd_data;
    logic [1:0]  rd_half;

    zs_unit u_zs (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .ch_data     (ch_data[32*c+:32]),
      .ch_valid    (ch_valid[c]),
      .bx_phase    (bx_phase),
      .bx_locked   (bx_locked),
      .bx_l1a      (bx_l1a),
      .bx_id       (bx_id),
      .threshold   (threshold[10*c+:10]),
      .enable      (enable[c]),
      .pkt_valid   (pkt_valid),
      .pkt_id      (pkt_id),
      .pkt_count   (pkt_count),
      .pkt_hits    (pkt_hits)
    );

    elastic_buffer #(
      .SKID_DEPTH (SKID_DEPTH)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .pkt_valid   (pkt_valid),
      .pkt_id      (pkt_id),
      .pkt_count   (pkt_count),
      .pkt_hits    (pkt_hits),
      .watermark   (watermark[10*c+:10]),
      .credit      (credit),
      .rd_valid    (rd_valid),
      .rd_data     (rd_data),
      .rd_half     (rd_half),
      .chan_over   (chan_over[c]),
      .trunc_event (trunc_event[c]),
      .lost_event  (lost_event[c])
    );

    align_window #(
      .WINDOW_DEPTH (WINDOW_DEPTH),
      .SKID_DEPTH   (SKID_DEPTH)
    ) u_window (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .test_enable       (scan_en),
      .rd_valid          (rd_valid),
      .rd_data           (rd_data),
      .rd_half           (rd_half),
      .credit            (credit),
      .take              (take[3*c+:3]),
      .packet_last       (packet_last[3*c+:3]),
      .next_last_taken   (next_last_taken[3*c+:3]),
      .next_ready_taken  (next_ready_taken[c]),
      .next_last_kept    (next_last_kept[3*c+:3]),
      .next_ready_kept   (next_ready_kept[c]),
      .window_data       (window_data[16*WINDOW_DEPTH*c+:16*WINDOW_DEPTH])
    );
  end

  // Packer and crossbar
  logic [7:0]               slot_valid;
  logic [23:0]              slot_channel;
  logic [8*INDEX_WIDTH-1:0] slot_index;

  packer #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_packer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pack_word         (pack_word),
    .pack_run          (pack_run),
    .next_last_taken   (next_last_taken),
    .next_ready_taken  (next_ready_taken),
    .next_last_kept    (next_last_kept),
    .next_ready_kept   (next_ready_kept),
    .packet_last       (packet_last),
    .take              (take),
    .slot_valid        (slot_valid),
    .slot_channel      (slot_channel),
    .slot_index        (slot_index)
  );

  xbar #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_xbar (
    .window_data  (window_data),
    .slot_valid   (slot_valid),
    .slot_channel (slot_channel),
    .slot_index   (slot_index),
    .xbar_data    (xbar_data)
  );

  // Register ring
  logic [179:0] shadow;
  logic [203:0] mirror;

  ring_regs u_ring_regs (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_core_rst_n),
    .ring_din    (ring_din),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_dout   (ring_dout),
    .shadow      (shadow),
    .mirror      (mirror),
    .test_enable (scan_en)
  );

  ring_cdc u_ring_cdc (
    .ring_clk           (ring_clk),
    .clk                (clk),
    .ring_rst_n         (ring_core_rst_n),
    .rst_n              (core_rst_n),
    .rst_n_pin          (rst_n),
    .ring_rst_n_pin     (ring_rst_n),
    .test_mode          (test_mode),
    .test_enable        (scan_en),
    .shadow             (shadow),
    .mirror             (mirror),
    .threshold          (threshold),
    .watermark          (watermark),
    .enable             (enable),
    .bunch_offset       (bunch_offset),
    .cfg_loaded         (cfg_loaded),
    .trunc_event        (trunc_event),
    .lost_event         (lost_event),
    .bcr_mismatch_event (bcr_mismatch_event)
  );

  // Scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
