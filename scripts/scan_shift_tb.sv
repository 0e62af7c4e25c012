// Scan shift of every chain of the waterfall_tdm netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [127:0] frame_data;
  logic         frame_sof;
  logic         frame_valid;
  logic         throttle;
  logic         ring_dout;

  // Shift mode, resets released, functional inputs quiet
  waterfall_tdm dut (
    .clk         (clk),
    .ring_clk    (ring_clk),
    .rst_n       (1'b1),
    .ring_rst_n  (1'b1),
    .ch_data     (256'd0),
    .ch_valid    (8'd0),
    .ch_tp       (40'd0),
    .fc_bcr      (1'b0),
    .fc_l1a      (1'b0),
    .sc_data     (8'd0),
    .throttle    (throttle),
    .frame_data  (frame_data),
    .frame_sof   (frame_sof),
    .frame_valid (frame_valid),
    .ring_din    (1'b0),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_dout   (ring_dout),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks at 40 ns, ring_clk a quarter period behind
  always #(PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  int shifts [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  bit pattern [CHAINS][$];
  int total_shifts;

  // Sample the chain's end after each shift, then drive the next bit. The bit
  // that entered at shift k leaves after shift k + length.
  function automatic void step(int chain);
    bit value;
    shifts[chain]++;
    if (shifts[chain] >= length[chain]) begin
      checked[chain]++;
      if (scan_out[chain] !== pattern[chain][shifts[chain] - length[chain]]) begin
        if (errors[chain] < 5)
          $display("SCAN SHIFT: chain %0d shift %0d: scan_out %b, expected %b", chain, shifts[chain],
                   scan_out[chain], pattern[chain][shifts[chain] - length[chain]]);
        errors[chain]++;
      end
    end
    value = 1'($urandom);
    pattern[chain].push_back(value);
    scan_in[chain] = value;
  endfunction

  always @(negedge clk)
    for (int chain = 0; chain < CHAINS - 1; chain++)
      if (shifts[chain] < total_shifts)
        step(chain);

  always @(negedge ring_clk)
    if (shifts[CHAINS - 1] < total_shifts)
      step(CHAINS - 1);

  initial begin
    int longest = 0;
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN SHIFT FAIL: no +length%0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // Every flop is overwritten and the new contents are read out once
    total_shifts = 2 * longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain].push_back(1'($urandom));
      scan_in[chain] = pattern[chain][0];
    end

    wait (shifts[0] >= total_shifts && shifts[CHAINS - 1] >= total_shifts);
    #(PERIOD_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN SHIFT: chain %0d: length %0d, %0d bits compared, %0d errors", chain, length[chain],
               checked[chain], errors[chain]);
      if (errors[chain] || checked[chain] < length[chain])
        failed++;
    end
    if (failed)
      $display("SCAN SHIFT FAIL: %0d chains", failed);
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, total_shifts);
    $finish;
  end

endmodule
