// Outstanding-read counts and health of every node, least-loaded replica choice and reissue steering.
module fmr_replica_steer
  import fmr_pkg::*;
(
  input  logic              count_clk,     // load counts, health and count events
  input  logic              pick_clk,      // lookup and pick stages
  input  logic              reset_in,
  input  logic              scan_en,

  // FROM PLACEMENT
  input  logic [1:0]        placed_valid,
  input  placement_t        placed [2],

  // TO TRACKERS AND CROSSBAR
  output record_t           record [2],
  output context_t          record_context [2],
  output entry_t            row_entry [2],

  // REISSUES AND COMPLETIONS
  input  reissue_t          reissue_request [2],
  output logic [1:0]        reissue_grant,
  input  logic              reissue_ready,
  output entry_t            reissue_copy,
  input  node_event_t       read_finished [2],

  // HEALTH AND CONFIGURATION
  output logic [NODES-1:0]  health,
  input  logic              health_write,
  input  logic [5:0]        config_node,
  input  logic              health_value,
  output logic              health_read,
  output logic [8:0]        count_read,

  output logic              idle
);

  logic count_reset_q;
  logic pick_reset_q;

  always_ff @(posedge count_clk) begin
    count_reset_q <= reset_in;
  end

  always_ff @(posedge pick_clk) begin
    pick_reset_q <= reset_in;
  end

  // LOAD COUNTS
  // Every change of a cycle lands in one update: two picks, the two sides of a reissue and
  // one finished read per lane.
  logic [NODES-1:0][8:0] counts;
  logic [8:0]        counts_next [NODES];
  logic signed [10:0] counts_sum [NODES];

  logic [1:0]        picked_valid;     // a read picked a replica in the previous cycle
  logic [1:0][5:0]   picked_node;
  node_event_t       due_increment;    // events known one cycle ahead of their update
  node_event_t       due_decrement;
  node_event_t       due_finished [2];
  node_event_t       now_increment;
  node_event_t       now_decrement;
  node_event_t       now_finished [2];

  always_comb begin
    for (int node = 0; node < NODES; node++) begin
      logic [1:0] plus;
      logic [1:0] minus;
      plus = 2'd0;
      minus = 2'd0;
      for (int lane = 0; lane < 2; lane++) begin
        if (picked_valid[lane] && picked_node[lane] == 6'(node)) begin
          plus = plus + 2'd1;
        end
        if (now_finished[lane].valid && now_finished[lane].node == 6'(node)) begin
          minus = minus + 2'd1;
        end
      end
      if (now_increment.valid && now_increment.node == 6'(node)) begin
        plus = plus + 2'd1;
      end
      if (now_decrement.valid && now_decrement.node == 6'(node)) begin
        minus = minus + 2'd1;
      end
      counts_sum[node] = $signed({2'b00, counts[node]}) + $signed({9'd0, plus}) - $signed({9'd0, minus});
      counts_next[node] = counts_sum[node][8:0];
    end
  end

  // NODE GROUPS
  // Counts and health bits of four nodes share a gate, which opens at reset, at a count event
  // or health write for any of the four, all decoded from registers.
  localparam int GROUP_NODES = 4;
  localparam int GROUPS = NODES / GROUP_NODES;

  logic [GROUPS-1:0] group_enable;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_clk;

    assign group_enable[group] = count_reset_q
                                 || (picked_valid[0] && picked_node[0][5:2] == 4'(group))
                                 || (picked_valid[1] && picked_node[1][5:2] == 4'(group))
                                 || (now_finished[0].valid && now_finished[0].node[5:2] == 4'(group))
                                 || (now_finished[1].valid && now_finished[1].node[5:2] == 4'(group))
                                 || (now_increment.valid && now_increment.node[5:2] == 4'(group))
                                 || (now_decrement.valid && now_decrement.node[5:2] == 4'(group))
                                 || (health_write && config_node[5:2] == 4'(group));

    fmr_clock_gate u_gate (
      .clk     (count_clk),
      .enable  (group_enable[group]),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    for (genvar member = 0; member < GROUP_NODES; member++) begin : g_member
      localparam int NODE = group * GROUP_NODES + member;

      always_ff @(posedge group_clk) begin
        if (count_reset_q) begin
          counts[NODE] <= 9'd0;
          health[NODE] <= 1'b1;
        end else begin
          counts[NODE] <= counts_next[NODE];
          if (health_write && config_node == 6'(NODE)) begin
            health[NODE] <= health_value;
          end
        end
      end
    end
  end

  // GATE CHECKS
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge count_clk) begin
    if (reset_in) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen) begin
      for (int node = 0; node < NODES; node++) begin
        if (!group_enable[node / GROUP_NODES]) begin
          assert (counts_next[node] == counts[node]);
          assert (!(health_write && config_node == 6'(node)));
        end
      end
    end
  end
`endif

  // COUNT RANGE
  always_ff @(posedge count_clk) begin
    if (!count_reset_q) begin
      for (int node = 0; node < NODES; node++) begin
        assert (counts_sum[node] >= 0);
        assert (counts_sum[node] <= 511);
      end
    end
  end


  assign health_read = health[config_node];
  assign count_read = counts[config_node];

  // LOOKUP
  // The lookup reads the counts as they will be after this cycle's update. The picks made in
  // this same cycle and the events due next cycle are matched by node number here and added
  // at the pick, so the pick sees every change up to its previous cycle.
  logic [1:0]            looked_valid;
  placement_t            looked [2];
  logic [1:0][2:0][8:0]  looked_load;
  logic [1:0][2:0]       looked_candidate;
  logic [1:0][2:0][1:0][2:0] looked_match_pick;   // lane, replica, earlier lane, earlier replica
  logic [1:0][2:0]       looked_match_increment;
  logic [1:0][2:0]       looked_match_decrement;
  logic [1:0][2:0][1:0]  looked_match_finished;
  logic [2:0][2:0]       looked_match_cross;      // lane 1 replica, lane 0 replica

  always_ff @(posedge pick_clk) begin
    if (pick_reset_q) begin
      looked_valid <= 2'b00;
    end else begin
      looked_valid <= placed_valid;
    end
  end

  always_ff @(posedge pick_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      looked[lane] <= placed[lane];
      for (int replica = 0; replica < REPLICAS; replica++) begin
        logic [5:0] node;
        node = placed[lane].nodes[replica];
        looked_load[lane][replica] <= counts_next[node];
        looked_candidate[lane][replica] <= placed[lane].request.status == STATUS_OK
                                           && placed[lane].request.opcode == OPCODE_READ
                                           && 2'(replica) < placed[lane].replicas
                                           && health[node];
        for (int earlier = 0; earlier < 2; earlier++) begin
          for (int other = 0; other < REPLICAS; other++) begin
            looked_match_pick[lane][replica][earlier][other] <= node == looked[earlier].nodes[other];
          end
        end
        looked_match_increment[lane][replica] <= due_increment.valid && node == due_increment.node;
        looked_match_decrement[lane][replica] <= due_decrement.valid && node == due_decrement.node;
        for (int other_lane = 0; other_lane < 2; other_lane++) begin
          looked_match_finished[lane][replica][other_lane] <= due_finished[other_lane].valid
                                                             && node == due_finished[other_lane].node;
        end
      end
    end
  end

  always_ff @(posedge pick_clk) begin
    for (int replica = 0; replica < REPLICAS; replica++) begin
      for (int other = 0; other < REPLICAS; other++) begin
        looked_match_cross[replica][other] <= placed[1].nodes[replica] == placed[0].nodes[other];
      end
    end
  end

  // PICK
  logic [1:0][2:0]        picked_onehot;     // previous cycle's picks, for forwarding
  logic [1:0][2:0][10:0]  seen;
  logic [2:0]             pick0;
  logic [3:0][2:0]        pick1_case;        // lane 1's pick for each choice of lane 0
  logic [2:0]             pick1;
  logic [1:0][2:0]        pick;

  function automatic logic [2:0] least_loaded(input logic [2:0] candidate, input logic [2:0][10:0] load);
    logic below01;
    logic below02;
    logic below12;
    below01 = $signed(load[0]) <= $signed(load[1]);
    below02 = $signed(load[0]) <= $signed(load[2]);
    below12 = $signed(load[1]) <= $signed(load[2]);
    least_loaded[0] = candidate[0] && (!candidate[1] || below01) && (!candidate[2] || below02);
    least_loaded[1] = candidate[1] && (!candidate[0] || !below01) && (!candidate[2] || below12);
    least_loaded[2] = candidate[2] && (!candidate[0] || !below02) && (!candidate[1] || !below12);
  endfunction

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int replica = 0; replica < REPLICAS; replica++) begin
        logic signed [10:0] change;
        change = 11'sd0;
        for (int earlier = 0; earlier < 2; earlier++) begin
          for (int other = 0; other < REPLICAS; other++) begin
            if (looked_match_pick[lane][replica][earlier][other] && picked_onehot[earlier][other]) begin
              change = change + 11'sd1;
            end
          end
        end
        if (looked_match_increment[lane][replica]) begin
          change = change + 11'sd1;
        end
        if (looked_match_decrement[lane][replica]) begin
          change = change - 11'sd1;
        end
        for (int other_lane = 0; other_lane < 2; other_lane++) begin
          if (looked_match_finished[lane][replica][other_lane]) begin
            change = change - 11'sd1;
          end
        end
        seen[lane][replica] = $signed({2'b00, looked_load[lane][replica]}) + change;
      end
    end
  end

  assign pick0 = least_loaded(looked_candidate[0] & {3{looked_valid[0]}}, seen[0]);

  // Lane 1 is picked once for every possible choice of lane 0, and lane 0's pick selects the
  // result, which keeps the two choices side by side instead of in series.
  always_comb begin
    for (int choice = 0; choice < 4; choice++) begin
      logic [2:0][10:0] load;
      for (int replica = 0; replica < REPLICAS; replica++) begin
        load[replica] = seen[1][replica];
        if (choice < 3 && looked_match_cross[replica][choice]) begin
          load[replica] = seen[1][replica] + 11'sd1;
        end
      end
      pick1_case[choice] = least_loaded(looked_candidate[1] & {3{looked_valid[1]}}, load);
    end
  end

  always_comb begin
    if (pick0[0]) begin
      pick1 = pick1_case[0];
    end else if (pick0[1]) begin
      pick1 = pick1_case[1];
    end else if (pick0[2]) begin
      pick1 = pick1_case[2];
    end else begin
      pick1 = pick1_case[3];
    end
  end

  assign pick[0] = pick0;
  assign pick[1] = pick1;

  // RESULT
  record_t  record_next [2];
  context_t context_next [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [2:0] status;
      logic [2:0] copies;
      logic       read;
      logic       write;
      read = looked[lane].request.status == STATUS_OK && looked[lane].request.opcode == OPCODE_READ;
      write = looked[lane].request.status == STATUS_OK && looked[lane].request.opcode == OPCODE_WRITE;
      status = looked[lane].request.status;
      if (read && pick[lane] == 3'b000) begin
        status = STATUS_NO_REPLICA;
      end
      copies = 3'b000;
      if (read) begin
        copies = pick[lane];
      end else if (write) begin
        copies[0] = looked[lane].replicas != 2'd0;
        copies[1] = looked[lane].replicas[1];
        copies[2] = looked[lane].replicas == 2'd3;
      end

      record_next[lane].valid = looked_valid[lane];
      record_next[lane].slot = looked[lane].request.slot;
      record_next[lane].status = status;
      record_next[lane].copies = copies;
      record_next[lane].replica = {pick[lane][2], pick[lane][1]};

      context_next[lane].generation = looked[lane].generation;
      context_next[lane].length = looked[lane].request.length;
      context_next[lane].offset = looked[lane].offset;
      context_next[lane].key = looked[lane].key;
      context_next[lane].nodes = looked[lane].nodes;
      context_next[lane].replicas = looked[lane].replicas;
      context_next[lane].status = status;
      context_next[lane].opcode = looked[lane].request.opcode;
      context_next[lane].tag = looked[lane].request.tag;
    end
  end

  logic [1:0]                 record_valid;
  logic [$bits(record_t)-2:0] record_fields [2];   // record without its valid bit

  always_ff @(posedge pick_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (pick_reset_q) begin
        record_valid[lane] <= 1'b0;
        picked_valid[lane] <= 1'b0;
        picked_onehot[lane] <= 3'b000;
      end else begin
        record_valid[lane] <= looked_valid[lane];
        picked_valid[lane] <= looked_valid[lane] && pick[lane] != 3'b000;
        picked_onehot[lane] <= looked_valid[lane] ? pick[lane] : 3'b000;
      end
    end
  end

  always_ff @(posedge pick_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      record_fields[lane] <= record_next[lane][$bits(record_t)-2:0];
      record_context[lane] <= context_next[lane];
      picked_node[lane] <= looked[lane].nodes[{pick[lane][2], pick[lane][1]}];
    end
  end

  // The crossbar entry is the record and the context seen from the crossbar side.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      record[lane] = {record_valid[lane], record_fields[lane]};
      row_entry[lane].valid = record_valid[lane] && record[lane].copies != 3'b000;
      row_entry[lane].lane = 1'(lane);
      row_entry[lane].copies = record[lane].copies;
      row_entry[lane].nodes = record_context[lane].nodes;
      row_entry[lane].attempt = 2'd0;
      row_entry[lane].write = record_context[lane].opcode == OPCODE_WRITE;
      row_entry[lane].offset = record_context[lane].offset;
      row_entry[lane].length = record_context[lane].length;
      row_entry[lane].key = record_context[lane].key;
      row_entry[lane].slot = record[lane].slot;
      row_entry[lane].generation = record_context[lane].generation;
    end
  end

  // REISSUE
  // Lane 0 goes first. A timed-out read with no replica left still passes here, because its
  // old node's count drops with the other count changes.
  reissue_t chosen;

  assign reissue_grant[0] = reissue_request[0].valid && (!reissue_request[0].copy || reissue_ready);
  assign reissue_grant[1] = !reissue_grant[0] && reissue_request[1].valid
                            && (!reissue_request[1].copy || reissue_ready);
  assign chosen = reissue_grant[0] ? reissue_request[0] : reissue_request[1];

  always_ff @(posedge count_clk) begin
    if (!count_reset_q) begin
      assert (reissue_grant != 2'b11);
    end
  end

  always_comb begin
    reissue_copy = chosen.entry;
    reissue_copy.valid = (reissue_grant != 2'b00) && chosen.copy;
  end

  // EVENT STAGES
  always_ff @(posedge count_clk) begin
    if (count_reset_q) begin
      due_increment.valid <= 1'b0;
      due_decrement.valid <= 1'b0;
      due_finished[0].valid <= 1'b0;
      due_finished[1].valid <= 1'b0;
      now_increment.valid <= 1'b0;
      now_decrement.valid <= 1'b0;
      now_finished[0].valid <= 1'b0;
      now_finished[1].valid <= 1'b0;
    end else begin
      due_increment.valid <= (reissue_grant != 2'b00) && chosen.copy;
      due_decrement.valid <= reissue_grant != 2'b00;
      due_finished[0].valid <= read_finished[0].valid;
      due_finished[1].valid <= read_finished[1].valid;
      now_increment.valid <= due_increment.valid;
      now_decrement.valid <= due_decrement.valid;
      now_finished[0].valid <= due_finished[0].valid;
      now_finished[1].valid <= due_finished[1].valid;
    end
  end

  always_ff @(posedge count_clk) begin
    due_increment.node <= chosen.new_node;
    due_decrement.node <= chosen.old_node;
    due_finished[0].node <= read_finished[0].node;
    due_finished[1].node <= read_finished[1].node;
    now_increment.node <= due_increment.node;
    now_decrement.node <= due_decrement.node;
    now_finished[0].node <= due_finished[0].node;
    now_finished[1].node <= due_finished[1].node;
  end

  assign idle = looked_valid == 2'b00 && record_valid == 2'b00
                && !due_increment.valid && !due_decrement.valid && !due_finished[0].valid && !due_finished[1].valid
                && !now_increment.valid && !now_decrement.valid && !now_finished[0].valid && !now_finished[1].valid;

endmodule
