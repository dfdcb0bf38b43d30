// Ack port registers and the split of the four ack streams between the two trackers.
module fmr_ack_route
  import fmr_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_in,
  input  logic                      port_reset,    // synchronized reset, functional mode only

  // ACK PORTS
  input  logic [STREAMS-1:0]        ack_tvalid,
  output logic [STREAMS-1:0]        ack_tready,
  input  logic [STREAMS-1:0][63:0]  ack_tdata,

  // TO TRACKERS
  output ack_t                      lane0_acks [STREAMS],
  output ack_t                      lane1_acks [STREAMS]
);

  logic                     reset_q;
  logic                     ready_q;
  logic [STREAMS-1:0]       port_valid;
  logic [STREAMS-1:0][23:0] port_data;

  always_ff @(posedge clk) begin
    reset_q <= reset_in;
  end

  // PORT REGISTERS
  // Acks are taken whenever the block is out of reset; the trackers drop what they cannot use.
  always_ff @(posedge clk) begin
    if (reset_in) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign ack_tready = {STREAMS{ready_q && !port_reset}};

  always_ff @(posedge clk) begin
    if (reset_q) begin
      port_valid <= '0;
    end else begin
      port_valid <= ack_tvalid & ack_tready;
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      port_data[stream] <= ack_tdata[stream][23:0];
    end
  end

  // LANE SPLIT
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic [$bits(ack_t)-2:0] fields;
      fields = {port_data[stream][7:1],
                port_data[stream][15:8],
                port_data[stream][17:16],
                port_data[stream][19:18],
                port_data[stream][23:20] != 4'd0};
      lane0_acks[stream] = {port_valid[stream] && !port_data[stream][0], fields};
      lane1_acks[stream] = {port_valid[stream] && port_data[stream][0], fields};
    end
  end

endmodule
