// 5x5 window core shared by the raw and chroma windows.
//
// Each cycle a new column enters on the right, made of four rows from a row buffer and the
// live row. Each window row picks its source with a select that is fixed for the whole row,
// and the parameters give the sources of the rows beyond the frame edge. Columns beyond the
// edge are filled by the column muxes, so the window registers need no logic behind them.
module rmsc_window #(
  parameter int              PIXEL_BITS = 10,

  // Edge-row sources, indexed by window row
  parameter logic [1:0][4:0] FIRST_SOURCE = '0,
  parameter logic [4:0]      SECOND_SOURCE = '0,
  parameter logic [4:0]      BEFORE_LAST_SOURCE = '0,
  parameter logic [4:3][4:0] LAST_SOURCE = '0,
  parameter bit              MIRROR_COLUMNS = 1'b0
) (
  input  logic                        clk,

  input  logic [PIXEL_BITS-1:0]       pixel,
  input  logic [3:0][PIXEL_BITS-1:0]  buffer_column,
  input  logic [1:0]                  rotation_phase,
  input  logic                        centre_first,
  input  logic                        centre_second,
  input  logic                        centre_before_last,
  input  logic                        centre_last,
  input  logic                        fill_left_next,
  input  logic                        fill_right_next,

  output logic [24:0][PIXEL_BITS-1:0] window
);

  // Row selects, held for the whole row as the SRAM rotation (one-hot, the SRAM that holds
  // window row 0) and the four centre rows next to the frame edges
  logic [3:0] s1_rotation;
  logic       s1_centre_first;
  logic       s1_centre_second;
  logic       s1_centre_before_last;
  logic       s1_centre_last;

  always_ff @(posedge clk) begin
    s1_rotation <= 4'd1 << rotation_phase;
    s1_centre_first <= centre_first;
    s1_centre_second <= centre_second;
    s1_centre_before_last <= centre_before_last;
    s1_centre_last <= centre_last;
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

    if (s1_centre_first) begin
      source[0] = FIRST_SOURCE[0];
      source[1] = FIRST_SOURCE[1];
    end

    if (s1_centre_second)
      source[0] = SECOND_SOURCE;

    if (s1_centre_before_last)
      source[4] = BEFORE_LAST_SOURCE;

    if (s1_centre_last) begin
      source[3] = LAST_SOURCE[3];
      source[4] = LAST_SOURCE[4];
    end
  end

  // Live row delay
  logic [PIXEL_BITS-1:0] s1_pixel;
  logic [PIXEL_BITS-1:0] s2_pixel;
  logic [PIXEL_BITS-1:0] s3_pixel;

  always_ff @(posedge clk) begin
    s1_pixel <= pixel;
    s2_pixel <= s1_pixel;
    s3_pixel <= s2_pixel;
  end

  // Entering column
  logic [4:0][PIXEL_BITS-1:0] entry;

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      entry[row] = {PIXEL_BITS{source[row][4]}} & s3_pixel;
      for (int i = 0; i < 4; i++)
        entry[row] = entry[row] | ({PIXEL_BITS{source[row][i]}} & buffer_column[i]);
    end
  end

  // Column fill controls, one copy per window row to keep each one's fanout low. The outer
  // right fill follows the right fill by a cycle.
  logic [4:0] s3_fill_left;
  logic [4:0] s3_fill_right;
  logic [4:0] s3_fill_right_outer;

  always_ff @(posedge clk) begin
    s3_fill_left <= {5{fill_left_next}};
    s3_fill_right <= {5{fill_right_next}};
    s3_fill_right_outer <= s3_fill_right;
  end

  // Window, [row][column] with column 4 the newest. At centre column 0 the left fill loads
  // column -2 from the entering column and column -1 from the entering column (same-color
  // fill) or from the previous newest (mirror fill). At centre W-2 the right column takes
  // column 2 (same-color) or 3 (mirror), and at centre W-1 it takes column 1.
  localparam int RIGHT_FILL_COLUMN = MIRROR_COLUMNS ? 3 : 2;

  logic [4:0][4:0][PIXEL_BITS-1:0] s4_window;
  logic [4:0][PIXEL_BITS-1:0]      left_inner;

  always_comb begin
    for (int row = 0; row < 5; row++)
      left_inner[row] = MIRROR_COLUMNS ? s4_window[row][4] : entry[row];
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 5; row++) begin
      s4_window[row][0] <= s3_fill_left[row] ? entry[row] : s4_window[row][1];
      s4_window[row][1] <= s3_fill_left[row] ? left_inner[row] : s4_window[row][2];
      s4_window[row][2] <= s4_window[row][3];
      s4_window[row][3] <= s4_window[row][4];
      if (s3_fill_right[row])
        s4_window[row][4] <= s4_window[row][RIGHT_FILL_COLUMN];
      else if (s3_fill_right_outer[row])
        s4_window[row][4] <= s4_window[row][1];
      else
        s4_window[row][4] <= entry[row];
    end
  end

  assign window = s4_window;

endmodule
