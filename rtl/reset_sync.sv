// Reset synchronizer: asynchronous assertion, release after two clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // Test mode hands the pin straight to the flops so the tester controls reset while shifting
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
