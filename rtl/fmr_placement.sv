// Descriptor and node-group reads of one lane, stripe selection, region offset and key.
module fmr_placement
  import fmr_pkg::*;
(
  input  logic          clk,
  input  logic          reset_in,
  input  logic          scan_en,

  // FROM RANGE MATCH
  input  logic          descriptor_read,
  input  logic [4:0]    descriptor_index,
  input  logic          matched_valid,
  input  request_info_t matched_info,
  input  generation_t   matched_generation,

  // CONFIGURATION ACCESS
  input  logic          config_word0,
  input  logic          config_word1,
  input  logic          config_group,
  input  logic          config_write,
  input  logic [7:0]    config_index,
  input  logic [45:0]   config_data,
  output logic [45:0]   word0_data,
  output logic [45:0]   word1_data,
  output logic [31:0]   group_data,

  // TO STEERING
  output logic          placed_valid,
  output placement_t    placed,

  output logic          idle
);

  logic          reset_q;

  logic          word0_enable;
  logic          word1_enable;
  logic [4:0]    descriptor_address;

  logic [35:0]   base_page;
  logic [3:0]    stripe_shift;
  logic [2:0]    stripe_bits;
  logic [1:0]    replicas;
  logic [15:0]   key;
  logic [7:0]    group_base;
  logic [21:0]   region_base;
  logic [35:0]   page;
  logic [35:0]   shifted_page;
  logic [6:0]    stripe_mask;
  logic [6:0]    stripe;
  logic [7:0]    lookup_address;
  logic          lookup_read;
  logic          group_enable;
  logic [7:0]    group_address;
  request_fields_t described_fields_next;

  logic            described_valid;
  request_fields_t described_fields;
  generation_t     described_generation;
  logic [11:0]     described_byte;
  logic [1:0]    described_replicas;
  logic [15:0]   described_key;
  logic [21:0]   described_region_base;
  logic [27:0]   described_page_delta;

  logic [27:0]   region_page;
  placement_t    placed_next;

  always_ff @(posedge clk) begin
    reset_q <= reset_in;
  end

  // DESCRIPTOR MEMORIES
  // Configuration reaches the memories only while the lanes are drained, so it simply takes
  // the address lines over.
  assign word0_enable = descriptor_read || config_word0;
  assign word1_enable = descriptor_read || config_word1;
  assign descriptor_address = (config_word0 || config_word1) ? config_index[4:0] : descriptor_index;

  fmr_sram_32x46 u_descriptor_word0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (word0_enable),
    .we      (config_word0 && config_write),
    .addr    (descriptor_address),
    .wdata   (config_data),
    .rdata   (word0_data)
  );

  fmr_sram_32x46 u_descriptor_word1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (word1_enable),
    .we      (config_word1 && config_write),
    .addr    (descriptor_address),
    .wdata   (config_data),
    .rdata   (word1_data)
  );

  // DESCRIPTOR FIELDS
  assign base_page = word0_data[35:0];
  assign stripe_shift = word0_data[39:36];
  assign stripe_bits = word0_data[42:40];
  assign replicas = word0_data[44:43];
  assign key = word1_data[15:0];
  assign group_base = word1_data[23:16];
  assign region_base = word1_data[45:24];

  // STRIPE AND NODE-GROUP ADDRESS
  // The stripe index comes straight from the page bits, with no subtraction of the base, so
  // this memory-to-memory path stays short.
  assign page = matched_info.address[47:12];
  assign shifted_page = page >> stripe_shift;
  assign stripe_mask = 7'((8'd1 << stripe_bits) - 8'd1);
  assign stripe = shifted_page[6:0] & stripe_mask;
  assign lookup_address = group_base + {1'b0, stripe};

  always_comb begin
    described_fields_next = matched_info.fields;
    if (matched_info.fields.status == STATUS_OK && replicas == 2'd0) begin
      described_fields_next.status = STATUS_RANGE_MISS;
    end
  end

  assign lookup_read = matched_valid && described_fields_next.status == STATUS_OK;
  assign group_enable = lookup_read || config_group;
  assign group_address = config_group ? config_index : lookup_address;

  fmr_sram_256x32 u_node_group (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (group_enable),
    .we      (config_group && config_write),
    .addr    (group_address),
    .wdata   (config_data[31:0]),
    .rdata   (group_data)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      described_valid <= 1'b0;
    end else begin
      described_valid <= matched_valid;
    end
  end

  always_ff @(posedge clk) begin
    described_fields <= described_fields_next;
    described_generation <= matched_generation;
    described_byte <= matched_info.address[11:0];
    described_replicas <= replicas;
    described_key <= key;
    described_region_base <= region_base;
    described_page_delta <= page[27:0] - base_page[27:0];
  end

  // NODES AND REGION OFFSET
  assign region_page = {6'd0, described_region_base} + described_page_delta;

  always_comb begin
    placed_next.request = described_fields;
    placed_next.generation = described_generation;
    placed_next.replicas = described_replicas;
    placed_next.nodes[0] = group_data[5:0];
    placed_next.nodes[1] = group_data[11:6];
    placed_next.nodes[2] = group_data[17:12];
    placed_next.key = described_key;
    placed_next.offset = {region_page, described_byte};
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      placed_valid <= 1'b0;
    end else begin
      placed_valid <= described_valid;
    end
  end

  always_ff @(posedge clk) begin
    placed <= placed_next;
  end

  assign idle = !described_valid && !placed_valid;

endmodule
