// Shared constants of the Kermesite-PC core.
package kermesite_pkg;

  // SLOT FRAME
  localparam int SLOT_CYCLES = 1024;
  localparam int INPUT_LATENCY = 8;   // slot start to the first FFT input sample, forward and inverse alike

  // FFT PASS TAG
  localparam int TAG_WIDTH = 17;
  localparam int TAG_MONITOR = 16;
  localparam int TAG_INVERSE = 15;
  localparam int TAG_BUFFER = 14;
  localparam int TAG_CHANNEL = 13;
  localparam int TAG_SEGMENT_HI = 12;
  localparam int TAG_SEGMENT_LO = 8;
  localparam int TAG_THRESHOLD_HI = 7;
  localparam int TAG_THRESHOLD_LO = 0;

  // LANE FIFO WORD
  localparam int LANE_WORD_WIDTH = 34;
  localparam int LANE_LOCK_LOST = 33;
  localparam int LANE_MARKER = 32;

endpackage
