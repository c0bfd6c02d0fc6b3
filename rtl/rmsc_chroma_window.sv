// 5x5 chroma window with mirror edge fill.
//
// Chroma pixels are {difference, value} pairs from the interpolator. The live row passes
// three delay stages so that it meets the chroma buffer's rows at the window entry, where
// per-row selects and the column muxes mirror the window about the frame edges.
module rmsc_chroma_window (
  input  logic                   clk,

  input  logic [9:0]             value,
  input  logic [8:0]             difference,
  input  logic [3:0][18:0]       buffer_column,
  input  logic [1:0]             row_phase,
  input  logic                   row_second,
  input  logic                   row_flush,
  input  logic                   fill_left_next,
  input  logic                   fill_right_next,
  input  logic                   centre_odd_next,

  output logic [24:0][18:0]      window,
  output logic                   phase_x,
  output logic                   phase_y
);

  // Row selects, held for the whole row as the SRAM rotation (one-hot, the SRAM that holds
  // window row 0) and the four centre rows next to the frame edges. The output row is four
  // rows behind the input row, so window row 0 is in SRAM (input row + 2) mod 4.
  logic [3:0] s1_rotation;
  logic       s1_centre_first;
  logic       s1_centre_second;
  logic       s1_centre_before_last;
  logic       s1_centre_last;

  always_ff @(posedge clk) begin
    s1_rotation <= 4'd1 << (row_phase + 2'd2);
    s1_centre_first <= row_second & (row_phase == 2'd0);
    s1_centre_second <= row_second & (row_phase == 2'd1);
    s1_centre_before_last <= row_flush & (row_phase == 2'd2);
    s1_centre_last <= row_flush & (row_phase == 2'd3);
  end

  // Source of each window row, one-hot over SRAM 0 to 3 and the live row (bit 4)
  logic [4:0][4:0] source;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int i = 0; i < 4; i++)
        source[row][i] = s1_rotation[(i + 4 - row) % 4];
      source[row][4] = 1'b0;
    end
    source[4] = 5'b10000;

    // At centre row 0, row -2 takes row 2 (live) and row -1 takes row 1
    if (s1_centre_first) begin
      source[0] = 5'b10000;
      source[1] = 5'b00010;
    end

    // At centre row 1, row -1 takes row 1
    if (s1_centre_second)
      source[0] = 5'b00010;

    // At centre row H-2, row H takes row H-2
    if (s1_centre_before_last)
      source[4] = 5'b00100;

    // At centre row H-1, row H takes row H-2 and row H+1 takes row H-3
    if (s1_centre_last) begin
      source[3] = 5'b00100;
      source[4] = 5'b00010;
    end
  end

  // Live row delay
  logic [18:0] s1_pixel;
  logic [18:0] s2_pixel;
  logic [18:0] s3_pixel;

  always_ff @(posedge clk) begin
    s1_pixel <= {difference, value};
    s2_pixel <= s1_pixel;
    s3_pixel <= s2_pixel;
  end

  // Entering column
  logic [4:0][18:0] entry;

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      entry[row] = {19{source[row][4]}} & s3_pixel;
      for (int i = 0; i < 4; i++)
        entry[row] = entry[row] | ({19{source[row][i]}} & buffer_column[i]);
    end
  end

  // Column fill controls, one copy per window row. The outer right fill follows the right
  // fill by a cycle.
  logic [4:0] s3_fill_left;
  logic [4:0] s3_fill_right;
  logic [4:0] s3_fill_right_outer;
  logic       s3_centre_odd;

  always_ff @(posedge clk) begin
    s3_fill_left <= {5{fill_left_next}};
    s3_fill_right <= {5{fill_right_next}};
    s3_fill_right_outer <= s3_fill_right;
    s3_centre_odd <= centre_odd_next;
  end

  // Window, [row][column] with column 4 the newest. At centre column 0, column -2 takes
  // column 2 (entering) and column -1 takes column 1 (the previous newest). At centre W-2
  // the right column takes W-2, and at centre W-1 it takes W-3.
  logic [4:0][4:0][18:0] s4_window;
  logic                  s4_phase_x;
  logic                  s4_phase_y;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 5; row++) begin
      s4_window[row][0] <= s3_fill_left[row] ? entry[row] : s4_window[row][1];
      s4_window[row][1] <= s3_fill_left[row] ? s4_window[row][4] : s4_window[row][2];
      s4_window[row][2] <= s4_window[row][3];
      s4_window[row][3] <= s4_window[row][4];
      if (s3_fill_right[row])
        s4_window[row][4] <= s4_window[row][3];
      else if (s3_fill_right_outer[row])
        s4_window[row][4] <= s4_window[row][1];
      else
        s4_window[row][4] <= entry[row];
    end
    s4_phase_x <= s3_centre_odd;
    s4_phase_y <= row_phase[0];
  end

  assign window = s4_window;
  assign phase_x = s4_phase_x;
  assign phase_y = s4_phase_y;

endmodule
