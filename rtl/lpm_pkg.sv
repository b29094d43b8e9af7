package lpm_pkg;

  // sizing
  parameter int WRITER_LANES = 16;
  parameter int BANKS = 16;
  parameter int LEVEL_BANKS = 8;
  parameter int BANK_ADDR_BITS = 11;
  parameter int BLOCKS = 64;
  parameter int BLOCK_BITS = 6;
  parameter int SCAN_CHAINS = 16;

  // key and index widths
  parameter int KEY_BITS = 22;
  parameter int FIRST_INDEX_BITS = 14;
  parameter int SECOND_INDEX_BITS = 14;

  // entry word
  parameter int DATA_BITS = 32;
  parameter int CHECK_BITS = 7;
  parameter int WORD_BITS = 39;

  typedef enum logic [1:0] {
    KIND_EMPTY = 2'b00,
    KIND_ROUTE = 2'b01,
    KIND_POINTER = 2'b10
  } entry_kind_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [4:0] length;
    logic [8:0] epoch;
    logic [15:0] value;
  } entry_t;

  // command word
  typedef enum logic [2:0] {
    OP_INSERT = 3'd0,
    OP_DELETE = 3'd1,
    OP_DELETE_LAST = 3'd2,
    OP_REPAIR = 3'd3
  } opcode_t;

  typedef struct packed {
    logic [2:0] opcode;
    logic [7:0] tag;
    logic [21:0] prefix;
    logic [4:0] length;
    logic [15:0] next_hop;
    logic [4:0] replacement_length;
    logic replacement_valid;
    logic [3:0] reserved;
  } command_t;

  // completion word
  typedef enum logic [3:0] {
    STATUS_OK = 4'd0,
    STATUS_BAD_COMMAND = 4'd1,
    STATUS_BAD_REPLACEMENT = 4'd2,
    STATUS_NOT_FOUND = 4'd3,
    STATUS_TABLE_FULL = 4'd4,
    STATUS_UNCORRECTABLE = 4'd5,
    STATUS_PARTIAL = 4'd6
  } status_t;

  typedef struct packed {
    logic [7:0] tag;
    logic [3:0] status;
    logic [3:0] reserved;
  } completion_t;

  // after reset the lanes clear every bank word
  parameter int CLEAR_CYCLES = (1 << BANK_ADDR_BITS) * BANKS / WRITER_LANES;

  // a freed block waits this long before reuse
  parameter int QUARANTINE_CYCLES = 16;

endpackage
