// Register first-in first-out buffer with one write and one read port.
module fmr_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0]        entry_write;

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = push && write_pointer == POINTER_BITS'(entry);

    fmr_gated_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .enable  (entry_write[entry]),
      .scan_en (scan_en),
      .d       (push_data),
      .q       (entries[entry])
    );
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  assign head = entries[read_pointer];

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && !pop && count == (POINTER_BITS + 1)'(DEPTH)));
      assert (!(pop && count == '0));
    end
  end

  // GATE CHECKS
  // The entries take push_data only at a push to their own pointer value.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        assert (entry_write[entry] || !(push && write_pointer == POINTER_BITS'(entry)));
      end
    end
  end
`endif

endmodule
