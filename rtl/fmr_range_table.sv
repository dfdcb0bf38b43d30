// Range boundaries and valid bits in registers, read by both lanes at once.
module fmr_range_table #(
  parameter int RANGE_ENTRIES = 16
) (
  input  logic                           clk,
  input  logic                           reset_in,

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
  // Boundaries keep their value through reset; only the valid bits clear.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RANGE_ENTRIES; entry++) begin
      if (write && write_index == 5'(entry)) begin
        boundaries[entry] <= write_data[35:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RANGE_ENTRIES; entry++) begin
      if (reset_q) begin
        valids[entry] <= 1'b0;
      end else if (write && write_index == 5'(entry)) begin
        valids[entry] <= write_data[36];
      end
    end
  end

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
