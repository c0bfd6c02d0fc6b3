// Alias detector and blend
//
// At an R or B site we measure how far the color differences of the eight same-color neighbours stray from
// the centre's, and look the scaled energy up in the curve to get a weight. The weight pulls the centre's
// difference toward a low-pass estimate of the nine, and the correction is added to the centre value. G sites,
// and every site while the blend is disabled, pass the centre value through at the last stage.
module rmsc_alias_blend (
  input  logic              clk,
  input  logic [24:0][18:0] window,
  input  logic              phase_x,
  input  logic              phase_y,
  input  logic              enable,
  input  logic [2:0]        shift,
  input  logic [15:0][4:0]  curve,
  output logic [9:0]        value
);

  localparam int PIXEL_BITS = rmsc_pkg::PIXEL_BITS;
  localparam int DIFF_BITS = rmsc_pkg::DIFF_BITS;
  localparam int CURVE_BITS = rmsc_pkg::CURVE_BITS;
  localparam int ENERGY_BITS = 12;
  localparam int HALF_ENERGY_BITS = 11;
  localparam int LOWPASS_SUM_BITS = 14;
  localparam int OFFSET_BITS = DIFF_BITS + 1;
  localparam int PRODUCT_BITS = 15;
  localparam int DELTA_BITS = PRODUCT_BITS - 4;
  localparam int CORRECTED_BITS = PIXEL_BITS + 2;
  localparam int CENTER_TAP = 12;

  // Same-color taps two pixels apart, the centre included
  localparam int POINTS = 9;

  function automatic int point_tap(int point);
    return (point / 3) * 10 + (point % 3) * 2;
  endfunction

  // Low-pass weights 4, 2 and 1 from the centre outward
  function automatic int lowpass_shift(int point);
    return (point / 3 == 1 ? 1 : 0) + (point % 3 == 1 ? 1 : 0);
  endfunction

  logic signed [DIFF_BITS-1:0] center_difference;
  logic [PIXEL_BITS-1:0]       center_value;

  assign center_difference = signed'(window[CENTER_TAP][PIXEL_BITS+:DIFF_BITS]);
  assign center_value = window[CENTER_TAP][PIXEL_BITS-1:0];

  // Chroma energy and low-pass sum, each in two halves
  logic signed [DIFF_BITS-1:0]        point_difference [POINTS];
  logic signed [DIFF_BITS:0]          deviation [POINTS];
  logic [1:0][HALF_ENERGY_BITS-1:0]   energy_half;
  logic signed [LOWPASS_SUM_BITS-1:0] lowpass_half [2];

  for (genvar point = 0; point < POINTS; point++) begin : g_point
    assign point_difference[point] = signed'(window[point_tap(point)][PIXEL_BITS+:DIFF_BITS]);
    assign deviation[point] = point_difference[point] - center_difference;
  end

  // The centre point adds nothing to the energy
  always_comb begin
    energy_half = '0;
    lowpass_half[0] = LOWPASS_SUM_BITS'(8);
    lowpass_half[1] = '0;
    for (int point = 0; point < POINTS; point++) begin
      energy_half[point / 5] = energy_half[point / 5]
                               + HALF_ENERGY_BITS'(deviation[point] < 0 ? -deviation[point] : deviation[point]);
      lowpass_half[point / 5] = lowpass_half[point / 5]
                                + (LOWPASS_SUM_BITS'(point_difference[point]) <<< lowpass_shift(point));
    end
  end

  logic [1:0][HALF_ENERGY_BITS-1:0]   s1_energy_half;
  logic signed [LOWPASS_SUM_BITS-1:0] s1_lowpass_half [2];
  logic signed [DIFF_BITS-1:0]        s1_center_difference;
  logic [PIXEL_BITS-1:0]              s1_center_value;
  logic                               s1_green;

  always_ff @(posedge clk) begin
    s1_energy_half <= energy_half;
    s1_lowpass_half <= lowpass_half;
    s1_center_difference <= center_difference;
    s1_center_value <= center_value;
    s1_green <= phase_x ^ phase_y;
  end

  // Distance to the low-pass estimate
  logic signed [LOWPASS_SUM_BITS-1:0] lowpass_sum;
  logic signed [DIFF_BITS-1:0]        lowpass;

  assign lowpass_sum = s1_lowpass_half[0] + s1_lowpass_half[1];
  assign lowpass = DIFF_BITS'(lowpass_sum >>> 4);

  logic [1:0][HALF_ENERGY_BITS-1:0] s2_energy_half;
  logic signed [OFFSET_BITS-1:0]    s2_offset;
  logic [PIXEL_BITS-1:0]            s2_center_value;
  logic                             s2_green;

  always_ff @(posedge clk) begin
    s2_energy_half <= s1_energy_half;
    s2_offset <= OFFSET_BITS'(lowpass) - OFFSET_BITS'(s1_center_difference);
    s2_center_value <= s1_center_value;
    s2_green <= s1_green;
  end

  // Energy and blend weight
  logic [ENERGY_BITS-1:0]         energy;
  logic [ENERGY_BITS-1:0]         scaled_energy;
  logic [3:0]                     index;
  logic [CURVE_BITS-1:0]          s3_weight;
  logic signed [OFFSET_BITS-1:0]  s3_offset;
  logic [PIXEL_BITS-1:0]          s3_center_value;
  logic                           s3_green;

  assign energy = ENERGY_BITS'(s2_energy_half[0]) + ENERGY_BITS'(s2_energy_half[1]);
  assign scaled_energy = energy >> shift;
  assign index = (scaled_energy > 15) ? 4'd15 : scaled_energy[3:0];

  always_ff @(posedge clk) begin
    s3_weight <= curve[index];
    s3_offset <= s2_offset;
    s3_center_value <= s2_center_value;
    s3_green <= s2_green;
  end

  // Correction, as two partial products split at bit 3 of the weight
  localparam int WEIGHT_SPLIT = 3;
  localparam int LOW_PRODUCT_BITS = OFFSET_BITS + WEIGHT_SPLIT;
  localparam int HIGH_PRODUCT_BITS = OFFSET_BITS + CURVE_BITS - WEIGHT_SPLIT;

  logic signed [LOW_PRODUCT_BITS-1:0]  s4_low_product;
  logic signed [HIGH_PRODUCT_BITS-1:0] s4_high_product;
  logic [PIXEL_BITS-1:0]               s4_center_value;
  logic                                s4_green;

  always_ff @(posedge clk) begin
    s4_low_product <= LOW_PRODUCT_BITS'(signed'({1'b0, s3_weight[WEIGHT_SPLIT-1:0]}) * s3_offset);
    s4_high_product <= HIGH_PRODUCT_BITS'(signed'({1'b0, s3_weight[CURVE_BITS-1:WEIGHT_SPLIT]}) * s3_offset);
    s4_center_value <= s3_center_value;
    s4_green <= s3_green;
  end

  logic signed [PRODUCT_BITS-1:0] s5_product;
  logic [PIXEL_BITS-1:0]          s5_center_value;
  logic                           s5_green;

  always_ff @(posedge clk) begin
    s5_product <= PRODUCT_BITS'(s4_low_product) + (PRODUCT_BITS'(s4_high_product) <<< WEIGHT_SPLIT);
    s5_center_value <= s4_center_value;
    s5_green <= s4_green;
  end

  // Rounding, corrected value and saturation
  logic signed [DELTA_BITS-1:0]     delta;
  logic signed [CORRECTED_BITS-1:0] corrected;
  logic [PIXEL_BITS-1:0]            s6_value;

  assign delta = DELTA_BITS'((s5_product + PRODUCT_BITS'(8)) >>> 4);
  assign corrected = signed'(CORRECTED_BITS'(s5_center_value)) + CORRECTED_BITS'(delta);

  always_ff @(posedge clk) begin
    if (!enable || s5_green) begin
      s6_value <= s5_center_value;
    end else if (corrected < 0) begin
      s6_value <= '0;
    end else if (corrected > 1023) begin
      s6_value <= '1;
    end else begin
      s6_value <= corrected[PIXEL_BITS-1:0];
    end
  end

  assign value = s6_value;

endmodule
