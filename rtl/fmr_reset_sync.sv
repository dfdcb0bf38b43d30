// Core reset synchronizer with a test-mode bypass.
module fmr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic bypass,
  output logic rst_out
);

  logic meta_n;
  logic sync_n;
  logic bypass_n;

  // SYNCHRONIZER
  // Assertion is synchronized as well as release, because every register
  // behind this output uses a synchronous reset.
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
  end

  // TEST BYPASS
  // The select is built from kit cells, because synthesis otherwise folds rst_n
  // into the synchronized branch as a redundant term, and rst_n then reaches
  // every reset register in functional mode. With bypass held low, the and-or
  // gate passes only the synchronizer's output.
  INVx1_ASAP7_75t_R u_reset_mux_select (
    .A (bypass),
    .Y (bypass_n)
  );

  AOI22x1_ASAP7_75t_R u_reset_mux (
    .A1 (rst_n),
    .A2 (bypass),
    .B1 (sync_n),
    .B2 (bypass_n),
    .Y  (rst_out)
  );

endmodule
