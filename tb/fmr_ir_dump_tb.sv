// Bench wrapper that dumps the design's signals for the IR activity.
`timescale 1ns/1ps
module fmr_ir_dump_tb;

  fmr_tb bench ();

  string path;

  initial begin
    if (!$value$plusargs("dump=%s", path)) begin
      path = "fmr_ir.vcd";
    end
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
