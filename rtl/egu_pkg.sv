// Nereid-EGU shared definitions

package egu_pkg;

  // Row and key formats
  localparam int TABLE_BITS = 4;
  localparam int ROW_BITS = 24;
  localparam int KEY_BITS = TABLE_BITS + ROW_BITS;
  localparam int BEAT_BITS = 3;
  localparam int BEATS_PER_ROW = 8;
  localparam int DATA_BITS = 128;
  localparam int ELEMENTS_PER_BEAT = 8;

  // Banks and conflict table
  localparam int BANKS = 4;
  localparam int BANK_BITS = 2;
  localparam int SET_BITS = 5;
  localparam int WAY_BITS = 3;
  localparam int WAYS = 8;
  localparam int SLOTS = 16;
  localparam int SLOT_BITS = 4;
  localparam int HASH_BITS = BANK_BITS + SET_BITS;

  // Credits and buffers
  localparam int LINK_CREDITS = 16;
  localparam int BANK_CREDITS = 16;
  localparam int STAGING_ROWS = 32;

  // Conflict table entry states
  typedef enum logic [1:0] {
    ENTRY_FREE = 2'd0,
    ENTRY_MERGING = 2'd1,
    ENTRY_FLIGHT = 2'd2,
    ENTRY_FLIGHT_HELD = 2'd3
  } entry_state_t;

  // Register map (word addresses on the configuration bus)
  localparam int CFG_ADDR_BITS = 8;
  localparam int CFG_DATA_BITS = 32;
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_LOW_WATER = 8'h01;
  localparam logic [7:0] REG_LEARNING_RATE = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_MARKERS_DONE = 8'h04;
  localparam logic [7:0] REG_READ_ERRORS = 8'h05;
  localparam logic [7:0] REG_WRITE_ERRORS = 8'h06;
  localparam logic [7:0] REG_RELEASE_ERRORS0 = 8'h08;
  localparam logic [7:0] REG_TABLE_BASE = 8'h10;
  localparam logic [4:0] LOW_WATER_DEFAULT = 5'd4;

  // Register ring transfer
  localparam int RING_BITS = 46;
  localparam int RING_DATA_LSB = 0;
  localparam int RING_ADDR_LSB = 32;
  localparam int RING_HOPS_LSB = 40;
  localparam int RING_WRITE_BIT = 43;
  localparam int RING_RESPONSE_BIT = 44;
  localparam int RING_ERROR_BIT = 45;
  localparam int RING_CREDITS = 2;

  // Bank and set selection: a GF(2) fold of the key into seven bits
  function automatic logic [HASH_BITS-1:0] key_hash(input logic [KEY_BITS-1:0] key);
    logic [HASH_BITS-1:0] folded;
    folded = key[6:0] ^ key[13:7] ^ key[20:14] ^ key[27:21];
    return folded;
  endfunction

  function automatic logic [BANK_BITS-1:0] key_bank(input logic [KEY_BITS-1:0] key);
    logic [HASH_BITS-1:0] folded;
    folded = key_hash(key);
    return folded[BANK_BITS-1:0];
  endfunction

  function automatic logic [SET_BITS-1:0] key_set(input logic [KEY_BITS-1:0] key);
    logic [HASH_BITS-1:0] folded;
    folded = key_hash(key);
    return folded[HASH_BITS-1:BANK_BITS];
  endfunction

endpackage
