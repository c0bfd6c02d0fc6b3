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

  // Configuration reset values
  localparam logic [10:0] WIDTH_RESET = 11'd1024;
  localparam logic [10:0] HEIGHT_RESET = 11'd1530;
  localparam logic BLEND_ENABLE_RESET = 1'b1;
  localparam logic [2:0] BLEND_SHIFT_RESET = 3'd3;
  localparam logic [15:0][4:0] CURVE_RESET = {
    5'd16, 5'd16, 5'd16, 5'd16, 5'd14, 5'd12, 5'd10, 5'd8,
    5'd6, 5'd4, 5'd3, 5'd2, 5'd1, 5'd0, 5'd0, 5'd0
  };

  // Direction steps
  function automatic int step_x(int index);
    case (index)
      0: return 1;
      1: return 0;
      2, 3: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic int step_y(int index);
    case (index)
      0: return 0;
      1, 2, 4: return 1;
      default: return -1;
    endcase
  endfunction

  // Color code R = 0, G = 1, B = 2 at an offset, for phase = 4 * (r mod 4) + (x mod 4)
  function automatic int quad_color(int phase, int dx, int dy);
    return ((((phase % 4) + dx) & 3) >> 1) + ((((phase / 4) + dy) & 3) >> 1);
  endfunction

endpackage
