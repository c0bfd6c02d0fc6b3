// Direction estimator
//
// For each candidate direction we sum the absolute differences of the pixel pairs that lie one step apart in
// the raw window and share a Quad-Bayer color, and scale the sum so that every direction counts 30 pair terms.
// Which pairs qualify depends only on the phase of the centre site, so each pair slot takes its two pixels
// from the window through a mux on the phase. The direction with the smallest gradient wins, the lowest index
// on a tie.
module rmsc_direction_estimator #(
  parameter int NUM_DIRECTIONS = 4
) (
  input  logic             clk,
  input  logic [24:0][9:0] window,
  input  logic [1:0]       phase_x,
  input  logic [1:0]       phase_y,
  output logic [2:0]       direction
);

  localparam int PIXEL_BITS = rmsc_pkg::PIXEL_BITS;
  localparam int PAIR_SUM_BITS = 14;
  localparam int GRADIENT_BITS = 15;
  localparam int PHASES = 16;

  import rmsc_pkg::step_x;
  import rmsc_pkg::step_y;
  import rmsc_pkg::quad_color;

  // Direction weights
  function automatic int gradient_weight(int index);
    case (index)
      0, 1: return 3;
      2, 3: return 5;
      default: return 10;
    endcase
  endfunction

  function automatic int trailing_zeros(int number);
    int count;
    count = 0;
    while (((number >> count) & 1) == 0) begin
      count++;
    end
    return count;
  endfunction

  function automatic bit in_window(int dx, int dy);
    return dx >= -2 && dx <= 2 && dy >= -2 && dy <= 2;
  endfunction

  // Tap of one pixel of a pair, pairs numbered in raster order of their first pixel
  function automatic int pair_tap(int index, int phase, int pair, bit second);
    int found;
    int result;
    int ex;
    int ey;
    found = 0;
    result = 0;
    for (int dy = -2; dy <= 2; dy++) begin
      for (int dx = -2; dx <= 2; dx++) begin
        ex = dx + step_x(index);
        ey = dy + step_y(index);
        if (in_window(ex, ey) && quad_color(phase, dx, dy) == quad_color(phase, ex, ey)) begin
          if (found == pair) begin
            result = second ? (ey + 2) * 5 + ex + 2 : (dy + 2) * 5 + dx + 2;
          end
          found++;
        end
      end
    end
    return result;
  endfunction

  // The count is the same at every phase
  function automatic int pair_count(int index);
    int found;
    found = 0;
    for (int dy = -2; dy <= 2; dy++) begin
      for (int dx = -2; dx <= 2; dx++) begin
        if (in_window(dx + step_x(index), dy + step_y(index))
            && quad_color(0, dx, dy) == quad_color(0, dx + step_x(index), dy + step_y(index))) begin
          found++;
        end
      end
    end
    return found;
  endfunction

  logic [3:0] phase;

  assign phase = {phase_y, phase_x};

  logic [NUM_DIRECTIONS-1:0][GRADIENT_BITS-1:0] gradient;

  for (genvar d = 0; d < NUM_DIRECTIONS; d++) begin : g_direction
    localparam int PAIRS = pair_count(d);

    logic [PAIRS-1:0][PIXEL_BITS-1:0] first;
    logic [PAIRS-1:0][PIXEL_BITS-1:0] second;

    // Pair operands by phase
    for (genvar j = 0; j < PAIRS; j++) begin : g_pair
      logic [PHASES-1:0][PIXEL_BITS-1:0] first_by_phase;
      logic [PHASES-1:0][PIXEL_BITS-1:0] second_by_phase;

      for (genvar p = 0; p < PHASES; p++) begin : g_phase
        localparam int FIRST_TAP = pair_tap(d, p, j, 1'b0);
        localparam int SECOND_TAP = pair_tap(d, p, j, 1'b1);

        assign first_by_phase[p] = window[FIRST_TAP];
        assign second_by_phase[p] = window[SECOND_TAP];
      end

      assign first[j] = first_by_phase[phase];
      assign second[j] = second_by_phase[phase];
    end

    // Absolute differences
    logic [PAIRS-1:0][PIXEL_BITS-1:0] s1_difference;

    always_ff @(posedge clk) begin
      for (int j = 0; j < PAIRS; j++) begin
        s1_difference[j] <= (first[j] > second[j]) ? first[j] - second[j] : second[j] - first[j];
      end
    end

    // Weighted gradient, less the trailing zeros of an even weight
    localparam int WEIGHT_SHIFT = trailing_zeros(gradient_weight(d));
    localparam int WEIGHT = gradient_weight(d) >> WEIGHT_SHIFT;

    logic [PAIR_SUM_BITS-1:0]            pair_sum;
    logic [GRADIENT_BITS-1:WEIGHT_SHIFT] s2_gradient;

    always_comb begin
      pair_sum = '0;
      for (int j = 0; j < PAIRS; j++) begin
        pair_sum = pair_sum + PAIR_SUM_BITS'(s1_difference[j]);
      end
    end

    always_ff @(posedge clk) begin
      s2_gradient <= (GRADIENT_BITS - WEIGHT_SHIFT)'(pair_sum * WEIGHT);
    end

    assign gradient[d] = GRADIENT_BITS'(s2_gradient) << WEIGHT_SHIFT;
  end

  // lower[d][e] is set where direction d beats the earlier direction e
  logic [NUM_DIRECTIONS-1:0][NUM_DIRECTIONS-1:0] lower;
  logic [NUM_DIRECTIONS-1:0]                     wins;
  logic [2:0]                                    winner;

  always_comb begin
    lower = '0;
    for (int d = 1; d < NUM_DIRECTIONS; d++) begin
      for (int e = 0; e < d; e++) begin
        lower[d][e] = gradient[d] < gradient[e];
      end
    end
  end

  always_comb begin
    for (int d = 0; d < NUM_DIRECTIONS; d++) begin
      wins[d] = 1'b1;
      for (int e = 0; e < NUM_DIRECTIONS; e++) begin
        if (e < d) begin
          wins[d] = wins[d] & lower[d][e];
        end
        if (e > d) begin
          wins[d] = wins[d] & ~lower[e][d];
        end
      end
    end
  end

  // Exactly one direction wins, so the index is an OR of the winners
  always_comb begin
    winner = '0;
    for (int d = 0; d < NUM_DIRECTIONS; d++) begin
      if (wins[d]) begin
        winner = winner | 3'(d);
      end
    end
  end

  logic [2:0] s3_direction;

  always_ff @(posedge clk) begin
    s3_direction <= winner;
  end

  assign direction = s3_direction;

endmodule
