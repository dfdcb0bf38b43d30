// Shared sizes, field layouts and codes of the far-memory address router.
package fmr_pkg;

  // SIZES
  localparam int SLOTS = 128;
  localparam int NODES = 64;
  localparam int STREAMS = 4;
  localparam int REPLICAS = 3;
  localparam int QUEUE_DEPTH = 4;          // copies per egress stream
  localparam int ROW_DEPTH = 8;            // rows between steering and the stream queues
  localparam int COMPLETION_DEPTH = 4;     // completions behind each completion port register
  localparam int QUIET_CYCLES = 2304;      // three epochs of the longest epoch length
  localparam int MINIMUM_EPOCH = 128;
  localparam int MAXIMUM_EPOCH = 768;
  localparam logic [15:0] RESET_EPOCH = 16'd256;

  // A slot is held at least 10 cycles per allocation, so the longest timeout interval of
  // 2,304 cycles holds at most 231 allocations, and an ack returned within it never meets
  // its own generation on a newer owner of the slot.
  typedef logic [7:0] generation_t;

  // OPCODES
  localparam logic [3:0] OPCODE_READ = 4'd0;
  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_CONFIG_WRITE = 4'd2;
  localparam logic [3:0] OPCODE_CONFIG_READ = 4'd3;

  // STATUS CODES
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_RANGE_MISS = 3'd1;
  localparam logic [2:0] STATUS_ADDRESS = 3'd2;
  localparam logic [2:0] STATUS_TIMEOUT = 3'd3;
  localparam logic [2:0] STATUS_OPCODE = 3'd4;
  localparam logic [2:0] STATUS_REMOTE = 3'd5;
  localparam logic [2:0] STATUS_NO_REPLICA = 3'd6;

  // CONFIGURATION TABLES
  localparam logic [3:0] TABLE_BOUNDARY = 4'd0;
  localparam logic [3:0] TABLE_WORD0 = 4'd1;
  localparam logic [3:0] TABLE_WORD1 = 4'd2;
  localparam logic [3:0] TABLE_GROUP = 4'd3;
  localparam logic [3:0] TABLE_HEALTH = 4'd4;
  localparam logic [3:0] TABLE_EPOCH = 4'd5;
  localparam logic [3:0] TABLE_COUNT = 4'd6;

  // SLOT STATES
  typedef enum logic [2:0] {
    SLOT_FREE = 3'd0,
    SLOT_RESERVED = 3'd1,     // allocated at ingress, not yet recorded by steering
    SLOT_ACTIVE = 3'd2,       // copies out, waiting for acks
    SLOT_TIMED_OUT = 3'd3,    // timed out for good, in the completion order
    SLOT_QUEUED = 3'd4,       // complete, in the completion order
    SLOT_EXPIRED = 3'd5,      // timed out, waiting for the context port
    SLOT_RETRY = 3'd6,        // reissue or timeout being decided
    SLOT_QUARANTINE = 3'd7
  } slot_state_t;

  // REQUEST PORT WORD (bits 91:0 of reqN_tdata)
  typedef struct packed {
    logic [7:0]  tag;
    logic [3:0]  opcode;
    logic [15:0] length;
    logic [63:0] address;
  } request_t;

  // PIPELINE PAYLOAD
  typedef struct packed {
    logic [15:0] length;
    logic [3:0]  opcode;
    logic [7:0]  tag;
    logic [6:0]  slot;
    logic [2:0]  status;
  } request_fields_t;

  typedef struct packed {
    logic [47:0]     address;
    request_fields_t fields;
  } request_info_t;

  // PLACEMENT RESULT
  typedef struct packed {
    request_fields_t request;
    generation_t     generation;
    logic [1:0]      replicas;
    logic [2:0][5:0] nodes;
    logic [15:0]     key;
    logic [39:0]     offset;
  } placement_t;

  // TRACKER CONTEXT (two 64-bit register file words)
  typedef struct packed {
    generation_t     generation;
    logic [15:0]     length;
    logic [39:0]     offset;
    logic [15:0]     key;
    logic [2:0][5:0] nodes;
    logic [1:0]      replicas;
    logic [2:0]      status;
    logic [3:0]      opcode;
    logic [7:0]      tag;
  } context_t;

  // The two register file words of a slot. The replica in use lives in the upper word, which
  // a reissue rewrites.
  typedef struct packed {
    generation_t     generation;
    logic [15:0]     key;
    logic [2:0][5:0] nodes;
    logic [1:0]      replicas;
    logic [2:0]      status;
    logic [3:0]      opcode;
    logic [7:0]      tag;
  } context_low_t;

  typedef struct packed {
    logic [1:0]  replica;
    logic [15:0] length;
    logic [39:0] offset;
  } context_high_t;

  // ISSUE RECORD (steering to tracker)
  typedef struct packed {
    logic       valid;
    logic [6:0] slot;
    logic [2:0] status;
    logic [2:0] copies;
    logic [1:0] replica;
  } record_t;

  // CROSSBAR ROW ENTRY (one request or one reissued copy)
  typedef struct packed {
    logic            valid;
    logic            lane;
    logic [2:0]      copies;
    logic [2:0][5:0] nodes;
    logic [1:0]      attempt;
    logic            write;
    logic [39:0]     offset;
    logic [15:0]     length;
    logic [15:0]     key;
    logic [6:0]      slot;
    generation_t     generation;
  } entry_t;

  // STREAM QUEUE ENTRY (node bits 1:0 are the stream number)
  typedef struct packed {
    logic [3:0]  node_high;
    logic [1:0]  attempt;
    logic [1:0]  replica;
    logic        write;
    logic        lane;
    logic [39:0] offset;
    logic [15:0] length;
    logic [15:0] key;
    logic [6:0]  slot;
    generation_t generation;
  } copy_t;

  // ACK (after the lane split)
  typedef struct packed {
    logic       valid;
    logic [6:0] slot;
    generation_t generation;
    logic [1:0] replica;
    logic [1:0] attempt;
    logic       error;
  } ack_t;

  // EGRESS ACCEPTANCE
  typedef struct packed {
    logic       valid;
    logic       lane;
    logic [6:0] slot;
    logic [1:0] replica;
  } accept_t;

  // REISSUE REQUEST (tracker to steering)
  typedef struct packed {
    logic       valid;
    logic       copy;       // low: the read timed out for good, only the old count drops
    logic [5:0] old_node;
    logic [5:0] new_node;
    entry_t     entry;
  } reissue_t;

  // LOAD COUNT EVENT
  typedef struct packed {
    logic       valid;
    logic [5:0] node;
  } node_event_t;

  // CONFIGURATION PACKET
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [15:0] address;
    logic [63:0] data;
    logic [3:0]  opcode;
    logic [7:0]  tag;
  } config_request_t;

endpackage
