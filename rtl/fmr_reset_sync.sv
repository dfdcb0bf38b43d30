// Core reset synchronizer with a test-mode bypass.
module fmr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic bypass,
  output logic rst_out
);

  logic meta_n;
  logic sync_n;

  // SYNCHRONIZER
  // Assertion is synchronized as well as release, because every register
  // behind this output uses a synchronous reset.
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
  end

  // TEST BYPASS
  assign rst_out = bypass ? ~rst_n : ~sync_n;

endmodule
