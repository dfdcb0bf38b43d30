`timescale 1ns/1ps

module fmr_tb;
  import fmr_tb_pkg::*;

  // LIMITS
  localparam int MAX_REQUESTS = 40000;
  localparam int WATCHDOG_CYCLES = 24000;
  localparam int FIRST_COPY_LIMIT = 12;
  localparam int COMPLETION_LIMIT = 6;
  localparam int MAX_OUTSTANDING = 128;
  localparam int ERROR_PRINT_LIMIT = 40;
  localparam int REISSUE_LIMIT = 12;

  // Acks of copies sent before a reset may return up to three epochs of the largest E after them,
  // so request tready stays low this long after rst_n rises.
  localparam int QUIET_CYCLES = 3 * MAXIMUM_EPOCH;

  // Ack bit that the design ignores, set by the bench on acks of copies sent before a reset
  localparam int OLD_ACK_BIT = 63;

  // An ack that reaches the port this many cycles before the earliest expiry
  // still counts as matched for sure; later ones may lose the race with the sweep.
  localparam int ACK_MARGIN = 8;

  // The cycle in which a completion or a reissue moves a load count is not
  // visible; it may land this many cycles after the completion or the
  // reissued copy shows at the port.
  localparam int COUNT_SLACK = 8;

  // RUN SETTINGS
  string test_name;
  string case_path;
  int seed;
  real period_ns;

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
  logic [1:0] req_valid;
  wire [1:0] req_ready;
  logic [127:0] req_data [2];
  wire [1:0] cpl_valid;
  logic [1:0] cpl_ready;
  wire [63:0] cpl_data [2];
  wire [3:0] egress_valid;
  logic [3:0] egress_ready;
  wire [127:0] egress_data [4];
  logic [3:0] ack_valid;
  wire [3:0] ack_ready;
  logic [63:0] ack_port_data [4];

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
    .req0_tvalid(req_valid[0]),
    .req0_tready(req_ready[0]),
    .req0_tdata(req_data[0]),
    .req1_tvalid(req_valid[1]),
    .req1_tready(req_ready[1]),
    .req1_tdata(req_data[1]),
    .cpl0_tvalid(cpl_valid[0]),
    .cpl0_tready(cpl_ready[0]),
    .cpl0_tdata(cpl_data[0]),
    .cpl1_tvalid(cpl_valid[1]),
    .cpl1_tready(cpl_ready[1]),
    .cpl1_tdata(cpl_data[1]),
    .egr0_tvalid(egress_valid[0]),
    .egr0_tready(egress_ready[0]),
    .egr0_tdata(egress_data[0]),
    .egr1_tvalid(egress_valid[1]),
    .egr1_tready(egress_ready[1]),
    .egr1_tdata(egress_data[1]),
    .egr2_tvalid(egress_valid[2]),
    .egr2_tready(egress_ready[2]),
    .egr2_tdata(egress_data[2]),
    .egr3_tvalid(egress_valid[3]),
    .egr3_tready(egress_ready[3]),
    .egr3_tdata(egress_data[3]),
    .ack0_tvalid(ack_valid[0]),
    .ack0_tready(ack_ready[0]),
    .ack0_tdata(ack_port_data[0]),
    .ack1_tvalid(ack_valid[1]),
    .ack1_tready(ack_ready[1]),
    .ack1_tdata(ack_port_data[1]),
    .ack2_tvalid(ack_valid[2]),
    .ack2_tready(ack_ready[2]),
    .ack2_tdata(ack_port_data[2]),
    .ack3_tvalid(ack_valid[3]),
    .ack3_tready(ack_ready[3]),
    .ack3_tdata(ack_port_data[3])
  );

  // ERRORS
  int errors;
  longint now;

  // Each kind of error has its own print limit, so that a run of one kind hides no other.
  int error_lines;

  task automatic fail(string message);
    errors++;
    error_lines++;
    if (error_lines <= ERROR_PRINT_LIMIT) begin
      $display("ERROR %s cycle %0d: %s", test_name, now, message);
    end
  endtask

  // Cross-lane age order breaks come in runs; a few are printed and all are counted.
  int age_order_errors;

  task automatic fail_age_order(string message);
    age_order_errors++;
    errors++;
    if (age_order_errors <= 5) begin
      $display("ERROR %s cycle %0d: %s", test_name, now, message);
    end
  endtask

  // RANDOM NUMBERS
  // A bench-owned xorshift generator gives the same stimulus in every simulator.
  longint unsigned random_state;

  function automatic longint unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + int'(random_next() % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // SHADOW TABLES
  // Loop bounds held in a variable keep the simulator from unrolling the
  // range table scans at every call.
  int range_entries = RANGE_ENTRIES;

  logic [35:0] shadow_boundary [RANGE_ENTRIES];
  bit shadow_valid [RANGE_ENTRIES];
  logic [45:0] shadow_word0 [DESCRIPTOR_ENTRIES];
  logic [45:0] shadow_word1 [DESCRIPTOR_ENTRIES];
  logic [31:0] shadow_group [GROUP_ENTRIES];
  bit shadow_health [NODES];
  int shadow_epoch;

  function automatic int match_range(logic [35:0] page);
    int above;
    above = 0;
    for (int index = 0; index < range_entries; index++) begin
      if (shadow_valid[index] && page >= shadow_boundary[index]) begin
        above++;
      end
    end
    return above - 1;
  endfunction

  function automatic int ingress_status(int lane, int opcode, logic [63:0] address, int length);
    if (opcode >= 4 || ((opcode == OPCODE_CONFIG_WRITE || opcode == OPCODE_CONFIG_READ) && lane == 1)) begin
      return STATUS_BAD_OPCODE;
    end
    if (address[63:48] != 0 || length == 0 || int'(address[11:0]) + length > 4096) begin
      return STATUS_ADDRESS_ERROR;
    end
    return -1;
  endfunction

  // Placement of an address: replica count (0 for a miss), nodes, region offset, key
  task automatic place(input logic [63:0] address, output int replicas, output logic [2:0][5:0] nodes,
                       output logic [39:0] region, output int key);
    logic [35:0] page;
    logic [35:0] base;
    int index;
    int stripe_shift;
    int stripe_bits;
    logic [35:0] stripe;
    logic [7:0] group_address;
    logic [31:0] entry;
    logic [47:0] region_base;
    page = address[47:12];
    index = match_range(page);
    replicas = 0;
    nodes = '0;
    region = '0;
    key = 0;
    if (index < 0) begin
      return;
    end
    base = shadow_word0[index][35:0];
    stripe_shift = int'(shadow_word0[index][39:36]);
    stripe_bits = int'(shadow_word0[index][42:40]);
    replicas = int'(shadow_word0[index][44:43]);
    key = int'(shadow_word1[index][15:0]);
    stripe = (page >> stripe_shift) & ((36'd1 << stripe_bits) - 36'd1);
    group_address = shadow_word1[index][23:16] + stripe[7:0];
    entry = shadow_group[group_address];
    for (int replica = 0; replica < 3; replica++) begin
      nodes[replica] = entry[6 * replica +: 6];
    end
    region_base = {14'd0, shadow_word1[index][45:24], 12'd0};
    region = 40'(region_base + address[47:0] - {base, 12'd0});
  endtask

  function automatic logic [47:0] shadow_read(logic [15:0] address);
    int table_number;
    int index;
    table_number = int'(address[15:12]);
    index = int'(address[11:0]);
    case (table_number)
      0: if (index < RANGE_ENTRIES) return {11'd0, shadow_valid[index], shadow_boundary[index]};
      1: if (index < DESCRIPTOR_ENTRIES) return {2'd0, shadow_word0[index]};
      2: if (index < DESCRIPTOR_ENTRIES) return {2'd0, shadow_word1[index]};
      3: if (index < GROUP_ENTRIES) return {16'd0, shadow_group[index]};
      4: if (index < NODES) return {47'd0, shadow_health[index]};
      5: if (index == 0) return 48'(shadow_epoch);
      default: return '0;
    endcase
    // Table 6 reads while drained, so every count must read zero.
    return '0;
  endfunction

  task automatic shadow_write(logic [15:0] address, logic [63:0] data);
    int table_number;
    int index;
    table_number = int'(address[15:12]);
    index = int'(address[11:0]);
    case (table_number)
      0: if (index < RANGE_ENTRIES) begin
        shadow_boundary[index] = data[35:0];
        shadow_valid[index] = data[36];
      end
      1: if (index < DESCRIPTOR_ENTRIES) shadow_word0[index] = data[45:0];
      2: if (index < DESCRIPTOR_ENTRIES) shadow_word1[index] = data[45:0];
      3: if (index < GROUP_ENTRIES) shadow_group[index] = data[31:0];
      4: if (index < NODES) shadow_health[index] = data[0];
      5: if (index == 0) shadow_epoch = int'(data[15:0]);
      default: ;
    endcase
  endtask

  task automatic shadow_reset();
    for (int index = 0; index < range_entries; index++) begin
      shadow_valid[index] = 0;
    end
    for (int node = 0; node < NODES; node++) begin
      shadow_health[node] = 1;
    end
    shadow_epoch = DEFAULT_EPOCH;
  endtask

  // Epoch the sweep runs with, the register value held to 128..768 cycles
  function automatic int epoch_cycles();
    if (shadow_epoch < MINIMUM_EPOCH) begin
      return MINIMUM_EPOCH;
    end
    if (shadow_epoch > MAXIMUM_EPOCH) begin
      return MAXIMUM_EPOCH;
    end
    return shadow_epoch;
  endfunction

  // REQUEST RECORDS
  typedef struct {
    int lane;
    int opcode;
    logic [63:0] address;
    int length;
    int tag;
    longint accepted;
    bit config_op;
    int status;                             // error status at ingress, -1 when copies go out
    int replicas;
    logic [2:0][5:0] nodes;
    logic [39:0] region;
    int key;
    bit bound;
    int slot;
    int generation;
    int attempt;
    int replica;
    logic [2:0] tried;
    logic [2:0] pending;
    logic [2:0] sent;
    logic [2:0] copies_accepted;
    bit remote_error;
    bit resolved;
    int final_status;
    bit done;
    longint armed;
    longint first_valid;
    longint last_ack;
    int pick;
    int record;
    int ambiguous_count;
    logic [3:0][1:0] ambiguous_replica;
    logic [3:0][3:0] ambiguous_status;
    bit manual_ack;
    longint reissue_valid;
    longint first_reissue_valid;
    longint probe_ack_edge;
    logic [2:0][31:0] departure;            // stream sequence number of each replica's first copy
    int reissues;
    bit discarded;
    int completed_status;                   // status seen at the completion port
    longint completed_edge;
    longint old_ack_edge;                   // edge of an ack of a copy sent before the reset
    logic [2:0][31:0] copy_edge;            // edge that took each replica's first copy, 0 before
  } request_t;

  request_t requests [MAX_REQUESTS];
  int request_count;
  int ticket_request [MAX_REQUESTS];
  int ticket_count;

  // SCOREBOARD STATE
  int outstanding [2];
  int tag_owner [2][256];
  bit tag_reserved [2][256];
  int unbound [2][$];
  bit bound_valid [2][SLOTS];
  int bound_request [2][SLOTS];
  int last_generation [2][SLOTS];
  longint quarantine_until [2][SLOTS];
  longint stream_last_key [4];
  int stream_last_replica [4];
  int stream_last_request [4];
  int stream_sequence [4];
  longint node_last_accepted [2][NODES];
  int same_address_writes [logic [47:0]][$];
  int pick_queue [$];
  int running_count [NODES];
  count_event_t count_events [$];
  int expiry_watch [$];
  int pending_config;
  int late_requests [$];
  longint pending_config_edge;
  bit pending_config_executed;
  int config_edge_requests;
  int config_next_edge_requests;
  logic [63:0] stale_acks [$];

  // STATISTICS
  int picks_exact;
  int picks_bounded;
  int max_first_copy_latency;
  int max_completion_latency;
  int dropped_acks;
  int stale_acks_sent;
  int quarantine_reuses;
  int reissues_total;
  longint quarantine_margin;
  longint last_timeout_completion;
  int matched_acks;
  int ambiguous_acks;
  longint accepted_total;
  longint egress_total;
  int completions_total;

  // PHASE STATE (directed cases)
  int pairs_total;
  int pairs_together;
  bit latency_check;
  bit barrier_active;
  int phase_requests [$];
  int phase_ack_delay;

  // ACK RESPONDER SETTINGS
  int ack_delay_min;
  int ack_delay_max;
  int ack_error_percent;
  int ack_duplicate_percent;
  int ack_junk_percent;
  bit ack_random_stream;
  int ack_drop_percent;                     // first-attempt acks of reads never sent
  bit ack_hold;
  bit stale_ack_hook;
  ack_item_t held_acks [$];
  ack_item_t ack_queue [4][$];

  // PORT DRIVER SETTINGS
  int egress_ready_percent [4];
  longint egress_stall_until [4];
  int completion_ready_percent [2];
  int request_gap_percent [2];
  request_item_t request_queue [2][$];
  bit request_presented [2];
  bit request_taken [2];
  bit ack_taken [4];
  longint egress_valid_since [4];
  longint completion_valid_since [2];

  // RESET OBSERVATION
  longint reset_release_edge;
  longint quiet_end_edge;
  bit request_ready_rose;
  longint request_ready_first;
  bit quiet_check;
  longint quiet_broken_release;

  // COMPLETION AND EXPIRY ORDER
  typedef struct {
    int lane;
    int id;
    longint armed;                          // arming of the attempt that expired
    longint served;                         // reissued copy or timeout completion valid
  } expiry_t;

  bit order_check;
  int order_errors;
  int ready_order [2][$];
  expiry_t expiry_log [$];

  // COPIES SENT BEFORE A RESET
  bit copy_log_on;
  bit old_ack_hook;
  longint pre_reset_copies [int];
  int old_acks_sent;
  int old_acks_taken;

  // DIRECTED CASE RECORDS
  logic [255:0] case_memory [0:4095];

  // ACK SCHEDULING
  task automatic schedule_ack(int stream, longint due, logic [63:0] data);
    ack_item_t item;
    int position;
    item.due = due;
    item.data = data;
    position = ack_queue[stream].size();
    while (position > 0 && ack_queue[stream][position - 1].due > due) begin
      position--;
    end
    ack_queue[stream].insert(position, item);
  endtask

  function automatic int record_field(int record, int low, int width);
    logic [255:0] value;
    value = case_memory[record];
    return int'((value >> low) & ((256'd1 << width) - 256'd1));
  endfunction

  // Answer to one copy that left on an egress stream
  task automatic respond(int id, int stream, int replica, int attempt, longint accepted_edge);
    int status;
    int delay;
    int ack_stream;
    int plan_index;
    logic [63:0] data;
    ack_item_t held;
    if (requests[id].manual_ack) begin
      return;
    end
    status = 0;
    ack_stream = stream;
    if (requests[id].record >= 0) begin
      plan_index = (requests[id].opcode == OPCODE_READ) ? attempt : replica;
      if (plan_index > 2) begin
        plan_index = 2;
      end
      if (record_field(requests[id].record, 188 + plan_index, 1) != 0) begin
        return;
      end
      if (record_field(requests[id].record, 191 + plan_index, 1) != 0) begin
        status = 9;
      end
      ack_stream = (stream + record_field(requests[id].record, 194, 2)) % 4;
      delay = phase_ack_delay;
    end
    else begin
      if (ack_drop_percent > 0 && requests[id].opcode == OPCODE_READ && attempt == 0 && chance(ack_drop_percent)) begin
        return;
      end
      delay = random_range(ack_delay_min, ack_delay_max);
      if (chance(ack_error_percent)) begin
        status = random_range(1, 15);
      end
      if (ack_random_stream) begin
        ack_stream = random_range(0, 3);
      end
    end
    data = ack_data(requests[id].lane, requests[id].slot, requests[id].generation, replica, attempt, status);
    data[61:24] = 38'(random_next());
    if (ack_hold || (barrier_active && requests[id].record >= 0 && attempt == 0)) begin
      held.due = delay;
      held.data = data;
      held.data[63:62] = 2'(ack_stream);
      held_acks.push_back(held);
      return;
    end
    schedule_ack(ack_stream, accepted_edge + delay, data);
    if (requests[id].record < 0 && chance(ack_duplicate_percent)) begin
      // Duplicates follow within a few cycles: a late one could meet the slot
      // again after sixteen reallocations, where matching it would be correct.
      schedule_ack(random_range(0, 3), accepted_edge + delay + random_range(1, 8), data);
    end
    if (requests[id].record < 0 && chance(ack_junk_percent)) begin
      if (chance(50)) begin
        data[17:16] = 2'd3;
      end
      else begin
        data[19:18] = data[19:18] + 2'd2;
      end
      schedule_ack(random_range(0, 3), accepted_edge + random_range(1, ack_delay_max), data);
    end
  endtask

  // Releases acks kept back by a hold or a phase barrier
  task automatic release_held_acks();
    ack_item_t item;
    logic [63:0] data;
    while (held_acks.size() > 0) begin
      item = held_acks.pop_front();
      data = item.data;
      data[63:62] = 2'd0;
      schedule_ack(int'(item.data[63:62]), now + item.due, data);
    end
  endtask

  // ORDER CHECKS
  task automatic fail_order(string message);
    order_errors++;
    errors++;
    if (order_errors <= 5) begin
      $display("ERROR %s cycle %0d: %s", test_name, now, message);
    end
  endtask

  // A completion that leaves while one of its lane that became ready at an
  // earlier edge still waits breaks the completion order.
  task automatic check_completion_order(int id, longint valid_edge);
    int lane;
    int other;
    string text;
    lane = requests[id].lane;
    for (int index = ready_order[lane].size() - 1; index >= 0; index--) begin
      other = ready_order[lane][index];
      if (other == id || requests[other].done) begin
        ready_order[lane].delete(index);
      end
      else if (requests[other].last_ack < requests[id].last_ack) begin
        $sformat(text, "lane %0d: completion of slot %0d (ready at edge %0d) valid at edge %0d while slot %0d (ready at edge %0d) still waits",
                 lane, requests[id].slot, requests[id].last_ack, valid_edge, requests[other].slot,
                 requests[other].last_ack);
        fail_order(text);
      end
    end
  endtask

  task automatic log_expiry(int id, longint armed, longint served);
    expiry_t entry;
    if (!order_check) begin
      return;
    end
    entry.lane = requests[id].lane;
    entry.id = id;
    entry.armed = armed;
    entry.served = served;
    expiry_log.push_back(entry);
  endtask

  // COPIES SENT BEFORE A RESET
  function automatic int copy_key(int lane, int slot, int generation, int replica, int attempt);
    return (lane << 19) | (slot << 12) | (generation << 4) | (replica << 2) | attempt;
  endfunction

  function automatic logic [63:0] old_ack_data(int key);
    logic [63:0] data;
    data = ack_data(key >> 19, (key >> 12) & 127, (key >> 4) & 255, (key >> 2) & 3, key & 3, 0);
    data[OLD_ACK_BIT] = 1;
    return data;
  endfunction

  // The engines may return the ack of an old copy with the same fields as a
  // new one, as long as the old copy left less than QUIET_CYCLES before. It
  // is sent once, ahead of the new copy's own ack.
  task automatic send_old_ack(int stream, int key, longint edge_time);
    longint due;
    if (!pre_reset_copies.exists(key)) begin
      return;
    end
    due = edge_time + 1 + old_acks_sent % 3;
    if (due < pre_reset_copies[key] + QUIET_CYCLES) begin
      schedule_ack(stream, due, old_ack_data(key));
      old_acks_sent++;
    end
    pre_reset_copies.delete(key);
  endtask

  // COUNT INTERVALS
  task automatic add_count_event(int node, int delta, longint earliest, longint latest, int owner);
    count_event_t event_entry;
    event_entry.node = node;
    event_entry.delta = delta;
    event_entry.earliest = earliest;
    event_entry.latest = latest;
    event_entry.owner = owner;
    count_events.push_back(event_entry);
  endtask

  task automatic close_count_events(int owner, longint latest);
    for (int index = 0; index < count_events.size(); index++) begin
      if (count_events[index].owner == owner && count_events[index].latest < 0) begin
        count_events[index].latest = latest;
      end
    end
  endtask

  task automatic unwatch(int id);
    for (int index = 0; index < expiry_watch.size(); index++) begin
      if (expiry_watch[index] == id) begin
        expiry_watch.delete(index);
        return;
      end
    end
  endtask

  function automatic longint earliest_expiry(int id);
    return requests[id].armed + 2 * longint'(epoch_cycles());
  endfunction

  function automatic int next_untried(int id);
    int replica;
    for (int step = 1; step <= requests[id].replicas; step++) begin
      replica = (requests[id].replica + step) % requests[id].replicas;
      if (!requests[id].tried[replica] && shadow_health[requests[id].nodes[replica]]) begin
        return replica;
      end
    end
    return -1;
  endfunction

  // Checks the initial pick of the oldest unchecked read once nothing that
  // could still move a candidate's count before its steering cycle is unknown.
  task automatic evaluate_picks();
    int id;
    longint window_start;
    longint window_end;
    bit wait_more;
    int low [3];
    int high [3];
    bit candidate [3];
    bit possible [3];
    int possible_count;
    int node;
    string text;
    while (pick_queue.size() > 0) begin
      id = pick_queue[0];
      if (requests[id].discarded) begin
        void'(pick_queue.pop_front());
        continue;
      end
      if (requests[id].first_valid < 0) begin
        return;
      end
      window_start = requests[id].accepted;
      window_end = requests[id].first_valid;
      wait_more = 0;
      foreach (expiry_watch[index]) begin
        if (expiry_watch[index] != id && earliest_expiry(expiry_watch[index]) - ACK_MARGIN <= window_end) begin
          wait_more = 1;
        end
      end
      foreach (count_events[index]) begin
        if (count_events[index].latest < 0 && count_events[index].earliest <= window_end) begin
          wait_more = 1;
        end
      end
      if (wait_more) begin
        return;
      end
      void'(pick_queue.pop_front());
      for (int index = count_events.size() - 1; index >= 0; index--) begin
        if (count_events[index].latest >= 0 && count_events[index].latest + COUNT_SLACK < window_start) begin
          running_count[count_events[index].node] += count_events[index].delta;
          count_events.delete(index);
        end
      end
      for (int replica = 0; replica < 3; replica++) begin
        candidate[replica] = replica < requests[id].replicas && shadow_health[requests[id].nodes[replica]];
        node = requests[id].nodes[replica];
        low[replica] = running_count[node];
        high[replica] = running_count[node];
        foreach (count_events[index]) begin
          if (count_events[index].node == node && count_events[index].earliest <= window_end) begin
            if (count_events[index].delta < 0) begin
              low[replica] += count_events[index].delta;
            end
            else begin
              high[replica] += count_events[index].delta;
            end
          end
        end
      end
      possible_count = 0;
      for (int replica = 0; replica < 3; replica++) begin
        possible[replica] = candidate[replica];
        for (int other = 0; other < 3; other++) begin
          if (candidate[replica] && candidate[other] && other != replica) begin
            if (other < replica && !(low[replica] < high[other])) begin
              possible[replica] = 0;
            end
            if (other > replica && !(low[replica] <= high[other])) begin
              possible[replica] = 0;
            end
          end
        end
        possible_count += int'(possible[replica]);
      end
      if (!possible[requests[id].pick]) begin
        $sformat(text, "read %0d (lane %0d tag %0d) picked replica %0d; nodes %0d %0d %0d, counts %0d..%0d %0d..%0d %0d..%0d",
                 id, requests[id].lane, requests[id].tag, requests[id].pick, requests[id].nodes[0],
                 requests[id].nodes[1], requests[id].nodes[2], low[0], high[0], low[1], high[1], low[2], high[2]);
        fail(text);
      end
      if (possible_count == 1) begin
        picks_exact++;
      end
      else begin
        picks_bounded++;
      end
      running_count[requests[id].nodes[requests[id].pick]] += 1;
    end
  endtask

  // REQUEST ACCEPTANCE
  task automatic accept_request(int lane, request_item_t item, longint edge_time);
    int id;
    int opcode;
    request_t entry;
    bit late;
    string text;
    if (request_count >= MAX_REQUESTS) begin
      fail("request table full");
      return;
    end
    id = request_count;
    request_count++;
    ticket_request[int'(item.data[127:112])] = id;
    opcode = int'(item.data[83:80]);
    entry.lane = lane;
    entry.opcode = opcode;
    entry.address = item.data[63:0];
    entry.length = int'(item.data[79:64]);
    entry.tag = int'(item.data[91:84]);
    entry.accepted = edge_time;
    entry.config_op = (lane == 0 && (opcode == OPCODE_CONFIG_WRITE || opcode == OPCODE_CONFIG_READ));
    entry.status = -1;
    entry.replicas = 0;
    entry.nodes = '0;
    entry.region = '0;
    entry.key = 0;
    entry.bound = 0;
    entry.slot = -1;
    entry.generation = -1;
    entry.attempt = 0;
    entry.replica = 0;
    entry.tried = '0;
    entry.pending = '0;
    entry.sent = '0;
    entry.copies_accepted = '0;
    entry.remote_error = 0;
    entry.resolved = 0;
    entry.final_status = -1;
    entry.done = 0;
    entry.armed = -1;
    entry.first_valid = -1;
    entry.last_ack = -1;
    entry.pick = -1;
    entry.record = item.record;
    entry.ambiguous_count = 0;
    entry.ambiguous_replica = '0;
    entry.ambiguous_status = '0;
    entry.manual_ack = item.data[111];
    entry.reissue_valid = -1;
    entry.first_reissue_valid = -1;
    entry.probe_ack_edge = -1;
    entry.departure = '0;
    entry.reissues = 0;
    entry.discarded = 0;
    entry.completed_status = -1;
    entry.completed_edge = -1;
    entry.old_ack_edge = -1;
    entry.copy_edge = '0;
    accepted_total++;

    // tready is a register, so each lane may take one request on the edge
    // after the configuration packet, and lane 1 one on its own edge. Both are
    // younger than the packet and see the new tables. Once the completion is
    // valid the operation has executed, and later requests see them as well.
    late = pending_config >= 0 && !pending_config_executed;
    if (late && edge_time == pending_config_edge) begin
      config_edge_requests++;
    end
    else if (late && edge_time == pending_config_edge + 1) begin
      config_next_edge_requests++;
    end
    else if (late) begin
      $sformat(text, "lane %0d accepted a request while configuration operation %0d waits", lane, pending_config);
      fail(text);
    end
    if (tag_owner[lane][entry.tag] >= 0) begin
      $sformat(text, "bench reused tag %0d on lane %0d while outstanding", entry.tag, lane);
      fail(text);
    end
    tag_owner[lane][entry.tag] = id;
    outstanding[lane]++;

    if (entry.config_op) begin
      if (pending_config >= 0) begin
        fail("second configuration operation accepted while one waits");
      end
      pending_config = id;
      pending_config_edge = edge_time;
      pending_config_executed = 0;
      entry.status = STATUS_OK;
      requests[id] = entry;
      return;
    end
    requests[id] = entry;

    // Judged once the operation has executed
    if (late) begin
      late_requests.push_back(id);
      return;
    end
    evaluate_request(id);
  endtask

  // Expected outcome of a request from the specification and the tables
  task automatic evaluate_request(int id);
    int lane;
    int opcode;
    int status;
    request_t entry;
    entry = requests[id];
    lane = entry.lane;
    opcode = entry.opcode;
    status = ingress_status(lane, opcode, entry.address, entry.length);
    if (status < 0) begin
      place(entry.address, entry.replicas, entry.nodes, entry.region, entry.key);
      if (entry.replicas == 0) begin
        status = STATUS_RANGE_MISS;
      end
    end
    if (status < 0 && opcode == OPCODE_READ) begin
      status = STATUS_NO_HEALTHY;
      for (int replica = 0; replica < entry.replicas; replica++) begin
        if (shadow_health[entry.nodes[replica]]) begin
          status = -1;
        end
      end
    end
    entry.status = status;
    if (status >= 0) begin
      entry.resolved = 1;
      entry.final_status = status;
    end
    requests[id] = entry;
    if (status < 0) begin
      unbound[lane].push_back(id);
      if (opcode == OPCODE_READ) begin
        pick_queue.push_back(id);
      end
    end
    if (entry.record >= 0) begin
      check_record_acceptance(id);
    end
  endtask

  // The model's prediction for a directed request must agree with the scoreboard's own.
  task automatic check_record_acceptance(int id);
    int record;
    int model_status;
    int model_replicas;
    string text;
    record = requests[id].record;
    model_status = record_field(record, 100, 4);
    model_replicas = record_field(record, 104, 2);
    if (requests[id].status >= 0 && model_status != requests[id].status) begin
      $sformat(text, "case record %0d expects status %0d, the specification gives %0d", record, model_status,
               requests[id].status);
      fail(text);
    end
    if (requests[id].status < 0) begin
      if (model_replicas != requests[id].replicas || model_status == STATUS_RANGE_MISS ||
          model_status == STATUS_ADDRESS_ERROR || model_status == STATUS_BAD_OPCODE ||
          model_status == STATUS_NO_HEALTHY) begin
        $sformat(text, "case record %0d expects status %0d with %0d replicas, the specification sends %0d copies",
                 record, model_status, model_replicas, requests[id].replicas);
        fail(text);
      end
      for (int replica = 0; replica < requests[id].replicas; replica++) begin
        if (record_field(record, 106 + 6 * replica, 6) != int'(requests[id].nodes[replica])) begin
          $sformat(text, "case record %0d replica %0d node differs from the specification", record, replica);
          fail(text);
        end
      end
      if (record_field(record, 124, 20) != int'(requests[id].region[19:0]) ||
          record_field(record, 144, 20) != int'(requests[id].region[39:20]) ||
          record_field(record, 164, 16) != requests[id].key) begin
        $sformat(text, "case record %0d region offset or key differs from the specification", record);
        fail(text);
      end
    end
  endtask

  // EGRESS DESCRIPTORS
  task automatic accept_descriptor(int stream, logic [127:0] data, longint edge_time, longint valid_edge);
    int lane;
    int slot;
    int generation;
    int replica;
    int attempt;
    int node;
    int id;
    longint key;
    string text;
    egress_total++;
    node = int'(data[5:0]);
    lane = int'(data[82]);
    slot = int'(data[89:83]);
    generation = int'(data[97:90]);
    replica = int'(data[99:98]);
    attempt = int'(data[101:100]);
    if (copy_log_on) begin
      pre_reset_copies[copy_key(lane, slot, generation, replica, attempt)] = edge_time;
    end
    if (data[127:102] != 0 || data[65:63] != 0) begin
      $sformat(text, "stream %0d descriptor has nonzero unused bits or opcode %0d", stream, data[65:62]);
      fail(text);
    end
    if (node % 4 != stream) begin
      $sformat(text, "node %0d left on stream %0d", node, stream);
      fail(text);
    end

    id = -1;
    if (bound_valid[lane][slot] && requests[bound_request[lane][slot]].generation == generation &&
        !requests[bound_request[lane][slot]].discarded) begin
      id = bound_request[lane][slot];
      if (requests[id].done) begin
        $sformat(text, "copy for lane %0d slot %0d after its request completed", lane, slot);
        fail(text);
        return;
      end
    end
    else begin
      if (bound_valid[lane][slot] && !requests[bound_request[lane][slot]].done &&
          !requests[bound_request[lane][slot]].resolved && !requests[bound_request[lane][slot]].discarded) begin
        $sformat(text, "lane %0d slot %0d reused while request %0d is outstanding", lane, slot,
                 bound_request[lane][slot]);
        fail(text);
      end
      if (last_generation[lane][slot] == generation) begin
        $sformat(text, "lane %0d slot %0d allocated again with generation %0d unchanged", lane, slot, generation);
        fail(text);
      end
      for (int index = 0; index < unbound[lane].size(); index++) begin
        if (requests[unbound[lane][index]].length == int'(data[61:46]) &&
            requests[unbound[lane][index]].opcode == int'(data[65:62])) begin
          id = unbound[lane][index];
          unbound[lane].delete(index);
          break;
        end
      end
      if (id < 0) begin
        $sformat(text, "stream %0d descriptor (lane %0d slot %0d length %0d) matches no request", stream, lane, slot,
                 data[61:46]);
        fail(text);
        return;
      end

      // The slot was allocated at the edge that accepted its new request.
      if (requests[id].accepted < quarantine_until[lane][slot]) begin
        $sformat(text, "lane %0d slot %0d allocated again %0d cycles before its quarantine ends", lane, slot,
                 quarantine_until[lane][slot] - requests[id].accepted);
        fail(text);
      end
      else if (quarantine_until[lane][slot] > 0) begin
        quarantine_reuses++;
        if (quarantine_margin < 0 || requests[id].accepted - quarantine_until[lane][slot] < quarantine_margin) begin
          quarantine_margin = requests[id].accepted - quarantine_until[lane][slot];
        end
        quarantine_until[lane][slot] = 0;
      end
      requests[id].bound = 1;
      requests[id].slot = slot;
      requests[id].generation = generation;
      bound_valid[lane][slot] = 1;
      bound_request[lane][slot] = id;
      last_generation[lane][slot] = generation;
      if (stale_ack_hook) begin
        foreach (stale_acks[index]) begin
          if (int'(stale_acks[index][0]) == lane && int'(stale_acks[index][7:1]) == slot) begin
            schedule_ack(random_range(0, 3), edge_time + 1 + index % 4, stale_acks[index]);
            stale_acks_sent++;
          end
        end
      end
    end

    if (replica >= requests[id].replicas) begin
      $sformat(text, "request %0d copy has replica %0d of %0d", id, replica, requests[id].replicas);
      fail(text);
      return;
    end
    if (node != int'(requests[id].nodes[replica]) || data[45:6] != requests[id].region ||
        int'(data[81:66]) != requests[id].key || int'(data[61:46]) != requests[id].length ||
        int'(data[65:62]) != requests[id].opcode) begin
      $sformat(text, "request %0d replica %0d descriptor fields: node %0d/%0d region %h/%h key %h/%h", id, replica,
               node, requests[id].nodes[replica], data[45:6], requests[id].region, data[81:66], requests[id].key);
      fail(text);
    end

    if (requests[id].first_valid < 0) begin
      requests[id].first_valid = valid_edge;
      if (valid_edge - requests[id].accepted > max_first_copy_latency) begin
        max_first_copy_latency = int'(valid_edge - requests[id].accepted);
      end
      if (latency_check && valid_edge - requests[id].accepted > FIRST_COPY_LIMIT) begin
        $sformat(text, "request %0d first copy after %0d cycles", id, valid_edge - requests[id].accepted);
        fail(text);
      end
    end

    stream_sequence[stream]++;
    if (old_ack_hook) begin
      send_old_ack(stream, copy_key(lane, slot, generation, replica, attempt), edge_time);
    end
    if (attempt == 0 && (requests[id].opcode == OPCODE_WRITE || requests[id].pick < 0)) begin
      requests[id].departure[replica] = 32'(stream_sequence[stream]);
      requests[id].copy_edge[replica] = 32'(edge_time);
      if (requests[id].accepted < node_last_accepted[lane][node]) begin
        $sformat(text, "lane %0d: node %0d gets request %0d after a younger request of the same lane", lane, node, id);
        fail(text);
      end
      node_last_accepted[lane][node] = requests[id].accepted;
      key = 2 * requests[id].accepted + lane;
      if (key < stream_last_key[stream] || (key == stream_last_key[stream] && replica <= stream_last_replica[stream])) begin
        $sformat(text, "stream %0d: request %0d (lane %0d, accepted %0d) leaves after younger request %0d (lane %0d, accepted %0d)",
                 stream, id, lane, requests[id].accepted, stream_last_request[stream],
                 requests[stream_last_request[stream]].lane, requests[stream_last_request[stream]].accepted);
        fail_age_order(text);
      end
      stream_last_key[stream] = key;
      stream_last_replica[stream] = replica;
      stream_last_request[stream] = id;
    end

    if (requests[id].opcode == OPCODE_WRITE) begin
      if (requests[id].sent == 0) begin
        same_address_writes[requests[id].address[47:0]].push_back(id);
      end
      if (attempt != 0 || requests[id].sent[replica]) begin
        $sformat(text, "write %0d sent replica %0d attempt %0d twice or reissued", id, replica, attempt);
        fail(text);
        return;
      end
      if (requests[id].sent == 0) begin
        requests[id].pending = 3'((1 << requests[id].replicas) - 1);
      end
      requests[id].sent[replica] = 1;
      requests[id].copies_accepted[replica] = 1;
      if (requests[id].copies_accepted == 3'((1 << requests[id].replicas) - 1)) begin
        requests[id].armed = edge_time;
      end
    end
    else if (requests[id].pick < 0) begin
      if (attempt != 0) begin
        $sformat(text, "read %0d first copy has attempt %0d", id, attempt);
        fail(text);
      end
      if (!shadow_health[node]) begin
        $sformat(text, "read %0d went to unhealthy node %0d", id, node);
        fail(text);
      end
      requests[id].pick = replica;
      requests[id].replica = replica;
      requests[id].tried[replica] = 1;
      requests[id].pending[replica] = 1;
      requests[id].armed = edge_time;
      expiry_watch.push_back(id);
      if (requests[id].record >= 0 && record_field(requests[id].record, 180, 2) != replica) begin
        $sformat(text, "read %0d (case record %0d) picked replica %0d, the model predicts %0d", id,
                 requests[id].record, replica, record_field(requests[id].record, 180, 2));
        fail(text);
      end
    end
    else begin
      accept_reissue(id, replica, attempt, node, edge_time, valid_edge);
    end
    respond(id, stream, replica, attempt, edge_time);
  endtask

  task automatic accept_reissue(int id, int replica, int attempt, int node, longint edge_time, longint valid_edge);
    int expected;
    int old_node;
    string text;
    expected = next_untried(id);
    if (requests[id].resolved || requests[id].pending == 0) begin
      $sformat(text, "read %0d reissued after its matching ack", id);
      fail(text);
    end
    if (attempt != (requests[id].attempt + 1) % 4) begin
      $sformat(text, "read %0d reissue has attempt %0d after attempt %0d", id, attempt, requests[id].attempt);
      fail(text);
    end
    if (requests[id].armed < 0 || valid_edge < earliest_expiry(id)) begin
      $sformat(text, "read %0d reissued %0d cycles after it was armed, before two epochs", id,
               valid_edge - requests[id].armed);
      fail(text);
    end
    if (replica != expected) begin
      $sformat(text, "read %0d reissued to replica %0d, expected %0d", id, replica, expected);
      fail(text);
    end
    if (requests[id].record >= 0 && record_field(requests[id].record, 184 + 2 * requests[id].reissues, 2) != replica) begin
      $sformat(text, "read %0d (case record %0d) reissue %0d to replica %0d, the model predicts %0d", id,
               requests[id].record, requests[id].reissues, replica,
               record_field(requests[id].record, 184 + 2 * requests[id].reissues, 2));
      fail(text);
    end
    stale_acks.push_back(ack_data(requests[id].lane, requests[id].slot, requests[id].generation,
                                  requests[id].replica, requests[id].attempt, 0));
    log_expiry(id, requests[id].armed, valid_edge);
    old_node = requests[id].nodes[requests[id].replica];
    add_count_event(old_node, -1, earliest_expiry(id) - 2, valid_edge, id);
    add_count_event(node, 1, earliest_expiry(id) - 2, valid_edge, id);
    requests[id].ambiguous_count = 0;
    requests[id].replica = replica;
    requests[id].tried[replica] = 1;
    requests[id].attempt = attempt;
    requests[id].pending = '0;
    requests[id].pending[replica] = 1;
    requests[id].armed = edge_time;
    requests[id].reissue_valid = valid_edge;
    if (requests[id].reissues == 0) begin
      requests[id].first_reissue_valid = valid_edge;
    end
    requests[id].reissues++;
    reissues_total++;
  endtask

  // ACKS
  task automatic apply_match(int id, int replica, int status, longint edge_time);
    requests[id].pending[replica] = 0;
    requests[id].last_ack = edge_time;
    matched_acks++;
    if (status != 0) begin
      requests[id].remote_error = 1;
    end
    if (requests[id].opcode == OPCODE_READ) begin
      requests[id].resolved = 1;
      requests[id].final_status = (status != 0) ? STATUS_REMOTE_ERROR : STATUS_OK;
      add_count_event(requests[id].nodes[replica], -1, edge_time, -1, id);
      unwatch(id);
    end
    else if (requests[id].pending == 0) begin
      requests[id].resolved = 1;
      requests[id].final_status = requests[id].remote_error ? STATUS_REMOTE_ERROR : STATUS_OK;
    end
    if (order_check && requests[id].resolved) begin
      ready_order[requests[id].lane].push_back(id);
    end
  endtask

  task automatic accept_ack(logic [63:0] data, longint edge_time);
    int lane;
    int slot;
    int generation;
    int replica;
    int attempt;
    int status;
    int id;
    lane = int'(data[0]);
    slot = int'(data[7:1]);
    generation = int'(data[15:8]);
    replica = int'(data[17:16]);
    attempt = int'(data[19:18]);
    status = int'(data[23:20]);
    id = bound_valid[lane][slot] ? bound_request[lane][slot] : -1;
    if (data[OLD_ACK_BIT]) begin
      old_acks_taken++;
      if (id >= 0 && requests[id].generation == generation && !requests[id].done &&
          requests[id].old_ack_edge < 0) begin
        requests[id].old_ack_edge = edge_time;
      end
      return;
    end
    if (id >= 0 && requests[id].generation == generation && attempt == 1) begin
      requests[id].probe_ack_edge = edge_time;
    end
    if (id < 0 || requests[id].discarded || requests[id].generation != generation || requests[id].done ||
        requests[id].resolved || attempt != requests[id].attempt % 4 || replica > 2 ||
        !requests[id].pending[replica]) begin
      dropped_acks++;
      return;
    end
    if (requests[id].armed >= 0 && edge_time + ACK_MARGIN >= earliest_expiry(id)) begin
      if (requests[id].ambiguous_count < 4) begin
        requests[id].ambiguous_replica[requests[id].ambiguous_count] = 2'(replica);
        requests[id].ambiguous_status[requests[id].ambiguous_count] = 4'(status);
        requests[id].ambiguous_count++;
      end
      requests[id].last_ack = edge_time;
      ambiguous_acks++;
      return;
    end
    apply_match(id, replica, status, edge_time);
  endtask

  // COMPLETIONS
  task automatic accept_completion(int lane, logic [63:0] data, longint valid_edge);
    int tag;
    int opcode;
    int status;
    int id;
    int expected_status;
    logic [47:0] expected_data;
    logic [47:0] model_data;
    int older;
    longint lower;
    string text;
    completions_total++;
    tag = int'(data[7:0]);
    opcode = int'(data[11:8]);
    status = int'(data[15:12]);
    id = tag_owner[lane][tag];
    if (id < 0) begin
      $sformat(text, "completion on lane %0d with tag %0d that no outstanding request holds", lane, tag);
      fail(text);
      return;
    end
    if (opcode != requests[id].opcode) begin
      $sformat(text, "completion of request %0d has opcode %0d, request had %0d", id, opcode, requests[id].opcode);
      fail(text);
    end

    if (requests[id].config_op) begin
      expected_data = (opcode == OPCODE_CONFIG_READ) ? shadow_read(16'(requests[id].length)) : '0;
      older = 0;
      for (int other = (id > 300 ? id - 300 : 0); other < id; other++) begin
        older += int'(!requests[other].done && !requests[other].discarded);
      end
      if (older != 0) begin
        $sformat(text, "configuration operation %0d completed while %0d older requests are outstanding", id, older);
        fail(text);
      end
      expected_status = STATUS_OK;
      if (status != STATUS_OK || data[63:16] != expected_data) begin
        $sformat(text, "configuration %0d at %h: status %0d data %h, expected %h", id,
                 16'(requests[id].length), status, data[63:16], expected_data);
        fail(text);
      end
      model_data = {24'(record_field(requests[id].record, 116, 24)), 24'(record_field(requests[id].record, 92, 24))};
      if (requests[id].record >= 0 && model_data != data[63:16]) begin
        $sformat(text, "configuration %0d read %h, the model predicts %h", id, data[63:16], model_data);
        fail(text);
      end
      if (opcode == OPCODE_CONFIG_WRITE && !pending_config_executed) begin
        shadow_write(16'(requests[id].length), requests[id].address);
      end
      pending_config = -1;
      pending_config_executed = 0;
      while (late_requests.size() > 0) begin
        evaluate_request(late_requests.pop_front());
      end
    end
    else if (requests[id].status >= 0) begin
      expected_status = requests[id].status;
      if (status != expected_status) begin
        $sformat(text, "request %0d (lane %0d tag %0d opcode %0d address %h length %0d) status %0d, expected %0d",
                 id, lane, tag, opcode, requests[id].address, requests[id].length, status, expected_status);
        fail(text);
      end
    end
    else begin
      if (!requests[id].bound) begin
        $sformat(text, "request %0d completed with status %0d before any copy left", id, status);
        fail(text);
      end
      if (status == STATUS_TIMEOUT) begin
        if (requests[id].resolved) begin
          $sformat(text, "request %0d timed out after all its acks matched", id);
          fail(text);
        end
        if (requests[id].armed < 0 || valid_edge < earliest_expiry(id)) begin
          $sformat(text, "request %0d timed out %0d cycles after it was armed", id, valid_edge - requests[id].armed);
          fail(text);
        end
        if (requests[id].opcode == OPCODE_READ && next_untried(id) >= 0) begin
          $sformat(text, "read %0d timed out while replica %0d was untried and healthy", id, next_untried(id));
          fail(text);
        end
        if (requests[id].opcode == OPCODE_READ) begin
          add_count_event(requests[id].nodes[requests[id].replica], -1, earliest_expiry(id) - 2, valid_edge, id);
          stale_acks.push_back(ack_data(lane, requests[id].slot, requests[id].generation, requests[id].replica,
                                        requests[id].attempt, 0));
        end
        else begin
          for (int replica = 0; replica < requests[id].replicas; replica++) begin
            if (requests[id].pending[replica]) begin
              stale_acks.push_back(ack_data(lane, requests[id].slot, requests[id].generation, replica,
                                            requests[id].attempt, 0));
            end
          end
        end
        // The quarantine counts from the completion. Under completion
        // back-pressure the port may show it late, so the bound then falls
        // back to the earliest expiry.
        lower = (completion_ready_percent[lane] >= 100) ? valid_edge : earliest_expiry(id);
        quarantine_until[lane][requests[id].slot] = lower + 3 * longint'(epoch_cycles());
        last_timeout_completion = valid_edge;
        log_expiry(id, requests[id].armed, valid_edge);
        expected_status = STATUS_TIMEOUT;
      end
      else begin
        for (int index = 0; index < requests[id].ambiguous_count; index++) begin
          if (!requests[id].resolved && requests[id].pending[requests[id].ambiguous_replica[index]]) begin
            apply_match(id, int'(requests[id].ambiguous_replica[index]), int'(requests[id].ambiguous_status[index]),
                        requests[id].last_ack);
          end
        end
        if (!requests[id].resolved && requests[id].old_ack_edge >= 0) begin
          $sformat(text, "request %0d (lane %0d slot %0d generation %0d) completed with status %0d before its own ack, after an ack of a copy sent before the reset (edge %0d)",
                   id, lane, requests[id].slot, requests[id].generation, status, requests[id].old_ack_edge);
          fail(text);
        end
        else if (!requests[id].resolved) begin
          $sformat(text, "request %0d (lane %0d tag %0d) completed with status %0d while acks are missing (pending %b)",
                   id, lane, tag, status, requests[id].pending);
          fail(text);
        end
        if (order_check) begin
          check_completion_order(id, valid_edge);
        end
        expected_status = requests[id].final_status;
        if (requests[id].resolved && status != expected_status) begin
          $sformat(text, "request %0d (lane %0d tag %0d) status %0d, expected %0d", id, lane, tag, status,
                   expected_status);
          fail(text);
        end
        if (requests[id].opcode == OPCODE_READ) begin
          close_count_events(id, valid_edge);
        end
        if (requests[id].last_ack >= 0) begin
          if (valid_edge - requests[id].last_ack > max_completion_latency) begin
            max_completion_latency = int'(valid_edge - requests[id].last_ack);
          end
          if (latency_check && valid_edge - requests[id].last_ack > COMPLETION_LIMIT) begin
            $sformat(text, "request %0d completed %0d cycles after its last ack", id, valid_edge - requests[id].last_ack);
            fail(text);
          end
        end
      end
      unwatch(id);
    end
    if (requests[id].opcode == OPCODE_WRITE && requests[id].status < 0 &&
        requests[id].sent != 3'((1 << requests[id].replicas) - 1)) begin
      $sformat(text, "write %0d completed after copies to replicas %b of %0d", id, requests[id].sent,
               requests[id].replicas);
      fail(text);
    end
    if (!requests[id].config_op && data[63:16] != 0) begin
      $sformat(text, "request %0d completion carries data %h", id, data[63:16]);
      fail(text);
    end
    if (requests[id].record >= 0 && !requests[id].config_op && record_field(requests[id].record, 100, 4) != status) begin
      $sformat(text, "request %0d (case record %0d) completed with status %0d, the model predicts %0d", id,
               requests[id].record, status, record_field(requests[id].record, 100, 4));
      fail(text);
    end
    requests[id].completed_status = status;
    requests[id].completed_edge = valid_edge;
    requests[id].done = 1;
    tag_owner[lane][tag] = -1;
    tag_reserved[lane][tag] = 0;
    outstanding[lane]--;
  endtask

  // SAME-ADDRESS WRITES
  // Two writes to one address must reach every replica they share in the same order.
  int same_address_pairs;

  task automatic check_same_address_order();
    int first;
    int second;
    int order;
    int replica_order;
    string text;
    foreach (same_address_writes[address]) begin
      for (int one = 0; one < same_address_writes[address].size(); one++) begin
        for (int two = one + 1; two < same_address_writes[address].size(); two++) begin
          first = same_address_writes[address][one];
          second = same_address_writes[address][two];
          if (requests[first].discarded || requests[second].discarded ||
              requests[first].nodes != requests[second].nodes || requests[first].replicas != requests[second].replicas ||
              requests[first].sent != 3'((1 << requests[first].replicas) - 1) ||
              requests[second].sent != 3'((1 << requests[second].replicas) - 1)) begin
            continue;
          end
          same_address_pairs++;
          order = 0;
          for (int replica = 0; replica < requests[first].replicas; replica++) begin
            replica_order = (requests[first].departure[replica] < requests[second].departure[replica]) ? 1 : -1;
            if (order != 0 && replica_order != order) begin
              $sformat(text, "writes %0d and %0d to address %h reach replica %0d in a different order", first, second,
                       address, replica);
              fail(text);
            end
            order = replica_order;
          end
        end
      end
    end
  endtask

  // RESET OF THE SCOREBOARD
  // Reset discards everything in flight: nothing of it may complete or leave later.
  task automatic scoreboard_reset();
    for (int id = 0; id < request_count; id++) begin
      if (!requests[id].done) begin
        requests[id].discarded = 1;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      outstanding[lane] = 0;
      unbound[lane].delete();
      for (int tag = 0; tag < 256; tag++) begin
        tag_owner[lane][tag] = -1;
        tag_reserved[lane][tag] = 0;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        bound_valid[lane][slot] = 0;
        last_generation[lane][slot] = -1;
        quarantine_until[lane][slot] = 0;
      end
    end
    for (int stream = 0; stream < 4; stream++) begin
      stream_last_key[stream] = -1;
      stream_last_replica[stream] = -1;
      stream_last_request[stream] = 0;
    end
    for (int node = 0; node < NODES; node++) begin
      running_count[node] = 0;
      node_last_accepted[0][node] = -1;
      node_last_accepted[1][node] = -1;
    end
    same_address_writes.delete();
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < request_queue[lane].size(); index++) begin
        tag_reserved[lane][request_queue[lane][index].data[91:84]] = 1;
      end
    end
    pick_queue.delete();
    late_requests.delete();
    count_events.delete();
    expiry_watch.delete();
    pending_config = -1;
    shadow_reset();
  endtask

  // CLOCKS
  initial begin
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The test clock runs at 2.5 ns with an offset, so it is asynchronous to clk.
  initial begin
    test_clk = 0;
    #0.37;
    forever begin
      #1.25;
      test_clk = ~test_clk;
    end
  end

  // MONITOR
  // +trace_from=N +trace_to=M print every transfer in that cycle window.
  longint trace_from;
  longint trace_to;
  bit in_reset_window;
  bit checking_started;

  // Flops start at random values in gate-level runs, so nothing the design
  // drives is looked at before the power-on reset has acted.
  bit reset_acted;

  always @(posedge clk) begin
    now = now + 1;
    if (reset_acted) begin
      monitor_edge();
    end
  end

  task automatic monitor_edge();
    bit request_fire [2];
    bit completion_fire [2];
    bit egress_fire [4];
    bit ack_fire [4];
    logic [127:0] request_value [2];
    logic [63:0] completion_value [2];
    logic [127:0] egress_value [4];
    logic [63:0] ack_value [4];
    request_item_t item;
    string text;
    for (int lane = 0; lane < 2; lane++) begin
      request_fire[lane] = req_valid[lane] && req_ready[lane] === 1'b1;
      completion_fire[lane] = cpl_valid[lane] === 1'b1 && cpl_ready[lane];
      request_value[lane] = req_data[lane];
      completion_value[lane] = cpl_data[lane];
    end
    for (int stream = 0; stream < 4; stream++) begin
      egress_fire[stream] = egress_valid[stream] === 1'b1 && egress_ready[stream];
      ack_fire[stream] = ack_valid[stream] && ack_ready[stream] === 1'b1;
      egress_value[stream] = egress_data[stream];
      ack_value[stream] = ack_port_data[stream];
    end

    // Reset window: no transfer and no valid or ready output from the third
    // edge after rst_n falls until two edges after it rises.
    if (in_reset_window) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (req_ready[lane] !== 1'b0 || cpl_valid[lane] !== 1'b0) begin
          $sformat(text, "lane %0d tready or completion tvalid not low in reset", lane);
          fail(text);
        end
      end
      for (int stream = 0; stream < 4; stream++) begin
        if (egress_valid[stream] !== 1'b0 || ack_ready[stream] !== 1'b0) begin
          $sformat(text, "stream %0d egress tvalid or ack tready not low in reset", stream);
          fail(text);
        end
      end
    end
    else if (checking_started) begin
      for (int stream = 0; stream < 4; stream++) begin
        if (ack_ready[stream] !== 1'b1 && now > reset_release_edge + 8) begin
          $sformat(text, "ack stream %0d tready low out of reset", stream);
          fail(text);
        end
      end
      // Only the first break of a quiet interval is reported.
      if ((req_ready[0] === 1'b1 || req_ready[1] === 1'b1) && now <= quiet_end_edge &&
          quiet_broken_release != reset_release_edge) begin
        $sformat(text, "request tready %b high %0d cycles after reset release, inside the quiet interval of %0d",
                 req_ready, now - reset_release_edge, quiet_end_edge - reset_release_edge);
        fail(text);
        quiet_broken_release = reset_release_edge;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (req_ready[lane] === 1'b1 && !request_ready_rose) begin
          request_ready_rose = 1;
          request_ready_first = now;
        end
      end
    end

    if (now >= trace_from && now <= trace_to) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (request_fire[lane]) $display("%0d req%0d %h", now, lane, request_value[lane][91:0]);
        if (completion_fire[lane]) $display("%0d cpl%0d %h", now, lane, completion_value[lane]);
      end
      for (int stream = 0; stream < 4; stream++) begin
        if (egress_fire[stream]) $display("%0d egr%0d op %0d lane %0d slot %0d gen %0d replica %0d attempt %0d node %0d length %0d",
                                          now, stream, egress_value[stream][65:62], egress_value[stream][82],
                                          egress_value[stream][89:83],
                                          egress_value[stream][97:90], egress_value[stream][99:98],
                                          egress_value[stream][101:100], egress_value[stream][5:0],
                                          egress_value[stream][61:46]);
        if (ack_fire[stream]) $display("%0d ack%0d lane %0d slot %0d gen %0d replica %0d attempt %0d status %0d", now,
                                       stream, ack_value[stream][0], ack_value[stream][7:1], ack_value[stream][15:8],
                                       ack_value[stream][17:16], ack_value[stream][19:18], ack_value[stream][23:20]);
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (completion_fire[lane]) begin
        accept_completion(lane, completion_value[lane],
                          completion_valid_since[lane] >= 0 ? completion_valid_since[lane] : now);
      end
      if (cpl_valid[lane] === 1'b1 && !completion_fire[lane] && completion_valid_since[lane] < 0) begin
        completion_valid_since[lane] = now;
      end
      if (completion_fire[lane] || cpl_valid[lane] !== 1'b1) begin
        completion_valid_since[lane] = -1;
      end
    end
    for (int stream = 0; stream < 4; stream++) begin
      if (egress_fire[stream]) begin
        accept_descriptor(stream, egress_value[stream], now,
                          egress_valid_since[stream] >= 0 ? egress_valid_since[stream] : now);
      end
      if (egress_valid[stream] === 1'b1 && !egress_fire[stream] && egress_valid_since[stream] < 0) begin
        egress_valid_since[stream] = now;
      end
      if (egress_fire[stream] || egress_valid[stream] !== 1'b1) begin
        egress_valid_since[stream] = -1;
      end
    end
    for (int stream = 0; stream < 4; stream++) begin
      if (ack_fire[stream]) begin
        accept_ack(ack_value[stream], now);
        ack_taken[stream] = 1;
      end
    end
    if (pending_config >= 0 && !pending_config_executed && cpl_valid[0] === 1'b1 &&
        int'(completion_value[0][7:0]) == requests[pending_config].tag) begin
      if (requests[pending_config].opcode == OPCODE_CONFIG_WRITE) begin
        shadow_write(16'(requests[pending_config].length), requests[pending_config].address);
      end
      pending_config_executed = 1;
      while (late_requests.size() > 0) begin
        evaluate_request(late_requests.pop_front());
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (request_fire[lane]) begin
        if (!request_presented[lane] || request_queue[lane].size() == 0) begin
          fail("request accepted with no request presented");
        end
        else begin
          item = request_queue[lane][0];
          accept_request(lane, item, now);
          request_taken[lane] = 1;
        end
      end
    end
    evaluate_picks();
  endtask

  // DRIVERS
  // Inputs change at the falling edge so that every simulator samples them alike.
  always @(negedge clk) begin
    ack_item_t ack_item;
    for (int lane = 0; lane < 2; lane++) begin
      if (request_taken[lane]) begin
        void'(request_queue[lane].pop_front());
        request_taken[lane] = 0;
        request_presented[lane] = 0;
      end
      if (!request_presented[lane] && request_queue[lane].size() > 0 && !chance(request_gap_percent[lane])) begin
        request_presented[lane] = 1;
      end
      req_valid[lane] = request_presented[lane];
      req_data[lane] = request_presented[lane] ? request_queue[lane][0].data : '0;
      req_data[lane][127:92] = 36'(random_next());
      cpl_ready[lane] = chance(completion_ready_percent[lane]);
    end
    for (int stream = 0; stream < 4; stream++) begin
      if (ack_taken[stream]) begin
        ack_valid[stream] = 0;
        ack_taken[stream] = 0;
      end
      if (!ack_valid[stream] && ack_queue[stream].size() > 0 && ack_queue[stream][0].due <= now + 1) begin
        ack_item = ack_queue[stream].pop_front();
        ack_port_data[stream] = ack_item.data;
        ack_valid[stream] = 1;
      end
      egress_ready[stream] = now >= egress_stall_until[stream] && chance(egress_ready_percent[stream]);
    end
  end

  // STIMULUS HELPERS
  int next_tag [2];
  int next_length_step [2];

  // Lengths are unique among a lane's outstanding requests, so a descriptor
  // finds its request by length.
  function automatic int unique_length(int lane);
    next_length_step[lane] = next_length_step[lane] % 200 + 1;
    return 16 + next_length_step[lane];
  endfunction

  // Bits 127:112 of a queued item carry a ticket and bit 111 asks for manual
  // acks; the driver clears them before the port.
  task automatic push_request(int lane, int opcode, logic [63:0] address, int length, int tag, int record,
                              bit pair, bit manual, output int ticket);
    request_item_t item;
    item.data = request_data(opcode, address, length, tag);
    ticket = ticket_count;
    ticket_count++;
    ticket_request[ticket] = -1;
    item.data[127:112] = 16'(ticket);
    item.data[111] = manual;
    item.record = record;
    item.pair = pair;
    request_queue[lane].push_back(item);
  endtask

  // Tags are reserved from queueing until the completion arrives. The tracker
  // may free a slot before its completion leaves, so more than 128 requests of
  // a lane can await completions; a free tag is searched for.

  function automatic int allocate_tag(int lane);
    int tag;
    for (int tries = 0; tries < 256; tries++) begin
      tag = next_tag[lane];
      next_tag[lane] = (next_tag[lane] + 1) % 256;
      if (!tag_reserved[lane][tag]) begin
        tag_reserved[lane][tag] = 1;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic int free_tags(int lane);
    int count;
    count = 0;
    for (int tag = 0; tag < 256; tag++) begin
      count += int'(!tag_reserved[lane][tag]);
    end
    return count;
  endfunction

  task automatic wait_ticket(int ticket, int limit, output int id);
    int waited;
    string text;
    waited = 0;
    while (ticket_request[ticket] < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #0.01;
    id = ticket_request[ticket];
    if (id < 0) begin
      $sformat(text, "request ticket %0d not accepted within %0d cycles", ticket, limit);
      fail(text);
    end
  endtask

  task automatic wait_done(int id, int limit);
    int waited;
    string text;
    waited = 0;
    while (id >= 0 && !requests[id].done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #0.01;
    if (id >= 0 && !requests[id].done) begin
      $sformat(text, "request %0d did not complete within %0d cycles", id, limit);
      fail(text);
    end
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while ((outstanding[0] + outstanding[1] > 0 || request_queue[0].size() + request_queue[1].size() > 0) &&
           waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #0.01;
    if (outstanding[0] + outstanding[1] > 0 || request_queue[0].size() + request_queue[1].size() > 0) begin
      fail("requests still outstanding at the end of a drain");
      for (int id = 0; id < request_count; id++) begin
        if (!requests[id].done && !requests[id].discarded && error_lines < ERROR_PRINT_LIMIT) begin
          $display("  outstanding request %0d lane %0d tag %0d opcode %0d status %0d bound %0d pending %b attempt %0d",
                   id, requests[id].lane, requests[id].tag, requests[id].opcode, requests[id].status,
                   requests[id].bound, requests[id].pending, requests[id].attempt);
        end
      end
    end
  endtask

  // Configuration operations run one at a time in their own process, so that
  // their waits exist once in the compiled bench.
  typedef struct {
    int opcode;
    int table_number;
    int index;
    logic [63:0] data;
    int record;
  } config_call_t;

  config_call_t config_calls [$];
  int config_calls_done;
  int config_calls_made;

  task automatic config_op(int opcode, int table_number, int index, logic [63:0] data, int record);
    config_call_t call;
    int target;
    call.opcode = opcode;
    call.table_number = table_number;
    call.index = index;
    call.data = data;
    call.record = record;
    config_calls.push_back(call);
    config_calls_made++;
    target = config_calls_made;
    wait (config_calls_done >= target);
  endtask

  initial begin
    config_call_t call;
    int ticket;
    int id;
    config_calls_done = 0;
    config_calls_made = 0;
    forever begin
      wait (config_calls.size() > 0);
      call = config_calls.pop_front();
      push_request(0, call.opcode, call.data, (call.table_number << 12) | call.index, allocate_tag(0), call.record, 0,
                   0, ticket);
      wait_ticket(ticket, 4000, id);
      wait_done(id, 4000);
      config_calls_done++;
    end
  end

  // CASE PLAYER

  string case_request_path;
  int case_requests_made;
  int case_requests_done;

  task automatic run_case(string path);
    int target;
    case_request_path = path;
    case_requests_made++;
    target = case_requests_made;
    wait (case_requests_done >= target);
  endtask

  initial begin
    case_requests_made = 0;
    case_requests_done = 0;
    forever begin
      wait (case_requests_made > case_requests_done);
      play_case(case_request_path);
      case_requests_done++;
    end
  end

  task automatic play_case(string path);
    int record;
    int kind;
    int tickets [$];
    logic [63:0] data;
    for (int index = 0; index < 4096; index++) begin
      case_memory[index] = '0;
    end
    $readmemh(path, case_memory);
    record = 0;
    kind = record_field(record, 0, 4);
    if (kind == KIND_END) begin
      fail({"case file ", path, " is empty or missing"});
    end
    while (kind != KIND_END) begin
      if (kind == KIND_CONFIG && record_field(record, 140, 2) != 0) begin
        escorted_config(record);
      end
      else if (kind == KIND_CONFIG) begin
        data = {32'(record_field(record, 60, 32)), 32'(record_field(record, 28, 32))};
        config_op(record_field(record, 8, 4), record_field(record, 24, 4), record_field(record, 12, 12), data,
                  record);
        record++;
      end
      else if (kind == KIND_PHASE) begin
        play_phase(record);
      end
      else begin
        fail("case file has a request record outside a phase");
        return;
      end
      kind = record_field(record, 0, 4);
    end
  endtask

  // A configuration packet with escorts: a lane 1 request planned for the
  // packet's own edge, then one request per lane for the edge after. Traffic
  // and request gaps pause so that every queue starts empty and the requests
  // meet the packet as planned.
  task automatic escorted_config(inout int record);
    int config_record;
    int escorts;
    int lane;
    int planned;
    int saved_gap [2];
    bit saved_run [2];
    int ticket;
    int config_ticket;
    int config_id;
    int tickets [$];
    int ids [$];
    int id;
    int waited;
    logic [63:0] data;
    string text;
    config_record = record;
    escorts = record_field(record, 140, 2);
    for (lane = 0; lane < 2; lane++) begin
      saved_gap[lane] = request_gap_percent[lane];
      saved_run[lane] = traffic_run[lane];
      traffic_run[lane] = 0;
      request_gap_percent[lane] = 0;
    end
    waited = 0;
    while ((request_queue[0].size() > 0 || request_queue[1].size() > 0) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    @(posedge clk);

    data = {32'(record_field(record, 60, 32)), 32'(record_field(record, 28, 32))};
    push_request(0, record_field(record, 8, 4), data,
                 (record_field(record, 24, 4) << 12) | record_field(record, 12, 12), allocate_tag(0), record, 0, 0,
                 config_ticket);
    for (int escort = 0; escort < escorts; escort++) begin
      record++;
      push_record(record, ticket);
      tickets.push_back(ticket);
    end
    record++;

    wait_ticket(config_ticket, 4000, config_id);
    foreach (tickets[escort]) begin
      wait_ticket(tickets[escort], 4000, id);
      ids.push_back(id);
      planned = requests[config_id].accepted + (escort == 0 ? 0 : 1);
      if (requests[id].accepted != planned) begin
        $sformat(text, "escort %0d of configuration record %0d taken %0d cycles after the packet, planned %0d",
                 escort, config_record, requests[id].accepted - requests[config_id].accepted,
                 planned - requests[config_id].accepted);
        fail(text);
      end
    end
    wait_done(config_id, 4000);
    foreach (ids[index]) begin
      wait_done(ids[index], 4000);
    end
    for (lane = 0; lane < 2; lane++) begin
      request_gap_percent[lane] = saved_gap[lane];
      traffic_run[lane] = saved_run[lane];
    end
  endtask

  task automatic play_phase(inout int record);
    int stall_mask;
    int stall_cycles;
    bit barrier;
    int ticket;
    int pair_ticket;
    int id;
    int pair_id;
    int phase_ids [$];
    bit all_seen;
    int waited;
    stall_mask = record_field(record, 4, 4);
    stall_cycles = record_field(record, 8, 16);
    phase_ack_delay = record_field(record, 24, 16);
    barrier = record_field(record, 40, 1);
    latency_check = record_field(record, 41, 1);
    barrier_active = barrier;
    for (int stream = 0; stream < 4; stream++) begin
      if (stall_mask[stream]) begin
        egress_stall_until[stream] = now + stall_cycles;
      end
    end
    record++;
    pair_id = -1;
    while (record_field(record, 0, 4) == KIND_REQUEST) begin
      push_record(record, ticket);
      if (record_field(record, 5, 1) != 0) begin
        record++;
        push_record(record, pair_ticket);
        wait_ticket(pair_ticket, 4000, pair_id);
        phase_ids.push_back(pair_id);
      end
      wait_ticket(ticket, 4000, id);
      phase_ids.push_back(id);
      if (pair_id >= 0) begin
        pairs_total++;
        pairs_together += int'(requests[id].accepted == requests[pair_id].accepted);
      end
      pair_id = -1;
      record++;
    end
    all_seen = 0;
    waited = 0;
    while (!all_seen && waited < 4000) begin
      all_seen = 1;
      foreach (phase_ids[index]) begin
        id = phase_ids[index];
        if (requests[id].status < 0 && !requests[id].done &&
            requests[id].sent != 3'((1 << requests[id].replicas) - 1) && requests[id].pick < 0) begin
          all_seen = 0;
        end
      end
      if (!all_seen) begin
        @(posedge clk);
        waited++;
      end
    end
    #0.01;
    barrier_active = 0;
    release_held_acks();
    foreach (phase_ids[index]) begin
      wait_done(phase_ids[index], 8 * 3 * epoch_cycles() + 2000);
    end
    repeat (20) @(posedge clk);
    latency_check = 0;
  endtask

  task automatic push_record(int record, output int ticket);
    logic [63:0] address;
    address = {32'(record_field(record, 44, 32)), 32'(record_field(record, 12, 32))};
    push_request(record_field(record, 4, 1), record_field(record, 8, 4), address, record_field(record, 76, 16),
                 allocate_tag(record_field(record, 4, 1)), record, record_field(record, 5, 1), 0, ticket);
  endtask

  // TRAFFIC
  // Ranges usable for random traffic, recomputed from the shadow tables
  int traffic_range_count;
  logic [35:0] traffic_first_page [RANGE_ENTRIES];
  int traffic_page_span [RANGE_ENTRIES];
  bit traffic_is_hole [RANGE_ENTRIES];

  task automatic refresh_traffic_ranges();
    logic [35:0] next_page;
    traffic_range_count = 0;
    for (int index = 0; index < range_entries; index++) begin
      if (shadow_valid[index]) begin
        next_page = 36'hfffffffff;
        for (int other = 0; other < range_entries; other++) begin
          if (shadow_valid[other] && shadow_boundary[other] > shadow_boundary[index] &&
              shadow_boundary[other] < next_page) begin
            next_page = shadow_boundary[other];
          end
        end
        traffic_first_page[traffic_range_count] = shadow_boundary[index];
        traffic_page_span[traffic_range_count] = (next_page - shadow_boundary[index] > 64) ? 64 :
                                                 int'(next_page - shadow_boundary[index]);
        if (traffic_page_span[traffic_range_count] < 1) begin
          traffic_page_span[traffic_range_count] = 1;
        end
        traffic_is_hole[traffic_range_count] = shadow_word0[match_range(shadow_boundary[index])][44:43] == 0;
        traffic_range_count++;
      end
    end
  endtask

  // Workloads step through the pages of the first range so that every
  // stream gets the same share of copies; random traffic picks pages at random.
  bit traffic_sequential;
  int traffic_step;

  function automatic logic [63:0] traffic_address(int length, bit allow_hole);
    int choice;
    logic [35:0] page;
    int offset;
    if (traffic_sequential) begin
      traffic_step++;
      page = traffic_first_page[0] + 36'(traffic_step % traffic_page_span[0]);
      return {16'd0, page, 12'(random_range(0, 4096 - length))};
    end
    choice = random_range(0, traffic_range_count - 1);
    for (int tries = 0; tries < 8 && traffic_is_hole[choice] && !allow_hole; tries++) begin
      choice = random_range(0, traffic_range_count - 1);
    end
    if (traffic_range_count == 0) begin
      return '0;
    end
    page = traffic_first_page[choice] + 36'(random_range(0, traffic_page_span[choice] - 1));
    offset = random_range(0, 4096 - length);
    return {16'd0, page, 12'(offset)};
  endfunction

  // Kinds of random request: 0 read, 1 write, 2 range miss, 3 page crossing,
  // 4 length zero, 5 high address bits, 6 bad opcode, 7 configuration opcode.
  // Recent write addresses, reused so that both lanes write the same address
  logic [63:0] recent_writes [8];
  int traffic_reuse_percent;

  task automatic push_traffic(int lane, int kind, bit manual);
    int length;
    int opcode;
    int ticket;
    int choice;
    logic [63:0] address;
    length = unique_length(lane);
    opcode = (kind == 1) ? OPCODE_WRITE : OPCODE_READ;
    address = traffic_address(length, kind == 2);
    if (kind == 1) begin
      choice = random_range(0, 7);
      if (chance(traffic_reuse_percent) && recent_writes[choice] != 0 &&
          int'(recent_writes[choice][11:0]) + length <= 4096) begin
        address = recent_writes[choice];
      end
      recent_writes[choice] = address;
    end
    case (kind)
      2: address = chance(50) ? {16'd0, 36'(random_range(0, 255)), 12'd0} : address;
      3: begin
        length = random_range(2, 300);
        address[11:0] = 12'(4096 - random_range(1, length - 1));
      end
      4: length = 0;
      5: address[63:48] = 16'(random_range(1, 65535));
      6: opcode = random_range(4, 15);
      7: opcode = (lane == 1) ? random_range(2, 3) : random_range(4, 15);
      default: ;
    endcase
    push_request(lane, opcode, address, length, allocate_tag(lane), -1, 0, manual, ticket);
  endtask

  bit traffic_run [2];
  int traffic_read_percent;
  int traffic_write_percent;
  int traffic_queue_depth;

  task automatic traffic_lane(int lane);
    int roll;
    int kind;
    while (1) begin
      @(negedge clk);
      #0.01;
      while (traffic_run[lane] && request_queue[lane].size() < traffic_queue_depth && free_tags(lane) > 8) begin
        roll = random_range(0, 99);
        if (roll < traffic_read_percent) begin
          kind = 0;
        end
        else if (roll < traffic_read_percent + traffic_write_percent) begin
          kind = 1;
        end
        else begin
          kind = random_range(2, 7);
        end
        push_traffic(lane, kind, 0);
      end
    end
  endtask

  // Tags stay unique because a lane never holds more than 128 requests and
  // the generator keeps its queue short.
  task automatic start_traffic(int read_percent, int write_percent, int depth);
    traffic_read_percent = read_percent;
    traffic_write_percent = write_percent;
    traffic_queue_depth = depth;
    refresh_traffic_ranges();
    traffic_run[0] = 1;
    traffic_run[1] = 1;
  endtask

  task automatic stop_traffic();
    traffic_run[0] = 0;
    traffic_run[1] = 0;
  endtask

  task automatic set_ports(int egress_percent, int completion_percent, int gap_percent);
    for (int stream = 0; stream < 4; stream++) begin
      egress_ready_percent[stream] = egress_percent;
    end
    for (int lane = 0; lane < 2; lane++) begin
      completion_ready_percent[lane] = completion_percent;
      request_gap_percent[lane] = gap_percent;
    end
  endtask

  task automatic set_acks(int delay_min, int delay_max, int error_percent, int duplicate_percent, int junk_percent,
                          bit random_stream);
    ack_delay_min = delay_min;
    ack_delay_max = delay_max;
    ack_error_percent = error_percent;
    ack_duplicate_percent = duplicate_percent;
    ack_junk_percent = junk_percent;
    ack_random_stream = random_stream;
  endtask

  // Reads every load count through the configuration port: drained, each must be zero.
  task automatic check_counts_idle();
    for (int node = 0; node < NODES; node++) begin
      config_op(OPCODE_CONFIG_READ, 6, node, '0, -1);
    end
  endtask

  // RESET SEQUENCES
  task automatic power_on_reset();
    rst_n = 0;
    test_rst_n = 0;
    repeat (2) @(posedge clk);
    #0.01;
    in_reset_window = 1;
    reset_acted = 1;
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    test_rst_n = 1;
    rst_n = 1;
    reset_release_edge = now;
    quiet_end_edge = quiet_check ? now + QUIET_CYCLES : now;
    @(posedge clk);
    @(posedge clk);
    #0.01;
    in_reset_window = 0;
    checking_started = 1;
    wait_request_ready();
  endtask

  task automatic wait_request_ready();
    int waited;
    string text;
    waited = 0;
    while (req_ready !== 2'b11 && waited < QUIET_CYCLES + 64) begin
      @(posedge clk);
      waited++;
    end
    #0.01;
    if (req_ready !== 2'b11) begin
      $sformat(text, "request tready not high %0d cycles after reset release", now - reset_release_edge);
      fail(text);
    end
  endtask

  // TESTS
  task automatic test_read_throughput();
    longint window_start;
    longint accepted_start;
    real rate;
    string text;
    run_case("tests/cases/spread.hex");
    set_ports(100, 100, 0);
    set_acks(20, 80, 0, 0, 0, 0);
    start_traffic(100, 0, 4);
    // Warm-up: the first 1000 cycles fill the trackers to their steady
    // occupancy; the window then counts accepted requests over 4000 cycles.
    repeat (1000) @(posedge clk);
    window_start = now;
    accepted_start = accepted_total;
    repeat (4000) @(posedge clk);
    rate = real'(accepted_total - accepted_start) / real'(now - window_start);
    $display("FIGURE requests_per_cycle %0.3f", rate);
    $display("FIGURE window_start_ns %0.0f", real'(window_start) * period_ns);
    $display("FIGURE window_end_ns %0.0f", real'(now) * period_ns);
    if (rate < 2.0) begin
      $sformat(text, "read throughput %0.3f requests per cycle, below 2.0", rate);
      fail(text);
    end
    stop_traffic();
    wait_idle(4000);
  endtask

  task automatic test_write_workload();
    longint window_start;
    longint egress_start;
    real rate;
    string text;
    run_case("tests/cases/spread.hex");
    set_ports(100, 100, 0);
    set_acks(20, 60, 0, 0, 0, 0);
    traffic_sequential = 1;
    start_traffic(0, 100, 4);
    // Warm-up of 1000 cycles fills the queues; the window counts copies
    // accepted on all four streams over 4000 cycles.
    repeat (1000) @(posedge clk);
    window_start = now;
    egress_start = egress_total;
    repeat (4000) @(posedge clk);
    rate = real'(egress_total - egress_start) / real'(now - window_start);
    $display("FIGURE write_copies_per_cycle %0.3f", rate);
    $display("FIGURE window_start_ns %0.0f", real'(window_start) * period_ns);
    $display("FIGURE window_end_ns %0.0f", real'(now) * period_ns);
    if (rate < 4.0) begin
      $sformat(text, "write workload %0.3f copies per cycle, below 4.0", rate);
      fail(text);
    end
    stop_traffic();
    wait_idle(4000);
  endtask

  task automatic test_latency();
    string text;
    run_case(case_path);
    $display("FIGURE first_copy_latency_cycles %0d", max_first_copy_latency);
    $display("FIGURE completion_latency_cycles %0d", max_completion_latency);
    if (max_first_copy_latency > FIRST_COPY_LIMIT || max_completion_latency > COMPLETION_LIMIT ||
        max_first_copy_latency <= 0 || max_completion_latency <= 0) begin
      $sformat(text, "latency %0d and %0d cycles, limits %0d and %0d", max_first_copy_latency,
               max_completion_latency, FIRST_COPY_LIMIT, COMPLETION_LIMIT);
      fail(text);
    end
  endtask

  task automatic test_random();
    run_case("tests/cases/random.hex");
    set_ports(75, 80, 20);
    set_acks(1, 100, 5, 5, 3, 1);
    traffic_reuse_percent = 30;
    start_traffic(45, 35, 3);
    for (int round = 0; round < 6; round++) begin
      repeat (1200) @(posedge clk);
      for (int stream = 0; stream < 4; stream++) begin
        if (chance(40)) begin
          egress_stall_until[stream] = now + random_range(10, 60);
        end
      end
      if (round == 3) begin
        config_op(OPCODE_CONFIG_READ, 6, random_range(0, 63), '0, -1);
      end
    end
    stop_traffic();
    wait_idle(4000);
    check_counts_idle();
  endtask

  task automatic test_config();
    run_case("tests/cases/spread.hex");
    set_ports(90, 90, 10);
    // Acks up to 150 cycles late keep tracker slots busy when a configuration
    // operation arrives, so its drain waits for them.
    set_acks(40, 150, 0, 0, 0, 1);
    start_traffic(50, 40, 2);
    run_case(case_path);
    stop_traffic();
    wait_idle(4000);
    check_counts_idle();
    full_range_table();
    check_counts_idle();
  endtask

  // FULL RANGE TABLE
  // Boundaries spread over the whole page space, so that the top page lies above the last one.
  function automatic logic [35:0] full_table_page(int index);
    return (36'(index) << 31) | 36'(16 * index + 1);
  endfunction

  task automatic range_request(int lane, int opcode, logic [35:0] page);
    int ticket;
    push_request(lane, opcode, {16'd0, page, 12'h080}, unique_length(lane), allocate_tag(lane), -1, 0, 0, ticket);
  endtask

  task automatic full_range_table();
    logic [35:0] page;
    logic [45:0] word0;
    logic [45:0] word1;
    int beyond [8] = '{16, 17, 23, 24, 31, 32, 47, 4095};

    // FILL AND READ BACK
    // Groups stay within the 16 entries that the spread case wrote.
    for (int index = 0; index < range_entries; index++) begin
      page = full_table_page(index);
      word0 = {1'b0, 2'(1 + index % 3), 3'(index % 3), 4'(index % 5), page};
      word1 = {22'(22'h3fffff - index * 22'h012345), 8'((3 * index) % 13), 16'(16'hc000 + index * 16'h0101)};
      config_op(OPCODE_CONFIG_WRITE, 1, index, 64'(word0), -1);
      config_op(OPCODE_CONFIG_WRITE, 2, index, 64'(word1), -1);
      config_op(OPCODE_CONFIG_WRITE, 0, index, {27'd0, 1'b1, page}, -1);
    end
    for (int index = 0; index < range_entries; index++) begin
      for (int table_number = 0; table_number < 3; table_number++) begin
        config_op(OPCODE_CONFIG_READ, table_number, index, '0, -1);
      end
    end

    // EVERY RANGE AND THE TOP PAGE
    for (int index = 0; index < range_entries; index++) begin
      range_request(index % 2, OPCODE_READ, full_table_page(index) + 36'(index));
      range_request(1 - index % 2, OPCODE_WRITE, full_table_page(index) + 36'(index));
    end
    range_request(0, OPCODE_READ, 36'hfffffffff);
    range_request(1, OPCODE_WRITE, 36'hfffffffff);
    range_request(0, OPCODE_WRITE, full_table_page(range_entries - 1) - 36'd1);
    range_request(1, OPCODE_READ, full_table_page(0) - 36'd1);
    wait_idle(4000);

    // LAST VALID ENTRY BELOW THE TOP
    for (int index = 12; index < range_entries; index++) begin
      config_op(OPCODE_CONFIG_WRITE, 0, index, {27'd0, 1'b0, full_table_page(index)}, -1);
    end
    range_request(0, OPCODE_READ, 36'hfffffffff);
    range_request(1, OPCODE_WRITE, full_table_page(13));
    wait_idle(4000);
    for (int index = 12; index < range_entries; index++) begin
      config_op(OPCODE_CONFIG_WRITE, 0, index, {27'd0, 1'b1, full_table_page(index)}, -1);
    end

    // WRITES PAST THE END
    // A valid boundary at page 0 would move every match up by one range. Indices 32 and 47 share
    // their low five bits with entries 0 and 15, and word 1 at index 32 with the word of range 0.
    foreach (beyond[number]) begin
      config_op(OPCODE_CONFIG_WRITE, 0, beyond[number], {27'd0, 1'b1, 36'd0}, -1);
    end
    foreach (beyond[number]) begin
      config_op(OPCODE_CONFIG_READ, 0, beyond[number], '0, -1);
    end
    config_op(OPCODE_CONFIG_WRITE, 2, DESCRIPTOR_ENTRIES, 64'h3fffffffffff, -1);
    config_op(OPCODE_CONFIG_READ, 2, DESCRIPTOR_ENTRIES, '0, -1);
    config_op(OPCODE_CONFIG_READ, 2, 0, '0, -1);
    config_op(OPCODE_CONFIG_READ, 0, 0, '0, -1);
    config_op(OPCODE_CONFIG_READ, 0, range_entries - 1, '0, -1);
    range_request(0, OPCODE_READ, 36'd0);
    range_request(1, OPCODE_WRITE, full_table_page(0));
    range_request(0, OPCODE_WRITE, 36'hfffffffff);
    range_request(1, OPCODE_READ, full_table_page(range_entries - 1) - 36'd1);
    wait_idle(4000);
  endtask

  task automatic test_errors();
    set_ports(100, 100, 0);
    set_acks(5, 30, 0, 0, 0, 0);
    run_case(case_path);
    wait_idle(2000);
  endtask

  task automatic test_ordering();
    int ticket;
    int waited;
    longint last_accepted;
    string text;
    set_ports(100, 100, 0);
    set_acks(5, 30, 0, 0, 0, 0);
    run_case(case_path);
    wait_idle(4000);

    // Full tracker: with acks held, each lane takes exactly its 128 slots and stalls.
    ack_hold = 1;
    refresh_traffic_ranges();
    for (int lane = 0; lane < 2; lane++) begin
      for (int count = 0; count < 140; count++) begin
        push_request(lane, OPCODE_READ, traffic_address(256, 0), unique_length(lane), allocate_tag(lane), -1, 0, 0,
                     ticket);
      end
    end
    waited = 0;
    last_accepted = accepted_total;
    while (waited < 200) begin
      @(posedge clk);
      waited++;
      if (accepted_total != last_accepted) begin
        waited = 0;
        last_accepted = accepted_total;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (outstanding[lane] != MAX_OUTSTANDING || req_ready[lane] !== 1'b0) begin
        $sformat(text, "full tracker: lane %0d holds %0d requests with tready %b", lane, outstanding[lane],
                 req_ready[lane]);
        fail(text);
      end
    end
    ack_hold = 0;
    release_held_acks();
    wait_idle(4000);
  endtask

  // Offset of the ack on the sweep's cycle, found by ack_on_sweep_cycle
  int sweep_cycle_boundary;

  task automatic test_timeout();
    run_case(case_path);
    set_ports(100, 100, 0);
    set_acks(10, 40, 0, 0, 0, 0);
    ack_on_sweep_cycle();
    sweep_boundary_scan();
    egress_stall_longer_than_timeout();
    stale_ack_after_reuse();
    duplicate_acks();
    same_cycle_duplicate_acks();
    full_tracker_after_quarantine();
    wait_idle(4000);
    check_counts_idle();
  endtask

  // Reads whose second attempt gets its ack at offsets around the expiry
  // found for the first attempt, as in the sweep-cycle probes but in
  // consecutive slots. Their expiries queue for the retry path, so a first
  // reissue leaves as early as a probe's or later. An ack after the probes'
  // boundary offset therefore lands after the visit, and that read must be
  // dropped and reissued. Acks up to it may go either way.
  task automatic sweep_boundary_scan();
    localparam int FIRST_OFFSET = -40;
    localparam int LAST_OFFSET = 3;
    int ids [$];
    int ticket;
    int id;
    int lane;
    longint due [$];
    bit scheduled [$];
    int outcome [$];
    int last_complete;
    int first_drop;
    int offset;
    int count;
    logic [63:0] data;
    string text;
    count = LAST_OFFSET - FIRST_OFFSET + 1;
    for (int index = 0; index < count; index++) begin
      lane = index % 2;
      push_request(lane, OPCODE_READ, {16'd0, 36'h00100, 12'(16 * index)}, unique_length(lane), allocate_tag(lane),
                   -1, 0, 1, ticket);
      wait_ticket(ticket, 1000, id);
      ids.push_back(id);
      due.push_back(-1);
      scheduled.push_back(0);
      repeat (3) @(posedge clk);
    end
    for (int waited = 0; waited < 11 * epoch_cycles(); waited++) begin
      @(posedge clk);
      #0.01;
      foreach (ids[index]) begin
        id = ids[index];
        if (!scheduled[index] && requests[id].reissue_valid >= 0 && requests[id].attempt == 1) begin
          scheduled[index] = 1;
          due[index] = requests[id].reissue_valid + 3 * epoch_cycles() + FIRST_OFFSET + index;
          data = ack_data(requests[id].lane, requests[id].slot, requests[id].generation, requests[id].replica, 1, 0);
          schedule_ack(int'(requests[id].nodes[requests[id].replica]) % 4, due[index], data);
        end
        if (requests[id].attempt == 2 && !requests[id].done && requests[id].pending != 0 &&
            requests[id].last_ack < requests[id].armed) begin
          data = ack_data(requests[id].lane, requests[id].slot, requests[id].generation, requests[id].replica, 2, 0);
          schedule_ack(int'(requests[id].nodes[requests[id].replica]) % 4, now + 10, data);
          requests[id].last_ack = now + 10;
        end
      end
    end
    // Offsets are measured at the ack port, from the edge that took the ack.
    last_complete = -1000;
    first_drop = 1000;
    foreach (ids[index]) begin
      id = ids[index];
      wait_done(id, 8 * epoch_cycles());
      offset = int'(requests[id].probe_ack_edge - requests[id].first_reissue_valid) - 3 * epoch_cycles();
      if (!scheduled[index] || requests[id].probe_ack_edge < 0) begin
        $sformat(text, "sweep scan read %0d was never reissued or never got its second ack", id);
        fail(text);
      end
      else if (requests[id].reissues == 1 && offset > last_complete) begin
        last_complete = offset;
      end
      else if (requests[id].reissues > 1 && offset < first_drop) begin
        first_drop = offset;
      end
    end
    $display("sweep scan: acks up to offset %0d matched, from offset %0d dropped", last_complete, first_drop);
    if (last_complete > sweep_cycle_boundary) begin
      $sformat(text, "sweep scan matched an ack at offset %0d, after the sweep's cycle at offset %0d", last_complete,
               sweep_cycle_boundary);
      fail(text);
    end
    if (last_complete < FIRST_OFFSET || first_drop > LAST_OFFSET) begin
      fail("sweep scan saw no matched or no dropped second ack");
    end
  endtask

  // Reads whose last ack lands on the sweep's visit of their slot at the
  // expiring age. The phase of the sweep is free, so the visit is found from
  // the reads themselves: a read's second attempt expires exactly 3E after
  // its first, and probe j takes that attempt's ack at offset FIRST_OFFSET + j
  // from its first reissue plus 3E. The probes sit SPACING slots apart and
  // fillers hold the slots between them, so no two expiries share the retry
  // path and every first reissue leaves equally long after its expiry. The
  // last offset that still completes is the ack on the visit: that read must
  // complete with status 0 after one reissue, every later one must be dropped
  // and reissued, and both lanes must agree on the offset.
  task automatic ack_on_sweep_cycle();
    localparam int PROBES = 24;
    localparam int SPACING = 4;
    localparam int FIRST_OFFSET = -20;
    int probes [2][$];
    int fillers [$];
    int tickets [$];
    bit filler_ticket [$];
    bit scheduled [2][PROBES];
    int boundary [2];
    int ticket;
    int id;
    int offset;
    bit ragged;
    logic [63:0] data;
    string text;
    wait_idle(4000);
    set_acks(10, 40, 0, 0, 0, 0);

    // Probes and fillers, lane 1 shifted by half a spacing
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < PROBES * SPACING; index++) begin
        filler_ticket.push_back((index + lane * SPACING / 2) % SPACING != 0);
        push_request(lane, OPCODE_READ, {16'd0, 36'h00100, 12'(16 * (index % 200))}, unique_length(lane),
                     allocate_tag(lane), -1, 0, 1, ticket);
        tickets.push_back(ticket);
      end
    end
    foreach (tickets[index]) begin
      wait_ticket(tickets[index], 4000, id);
      if (filler_ticket[index]) begin
        fillers.push_back(id);
      end
      else begin
        probes[requests[id].lane].push_back(id);
      end
    end

    // Fillers are answered once every copy has left, so they hold their slots until then.
    foreach (fillers[index]) begin
      while (requests[fillers[index]].pick < 0) begin
        @(posedge clk);
      end
    end
    foreach (probes[lane, index]) begin
      while (requests[probes[lane][index]].pick < 0) begin
        @(posedge clk);
      end
    end
    #0.01;
    foreach (fillers[index]) begin
      id = fillers[index];
      data = ack_data(requests[id].lane, requests[id].slot, requests[id].generation, requests[id].replica, 0, 0);
      schedule_ack(int'(requests[id].nodes[requests[id].replica]) % 4, now + 2 + index / 4, data);
    end

    for (int waited = 0; waited < 8 * epoch_cycles(); waited++) begin
      @(posedge clk);
      #0.01;
      foreach (probes[lane, index]) begin
        id = probes[lane][index];
        if (!scheduled[lane][index] && requests[id].reissues == 1) begin
          scheduled[lane][index] = 1;
          data = ack_data(lane, requests[id].slot, requests[id].generation, requests[id].replica, 1, 0);
          schedule_ack(int'(requests[id].nodes[requests[id].replica]) % 4,
                       requests[id].first_reissue_valid + 3 * epoch_cycles() + FIRST_OFFSET + index, data);
        end
        if (requests[id].reissues == 2 && !requests[id].done && requests[id].last_ack < requests[id].armed) begin
          data = ack_data(lane, requests[id].slot, requests[id].generation, requests[id].replica, 2, 0);
          schedule_ack(int'(requests[id].nodes[requests[id].replica]) % 4, now + 10, data);
          requests[id].last_ack = now + 10;
        end
      end
    end

    for (int lane = 0; lane < 2; lane++) begin
      boundary[lane] = FIRST_OFFSET - 1;
      ragged = 0;
      foreach (probes[lane][index]) begin
        id = probes[lane][index];
        wait_done(id, 8 * epoch_cycles());
        offset = int'(requests[id].probe_ack_edge - requests[id].first_reissue_valid) - 3 * epoch_cycles();
        if (requests[id].probe_ack_edge < 0 || offset != FIRST_OFFSET + index) begin
          $sformat(text, "sweep-cycle probe %0d (lane %0d) took its ack at offset %0d, planned %0d", id, lane,
                   offset, FIRST_OFFSET + index);
          fail(text);
        end
        if (requests[id].reissues == 1 && requests[id].completed_status == STATUS_OK) begin
          ragged = ragged || boundary[lane] != FIRST_OFFSET + index - 1;
          boundary[lane] = FIRST_OFFSET + index;
        end
        else if (requests[id].reissues != 2) begin
          $sformat(text, "sweep-cycle probe %0d (lane %0d) reissued %0d times, completed with status %0d", id, lane,
                   requests[id].reissues, requests[id].completed_status);
          fail(text);
        end
      end
      $display("sweep cycle: lane %0d acks up to offset %0d complete the read", lane, boundary[lane]);
      if (ragged || boundary[lane] < FIRST_OFFSET || boundary[lane] >= FIRST_OFFSET + PROBES - 1) begin
        $sformat(text, "sweep-cycle probes of lane %0d show no single boundary inside offsets %0d to %0d", lane,
                 FIRST_OFFSET, FIRST_OFFSET + PROBES - 1);
        fail(text);
      end
    end
    if (boundary[0] != boundary[1]) begin
      fail("the two lanes place the ack on the sweep's cycle at different offsets");
    end
    sweep_cycle_boundary = boundary[0];
  endtask

  // A read and a write queued behind a stalled stream for longer than the
  // timeout interval: the timeout counts from egress acceptance, so both complete OK.
  task automatic egress_stall_longer_than_timeout();
    int ticket_read;
    int ticket_write;
    int read_id;
    int write_id;
    egress_stall_until[3] = now + 3 * epoch_cycles() + 150;
    push_request(0, OPCODE_READ, {16'd0, 36'h00140, 12'h100}, unique_length(0), allocate_tag(0), -1, 0, 0,
                 ticket_read);
    push_request(1, OPCODE_WRITE, {16'd0, 36'h00150, 12'h100}, unique_length(1), allocate_tag(1), -1, 0, 0,
                 ticket_write);
    wait_ticket(ticket_read, 1000, read_id);
    wait_ticket(ticket_write, 1000, write_id);
    wait_done(read_id, 8 * epoch_cycles());
    wait_done(write_id, 8 * epoch_cycles());
    if (requests[read_id].armed - requests[read_id].accepted < 3 * epoch_cycles()) begin
      fail("egress stall did not hold the read's copy for a timeout interval");
    end
  endtask

  // Stale acks of timed-out copies meet the same slots after reuse.
  task automatic stale_ack_after_reuse();
    int stale_before;
    stale_before = stale_acks.size();
    if (stale_before == 0) begin
      fail("no timed-out copies to replay as late acks");
    end
    stale_ack_hook = 1;
    set_acks(60, 120, 0, 10, 0, 1);
    start_traffic(60, 40, 3);
    repeat (3 * epoch_cycles() + 400) @(posedge clk);
    stop_traffic();
    wait_idle(4000);
    stale_ack_hook = 0;
    foreach (stale_acks[index]) begin
      schedule_ack(index % 4, now + 2 + index, stale_acks[index]);
    end
    repeat (stale_acks.size() + 20) @(posedge clk);
  endtask

  // Full trackers after quarantines: a slot leaves quarantine into the free
  // count once, so each lane again takes exactly its 128 slots and stalls.
  task automatic full_tracker_after_quarantine();
    int ticket;
    int waited;
    longint last_accepted;
    string text;
    wait_idle(4000);
    if (last_timeout_completion < 0) begin
      fail("full tracker after quarantine: no slot timed out before");
    end
    while (now < last_timeout_completion + 5 * epoch_cycles()) begin
      @(posedge clk);
    end

    // The longest epoch keeps the held reads from expiring while the trackers fill.
    config_op(OPCODE_CONFIG_WRITE, 5, 0, 64'(MAXIMUM_EPOCH), -1);
    ack_hold = 1;
    for (int lane = 0; lane < 2; lane++) begin
      for (int count = 0; count < 140; count++) begin
        push_request(lane, OPCODE_READ, {16'd0, 36'h00100, 12'(16 * count)}, unique_length(lane),
                     allocate_tag(lane), -1, 0, 0, ticket);
      end
    end
    waited = 0;
    last_accepted = accepted_total;
    while (waited < 60) begin
      @(posedge clk);
      waited++;
      if (accepted_total != last_accepted) begin
        waited = 0;
        last_accepted = accepted_total;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (outstanding[lane] != MAX_OUTSTANDING || req_ready[lane] !== 1'b0) begin
        $sformat(text, "full tracker after quarantine: lane %0d holds %0d requests with tready %b", lane,
                 outstanding[lane], req_ready[lane]);
        fail(text);
      end
    end
    ack_hold = 0;
    release_held_acks();
    wait_idle(4000);
  endtask

  // Duplicates of every ack, some before the write's other acks
  task automatic duplicate_acks();
    set_acks(5, 40, 0, 100, 0, 1);
    traffic_reuse_percent = 30;
    start_traffic(50, 50, 2);
    repeat (600) @(posedge clk);
    stop_traffic();
    wait_idle(4000);
  endtask

  // Two copies of one ack on two streams at one edge, for a read on lane 0 and a
  // triple write on lane 1: each must clear its bit once, complete its request
  // once and, for the read, lower the load count once.
  task automatic same_cycle_duplicate_acks();
    int ticket_read;
    int ticket_write;
    int read_id;
    int write_id;
    int waited;
    int full_edges;
    longint due;
    logic [63:0] read_ack;
    logic [63:0] write_ack [3];
    string text;
    waited = 0;
    while (ack_queue[0].size() + ack_queue[1].size() + ack_queue[2].size() + ack_queue[3].size() > 0 &&
           waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    push_request(0, OPCODE_READ, {16'd0, 36'h00100, 12'h300}, unique_length(0), allocate_tag(0), -1, 0, 1,
                 ticket_read);
    push_request(1, OPCODE_WRITE, {16'd0, 36'h00100, 12'h340}, unique_length(1), allocate_tag(1), -1, 0, 1,
                 ticket_write);
    wait_ticket(ticket_read, 1000, read_id);
    wait_ticket(ticket_write, 1000, write_id);
    waited = 0;
    while ((requests[read_id].pick < 0 || requests[write_id].copies_accepted != 3'b111) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    #0.01;
    if (requests[read_id].pick < 0 || requests[write_id].copies_accepted != 3'b111) begin
      fail("same-cycle duplicates: copies did not leave");
      return;
    end

    read_ack = ack_data(0, requests[read_id].slot, requests[read_id].generation, requests[read_id].replica, 0, 0);
    for (int replica = 0; replica < 3; replica++) begin
      write_ack[replica] = ack_data(1, requests[write_id].slot, requests[write_id].generation, replica, 0, 0);
    end
    due = now + 4;
    schedule_ack(0, due, read_ack);
    schedule_ack(1, due, read_ack);
    schedule_ack(2, due, write_ack[0]);
    schedule_ack(3, due, write_ack[0]);
    schedule_ack(0, due + 1, write_ack[1]);
    schedule_ack(1, due + 1, write_ack[1]);
    schedule_ack(2, due + 1, write_ack[2]);
    schedule_ack(3, due + 1, write_ack[2]);

    // Both edges must take all four streams at once.
    full_edges = 0;
    for (int cycle = 0; cycle < 12; cycle++) begin
      @(posedge clk);
      #0.01;
      if (ack_valid === 4'b1111 && ack_ready === 4'b1111) begin
        full_edges++;
      end
    end
    if (full_edges != 2) begin
      $sformat(text, "same-cycle duplicates: %0d edges took four acks, expected 2", full_edges);
      fail(text);
    end
    wait_done(read_id, 100);
    wait_done(write_id, 100);
    wait_idle(1000);
    check_counts_idle();
  endtask

  // Arming, reissue and quarantine in every slot of both trackers, at the shortest epoch
  task automatic test_slots();
    run_case("tests/cases/spread.hex");
    set_ports(100, 100, 0);
    set_acks(10, 40, 0, 0, 0, 0);
    config_op(OPCODE_CONFIG_WRITE, 5, 0, 64'(MINIMUM_EPOCH), -1);
    refresh_traffic_ranges();
    arming_at_every_slot();
    reissue_under_load();
    quarantine_every_slot();
    full_tracker_after_quarantine();
    wait_idle(4000);
    check_counts_idle();
  endtask

  task automatic ack_read(int id, longint due, int stream);
    schedule_ack(stream, due, ack_data(requests[id].lane, requests[id].slot, requests[id].generation,
                                       requests[id].replica, requests[id].attempt, 0));
  endtask

  task automatic wait_copy(int id, int limit);
    int waited;
    string text;
    waited = 0;
    while (requests[id].pick < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #0.01;
    if (requests[id].pick < 0) begin
      $sformat(text, "read %0d sent no copy within %0d cycles", id, limit);
      fail(text);
    end
  endtask

  // Waits for a round's requests until all are in or acceptance stalls,
  // as it does once a crossbar full of stalled copies stops the issue.
  task automatic wait_round_tickets(ref int tickets [2][$], output int accepted_count [2]);
    int waited;
    int progress;
    waited = 0;
    progress = -1;
    while (waited < 40) begin
      @(posedge clk);
      #0.01;
      accepted_count[0] = 0;
      accepted_count[1] = 0;
      foreach (tickets[lane, index]) begin
        accepted_count[lane] += int'(ticket_request[tickets[lane][index]] >= 0);
      end
      if (accepted_count[0] + accepted_count[1] == tickets[0].size() + tickets[1].size()) begin
        break;
      end
      waited = (accepted_count[0] + accepted_count[1] == progress) ? waited + 1 : 0;
      progress = accepted_count[0] + accepted_count[1];
    end
  endtask

  // Copies held at stalled egress ports for more than an epoch, in every slot
  // of both lanes. A slot is armed only when its copy is accepted, so an ack
  // that arrives just inside two epochs of that edge must still match. Each
  // round fills both trackers with reads and acks those in slots not yet
  // covered. With every stream stalled, new reads then take exactly the slots
  // that were freed, whatever order the tracker hands them out in.
  task automatic arming_at_every_slot();
    localparam int ROUND_SLOTS = 16;
    localparam int STALL_MARGIN = 100;
    bit covered [2][SLOTS];
    int covered_count [2];
    int chosen [2];
    int fillers [$];
    bit freed [$];
    int tickets [2][$];
    int held [$];
    bit sure [$];
    int accepted_count [2];
    int ticket;
    int id;
    int lane;
    string text;
    for (lane = 0; lane < 2; lane++) begin
      covered_count[lane] = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        covered[lane][slot] = 0;
      end
    end
    for (int round = 0; round < 16 && covered_count[0] + covered_count[1] < 2 * SLOTS; round++) begin
      wait_idle(4000);

      // Full trackers
      fillers.delete();
      freed.delete();
      held.delete();
      sure.delete();
      for (lane = 0; lane < 2; lane++) begin
        tickets[lane].delete();
        for (int count = 0; count < SLOTS; count++) begin
          push_request(lane, OPCODE_READ, traffic_address(256, 0), unique_length(lane), allocate_tag(lane), -1, 0, 1,
                       ticket);
          tickets[lane].push_back(ticket);
        end
      end
      foreach (tickets[lane, index]) begin
        wait_ticket(tickets[lane][index], 4000, id);
        fillers.push_back(id);
      end
      foreach (fillers[index]) begin
        wait_copy(fillers[index], 1000);
      end
      fillers.sort(item) with (requests[item].accepted);

      // Chosen slots freed and taken again behind the stall
      for (int stream = 0; stream < 4; stream++) begin
        egress_stall_until[stream] = now + 100000;
      end
      chosen[0] = 0;
      chosen[1] = 0;
      tickets[0].delete();
      tickets[1].delete();
      foreach (fillers[index]) begin
        id = fillers[index];
        lane = requests[id].lane;
        freed.push_back(chosen[lane] < ROUND_SLOTS && !covered[lane][requests[id].slot]);
        if (freed[index]) begin
          chosen[lane]++;
          ack_read(id, now + 2, index % 4);
          push_request(lane, OPCODE_READ, traffic_address(256, 0), unique_length(lane), allocate_tag(lane), -1, 0, 1,
                       ticket);
          tickets[lane].push_back(ticket);
        end
      end
      wait_round_tickets(tickets, accepted_count);
      repeat (4) @(posedge clk);
      #0.01;

      // The other fillers end, and two more reads per lane follow the held
      // ones. The ingress buffer holds two requests, so a read has surely
      // taken its slot once two later reads of its lane are in.
      foreach (fillers[index]) begin
        if (!freed[index]) begin
          ack_read(fillers[index], now + 2, index % 4);
        end
      end
      for (lane = 0; lane < 2; lane++) begin
        for (int count = 0; count < 2; count++) begin
          push_request(lane, OPCODE_READ, traffic_address(256, 0), unique_length(lane), allocate_tag(lane), -1, 0, 1,
                       ticket);
          tickets[lane].push_back(ticket);
        end
      end
      wait_round_tickets(tickets, accepted_count);
      for (int stream = 0; stream < 4; stream++) begin
        egress_stall_until[stream] = now + epoch_cycles() + STALL_MARGIN;
      end
      foreach (tickets[lane, index]) begin
        sure.push_back(index + 2 < accepted_count[lane]);
        wait_ticket(tickets[lane][index], 1000, id);
        held.push_back(id);
      end

      // Acks just inside two epochs of each copy's acceptance
      foreach (held[index]) begin
        wait_copy(held[index], epoch_cycles() + STALL_MARGIN + 200);
      end
      foreach (held[index]) begin
        id = held[index];
        if (requests[id].pick < 0) begin
          continue;
        end
        ack_read(id, requests[id].armed + 2 * epoch_cycles() - 2 * ACK_MARGIN, index % 4);
        lane = requests[id].lane;
        if (sure[index] && requests[id].armed - requests[id].accepted >= epoch_cycles() + STALL_MARGIN &&
            !covered[lane][requests[id].slot]) begin
          covered[lane][requests[id].slot] = 1;
          covered_count[lane]++;
        end
      end
      foreach (held[index]) begin
        wait_done(held[index], 4 * epoch_cycles());
        if (requests[held[index]].completed_status != STATUS_OK || requests[held[index]].reissues != 0) begin
          $sformat(text, "held read %0d completed with status %0d after %0d reissues", held[index],
                   requests[held[index]].completed_status, requests[held[index]].reissues);
          fail(text);
        end
      end
    end
    $display("arming: %0d and %0d slots held a copy at a stalled port for over an epoch", covered_count[0],
             covered_count[1]);
    if (covered_count[0] < SLOTS || covered_count[1] < SLOTS) begin
      fail("arming: a slot never held a copy at a stalled port");
    end
    wait_idle(4000);
  endtask

  // Reads that lose their first ack, under traffic with gaps on both lanes, so
  // that reissued copies go out between rows of new requests in the crossbar.
  // Every reissued copy must still leave and its read complete.
  task automatic reissue_under_load();
    int reissues_before;
    string text;
    reissues_before = reissues_total;
    set_ports(100, 100, 25);
    set_acks(10, 60, 0, 0, 0, 0);
    ack_drop_percent = 4;
    start_traffic(60, 30, 3);
    repeat (1500) @(posedge clk);
    stop_traffic();
    ack_drop_percent = 0;
    wait_idle(4000);
    $display("reissue under load: %0d reissued copies", reissues_total - reissues_before);
    if (reissues_total - reissues_before < 20) begin
      $sformat(text, "reissue under load: only %0d reissued copies", reissues_total - reissues_before);
      fail(text);
    end
  endtask

  // Every slot of both trackers times out once: full trackers of writes that get no ack.
  task automatic quarantine_every_slot();
    bit quarantined [2][SLOTS];
    int quarantined_count [2];
    int tickets [$];
    int ids [$];
    int ticket;
    int id;
    string text;
    wait_idle(4000);
    for (int lane = 0; lane < 2; lane++) begin
      quarantined_count[lane] = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        quarantined[lane][slot] = 0;
      end
      for (int count = 0; count < SLOTS; count++) begin
        push_request(lane, OPCODE_WRITE, traffic_address(256, 0), unique_length(lane), allocate_tag(lane), -1, 0, 1,
                     ticket);
        tickets.push_back(ticket);
      end
    end
    foreach (tickets[index]) begin
      wait_ticket(tickets[index], 4000, id);
      ids.push_back(id);
    end
    foreach (ids[index]) begin
      id = ids[index];
      wait_done(id, 6 * epoch_cycles());
      if (requests[id].completed_status != STATUS_TIMEOUT) begin
        $sformat(text, "unacked write %0d completed with status %0d", id, requests[id].completed_status);
        fail(text);
      end
      else if (!quarantined[requests[id].lane][requests[id].slot]) begin
        quarantined[requests[id].lane][requests[id].slot] = 1;
        quarantined_count[requests[id].lane]++;
      end
    end
    if (quarantined_count[0] < SLOTS || quarantined_count[1] < SLOTS) begin
      $sformat(text, "quarantine: %0d and %0d slots timed out, not all", quarantined_count[0], quarantined_count[1]);
      fail(text);
    end
  endtask

  // rst_n alone in mid-traffic
  task automatic test_reset();
    int ticket;
    longint fall_edge;
    logic [63:0] held [$];
    logic [35:0] boundaries [$];
    string text;
    run_case("tests/cases/spread.hex");
    for (int index = 0; index < range_entries; index++) begin
      if (shadow_valid[index]) begin
        boundaries.push_back(shadow_boundary[index]);
      end
    end
    set_ports(90, 90, 10);
    set_acks(30, 100, 0, 0, 0, 0);
    start_traffic(50, 40, 3);
    repeat (700) @(posedge clk);

    // Acks of the last copies before the reset are replayed during the quiet interval.
    ack_hold = 1;
    repeat (60) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 0;
    fall_edge = now;
    $display("reset: rst_n falls after edge %0d; transfers allowed up to edge %0d", fall_edge, fall_edge + 2);
    stop_traffic();
    @(posedge clk);
    @(posedge clk);
    #0.01;
    // Edges fall + 1 and fall + 2 may still accept; from fall + 3 nothing may.
    in_reset_window = 1;
    scoreboard_reset();
    foreach (held_acks[index]) begin
      held.push_back(held_acks[index].data);
    end
    held_acks.delete();
    ack_hold = 0;
    for (int stream = 0; stream < 4; stream++) begin
      for (int index = 0; index < ack_queue[stream].size(); index++) begin
        held.push_back(ack_queue[stream][index].data);
      end
      ack_queue[stream].delete();
    end
    for (int lane = 0; lane < 2; lane++) begin
      while (request_queue[lane].size() > 1) begin
        void'(request_queue[lane].pop_back());
      end
    end
    repeat (5) @(posedge clk);
    #(period_ns * 0.61);
    rst_n = 1;
    reset_release_edge = now;
    quiet_end_edge = now + QUIET_CYCLES;
    request_ready_rose = 0;
    @(posedge clk);
    @(posedge clk);
    #0.01;
    in_reset_window = 0;
    foreach (held[index]) begin
      held[index][63:62] = 2'd0;
      schedule_ack(index % 4, now + 20 + (index * 700) / (held.size() + 1), held[index]);
    end
    $display("reset: %0d acks from before the reset replayed in the quiet interval", held.size());

    // The requests left presented through the reset are the first accesses
    // when tready rises; they meet a range table with no valid entry.
    wait_request_ready();
    if (request_ready_first > quiet_end_edge + 24) begin
      $sformat(text, "request tready rose %0d cycles after reset release", request_ready_first - reset_release_edge);
      fail(text);
    end
    check_same_address_order();

    // Addresses mapped before the reset miss until software sets the valid bits again.
    for (int lane = 0; lane < 2; lane++) begin
      push_request(lane, OPCODE_READ, {16'd0, boundaries[0], 12'h100}, unique_length(lane), allocate_tag(lane), -1, 0,
                   0, ticket);
      push_request(lane, OPCODE_WRITE, {16'd0, boundaries[boundaries.size() - 1], 12'h200}, unique_length(lane),
                   allocate_tag(lane), -1, 0, 0, ticket);
    end
    wait_idle(1000);

    // Only the boundary valid bits are reset; the descriptor and node-group
    // SRAMs keep the tables written before the reset.
    foreach (boundaries[index]) begin
      config_op(OPCODE_CONFIG_WRITE, 0, index, {27'd0, 1'b1, boundaries[index]}, -1);
    end
    start_traffic(50, 40, 3);
    repeat (800) @(posedge clk);
    stop_traffic();
    wait_idle(4000);
    check_counts_idle();
  endtask

  // DIRECTED TABLES
  function automatic logic [35:0] directed_page(int index);
    return 36'h100 * 36'(index + 1);
  endfunction

  task automatic write_group(int group, int node0, int node1, int node2);
    config_op(OPCODE_CONFIG_WRITE, 3, group, 64'({node2[5:0], node1[5:0], node0[5:0]}), -1);
  endtask

  // Range starting at directed_page(index), with 2^stripe_bits stripes of one page from node group base
  task automatic write_range(int index, int replicas, int stripe_bits, int group);
    logic [45:0] word0;
    logic [45:0] word1;
    word0 = {1'b0, 2'(replicas), 3'(stripe_bits), 4'd0, directed_page(index)};
    word1 = {22'(64 * index), 8'(group), 16'(16'h7100 + index)};
    config_op(OPCODE_CONFIG_WRITE, 1, index, 64'(word0), -1);
    config_op(OPCODE_CONFIG_WRITE, 2, index, 64'(word1), -1);
    config_op(OPCODE_CONFIG_WRITE, 0, index, {27'd0, 1'b1, directed_page(index)}, -1);
  endtask

  task automatic push_directed(int lane, int opcode, int index, int page_step, bit manual, output int ticket);
    int length;
    logic [35:0] page;
    length = unique_length(lane);
    page = directed_page(index) + 36'(page_step % 256);
    push_request(lane, opcode, {16'd0, page, 12'(random_range(0, 4096 - length))}, length, allocate_tag(lane), -1,
                 0, manual, ticket);
  endtask

  task automatic wait_sent(int id, int limit);
    int waited;
    string text;
    waited = 0;
    while (!(requests[id].pick >= 0 || (requests[id].opcode == OPCODE_WRITE &&
             requests[id].copies_accepted == 3'((1 << requests[id].replicas) - 1))) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #0.01;
    if (waited >= limit) begin
      $sformat(text, "request %0d sent its copies not within %0d cycles", id, limit);
      fail(text);
    end
  endtask

  // Range 0 has one replica on node 5 (stream 1), range 1 three on streams 0, 1 and 2.
  task automatic test_completion_order();
    set_ports(100, 100, 0);
    set_acks(10, 40, 0, 0, 0, 0);
    write_group(0, 5, 0, 0);
    write_range(0, 1, 0, 0);
    write_group(1, 12, 17, 22);
    write_range(1, 3, 0, 1);
    order_check = 1;
    completion_rounds();
    $display("completion rounds: %0d completions out of order", order_errors);
    order_errors = 0;
    completion_starvation();
    $display("completion starvation: %0d completions out of order", order_errors);
    order_errors = 0;
    expiry_order();
    order_check = 0;
  endtask

  // Reads of one lane whose acks put a higher slot one edge ahead of a lower
  // one. Held reads shift the round's slots up the tracker from round to round.
  task automatic completion_rounds();
    localparam int ROUNDS = 20;
    int lane;
    int holders [$];
    int reads [$];
    int tickets [$];
    int ticket;
    int id;
    int count;
    int middle;
    int offset;
    int edge_streams [3];
    longint first_edge;
    for (int round = 0; round < ROUNDS; round++) begin
      lane = (round < ROUNDS / 2) ? 1 : 0;
      holders.delete();
      reads.delete();
      tickets.delete();
      for (int index = 0; index < (round * 11) % 37; index++) begin
        push_directed(lane, OPCODE_READ, 0, index, 1, ticket);
        tickets.push_back(ticket);
      end
      foreach (tickets[index]) begin
        wait_ticket(tickets[index], 1000, id);
        holders.push_back(id);
      end
      tickets.delete();
      count = 3 + round % 4;
      for (int index = 0; index < count; index++) begin
        push_directed(lane, OPCODE_READ, 0, 40 + index, 1, ticket);
        tickets.push_back(ticket);
      end
      foreach (tickets[index]) begin
        wait_ticket(tickets[index], 1000, id);
        reads.push_back(id);
      end
      foreach (reads[index]) begin
        wait_copy(reads[index], 400);
      end
      foreach (holders[index]) begin
        wait_copy(holders[index], 400);
      end

      // Lowest and highest slot acked together, one between them an edge later
      reads.sort(item) with (requests[item].slot);
      middle = random_range(1, count - 2);
      edge_streams = '{0, 0, 0};
      first_edge = now + 4;
      foreach (reads[index]) begin
        if (index == 0 || index == count - 1) begin
          offset = 0;
        end
        else if (index == middle) begin
          offset = 1;
        end
        else begin
          offset = random_range(1, 2);
        end
        ack_read(reads[index], first_edge + offset, edge_streams[offset]);
        edge_streams[offset]++;
      end
      foreach (reads[index]) begin
        wait_done(reads[index], 200);
      end
      foreach (holders[index]) begin
        ack_read(holders[index], now + 2 + index / 4, index % 4);
      end
      foreach (holders[index]) begin
        wait_done(holders[index], 200);
      end
    end
  endtask

  // Lane 1 with all slots but the top one answered, then one read a cycle
  // answered 40 cycles after its copy, so that the lane completes one request
  // a cycle. The top slot's ack follows. In completion order its completion
  // waits only for the completions that were ready before it: with those K,
  // it is valid by its ack edge + COMPLETION_LIMIT + K + STARVATION_SLACK.
  task automatic completion_starvation();
    localparam int LANE = 1;
    localparam int WARM_CYCLES = 200;
    localparam int TRAFFIC_CYCLES = 600;
    localparam int STARVATION_SLACK = 2;
    int tickets [$];
    int fillers [$];
    int ticket;
    int id;
    int target;
    int step;
    int ahead;
    longint ack_edge;
    longint bound;
    string text;
    config_op(OPCODE_CONFIG_WRITE, 5, 0, 64'(MAXIMUM_EPOCH), -1);
    for (int index = 0; index < SLOTS; index++) begin
      push_directed(LANE, OPCODE_READ, 0, index, 1, ticket);
      tickets.push_back(ticket);
    end
    target = -1;
    foreach (tickets[index]) begin
      wait_ticket(tickets[index], 1000, id);
      wait_copy(id, 1000);
      if (requests[id].slot == SLOTS - 1) begin
        target = id;
      end
      else begin
        fillers.push_back(id);
      end
    end
    if (target < 0) begin
      fail("completion starvation: no read took the top slot of a full tracker");
      return;
    end
    foreach (fillers[index]) begin
      ack_read(fillers[index], now + 2 + index / 4, index % 4);
    end
    foreach (fillers[index]) begin
      wait_done(fillers[index], 400);
    end

    set_acks(40, 40, 0, 0, 0, 0);
    step = 0;
    ack_edge = -1;
    for (int cycle = 0; cycle < WARM_CYCLES + TRAFFIC_CYCLES; cycle++) begin
      @(negedge clk);
      #0.01;
      while (request_queue[LANE].size() < 4) begin
        push_directed(LANE, OPCODE_READ, 0, step, 0, ticket);
        step++;
      end
      if (cycle == WARM_CYCLES) begin
        ack_read(target, now + 2, 0);
      end
      if (ack_edge < 0 && requests[target].last_ack >= 0) begin
        ack_edge = requests[target].last_ack;
        ahead = 0;
        for (int index = 0; index < ready_order[LANE].size(); index++) begin
          ahead += int'(ready_order[LANE][index] != target && !requests[ready_order[LANE][index]].done);
        end
        bound = ack_edge + COMPLETION_LIMIT + ahead + STARVATION_SLACK;
      end
    end
    wait_done(target, 2000);
    set_acks(10, 40, 0, 0, 0, 0);
    wait_idle(4000);
    if (ack_edge < 0) begin
      fail("completion starvation: the top slot's ack was not taken");
      return;
    end
    $display("completion starvation: slot %0d valid %0d cycles after its ack, %0d completions ready ahead, bound %0d",
             requests[target].slot, requests[target].completed_edge - ack_edge, ahead, bound - ack_edge);
    if (requests[target].completed_edge < 0 || requests[target].completed_edge > bound) begin
      $sformat(text, "lane %0d slot %0d: completion valid %0d cycles after its ack with %0d completions ready ahead of it, bound %0d",
               LANE, requests[target].slot, requests[target].completed_edge - ack_edge, ahead, bound - ack_edge);
      fail(text);
    end
  endtask

  // Full trackers of reads that are never answered, at the shortest epoch,
  // so that each read expires three times and the expiries come in bursts. An
  // attempt armed at a expires within (a + 2E, a + 3E], so one armed more than
  // E before another surely expired first. Its reissue or timeout completion
  // must then not come more than REISSUE_LIMIT cycles after the other's.
  task automatic expiry_order();
    localparam int EXPIRY_MARGIN = 2;
    int tickets [$];
    int ids [$];
    int ticket;
    int id;
    int checked;
    int broken;
    expiry_t early;
    expiry_t late;
    string text;
    config_op(OPCODE_CONFIG_WRITE, 5, 0, 64'(MINIMUM_EPOCH), -1);
    expiry_log.delete();
    for (int index = 0; index < SLOTS; index++) begin
      for (int lane = 0; lane < 2; lane++) begin
        push_directed(lane, OPCODE_READ, 1, index, 1, ticket);
        tickets.push_back(ticket);
      end
    end
    foreach (tickets[index]) begin
      wait_ticket(tickets[index], 1000, id);
      ids.push_back(id);
    end
    foreach (ids[index]) begin
      wait_done(ids[index], 40 * epoch_cycles());
      if (requests[ids[index]].completed_status != STATUS_TIMEOUT || requests[ids[index]].reissues != 2) begin
        $sformat(text, "expiry order: read %0d completed with status %0d after %0d reissues", ids[index],
                 requests[ids[index]].completed_status, requests[ids[index]].reissues);
        fail(text);
      end
    end
    checked = 0;
    broken = 0;
    foreach (expiry_log[first]) begin
      foreach (expiry_log[second]) begin
        early = expiry_log[first];
        late = expiry_log[second];
        if (early.lane != late.lane || late.armed <= early.armed + epoch_cycles() + EXPIRY_MARGIN) begin
          continue;
        end
        checked++;
        if (early.served > late.served + REISSUE_LIMIT) begin
          broken++;
          $sformat(text, "lane %0d: slot %0d, armed at %0d and expired by %0d, served at %0d after slot %0d, armed at %0d and expired no earlier than %0d, served at %0d",
                   early.lane, requests[early.id].slot, early.armed, early.armed + 3 * epoch_cycles(), early.served,
                   requests[late.id].slot, late.armed, late.armed + 2 * epoch_cycles(), late.served);
          fail_order(text);
        end
      end
    end
    $display("expiry order: %0d expiries, %0d pairs in a known order, %0d of them served out of order",
             expiry_log.size(), checked, broken);
  endtask

  // rst_n after copies left at E = 768, and acks of those copies returned
  // for new copies with the same fields. Every new request must complete on
  // its own ack.
  task automatic test_stale_ack();
    localparam int LANE_REQUESTS = 120;
    localparam int NEW_REQUESTS = 100;
    int tickets [$];
    int ids [$];
    int ticket;
    int id;
    int replayed;
    int copies;
    longint due;
    string text;
    set_ports(100, 100, 0);
    set_acks(100, 140, 0, 0, 0, 0);
    write_group(0, 5, 0, 0);
    write_range(0, 1, 0, 0);
    write_group(1, 12, 17, 22);
    write_range(1, 3, 0, 1);
    config_op(OPCODE_CONFIG_WRITE, 5, 0, 64'(MAXIMUM_EPOCH), -1);

    // Requests in flight, copies sent and never answered
    copy_log_on = 1;
    for (int count = 0; count < LANE_REQUESTS; count++) begin
      for (int lane = 0; lane < 2; lane++) begin
        push_directed(lane, count % 2 == 0 ? OPCODE_READ : OPCODE_WRITE, count % 2, count, 1, ticket);
        tickets.push_back(ticket);
      end
    end
    foreach (tickets[index]) begin
      wait_ticket(tickets[index], 1000, id);
      ids.push_back(id);
    end
    foreach (ids[index]) begin
      wait_sent(ids[index], 1000);
    end
    repeat (20) @(posedge clk);

    #(period_ns * 0.37);
    rst_n = 0;
    $display("stale ack: rst_n falls after edge %0d with %0d requests in flight", now,
             outstanding[0] + outstanding[1]);
    @(posedge clk);
    @(posedge clk);
    #0.01;
    in_reset_window = 1;
    copy_log_on = 0;
    scoreboard_reset();
    repeat (5) @(posedge clk);
    #(period_ns * 0.61);
    rst_n = 1;
    reset_release_edge = now;
    quiet_end_edge = now + QUIET_CYCLES;
    request_ready_rose = 0;
    @(posedge clk);
    @(posedge clk);
    #0.01;
    in_reset_window = 0;

    // Old acks in the quiet time, each within QUIET_CYCLES of its copy
    replayed = 0;
    copies = 0;
    foreach (pre_reset_copies[key]) begin
      due = now + 20 + 2 * copies;
      if (due < pre_reset_copies[key] + QUIET_CYCLES) begin
        schedule_ack(copies % 4, due, old_ack_data(key));
        replayed++;
      end
      copies++;
    end
    $display("stale ack: %0d copies sent before the reset, %0d of their acks replayed after it", copies, replayed);

    wait_request_ready();
    if (request_ready_first > quiet_end_edge + 24) begin
      $sformat(text, "request tready rose %0d cycles after reset release", request_ready_first - reset_release_edge);
      fail(text);
    end
    $display("stale ack: request tready first high %0d edges after the first edge that sampled rst_n high",
             request_ready_first - reset_release_edge - 1);

    // New requests, answered late, whose copies meet acks of the old ones
    old_ack_hook = 1;
    for (int range = 0; range < 2; range++) begin
      config_op(OPCODE_CONFIG_WRITE, 0, range, {27'd0, 1'b1, directed_page(range)}, -1);
    end
    for (int count = 0; count < NEW_REQUESTS; count++) begin
      for (int lane = 0; lane < 2; lane++) begin
        push_directed(lane, count % 2 == 0 ? OPCODE_READ : OPCODE_WRITE, count % 2, count, 0, ticket);
      end
    end
    wait_idle(4000);
    old_ack_hook = 0;
    $display("stale ack: %0d acks of copies sent before the reset returned for new copies, %0d old acks taken in all",
             old_acks_sent, old_acks_taken);
    check_counts_idle();
  endtask

  // A read whose first two attempts are never answered, while both lanes keep
  // its stream full. Range 0 (A) has three replicas on stream 2, ranges 1 (B)
  // and 2 (C) one each on stream 2. Range 3 gives triple writes whose four
  // stripes each cover three streams, for the variant with every stream full.
  task automatic test_reissue_starve();
    set_ports(100, 100, 0);
    set_acks(20, 20, 0, 0, 0, 0);
    write_group(0, 6, 10, 14);
    write_range(0, 3, 0, 0);
    write_group(1, 18, 0, 0);
    write_range(1, 1, 0, 1);
    write_group(2, 22, 0, 0);
    write_range(2, 1, 0, 2);
    for (int stripe = 0; stripe < 4; stripe++) begin
      write_group(4 + stripe, 24 + stripe, 28 + (stripe + 1) % 4, 32 + (stripe + 2) % 4);
    end
    write_range(3, 3, 2, 4);
    config_op(OPCODE_CONFIG_WRITE, 5, 0, 64'(MINIMUM_EPOCH), -1);
    starved_reissue(0);
    starved_reissue(1);
  endtask

  // Copies on a stream that were taken in by the block by edge `limit` and
  // had not left by edge `left_by`
  function automatic int owed_copies(int stream, longint limit, longint left_by, int skip);
    int owed;
    int replica;
    owed = 0;
    for (int id = 0; id < request_count; id++) begin
      if (id == skip || requests[id].discarded || requests[id].config_op || requests[id].status >= 0 ||
          requests[id].accepted > limit) begin
        continue;
      end
      for (replica = 0; replica < requests[id].replicas; replica++) begin
        if (requests[id].opcode == OPCODE_READ && replica != (requests[id].pick >= 0 ? requests[id].pick : 0)) begin
          continue;
        end
        if (int'(requests[id].nodes[replica]) % 4 == stream &&
            (requests[id].copy_edge[replica] == 0 || longint'(requests[id].copy_edge[replica]) > left_by)) begin
          owed++;
        end
      end
    end
    return owed;
  endfunction

  // The flood starts 5 cycles after the read and lasts FLOOD_CYCLES; flood 0
  // is half reads and half writes of ranges B and C, flood 1 triple writes.
  // An attempt armed at a has expired by x = a + 3E. Stream s then still owes
  // at most D copies of requests taken in by x + REISSUE_LIMIT, which may
  // be older than the reissue, and it moves one copy a cycle. The reissue
  // must be valid by x + D + REISSUE_LIMIT.
  task automatic starved_reissue(int flood);
    localparam int FLOOD_CYCLES = 2500;
    int ticket;
    int read_id;
    int step;
    int lane_step [2];
    int seen;
    int owed;
    longint flood_start;
    longint last_armed;
    longint expiry;
    longint bound;
    longint armed_before [$];
    longint reissued [$];
    int reissue_stream [$];
    string text;
    wait_idle(4000);
    push_directed(0, OPCODE_READ, 0, 0, 1, ticket);
    wait_ticket(ticket, 200, read_id);
    flood_start = requests[read_id].accepted + 5;
    step = 0;
    lane_step = '{0, 0};
    seen = 0;
    last_armed = -1;
    while ((!requests[read_id].done || now < flood_start + FLOOD_CYCLES) &&
           now < flood_start + FLOOD_CYCLES + 20 * epoch_cycles()) begin
      @(negedge clk);
      #0.01;
      for (int lane = 0; lane < 2; lane++) begin
        while (now + 1 >= flood_start && now < flood_start + FLOOD_CYCLES && request_queue[lane].size() < 2) begin
          if (flood == 0) begin
            push_directed(lane, lane_step[lane] % 2 == 0 ? OPCODE_READ : OPCODE_WRITE, 1 + lane, lane_step[lane], 0,
                          ticket);
          end
          else begin
            push_directed(lane, OPCODE_WRITE, 3, step, 0, ticket);
            step++;
          end
          lane_step[lane]++;
        end
      end
      if (requests[read_id].reissues > seen) begin
        seen = requests[read_id].reissues;
        armed_before.push_back(last_armed);
        reissued.push_back(requests[read_id].reissue_valid);
        reissue_stream.push_back(int'(requests[read_id].nodes[requests[read_id].replica]) % 4);
        if (seen == 2) begin
          ack_read(read_id, now + 20, reissue_stream[1]);
        end
      end
      last_armed = requests[read_id].armed;
    end
    wait_done(read_id, 10);
    wait_idle(4000);

    if (requests[read_id].completed_status != STATUS_OK || seen != 2) begin
      $sformat(text, "starved reissue (flood %0d): read %0d completed with status %0d after %0d reissues", flood,
               read_id, requests[read_id].completed_status, seen);
      fail(text);
    end
    foreach (reissued[index]) begin
      expiry = armed_before[index] + 3 * epoch_cycles();
      owed = owed_copies(reissue_stream[index], expiry + REISSUE_LIMIT, expiry, read_id);
      bound = expiry + owed + REISSUE_LIMIT;
      $display("starved reissue (flood %0d): reissue %0d valid %0d cycles after arming, %0d copies owed on stream %0d at the latest expiry, bound %0d",
               flood, index + 1, reissued[index] - armed_before[index], owed, reissue_stream[index],
               bound - armed_before[index]);
      if (reissued[index] > bound) begin
        $sformat(text, "starved reissue (flood %0d): read %0d reissue %0d valid %0d cycles after arming, bound %0d (3E + %0d copies owed on stream %0d + %0d)",
                 flood, read_id, index + 1, reissued[index] - armed_before[index], bound - armed_before[index], owed,
                 reissue_stream[index], REISSUE_LIMIT);
        fail(text);
      end
    end
  endtask

  // test_rst_n alone in mid-traffic, functional mode
  task automatic test_test_reset();
    int phase_errors;
    logic [1:0] last_phase;
    phase_errors = 0;
    run_case("tests/cases/spread.hex");
    set_ports(100, 100, 50);
    set_acks(10, 40, 0, 0, 0, 0);
    start_traffic(50, 40, 1);
    repeat (500) @(posedge clk);
    test_reset_ready_watch = 1;
    @(negedge test_clk);
    test_rst_n = 0;
    @(posedge test_clk);
    for (int cycle = 0; cycle < 12; cycle++) begin
      @(posedge test_clk);
      #0.05;
      if (test_phase !== 2'd0) begin
        phase_errors++;
      end
    end
    @(negedge test_clk);
    test_rst_n = 1;
    @(posedge test_clk);
    #0.05;
    last_phase = test_phase;
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(posedge test_clk);
      #0.05;
      if (test_phase !== last_phase && test_phase !== last_phase + 2'd1) begin
        phase_errors++;
      end
      last_phase = test_phase;
    end
    if (phase_errors != 0) begin
      fail("test_phase not held at zero by test_rst_n or not counting by one");
    end
    repeat (50) @(posedge clk);
    test_reset_ready_watch = 0;
    stop_traffic();
    wait_idle(2000);

    // An access in the first clk cycle after test_rst_n rises
    test_rst_n = 0;
    repeat (4) @(posedge test_clk);
    @(negedge test_clk);
    set_ports(100, 100, 0);
    test_rst_n = 1;
    @(posedge clk);
    push_traffic(0, 0, 0);
    push_traffic(1, 1, 0);
    @(posedge clk);
    @(posedge clk);
    #0.01;
    if (outstanding[0] + outstanding[1] != 2) begin
      fail("requests in the first cycle after test_rst_n not accepted at once");
    end
    start_traffic(50, 40, 1);
    repeat (500) @(posedge clk);
    stop_traffic();
    wait_idle(2000);
  endtask

  // Request tready must stay high through the test reset under light traffic.
  bit test_reset_ready_watch;
  always @(posedge clk) begin
    if (test_reset_ready_watch && req_ready !== 2'b11) begin
      fail("request tready dropped while test_rst_n was low");
    end
  end

  // TEST SEQUENCE
  string test_names [$];
  string failed_tests [$];
  longint run_cycles;

  function automatic string failed_list();
    string text;
    text = "";
    foreach (failed_tests[index]) begin
      text = {text, index == 0 ? "" : ", ", failed_tests[index]};
    end
    return text;
  endfunction

  // WATCHDOG
  // The cycle count restarts at each test's power-on reset, so every test of a run has the whole budget.
  initial begin
    @(posedge clk);
    wait (now > WATCHDOG_CYCLES);
    fail("watchdog: test exceeded its cycle budget");
    failed_tests.push_back(test_name);
    $display("FIGURE cycles %0d", run_cycles + now);
    $display("tests failed: %s", failed_list());
    $display("BENCH FAIL");
    $finish(0);
  end

  // RESET OF THE BENCH
  // Every table, queue, counter and monitor state returns to its power-on
  // value and the generator is reseeded, so that each test of a run sees the
  // stimulus it gets alone. Tables in the design's SRAMs keep what the last
  // test wrote, as they hold whatever they start with in a run of their own.
  task automatic bench_reset();
    random_state = 64'h9e3779b97f4a7c15 ^ longint'(seed) * 64'hbf58476d1ce4e5b9;
    if (random_state == 0) begin
      random_state = 1;
    end
    error_lines = 0;
    now = 0;
    picks_exact = 0;
    picks_bounded = 0;
    max_first_copy_latency = 0;
    max_completion_latency = 0;
    dropped_acks = 0;
    matched_acks = 0;
    ambiguous_acks = 0;
    accepted_total = 0;
    egress_total = 0;
    completions_total = 0;
    phase_ack_delay = 0;
    request_ready_rose = 0;
    request_ready_first = 0;
    pending_config_edge = 0;
    traffic_range_count = 0;
    traffic_queue_depth = 1;
    traffic_read_percent = 0;
    traffic_write_percent = 0;
    request_count = 0;
    ticket_count = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_n = 0;
    test_rst_n = 0;
    req_valid = '0;
    ack_valid = '0;
    egress_ready = '0;
    cpl_ready = '0;
    for (int lane = 0; lane < 2; lane++) begin
      req_data[lane] = '0;
      next_tag[lane] = 0;
      next_length_step[lane] = 0;
      request_presented[lane] = 0;
      request_taken[lane] = 0;
      completion_valid_since[lane] = -1;
      traffic_run[lane] = 0;
      request_queue[lane].delete();
      ready_order[lane].delete();
    end
    for (int stream = 0; stream < 4; stream++) begin
      ack_port_data[stream] = '0;
      ack_taken[stream] = 0;
      egress_valid_since[stream] = -1;
      egress_stall_until[stream] = 0;
      ack_queue[stream].delete();
    end
    held_acks.delete();
    stale_acks.delete();
    expiry_log.delete();
    pre_reset_copies.delete();
    phase_requests.delete();
    for (int node = 0; node < NODES; node++) begin
      running_count[node] = 0;
    end
    for (int entry = 0; entry < DESCRIPTOR_ENTRIES; entry++) begin
      shadow_word0[entry] = 'x;
      shadow_word1[entry] = 'x;
    end
    for (int entry = 0; entry < GROUP_ENTRIES; entry++) begin
      shadow_group[entry] = 'x;
    end
    for (int entry = 0; entry < range_entries; entry++) begin
      shadow_boundary[entry] = '0;
    end
    scoreboard_reset();
    set_ports(100, 100, 0);
    set_acks(10, 40, 0, 0, 0, 0);
    in_reset_window = 0;
    checking_started = 0;
    reset_acted = 0;
    reset_release_edge = 0;
    quiet_end_edge = 0;
    quiet_broken_release = -1;
    stale_ack_hook = 0;
    ack_hold = 0;
    barrier_active = 0;
    latency_check = 0;
    test_reset_ready_watch = 0;
    traffic_sequential = 0;
    traffic_step = 0;
    traffic_reuse_percent = 0;
    same_address_pairs = 0;
    pairs_total = 0;
    pairs_together = 0;
    config_edge_requests = 0;
    config_next_edge_requests = 0;
    stale_acks_sent = 0;
    quarantine_reuses = 0;
    reissues_total = 0;
    ack_drop_percent = 0;
    quarantine_margin = -1;
    last_timeout_completion = -1;
    age_order_errors = 0;
    order_check = 0;
    order_errors = 0;
    copy_log_on = 0;
    old_ack_hook = 0;
    old_acks_sent = 0;
    old_acks_taken = 0;
    sweep_cycle_boundary = 0;
    for (int index = 0; index < 8; index++) begin
      recent_writes[index] = 0;
    end
    for (int stream = 0; stream < 4; stream++) begin
      stream_sequence[stream] = 0;
    end
    pending_config_executed = 0;
  endtask

  // MAIN
  // +test= names one test, or several separated by commas that run in turn. A
  // +case= file then serves each of them.
  initial begin
    string list;
    string case_override;
    int start;
    int errors_before;
    if (!$value$plusargs("test=%s", list)) begin
      list = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("trace_from=%d", trace_from)) begin
      trace_from = -1;
    end
    if (!$value$plusargs("trace_to=%d", trace_to)) begin
      trace_to = -2;
    end
    if (!$value$plusargs("case=%s", case_override)) begin
      case_override = "";
    end
    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list.getc(index) == ",") begin
        if (index > start) begin
          test_names.push_back(list.substr(start, index - 1));
        end
        start = index + 1;
      end
    end
    test_name = test_names.size() > 0 ? test_names[0] : list;
    errors = 0;
    run_cycles = 0;
    bench_reset();
    fork
      traffic_lane(0);
      traffic_lane(1);
    join_none
    if (test_names.size() == 0) begin
      fail({"no test in +test=", list});
    end

    foreach (test_names[number]) begin
      // A later test starts between a falling and a rising edge, as the first does at time 0.
      if (number > 0) begin
        @(negedge clk);
        #(period_ns * 0.25);
        reset_acted = 0;
        run_cycles += now;
        bench_reset();
      end
      test_name = test_names[number];
      case_path = case_override != "" ? case_override : {"tests/cases/", test_name, ".hex"};
      errors_before = errors;
      // Only the reset tests hold the power-on reset to the quiet time, so that
      // every other test judges its own rules.
      quiet_check = test_name == "reset" || test_name == "stale_ack";
      power_on_reset();

      case (test_name)
        "read_throughput": test_read_throughput();
        "write_workload": test_write_workload();
        "latency": test_latency();
        "random": test_random();
        "config": test_config();
        "timeout": test_timeout();
        "errors": test_errors();
        "ordering": test_ordering();
        "reset": test_reset();
        "test_reset": test_test_reset();
        "slots": test_slots();
        "completion_order": test_completion_order();
        "stale_ack": test_stale_ack();
        "reissue_starve": test_reissue_starve();
        default: fail({"unknown test ", test_name});
      endcase
      wait_idle(4000);
      repeat (20) @(posedge clk);
      check_same_address_order();

      $display("summary: %0d same-address write pairs compared, %0d cross-lane age order breaks", same_address_pairs,
               age_order_errors);
      $display("summary: %0d of %0d paired requests taken on one edge", pairs_together, pairs_total);
      $display("summary: %0d requests taken on a configuration packet's edge, %0d on the edge after",
               config_edge_requests, config_next_edge_requests);
      $display("summary: %0d late acks sent to reused slots, %0d slots reused after quarantine (closest %0d cycles after the bound)",
               stale_acks_sent, quarantine_reuses, quarantine_margin);
      $display("summary: %0d requests, %0d copies, %0d completions, %0d acks matched, %0d dropped, %0d near expiry",
               request_count, egress_total, completions_total, matched_acks, dropped_acks, ambiguous_acks);
      $display("summary: picks checked exactly %0d, within bounds %0d; worst first copy %0d, completion %0d cycles",
               picks_exact, picks_bounded, max_first_copy_latency, max_completion_latency);
      if (errors == errors_before) begin
        $display("test %s: passed in %0d cycles", test_name, now);
      end
      else begin
        $display("test %s: failed with %0d errors in %0d cycles", test_name, errors - errors_before, now);
        failed_tests.push_back(test_name);
      end
    end

    run_cycles += now;
    $display("FIGURE cycles %0d", run_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("tests failed: %s", failed_list());
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
