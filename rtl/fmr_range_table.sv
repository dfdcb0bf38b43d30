// Range boundaries and valid bits in registers, read by both lanes at once.
module fmr_range_table #(
  parameter int RANGE_ENTRIES = 16
) (
  input  logic                           clk,
  input  logic                           reset_in,
  input  logic                           scan_en,

  // CONFIGURATION
  input  logic                           write,
  input  logic [4:0]                     write_index,
  input  logic [36:0]                    write_data,     // valid bit and page number
  input  logic [4:0]                     read_index,
  output logic [36:0]                    read_data,

  // LANES
  output logic [RANGE_ENTRIES-1:0][35:0] boundaries,
  output logic [RANGE_ENTRIES-1:0]       valids
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_in;
  end

  // BOUNDARY REGISTERS
  // Boundaries keep their value through reset, so their gates open on a write alone. The valid
  // bits clear at reset and share one gate.
  logic [RANGE_ENTRIES-1:0] entry_write;
  logic                     valid_enable;
  logic                     valid_clk;

  for (genvar entry = 0; entry < RANGE_ENTRIES; entry++) begin : g_entry
    assign entry_write[entry] = write && write_index == 5'(entry);

    fmr_gated_register #(
      .WIDTH (36)
    ) u_boundary (
      .clk     (clk),
      .enable  (entry_write[entry]),
      .scan_en (scan_en),
      .d       (write_data[35:0]),
      .q       (boundaries[entry])
    );
  end

  assign valid_enable = reset_q || write;

  fmr_clock_gate u_valid_gate (
    .clk     (clk),
    .enable  (valid_enable),
    .scan_en (scan_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    for (int entry = 0; entry < RANGE_ENTRIES; entry++) begin
      if (reset_q) begin
        valids[entry] <= 1'b0;
      end else if (entry_write[entry]) begin
        valids[entry] <= write_data[36];
      end
    end
  end

  // GATE CHECKS
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_in) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen) begin
      for (int entry = 0; entry < RANGE_ENTRIES; entry++) begin
        assert (entry_write[entry] || !(write && write_index == 5'(entry)));
      end
      assert (valid_enable || (!reset_q && !write));
    end
  end
`endif

  // READ BACK
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < RANGE_ENTRIES; entry++) begin
      if (read_index == 5'(entry)) begin
        read_data = {valids[entry], boundaries[entry]};
      end
    end
  end

endmodule
