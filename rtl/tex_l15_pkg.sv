// Texture L1.5 cache sizes

package tex_l15_pkg;

  // ports and banks
  localparam int NUM_PORTS = 4;
  localparam int NUM_BANKS = 4;

  // miss tracking, set after the first synthesis
  localparam int MISS_ENTRIES = 6;
  localparam int ENTRY_W = 4;
  localparam int TARGETS = 4;

  // return storage a port
  localparam int CREDITS = 9;

  // replay slots a port, one for each entry of a bank
  localparam int REPLAYS = MISS_ENTRIES;

  // bank geometry
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int SET_W = 6;
  localparam int WAY_W = 2;
  localparam int TAG_W = 23;
  localparam int EPOCH_W = 7;

  // request and return words
  localparam int ADDR_W = 32;
  localparam int ID_W = 16;
  localparam int DATA_W = 256;

  // invalidation
  localparam int GRANULE_W = 25;
  localparam int COUNT_W = 16;
  localparam int BLOCKS = 64;
  localparam int BLOCK_W = 6;
  localparam int GROUP_BITS = 7;
  localparam int FILTER_BITS = 21;
  localparam int THRESHOLD_W = 11;

  // hash seeds after reset
  localparam logic [31:0] SEED0_RESET = 32'h9E37_79B9;
  localparam logic [31:0] SEED1_RESET = 32'h7F4A_7C15;
  localparam logic [THRESHOLD_W-1:0] THRESHOLD_RESET = 11'd672;

endpackage
