`timescale 1ns/1ps
package fmr_tb_pkg;

  // STATUS CODES
  localparam int STATUS_OK = 0;
  localparam int STATUS_RANGE_MISS = 1;
  localparam int STATUS_ADDRESS_ERROR = 2;
  localparam int STATUS_TIMEOUT = 3;
  localparam int STATUS_BAD_OPCODE = 4;
  localparam int STATUS_REMOTE_ERROR = 5;
  localparam int STATUS_NO_HEALTHY = 6;

  // OPCODES
  localparam int OPCODE_READ = 0;
  localparam int OPCODE_WRITE = 1;
  localparam int OPCODE_CONFIG_WRITE = 2;
  localparam int OPCODE_CONFIG_READ = 3;

  // SIZES
  localparam int RANGE_ENTRIES = 16;        // the default of fmr
  localparam int DESCRIPTOR_ENTRIES = 32;
  localparam int GROUP_ENTRIES = 256;
  localparam int NODES = 64;
  localparam int SLOTS = 128;
  localparam int DEFAULT_EPOCH = 256;
  localparam int MINIMUM_EPOCH = 128;
  localparam int MAXIMUM_EPOCH = 768;

  // CASE RECORDS
  localparam int KIND_END = 0;
  localparam int KIND_PHASE = 1;
  localparam int KIND_REQUEST = 2;
  localparam int KIND_CONFIG = 3;

  // Stimulus item for a request lane
  typedef struct {
    logic [127:0] data;
    int record;                             // case record, or -1
    bit pair;                               // presented with the next item of the other lane
  } request_item_t;

  // Ack waiting for its time on a stream
  typedef struct {
    longint due;
    logic [63:0] data;
  } ack_item_t;

  // Count change whose cycle is known only within an interval
  typedef struct {
    int node;
    int delta;
    longint earliest;
    longint latest;                         // -1 while unknown
    int owner;                              // request whose completion closes the interval
  } count_event_t;

  function automatic logic [127:0] request_data(int opcode, logic [63:0] address, int length, int tag);
    logic [127:0] data;
    data = '0;
    data[63:0] = address;
    data[79:64] = length[15:0];
    data[83:80] = opcode[3:0];
    data[91:84] = tag[7:0];
    return data;
  endfunction

  function automatic logic [63:0] ack_data(int lane, int slot, int generation, int replica, int attempt,
                                           int status);
    logic [63:0] data;
    data = '0;
    data[0] = lane[0];
    data[7:1] = slot[6:0];
    data[15:8] = generation[7:0];
    data[17:16] = replica[1:0];
    data[19:18] = attempt[1:0];
    data[23:20] = status[3:0];
    return data;
  endfunction

endpackage
