// Lislethread-RBS parameters
package rbs_pkg;

  // record length and its multiples
  localparam int RECORD_SAMPLES = 32;
  localparam int STEPS_PER_HALF = 32;
  localparam int BLOCKS_PER_HALF = 32;

  // lanes and slices
  localparam int SLICES = 4;
  localparam int LANES_PER_SLICE = 8;
  localparam int LANES = SLICES * LANES_PER_SLICE;
  localparam int LANE_WIDTH = 32;
  localparam int KEPT_WORDS = 8;

  // trace beats
  localparam int BEAT_RECORDS = 16;
  localparam int BEAT_WIDTH = BEAT_RECORDS * RECORD_SAMPLES;
  localparam int ID_WIDTH = 13;
  localparam int TRACE_ADDR_WIDTH = 28;

  // register bus
  localparam int REG_ADDR_WIDTH = 16;
  localparam int REG_DATA_WIDTH = 32;

  // scan chains at every level
  localparam int SCAN_CHAINS = 16;

endpackage
