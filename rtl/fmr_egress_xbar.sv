// Row buffer in age order, one queue per transport stream and the egress port registers.
module fmr_egress_xbar
  import fmr_pkg::*;
(
  input  logic                      row_clk,       // row buffer and row window
  input  logic                      stream_clk,    // stream queues and port registers
  input  logic                      reset_in,
  input  logic                      port_reset,    // synchronized reset, functional mode only
  input  logic                      scan_en,

  // ROWS FROM STEERING
  input  entry_t                    row_entry [2],
  input  logic                      row_reserved,     // steering finished requests that held a row credit
  input  entry_t                    reissue_copy,
  output logic                      reissue_ready,

  // ROOM FOR INGRESS
  input  logic                      issued,
  output logic                      row_credit,
  output logic                      hole,

  // EGRESS PORTS
  output logic [STREAMS-1:0]        egr_tvalid,
  input  logic [STREAMS-1:0]        egr_tready,
  output logic [STREAMS-1:0][127:0] egr_tdata,
  output accept_t                   accepted [STREAMS],

  output logic                      idle
);

  localparam int ROW_POINTER_BITS = $clog2(ROW_DEPTH);
  localparam int QUEUE_POINTER_BITS = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    entry_t second;     // lane 1
    entry_t first;      // lane 0 or a reissued copy
  } row_t;

  logic row_reset_q;
  logic stream_reset_q;

  always_ff @(posedge row_clk) begin
    row_reset_q <= reset_in;
  end

  always_ff @(posedge stream_clk) begin
    stream_reset_q <= reset_in;
  end

  // REISSUE HOLDER
  // A reissued copy waits here for a cycle in which neither lane writes a row. The ingress
  // skips one issue after each accepted reissue, so that cycle comes within six cycles.
  logic   holder_valid;
  entry_t holder;
  logic   lane_row;
  logic   holder_write;

  assign lane_row = row_entry[0].valid || row_entry[1].valid;
  assign holder_write = holder_valid && !lane_row;

  always_ff @(posedge row_clk) begin
    if (row_reset_q) begin
      holder_valid <= 1'b0;
      hole <= 1'b0;
    end else begin
      holder_valid <= reissue_copy.valid || (holder_valid && !holder_write);
      hole <= reissue_copy.valid;
    end
  end

  fmr_gated_register #(
    .WIDTH ($bits(entry_t))
  ) u_holder (
    .clk     (row_clk),
    .enable  (reissue_copy.valid),
    .scan_en (scan_en),
    .d       (reissue_copy),
    .q       (holder)
  );

  // ROW INPUT
  logic row_in_valid;
  row_t row_in;

  assign row_in_valid = lane_row || holder_write;

  always_comb begin
    if (lane_row) begin
      row_in.first = row_entry[0];
      row_in.second = row_entry[1];
    end else begin
      row_in.first = holder;
      row_in.second = '0;
    end
  end

  // ROW BUFFER
  row_t [ROW_DEPTH-1:0]        rows;
  logic [ROW_POINTER_BITS-1:0] row_write_pointer;
  logic [ROW_POINTER_BITS-1:0] row_read_pointer;
  logic [ROW_POINTER_BITS:0]   row_count;
  logic                        rows_empty;
  logic                        window_free;
  logic                        window_load;
  logic                        bypass;
  logic                        row_write;
  logic                        row_pop;

  assign rows_empty = row_count == '0;
  assign bypass = row_in_valid && rows_empty && window_free;
  assign row_write = row_in_valid && !bypass;
  assign row_pop = window_free && !rows_empty;
  assign window_load = window_free && (row_in_valid || !rows_empty);

  // The bypass test depends on the queue writes, which are too late for a gate enable, so a
  // row's gates open on any incoming row at its pointer and the write condition stays behind them.
  logic [ROW_DEPTH-1:0] row_enable;

  for (genvar row = 0; row < ROW_DEPTH; row++) begin : g_row
    logic first_clk;
    logic second_clk;

    assign row_enable[row] = row_in_valid && row_write_pointer == ROW_POINTER_BITS'(row);

    fmr_clock_gate u_first_gate (
      .clk     (row_clk),
      .enable  (row_enable[row]),
      .scan_en (scan_en),
      .gclk    (first_clk)
    );

    fmr_clock_gate u_second_gate (
      .clk     (row_clk),
      .enable  (row_enable[row]),
      .scan_en (scan_en),
      .gclk    (second_clk)
    );

    always_ff @(posedge first_clk) begin
      if (row_write) begin
        rows[row].first <= row_in.first;
      end
    end

    always_ff @(posedge second_clk) begin
      if (row_write) begin
        rows[row].second <= row_in.second;
      end
    end
  end

  always_ff @(posedge row_clk) begin
    if (row_reset_q) begin
      row_write_pointer <= '0;
      row_read_pointer <= '0;
      row_count <= '0;
    end else begin
      row_write_pointer <= row_write_pointer + ROW_POINTER_BITS'(row_write);
      row_read_pointer <= row_read_pointer + ROW_POINTER_BITS'(row_pop);
      row_count <= row_count + (ROW_POINTER_BITS + 1)'(row_write) - (ROW_POINTER_BITS + 1)'(row_pop);
    end
  end

  // ROW CREDITS
  // A credit is taken at issue (one per cycle for both lanes) or at a reissue, and comes back
  // when its row enters the row window or turns out to carry no copy. The buffer can therefore
  // take every row that is on its way, and the lanes never stall inside the pipeline.
  logic [ROW_POINTER_BITS:0] credits;
  logic [ROW_POINTER_BITS:0] credits_next;
  logic                      empty_return;

  assign empty_return = row_reserved && !lane_row;
  assign credits_next = credits
                        - (ROW_POINTER_BITS + 1)'(issued)
                        - (ROW_POINTER_BITS + 1)'(reissue_copy.valid)
                        + (ROW_POINTER_BITS + 1)'(window_load)
                        + (ROW_POINTER_BITS + 1)'(empty_return);

  always_ff @(posedge row_clk) begin
    if (row_reset_q) begin
      credits <= (ROW_POINTER_BITS + 1)'(ROW_DEPTH);
    end else begin
      credits <= credits_next;
    end
  end

  assign row_credit = credits != '0;
  assign reissue_ready = !holder_valid && credits >= (ROW_POINTER_BITS + 1)'(2);

  // From a random start the credits hold nothing until the reset has acted, so the checks wait
  // until reset_in has been seen high. The flag is for simulation only.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge row_clk) begin
    if (reset_in) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !row_reset_q) begin
      assert (credits <= (ROW_POINTER_BITS + 1)'(ROW_DEPTH));
      assert (!(row_write && !row_pop && row_count == (ROW_POINTER_BITS + 1)'(ROW_DEPTH)));
    end
  end
`endif

  // ROW WINDOW
  // The two oldest rows are open at once. A stream takes copies of the younger row only once
  // the older row has none left for it, so each queue still receives copies in age order while
  // one full queue no longer holds back the other three.
  logic [1:0] window_valid;
  row_t       window [2];
  logic [2:0] remaining [2][2];          // row, entry
  logic [2:0] remaining_next [2][2];
  logic [1:0] row_done;
  row_t       incoming;
  logic [2:0] incoming_first;
  logic [2:0] incoming_second;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      row_done[row] = !window_valid[row]
                      || (remaining_next[row][0] == 3'b000 && remaining_next[row][1] == 3'b000);
    end
  end

  assign window_free = row_done[0] || row_done[1];
  assign incoming = rows_empty ? row_in : rows[row_read_pointer];
  assign incoming_first = incoming.first.valid ? incoming.first.copies : 3'b000;
  assign incoming_second = incoming.second.valid ? incoming.second.copies : 3'b000;

  always_ff @(posedge row_clk) begin
    if (row_reset_q) begin
      window_valid <= 2'b00;
    end else if (row_done[0] && row_done[1]) begin
      window_valid <= {1'b0, window_load};
    end else if (row_done[0]) begin
      window_valid <= {window_load, 1'b1};
    end else if (row_done[1]) begin
      window_valid <= {window_load, 1'b1};
    end
  end

  always_ff @(posedge row_clk) begin
    if (row_done[0] && row_done[1]) begin
      window[0] <= incoming;
      remaining[0][0] <= incoming_first;
      remaining[0][1] <= incoming_second;
    end else if (row_done[0]) begin
      window[0] <= window[1];
      remaining[0][0] <= remaining_next[1][0];
      remaining[0][1] <= remaining_next[1][1];
      window[1] <= incoming;
      remaining[1][0] <= incoming_first;
      remaining[1][1] <= incoming_second;
    end else if (row_done[1]) begin
      remaining[0][0] <= remaining_next[0][0];
      remaining[0][1] <= remaining_next[0][1];
      window[1] <= incoming;
      remaining[1][0] <= incoming_first;
      remaining[1][1] <= incoming_second;
    end else begin
      remaining[0][0] <= remaining_next[0][0];
      remaining[0][1] <= remaining_next[0][1];
      remaining[1][0] <= remaining_next[1][0];
      remaining[1][1] <= remaining_next[1][1];
    end
  end

  // QUEUE WRITES
  // Each queue takes up to two copies a cycle from the four open entries in age order, at most
  // one per entry, and stops at the first entry that cannot go in.
  logic [STREAMS-1:0]             write_first;
  logic [STREAMS-1:0]             write_second;
  copy_t                          copy_first [STREAMS];
  copy_t                          copy_second [STREAMS];
  logic [QUEUE_POINTER_BITS:0]    queue_count [STREAMS];

  function automatic copy_t make_copy(input entry_t entry, input logic [2:0] onehot);
    logic [1:0] replica;
    replica = {onehot[2], onehot[1]};
    make_copy.node_high = entry.nodes[replica][5:2];
    make_copy.attempt = entry.attempt;
    make_copy.replica = replica;
    make_copy.write = entry.write;
    make_copy.lane = entry.lane;
    make_copy.offset = entry.offset;
    make_copy.length = entry.length;
    make_copy.key = entry.key;
    make_copy.slot = entry.slot;
    make_copy.generation = entry.generation;
  endfunction

  function automatic logic [2:0] lowest(input logic [2:0] bits);
    lowest[0] = bits[0];
    lowest[1] = bits[1] && !bits[0];
    lowest[2] = bits[2] && !bits[1] && !bits[0];
  endfunction

  always_comb begin
    logic [2:0] cleared [4];
    for (int source = 0; source < 4; source++) begin
      cleared[source] = 3'b000;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic [QUEUE_POINTER_BITS:0] room;
      logic                        blocked;
      logic [1:0]                  writes;
      room = (QUEUE_POINTER_BITS + 1)'(QUEUE_DEPTH) - queue_count[stream];
      blocked = 1'b0;
      writes = 2'd0;
      write_first[stream] = 1'b0;
      write_second[stream] = 1'b0;
      copy_first[stream] = '0;
      copy_second[stream] = '0;
      for (int source = 0; source < 4; source++) begin
        entry_t     entry;
        logic [2:0] targets;
        logic [2:0] first_copy;
        logic       fits;
        entry = (source % 2 == 0) ? window[source / 2].first : window[source / 2].second;
        for (int replica = 0; replica < REPLICAS; replica++) begin
          targets[replica] = window_valid[source / 2] && remaining[source / 2][source % 2][replica]
                             && entry.nodes[replica][1:0] == 2'(stream);
        end
        first_copy = lowest(targets);
        fits = (writes == 2'd0 && room != '0) || (writes == 2'd1 && room >= (QUEUE_POINTER_BITS + 1)'(2));
        if (targets != 3'b000) begin
          if (!blocked && fits) begin
            if (writes == 2'd0) begin
              write_first[stream] = 1'b1;
              copy_first[stream] = make_copy(entry, first_copy);
            end else begin
              write_second[stream] = 1'b1;
              copy_second[stream] = make_copy(entry, first_copy);
            end
            writes = writes + 2'd1;
            cleared[source] = cleared[source] | first_copy;
            if ((targets & ~first_copy) != 3'b000) begin
              blocked = 1'b1;
            end
          end else begin
            blocked = 1'b1;
          end
        end
      end
    end
    for (int source = 0; source < 4; source++) begin
      remaining_next[source / 2][source % 2] = remaining[source / 2][source % 2] & ~cleared[source];
    end
  end

  // STREAM QUEUES AND PORT REGISTERS
  copy_t [STREAMS-1:0][QUEUE_DEPTH-1:0] queues;
  logic [QUEUE_POINTER_BITS-1:0] queue_write_pointer [STREAMS];
  logic [QUEUE_POINTER_BITS-1:0] queue_read_pointer [STREAMS];
  logic [STREAMS-1:0]            queue_pop;
  logic [STREAMS-1:0]            port_load;
  logic [STREAMS-1:0]            port_valid;
  copy_t                         port_copy [STREAMS];

  logic [STREAMS-1:0]            targeted;

  // Any open entry with a copy left for the stream, from registers only.
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      targeted[stream] = 1'b0;
      for (int source = 0; source < 4; source++) begin
        entry_t entry;
        entry = (source % 2 == 0) ? window[source / 2].first : window[source / 2].second;
        for (int replica = 0; replica < REPLICAS; replica++) begin
          if (window_valid[source / 2] && remaining[source / 2][source % 2][replica]
              && entry.nodes[replica][1:0] == 2'(stream)) begin
            targeted[stream] = 1'b1;
          end
        end
      end
    end
  end

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream

    logic [QUEUE_POINTER_BITS-1:0] second_pointer;
    logic [QUEUE_POINTER_BITS-1:0] next_pointer;
    logic [QUEUE_DEPTH-1:0]        queue_enable;

    assign second_pointer = queue_write_pointer[stream] + QUEUE_POINTER_BITS'(write_first[stream]);
    assign next_pointer = queue_write_pointer[stream] + QUEUE_POINTER_BITS'(1);

    // QUEUE ENTRIES
    // The write strobes come late out of the copy selection, so the two entries that a cycle
    // can write open whenever a copy waits for the stream and the queue has room for it, and
    // the strobes stay behind the gate.
    logic first_room;
    logic second_room;

    assign first_room = queue_count[stream] != (QUEUE_POINTER_BITS + 1)'(QUEUE_DEPTH);
    assign second_room = queue_count[stream] < (QUEUE_POINTER_BITS + 1)'(QUEUE_DEPTH - 1);

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      logic entry_clk;

      assign queue_enable[entry] = targeted[stream]
                                   && ((first_room && queue_write_pointer[stream] == QUEUE_POINTER_BITS'(entry))
                                       || (second_room && next_pointer == QUEUE_POINTER_BITS'(entry)));

      fmr_clock_gate u_gate (
        .clk     (stream_clk),
        .enable  (queue_enable[entry]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (write_first[stream] && queue_write_pointer[stream] == QUEUE_POINTER_BITS'(entry)) begin
          queues[stream][entry] <= copy_first[stream];
        end
        if (write_second[stream] && second_pointer == QUEUE_POINTER_BITS'(entry)) begin
          queues[stream][entry] <= copy_second[stream];
        end
      end
    end

    assign port_load[stream] = !egr_tvalid[stream] || egr_tready[stream];
    assign queue_pop[stream] = port_load[stream] && queue_count[stream] != '0;

    always_ff @(posedge stream_clk) begin
      if (stream_reset_q) begin
        queue_write_pointer[stream] <= '0;
        queue_read_pointer[stream] <= '0;
        queue_count[stream] <= '0;
      end else begin
        queue_write_pointer[stream] <= queue_write_pointer[stream]
                                       + QUEUE_POINTER_BITS'(write_first[stream])
                                       + QUEUE_POINTER_BITS'(write_second[stream]);
        queue_read_pointer[stream] <= queue_read_pointer[stream] + QUEUE_POINTER_BITS'(queue_pop[stream]);
        queue_count[stream] <= queue_count[stream]
                               + (QUEUE_POINTER_BITS + 1)'(write_first[stream])
                               + (QUEUE_POINTER_BITS + 1)'(write_second[stream])
                               - (QUEUE_POINTER_BITS + 1)'(queue_pop[stream]);
      end
    end

    // The port register drops its valid with the unit's reset input, one edge ahead of the
    // queue logic, so no copy is offered while the queues are being cleared.
    always_ff @(posedge stream_clk) begin
      if (reset_in) begin
        port_valid[stream] <= 1'b0;
      end else if (port_load[stream]) begin
        port_valid[stream] <= queue_count[stream] != '0;
      end
    end

    fmr_gated_register #(
      .WIDTH ($bits(copy_t))
    ) u_port_copy (
      .clk     (stream_clk),
      .enable  (queue_pop[stream]),
      .scan_en (scan_en),
      .d       (queues[stream][queue_read_pointer[stream]]),
      .q       (port_copy[stream])
    );

    assign egr_tvalid[stream] = port_valid[stream] && !port_reset;
    assign egr_tdata[stream] = {26'd0,
                                port_copy[stream].attempt,
                                port_copy[stream].replica,
                                port_copy[stream].generation,
                                port_copy[stream].slot,
                                port_copy[stream].lane,
                                port_copy[stream].key,
                                3'd0,
                                port_copy[stream].write,
                                port_copy[stream].length,
                                port_copy[stream].offset,
                                port_copy[stream].node_high,
                                2'(stream)};

    // ACCEPTANCE
    logic                        accepted_valid;
    logic [$bits(accept_t)-2:0] accepted_fields;

    always_ff @(posedge stream_clk) begin
      if (stream_reset_q) begin
        accepted_valid <= 1'b0;
      end else begin
        accepted_valid <= egr_tvalid[stream] && egr_tready[stream];
      end
    end

    always_ff @(posedge stream_clk) begin
      accepted_fields <= {port_copy[stream].lane,
                          port_copy[stream].slot,
                          port_copy[stream].replica};
    end

    assign accepted[stream] = {accepted_valid, accepted_fields};

`ifndef SYNTHESIS
    bit stream_reset_seen = 1'b0;

    always_ff @(posedge stream_clk) begin
      if (reset_in) begin
        stream_reset_seen <= 1'b1;
      end
      if (stream_reset_seen) begin
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
          assert (queue_enable[entry] !== 1'b0
                  || (write_first[stream] && queue_write_pointer[stream] == QUEUE_POINTER_BITS'(entry)) !== 1'b1);
          assert (queue_enable[entry] !== 1'b0
                  || (write_second[stream] && second_pointer == QUEUE_POINTER_BITS'(entry)) !== 1'b1);
        end
      end
    end
`endif

  end

  // GATE CHECKS
  // Each check fails only where a write is known to happen while its gate is known to be closed, so that a register
  // without a reset may hold an unknown value in a four-state simulation.
`ifndef SYNTHESIS
  always_ff @(posedge row_clk) begin
    if (reset_seen) begin
      for (int row = 0; row < ROW_DEPTH; row++) begin
        assert (row_enable[row] !== 1'b0 || (row_write && row_write_pointer == ROW_POINTER_BITS'(row)) !== 1'b1);
      end
    end
  end
`endif

  // IDLE
  always_comb begin
    idle = window_valid == 2'b00 && rows_empty && !holder_valid;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (queue_count[stream] != '0 || port_valid[stream]) begin
        idle = 1'b0;
      end
    end
  end

endmodule
