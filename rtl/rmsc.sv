// Errai-RMSC top level
module rmsc #(
  parameter int NUM_DIRECTIONS = 6
) (
  input  logic        clk_pix,
  input  logic        clk_ring,
  input  logic        rst_pix_n,
  input  logic        rst_ring_n,

  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [7:0]  ring_out_data,
  input  logic [3:0]  ring_node_id,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic pixel_reset_n;
  logic ring_reset_n;

  rmsc_reset_sync u_pixel_reset (
    .clk         (clk_pix),
    .reset_pin_n (rst_pix_n),
    .reset_n     (pixel_reset_n)
  );

  rmsc_reset_sync u_ring_reset (
    .clk         (clk_ring),
    .reset_pin_n (rst_ring_n),
    .reset_n     (ring_reset_n)
  );

  // Ring node and configuration
  logic             commit_request;
  logic             commit_at_frame;
  logic [7:0]       commit_target;
  logic             commit_acknowledge;
  logic [10:0]      staging_width;
  logic [10:0]      staging_height;
  logic             staging_blend_enable;
  logic [2:0]       staging_blend_shift;
  logic [15:0][4:0] staging_curve;
  logic [5:0]       status_flags;
  logic [7:0]       frame_number_gray;
  logic             pixel_in_reset;
  logic             frame_start;
  logic [4:0]       status_events;
  logic [10:0]      width_quads;
  logic [10:0]      height_quads;
  logic             blend_enable;
  logic [2:0]       blend_shift;
  logic [15:0][4:0] curve;

  rmsc_ring_node u_ring_node (
    .clk                  (clk_ring),
    .reset_n              (ring_reset_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_sop          (ring_in_sop),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_sop         (ring_out_sop),
    .ring_out_data        (ring_out_data),
    .ring_node_id         (ring_node_id),
    .commit_request       (commit_request),
    .commit_at_frame      (commit_at_frame),
    .commit_target        (commit_target),
    .staging_width        (staging_width),
    .staging_height       (staging_height),
    .staging_blend_enable (staging_blend_enable),
    .staging_blend_shift  (staging_blend_shift),
    .staging_curve        (staging_curve),
    .commit_acknowledge   (commit_acknowledge),
    .status_flags         (status_flags),
    .frame_number_gray    (frame_number_gray),
    .pixel_in_reset       (pixel_in_reset)
  );

  rmsc_config_sync u_config_sync (
    .clk                  (clk_pix),
    .reset_n              (pixel_reset_n),
    .commit_request       (commit_request),
    .commit_at_frame      (commit_at_frame),
    .commit_target        (commit_target),
    .staging_width        (staging_width),
    .staging_height       (staging_height),
    .staging_blend_enable (staging_blend_enable),
    .staging_blend_shift  (staging_blend_shift),
    .staging_curve        (staging_curve),
    .commit_acknowledge   (commit_acknowledge),
    .frame_start          (frame_start),
    .status_events        (status_events),
    .status_flags         (status_flags),
    .frame_number_gray    (frame_number_gray),
    .width_quads          (width_quads),
    .height_quads         (height_quads),
    .blend_enable         (blend_enable),
    .blend_shift          (blend_shift),
    .curve                (curve)
  );

  // Input unit
  logic        s1_valid;
  logic [11:0] s1_column;
  logic [9:0]  s1_pixel;
  logic [1:0]  row_phase;
  logic        row_top;
  logic        row_flush;
  logic [1:0]  late_row_phase;
  logic        late_row_top;
  logic        late_row_second;
  logic        late_row_flush;
  logic        raw_fill_left_next;
  logic        raw_fill_right_next;
  logic [1:0]  raw_centre_column_next;
  logic        chroma_column_valid;
  logic        chroma_column_first;
  logic        chroma_column_odd;
  logic        chroma_fill_left_next;
  logic        chroma_fill_right_next;
  logic        chroma_centre_odd_next;
  logic        output_column_valid;
  logic        output_column_first;
  logic        output_column_last;
  logic        raw_buffer_clock_enable;
  logic        raw_window_clock_enable;
  logic        estimate_clock_enable;
  logic        chroma_buffer_clock_enable;
  logic        chroma_window_clock_enable;
  logic        blend_clock_enable;

  rmsc_input u_input (
    .clk                        (clk_pix),
    .reset_n                    (pixel_reset_n),
    .s_axis_pixel               (s_axis_tdata[9:0]),
    .s_axis_tvalid              (s_axis_tvalid),
    .s_axis_tuser               (s_axis_tuser),
    .s_axis_tlast               (s_axis_tlast),
    .width_quads                (width_quads),
    .height_quads               (height_quads),
    .frame_start                (frame_start),
    .status_events              (status_events),
    .pixel_in_reset             (pixel_in_reset),
    .s1_valid                   (s1_valid),
    .s1_column                  (s1_column),
    .s1_pixel                   (s1_pixel),
    .row_phase                  (row_phase),
    .row_top                    (row_top),
    .row_flush                  (row_flush),
    .late_row_phase             (late_row_phase),
    .late_row_top               (late_row_top),
    .late_row_second            (late_row_second),
    .late_row_flush             (late_row_flush),
    .raw_fill_left_next         (raw_fill_left_next),
    .raw_fill_right_next        (raw_fill_right_next),
    .raw_centre_column_next     (raw_centre_column_next),
    .chroma_column_valid        (chroma_column_valid),
    .chroma_column_first        (chroma_column_first),
    .chroma_column_odd          (chroma_column_odd),
    .chroma_fill_left_next      (chroma_fill_left_next),
    .chroma_fill_right_next     (chroma_fill_right_next),
    .chroma_centre_odd_next     (chroma_centre_odd_next),
    .output_column_valid        (output_column_valid),
    .output_column_first        (output_column_first),
    .output_column_last         (output_column_last),
    .raw_buffer_clock_enable    (raw_buffer_clock_enable),
    .raw_window_clock_enable    (raw_window_clock_enable),
    .estimate_clock_enable      (estimate_clock_enable),
    .chroma_buffer_clock_enable (chroma_buffer_clock_enable),
    .chroma_window_clock_enable (chroma_window_clock_enable),
    .blend_clock_enable         (blend_clock_enable)
  );

  // Stage clocks
  logic raw_buffer_clk;
  logic raw_window_clk;
  logic estimate_clk;
  logic chroma_buffer_clk;
  logic chroma_window_clk;
  logic blend_clk;

  rmsc_clock_gate u_raw_buffer_gate (
    .clk         (clk_pix),
    .enable      (raw_buffer_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (raw_buffer_clk)
  );

  rmsc_clock_gate u_raw_window_gate (
    .clk         (clk_pix),
    .enable      (raw_window_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (raw_window_clk)
  );

  rmsc_clock_gate u_estimate_gate (
    .clk         (clk_pix),
    .enable      (estimate_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  rmsc_clock_gate u_chroma_buffer_gate (
    .clk         (clk_pix),
    .enable      (chroma_buffer_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (chroma_buffer_clk)
  );

  rmsc_clock_gate u_chroma_window_gate (
    .clk         (clk_pix),
    .enable      (chroma_window_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (chroma_window_clk)
  );

  rmsc_clock_gate u_blend_gate (
    .clk         (clk_pix),
    .enable      (blend_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (blend_clk)
  );

  // Raw row buffer and window
  logic [3:0][9:0]  raw_column;
  logic [24:0][9:0] raw_window;
  logic [1:0]       raw_phase_x;
  logic [1:0]       raw_phase_y;

  rmsc_raw_buffer u_raw_buffer (
    .clk          (raw_buffer_clk),
    .sram_clk     (clk_pix),
    .reset_n      (pixel_reset_n),
    .scan_en      (scan_en),
    .column_valid (s1_valid),
    .column       (s1_column),
    .pixel        (s1_pixel),
    .row_phase    (row_phase),
    .row_top      (row_top),
    .row_flush    (row_flush),
    .read_column  (raw_column)
  );

  rmsc_raw_window u_raw_window (
    .clk                (raw_window_clk),
    .pixel              (s1_pixel),
    .buffer_column      (raw_column),
    .row_phase          (row_phase),
    .row_top            (row_top),
    .row_flush          (row_flush),
    .fill_left_next     (raw_fill_left_next),
    .fill_right_next    (raw_fill_right_next),
    .centre_column_next (raw_centre_column_next),
    .window             (raw_window),
    .phase_x            (raw_phase_x),
    .phase_y            (raw_phase_y)
  );

  // Direction estimator and interpolator
  logic [2:0]        direction;
  logic [9:0]        chroma_value;
  logic signed [8:0] chroma_difference;

  rmsc_direction_estimator #(
    .NUM_DIRECTIONS (NUM_DIRECTIONS)
  ) u_direction_estimator (
    .clk       (estimate_clk),
    .window    (raw_window),
    .phase_x   (raw_phase_x),
    .phase_y   (raw_phase_y),
    .direction (direction)
  );

  rmsc_interpolator #(
    .NUM_DIRECTIONS (NUM_DIRECTIONS)
  ) u_interpolator (
    .clk        (estimate_clk),
    .window     (raw_window),
    .phase_x    (raw_phase_x),
    .phase_y    (raw_phase_y),
    .direction  (direction),
    .value      (chroma_value),
    .difference (chroma_difference)
  );

  // Chroma row buffer and window
  logic [3:0][18:0]  chroma_column;
  logic [24:0][18:0] chroma_window;
  logic              chroma_phase_x;
  logic              chroma_phase_y;

  rmsc_chroma_buffer u_chroma_buffer (
    .clk          (chroma_buffer_clk),
    .sram_clk     (clk_pix),
    .reset_n      (pixel_reset_n),
    .scan_en      (scan_en),
    .value        (chroma_value),
    .difference   (chroma_difference),
    .column_valid (chroma_column_valid),
    .column_first (chroma_column_first),
    .column_odd   (chroma_column_odd),
    .row_phase    (row_phase),
    .row_top      (row_top),
    .row_flush    (row_flush),
    .read_column  (chroma_column)
  );

  rmsc_chroma_window u_chroma_window (
    .clk             (chroma_window_clk),
    .value           (chroma_value),
    .difference      (chroma_difference),
    .buffer_column   (chroma_column),
    .row_phase       (late_row_phase),
    .row_second      (late_row_second),
    .row_flush       (late_row_flush),
    .fill_left_next  (chroma_fill_left_next),
    .fill_right_next (chroma_fill_right_next),
    .centre_odd_next (chroma_centre_odd_next),
    .window          (chroma_window),
    .phase_x         (chroma_phase_x),
    .phase_y         (chroma_phase_y)
  );

  // Alias detector and blend
  logic [9:0] blend_value;

  rmsc_alias_blend u_alias_blend (
    .clk     (blend_clk),
    .window  (chroma_window),
    .phase_x (chroma_phase_x),
    .phase_y (chroma_phase_y),
    .enable  (blend_enable),
    .shift   (blend_shift),
    .curve   (curve),
    .value   (blend_value)
  );

  // Output unit
  rmsc_output u_output (
    .clk           (clk_pix),
    .reset_n       (pixel_reset_n),
    .value         (blend_value),
    .column_valid  (output_column_valid),
    .column_first  (output_column_first),
    .column_last   (output_column_last),
    .row_phase     (late_row_phase),
    .row_top       (late_row_top),
    .row_second    (late_row_second),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  // Scan chains are stitched in layout
  assign scan_out = 8'd0;

endmodule
