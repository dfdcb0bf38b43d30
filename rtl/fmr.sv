// Far-memory address router: two request lanes to four transport streams, with completion tracking.
module fmr
  import fmr_pkg::*;
#(
  parameter int RANGE_ENTRIES = 16
) (
  // CLOCKS, RESETS AND TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_clk,
  input  logic         test_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  output logic [1:0]   test_phase,

  // REQUESTS
  input  logic         req0_tvalid,
  output logic         req0_tready,
  input  logic [127:0] req0_tdata,
  input  logic         req1_tvalid,
  output logic         req1_tready,
  input  logic [127:0] req1_tdata,

  // COMPLETIONS
  output logic         cpl0_tvalid,
  input  logic         cpl0_tready,
  output logic [63:0]  cpl0_tdata,
  output logic         cpl1_tvalid,
  input  logic         cpl1_tready,
  output logic [63:0]  cpl1_tdata,

  // TRANSPORT DESCRIPTORS
  output logic         egr0_tvalid,
  input  logic         egr0_tready,
  output logic [127:0] egr0_tdata,
  output logic         egr1_tvalid,
  input  logic         egr1_tready,
  output logic [127:0] egr1_tdata,
  output logic         egr2_tvalid,
  input  logic         egr2_tready,
  output logic [127:0] egr2_tdata,
  output logic         egr3_tvalid,
  input  logic         egr3_tready,
  output logic [127:0] egr3_tdata,

  // ACKS
  input  logic         ack0_tvalid,
  output logic         ack0_tready,
  input  logic [63:0]  ack0_tdata,
  input  logic         ack1_tvalid,
  output logic         ack1_tready,
  input  logic [63:0]  ack1_tdata,
  input  logic         ack2_tvalid,
  output logic         ack2_tready,
  input  logic [63:0]  ack2_tdata,
  input  logic         ack3_tvalid,
  output logic         ack3_tready,
  input  logic [63:0]  ack3_tdata
);

  // SCAN GROUPS
  // Each group holds about a quarter of the flops and spans more than one part of the die:
  // lane 0 in the south half, lane 1 in the north half, steering and crossbar in the east, the
  // range table and configuration in the west.
  localparam int GROUP_LANE0_TRACKER = 0;
  localparam int GROUP_LOAD_COUNTS = 0;
  localparam int GROUP_LANE1_TRACKER = 1;
  localparam int GROUP_PICK = 1;
  localparam int GROUP_ROWS = 2;
  localparam int GROUP_RANGE_MATCH = 2;
  localparam int GROUP_PLACEMENT = 2;
  localparam int GROUP_LANE0_INGRESS = 2;
  localparam int GROUP_STREAMS = 3;
  localparam int GROUP_RANGE_TABLE = 3;
  localparam int GROUP_CONFIG = 3;
  localparam int GROUP_LANE1_INGRESS = 3;
  localparam int GROUP_ACK_ROUTE = 3;
  localparam int GROUP_RESET = 3;

  logic [3:0] group_clk;
  logic       reset;
  logic       port_reset;

  // The chains are stitched into the netlist after placement, so the RTL leaves these open.
  assign scan_out = 16'd0;

  // CLOCKS AND RESET
  fmr_test_clocks u_test_clocks (
    .clk        (clk),
    .test_clk   (test_clk),
    .test_rst_n (test_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .group_clk  (group_clk),
    .test_phase (test_phase)
  );

  fmr_reset_sync u_reset_sync (
    .clk     (group_clk[GROUP_RESET]),
    .rst_n   (rst_n),
    .bypass  (test_mode),
    .rst_out (reset)
  );

  // The ports drop tvalid and tready with the synchronizer's register itself. In test mode the
  // reset comes straight from rst_n, so the mask is left out there to keep rst_n off the ports;
  // the unit registers still hold every port low one cycle later.
  assign port_reset = reset && !test_mode;

  // CONNECTIONS
  logic [1:0]              issue;
  request_info_t           issue_info [2];
  logic [1:0]              offer_valid;
  logic [6:0]              offer_slot [2];
  logic [1:0]              quiet;
  logic [7:0]              free_count [2];
  generation_t             allocated_generation [2];
  logic                    row_credit;
  logic                    hole;
  logic [1:0]              waiting [2];
  logic [1:0]              accepted_request;
  logic [1:0]              popped;
  logic [1:0]              head_ready;

  logic                    config_arrival;
  logic                    config_second;
  logic                    config_done;
  logic                    older_pending;
  config_request_t         config_request;

  logic [RANGE_ENTRIES-1:0][35:0] boundaries;
  logic [RANGE_ENTRIES-1:0]       valids;

  logic [1:0]              descriptor_read;
  logic [4:0]              descriptor_index [2];
  logic [1:0]              matched_valid;
  request_info_t           matched_info [2];
  generation_t             matched_generation [2];
  logic [1:0]              placed_valid;
  placement_t              placed [2];

  record_t                 record [2];
  context_t                record_context [2];
  entry_t                  row_entry [2];
  reissue_t                reissue_request [2];
  logic [1:0]              reissue_grant;
  logic [1:0]              retry_waiting;
  logic                    lane_credit;
  logic                    reissue_ready;
  entry_t                  reissue_copy;
  node_event_t             read_finished [2];
  logic [NODES-1:0]        health;

  ack_t                    lane0_acks [STREAMS];
  ack_t                    lane1_acks [STREAMS];
  accept_t                 accepted [STREAMS];

  logic                    boundary_write;
  logic [4:0]              boundary_index;
  logic [36:0]             boundary_data;
  logic [36:0]             boundary_read;
  logic                    word0_access;
  logic                    word1_access;
  logic                    group_access;
  logic                    memory_write;
  logic [7:0]              memory_index;
  logic [45:0]             memory_data;
  logic [45:0]             word0_read [2];
  logic [45:0]             word1_read [2];
  logic [31:0]             group_read [2];
  logic                    health_write;
  logic [5:0]              node_index;
  logic                    health_value;
  logic                    health_read;
  logic [8:0]              count_read;
  logic [15:0]             epoch_length;
  logic                    inject_valid;
  logic [63:0]             inject_data;
  logic                    inject_ready;

  logic [1:0]              match_idle;
  logic [1:0]              placement_idle;
  logic                    steer_idle;
  logic                    xbar_idle;
  logic [1:0]              tracker_idle;

  // INGRESS
  // A retry decision that waits holds both lanes off the row credits, so that new requests can't
  // take every credit that comes back while its reissue needs two.
  assign lane_credit = row_credit && retry_waiting == 2'b00;

  fmr_ingress #(
    .LANE (0)
  ) u_lane0_ingress (
    .clk            (group_clk[GROUP_LANE0_INGRESS]),
    .reset_in       (reset),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .req_tvalid     (req0_tvalid),
    .req_tready     (req0_tready),
    .req_tdata      (req0_tdata),
    .offer_valid    (offer_valid[0]),
    .offer_slot     (offer_slot[0]),
    .quiet          (quiet[0]),
    .free_count     (free_count[0]),
    .row_credit     (lane_credit),
    .hole           (hole),
    .other_waiting  (waiting[1]),
    .other_accept   (accepted_request[1]),
    .other_pop      (popped[1]),
    .other_ready    (1'b0),
    .waiting        (waiting[0]),
    .accepted       (accepted_request[0]),
    .popped         (popped[0]),
    .head_ready     (head_ready[0]),
    .config_arrived (1'b0),
    .config_behind  (1'b0),
    .config_done    (config_done),
    .config_arrival (config_arrival),
    .config_second  (config_second),
    .config_request (config_request),
    .older_pending  (),
    .issue          (issue[0]),
    .issue_info     (issue_info[0])
  );

  fmr_ingress #(
    .LANE (1)
  ) u_lane1_ingress (
    .clk            (group_clk[GROUP_LANE1_INGRESS]),
    .reset_in       (reset),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .req_tvalid     (req1_tvalid),
    .req_tready     (req1_tready),
    .req_tdata      (req1_tdata),
    .offer_valid    (offer_valid[1]),
    .offer_slot     (offer_slot[1]),
    .quiet          (quiet[1]),
    .free_count     (free_count[1]),
    .row_credit     (lane_credit),
    .hole           (hole),
    .other_waiting  (waiting[0]),
    .other_accept   (accepted_request[0]),
    .other_pop      (popped[0]),
    .other_ready    (head_ready[0]),
    .waiting        (waiting[1]),
    .accepted       (accepted_request[1]),
    .popped         (popped[1]),
    .head_ready     (head_ready[1]),
    .config_arrived (config_arrival),
    .config_behind  (config_second),
    .config_done    (config_done),
    .config_arrival (),
    .config_second  (),
    .config_request (),
    .older_pending  (older_pending),
    .issue          (issue[1]),
    .issue_info     (issue_info[1])
  );

  // RANGE TABLE AND MATCH
  fmr_range_table #(
    .RANGE_ENTRIES (RANGE_ENTRIES)
  ) u_range_table (
    .clk         (group_clk[GROUP_RANGE_TABLE]),
    .reset_in    (reset),
    .scan_en     (scan_en),
    .write       (boundary_write),
    .write_index (boundary_index),
    .write_data  (boundary_data),
    .read_index  (boundary_index),
    .read_data   (boundary_read),
    .boundaries  (boundaries),
    .valids      (valids)
  );

  fmr_range_match #(
    .RANGE_ENTRIES (RANGE_ENTRIES)
  ) u_lane0_range_match (
    .clk                  (group_clk[GROUP_RANGE_MATCH]),
    .reset_in             (reset),
    .issue                (issue[0]),
    .issue_info           (issue_info[0]),
    .allocated_generation (allocated_generation[0]),
    .boundaries           (boundaries),
    .valids               (valids),
    .descriptor_read      (descriptor_read[0]),
    .descriptor_index     (descriptor_index[0]),
    .matched_valid        (matched_valid[0]),
    .matched_info         (matched_info[0]),
    .matched_generation   (matched_generation[0]),
    .idle                 (match_idle[0])
  );

  fmr_range_match #(
    .RANGE_ENTRIES (RANGE_ENTRIES)
  ) u_lane1_range_match (
    .clk                  (group_clk[GROUP_RANGE_MATCH]),
    .reset_in             (reset),
    .issue                (issue[1]),
    .issue_info           (issue_info[1]),
    .allocated_generation (allocated_generation[1]),
    .boundaries           (boundaries),
    .valids               (valids),
    .descriptor_read      (descriptor_read[1]),
    .descriptor_index     (descriptor_index[1]),
    .matched_valid        (matched_valid[1]),
    .matched_info         (matched_info[1]),
    .matched_generation   (matched_generation[1]),
    .idle                 (match_idle[1])
  );

  // PLACEMENT
  fmr_placement u_lane0_placement (
    .clk                (group_clk[GROUP_PLACEMENT]),
    .reset_in           (reset),
    .scan_en            (scan_en),
    .descriptor_read    (descriptor_read[0]),
    .descriptor_index   (descriptor_index[0]),
    .matched_valid      (matched_valid[0]),
    .matched_info       (matched_info[0]),
    .matched_generation (matched_generation[0]),
    .config_word0       (word0_access),
    .config_word1       (word1_access),
    .config_group       (group_access),
    .config_write       (memory_write),
    .config_index       (memory_index),
    .config_data        (memory_data),
    .word0_data         (word0_read[0]),
    .word1_data         (word1_read[0]),
    .group_data         (group_read[0]),
    .placed_valid       (placed_valid[0]),
    .placed             (placed[0]),
    .idle               (placement_idle[0])
  );

  fmr_placement u_lane1_placement (
    .clk                (group_clk[GROUP_PLACEMENT]),
    .reset_in           (reset),
    .scan_en            (scan_en),
    .descriptor_read    (descriptor_read[1]),
    .descriptor_index   (descriptor_index[1]),
    .matched_valid      (matched_valid[1]),
    .matched_info       (matched_info[1]),
    .matched_generation (matched_generation[1]),
    .config_word0       (word0_access),
    .config_word1       (word1_access),
    .config_group       (group_access),
    .config_write       (memory_write),
    .config_index       (memory_index),
    .config_data        (memory_data),
    .word0_data         (word0_read[1]),
    .word1_data         (word1_read[1]),
    .group_data         (group_read[1]),
    .placed_valid       (placed_valid[1]),
    .placed             (placed[1]),
    .idle               (placement_idle[1])
  );

  // REPLICA STEERING
  fmr_replica_steer u_replica_steer (
    .count_clk       (group_clk[GROUP_LOAD_COUNTS]),
    .pick_clk        (group_clk[GROUP_PICK]),
    .reset_in        (reset),
    .scan_en         (scan_en),
    .placed_valid    (placed_valid),
    .placed          (placed),
    .record          (record),
    .record_context  (record_context),
    .row_entry       (row_entry),
    .reissue_request (reissue_request),
    .reissue_grant   (reissue_grant),
    .reissue_ready   (reissue_ready),
    .reissue_copy    (reissue_copy),
    .read_finished   (read_finished),
    .health          (health),
    .health_write    (health_write),
    .config_node     (node_index),
    .health_value    (health_value),
    .health_read     (health_read),
    .count_read      (count_read),
    .idle            (steer_idle)
  );

  // EGRESS CROSSBAR
  fmr_egress_xbar u_egress_xbar (
    .row_clk       (group_clk[GROUP_ROWS]),
    .stream_clk    (group_clk[GROUP_STREAMS]),
    .reset_in      (reset),
    .port_reset    (port_reset),
    .scan_en       (scan_en),
    .row_entry     (row_entry),
    .row_reserved  (record[0].valid || record[1].valid),
    .reissue_copy  (reissue_copy),
    .reissue_ready (reissue_ready),
    .issued        (issue != 2'b00),
    .row_credit    (row_credit),
    .hole          (hole),
    .egr_tvalid    ({egr3_tvalid, egr2_tvalid, egr1_tvalid, egr0_tvalid}),
    .egr_tready    ({egr3_tready, egr2_tready, egr1_tready, egr0_tready}),
    .egr_tdata     ({egr3_tdata, egr2_tdata, egr1_tdata, egr0_tdata}),
    .accepted      (accepted),
    .idle          (xbar_idle)
  );

  // TRACKERS
  fmr_tracker #(
    .LANE (0)
  ) u_lane0_tracker (
    .clk                  (group_clk[GROUP_LANE0_TRACKER]),
    .reset_in             (reset),
    .port_reset           (port_reset),
    .scan_en              (scan_en),
    .epoch_length         (epoch_length),
    .health               (health),
    .offer_valid          (offer_valid[0]),
    .offer_slot           (offer_slot[0]),
    .take                 (issue[0]),
    .allocated_generation (allocated_generation[0]),
    .quiet                (quiet[0]),
    .free_count           (free_count[0]),
    .record               (record[0]),
    .record_context       (record_context[0]),
    .acks                 (lane0_acks),
    .accepted             (accepted),
    .reissue_request      (reissue_request[0]),
    .reissue_grant        (reissue_grant[0]),
    .retry_waiting        (retry_waiting[0]),
    .read_finished        (read_finished[0]),
    .cpl_tvalid           (cpl0_tvalid),
    .cpl_tready           (cpl0_tready),
    .cpl_tdata            (cpl0_tdata),
    .inject_valid         (inject_valid),
    .inject_data          (inject_data),
    .inject_ready         (inject_ready),
    .idle                 (tracker_idle[0])
  );

  fmr_tracker #(
    .LANE (1)
  ) u_lane1_tracker (
    .clk                  (group_clk[GROUP_LANE1_TRACKER]),
    .reset_in             (reset),
    .port_reset           (port_reset),
    .scan_en              (scan_en),
    .epoch_length         (epoch_length),
    .health               (health),
    .offer_valid          (offer_valid[1]),
    .offer_slot           (offer_slot[1]),
    .take                 (issue[1]),
    .allocated_generation (allocated_generation[1]),
    .quiet                (quiet[1]),
    .free_count           (free_count[1]),
    .record               (record[1]),
    .record_context       (record_context[1]),
    .acks                 (lane1_acks),
    .accepted             (accepted),
    .reissue_request      (reissue_request[1]),
    .reissue_grant        (reissue_grant[1]),
    .retry_waiting        (retry_waiting[1]),
    .read_finished        (read_finished[1]),
    .cpl_tvalid           (cpl1_tvalid),
    .cpl_tready           (cpl1_tready),
    .cpl_tdata            (cpl1_tdata),
    .inject_valid         (1'b0),
    .inject_data          (64'd0),
    .inject_ready         (),
    .idle                 (tracker_idle[1])
  );

  // ACK ROUTE
  fmr_ack_route u_ack_route (
    .clk        (group_clk[GROUP_ACK_ROUTE]),
    .reset_in   (reset),
    .port_reset (port_reset),
    .ack_tvalid ({ack3_tvalid, ack2_tvalid, ack1_tvalid, ack0_tvalid}),
    .ack_tready ({ack3_tready, ack2_tready, ack1_tready, ack0_tready}),
    .ack_tdata  ({ack3_tdata, ack2_tdata, ack1_tdata, ack0_tdata}),
    .lane0_acks (lane0_acks),
    .lane1_acks (lane1_acks)
  );

  // CONFIGURATION
  fmr_config #(
    .RANGE_ENTRIES (RANGE_ENTRIES)
  ) u_config (
    .clk            (group_clk[GROUP_CONFIG]),
    .reset_in       (reset),
    .scan_en        (scan_en),
    .request        (config_request),
    .done           (config_done),
    .older_pending  (older_pending),
    .drained        (match_idle == 2'b11 && placement_idle == 2'b11 && steer_idle && xbar_idle
                     && tracker_idle == 2'b11),
    .boundary_write (boundary_write),
    .boundary_index (boundary_index),
    .boundary_data  (boundary_data),
    .boundary_read  (boundary_read),
    .word0_access   (word0_access),
    .word1_access   (word1_access),
    .group_access   (group_access),
    .memory_write   (memory_write),
    .memory_index   (memory_index),
    .memory_data    (memory_data),
    .word0_read     (word0_read[0]),
    .word1_read     (word1_read[0]),
    .group_read     (group_read[0]),
    .health_write   (health_write),
    .node_index     (node_index),
    .health_value   (health_value),
    .health_read    (health_read),
    .count_read     (count_read),
    .epoch_length   (epoch_length),
    .inject_valid   (inject_valid),
    .inject_data    (inject_data),
    .inject_ready   (inject_ready)
  );

endmodule
