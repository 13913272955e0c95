package npml_pkg;

  // sizing
  // engine count of the build, 8 unless NPML_ENGINES is defined
`ifdef NPML_ENGINES
  localparam int ENGINES = `NPML_ENGINES;
`else
  localparam int ENGINES = 8;
`endif

  localparam int LANE_ENGINES = 8 * ENGINES;
  localparam int PAYLOAD = 2304 / (LANE_ENGINES - 48);
  localparam int WORDS = PAYLOAD / 48;
  localparam int BLOCK = PAYLOAD + 48;
  localparam int PERIOD = 8 * ENGINES * WORDS;
  localparam int LATENCY = BLOCK + 56;
  localparam int TAP_DELAY = LATENCY + 20;

  // memory layout
  localparam int WINDOW_ROWS = 6 * WORDS + 6;
  localparam int SURVIVOR_ROWS = 6 * WORDS + 3;
  localparam int WINDOW_BASE = 3 * WORDS + 3;
  localparam int SURVIVOR_BASE = 3 * WORDS + 2;
  localparam bit SWAP_ODD = (WORDS % 2) == 0;

  // widths
  localparam int SAMPLE_BITS = 8;
  localparam int WORD_SAMPLES = 48;
  localparam int SLOT_BITS = 8;
  localparam int TAP_BITS = 10;
  localparam int CONST_BITS = 9;
  localparam int TAP_SET_BITS = 2 * TAP_BITS + 3 * CONST_BITS;
  localparam int ENGINE_BITS = 4;
  localparam int ADDR_BITS = 7;
  localparam int ROW_BITS = 64;

  // tap set fields
  localparam int TAP_P1_LSB = 0;
  localparam int TAP_P2_LSB = 10;
  localparam int TAP_C1_LSB = 20;
  localparam int TAP_C2_LSB = 29;
  localparam int TAP_C3_LSB = 38;

  // chains
  localparam int TILE_CHAINS = 8;
  localparam int LANE_CHAINS = 9;

endpackage
