// First-in first-out queue that takes up to PUSHES entries a cycle, in push index order, and gives one.
module fmr_order_queue #(
  parameter int WIDTH = 7,
  parameter int DEPTH = 128,
  parameter int PUSHES = 6,
  parameter int BANKS = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [PUSHES-1:0]      push,
  input  logic [WIDTH-1:0]       push_data [PUSHES],
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int ROWS = DEPTH / BANKS;
  localparam int ROW_BITS = POINTER_BITS - BANK_BITS;
  localparam int RANK_BITS = $clog2(PUSHES + 1);

  // Consecutive positions lie in consecutive banks, so the pushes of one cycle land in distinct banks.
  logic [WIDTH-1:0]        ranked [PUSHES];
  logic [RANK_BITS-1:0]    pushed;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]        rows [BANKS][ROWS];

  // RANKING
  always_comb begin
    pushed = '0;
    for (int rank = 0; rank < PUSHES; rank++) begin
      ranked[rank] = '0;
    end
    for (int index = 0; index < PUSHES; index++) begin
      if (push[index]) begin
        for (int rank = 0; rank < PUSHES; rank++) begin
          if (RANK_BITS'(rank) == pushed) begin
            ranked[rank] = push_data[index];
          end
        end
        pushed = pushed + RANK_BITS'(1);
      end
    end
  end

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [BANK_BITS-1:0]    rank;
    logic                    write;
    logic [POINTER_BITS-1:0] position;
    logic [WIDTH-1:0]        data;

    assign rank = BANK_BITS'(bank) - write_pointer[BANK_BITS-1:0];
    assign write = 32'(rank) < 32'(pushed);
    assign position = write_pointer + POINTER_BITS'(rank);

    always_comb begin
      data = '0;
      for (int index = 0; index < PUSHES; index++) begin
        if (32'(rank) == index) begin
          data = ranked[index];
        end
      end
    end

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      fmr_gated_register #(
        .WIDTH (WIDTH)
      ) u_entry (
        .clk     (clk),
        .enable  (write && position[POINTER_BITS-1:BANK_BITS] == ROW_BITS'(row)),
        .scan_en (scan_en),
        .d       (data),
        .q       (rows[bank][row])
      );
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(pushed);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count + (POINTER_BITS + 1)'(pushed) - (POINTER_BITS + 1)'(pop);
    end
  end

  assign head = rows[read_pointer[BANK_BITS-1:0]][read_pointer[POINTER_BITS-1:BANK_BITS]];

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (32'(count) + 32'(pushed) - 32'(pop) <= DEPTH);
      assert (!(pop && count == '0));
    end
  end

endmodule
