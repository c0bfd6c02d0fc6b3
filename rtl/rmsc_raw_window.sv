// 5x5 raw window with same-color edge fill.
//
// Each cycle a new column enters on the right, made of four rows from the raw buffer and
// the live row. Each window row picks its source with a select that is fixed for the whole
// row. Rows and columns beyond the frame edge are filled by these entry muxes, so the
// window registers drive the estimator and interpolator with no logic in between.
module rmsc_raw_window (
  input  logic                  clk,

  input  logic [9:0]            pixel,
  input  logic [3:0][9:0]       buffer_column,
  input  logic [1:0]            row_phase,
  input  logic                  row_top,
  input  logic                  row_flush,
  input  logic                  fill_left_next,
  input  logic                  fill_right_next,
  input  logic [1:0]            centre_column_next,

  output logic [24:0][9:0]      window,
  output logic [1:0]            phase_x,
  output logic [1:0]            phase_y
);

  // Row selects, held for the whole row as the SRAM rotation (one-hot, the SRAM that holds
  // window row 0) and the four centre rows next to the frame edges
  logic [3:0] s1_rotation;
  logic       s1_centre_first;
  logic       s1_centre_second;
  logic       s1_centre_before_last;
  logic       s1_centre_last;

  always_ff @(posedge clk) begin
    s1_rotation <= 4'd1 << row_phase;
    s1_centre_first <= row_top & (row_phase == 2'd2);
    s1_centre_second <= row_top & (row_phase == 2'd3);
    s1_centre_before_last <= row_flush & (row_phase == 2'd0);
    s1_centre_last <= row_flush & (row_phase == 2'd1);
  end

  // Source of each window row, one-hot over SRAM 0 to 3 and the live row (bit 4).
  // Row 0 of the window is two rows above the centre, and row 4 is the live row.
  logic [4:0][4:0] source;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int i = 0; i < 4; i++)
        source[row][i] = s1_rotation[(i + 4 - row) % 4];
      source[row][4] = 1'b0;
    end
    source[4] = 5'b10000;

    // At centre row 0, rows -2 and -1 take row 2 (the live row)
    if (s1_centre_first) begin
      source[0] = 5'b10000;
      source[1] = 5'b10000;
    end

    // At centre row 1, row -1 takes row 2
    if (s1_centre_second)
      source[0] = 5'b00100;

    // At centre row H-2, row H takes row H-3
    if (s1_centre_before_last)
      source[4] = 5'b00010;

    // At centre row H-1, rows H and H+1 take row H-3
    if (s1_centre_last) begin
      source[3] = 5'b00010;
      source[4] = 5'b00010;
    end
  end

  // Live row delay
  logic [9:0] s1_pixel;
  logic [9:0] s2_pixel;
  logic [9:0] s3_pixel;

  always_ff @(posedge clk) begin
    s1_pixel <= pixel;
    s2_pixel <= s1_pixel;
    s3_pixel <= s2_pixel;
  end

  // Entering column
  logic [4:0][9:0] entry;

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      entry[row] = {10{source[row][4]}} & s3_pixel;
      for (int i = 0; i < 4; i++)
        entry[row] = entry[row] | ({10{source[row][i]}} & buffer_column[i]);
    end
  end

  // Column fill controls, one copy per window row to keep each one's fanout near twenty.
  // The outer right fill follows the right fill by a cycle.
  logic [4:0] s3_fill_left;
  logic [4:0] s3_fill_right;
  logic [4:0] s3_fill_right_outer;
  logic [1:0] s3_centre_column;

  always_ff @(posedge clk) begin
    s3_fill_left <= {5{fill_left_next}};
    s3_fill_right <= {5{fill_right_next}};
    s3_fill_right_outer <= s3_fill_right;
    s3_centre_column <= centre_column_next;
  end

  // Window, [row][column] with column 4 the newest. At centre column 0 the two left
  // columns take column 2, and at centres W-2 and W-1 the right column takes column W-3.
  logic [4:0][4:0][9:0] s4_window;
  logic [1:0]           s4_phase_x;
  logic [1:0]           s4_phase_y;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 5; row++) begin
      s4_window[row][0] <= s3_fill_left[row] ? entry[row] : s4_window[row][1];
      s4_window[row][1] <= s3_fill_left[row] ? entry[row] : s4_window[row][2];
      s4_window[row][2] <= s4_window[row][3];
      s4_window[row][3] <= s4_window[row][4];
      if (s3_fill_right[row])
        s4_window[row][4] <= s4_window[row][2];
      else if (s3_fill_right_outer[row])
        s4_window[row][4] <= s4_window[row][1];
      else
        s4_window[row][4] <= entry[row];
    end
    s4_phase_x <= s3_centre_column;
    s4_phase_y <= row_phase + 2'd2;
  end

  assign window = s4_window;
  assign phase_x = s4_phase_x;
  assign phase_y = s4_phase_y;

endmodule
