// Group clock generator for staggered scan shift, with the functional clock select.
module fmr_test_clocks (
  input  logic       clk,
  input  logic       test_clk,
  input  logic       test_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] group_clk,
  output logic [1:0] test_phase
);

  logic [1:0] phase;
  logic [3:0] pulse_next;   // group that pulses at the next edge
  logic [3:0] gate_enable;
  logic [3:0] gate_clk;

  // PHASE COUNTER
  always_ff @(posedge test_clk) begin
    if (!test_rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign test_phase = phase;

  // PULSE SCHEDULE
  // The gate latches its enable one edge ahead, so pulse_next[g] is high in
  // the cycle before phase becomes g. A new round starts only from phase 2,
  // which keeps the first round after reset silent and makes group 0 the
  // first group to pulse.
  always_ff @(posedge test_clk) begin
    if (!test_rst_n) begin
      pulse_next <= 4'b0000;
    end else begin
      pulse_next <= {pulse_next[2:0], phase == 2'd2};
    end
  end

  // GATE ENABLES
  // The mode is applied after the register so that a pulse follows the
  // scan_en value that the flops of its group see at the same edge.
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      if (scan_en) begin
        gate_enable[group] = test_rst_n & pulse_next[group];
      end else begin
        gate_enable[group] = test_rst_n & pulse_next[0];
      end
    end
  end

  // GROUP GATES AND CLOCK SELECT
  // SE is tied low here, because scan_en on SE would open all four gates in
  // shift and every group would pulse on every test_clk cycle.
  fmr_clock_gate u_group_gate0 (
    .clk     (test_clk),
    .enable  (gate_enable[0]),
    .scan_en (1'b0),
    .gclk    (gate_clk[0])
  );

  fmr_clock_gate u_group_gate1 (
    .clk     (test_clk),
    .enable  (gate_enable[1]),
    .scan_en (1'b0),
    .gclk    (gate_clk[1])
  );

  fmr_clock_gate u_group_gate2 (
    .clk     (test_clk),
    .enable  (gate_enable[2]),
    .scan_en (1'b0),
    .gclk    (gate_clk[2])
  );

  fmr_clock_gate u_group_gate3 (
    .clk     (test_clk),
    .enable  (gate_enable[3]),
    .scan_en (1'b0),
    .gclk    (gate_clk[3])
  );

  fmr_clock_mux u_group_mux0 (
    .clk0    (clk),
    .clk1    (gate_clk[0]),
    .select  (test_mode),
    .clk_out (group_clk[0])
  );

  fmr_clock_mux u_group_mux1 (
    .clk0    (clk),
    .clk1    (gate_clk[1]),
    .select  (test_mode),
    .clk_out (group_clk[1])
  );

  fmr_clock_mux u_group_mux2 (
    .clk0    (clk),
    .clk1    (gate_clk[2]),
    .select  (test_mode),
    .clk_out (group_clk[2])
  );

  fmr_clock_mux u_group_mux3 (
    .clk0    (clk),
    .clk1    (gate_clk[3]),
    .select  (test_mode),
    .clk_out (group_clk[3])
  );

endmodule
