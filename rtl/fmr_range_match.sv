// Page number against every boundary, then the range index that addresses the descriptor memories.
module fmr_range_match
  import fmr_pkg::*;
#(
  parameter int RANGE_ENTRIES = 16
) (
  input  logic                           clk,
  input  logic                           reset_in,

  // FROM INGRESS
  input  logic                           issue,
  input  request_info_t                  issue_info,
  input  generation_t                    allocated_generation,   // valid in the cycle after issue

  // RANGE TABLE
  input  logic [RANGE_ENTRIES-1:0][35:0] boundaries,
  input  logic [RANGE_ENTRIES-1:0]       valids,

  // DESCRIPTOR READ
  output logic                           descriptor_read,
  output logic [4:0]                     descriptor_index,

  // TO PLACEMENT
  output logic                           matched_valid,
  output request_info_t                  matched_info,
  output generation_t                    matched_generation,

  output logic                           idle
);

  localparam int COUNT_BITS = $clog2(RANGE_ENTRIES + 1);

  logic                     reset_q;
  logic [35:0]              page;
  logic [RANGE_ENTRIES-1:0] above;

  logic                     compared_valid;
  logic [RANGE_ENTRIES-1:0] compared_above;
  request_info_t            compared_info;

  logic [COUNT_BITS-1:0]    hits;
  logic                     miss;
  request_info_t            indexed_info;

  always_ff @(posedge clk) begin
    reset_q <= reset_in;
  end

  // COMPARE
  assign page = issue_info.address[47:12];

  always_comb begin
    for (int entry = 0; entry < RANGE_ENTRIES; entry++) begin
      above[entry] = valids[entry] && page >= boundaries[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      compared_valid <= 1'b0;
    end else begin
      compared_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    compared_above <= above;
    compared_info <= issue_info;
  end

  // ENCODE
  // The index counts the valid boundaries at or below the page, so an unsorted table still
  // gives a defined index.
  always_comb begin
    hits = '0;
    for (int entry = 0; entry < RANGE_ENTRIES; entry++) begin
      hits = hits + COUNT_BITS'(compared_above[entry]);
    end
  end

  assign miss = hits == '0;
  assign descriptor_index = 5'(hits - 1'b1);
  assign descriptor_read = compared_valid && !miss && compared_info.fields.status == STATUS_OK;

  always_comb begin
    indexed_info = compared_info;
    if (compared_info.fields.status == STATUS_OK && miss) begin
      indexed_info.fields.status = STATUS_RANGE_MISS;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      matched_valid <= 1'b0;
    end else begin
      matched_valid <= compared_valid;
    end
  end

  always_ff @(posedge clk) begin
    matched_info <= indexed_info;
    matched_generation <= allocated_generation;
  end

  assign idle = !compared_valid && !matched_valid;

endmodule
