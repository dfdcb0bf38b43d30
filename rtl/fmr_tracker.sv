// Completion tracker of one lane: slots, ack matching, epoch sweep, reissue and completions.
module fmr_tracker
  import fmr_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              reset_in,
  input  logic              port_reset,    // synchronized reset, functional mode only
  input  logic              scan_en,
  input  logic [15:0]       epoch_length,
  input  logic [NODES-1:0]  health,

  // SLOT OFFER
  output logic              offer_valid,
  output logic [6:0]        offer_slot,
  input  logic              take,
  output generation_t       allocated_generation,
  output logic              quiet,
  output logic [7:0]        free_count,

  // ISSUE RECORD
  input  record_t           record,
  input  context_t          record_context,

  // ACKS AND EGRESS ACCEPTANCE
  input  ack_t              acks [4],
  input  accept_t           accepted [STREAMS],

  // REISSUE
  output reissue_t          reissue_request,
  input  logic              reissue_grant,
  output logic              retry_waiting,
  output node_event_t       read_finished,

  // COMPLETION PORT
  output logic              cpl_tvalid,
  input  logic              cpl_tready,
  output logic [63:0]       cpl_tdata,
  input  logic              inject_valid,
  input  logic [63:0]       inject_data,
  output logic              inject_ready,

  output logic              idle
);

  localparam int ORDER_BITS = $clog2(SLOTS);
  localparam int QUIET_BITS = $clog2(QUIET_CYCLES + 1);
  localparam int COMPLETION_BITS = $clog2(COMPLETION_DEPTH);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_in;
  end

  function automatic logic [SLOTS-1:0] select_slot(input logic [6:0] slot, input logic enable);
    select_slot = '0;
    select_slot[slot] = enable;
  endfunction

  function automatic logic [SLOTS-1:0] lowest_slot(input logic [SLOTS-1:0] slots);
    return slots & (~slots + 1'b1);
  endfunction

  function automatic logic [6:0] encode_slot(input logic [SLOTS-1:0] onehot);
    encode_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (onehot[slot]) begin
        encode_slot = encode_slot | 7'(slot);
      end
    end
  endfunction

  // SLOT REGISTERS
  slot_state_t [SLOTS-1:0] state;
  generation_t [SLOTS-1:0] generation;
  logic [SLOTS-1:0][1:0] attempt;
  logic [SLOTS-1:0][2:0] pending;        // acks still expected
  logic [SLOTS-1:0][2:0] unsent;         // copies not yet taken by an egress port
  logic [SLOTS-1:0][1:0] age;
  logic [SLOTS-1:0] remote_error;

  // QUIET TIME AFTER RESET
  logic [QUIET_BITS-1:0] quiet_count;

  logic       quiet_enable;
  logic       quiet_clk;

  assign quiet_enable = reset_q || quiet;

  fmr_clock_gate u_quiet_gate (
    .clk     (clk),
    .enable  (quiet_enable),
    .scan_en (scan_en),
    .gclk    (quiet_clk)
  );

  always_ff @(posedge quiet_clk) begin
    if (reset_q) begin
      quiet_count <= '0;
    end else begin
      quiet_count <= quiet_count + QUIET_BITS'(1);
    end
  end

  assign quiet = quiet_count != QUIET_BITS'(QUIET_CYCLES);

  // EPOCH SWEEP
  // Slot i is visited in cycle i of every epoch. Whatever software wrote, an epoch is never
  // shorter than the 128 slots, and never longer than 768 cycles, which keeps a timeout
  // interval too short for the slot generation to wrap. The sweep waits at the start of an
  // epoch while an expired slot still waits for the context port. Every waiting expiry then
  // comes from one pass, which visits the slots in index order, so the lowest expired slot is
  // also the one that expired first.
  logic [15:0]      epoch_count;
  logic [15:0]      epoch_last;
  logic [SLOTS-1:0] visit;
  logic [SLOTS-1:0] expired_slots;
  logic             sweep_wait;

  always_comb begin
    if (epoch_length < 16'(MINIMUM_EPOCH)) begin
      epoch_last = 16'(MINIMUM_EPOCH - 1);
    end else if (epoch_length > 16'(MAXIMUM_EPOCH)) begin
      epoch_last = 16'(MAXIMUM_EPOCH - 1);
    end else begin
      epoch_last = epoch_length - 16'd1;
    end
  end

  assign sweep_wait = epoch_count == 16'd0 && expired_slots != '0;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      epoch_count <= 16'd0;
    end else if (sweep_wait) begin
      epoch_count <= 16'd0;
    end else if (epoch_count >= epoch_last) begin
      epoch_count <= 16'd0;
    end else begin
      epoch_count <= epoch_count + 16'd1;
    end
  end

  assign visit = select_slot(epoch_count[6:0], epoch_count < 16'(SLOTS) && !sweep_wait);

  // SLOT OFFER
  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] offer_select;
  logic [SLOTS-1:0] offer_candidates;
  logic [SLOTS-1:0] offer_next;
  generation_t      offered_generation;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_slots[slot] = state[slot] == SLOT_FREE;
    end
  end

  assign offer_select = select_slot(offer_slot, offer_valid);
  assign offer_candidates = free_slots & ~offer_select;
  assign offer_next = lowest_slot(offer_candidates);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      offer_valid <= 1'b0;
      offer_slot <= 7'd0;
    end else if (quiet) begin
      offer_valid <= 1'b0;
    end else if (take || !offer_valid) begin
      offer_valid <= offer_candidates != '0;
      offer_slot <= encode_slot(offer_next);
    end
  end

  always_comb begin
    offered_generation = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (offer_select[slot]) begin
        offered_generation = offered_generation | generation[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    allocated_generation <= offered_generation + 1'b1;
  end

  // FREE SLOT COUNT
  // Slots come back one at a time from the completion queue and one at a time from quarantine,
  // which the sweep releases at its visit.
  logic slot_freed;
  logic slot_released;

  always_comb begin
    slot_released = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (visit[slot] && state[slot] == SLOT_QUARANTINE && age[slot] == 2'd3) begin
        slot_released = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      free_count <= 8'(SLOTS);
    end else begin
      free_count <= free_count - 8'(take) + 8'(slot_freed) + 8'(slot_released);
    end
  end

  // SLOT WRITES
  // Steering's issue record and the outcome of a retry share one write port. A retry finishes
  // only in a cycle without a record, which steering's grant already respects.
  logic             retry_finish;
  logic             decide_valid;
  logic             decide_read;
  logic             decide_found;
  logic [1:0]       decide_replica;
  logic [1:0]       decide_attempt;
  logic [6:0]       decide_slot;
  logic [5:0]       decide_old_node;
  logic [2:0][5:0]  decide_nodes;
  logic [39:0]      decide_offset;
  logic [15:0]      decide_length;
  logic [15:0]      decide_key;
  generation_t      decide_generation;
  logic             order_head_timed_out;
  logic             write_valid;
  logic [6:0]       write_slot;
  logic             write_active;
  logic [1:0]       write_attempt;
  logic [2:0]       write_copies;
  logic             write_timed_out;
  logic             write_ready;         // the slot completes with this write and joins the completion order

  always_comb begin
    if (record.valid) begin
      write_valid = 1'b1;
      write_slot = record.slot;
      write_active = record.status == STATUS_OK;
      write_attempt = 2'd0;
      write_copies = record.copies;
      write_timed_out = 1'b0;
    end else begin
      write_valid = retry_finish;
      write_slot = decide_slot;
      write_active = decide_found;
      write_attempt = decide_attempt;
      write_copies = 3'b001 << decide_replica;
      write_timed_out = !decide_found;
    end
  end

  assign write_ready = !write_active || write_copies == 3'b000;

  // EVENT SELECTS
  logic [SLOTS-1:0] take_select;
  logic [SLOTS-1:0] write_select;
  logic [SLOTS-1:0] accept_select [STREAMS];
  logic [SLOTS-1:0] pop_select;
  logic [SLOTS-1:0] expire_select;

  assign take_select = offer_select & {SLOTS{take}};
  assign write_select = select_slot(write_slot, write_valid);

  // PROTOCOL CHECKS
  // From a random start the registers here and upstream hold nothing until the reset has acted,
  // so the checks wait until reset_in has been seen high. The flag is for simulation only.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_in) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !reset_q) begin
      assert (!take || offer_valid);
      assert (!write_valid || state[write_slot] == SLOT_RESERVED || state[write_slot] == SLOT_RETRY);
    end
  end
`endif

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      accept_select[stream] = select_slot(accepted[stream].slot, accepted[stream].valid
                                                                 && accepted[stream].lane == 1'(LANE));
    end
  end

  // ACK MATCH
  // An ack is judged in the cycle after its port register, against its slot's generation,
  // attempt and state, and applied to the pending bits one cycle later. The second stage checks
  // the slot is still waiting and the bit still set, so a slot that expired in between, or a
  // duplicate, changes nothing.
  logic [SLOTS-1:0] active_slots;
  logic [SLOTS-1:0] ack_select [4];
  logic [3:0]       judged_hit;
  logic [6:0]       judged_slot [4];
  logic [1:0]       judged_replica [4];
  logic [3:0]       judged_error;
  logic [SLOTS-1:0] judged_select [4];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      active_slots[slot] = state[slot] == SLOT_ACTIVE;
    end
    for (int index = 0; index < 4; index++) begin
      ack_select[index] = select_slot(acks[index].slot, acks[index].valid);
      judged_select[index] = select_slot(judged_slot[index], judged_hit[index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      generation_t slot_generation;
      logic [1:0] slot_attempt;
      logic       slot_active;
      slot_generation = '0;
      slot_attempt = 2'd0;
      slot_active = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (ack_select[index][slot]) begin
          slot_generation = slot_generation | generation[slot];
          slot_attempt = slot_attempt | attempt[slot];
          slot_active = slot_active | active_slots[slot];
        end
      end
      if (reset_q) begin
        judged_hit[index] <= 1'b0;
      end else begin
        judged_hit[index] <= acks[index].valid && !quiet && slot_active
                             && slot_generation == acks[index].generation
                             && slot_attempt == acks[index].attempt
                             && acks[index].replica != 2'd3;
      end
      judged_slot[index] <= acks[index].slot;
      judged_replica[index] <= acks[index].replica;
      judged_error[index] <= acks[index].error;
    end
  end

  // SLOT UPDATE
  // Acks are applied first, so a slot whose last ack lands on its sweep visit completes and
  // is not expired.
  slot_state_t state_next [SLOTS];
  generation_t generation_next [SLOTS];
  logic [1:0]  attempt_next [SLOTS];
  logic [2:0]  pending_next [SLOTS];
  logic [2:0]  unsent_next [SLOTS];
  logic [1:0]  age_next [SLOTS];
  logic        remote_error_next [SLOTS];
  logic [SLOTS-1:0] completes;           // active, and the acks of this cycle clear its last pending copy

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [2:0] ack_clear;
      logic       ack_error;
      logic [2:0] accept_clear;
      logic [2:0] pending_after;

      ack_clear = 3'b000;
      ack_error = 1'b0;
      for (int index = 0; index < 4; index++) begin
        if (judged_select[index][slot]) begin
          ack_clear[judged_replica[index]] = 1'b1;
          ack_error = ack_error | (judged_error[index] && pending[slot][judged_replica[index]]);
        end
      end
      pending_after = pending[slot] & ~ack_clear;

      accept_clear = 3'b000;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (accept_select[stream][slot] && accepted[stream].replica != 2'd3) begin
          accept_clear[accepted[stream].replica] = 1'b1;
        end
      end

      state_next[slot] = state[slot];
      generation_next[slot] = generation[slot];
      attempt_next[slot] = attempt[slot];
      pending_next[slot] = pending[slot];
      unsent_next[slot] = unsent[slot] & ~accept_clear;
      age_next[slot] = age[slot];
      remote_error_next[slot] = remote_error[slot];
      completes[slot] = state[slot] == SLOT_ACTIVE && pending_after == 3'b000;

      case (state[slot])
        SLOT_FREE: begin
          if (take_select[slot]) begin
            state_next[slot] = SLOT_RESERVED;
            generation_next[slot] = generation[slot] + 1'b1;
          end
        end
        SLOT_RESERVED, SLOT_RETRY: begin
          if (write_select[slot]) begin
            if (!write_ready) begin
              state_next[slot] = SLOT_ACTIVE;
            end else if (write_timed_out) begin
              state_next[slot] = SLOT_TIMED_OUT;
            end else begin
              state_next[slot] = SLOT_QUEUED;
            end
            attempt_next[slot] = write_attempt;
            pending_next[slot] = write_copies;
            unsent_next[slot] = write_copies;
            age_next[slot] = 2'd0;
            remote_error_next[slot] = 1'b0;
          end
        end
        SLOT_ACTIVE: begin
          pending_next[slot] = pending_after;
          remote_error_next[slot] = remote_error[slot] | ack_error;
          if (pending_after == 3'b000) begin
            state_next[slot] = SLOT_QUEUED;
          end else if (visit[slot] && unsent[slot] == 3'b000) begin
            if (age[slot] == 2'd2) begin
              state_next[slot] = SLOT_EXPIRED;
            end else begin
              age_next[slot] = age[slot] + 2'd1;
            end
          end
        end
        SLOT_QUEUED: begin
          if (pop_select[slot]) begin
            state_next[slot] = SLOT_FREE;
            age_next[slot] = 2'd0;
          end
        end
        SLOT_TIMED_OUT: begin
          if (pop_select[slot]) begin
            state_next[slot] = SLOT_QUARANTINE;
            age_next[slot] = 2'd0;
          end
        end
        SLOT_EXPIRED: begin
          if (expire_select[slot]) begin
            state_next[slot] = SLOT_RETRY;
          end
        end
        SLOT_QUARANTINE: begin
          if (visit[slot]) begin
            if (age[slot] == 2'd3) begin
              state_next[slot] = SLOT_FREE;
            end else begin
              age_next[slot] = age[slot] + 2'd1;
            end
          end
        end
        default: begin
          state_next[slot] = SLOT_FREE;
        end
      endcase
    end
  end

  // SLOT CLOCK GATES
  // Each slot's registers are clocked only in a cycle in which something may change them: the
  // reset, the offer (a take), an issue record or a retry outcome for it, an ack judged for it,
  // an egress acceptance of one of its copies, the head of the completion order, the sweep's
  // visit, and the expired state, which leaves on a priority pick. The default branch of the
  // update cannot be reached, since the eight states fill the three bits. Every term is a
  // decode of registers.
  logic [SLOTS-1:0] record_select;
  logic [SLOTS-1:0] decide_select;
  logic [SLOTS-1:0] head_select;
  logic [SLOTS-1:0] accept_any;
  logic [SLOTS-1:0] judged_any;
  logic [SLOTS-1:0] self_select;
  logic [SLOTS-1:0] slot_enable;
  logic [SLOTS-1:0] slot_clk;

  assign record_select = select_slot(record.slot, record.valid);
  assign decide_select = select_slot(decide_slot, decide_valid);
  assign head_select = select_slot(order_head, order_count != '0);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      accept_any[slot] = accept_select[0][slot] || accept_select[1][slot]
                         || accept_select[2][slot] || accept_select[3][slot];
      judged_any[slot] = judged_select[0][slot] || judged_select[1][slot]
                         || judged_select[2][slot] || judged_select[3][slot];
      self_select[slot] = state[slot] == SLOT_EXPIRED;
    end
  end

  assign slot_enable = {SLOTS{reset_q}} | offer_select | record_select | decide_select | head_select
                       | accept_any | judged_any | visit | self_select;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    fmr_clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_enable[slot]),
      .scan_en (scan_en),
      .gclk    (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      if (reset_q) begin
        state[slot] <= SLOT_FREE;
        generation[slot] <= '0;
        pending[slot] <= 3'b000;
        unsent[slot] <= 3'b000;
      end else begin
        state[slot] <= state_next[slot];
        generation[slot] <= generation_next[slot];
        pending[slot] <= pending_next[slot];
        unsent[slot] <= unsent_next[slot];
      end
      attempt[slot] <= attempt_next[slot];
      age[slot] <= age_next[slot];
      remote_error[slot] <= remote_error_next[slot];
    end
  end

  // COMPLETION ORDER
  // Slots join the completion order in the order in which they complete, and completions leave
  // in queue order. A slot completed by acks or by a failed check joins from a register one
  // cycle later, and a read or write that timed out for good joins straight from the retry
  // decision, so it lines up behind the slots that completed a cycle before it. The queue holds
  // every slot, so it never fills.
  localparam int ORDER_PUSHES = 6;

  logic [ORDER_PUSHES-1:0] order_push;
  logic [6:0]              order_data [ORDER_PUSHES];
  logic [4:0]              ready_valid;
  logic [6:0]              ready_slot [5];
  logic [3:0]              ack_completes;
  logic                    timeout_push;
  logic [6:0]              order_head;
  logic [ORDER_BITS:0]     order_count;
  logic                    order_pop;
  logic [SLOTS-1:0]        timed_out_slots;

  // Two acks that complete one slot together count once.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      ack_completes[index] = (judged_select[index] & completes) != '0;
      for (int other = 0; other < index; other++) begin
        if (judged_hit[other] && judged_slot[other] == judged_slot[index]) begin
          ack_completes[index] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ready_valid <= '0;
    end else begin
      ready_valid <= {record.valid && write_ready, ack_completes};
    end
    for (int index = 0; index < 4; index++) begin
      ready_slot[index] <= judged_slot[index];
    end
    ready_slot[4] <= record.slot;
  end

  assign timeout_push = write_valid && !record.valid && write_ready;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      order_push[index] = ready_valid[index];
      order_data[index] = ready_slot[index];
    end
    order_push[5] = timeout_push;
    order_data[5] = decide_slot;
  end

  fmr_order_queue #(
    .WIDTH  (7),
    .DEPTH  (SLOTS),
    .PUSHES (ORDER_PUSHES),
    .BANKS  (8)
  ) u_order (
    .clk       (clk),
    .reset     (reset_q),
    .scan_en   (scan_en),
    .push      (order_push),
    .push_data (order_data),
    .pop       (order_pop),
    .head      (order_head),
    .count     (order_count)
  );

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      timed_out_slots[slot] = state[slot] == SLOT_TIMED_OUT;
    end
  end

  assign order_head_timed_out = (head_select & timed_out_slots) != '0;

  // CONTEXT READ
  // An expired slot takes the read port ahead of a completion. One retry is in flight at a
  // time and holds the port for about three cycles, so a burst of expiries waits here, and the
  // sweep waits for it at the start of the next epoch.
  logic [SLOTS-1:0]         expired_first;
  logic                     start_retry;
  logic                     start_completion;
  logic                     retry_busy;
  logic                     completion_room;
  logic [SLOTS-1:0]         read_select;
  logic [6:0]               read_slot;
  logic [COMPLETION_BITS:0] completion_count;

  logic                     fetch_valid;
  logic                     fetch_retry;
  logic [6:0]               fetch_slot;
  logic [1:0]               fetch_attempt;
  logic                     fetch_error;
  logic                     fetch_timed_out;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      expired_slots[slot] = state[slot] == SLOT_EXPIRED;
    end
  end

  assign expired_first = lowest_slot(expired_slots);
  assign retry_busy = (fetch_valid && fetch_retry) || decide_valid;
  assign completion_room = 32'(completion_count) + 32'(fetch_valid && !fetch_retry) < COMPLETION_DEPTH;
  assign start_retry = expired_slots != '0 && !retry_busy;
  assign start_completion = !start_retry && order_count != '0 && completion_room;
  assign order_pop = start_completion;
  assign slot_freed = start_completion && !order_head_timed_out;

  assign expire_select = expired_first & {SLOTS{start_retry}};
  assign pop_select = select_slot(order_head, start_completion);
  assign read_select = expire_select | pop_select;
  assign read_slot = start_retry ? encode_slot(expired_first) : order_head;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= start_retry || start_completion;
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] slot_attempt;
    logic       slot_error;
    slot_attempt = 2'd0;
    slot_error = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (read_select[slot]) begin
        slot_attempt = slot_attempt | attempt[slot];
        slot_error = slot_error | remote_error[slot];
      end
    end
    fetch_retry <= start_retry;
    fetch_slot <= read_slot;
    fetch_attempt <= slot_attempt;
    fetch_error <= slot_error;
    fetch_timed_out <= !start_retry && order_head_timed_out;
  end

  // CONTEXT MEMORIES
  // Word 0 is written once per request and holds the generation. Word 1 holds the replica in
  // use and is written again when a read moves to another replica.
  context_low_t  record_low;
  context_high_t record_high;
  context_high_t retry_high;
  logic [63:0]   low_read;
  logic [63:0]   high_read;
  context_low_t  fetched_low;
  context_high_t fetched_high;
  logic          high_write;

  always_comb begin
    record_low.generation = record_context.generation;
    record_low.key = record_context.key;
    record_low.nodes = record_context.nodes;
    record_low.replicas = record_context.replicas;
    record_low.status = record_context.status;
    record_low.opcode = record_context.opcode;
    record_low.tag = record_context.tag;
    record_high.replica = record.replica;
    record_high.length = record_context.length;
    record_high.offset = record_context.offset;
    retry_high.replica = decide_replica;
    retry_high.length = decide_length;
    retry_high.offset = decide_offset;
  end

  assign high_write = record.valid || (retry_finish && decide_found);

  fmr_rf_128x64 u_context_word0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (record.valid),
    .waddr   (record.slot),
    .wdata   (64'(record_low)),
    .ren     (start_retry || start_completion),
    .raddr   (read_slot),
    .rdata   (low_read)
  );

  fmr_rf_128x64 u_context_word1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (high_write),
    .waddr   (record.valid ? record.slot : decide_slot),
    .wdata   (64'(record.valid ? record_high : retry_high)),
    .ren     (start_retry || start_completion),
    .raddr   (read_slot),
    .rdata   (high_read)
  );

  assign fetched_low = context_low_t'(low_read[$bits(context_low_t)-1:0]);
  assign fetched_high = context_high_t'(high_read[$bits(context_high_t)-1:0]);

  // COMPLETION
  logic        fetch_completion;
  logic [2:0]  completion_status;
  logic [15:0] completion_word;

  assign fetch_completion = fetch_valid && !fetch_retry;

  always_comb begin
    if (fetched_low.status != STATUS_OK) begin
      completion_status = fetched_low.status;
    end else if (fetch_timed_out) begin
      completion_status = STATUS_TIMEOUT;
    end else if (fetch_error) begin
      completion_status = STATUS_REMOTE;
    end else begin
      completion_status = STATUS_OK;
    end
  end

  assign completion_word = {1'b0, completion_status, fetched_low.opcode, fetched_low.tag};

  // A read that timed out for good dropped its count at the retry decision already.
  assign read_finished.valid = fetch_completion && fetched_low.opcode == OPCODE_READ
                               && fetched_low.status == STATUS_OK && !fetch_timed_out;
  assign read_finished.node = fetched_low.nodes[fetched_high.replica];

  // RETRY DECISION
  // A timed-out read moves to the next healthy replica not yet tried, after the current one
  // with wrap-around. Health cannot change while a request is outstanding, because a
  // configuration packet waits for every slot to drain. A slot has therefore tried exactly
  // attempt + 1 healthy replicas in that cyclic order, so an untried one is left when
  // attempt + 1 is below the number of healthy replicas, and it is the next healthy one.
  logic [2:0] replica_healthy;
  logic [1:0] healthy_count;
  logic [1:0] step1;
  logic [1:0] step2;
  logic       found;
  logic [1:0] found_replica;

  function automatic logic [1:0] wrap(input logic [1:0] current, input logic [1:0] step, input logic [1:0] count);
    logic [2:0] sum;
    sum = {1'b0, current} + {1'b0, step};
    if (sum >= {1'b0, count}) begin
      sum = sum - {1'b0, count};
    end
    return sum[1:0];
  endfunction

  always_comb begin
    for (int index = 0; index < REPLICAS; index++) begin
      replica_healthy[index] = 2'(index) < fetched_low.replicas && health[fetched_low.nodes[index]];
    end
  end

  assign healthy_count = 2'({1'b0, replica_healthy[0]} + {1'b0, replica_healthy[1]} + {1'b0, replica_healthy[2]});
  assign step1 = wrap(fetched_high.replica, 2'd1, fetched_low.replicas);
  assign step2 = wrap(fetched_high.replica, 2'd2, fetched_low.replicas);
  assign found = fetched_low.opcode == OPCODE_READ && {1'b0, fetch_attempt} + 3'd1 < {1'b0, healthy_count};
  assign found_replica = replica_healthy[step1] ? step1 : step2;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      decide_valid <= 1'b0;
    end else if (fetch_valid && fetch_retry) begin
      decide_valid <= 1'b1;
    end else if (retry_finish) begin
      decide_valid <= 1'b0;
    end
  end

  // The decision registers load only when a retry's context arrives, behind two gates of 59 and
  // 58 flops.
  logic decide_load;
  logic decide_clk;
  logic decide_data_clk;

  assign decide_load = fetch_valid && fetch_retry;

  fmr_clock_gate u_decide_gate (
    .clk     (clk),
    .enable  (decide_load),
    .scan_en (scan_en),
    .gclk    (decide_clk)
  );

  fmr_clock_gate u_decide_data_gate (
    .clk     (clk),
    .enable  (decide_load),
    .scan_en (scan_en),
    .gclk    (decide_data_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_read <= fetched_low.opcode == OPCODE_READ;
    decide_found <= found;
    decide_replica <= found_replica;
    decide_attempt <= fetch_attempt + 2'd1;
    decide_slot <= fetch_slot;
    decide_old_node <= fetched_low.nodes[fetched_high.replica];
    decide_length <= fetched_high.length;
    decide_key <= fetched_low.key;
    decide_generation <= fetched_low.generation;
  end

  always_ff @(posedge decide_data_clk) begin
    decide_nodes <= fetched_low.nodes;
    decide_offset <= fetched_high.offset;
  end

  // REISSUE REQUEST
  always_comb begin
    reissue_request.valid = decide_valid && decide_read && !record.valid;
    reissue_request.copy = decide_found;
    reissue_request.old_node = decide_old_node;
    reissue_request.new_node = decide_nodes[decide_replica];
    reissue_request.entry.valid = 1'b1;
    reissue_request.entry.lane = 1'(LANE);
    reissue_request.entry.copies = 3'b001 << decide_replica;
    reissue_request.entry.nodes = decide_nodes;
    reissue_request.entry.attempt = decide_attempt;
    reissue_request.entry.write = 1'b0;
    reissue_request.entry.offset = decide_offset;
    reissue_request.entry.length = decide_length;
    reissue_request.entry.key = decide_key;
    reissue_request.entry.slot = decide_slot;
    reissue_request.entry.generation = decide_generation;
  end

  assign retry_finish = decide_valid && !record.valid && (!decide_read || reissue_grant);
  assign retry_waiting = decide_valid;

  // COMPLETION PORT
  // A completion goes straight to the port register when nothing waits ahead of it. Only lane 0
  // carries read-back data, and only for the configuration packets that arrive this way.
  logic [15:0] completion_head;
  logic        inject_accept;
  logic        incoming_valid;
  logic [15:0] incoming;
  logic        port_load;
  logic        port_bypass;
  logic        completion_push;
  logic        completion_pop;
  logic        port_valid;
  logic [15:0] port_data;

  assign inject_ready = !fetch_valid && order_count == '0 && completion_count == '0 && !port_valid;
  assign inject_accept = inject_valid && inject_ready;
  assign incoming_valid = fetch_completion || inject_accept;
  assign incoming = fetch_completion ? completion_word : inject_data[15:0];
  assign port_load = !cpl_tvalid || cpl_tready;
  assign port_bypass = incoming_valid && completion_count == '0 && port_load;
  assign completion_push = incoming_valid && !port_bypass;
  assign completion_pop = port_load && completion_count != '0;

  fmr_fifo #(
    .WIDTH (16),
    .DEPTH (COMPLETION_DEPTH)
  ) u_completions (
    .clk       (clk),
    .reset     (reset_q),
    .scan_en   (scan_en),
    .push      (completion_push),
    .push_data (incoming),
    .pop       (completion_pop),
    .head      (completion_head),
    .count     (completion_count)
  );

  always_ff @(posedge clk) begin
    if (reset_in) begin
      port_valid <= 1'b0;
    end else if (port_load) begin
      port_valid <= completion_count != '0 || incoming_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_pop) begin
      port_data <= completion_head;
    end else if (port_bypass) begin
      port_data <= incoming;
    end
  end

  assign cpl_tvalid = port_valid && !port_reset;

  if (LANE == 0) begin : g_read_back
    logic [47:0] read_back;

    always_ff @(posedge clk) begin
      if (completion_pop || port_bypass) begin
        read_back <= (port_bypass && inject_accept) ? inject_data[63:16] : 48'd0;
      end
    end

    assign cpl_tdata = {read_back, port_data};
  end else begin : g_no_read_back
    assign cpl_tdata = {48'd0, port_data};
  end

  // GATE CHECKS
  // Whenever a gate's enable is low, the registers behind it would have kept their value. Case equality lets a
  // register without a reset hold an unknown value in a four-state simulation.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!slot_enable[slot]) begin
          assert (state_next[slot] === state[slot]);
          assert (generation_next[slot] === generation[slot]);
          assert (attempt_next[slot] === attempt[slot]);
          assert (pending_next[slot] === pending[slot]);
          assert (unsent_next[slot] === unsent[slot]);
          assert (age_next[slot] === age[slot]);
          assert (remote_error_next[slot] === remote_error[slot]);
        end
      end
      assert (quiet_enable || quiet_count == QUIET_BITS'(QUIET_CYCLES));
      assert (decide_load || !(fetch_valid && fetch_retry));
    end
  end
`endif

  // IDLE
  always_comb begin
    idle = order_count == '0 && !fetch_valid && !decide_valid;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (state[slot] != SLOT_FREE && state[slot] != SLOT_QUARANTINE) begin
        idle = 1'b0;
      end
    end
  end

endmodule
