`timescale 1ns/1ps

module fmr_reset_x_tb;

  // RUN LENGTH
  localparam int RESET_CYCLES = 24;          // clk edges with rst_n low
  localparam int CHECK_CYCLES = 2500;        // past the quiet time of 2,304 cycles after the release
  localparam int FIRST_CHECKED_EDGE = 4;     // rst_n is low at edge 1, so ports are quiet from edge 4
  localparam int PRINT_LIMIT = 40;

  // CLOCKS AND RESETS
  logic clk;
  logic test_clk;
  logic rst_n;
  logic test_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  wire [1:0] test_phase;

  // STREAMS
  logic req0_tvalid, req1_tvalid;
  wire req0_tready, req1_tready;
  logic [127:0] req0_tdata, req1_tdata;
  wire cpl0_tvalid, cpl1_tvalid;
  logic cpl0_tready, cpl1_tready;
  wire [63:0] cpl0_tdata, cpl1_tdata;
  wire egr0_tvalid, egr1_tvalid, egr2_tvalid, egr3_tvalid;
  logic egr0_tready, egr1_tready, egr2_tready, egr3_tready;
  wire [127:0] egr0_tdata, egr1_tdata, egr2_tdata, egr3_tdata;
  logic ack0_tvalid, ack1_tvalid, ack2_tvalid, ack3_tvalid;
  wire ack0_tready, ack1_tready, ack2_tready, ack3_tready;
  logic [63:0] ack0_tdata, ack1_tdata, ack2_tdata, ack3_tdata;

  fmr dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_clk(test_clk),
    .test_rst_n(test_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_phase(test_phase),
    .req0_tvalid(req0_tvalid),
    .req0_tready(req0_tready),
    .req0_tdata(req0_tdata),
    .req1_tvalid(req1_tvalid),
    .req1_tready(req1_tready),
    .req1_tdata(req1_tdata),
    .cpl0_tvalid(cpl0_tvalid),
    .cpl0_tready(cpl0_tready),
    .cpl0_tdata(cpl0_tdata),
    .cpl1_tvalid(cpl1_tvalid),
    .cpl1_tready(cpl1_tready),
    .cpl1_tdata(cpl1_tdata),
    .egr0_tvalid(egr0_tvalid),
    .egr0_tready(egr0_tready),
    .egr0_tdata(egr0_tdata),
    .egr1_tvalid(egr1_tvalid),
    .egr1_tready(egr1_tready),
    .egr1_tdata(egr1_tdata),
    .egr2_tvalid(egr2_tvalid),
    .egr2_tready(egr2_tready),
    .egr2_tdata(egr2_tdata),
    .egr3_tvalid(egr3_tvalid),
    .egr3_tready(egr3_tready),
    .egr3_tdata(egr3_tdata),
    .ack0_tvalid(ack0_tvalid),
    .ack0_tready(ack0_tready),
    .ack0_tdata(ack0_tdata),
    .ack1_tvalid(ack1_tvalid),
    .ack1_tready(ack1_tready),
    .ack1_tdata(ack1_tdata),
    .ack2_tvalid(ack2_tvalid),
    .ack2_tready(ack2_tready),
    .ack2_tdata(ack2_tdata),
    .ack3_tvalid(ack3_tvalid),
    .ack3_tready(ack3_tready),
    .ack3_tdata(ack3_tdata)
  );

  // CONTROL OUTPUTS
  // Every tvalid and tready output of the port table, and the phase counter of the group clock
  // generator. The tdata and scan_out outputs carry data and are not judged.
  localparam int CONTROLS = 14;

  wire [CONTROLS-1:0] control = {test_phase,
                                 ack3_tready, ack2_tready, ack1_tready, ack0_tready,
                                 egr3_tvalid, egr2_tvalid, egr1_tvalid, egr0_tvalid,
                                 cpl1_tvalid, cpl0_tvalid,
                                 req1_tready, req0_tready};

  string control_name [CONTROLS] = '{"req0_tready", "req1_tready",
                                     "cpl0_tvalid", "cpl1_tvalid",
                                     "egr0_tvalid", "egr1_tvalid", "egr2_tvalid", "egr3_tvalid",
                                     "ack0_tready", "ack1_tready", "ack2_tready", "ack3_tready",
                                     "test_phase[0]", "test_phase[1]"};

  // CLOCKS
  // clk runs at 1.0 ns. test_clk runs at 2.5 ns with an offset, so no edge of one meets an edge
  // of the other.
  initial begin
    clk = 0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    test_clk = 0;
    #0.37;
    forever #1.25 test_clk = ~test_clk;
  end

  // EDGE COUNT
  // An edge is numbered from the first rising edge of clk. The value sampled at a falling edge
  // is the one that the next rising edge sees.
  int edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // CHECK
  bit checking = 0;
  int unknown_total = 0;
  int checked_edges = 0;
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  int last_unknown [CONTROLS];
  int ready_edge = -1;                       // first edge with req0_tready high

  always @(negedge clk) begin
    if (checking) begin
      checked_edges++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = edge_count + 1;
          end
          last_unknown[index] = edge_count + 1;
          unknown_count[index]++;
          unknown_total++;
          if (unknown_total <= PRINT_LIMIT) begin
            $display("reset x: %s is %b at edge %0d", control_name[index], control[index], edge_count + 1);
          end
        end
      end
      if (req0_tready === 1'b1 && ready_edge < 0) begin
        ready_edge = edge_count + 1;
      end
    end
  end

  // STIMULUS
  int release_edge;
  int failing_bits;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
      last_unknown[index] = -1;
    end

    // Functional mode, every stream idle. Data inputs stay unknown, since the block ignores
    // tdata without tvalid and scan_in without scan_en.
    rst_n = 0;
    test_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 'x;
    req0_tvalid = 0;
    req1_tvalid = 0;
    req0_tdata = 'x;
    req1_tdata = 'x;
    cpl0_tready = 1;
    cpl1_tready = 1;
    egr0_tready = 1;
    egr1_tready = 1;
    egr2_tready = 1;
    egr3_tready = 1;
    ack0_tvalid = 0;
    ack1_tvalid = 0;
    ack2_tvalid = 0;
    ack3_tvalid = 0;
    ack0_tdata = 'x;
    ack1_tdata = 'x;
    ack2_tdata = 'x;
    ack3_tdata = 'x;

    // RESET
    wait (edge_count == FIRST_CHECKED_EDGE - 1);
    checking = 1;
    wait (edge_count == RESET_CYCLES);
    #0.3;
    rst_n = 1;
    release_edge = RESET_CYCLES + 1;
    @(negedge test_clk);
    test_rst_n = 1;

    // AFTER THE RELEASE
    wait (edge_count == release_edge + CHECK_CYCLES);
    @(negedge clk);
    #0.1;
    checking = 0;

    // VERDICT
    failing_bits = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] != 0) begin
        failing_bits++;
        $display("reset x: %s unknown at %0d edges, first %0d, last %0d", control_name[index],
                 unknown_count[index], first_unknown[index], last_unknown[index]);
      end
    end
    $display("reset x: req0_tready first high at edge %0d", ready_edge);
    if (checked_edges == 0) begin
      $display("reset x: FAIL no edge was checked");
      $error("reset x: no edge was checked");
    end else if (failing_bits != 0) begin
      $display("reset x: FAIL %0d unknown values on %0d of %0d control bits, edges %0d to %0d, release at edge %0d",
               unknown_total, failing_bits, CONTROLS, FIRST_CHECKED_EDGE, edge_count + 1, release_edge);
      $error("reset x: control outputs unknown");
    end else begin
      $display("reset x: PASS all %0d control bits known at %0d edges, %0d to %0d, release at edge %0d",
               CONTROLS, checked_edges, FIRST_CHECKED_EDGE, edge_count + 1, release_edge);
    end
    $finish;
  end

endmodule
