// Input unit of the pixel stream.
//
// Each transfer is registered at the port and then framed by our own column and row
// counters, so TLAST is only checked. After the last row of a frame we generate four flush
// rows at the period measured between the last two row starts. Every column's valid, first
// and last flags then travel down a shift register, and the later units and the stage
// clock enables take their timing from its taps.
module rmsc_input (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [9:0]  s_axis_pixel,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  input  logic [10:0] width_quads,
  input  logic [10:0] height_quads,
  output logic        frame_start,
  output logic [4:0]  status_events,
  output logic        pixel_in_reset,

  output logic        s1_valid,
  output logic [11:0] s1_column,
  output logic [9:0]  s1_pixel,

  output logic [1:0]  row_phase,
  output logic        row_top,
  output logic        row_flush,
  output logic [1:0]  late_row_phase,
  output logic        late_row_top,
  output logic        late_row_second,
  output logic        late_row_flush,

  output logic        raw_fill_left_next,
  output logic        raw_fill_right_next,
  output logic [1:0]  raw_centre_column_next,

  output logic        chroma_column_valid,
  output logic        chroma_column_first,
  output logic        chroma_column_odd,
  output logic        chroma_fill_left_next,
  output logic        chroma_fill_right_next,
  output logic        chroma_centre_odd_next,

  output logic        output_column_valid,
  output logic        output_column_first,
  output logic        output_column_last,

  output logic        raw_buffer_clock_enable,
  output logic        raw_window_clock_enable,
  output logic        estimate_clock_enable,
  output logic        chroma_buffer_clock_enable,
  output logic        chroma_window_clock_enable,
  output logic        blend_clock_enable
);

  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    FLUSH,
    ENDING
  } state_t;

  state_t      state;
  logic        normal_end;
  logic        s1_first;
  logic        s1_last;
  logic [10:0] row_quad;
  logic        row_second;
  logic [15:0] period_count;
  logic        period_full;
  logic [15:0] period;
  logic [4:0]  gap_count;
  logic        blank_done;
  logic        ended;

  // Port registers
  logic       s0_valid;
  logic       s0_user;
  logic       s0_last;
  logic [9:0] s0_pixel;

  // The valid bit is cleared in reset, so the first transfer taken after a release is the
  // one at the third edge, when the state machine already runs.
  always_ff @(posedge clk) begin
    s0_valid <= s_axis_tvalid & reset_n;
    s0_user <= s_axis_tuser;
    s0_last <= s_axis_tlast;
    s0_pixel <= s_axis_pixel;
  end

  // Frame size limits
  logic [10:0] last_column_quad;
  logic [10:0] last_row_quad;

  // These follow the active registers one cycle late. A frame's first row is far from its
  // last column and H is at least 8, so the stale value is never compared in that cycle.
  always_ff @(posedge clk) begin
    last_column_quad <= width_quads - 11'd1;
    last_row_quad <= height_quads - 11'd1;
  end

  // Decisions on the pixel in stage 0
  logic in_row;
  logic s0_is_last;
  logic between_rows;
  logic frame_begin;
  logic row_begin;
  logic frame_abort;
  logic flush_begin;
  logic start;
  logic receiving;
  logic frame_end;
  logic row_before_last;
  logic row_last;

  assign in_row = s1_valid & ~s1_last;
  assign s0_is_last = in_row & ({1'b0, s1_column[11:2]} == last_column_quad) & (s1_column[1:0] == 2'd2);
  assign between_rows = (state == FRAME) & ~in_row & blank_done;
  assign frame_begin = s0_valid & s0_user & (state == IDLE);
  assign row_begin = s0_valid & ~s0_user & between_rows;
  assign frame_abort = s0_valid & s0_user & between_rows;
  assign flush_begin = (state == FLUSH) & ~in_row & (period_count == period);
  assign start = frame_begin | row_begin | flush_begin;
  assign receiving = (state == FRAME) & in_row;
  assign frame_end = (state == ENDING) & normal_end & ended;
  assign row_before_last = (row_quad == last_row_quad) & (row_phase == 2'd2);
  assign row_last = (row_quad == last_row_quad) & (row_phase == 2'd3);

  assign frame_start = frame_begin;

  // Framing state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (frame_begin)
            state <= FRAME;
        end
        FRAME: begin
          if (frame_abort)
            state <= ended ? IDLE : ENDING;
          else if (s0_is_last & row_last)
            state <= FLUSH;
        end
        FLUSH: begin
          if (s0_is_last & (row_phase == 2'd3))
            state <= ENDING;
        end
        ENDING: begin
          if (ended)
            state <= IDLE;
        end
      endcase
    end

    if (state == FLUSH)
      normal_end <= 1'b1;
    else if (frame_abort)
      normal_end <= 1'b0;
  end

  // Row counter and row period. Rows start at least 32 cycles apart, so the incremented
  // quad count can be registered ahead and kept off the path from start.
  logic [10:0] row_quad_next;
  logic        quad_end;

  assign quad_end = row_phase == 2'd3;

  always_ff @(posedge clk) begin
    row_quad_next <= row_quad + 11'd1;

    if (start) begin
      if (frame_begin)
        row_quad <= 11'd0;
      else if (quad_end)
        row_quad <= row_quad_next;
      row_phase <= frame_begin ? 2'd0 : row_phase + 2'd1;
      row_top <= frame_begin | (row_top & ~quad_end);
      row_second <= ~frame_begin & ((row_top & quad_end) | (row_second & ~quad_end));
      row_flush <= flush_begin;
    end

    // The count stops at 65,535. The full flag is set as the count reaches it, which keeps
    // the all-ones detect off the incrementer's carry chain.
    if (start)
      period_count <= 16'd1;
    else if (!period_full)
      period_count <= period_count + 16'd1;
    period_full <= ~start & (period_full | (period_count == 16'hFFFE));

    if (row_begin & row_before_last)
      period <= period_count;
  end

  // Cycles since the last column of a row, counting to 31. A row may start from the 17th,
  // and a frame that has ended may start from the 32nd. Both flags are registered ahead
  // to keep the compares off the path from start.
  always_ff @(posedge clk) begin
    if (s0_is_last)
      gap_count <= 5'd1;
    else if (gap_count != 5'd31)
      gap_count <= gap_count + 5'd1;
    blank_done <= ~s0_is_last & (blank_done | (gap_count == 5'd16));
    ended <= ~s0_is_last & (ended | (gap_count == 5'd30));
  end

  // Stage 1 column
  always_ff @(posedge clk) begin
    s1_valid <= reset_n & (start | in_row);
    s1_first <= reset_n & start;
    s1_last <= reset_n & s0_is_last;
    s1_column <= start ? 12'd0 : s1_column + 12'd1;
    s1_pixel <= s0_valid ? s0_pixel : 10'd0;
  end

  // Status events, in the order LAST, GAP, DROP, SOF, FRAME_END
  always_ff @(posedge clk) begin
    status_events[0] <= reset_n & s0_valid & ((receiving & (s0_last != s0_is_last)) | ((frame_begin | row_begin) & s0_last));
    status_events[1] <= reset_n & receiving & ~s0_valid;
    status_events[2] <= reset_n & s0_valid & ~(frame_begin | row_begin | receiving);
    status_events[3] <= reset_n & s0_valid & s0_user & (receiving | frame_abort);
    status_events[4] <= reset_n & frame_end;
  end

  // Reset flag for the ring domain, straight from a register
  // The flag is held for 64 cycles after the synchronized reset releases, so
  // the ring domain sees it for at least three of its own cycles.
  logic [5:0] reset_hold_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_hold_count <= 6'd63;
      pixel_in_reset <= 1'b1;
    end else begin
      if (reset_hold_count != 6'd0)
        reset_hold_count <= reset_hold_count - 6'd1;
      pixel_in_reset <= reset_hold_count != 6'd0;
    end
  end

  // Column flags by stage. Tap N holds the flags of the column that was in stage 0 N cycles
  // earlier, and a unit's tap is the one it loads its first register from. A window centre
  // is two columns behind the column entering the window. The output port register loads
  // from the last tap, so a pixel leaves OUTPUT_TAP + 2 = 28 cycles after the input column.
  localparam int RAW_WINDOW_TAP = 4;
  localparam int ESTIMATE_TAP = RAW_WINDOW_TAP + 3;
  localparam int CHROMA_TAP = ESTIMATE_TAP + rmsc_pkg::ESTIMATE_LATENCY;
  localparam int CHROMA_WINDOW_TAP = CHROMA_TAP + 3;
  localparam int BLEND_TAP = CHROMA_WINDOW_TAP + 3;
  localparam int OUTPUT_TAP = BLEND_TAP + rmsc_pkg::BLEND_LATENCY;

  logic [OUTPUT_TAP:2]                         valid_delay;
  logic [OUTPUT_TAP:2]                         first_delay;
  logic [OUTPUT_TAP:2]                         last_delay;
  logic [RAW_WINDOW_TAP+1:2][1:0]              column_delay;
  logic [CHROMA_WINDOW_TAP+1:RAW_WINDOW_TAP+2] odd_delay;

  // Only the valid bits are reset. Every user of first or last looks at most two stages
  // behind its own tap, and those stages were loaded from a stage 1 that was clean.
  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_delay <= '0;
    else
      valid_delay <= {valid_delay[OUTPUT_TAP-1:2], s1_valid};
    first_delay <= {first_delay[OUTPUT_TAP-1:2], s1_first};
    last_delay <= {last_delay[OUTPUT_TAP-1:2], s1_last};
    column_delay <= {column_delay[RAW_WINDOW_TAP:2], s1_column[1:0]};
    odd_delay <= {odd_delay[CHROMA_WINDOW_TAP:RAW_WINDOW_TAP+2], column_delay[RAW_WINDOW_TAP+1][0]};
  end

  // Raw window entry, one cycle early because the window registers its own copies
  assign raw_fill_left_next = first_delay[RAW_WINDOW_TAP+1];
  assign raw_fill_right_next = last_delay[RAW_WINDOW_TAP];
  assign raw_centre_column_next = column_delay[RAW_WINDOW_TAP+1];

  // Interpolator output and chroma buffer
  assign chroma_column_valid = valid_delay[CHROMA_TAP];
  assign chroma_column_first = first_delay[CHROMA_TAP];
  assign chroma_column_odd = odd_delay[CHROMA_TAP];

  // Chroma window entry, also one cycle early
  assign chroma_fill_left_next = first_delay[CHROMA_WINDOW_TAP+1];
  assign chroma_fill_right_next = last_delay[CHROMA_WINDOW_TAP];
  assign chroma_centre_odd_next = odd_delay[CHROMA_WINDOW_TAP+1];

  // Blend output, loaded into the output port register
  assign output_column_valid = valid_delay[OUTPUT_TAP];
  assign output_column_first = first_delay[OUTPUT_TAP];
  assign output_column_last = last_delay[OUTPUT_TAP];

  // The row information changes at each row start, which can come 17 cycles after the
  // previous row's last column. The chroma window and the output use it up to 26 cycles
  // after that column, so they get a copy taken one stage before the chroma tap.
  always_ff @(posedge clk) begin
    if (first_delay[CHROMA_TAP-1]) begin
      late_row_phase <= row_phase;
      late_row_top <= row_top;
      late_row_second <= row_second;
      late_row_flush <= row_flush;
    end
  end

  // Stage clock enables. Each covers its group from the first edge a row needs to one edge
  // past the last, and stays high in reset so gated registers see the reset.
  always_ff @(posedge clk) begin
    raw_buffer_clock_enable <= ~reset_n | start | in_row | valid_delay[RAW_WINDOW_TAP-1];
    raw_window_clock_enable <= ~reset_n | start | in_row | valid_delay[RAW_WINDOW_TAP+2];
    estimate_clock_enable <= ~reset_n | valid_delay[ESTIMATE_TAP-1] | valid_delay[CHROMA_TAP-1];
    chroma_buffer_clock_enable <= ~reset_n | valid_delay[CHROMA_TAP-1] | valid_delay[CHROMA_TAP+2];
    chroma_window_clock_enable <= ~reset_n | valid_delay[CHROMA_TAP-1] | valid_delay[CHROMA_WINDOW_TAP+2];
    blend_clock_enable <= ~reset_n | valid_delay[BLEND_TAP-1] | valid_delay[OUTPUT_TAP-1];
  end

endmodule
