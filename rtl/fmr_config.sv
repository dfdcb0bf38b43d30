// Configuration packets of lane 0: drain both lanes, then write or read back one table entry.
module fmr_config
  import fmr_pkg::*;
#(
  parameter int RANGE_ENTRIES = 16
) (
  input  logic            clk,
  input  logic            reset_in,
  input  logic            scan_en,

  // PACKET FROM LANE 0
  input  config_request_t request,
  output logic            done,
  input  logic            older_pending,    // lane 1 still holds requests older than the packet
  input  logic            drained,          // every pipeline, queue and tracker slot is empty

  // RANGE TABLE
  output logic            boundary_write,
  output logic [4:0]      boundary_index,
  output logic [36:0]     boundary_data,
  input  logic [36:0]     boundary_read,

  // DESCRIPTOR AND NODE-GROUP MEMORIES OF BOTH LANES
  output logic            word0_access,
  output logic            word1_access,
  output logic            group_access,
  output logic            memory_write,
  output logic [7:0]      memory_index,
  output logic [45:0]     memory_data,
  input  logic [45:0]     word0_read,
  input  logic [45:0]     word1_read,
  input  logic [31:0]     group_read,

  // NODE TABLES
  output logic            health_write,
  output logic [5:0]      node_index,
  output logic            health_value,
  input  logic            health_read,
  input  logic [8:0]      count_read,

  // EPOCH
  output logic [15:0]     epoch_length,

  // COMPLETION ON LANE 0
  output logic            inject_valid,
  output logic [63:0]     inject_data,
  input  logic            inject_ready
);

  typedef enum logic [2:0] {
    CONFIG_IDLE,
    CONFIG_WAIT,
    CONFIG_ACCESS,
    CONFIG_CAPTURE,
    CONFIG_RESPOND
  } config_state_t;

  logic            reset_q;
  config_state_t   state;
  logic            settled;
  logic            write;
  logic [3:0]      table_number;
  logic [11:0]     index;
  logic [45:0]     data;
  logic [3:0]      opcode;
  logic [7:0]      tag;
  logic [47:0]     read_data;
  logic [47:0]     read_value;
  logic            access;
  logic            packet_load;
  logic            epoch_write;
  logic            epoch_enable;
  logic            capture;
  logic            epoch_clk;

  always_ff @(posedge clk) begin
    reset_q <= reset_in;
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset_q) begin
      state <= CONFIG_IDLE;
      settled <= 1'b0;
    end else begin
      settled <= drained && !older_pending;
      case (state)
        CONFIG_IDLE: begin
          if (request.valid) begin
            state <= CONFIG_WAIT;
          end
        end
        CONFIG_WAIT: begin
          if (settled) begin
            state <= CONFIG_ACCESS;
          end
        end
        CONFIG_ACCESS: begin
          state <= CONFIG_CAPTURE;
        end
        CONFIG_CAPTURE: begin
          state <= CONFIG_RESPOND;
        end
        CONFIG_RESPOND: begin
          if (inject_ready) begin
            state <= CONFIG_IDLE;
          end
        end
        default: begin
          state <= CONFIG_IDLE;
        end
      endcase
    end
  end

  // PACKET REGISTERS
  assign packet_load = state == CONFIG_IDLE && request.valid;

  fmr_gated_register #(
    .WIDTH (75)
  ) u_packet (
    .clk     (clk),
    .enable  (packet_load),
    .scan_en (scan_en),
    .d       ({request.write, request.address, request.data[45:0], request.opcode, request.tag}),
    .q       ({write, table_number, index, data, opcode, tag})
  );

  assign done = state == CONFIG_RESPOND && inject_ready;

  // TABLE ACCESS
  // Writes with an index beyond their table, and writes to the count table, change nothing.
  assign access = state == CONFIG_ACCESS;

  assign boundary_index = index[4:0];
  assign boundary_data = data[36:0];
  assign boundary_write = access && write && table_number == TABLE_BOUNDARY && index < 12'(RANGE_ENTRIES);

  assign memory_index = index[7:0];
  assign memory_data = data[45:0];
  assign memory_write = write;
  assign word0_access = access && table_number == TABLE_WORD0 && index < 12'd32;
  assign word1_access = access && table_number == TABLE_WORD1 && index < 12'd32;
  assign group_access = access && table_number == TABLE_GROUP && index < 12'd256;

  assign node_index = index[5:0];
  assign health_value = data[0];
  assign health_write = access && write && table_number == TABLE_HEALTH && index < 12'd64;

  // EPOCH LENGTH
  assign epoch_write = access && write && table_number == TABLE_EPOCH && index == 12'd0;
  assign epoch_enable = reset_q || epoch_write;

  fmr_clock_gate u_epoch_gate (
    .clk     (clk),
    .enable  (epoch_enable),
    .scan_en (scan_en),
    .gclk    (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (reset_q) begin
      epoch_length <= RESET_EPOCH;
    end else begin
      epoch_length <= data[15:0];
    end
  end

  // READ BACK
  always_comb begin
    read_value = 48'd0;
    case (table_number)
      TABLE_BOUNDARY: begin
        if (index < 12'(RANGE_ENTRIES)) begin
          read_value = 48'(boundary_read);
        end
      end
      TABLE_WORD0: begin
        if (index < 12'd32) begin
          read_value = 48'(word0_read);
        end
      end
      TABLE_WORD1: begin
        if (index < 12'd32) begin
          read_value = 48'(word1_read);
        end
      end
      TABLE_GROUP: begin
        if (index < 12'd256) begin
          read_value = 48'(group_read);
        end
      end
      TABLE_HEALTH: begin
        if (index < 12'd64) begin
          read_value = 48'(health_read);
        end
      end
      TABLE_EPOCH: begin
        if (index == 12'd0) begin
          read_value = 48'(epoch_length);
        end
      end
      TABLE_COUNT: begin
        if (index < 12'd64) begin
          read_value = 48'(count_read);
        end
      end
      default: begin
        read_value = 48'd0;
      end
    endcase
  end

  assign capture = state == CONFIG_CAPTURE;

  fmr_gated_register #(
    .WIDTH (48)
  ) u_read_data (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .d       (write ? 48'd0 : read_value),
    .q       (read_data)
  );

  // GATE CHECKS
  // Each check fails only where a write is known to happen while its gate is known to be closed, so that a register
  // without a reset may hold an unknown value in a four-state simulation.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_in) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen) begin
      assert (packet_load !== 1'b0 || (state == CONFIG_IDLE && request.valid) !== 1'b1);
      assert (epoch_enable !== 1'b0
              || (!reset_q && !(access && write && table_number == TABLE_EPOCH && index == 12'd0)) === 1'b1);
      assert (capture !== 1'b0 || (state != CONFIG_CAPTURE) === 1'b1);
    end
  end
`endif

  // COMPLETION
  assign inject_valid = state == CONFIG_RESPOND;
  assign inject_data = {read_data, 1'b0, STATUS_OK, opcode, tag};

endmodule
