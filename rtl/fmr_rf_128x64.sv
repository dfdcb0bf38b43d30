// Wrapper of the 128x64 register file with scan protection and clock gating.
module fmr_rf_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic        write_clk;
  logic        read_clk;
  logic        macro_wen;
  logic        macro_ren;
  logic [63:0] macro_rdata;

  // SCAN PROTECTION
  assign macro_wen = wen & ~scan_en;
  assign macro_ren = ren & ~scan_en;
  assign rdata = scan_en ? '0 : macro_rdata;

  // CLOCK GATES
  // The read port sees no edge while idle, so its output keeps the last read.
  fmr_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wen),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  fmr_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (ren),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // MACRO
  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (macro_wen),
    .ren_in    (macro_ren),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_rdata)
  );

endmodule
