// 5x5 raw window with same-color edge fill.
//
// Each cycle a new column enters on the right, made of four rows from the raw buffer and
// the live row. Rows and columns beyond the frame edge are filled by the entry muxes, so
// the window registers drive the estimator and interpolator with no logic in between.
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

  // Centre rows next to the frame edges
  logic centre_first;
  logic centre_second;
  logic centre_before_last;
  logic centre_last;

  assign centre_first = row_top & (row_phase == 2'd2);
  assign centre_second = row_top & (row_phase == 2'd3);
  assign centre_before_last = row_flush & (row_phase == 2'd0);
  assign centre_last = row_flush & (row_phase == 2'd1);

  // Same-color row fill. At centre row 0, rows -2 and -1 take row 2 (the live row), and at
  // centre row 1, row -1 takes row 2. At centre row H-2, row H takes row H-3, and at centre
  // row H-1, rows H and H+1 take row H-3.
  rmsc_window #(
    .PIXEL_BITS         (rmsc_pkg::PIXEL_BITS),
    .FIRST_SOURCE       ({5'b10000, 5'b10000}),
    .SECOND_SOURCE      (5'b00100),
    .BEFORE_LAST_SOURCE (5'b00010),
    .LAST_SOURCE        ({5'b00010, 5'b00010}),
    .MIRROR_COLUMNS     (1'b0)
  ) u_window (
    .clk                (clk),
    .pixel              (pixel),
    .buffer_column      (buffer_column),
    .rotation_phase     (row_phase),
    .centre_first       (centre_first),
    .centre_second      (centre_second),
    .centre_before_last (centre_before_last),
    .centre_last        (centre_last),
    .fill_left_next     (fill_left_next),
    .fill_right_next    (fill_right_next),
    .window             (window)
  );

  // Phases of the window centre
  logic [1:0] s3_centre_column;
  logic [1:0] s4_phase_x;
  logic [1:0] s4_phase_y;

  always_ff @(posedge clk) begin
    s3_centre_column <= centre_column_next;
    s4_phase_x <= s3_centre_column;
    s4_phase_y <= row_phase + 2'd2;
  end

  assign phase_x = s4_phase_x;
  assign phase_y = s4_phase_y;

endmodule
