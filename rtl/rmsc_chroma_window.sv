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

  // Centre rows next to the frame edges. The output row is four rows behind the input row,
  // so window row 0 is in SRAM (input row + 2) mod 4.
  logic [1:0] rotation_phase;
  logic       centre_first;
  logic       centre_second;
  logic       centre_before_last;
  logic       centre_last;

  assign rotation_phase = row_phase + 2'd2;
  assign centre_first = row_second & (row_phase == 2'd0);
  assign centre_second = row_second & (row_phase == 2'd1);
  assign centre_before_last = row_flush & (row_phase == 2'd2);
  assign centre_last = row_flush & (row_phase == 2'd3);

  // Mirror row fill. At centre row 0, row -2 takes row 2 (live) and row -1 takes row 1, and
  // at centre row 1, row -1 takes row 1. At centre row H-2, row H takes row H-2, and at
  // centre row H-1, row H takes row H-2 and row H+1 takes row H-3.
  rmsc_window #(
    .PIXEL_BITS         (rmsc_pkg::CHROMA_BITS),
    .FIRST_SOURCE       ({5'b00010, 5'b10000}),
    .SECOND_SOURCE      (5'b00010),
    .BEFORE_LAST_SOURCE (5'b00100),
    .LAST_SOURCE        ({5'b00010, 5'b00100}),
    .MIRROR_COLUMNS     (1'b1)
  ) u_window (
    .clk                (clk),
    .pixel              ({difference, value}),
    .buffer_column      (buffer_column),
    .rotation_phase     (rotation_phase),
    .centre_first       (centre_first),
    .centre_second      (centre_second),
    .centre_before_last (centre_before_last),
    .centre_last        (centre_last),
    .fill_left_next     (fill_left_next),
    .fill_right_next    (fill_right_next),
    .window             (window)
  );

  // Phases of the window centre
  logic s3_centre_odd;
  logic s4_phase_x;
  logic s4_phase_y;

  always_ff @(posedge clk) begin
    s3_centre_odd <= centre_odd_next;
    s4_phase_x <= s3_centre_odd;
    s4_phase_y <= row_phase[0];
  end

  assign phase_x = s4_phase_x;
  assign phase_y = s4_phase_y;

endmodule
