// Sizes, field layouts and codes shared by the parser cluster.
package prs_pkg;

  // SIZES
  localparam int EXTRACTIONS_PER_STATE = 5;
  localparam int WINDOW_BYTES = 64;
  localparam int WINDOW_BITS = 8 * WINDOW_BYTES;
  localparam int SLOTS = 48;
  localparam int SLOT_BITS = 16;
  localparam int VECTOR_BITS = SLOTS * SLOT_BITS;
  localparam int BEAT_BITS = VECTOR_BITS / 2;
  localparam int PARTITIONS = 6;
  localparam int PASS_BITS = 544;
  localparam int MAX_STATES = 16;
  localparam int MAX_STACK = 8;

  // SCAN CHAINS
  localparam int PARTITION_SCAN_CHAINS = 24;
  localparam int TOP_CORE_SCAN_CHAINS = 17;
  localparam int TOP_BUS_SCAN_CHAINS = 3;
  localparam int CLUSTER_SCAN_CHAINS = PARTITIONS * PARTITION_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_BUS_SCAN_CHAINS;

  // TABLE WORDS
  localparam int TRANSITION_BITS = 128;
  localparam int ACTION_BITS = 64;
  localparam int ENTRY_BITS = TRANSITION_BITS + ACTION_BITS;
  localparam int NEXT_BITS = 11;
  localparam int KEYS = 3;
  localparam int COMMAND_BITS = 12;

  localparam logic [1:0] OP_GOTO = 2'd0;
  localparam logic [1:0] OP_CONTINUE = 2'd1;
  localparam logic [1:0] OP_END = 2'd2;

  // PARSE STATUS
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_WINDOW = 4'd1;
  localparam logic [3:0] STATUS_STACK = 4'd2;
  localparam logic [3:0] STATUS_LIMIT = 4'd3;
  localparam logic [3:0] STATUS_TABLE = 4'd4;

  // CONFIGURATION
  localparam logic [3:0] OPCODE_TABLE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_TABLE_READ = 4'd2;
  localparam logic [3:0] OPCODE_REGISTER_WRITE = 4'd3;
  localparam logic [3:0] OPCODE_REGISTER_READ = 4'd4;
  localparam logic [3:0] OPCODE_BIST_START = 4'd5;

  localparam logic [3:0] REPLY_OK = 4'd0;
  localparam logic [3:0] REPLY_OPCODE = 4'd1;
  localparam logic [3:0] REPLY_PARTITION = 4'd2;
  localparam logic [3:0] REPLY_LENGTH = 4'd3;
  localparam logic [3:0] REPLY_BUSY = 4'd4;
  localparam logic [3:0] REPLY_REGISTER = 4'd5;

  localparam logic [7:0] REGISTER_CONTROL = 8'h00;
  localparam logic [7:0] REGISTER_START = 8'h01;
  localparam logic [7:0] REGISTER_BIST = 8'h02;
  localparam logic [7:0] REGISTER_IDLE = 8'h03;

  // PARTITION
  localparam int CONTEXTS = 2;
  localparam int BANKS = 2;
  localparam int TABLE_ADDRESS_BITS = 8;
  localparam int BYTE_INDEX_BITS = 6;
  localparam int SLOT_INDEX_BITS = 6;
  localparam int STACK_INDEX_BITS = 3;
  localparam int STATE_COUNT_BITS = 4;
  localparam int LENGTH_BITS = 7;
  localparam int WINDOW_SELECT_COPIES = 8;

  localparam logic [1:0] OP_RESERVED = 2'd3;

  // TABLE WORD LAYOUT
  typedef struct packed {
    logic [1:0]                    op;
    logic                          bank;
    logic [TABLE_ADDRESS_BITS-1:0] address;
  } next_t;

  typedef struct packed {
    next_t                         next;
    logic [SLOT_BITS-1:0]          value;
  } key_t;

  // Transition word, bits 127:32
  typedef struct packed {
    logic [KEYS-1:0]               key_valid;
    key_t [KEYS-1:0]               key;
    next_t                         default_next;
    logic                          stack_copy;
  } branch_t;

  // Transition word, bits 31:0
  typedef struct packed {
    logic [1:0]                    length_scale;
    logic                          length_high;
    logic [BYTE_INDEX_BITS-1:0]    length_value;
    logic                          length_from_field;
    logic [SLOT_BITS-1:0]          lookup_mask;
    logic [BYTE_INDEX_BITS-1:0]    lookup_offset;
  } lookup_t;

  typedef struct packed {
    branch_t                       branch;
    lookup_t                       lookup;
  } transition_t;

  typedef struct packed {
    logic [SLOT_INDEX_BITS-1:0]    slot;
    logic [BYTE_INDEX_BITS-1:0]    offset;
  } command_t;

endpackage
