// Remosaic interpolator
//
// For every direction we form two weighted sums over the raw window, one over the pixels of the Bayer color
// that the site needs and one over the green pixels. The tap weights are powers of two, so each sum is an
// adder tree of shifted pixels, and the phase picks which tap feeds each input of the tree. The tree ends in
// three partial sums that are added over the next two stages. When the chosen direction arrives, its two sums
// are multiplied by the reciprocal of their weight total, which gives the value and, after a subtraction, its
// difference to green.
module rmsc_interpolator #(
  parameter int NUM_DIRECTIONS = 4
) (
  input  logic              clk,
  input  logic [24:0][9:0]  window,
  input  logic [1:0]        phase_x,
  input  logic [1:0]        phase_y,
  input  logic [2:0]        direction,
  output logic [9:0]        value,
  output logic signed [8:0] difference
);

  localparam int PIXEL_BITS = rmsc_pkg::PIXEL_BITS;
  localparam int DIFF_BITS = rmsc_pkg::DIFF_BITS;
  localparam int TERM_BITS = PIXEL_BITS + 4;
  localparam int SUM_BITS = 17;
  localparam int RECIPROCAL_BITS = 20;
  localparam int FRACTION_BITS = 20;
  localparam int SELECT_ENTRIES = 8;
  localparam int PHASES = 16;
  localparam int TAPS = 25;
  localparam int CENTER_TAP = 12;

  localparam int ROLE_COLOR = 0;
  localparam int ROLE_GREEN = 1;
  localparam int GREEN = 1;

  import rmsc_pkg::step_x;
  import rmsc_pkg::step_y;
  import rmsc_pkg::quad_color;

  // Bayer color code of a site
  function automatic int bayer_color(int phase);
    return ((phase % 4) & 1) + ((phase / 4) & 1);
  endfunction

  // At a G site the color path also estimates green, which makes its difference zero
  function automatic int target_color(int role, int phase);
    return (role == ROLE_GREEN) ? GREEN : bayer_color(phase);
  endfunction

  function automatic int magnitude(int number);
    return (number < 0) ? -number : number;
  endfunction

  function automatic int along_weight(int along);
    return (along <= 2) ? 4 : (along <= 4) ? 2 : 1;
  endfunction

  function automatic int across_weight(int across);
    case (across)
      0: return 4;
      1: return 2;
      2: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int tap_weight(int index, int tap);
    int dx;
    int dy;
    dx = tap % 5 - 2;
    dy = tap / 5 - 2;
    return along_weight(magnitude(dx * step_x(index) + dy * step_y(index)))
           * across_weight(magnitude(dx * step_y(index) - dy * step_x(index)));
  endfunction

  // A tap of zero weight counts once, which only phases without any weighted tap of the color use
  function automatic int tap_shift(int index, int tap);
    int shift;
    shift = 0;
    while ((2 ** (shift + 1)) <= tap_weight(index, tap)) begin
      shift++;
    end
    return shift;
  endfunction

  function automatic int weighted_total(int index, int role, int phase);
    int total;
    total = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (quad_color(phase, tap % 5 - 2, tap / 5 - 2) == target_color(role, phase)) begin
        total += tap_weight(index, tap);
      end
    end
    return total;
  endfunction

  // A centre of the target color is included alone, with its weight of 16, so the multiply returns it exactly
  function automatic bit included(int index, int role, int phase, int tap);
    bit result;
    if (quad_color(phase, 0, 0) == target_color(role, phase)) begin
      result = tap == CENTER_TAP;
    end else if (quad_color(phase, tap % 5 - 2, tap / 5 - 2) != target_color(role, phase)) begin
      result = 1'b0;
    end else if (tap_weight(index, tap) > 0) begin
      result = 1'b1;
    end else begin
      result = weighted_total(index, role, phase) == 0;
    end
    return result;
  endfunction

  // Included taps are taken in raster order into numbered slots
  function automatic int slot_count(int index, int role);
    int most;
    int found;
    most = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      found = 0;
      for (int tap = 0; tap < TAPS; tap++) begin
        if (included(index, role, phase, tap)) begin
          found++;
        end
      end
      if (found > most) begin
        most = found;
      end
    end
    return most;
  endfunction

  // Tap of a slot, or -1 where the phase has fewer taps
  function automatic int slot_tap(int index, int role, int phase, int slot);
    int found;
    int result;
    found = 0;
    result = -1;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (included(index, role, phase, tap)) begin
        if (found == slot) begin
          result = tap;
        end
        found++;
      end
    end
    return result;
  endfunction

  // Live bits of the three partial sums, of the first two added and of the full sum, from the lowest tap shift
  // up to the width of the largest sum. The others are always zero, and synthesis keeps every register, so
  // they are not stored.
  localparam int PARTS = 3;
  localparam int PAIR = 3;
  localparam int FULL = 4;

  typedef struct packed {
    logic [4:0] low;
    logic [4:0] top;
  } live_bits_t;

  typedef live_bits_t [4:0] sum_bits_t;

  function automatic sum_bits_t sum_bits(int index, int role);
    sum_bits_t result;
    int slots;
    int found;
    int part;
    int shift;
    int lowest [5];
    int largest [5];
    int total [5];
    slots = slot_count(index, role);
    lowest = '{SUM_BITS, SUM_BITS, SUM_BITS, SUM_BITS, SUM_BITS};
    largest = '{0, 0, 0, 0, 0};
    for (int phase = 0; phase < PHASES; phase++) begin
      found = 0;
      total = '{0, 0, 0, 0, 0};
      for (int tap = 0; tap < TAPS; tap++) begin
        if (included(index, role, phase, tap)) begin
          part = PARTS * found / slots;
          shift = tap_shift(index, tap);
          total[part] += ((2 ** PIXEL_BITS) - 1) * (2 ** shift);
          total[FULL] += ((2 ** PIXEL_BITS) - 1) * (2 ** shift);
          lowest[part] = (shift < lowest[part]) ? shift : lowest[part];
          lowest[FULL] = (shift < lowest[FULL]) ? shift : lowest[FULL];
          if (part < 2) begin
            total[PAIR] += ((2 ** PIXEL_BITS) - 1) * (2 ** shift);
            lowest[PAIR] = (shift < lowest[PAIR]) ? shift : lowest[PAIR];
          end
          found++;
        end
      end
      for (int k = 0; k < 5; k++) begin
        largest[k] = (total[k] > largest[k]) ? total[k] : largest[k];
      end
    end
    for (int k = 0; k < 5; k++) begin
      result[k].low = 5'(lowest[k]);
      result[k].top = '0;
      while ((2 ** result[k].top) <= largest[k]) begin
        result[k].top++;
      end
    end
    return result;
  endfunction

  function automatic logic [RECIPROCAL_BITS-1:0] reciprocal(int index, int role, int phase);
    int total;
    total = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (included(index, role, phase, tap)) begin
        total += 2 ** tap_shift(index, tap);
      end
    end
    return RECIPROCAL_BITS'(((2 ** FRACTION_BITS) + total - 1) / total);
  endfunction

  logic [3:0] phase;

  assign phase = {phase_y, phase_x};

  // Full sums of every direction
  logic [NUM_DIRECTIONS-1:0][SUM_BITS-1:0] color_sum;
  logic [NUM_DIRECTIONS-1:0][SUM_BITS-1:0] green_sum;

  for (genvar d = 0; d < NUM_DIRECTIONS; d++) begin : g_direction
    localparam int COLOR_SLOTS = slot_count(d, ROLE_COLOR);
    localparam int GREEN_SLOTS = slot_count(d, ROLE_GREEN);
    localparam sum_bits_t COLOR_BITS = sum_bits(d, ROLE_COLOR);
    localparam sum_bits_t GREEN_BITS = sum_bits(d, ROLE_GREEN);

    logic [COLOR_SLOTS-1:0][TERM_BITS-1:0] color_term;
    logic [GREEN_SLOTS-1:0][TERM_BITS-1:0] green_term;

    for (genvar k = 0; k < COLOR_SLOTS; k++) begin : g_color_slot
      logic [PHASES-1:0][TERM_BITS-1:0] term_by_phase;

      for (genvar p = 0; p < PHASES; p++) begin : g_phase
        localparam int TAP = slot_tap(d, ROLE_COLOR, p, k);

        if (TAP < 0) begin : g_empty
          assign term_by_phase[p] = '0;
        end else begin : g_tap
          localparam int SHIFT = tap_shift(d, TAP);

          assign term_by_phase[p] = TERM_BITS'(window[TAP]) << SHIFT;
        end
      end

      assign color_term[k] = term_by_phase[phase];
    end

    for (genvar k = 0; k < GREEN_SLOTS; k++) begin : g_green_slot
      logic [PHASES-1:0][TERM_BITS-1:0] term_by_phase;

      for (genvar p = 0; p < PHASES; p++) begin : g_phase
        localparam int TAP = slot_tap(d, ROLE_GREEN, p, k);

        if (TAP < 0) begin : g_empty
          assign term_by_phase[p] = '0;
        end else begin : g_tap
          localparam int SHIFT = tap_shift(d, TAP);

          assign term_by_phase[p] = TERM_BITS'(window[TAP]) << SHIFT;
        end
      end

      assign green_term[k] = term_by_phase[phase];
    end

    // Partial sums
    logic [PARTS-1:0][SUM_BITS-1:0] color_part;
    logic [PARTS-1:0][SUM_BITS-1:0] green_part;

    always_comb begin
      color_part = '0;
      green_part = '0;
      for (int k = 0; k < COLOR_SLOTS; k++) begin
        color_part[PARTS * k / COLOR_SLOTS] = color_part[PARTS * k / COLOR_SLOTS] + SUM_BITS'(color_term[k]);
      end
      for (int k = 0; k < GREEN_SLOTS; k++) begin
        green_part[PARTS * k / GREEN_SLOTS] = green_part[PARTS * k / GREEN_SLOTS] + SUM_BITS'(green_term[k]);
      end
    end

    logic [COLOR_BITS[0].top-1:COLOR_BITS[0].low] s1_color_first;
    logic [COLOR_BITS[1].top-1:COLOR_BITS[1].low] s1_color_second;
    logic [COLOR_BITS[2].top-1:COLOR_BITS[2].low] s1_color_third;
    logic [GREEN_BITS[0].top-1:GREEN_BITS[0].low] s1_green_first;
    logic [GREEN_BITS[1].top-1:GREEN_BITS[1].low] s1_green_second;
    logic [GREEN_BITS[2].top-1:GREEN_BITS[2].low] s1_green_third;

    always_ff @(posedge clk) begin
      s1_color_first <= color_part[0][COLOR_BITS[0].top-1:COLOR_BITS[0].low];
      s1_color_second <= color_part[1][COLOR_BITS[1].top-1:COLOR_BITS[1].low];
      s1_color_third <= color_part[2][COLOR_BITS[2].top-1:COLOR_BITS[2].low];
      s1_green_first <= green_part[0][GREEN_BITS[0].top-1:GREEN_BITS[0].low];
      s1_green_second <= green_part[1][GREEN_BITS[1].top-1:GREEN_BITS[1].low];
      s1_green_third <= green_part[2][GREEN_BITS[2].top-1:GREEN_BITS[2].low];
    end

    // First two parts
    logic [SUM_BITS-1:0]                                color_pair;
    logic [SUM_BITS-1:0]                                green_pair;
    logic [COLOR_BITS[PAIR].top-1:COLOR_BITS[PAIR].low] s2_color_pair;
    logic [GREEN_BITS[PAIR].top-1:GREEN_BITS[PAIR].low] s2_green_pair;
    logic [COLOR_BITS[2].top-1:COLOR_BITS[2].low]       s2_color_third;
    logic [GREEN_BITS[2].top-1:GREEN_BITS[2].low]       s2_green_third;

    assign color_pair = (SUM_BITS'(s1_color_first) << COLOR_BITS[0].low)
                        + (SUM_BITS'(s1_color_second) << COLOR_BITS[1].low);
    assign green_pair = (SUM_BITS'(s1_green_first) << GREEN_BITS[0].low)
                        + (SUM_BITS'(s1_green_second) << GREEN_BITS[1].low);

    always_ff @(posedge clk) begin
      s2_color_pair <= color_pair[COLOR_BITS[PAIR].top-1:COLOR_BITS[PAIR].low];
      s2_green_pair <= green_pair[GREEN_BITS[PAIR].top-1:GREEN_BITS[PAIR].low];
      s2_color_third <= s1_color_third;
      s2_green_third <= s1_green_third;
    end

    // Full sums
    logic [SUM_BITS-1:0]                                color_full;
    logic [SUM_BITS-1:0]                                green_full;
    logic [COLOR_BITS[FULL].top-1:COLOR_BITS[FULL].low] s3_color_sum;
    logic [GREEN_BITS[FULL].top-1:GREEN_BITS[FULL].low] s3_green_sum;

    assign color_full = (SUM_BITS'(s2_color_pair) << COLOR_BITS[PAIR].low)
                        + (SUM_BITS'(s2_color_third) << COLOR_BITS[2].low);
    assign green_full = (SUM_BITS'(s2_green_pair) << GREEN_BITS[PAIR].low)
                        + (SUM_BITS'(s2_green_third) << GREEN_BITS[2].low);

    always_ff @(posedge clk) begin
      s3_color_sum <= color_full[COLOR_BITS[FULL].top-1:COLOR_BITS[FULL].low];
      s3_green_sum <= green_full[GREEN_BITS[FULL].top-1:GREEN_BITS[FULL].low];
    end

    assign color_sum[d] = SUM_BITS'(s3_color_sum) << COLOR_BITS[FULL].low;
    assign green_sum[d] = SUM_BITS'(s3_green_sum) << GREEN_BITS[FULL].low;
  end

  logic [3:0] s1_phase;
  logic [3:0] s2_phase;
  logic [3:0] s3_phase;

  always_ff @(posedge clk) begin
    s1_phase <= phase;
    s2_phase <= s1_phase;
    s3_phase <= s2_phase;
  end

  // Reciprocals in three slices, at bits 0, 7 and 14. The estimate is bits 20 to 29 of the product, and only
  // the low slice has bits below 7, so those never carry and are dropped. The high slice of every reciprocal
  // has at most two bits set, so its product is taken in the select stage as two shifted copies of the sum,
  // which leaves the multiply stage only the low and middle slices.
  localparam int SLICE_BITS = 7;
  localparam int LOW_SLICES_BITS = 2 * SLICE_BITS;
  localparam int HIGH_SLICE_BITS = RECIPROCAL_BITS - LOW_SLICES_BITS;
  localparam int SLICE_PRODUCT_BITS = SUM_BITS + SLICE_BITS;
  localparam int UPPER_BITS = FRACTION_BITS + PIXEL_BITS - SLICE_BITS;
  localparam int HIGH_BITS = UPPER_BITS - SLICE_BITS;
  localparam int SHIFT_BITS = 3;
  localparam int COPIES = 2;

  // Position of a set bit of the high slice, counted from the bottom, or -1 where there are fewer
  function automatic int high_bit(logic [RECIPROCAL_BITS-1:0] reciprocal_value, int which);
    int found;
    int result;
    found = 0;
    result = -1;
    for (int position = 0; position < HIGH_SLICE_BITS; position++) begin
      if (reciprocal_value[LOW_SLICES_BITS + position]) begin
        if (found == which) begin
          result = position;
        end
        found++;
      end
    end
    return result;
  endfunction

  // Candidates, reciprocals and copy shifts, padded to eight directions
  logic [SELECT_ENTRIES-1:0][SUM_BITS-1:0]                           color_choice;
  logic [SELECT_ENTRIES-1:0][SUM_BITS-1:0]                           green_choice;
  logic [SELECT_ENTRIES-1:0][PHASES-1:0][LOW_SLICES_BITS-1:0]        color_reciprocal;
  logic [SELECT_ENTRIES-1:0][PHASES-1:0][LOW_SLICES_BITS-1:0]        green_reciprocal;
  logic [SELECT_ENTRIES-1:0][PHASES-1:0][COPIES-1:0]                 color_copy_used;
  logic [SELECT_ENTRIES-1:0][PHASES-1:0][COPIES-1:0]                 green_copy_used;
  logic [SELECT_ENTRIES-1:0][PHASES-1:0][COPIES-1:0][SHIFT_BITS-1:0] color_copy_shift;
  logic [SELECT_ENTRIES-1:0][PHASES-1:0][COPIES-1:0][SHIFT_BITS-1:0] green_copy_shift;

  for (genvar d = 0; d < SELECT_ENTRIES; d++) begin : g_choice
    if (d < NUM_DIRECTIONS) begin : g_used
      assign color_choice[d] = color_sum[d];
      assign green_choice[d] = green_sum[d];
    end else begin : g_unused
      assign color_choice[d] = '0;
      assign green_choice[d] = '0;
    end

    for (genvar p = 0; p < PHASES; p++) begin : g_phase
      if (d < NUM_DIRECTIONS) begin : g_used
        localparam logic [RECIPROCAL_BITS-1:0] COLOR_RECIPROCAL = reciprocal(d, ROLE_COLOR, p);
        localparam logic [RECIPROCAL_BITS-1:0] GREEN_RECIPROCAL = reciprocal(d, ROLE_GREEN, p);

        if (high_bit(COLOR_RECIPROCAL, COPIES) >= 0 || high_bit(GREEN_RECIPROCAL, COPIES) >= 0) begin : g_check
          $error("reciprocal of direction %0d, phase %0d has more than two bits set in its high slice", d, p);
        end

        assign color_reciprocal[d][p] = COLOR_RECIPROCAL[LOW_SLICES_BITS-1:0];
        assign green_reciprocal[d][p] = GREEN_RECIPROCAL[LOW_SLICES_BITS-1:0];

        for (genvar k = 0; k < COPIES; k++) begin : g_copy
          localparam int COLOR_BIT = high_bit(COLOR_RECIPROCAL, k);
          localparam int GREEN_BIT = high_bit(GREEN_RECIPROCAL, k);

          assign color_copy_used[d][p][k] = COLOR_BIT >= 0;
          assign green_copy_used[d][p][k] = GREEN_BIT >= 0;
          assign color_copy_shift[d][p][k] = SHIFT_BITS'((COLOR_BIT < 0) ? 0 : COLOR_BIT);
          assign green_copy_shift[d][p][k] = SHIFT_BITS'((GREEN_BIT < 0) ? 0 : GREEN_BIT);
        end
      end else begin : g_unused
        assign color_reciprocal[d][p] = '0;
        assign green_reciprocal[d][p] = '0;
        assign color_copy_used[d][p] = '0;
        assign green_copy_used[d][p] = '0;
        assign color_copy_shift[d][p] = '0;
        assign green_copy_shift[d][p] = '0;
      end
    end
  end

  // Direction select and the high slice's copies
  logic [SUM_BITS-1:0]               color_chosen;
  logic [SUM_BITS-1:0]               green_chosen;
  logic [COPIES-1:0]                 color_used;
  logic [COPIES-1:0]                 green_used;
  logic [COPIES-1:0][SHIFT_BITS-1:0] color_shift;
  logic [COPIES-1:0][SHIFT_BITS-1:0] green_shift;

  assign color_chosen = color_choice[direction];
  assign green_chosen = green_choice[direction];
  assign color_used = color_copy_used[direction][s3_phase];
  assign green_used = green_copy_used[direction][s3_phase];
  assign color_shift = color_copy_shift[direction][s3_phase];
  assign green_shift = green_copy_shift[direction][s3_phase];

  logic [SUM_BITS-1:0]              s4_color_sum;
  logic [SUM_BITS-1:0]              s4_green_sum;
  logic [LOW_SLICES_BITS-1:0]       s4_color_reciprocal;
  logic [LOW_SLICES_BITS-1:0]       s4_green_reciprocal;
  logic [COPIES-1:0][HIGH_BITS-1:0] s4_color_copy;
  logic [COPIES-1:0][HIGH_BITS-1:0] s4_green_copy;

  always_ff @(posedge clk) begin
    s4_color_sum <= color_chosen;
    s4_green_sum <= green_chosen;
    s4_color_reciprocal <= color_reciprocal[direction][s3_phase];
    s4_green_reciprocal <= green_reciprocal[direction][s3_phase];
    for (int k = 0; k < COPIES; k++) begin
      s4_color_copy[k] <= color_used[k] ? HIGH_BITS'(color_chosen) << color_shift[k] : '0;
      s4_green_copy[k] <= green_used[k] ? HIGH_BITS'(green_chosen) << green_shift[k] : '0;
    end
  end

  // Reciprocal multiply
  logic [SLICE_PRODUCT_BITS-1:0] color_low;
  logic [SLICE_PRODUCT_BITS-1:0] color_middle;
  logic [SLICE_PRODUCT_BITS-1:0] green_low;
  logic [SLICE_PRODUCT_BITS-1:0] green_middle;

  assign color_low = s4_color_sum * s4_color_reciprocal[0+:SLICE_BITS];
  assign color_middle = s4_color_sum * s4_color_reciprocal[SLICE_BITS+:SLICE_BITS];
  assign green_low = s4_green_sum * s4_green_reciprocal[0+:SLICE_BITS];
  assign green_middle = s4_green_sum * s4_green_reciprocal[SLICE_BITS+:SLICE_BITS];

  logic [SLICE_PRODUCT_BITS-SLICE_BITS-1:0] s5_color_low;
  logic [UPPER_BITS-1:0]                    s5_color_middle;
  logic [COPIES-1:0][HIGH_BITS-1:0]         s5_color_copy;
  logic [SLICE_PRODUCT_BITS-SLICE_BITS-1:0] s5_green_low;
  logic [UPPER_BITS-1:0]                    s5_green_middle;
  logic [COPIES-1:0][HIGH_BITS-1:0]         s5_green_copy;

  always_ff @(posedge clk) begin
    s5_color_low <= color_low[SLICE_PRODUCT_BITS-1:SLICE_BITS];
    s5_color_middle <= color_middle[UPPER_BITS-1:0];
    s5_color_copy <= s4_color_copy;
    s5_green_low <= green_low[SLICE_PRODUCT_BITS-1:SLICE_BITS];
    s5_green_middle <= green_middle[UPPER_BITS-1:0];
    s5_green_copy <= s4_green_copy;
  end

  // Estimates, in two parts at bit 13 of the sum. The low part gives only its carry into the estimate, and
  // the carry is added in the next stage.
  localparam int SPLIT_BITS = UPPER_BITS - PIXEL_BITS;
  localparam int COPY_SPLIT_BITS = SPLIT_BITS - SLICE_BITS;
  localparam int LOW_SUM_BITS = SPLIT_BITS + 2;
  localparam int CARRY_BITS = 2;

  logic [LOW_SUM_BITS-1:0] color_low_sum;
  logic [LOW_SUM_BITS-1:0] green_low_sum;
  logic [CARRY_BITS-1:0] s6_color_carry;
  logic [CARRY_BITS-1:0] s6_green_carry;
  logic [PIXEL_BITS-1:0] s6_color_upper;
  logic [PIXEL_BITS-1:0] s6_green_upper;

  assign color_low_sum = LOW_SUM_BITS'(s5_color_low[SPLIT_BITS-1:0])
                         + LOW_SUM_BITS'(s5_color_middle[SPLIT_BITS-1:0])
                         + LOW_SUM_BITS'({s5_color_copy[0][COPY_SPLIT_BITS-1:0], SLICE_BITS'(0)})
                         + LOW_SUM_BITS'({s5_color_copy[1][COPY_SPLIT_BITS-1:0], SLICE_BITS'(0)});
  assign green_low_sum = LOW_SUM_BITS'(s5_green_low[SPLIT_BITS-1:0])
                         + LOW_SUM_BITS'(s5_green_middle[SPLIT_BITS-1:0])
                         + LOW_SUM_BITS'({s5_green_copy[0][COPY_SPLIT_BITS-1:0], SLICE_BITS'(0)})
                         + LOW_SUM_BITS'({s5_green_copy[1][COPY_SPLIT_BITS-1:0], SLICE_BITS'(0)});

  always_ff @(posedge clk) begin
    s6_color_carry <= color_low_sum[LOW_SUM_BITS-1:SPLIT_BITS];
    s6_green_carry <= green_low_sum[LOW_SUM_BITS-1:SPLIT_BITS];
    s6_color_upper <= PIXEL_BITS'(s5_color_low[SLICE_PRODUCT_BITS-SLICE_BITS-1:SPLIT_BITS])
                      + s5_color_middle[UPPER_BITS-1:SPLIT_BITS]
                      + s5_color_copy[0][HIGH_BITS-1:COPY_SPLIT_BITS]
                      + s5_color_copy[1][HIGH_BITS-1:COPY_SPLIT_BITS];
    s6_green_upper <= PIXEL_BITS'(s5_green_low[SLICE_PRODUCT_BITS-SLICE_BITS-1:SPLIT_BITS])
                      + s5_green_middle[UPPER_BITS-1:SPLIT_BITS]
                      + s5_green_copy[0][HIGH_BITS-1:COPY_SPLIT_BITS]
                      + s5_green_copy[1][HIGH_BITS-1:COPY_SPLIT_BITS];
  end

  // Value and saturated difference
  logic [PIXEL_BITS-1:0]       color_estimate;
  logic [PIXEL_BITS-1:0]       green_estimate;
  logic signed [PIXEL_BITS:0]  full_difference;
  logic [PIXEL_BITS-1:0]       s7_value;
  logic signed [DIFF_BITS-1:0] s7_difference;

  assign color_estimate = s6_color_upper + PIXEL_BITS'(s6_color_carry);
  assign green_estimate = s6_green_upper + PIXEL_BITS'(s6_green_carry);
  assign full_difference = signed'({1'b0, color_estimate}) - signed'({1'b0, green_estimate});

  always_ff @(posedge clk) begin
    s7_value <= color_estimate;
    if (full_difference > 255) begin
      s7_difference <= 9'sd255;
    end else if (full_difference < -256) begin
      s7_difference <= -9'sd256;
    end else begin
      s7_difference <= full_difference[DIFF_BITS-1:0];
    end
  end

  assign value = s7_value;
  assign difference = s7_difference;

endmodule
