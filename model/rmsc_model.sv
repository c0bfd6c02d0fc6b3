// Errai-RMSC reference model of the output, the input framing and the ring registers
package rmsc_model;

  localparam int PIXEL_MAX = 1023;
  localparam int DIFF_MIN = -256;
  localparam int DIFF_MAX = 255;
  localparam int LATENCY = 28;
  localparam int MIN_HBLANK = 16;
  localparam int FRAME_END_DELAY = 32;
  localparam int FLUSH_ROWS = 4;
  localparam int PERIOD_LIMIT = 65535;
  localparam int RECIP_SHIFT = 20;

  // Ring node timing, in clk_ring edges, and the pixel-reset flag's hold in clk_pix cycles
  localparam int RING_FORWARD = 8;
  localparam int RESULT_SETTLE = 3;
  localparam int PIXEL_FLAG_HOLD = 64;
  localparam int FRAME_NUMBERS = 256;

  // Colors
  localparam int RED = 0;
  localparam int GREEN = 1;
  localparam int BLUE = 2;

  // Ring commands and results
  localparam logic [1:0] CMD_READ = 2'b00;
  localparam logic [1:0] CMD_WRITE = 2'b01;
  localparam logic [1:0] CMD_RESERVED = 2'b10;
  localparam logic [1:0] CMD_RESPONSE = 2'b11;
  localparam logic [1:0] RESULT_OK = 2'b00;
  localparam logic [1:0] RESULT_REFUSED = 2'b01;
  localparam logic [1:0] RESULT_BAD_ACCESS = 2'b10;
  localparam logic [1:0] RESULT_BAD_COMMAND = 2'b11;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_NODE_STATUS = 8'h01;
  localparam logic [7:0] ADDR_COMMIT = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_WIDTH = 8'h04;
  localparam logic [7:0] ADDR_HEIGHT = 8'h05;
  localparam logic [7:0] ADDR_BLEND = 8'h06;
  localparam logic [7:0] ADDR_FRAME = 8'h07;
  localparam logic [7:0] ADDR_CURVE = 8'h10;
  localparam logic [15:0] ID_VALUE = 16'h524D;

  // STATUS and NODE_STATUS bits
  localparam int FLAG_LAST = 0;
  localparam int FLAG_GAP = 1;
  localparam int FLAG_DROP = 2;
  localparam int FLAG_SOF = 3;
  localparam int FLAG_FRAME_END = 4;
  localparam int FLAG_LATE = 5;
  localparam int FLAG_COUNT = 6;
  localparam int NODE_COMMIT_PENDING = 0;
  localparam int NODE_PIXEL_RESET = 1;
  localparam int NODE_MALFORMED = 2;

  // Commit visibility at a start of frame
  localparam int COMMIT_NONE = 0;
  localparam int COMMIT_WAITING = 1;
  localparam int COMMIT_UNSURE = 2;

  // COMMIT write data
  localparam int COMMIT_AT_FRAME = 8;

  // Whether a commit may be applied at the start of frame that carries this number
  function automatic bit commit_due(int number, bit at_frame, int target);
    return !at_frame || ((number - target) & (FRAME_NUMBERS - 1)) < FRAME_NUMBERS / 2;
  endfunction

  function automatic int color_of(int cx, int cy);
    if (cx == 0 && cy == 0)
      return RED;
    if (cx == 1 && cy == 1)
      return BLUE;
    return GREEN;
  endfunction

  function automatic int quad_color(int x, int r);
    return color_of((x >>> 1) & 1, (r >>> 1) & 1);
  endfunction

  function automatic int bayer_color(int x, int r);
    return color_of(x & 1, r & 1);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int tap_index(int dx, int dy);
    return (dy + 2) * 5 + dx + 2;
  endfunction

  // Configuration as the pixel domain uses it
  class rmsc_config;
    int width;
    int height;
    bit enable;
    int shift;
    int curve[16];

    function new();
      reset();
    endfunction

    function void reset();
      width = 4096;
      height = 6120;
      enable = 1;
      shift = 3;
      curve = '{0, 0, 0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 16, 16, 16};
    endfunction

    function rmsc_config copy();
      rmsc_config other = new();
      other.width = width;
      other.height = height;
      other.enable = enable;
      other.shift = shift;
      other.curve = curve;
      return other;
    endfunction

    function string describe();
      return $sformatf("W %0d H %0d enable %0d shift %0d curve %p", width, height, enable, shift, curve);
    endfunction
  endclass

  // Per-phase constants of the estimator and interpolator
  class rmsc_tables;
    int directions;
    int step_x[6];
    int step_y[6];
    int step_weight[6];
    int pair_count[4][4][6];
    int pair_first[4][4][6][10];
    int pair_second[4][4][6][10];
    int term_count[4][4][6][3];
    int term_tap[4][4][6][3][24];
    int term_weight[4][4][6][3][24];
    int term_recip[4][4][6][3];
    int largest_sum;

    function new(int directions);
      this.directions = directions;
      step_x = '{1, 0, 1, 1, 3, 3};
      step_y = '{0, 1, 1, -1, 1, -1};
      step_weight = '{3, 3, 5, 5, 10, 10};
      largest_sum = 0;
      for (int py = 0; py < 4; py++)
        for (int px = 0; px < 4; px++)
          for (int d = 0; d < 6; d++)
            build(px, py, d);
    endfunction

    static function int along_weight(int along);
      if (along <= 2)
        return 4;
      if (along <= 4)
        return 2;
      return 1;
    endfunction

    static function int across_weight(int across);
      case (across)
        0: return 4;
        1: return 2;
        2: return 1;
        default: return 0;
      endcase
    endfunction

    function void build(int px, int py, int d);
      int sx = step_x[d];
      int sy = step_y[d];

      // Same-color gradient pairs
      pair_count[py][px][d] = 0;
      for (int dy = -2; dy <= 2; dy++)
        for (int dx = -2; dx <= 2; dx++) begin
          int bx = dx + sx;
          int by = dy + sy;
          if (bx >= -2 && bx <= 2 && by >= -2 && by <= 2 &&
              quad_color(px + dx, py + dy) == quad_color(px + bx, py + by)) begin
            pair_first[py][px][d][pair_count[py][px][d]] = tap_index(dx, dy);
            pair_second[py][px][d][pair_count[py][px][d]] = tap_index(bx, by);
            pair_count[py][px][d]++;
          end
        end

      // Directional weights per color
      for (int k = 0; k < 3; k++) begin
        int sum = 0;
        int count = 0;
        for (int dy = -2; dy <= 2; dy++)
          for (int dx = -2; dx <= 2; dx++)
            if (quad_color(px + dx, py + dy) == k) begin
              int weight = along_weight(magnitude(dx * sx + dy * sy)) * across_weight(magnitude(dx * sy - dy * sx));
              term_tap[py][px][d][k][count] = tap_index(dx, dy);
              term_weight[py][px][d][k][count] = weight;
              sum += weight;
              count++;
            end

        // With no weighted position of this color, a plain mean is taken
        if (sum == 0) begin
          for (int i = 0; i < count; i++)
            term_weight[py][px][d][k][i] = 1;
          sum = count;
        end

        term_count[py][px][d][k] = count;
        term_recip[py][px][d][k] = ((1 << RECIP_SHIFT) + sum - 1) / sum;
        if (sum > largest_sum && quad_color(px, py) != k)
          largest_sum = sum;
      end
    endfunction

    function int estimate(int px, int py, int d, int k, const ref int tap[25]);
      longint total = 0;
      if (quad_color(px, py) == k)
        return tap[12];
      for (int i = 0; i < term_count[py][px][d][k]; i++)
        total += longint'(term_weight[py][px][d][k][i]) * tap[term_tap[py][px][d][k][i]];
      return int'((total * term_recip[py][px][d][k]) >>> RECIP_SHIFT);
    endfunction

    function int gradient(int px, int py, int d, const ref int tap[25]);
      int sum = 0;
      for (int i = 0; i < pair_count[py][px][d]; i++)
        sum += magnitude(tap[pair_first[py][px][d][i]] - tap[pair_second[py][px][d][i]]);
      return step_weight[d] * sum;
    endfunction

    // Value and color difference of one site from its filled raw window
    function void remosaic(int x, int r, const ref int tap[25], output int value, output int diff);
      int px = x & 3;
      int py = r & 3;
      int best = 0;
      int best_gradient = gradient(px, py, 0, tap);
      int site_color = bayer_color(x, r);
      int green;

      for (int d = 1; d < directions; d++) begin
        int g = gradient(px, py, d, tap);
        if (g < best_gradient) begin
          best = d;
          best_gradient = g;
        end
      end

      value = estimate(px, py, best, site_color, tap);
      green = estimate(px, py, best, GREEN, tap);
      diff = clamp(value - green, DIFF_MIN, DIFF_MAX);
    endfunction
  endclass

  // One frame as received, with its expected output computed on demand
  class rmsc_frame;
    rmsc_tables tables;
    rmsc_config config_used;
    int width;
    int height;
    int raw[][];
    int chroma_value[][];
    int chroma_diff[][];
    bit chroma_ready[][];
    int missing;

    function new(rmsc_tables tables, rmsc_config config_used);
      this.tables = tables;
      this.config_used = config_used.copy();
      width = config_used.width;
      height = config_used.height;
      raw = new[height];
      chroma_value = new[height];
      chroma_diff = new[height];
      chroma_ready = new[height];
      missing = 0;
    endfunction

    function void set_pixel(int x, int r, int value);
      if (raw[r].size() == 0)
        raw[r] = new[width];
      raw[r][x] = value;
    endfunction

    // Raw edge fill keeps the Quad-Bayer color pair
    function int raw_pixel(int x, int r);
      int row = (r < 0) ? 2 : (r >= height) ? height - 3 : r;
      int column = (x < 0) ? 2 : (x >= width) ? width - 3 : x;
      if (raw[row].size() == 0) begin
        missing++;
        return 0;
      end
      return raw[row][column];
    endfunction

    static function int mirror(int i, int size);
      if (i < 0)
        return -i;
      if (i >= size)
        return 2 * (size - 1) - i;
      return i;
    endfunction

    function void chroma(int x, int r, output int value, output int diff);
      int row = mirror(r, height);
      int column = mirror(x, width);
      if (chroma_ready[row].size() == 0) begin
        chroma_ready[row] = new[width];
        chroma_value[row] = new[width];
        chroma_diff[row] = new[width];
      end
      if (!chroma_ready[row][column]) begin
        int tap[25];
        int v;
        int d;
        for (int dy = -2; dy <= 2; dy++)
          for (int dx = -2; dx <= 2; dx++)
            tap[tap_index(dx, dy)] = raw_pixel(column + dx, row + dy);
        tables.remosaic(column, row, tap, v, d);
        chroma_value[row][column] = v;
        chroma_diff[row][column] = d;
        chroma_ready[row][column] = 1;
      end
      value = chroma_value[row][column];
      diff = chroma_diff[row][column];
    endfunction

    function int chroma_diff_at(int x, int r);
      int v;
      int d;
      chroma(x, r, v, d);
      return d;
    endfunction

    function int output_pixel(int x, int r);
      return output_pixel_with(x, r, config_used);
    endfunction

    // The chroma pixels do not depend on the configuration, so any one can be tried
    function int output_pixel_with(int x, int r, rmsc_config blend_config);
      int v0;
      int d0;
      int energy = 0;
      int index;
      int weight;
      int lowpass;
      int delta;
      int near[8];
      int offset_x[8] = '{-2, 2, 0, 0, -2, 2, -2, 2};
      int offset_y[8] = '{0, 0, -2, 2, -2, -2, 2, 2};

      chroma(x, r, v0, d0);
      if (bayer_color(x, r) == GREEN)
        return v0;

      for (int i = 0; i < 8; i++) begin
        near[i] = chroma_diff_at(x + offset_x[i], r + offset_y[i]);
        energy += magnitude(near[i] - d0);
      end

      index = energy >>> blend_config.shift;
      if (index > 15)
        index = 15;
      weight = blend_config.enable ? blend_config.curve[index] : 0;
      lowpass = (4 * d0 + 2 * (near[0] + near[1] + near[2] + near[3]) + near[4] + near[5] + near[6] + near[7] + 8) >>> 4;
      delta = (weight * (lowpass - d0) + 8) >>> 4;
      return clamp(v0 + delta, 0, PIXEL_MAX);
    endfunction
  endclass

  // Input framing, flush rows and protocol flags, one call per clk_pix edge
  class rmsc_input_model;
    typedef enum {IDLE, ROW, BLANK, FLUSH, ENDING} state_e;

    rmsc_tables tables;
    rmsc_config active;
    rmsc_frame frame;
    state_e state;
    int row;
    longint row_start;
    longint previous_row_start;
    longint row_end;
    longint period;
    longint end_cycle;
    bit [FLAG_COUNT-1:0] flags;
    realtime flag_time[FLAG_COUNT];
    int frames_started;
    int frame_number;
    int frame_number_previous;
    realtime frame_number_time;

    // What the last edge did
    bit commit_applied;
    bit commit_late;
    int output_row;
    rmsc_frame output_frame;
    string hazard;

    function new(rmsc_tables tables);
      this.tables = tables;
      active = new();
      for (int b = 0; b < FLAG_COUNT; b++)
        flag_time[b] = 0;
      frames_started = 0;
      frame_number = 0;
      frame_number_previous = 0;
      frame_number_time = 0;
      reset(0);
    endfunction

    function void clear_events();
      commit_applied = 0;
      commit_late = 0;
      output_row = -1;
      output_frame = null;
      hazard = "";
    endfunction

    function void set_flag(int b, realtime now);
      if (!flags[b]) begin
        flags[b] = 1;
        flag_time[b] = now;
      end
    endfunction

    function void clear_flags(realtime now);
      for (int b = 0; b < FLAG_COUNT; b++)
        if (flags[b]) begin
          flags[b] = 0;
          flag_time[b] = now;
        end
    endfunction

    function void set_frame_number(int number, realtime now);
      if (number != frame_number) begin
        frame_number_previous = frame_number;
        frame_number = number;
        frame_number_time = now;
      end
    endfunction

    // Synchronized pixel reset acting at this edge
    function void reset(realtime now);
      clear_events();
      active.reset();
      clear_flags(now);
      set_frame_number(0, now);
      state = IDLE;
      frame = null;
      row = 0;
    endfunction

    function void start_row(longint cycle, realtime now);
      previous_row_start = row_start;
      row_start = cycle;
      state = ROW;
      if (row >= FLUSH_ROWS) begin
        output_row = row - FLUSH_ROWS;
        output_frame = frame;
      end
    endfunction

    function void take_pixel(longint cycle, bit valid, bit user, bit last, int data, realtime now);
      int column = int'(cycle - row_start);
      if (valid) begin
        if (user && column != 0)
          set_flag(FLAG_SOF, now);
        if (last != (column == frame.width - 1))
          set_flag(FLAG_LAST, now);
        frame.set_pixel(column, row, data & PIXEL_MAX);
      end
      else begin
        set_flag(FLAG_GAP, now);
        frame.set_pixel(column, row, 0);
      end

      if (column == frame.width - 1) begin
        row_end = cycle;
        if (row == frame.height - 1) begin
          period = row_start - previous_row_start;
          if (period > PERIOD_LIMIT)
            period = PERIOD_LIMIT;
          end_cycle = row_start + FLUSH_ROWS * period + frame.width - 1 + FRAME_END_DELAY;
          state = FLUSH;
        end
        else
          state = BLANK;
      end
    endfunction

    function void step(longint cycle, bit valid, bit user, bit last, int data, realtime now,
                       int commit_state, rmsc_config commit_config, bit at_frame, int target);
      bit frame_end = 0;

      clear_events();

      // Flush rows and the end of a frame
      if (state == FLUSH) begin
        for (int k = 0; k < FLUSH_ROWS; k++)
          if (cycle == row_start + (k + 1) * period) begin
            output_row = frame.height - FLUSH_ROWS + k;
            output_frame = frame;
          end
        frame_end = (cycle == end_cycle);
      end
      if ((state == FLUSH || state == ENDING) && cycle >= end_cycle)
        state = IDLE;

      case (state)
        IDLE: begin
          if (valid && user) begin
            bit due = commit_due(frame_number, at_frame, target);
            if (commit_state == COMMIT_UNSURE && due)
              hazard = "start of frame while a commit request may be crossing";
            if (commit_state == COMMIT_WAITING && due) begin
              active = commit_config.copy();
              clear_flags(now);
              commit_applied = 1;
              if (at_frame && frame_number != target) begin
                set_flag(FLAG_LATE, now);
                commit_late = 1;
              end
            end
            frame = new(tables, active);
            frames_started++;
            set_frame_number((frame_number + 1) % FRAME_NUMBERS, now);
            row = 0;
            start_row(cycle, now);
            take_pixel(cycle, valid, user, last, data, now);
          end
          else if (valid)
            set_flag(FLAG_DROP, now);
        end

        ROW:
          take_pixel(cycle, valid, user, last, data, now);

        BLANK: begin
          if (valid) begin
            if (cycle <= row_end + MIN_HBLANK)
              set_flag(FLAG_DROP, now);
            else if (user) begin
              set_flag(FLAG_SOF, now);
              set_flag(FLAG_DROP, now);
              end_cycle = row_end + FRAME_END_DELAY;
              state = (cycle >= end_cycle) ? IDLE : ENDING;
            end
            else begin
              row++;
              start_row(cycle, now);
              take_pixel(cycle, valid, user, last, data, now);
            end
          end
        end

        default: begin
          if (valid)
            set_flag(FLAG_DROP, now);
        end
      endcase

      // A start in the end cycle may apply a commit, whose clear loses to FRAME_END
      if (frame_end)
        set_flag(FLAG_FRAME_END, now);
    endfunction
  endclass

  // Ring packet framing
  class rmsc_ring_parser;
    int count;
    logic [7:0] bytes[4];
    bit complete;
    bit malformed;

    function new();
      reset();
    endfunction

    function void reset();
      count = 0;
      complete = 0;
      malformed = 0;
    endfunction

    function void step(bit valid, bit sop, logic [7:0] data);
      complete = 0;
      malformed = 0;
      if (!valid) begin
        if (count != 0)
          malformed = 1;
        count = 0;
        return;
      end
      if (sop) begin
        if (count != 0)
          malformed = 1;
        bytes[0] = data;
        count = 1;
        return;
      end
      if (count == 0) begin
        malformed = 1;
        return;
      end
      bytes[count] = data;
      count++;
      if (count == 4) begin
        complete = 1;
        count = 0;
      end
    endfunction
  endclass

  // Ring-domain registers and the outcome of a request
  class rmsc_ring_registers;
    logic [15:0] width;
    logic [15:0] height;
    logic [15:0] blend;
    logic [15:0] curve[16];
    bit malformed;

    function new();
      reset();
    endfunction

    function void reset();
      rmsc_config defaults = new();
      width = 16'(defaults.width / 4);
      height = 16'(defaults.height / 4);
      blend = {9'd0, 3'(defaults.shift), 3'd0, defaults.enable};
      for (int i = 0; i < 16; i++)
        curve[i] = 16'(defaults.curve[i]);
      malformed = 0;
    endfunction

    static function bit is_staging(logic [7:0] address);
      return address == ADDR_WIDTH || address == ADDR_HEIGHT || address == ADDR_BLEND ||
             (address >= ADDR_CURVE && address <= ADDR_CURVE + 15);
    endfunction

    static function bit is_mapped(logic [7:0] address);
      return address <= ADDR_FRAME || is_staging(address);
    endfunction

    // Requests whose result waits for the pixel-reset flag
    static function bit needs_pixel(logic [1:0] command, logic [7:0] address);
      return (command == CMD_WRITE && address == ADDR_COMMIT) ||
             (command == CMD_READ && (address == ADDR_STATUS || address == ADDR_FRAME));
    endfunction

    static function bit is_writable(logic [7:0] address);
      return address == ADDR_NODE_STATUS || address == ADDR_COMMIT || is_staging(address);
    endfunction

    static function bit in_range(logic [7:0] address, logic [15:0] value);
      if (address == ADDR_WIDTH)
        return value[10:0] >= 4 && value[10:0] <= 1024;
      if (address == ADDR_HEIGHT)
        return value[10:0] >= 2 && value[10:0] <= 1530;
      if (address >= ADDR_CURVE)
        return value[4:0] <= 16;
      return 1;
    endfunction

    function logic [15:0] read_value(logic [7:0] address, bit pending, bit pixel_reset,
                                     logic [FLAG_COUNT-1:0] status, int frame_number);
      case (address)
        ADDR_ID: return ID_VALUE;
        ADDR_NODE_STATUS: return {13'd0, malformed, pixel_reset, pending};
        ADDR_COMMIT: return 16'd0;
        ADDR_STATUS: return {10'd0, status};
        ADDR_WIDTH: return width;
        ADDR_HEIGHT: return height;
        ADDR_BLEND: return blend;
        ADDR_FRAME: return 16'(frame_number);
        default: return curve[address - ADDR_CURVE];
      endcase
    endfunction

    // Checks in the order command, address and direction, state, value. The
    // flag argument tells whether the pixel-reset flag was seen while the
    // result settled.
    function logic [1:0] result(logic [1:0] command, logic [7:0] address, logic [15:0] value,
                                bit pending, bit flag_seen);
      if (command == CMD_RESERVED)
        return RESULT_BAD_COMMAND;
      if (!is_mapped(address))
        return RESULT_BAD_ACCESS;
      if (command == CMD_WRITE && !is_writable(address))
        return RESULT_BAD_ACCESS;
      if (command == CMD_WRITE && is_staging(address) && pending)
        return RESULT_REFUSED;
      if (command == CMD_WRITE && address == ADDR_COMMIT && pending)
        return RESULT_REFUSED;
      if (needs_pixel(command, address) && flag_seen)
        return RESULT_REFUSED;
      if (command == CMD_WRITE && !in_range(address, value))
        return RESULT_BAD_ACCESS;
      return RESULT_OK;
    endfunction

    // A fault detected in the write's own cycle keeps MALFORMED set
    function void write(logic [7:0] address, logic [15:0] value, bit keep_malformed);
      case (address)
        ADDR_NODE_STATUS:
          if (value[NODE_MALFORMED] && !keep_malformed)
            malformed = 0;
        ADDR_WIDTH: width = {5'd0, value[10:0]};
        ADDR_HEIGHT: height = {5'd0, value[10:0]};
        ADDR_BLEND: blend = {9'd0, value[6:4], 3'd0, value[0]};
        default:
          if (address >= ADDR_CURVE)
            curve[address - ADDR_CURVE] = {11'd0, value[4:0]};
      endcase
    endfunction

    function rmsc_config staged();
      rmsc_config staged_config = new();
      staged_config.width = 4 * int'(width);
      staged_config.height = 4 * int'(height);
      staged_config.enable = blend[0];
      staged_config.shift = int'(blend[6:4]);
      for (int i = 0; i < 16; i++)
        staged_config.curve[i] = int'(curve[i]);
      return staged_config;
    endfunction
  endclass

  // Whole-frame reference, used for the model's own checks
  function automatic void remosaic_image(rmsc_tables tables, rmsc_config config_used,
                                         const ref int image[], ref int result[]);
    rmsc_frame frame = new(tables, config_used);
    result = new[config_used.width * config_used.height];
    for (int r = 0; r < config_used.height; r++)
      for (int x = 0; x < config_used.width; x++)
        frame.set_pixel(x, r, image[r * config_used.width + x]);
    for (int r = 0; r < config_used.height; r++)
      for (int x = 0; x < config_used.width; x++)
        result[r * config_used.width + x] = frame.output_pixel(x, r);
  endfunction

endpackage
