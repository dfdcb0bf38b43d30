// Request lane entry: two-entry buffer, request checks, age-ordered slot issue and the configuration barrier.
module fmr_ingress
  import fmr_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic            clk,
  input  logic            reset_in,
  input  logic            port_reset,       // synchronized reset, functional mode only
  input  logic            scan_en,

  // REQUEST PORT
  input  logic            req_tvalid,
  output logic            req_tready,
  input  logic [127:0]    req_tdata,

  // SLOT AND ROOM
  input  logic            offer_valid,
  input  logic [6:0]      offer_slot,
  input  logic            quiet,
  input  logic [7:0]      free_count,       // free slots of this lane's tracker
  input  logic            row_credit,
  input  logic            hole,

  // OTHER LANE
  input  logic [1:0]      other_waiting,    // requests it still holds after this cycle's issue
  input  logic            other_accept,
  input  logic            other_pop,
  input  logic            other_ready,      // its head issues if the row has room
  output logic [1:0]      waiting,
  output logic            accepted,
  output logic            popped,
  output logic            head_ready,

  // CONFIGURATION
  input  logic            config_arrived,   // lane 0 took a configuration packet at the last edge
  input  logic            config_behind,    // lane 0 holds a second configuration packet
  input  logic            config_done,
  output logic            config_arrival,
  output logic            config_second,
  output config_request_t config_request,
  output logic            older_pending,

  // ISSUE
  output logic            issue,
  output request_info_t   issue_info
);

  logic       reset_q;
  request_t   entries [2];
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       wrote_q;
  logic       tready_q;
  logic       accept;
  logic       pop;

  request_t   head;
  request_t   second;
  request_t   newest;
  logic       head_valid;
  logic       head_config;
  logic       second_config;
  logic       newest_config;
  logic       bad_opcode;
  logic       address_error;
  logic [16:0] page_end;
  logic [2:0] head_status;

  logic [1:0] ahead [2];
  logic [1:0] ahead_new;
  logic [1:0] head_ahead;
  logic       in_order;

  logic       barrier_q;
  logic       barrier_next;
  logic       blocked;
  logic       config_stays;

  // RESET
  always_ff @(posedge clk) begin
    reset_q <= reset_in;
  end

  // REQUEST BUFFER
  assign accept = req_tvalid && req_tready;

  logic [1:0] entry_write;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    assign entry_write[entry] = accept && write_pointer == 1'(entry);

    fmr_gated_register #(
      .WIDTH ($bits(request_t))
    ) u_entry (
      .clk     (clk),
      .enable  (entry_write[entry]),
      .scan_en (scan_en),
      .d       (req_tdata[91:0]),
      .q       (entries[entry])
    );
  end

  // GATE CHECKS
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_in) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen) begin
      for (int entry = 0; entry < 2; entry++) begin
        assert (entry_write[entry] || !(accept && write_pointer == 1'(entry)));
      end
    end
  end
`endif

  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      wrote_q <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      wrote_q <= accept;
    end
  end

  assign head = entries[read_pointer];
  assign second = entries[~read_pointer];
  assign newest = entries[~write_pointer];
  assign head_valid = count != 2'd0;

  // AGE ORDER
  // Each request counts the other lane's requests that are older than it and still wait to
  // issue. On the same edge lane 0 is the older one.
  assign waiting = count - {1'b0, pop};
  assign accepted = accept;
  assign popped = pop;

  always_comb begin
    if (LANE == 0) begin
      ahead_new = other_waiting;
    end else begin
      ahead_new = other_waiting + {1'b0, other_accept};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (accept && write_pointer == 1'(entry)) begin
        ahead[entry] <= ahead_new;
      end else if (other_pop && ahead[entry] != 2'd0) begin
        ahead[entry] <= ahead[entry] - 2'd1;
      end
    end
  end

  assign head_ahead = ahead[read_pointer];

  // Lane 1 may issue beside an older lane 0 head, which goes first in the row.
  always_comb begin
    if (LANE == 0) begin
      in_order = head_ahead == 2'd0;
    end else begin
      in_order = head_ahead == 2'd0 || (head_ahead == 2'd1 && other_ready);
    end
  end

  // REQUEST CHECKS
  function automatic logic is_config(input logic [3:0] opcode);
    return (LANE == 0) && (opcode == OPCODE_CONFIG_WRITE || opcode == OPCODE_CONFIG_READ);
  endfunction

  assign head_config = is_config(head.opcode);
  assign second_config = is_config(second.opcode);
  assign newest_config = is_config(newest.opcode);

  assign bad_opcode = (head.opcode[3:2] != 2'b00) || (LANE == 1 && head.opcode[3:1] == 3'b001);
  assign page_end = {5'd0, head.address[11:0]} + {1'b0, head.length};
  assign address_error = (head.address[63:48] != 16'd0) || (head.length == 16'd0) || (page_end > 17'd4096);

  always_comb begin
    if (bad_opcode) begin
      head_status = STATUS_OPCODE;
    end else if (address_error) begin
      head_status = STATUS_ADDRESS;
    end else begin
      head_status = STATUS_OK;
    end
  end

  // CONFIGURATION BARRIER
  // A configuration packet waits at the head of lane 0, so the age order alone holds back every
  // lane 1 request that is younger than it. Lane 1 requests older than the packet still issue,
  // and the packet waits for them.
  assign blocked = head_config;
  assign older_pending = (LANE == 1) && head_valid && head_ahead == 2'd0;

  assign barrier_next = (LANE == 1) && (config_arrived || (barrier_q && !(config_done && !config_behind)));

  always_ff @(posedge clk) begin
    if (reset_q) begin
      barrier_q <= 1'b0;
    end else begin
      barrier_q <= barrier_next;
    end
  end

  // ISSUE
  assign head_ready = head_valid && !blocked && offer_valid && in_order;
  assign issue = head_ready && row_credit && !hole;
  assign pop = issue || (LANE == 0 && config_done);

  always_comb begin
    issue_info.address = head.address[47:0];
    issue_info.fields.length = head.length;
    issue_info.fields.opcode = head.opcode;
    issue_info.fields.tag = head.tag;
    issue_info.fields.slot = offer_slot;
    issue_info.fields.status = head_status;
  end

  // CONFIGURATION PACKET
  always_comb begin
    config_request.valid = head_valid && head_config;
    config_request.write = head.opcode == OPCODE_CONFIG_WRITE;
    config_request.address = head.length;
    config_request.data = head.address;
    config_request.opcode = head.opcode;
    config_request.tag = head.tag;
  end

  assign config_arrival = wrote_q && newest_config;
  assign config_second = (count == 2'd2) && second_config;

  // READY
  // A packet that arrives at this edge is seen only at the next one, so each lane can take one
  // more request after a configuration packet; that request waits for the packet to complete.
  // Every buffered request holds a claim on a free slot, so the lane stops taking requests as
  // soon as its tracker would be full.
  logic slot_room;

  assign config_stays = (head_valid && head_config && !config_done) || config_second;
  assign slot_room = {1'b0, free_count} - {8'd0, issue} > {7'd0, count_next};

  always_ff @(posedge clk) begin
    if (reset_in) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= !quiet && count_next != 2'd2 && slot_room && !config_stays && !barrier_next;
    end
  end

  // The synchronized reset also masks the port directly, so nothing is taken from the edge at
  // which it asserts.
  assign req_tready = tready_q && !port_reset;

endmodule
