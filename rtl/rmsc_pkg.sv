// Shared sizes and latencies
package rmsc_pkg;

  localparam int PIXEL_BITS = 10;
  localparam int DIFF_BITS = 9;
  localparam int CHROMA_BITS = PIXEL_BITS + DIFF_BITS;
  localparam int WINDOW_TAPS = 25;
  localparam int MAX_DIRECTIONS = 6;

  // Input pixel (x, r + 4) to output pixel (x, r), frozen at RTL freeze
  localparam int PIPELINE_DELAY = 28;

  // Raw window in to {value, difference} out
  localparam int ESTIMATE_LATENCY = 7;

  // Raw window in to the selected direction
  localparam int DIRECTION_LATENCY = 3;

  // Chroma window in to output value
  localparam int BLEND_LATENCY = 6;

  localparam int SRAM_WORDS = 2048;
  localparam int SRAM_ADDRESS_BITS = 11;
  localparam int SRAM_BITS = 39;

  localparam int CURVE_ENTRIES = 16;
  localparam int CURVE_BITS = 5;

endpackage
