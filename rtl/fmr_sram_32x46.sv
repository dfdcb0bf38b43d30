// Wrapper of the 32x46 single-port SRAM with scan protection and clock gating.
module fmr_sram_32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  logic        macro_clk;
  logic        macro_ce;
  logic        macro_we;
  logic [45:0] macro_rdata;

  // SCAN PROTECTION
  assign macro_ce = ce & ~scan_en;
  assign macro_we = we & ~scan_en;
  assign rdata = scan_en ? '0 : macro_rdata;

  // CLOCK GATE
  // The macro sees no edge while idle, so its output keeps the last read.
  fmr_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  // MACRO
  fakeram_32x46 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

endmodule
