// Static two-input clock multiplexer built from kit cells.
module fmr_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The library has no multiplexer cell, so an and-or gate does the job.
  // Both cells are placed by hand to keep the clock pins at fixed names
  // (u_mux/A1 for clk0, u_mux/B1 for clk1, u_mux/Y for the output).
  INVx1_ASAP7_75t_R u_select_invert (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
