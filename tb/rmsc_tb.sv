`timescale 1ns/1ps
// Errai-RMSC self-checking top-level testbench
module rmsc_tb;
  import rmsc_model::*;

  // Must follow the default NUM_DIRECTIONS of rmsc
  localparam int DIRECTIONS = 6;

  localparam real RING_PERIOD = 20.0;
  localparam real RING_PHASE = 7.3;
  localparam int ERROR_LIMIT = 10;
  localparam logic [3:0] DEFAULT_NODE = 4'hA;
  localparam int LONG_PERIOD = 34000;
  localparam int SHORT_RESET = 16;

  // Clocks and ports
  real pix_period = 0.941;
  logic clk_pix = 0;
  logic clk_ring = 0;
  logic rst_pix_n = 0;
  logic rst_ring_n = 0;
  logic [15:0] s_axis_tdata = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tuser = 0;
  logic s_axis_tlast = 0;
  logic [15:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic ring_in_valid = 0;
  logic ring_in_sop = 0;
  logic [7:0] ring_in_data = 0;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [7:0] ring_out_data;
  logic [3:0] ring_node_id = DEFAULT_NODE;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  rmsc dut (
    .clk_pix(clk_pix),
    .clk_ring(clk_ring),
    .rst_pix_n(rst_pix_n),
    .rst_ring_n(rst_ring_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run selection
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit finished = 0;

  // Model
  rmsc_tables tables = null;
  rmsc_input_model input_model = null;
  rmsc_ring_registers ring_registers = null;
  rmsc_ring_parser ring_parser = null;

  // Pixel clock
  initial begin
    int period_ps;
    if ($value$plusargs("period_ns=%f", pix_period))
      $display("clk_pix period %0.3f ns", pix_period);
    period_ps = int'(pix_period * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk_pix = 1;
      #((period_ps / 2) / 1000.0) clk_pix = 0;
    end
  end

  // Ring clock, with a phase that is no multiple of the pixel period
  initial begin
    #(RING_PHASE);
    forever begin
      clk_ring = 1;
      #(RING_PERIOD / 2) clk_ring = 0;
      #(RING_PERIOD / 2);
    end
  end

  // Stimulus hashing, the same in every simulator

  function automatic int unsigned mix(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7feb352d;
    value ^= value >> 15;
    value *= 32'h846ca68b;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic int unsigned hash3(int a, int b, int c);
    return mix(mix(mix(32'(a) + 32'h9e3779b9) ^ 32'(b)) ^ 32'(c));
  endfunction

  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state = mix(random_state + 32'h6d2b79f5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Image content
  localparam int IMAGE_FLAT = 0;
  localparam int IMAGE_COLOR = 1;
  localparam int IMAGE_RANDOM = 2;
  localparam int IMAGE_EXTREME = 3;
  localparam int IMAGE_SCENE = 4;
  localparam int IMAGE_STRIPES = 5;
  localparam int IMAGE_GRAIN = 6;
  localparam int IMAGE_KINDS = 7;

  // Constant along (3, -1) and (3, 1), not drawn by the random run. The
  // shallow one keeps a small swing so that color differences stay clear of
  // their clamp.
  localparam int IMAGE_DIAGONAL = 7;
  localparam int IMAGE_SHALLOW = 8;

  class image_source;
    int kind;
    int image_seed;
    int width;
    int shade[3];

    function new(int kind, int image_seed, int width);
      this.kind = kind;
      this.image_seed = image_seed;
      this.width = width;
      for (int k = 0; k < 3; k++)
        shade[k] = int'(hash3(image_seed, k, 7) % 1024);
    endfunction

    function int scene(int x, int r);
      int noise = int'(hash3(x, r, image_seed) % 33) - 16;
      int zone = (x * 8) / width;
      int shift = image_seed % 13;
      int level;
      int gain[3] = '{760, 1000, 610};

      case (zone)
        0: level = ((x * 1024) / width) * 6 + r * 20;
        1: level = 180 + r * 70 + int'(hash3(x, r, image_seed + 1) % 80);
        2: level = (((x - 3 * r + shift) & 63) < 32) ? 140 : 860;
        3: level = ((x + shift) & 1) ? 900 : 110;
        4: level = ((x + r + shift) % 3 == 0) ? 960 : 280;
        5: level = ((((x + shift) >> 1) ^ (r >> 1)) & 1) ? 820 : 190;
        6: level = int'(hash3(x, r, image_seed + 2) % 1024);
        default: level = 512 + ((((x * x) >> 4) + shift * 17) & 511) - 256;
      endcase

      level = (level * gain[quad_color(x, r)]) / 1000 + noise;
      return clamp(level, 0, PIXEL_MAX);
    endfunction

    // Colored noise whose amplitude rises along the row, to reach every curve entry
    function int grain(int x, int r);
      int amplitude = 1 + (x * 97 / width) % 48;
      int noise = int'(hash3(x, r, image_seed) % (2 * amplitude + 1)) - amplitude;
      return clamp(300 + shade[quad_color(x, r)] / 2 + noise, 0, PIXEL_MAX);
    endfunction

    function int value(int x, int r);
      case (kind)
        IMAGE_FLAT: return shade[0];
        IMAGE_COLOR: return shade[quad_color(x, r)];
        IMAGE_RANDOM: return int'(hash3(x, r, image_seed) % 1024);
        IMAGE_EXTREME: return (hash3(x, r, image_seed) & 32'h20) ? PIXEL_MAX : 0;
        IMAGE_STRIPES: return ((x + r * (image_seed % 3)) & 1) ? shade[quad_color(x, r)] : shade[(quad_color(x, r) + 1) % 3];
        IMAGE_GRAIN: return grain(x, r);
        IMAGE_DIAGONAL: return int'(hash3(x + 3 * r, 0, image_seed) % 1024);
        IMAGE_SHALLOW: return 448 + int'(hash3(3 * r - x + 4096, 0, image_seed) % 128);
        default: return scene(x, r);
      endcase
    endfunction
  endclass

  // Pixel stimulus, one item per clk_pix edge

  typedef struct {
    bit reset_n;
    bit valid;
    bit user;
    bit last;
    logic [15:0] data;
  } pixel_item_t;

  pixel_item_t pixel_queue[$];
  bit pixel_queued_level = 0;
  bit idle_noise = 0;
  bit data_noise = 0;

  // Output rows the model expects
  typedef struct {
    rmsc_frame frame;
    int row;
    longint first;
    longint last;
  } output_row_t;

  output_row_t output_rows[$];

  // Pixel-domain state the ring needs
  localparam realtime NEVER = 1.0e12;
  bit pixel_sync_first = 1;
  bit pixel_sync_second = 1;
  bit pixel_in_reset = 0;
  realtime reset_begin[$];
  realtime reset_finish[$];
  realtime ring_settle_until = 0;
  bit pixel_checking = 0;
  longint pixel_edge = 0;

  // Measured figures
  longint seen_previous_valid = 0;
  longint seen_row_start = -1;
  longint seen_row_count = 0;
  longint seen_line_min = 0;
  longint seen_line_max = 0;
  longint seen_last_valid = -1;
  longint seen_vblank_gap = -1;
  longint seen_row_pixels_min = 0;
  longint seen_row_pixels_max = 0;
  longint seen_latency_min = 0;
  longint seen_latency_max = 0;
  int seen_frames = 0;
  int seen_pixels = 0;
  longint row_four_edges[$];

  function automatic void pixel_push(bit valid, bit user, bit last, int data);
    pixel_item_t item;
    item.reset_n = pixel_queued_level;
    item.valid = valid;
    item.user = user;
    item.last = last;
    item.data = 16'(data);
    pixel_queue.push_back(item);
  endfunction

  function automatic void pixel_idle(int cycles);
    for (int i = 0; i < cycles; i++)
      pixel_push(0, 0, 0, 0);
  endfunction

  function automatic void pixel_reset_level(bit level);
    pixel_queued_level = level;
  endfunction

  // Pull rst_pix_n low from the next clk_pix edge on, over whatever is queued
  function automatic void pixel_reset_pulse(int cycles);
    while (pixel_queue.size() < cycles)
      pixel_push(0, 0, 0, 0);
    for (int i = 0; i < cycles; i++)
      pixel_queue[i].reset_n = 0;
  endfunction

  function automatic int upper_noise(int x, int r);
    return data_noise ? int'(hash3(x, r, 99) & 32'hFC00) : 0;
  endfunction

  function automatic void push_row(image_source image, int r, int width, bit first);
    for (int x = 0; x < width; x++)
      pixel_push(1, first && x == 0, x == width - 1, image.value(x, r) | upper_noise(x, r));
  endfunction

  function automatic void push_frame(image_source image, int width, int height, int hblank);
    for (int r = 0; r < height; r++) begin
      push_row(image, r, width, r == 0);
      if (r < height - 1)
        pixel_idle(hblank);
    end
  endfunction

  // Next frame in the end cycle of the last one, the earliest it may start.
  // That cycle comes 4 * P + 32 cycles after the last pixel, so 4 * P + 31
  // idle cycles go between them.
  function automatic void push_min_vblank(int width, int hblank);
    pixel_idle(FLUSH_ROWS * (width + hblank) + FRAME_END_DELAY - 1);
  endfunction

  task automatic pixel_drain();
    while (pixel_queue.size() != 0)
      @(negedge clk_pix);
  endtask

  task automatic pixel_wait_idle();
    pixel_drain();
    while (input_model.state != rmsc_input_model::IDLE || output_rows.size() != 0)
      @(negedge clk_pix);
    repeat (4) @(negedge clk_pix);
  endtask

  task automatic pixel_cycles(int cycles);
    repeat (cycles) @(negedge clk_pix);
  endtask

  // Commit handshake as the bench sees it
  localparam int COMMIT_IDLE = 0;
  localparam int COMMIT_RAISED = 1;
  localparam int COMMIT_APPLIED = 2;

  int commit_phase = COMMIT_IDLE;
  bit commit_unresolved = 0;
  realtime commit_raise_time = 0;
  realtime commit_apply_time = 0;
  realtime commit_drop_time = -1000;
  rmsc_config commit_config = null;
  bit commit_at_frame = 0;
  int commit_target = 0;
  bit parsed_at_frame = 0;
  int parsed_target = 0;
  int commits_applied = 0;
  int applied_frame = -1;
  bit applied_late = 0;

  function automatic realtime commit_settle();
    return 10 * RING_PERIOD + 10 * pix_period;
  endfunction

  function automatic int commit_visibility(realtime now);
    if (commit_unresolved)
      return COMMIT_UNSURE;
    if (commit_phase == COMMIT_RAISED)
      return (now < commit_raise_time + RING_PERIOD + 4 * pix_period) ? COMMIT_UNSURE : COMMIT_WAITING;
    if (now < commit_drop_time + 4 * pix_period)
      return COMMIT_UNSURE;
    return COMMIT_NONE;
  endfunction

  // 0, 1, or 2 when either can be seen
  function automatic int commit_pending_at(realtime at);
    if (commit_phase == COMMIT_RAISED)
      return 1;
    if (commit_phase == COMMIT_APPLIED) begin
      if (at < commit_apply_time)
        return 1;
      if (at < commit_apply_time + commit_settle())
        return 2;
    end
    return 0;
  endfunction

  function automatic bit ring_edge_between(realtime from, realtime to);
    realtime next_edge = RING_PHASE + $ceil((from - RING_PHASE) / RING_PERIOD) * RING_PERIOD;
    return next_edge <= to;
  endfunction

  function automatic realtime ring_edge_time(longint edge_number);
    return RING_PHASE + (edge_number - 1) * RING_PERIOD;
  endfunction

  function automatic longint first_edge_after(realtime at);
    return longint'($floor((at - RING_PHASE) / RING_PERIOD)) + 2;
  endfunction

  // Pixel reset and its flag as 1 or 0 where certain, and 2 near a change

  function automatic int pixel_reset_state(realtime at);
    realtime margin = 2 * pix_period;
    int state = 0;
    foreach (reset_begin[i]) begin
      if (at >= reset_begin[i] + margin && at <= reset_finish[i] - margin)
        return 1;
      if (at > reset_begin[i] - margin && at < reset_finish[i] + margin)
        state = 2;
    end
    return state;
  endfunction

  function automatic int pixel_flag_state(realtime at);
    realtime margin = 4 * pix_period;
    int state = 0;
    foreach (reset_begin[i]) begin
      realtime fall = reset_finish[i] + (PIXEL_FLAG_HOLD - 1) * pix_period;
      if (at >= reset_begin[i] + margin && at <= fall - margin)
        return 1;
      if (at > reset_begin[i] - margin && at < fall + margin)
        state = 2;
    end
    return state;
  endfunction

  // Decoded from three ring cycles before a pixel reset to 64 pixel cycles and three ring cycles after it
  function automatic bit pixel_reset_near(realtime decode);
    foreach (reset_begin[i])
      if (decode >= reset_begin[i] - 3 * RING_PERIOD &&
          decode <= reset_finish[i] + PIXEL_FLAG_HOLD * pix_period + 3 * RING_PERIOD)
        return 1;
    return 0;
  endfunction

  // The flag seen through the two-stage synchronizer at the decoding edge or
  // the three after it was taken at one of the edges from one before the
  // decoding edge to one after it. Near a reset either outcome is allowed.
  function automatic int flag_refusal(realtime decode);
    bit refused = pixel_reset_state(decode) == 1;
    for (int k = -1; k <= 1; k++)
      if (pixel_flag_state(decode + k * RING_PERIOD) == 1)
        refused = 1;
    if (refused && !pixel_reset_near(decode))
      fail("model: a refusal outside the window around a pixel reset");
    if (decode < ring_settle_until)
      return refused ? 1 : 2;
    return refused ? 1 : pixel_reset_near(decode) ? 2 : 0;
  endfunction

  // NODE_STATUS.PIXEL_RESET sampled at this edge holds the flag from one or two edges before
  function automatic int pixel_reset_bit(realtime sample);
    int later = pixel_flag_state(sample - RING_PERIOD);
    int earlier = pixel_flag_state(sample - 2 * RING_PERIOD);
    if (sample < ring_settle_until)
      return 2;
    return (later == earlier) ? later : 2;
  endfunction

  // Check what the last edge set, then drive the next one

  function automatic void check_pixel_outputs();
    longint transfer = pixel_edge + 1;
    bit expect_valid = 0;
    bit expect_user = 0;
    bit expect_last = 0;
    logic [15:0] expect_data = 0;
    int x = 0;
    int r = 0;

    while (output_rows.size() != 0 && output_rows[0].last < transfer)
      void'(output_rows.pop_front());
    if (output_rows.size() != 0 && output_rows[0].first <= transfer) begin
      x = int'(transfer - output_rows[0].first);
      r = output_rows[0].row;
      expect_valid = 1;
      expect_user = (x == 0 && r == 0);
      expect_last = (x == output_rows[0].frame.width - 1);
      expect_data = 16'(output_rows[0].frame.output_pixel(x, r));
      if (output_rows[0].frame.missing != 0)
        fail("model read a raw row that was never received");
    end

    if (!pixel_checking)
      return;

    if (m_axis_tvalid !== expect_valid || m_axis_tuser !== expect_user || m_axis_tlast !== expect_last ||
        m_axis_tdata !== expect_data) begin
      if (expect_valid)
        fail($sformatf("m_axis at edge %0d: got valid %b user %b last %b data %h, expected pixel (%0d, %0d) user %b last %b data %h",
                       transfer, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata, x, r, expect_user, expect_last, expect_data));
      else
        fail($sformatf("m_axis at edge %0d: got valid %b user %b last %b data %h, expected idle with zero data",
                       transfer, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata));
    end

    // Figures from what the outputs did
    if (m_axis_tvalid === 1'b1) begin
      seen_pixels++;
      if (!seen_previous_valid) begin
        if (m_axis_tuser === 1'b1) begin
          seen_frames++;
          if (seen_last_valid >= 0)
            seen_vblank_gap = transfer - seen_last_valid;
          if (row_four_edges.size() != 0) begin
            longint latency = transfer - row_four_edges.pop_front();
            if (seen_latency_min == 0 || latency < seen_latency_min)
              seen_latency_min = latency;
            if (latency > seen_latency_max)
              seen_latency_max = latency;
          end
        end
        else if (seen_row_start >= 0) begin
          longint line = transfer - seen_row_start;
          if (seen_line_min == 0 || line < seen_line_min)
            seen_line_min = line;
          if (line > seen_line_max)
            seen_line_max = line;
        end
        seen_row_start = transfer;
        seen_row_count = 0;
      end
      seen_row_count++;
      if (m_axis_tlast === 1'b1) begin
        if (seen_row_pixels_min == 0 || seen_row_count < seen_row_pixels_min)
          seen_row_pixels_min = seen_row_count;
        if (seen_row_count > seen_row_pixels_max)
          seen_row_pixels_max = seen_row_count;
      end
      seen_last_valid = transfer;
    end
    seen_previous_valid = (m_axis_tvalid === 1'b1);
  endfunction

  function automatic void drive_pixel();
    pixel_item_t item;
    longint cycle = pixel_edge + 1;
    realtime now = $realtime;
    bit in_reset;

    if (pixel_queue.size() != 0)
      item = pixel_queue.pop_front();
    else begin
      item.reset_n = pixel_queued_level;
      item.valid = 0;
      item.user = 0;
      item.last = 0;
      item.data = 0;
    end

    // Idle cycles may carry junk, which no transfer takes
    if (!item.valid && idle_noise) begin
      int unsigned junk = hash3(int'(cycle), 5, seed);
      item.user = junk[0];
      item.last = junk[1];
      item.data = junk[31:16];
    end

    rst_pix_n = item.reset_n;
    s_axis_tvalid = item.valid;
    s_axis_tuser = item.user;
    s_axis_tlast = item.last;
    s_axis_tdata = item.data;

    // Control state follows the second stage of the reset synchronizer
    in_reset = !pixel_sync_second;
    pixel_sync_second = pixel_sync_first;
    pixel_sync_first = item.reset_n;

    if (in_reset != pixel_in_reset) begin
      pixel_in_reset = in_reset;
      if (in_reset) begin
        reset_begin.push_back(now + pix_period / 2);
        reset_finish.push_back(NEVER);
      end
      else
        reset_finish[$] = now + pix_period / 2;
      if (in_reset && commit_phase == COMMIT_APPLIED && now < commit_apply_time + commit_settle()) begin
        if (ring_edge_between(commit_apply_time - pix_period, now + 2 * pix_period))
          fail("stimulus hazard: pixel reset while the ring may have seen the commit acknowledge");
        else
          commit_phase = COMMIT_RAISED;
      end
    end

    if (in_reset) begin
      input_model.reset(now);
      pixel_checking = 1;
      foreach (output_rows[i])
        if (output_rows[i].last > cycle)
          output_rows[i].last = cycle;
      while (row_four_edges.size() != 0 && row_four_edges[$] + LATENCY > cycle)
        void'(row_four_edges.pop_back());
      return;
    end

    if (commit_unresolved)
      input_model.step(cycle, item.valid, item.user, item.last, int'(item.data), now,
                       commit_visibility(now), commit_config, parsed_at_frame, parsed_target);
    else
      input_model.step(cycle, item.valid, item.user, item.last, int'(item.data), now,
                       commit_visibility(now), commit_config, commit_at_frame, commit_target);
    if (input_model.hazard != "")
      fail($sformatf("stimulus hazard at edge %0d: %s", cycle, input_model.hazard));
    if (input_model.commit_applied) begin
      commit_phase = COMMIT_APPLIED;
      commit_apply_time = now;
      commits_applied++;
      applied_frame = (input_model.frame_number + FRAME_NUMBERS - 1) % FRAME_NUMBERS;
      applied_late = input_model.commit_late;
    end
    if (input_model.output_row >= 0) begin
      output_row_t entry;
      entry.frame = input_model.output_frame;
      entry.row = input_model.output_row;
      entry.first = cycle + LATENCY;
      entry.last = cycle + LATENCY + entry.frame.width - 1;
      output_rows.push_back(entry);
      if (entry.row == 0)
        row_four_edges.push_back(cycle);
    end
  endfunction

  always @(negedge clk_pix) begin
    if (input_model != null && !finished) begin
      pixel_edge++;
      check_pixel_outputs();
      drive_pixel();
    end
  end

  // Ring stimulus and checking

  typedef struct {
    bit reset_n;
    bit valid;
    bit sop;
    logic [7:0] data;
  } ring_item_t;

  typedef struct {
    longint first;
    logic [7:0] request[4];
    logic [7:0] response[4];
    logic [7:0] mask[4];
    logic [15:0] choices[2];
    int choice_count;
    bit resolved;
  } ring_response_t;

  ring_item_t ring_queue[$];
  bit ring_queued_level = 0;
  bit ring_noise = 0;
  bit ring_sync_first = 1;
  bit ring_sync_second = 1;
  bit ring_checking = 0;
  longint ring_edge = 0;
  bit history_valid[16];
  bit history_sop[16];
  logic [7:0] history_data[16];
  longint malformed_edge = -100;
  ring_response_t ring_responses[$];
  logic [7:0] seen_high_byte = 0;

  int requests_sent = 0;
  int responses_seen = 0;
  logic [1:0] response_result[int];
  logic [15:0] response_data[int];
  bit background_traffic = 0;
  int foreign_packets = 0;

  function automatic void ring_push(bit valid, bit sop, logic [7:0] data);
    ring_item_t item;
    item.reset_n = ring_queued_level;
    item.valid = valid;
    item.sop = sop;
    item.data = data;
    ring_queue.push_back(item);
  endfunction

  function automatic void ring_idle(int cycles);
    for (int i = 0; i < cycles; i++)
      ring_push(0, 0, 0);
  endfunction

  function automatic void ring_packet(logic [3:0] target, logic [1:0] command, logic [7:0] address, logic [15:0] value);
    ring_push(1, 1, {target, 2'b00, command});
    ring_push(1, 0, address);
    ring_push(1, 0, value[15:8]);
    ring_push(1, 0, value[7:0]);
  endfunction

  task automatic ring_drain();
    while (ring_queue.size() != 0)
      @(negedge clk_ring);
    repeat (RING_FORWARD + RESULT_SETTLE + 1) @(negedge clk_ring);
  endtask

  task automatic ring_cycles(int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  // Outcome of a request, from the model state at the edge where its result
  // settles, three edges after the one that decodes it
  function automatic void resolve_response(int index, longint first);
    realtime at = $realtime - RING_PERIOD / 2;
    realtime decode = at - RESULT_SETTLE * RING_PERIOD;
    logic [1:0] command = ring_responses[index].request[0][1:0];
    logic [7:0] address = ring_responses[index].request[1];
    logic [15:0] value = {ring_responses[index].request[2], ring_responses[index].request[3]};
    int pending = commit_pending_at(decode);
    int settled_pending = commit_pending_at(at);
    int refusal = flag_refusal(decode);
    int reset_bit = pixel_reset_bit(at);
    logic [FLAG_COUNT-1:0] status_unknown = 0;
    logic [15:0] read_unknown = 0;
    bit found = 0;
    logic [1:0] chosen_result = RESULT_OK;
    logic [15:0] chosen_data = 0;
    logic [1:0] seen_result = ring_out_data[3:2];

    // A COMMIT sees the pending state from its decoding edge to its settling edge
    if (command == CMD_WRITE && address == ADDR_COMMIT && pending != settled_pending)
      pending = 2;

    for (int b = 0; b < FLAG_COUNT; b++)
      if (input_model.flag_time[b] > at - 4 * RING_PERIOD - 4 * pix_period || at < ring_settle_until)
        status_unknown[b] = 1;
    if (address == ADDR_STATUS)
      read_unknown = {10'd0, status_unknown};
    if (address == ADDR_NODE_STATUS) begin
      if (malformed_edge >= first + RING_FORWARD - 2)
        read_unknown[NODE_MALFORMED] = 1;
      if (settled_pending == 2)
        read_unknown[NODE_COMMIT_PENDING] = 1;
      if (reset_bit == 2)
        read_unknown[NODE_PIXEL_RESET] = 1;
    end

    // Every combination of what the node may have seen
    for (int p = 0; p < 2; p++)
      for (int q = 0; q < 2; q++) begin
        logic [1:0] result;
        if ((pending != 2 && p != pending) || (refusal != 2 && q != refusal))
          continue;
        result = ring_registers.result(command, address, value, p, q);
        if (!found || (result == seen_result && chosen_result != seen_result)) begin
          chosen_result = result;
          found = 1;
        end
      end
    chosen_data = ring_registers.read_value(address, settled_pending == 1, reset_bit == 1, input_model.flags,
                                            input_model.frame_number);

    ring_responses[index].response[0] = {ring_node_id, chosen_result, CMD_RESPONSE};
    ring_responses[index].response[1] = address;
    ring_responses[index].mask[0] = 8'hFF;
    ring_responses[index].mask[1] = 8'hFF;
    ring_responses[index].choice_count = 0;
    if (command == CMD_READ && chosen_result == RESULT_OK) begin
      ring_responses[index].response[2] = chosen_data[15:8];
      ring_responses[index].response[3] = chosen_data[7:0];
      ring_responses[index].mask[2] = ~read_unknown[15:8];
      ring_responses[index].mask[3] = ~read_unknown[7:0];

      // FRAME may still show the number before the last change, or any value after a ring reset
      if (address == ADDR_FRAME) begin
        ring_responses[index].mask[2] = 8'h00;
        ring_responses[index].mask[3] = 8'h00;
        if (at >= ring_settle_until) begin
          ring_responses[index].choices[0] = chosen_data;
          ring_responses[index].choice_count = 1;
          if (input_model.frame_number_time > at - 4 * RING_PERIOD - 4 * pix_period) begin
            ring_responses[index].choices[1] = 16'(input_model.frame_number_previous);
            ring_responses[index].choice_count = 2;
          end
        end
      end
    end
    else begin
      ring_responses[index].response[2] = value[15:8];
      ring_responses[index].response[3] = value[7:0];
      ring_responses[index].mask[2] = 8'hFF;
      ring_responses[index].mask[3] = 8'hFF;
    end
    ring_responses[index].resolved = 1;

    // Effects of what was carried out
    if (command == CMD_WRITE && chosen_result == RESULT_OK) begin
      if (address == ADDR_COMMIT) begin
        commit_phase = COMMIT_RAISED;
        commit_raise_time = at;
        commit_config = ring_registers.staged();
        commit_at_frame = value[COMMIT_AT_FRAME];
        commit_target = int'(value[7:0]);
      end
      else
        ring_registers.write(address, value, malformed_edge >= first + 4);
    end
    if (command == CMD_WRITE && address == ADDR_COMMIT)
      commit_unresolved = 0;
  endfunction

  function automatic void check_ring_outputs();
    longint k = ring_edge - (RING_FORWARD - 1);
    int slot = int'(k & 15);
    bit expect_valid = 0;
    bit expect_sop = 0;
    logic [7:0] expect_data = 0;
    logic [7:0] mask = 8'hFF;
    int responder = -1;

    if (k >= 1 && history_valid[slot]) begin
      expect_valid = 1;
      expect_sop = history_sop[slot];
      expect_data = history_data[slot];
      foreach (ring_responses[i])
        if (k >= ring_responses[i].first && k < ring_responses[i].first + 4)
          responder = i;
    end

    // Requests carried out here come back as responses in the same slots
    if (responder >= 0) begin
      int byte_index = int'(k - ring_responses[responder].first);
      if (byte_index == 0)
        resolve_response(responder, ring_responses[responder].first);
      expect_data = ring_responses[responder].response[byte_index];
      mask = ring_responses[responder].mask[byte_index];
      if (byte_index == 2)
        seen_high_byte = ring_out_data;
      if (byte_index == 3) begin
        logic [15:0] seen_data = {seen_high_byte, ring_out_data};
        bit matched = ring_responses[responder].choice_count == 0;
        for (int c = 0; c < ring_responses[responder].choice_count; c++)
          if (seen_data === ring_responses[responder].choices[c])
            matched = 1;
        if (ring_checking && !matched)
          fail($sformatf("read of register %h gave %h, expected %h or the value before it (%h)",
                         ring_responses[responder].request[1], seen_data, ring_responses[responder].choices[0],
                         ring_responses[responder].choices[ring_responses[responder].choice_count - 1]));
        response_result[responses_seen] = ring_responses[responder].response[0][3:2];
        response_data[responses_seen] = seen_data;
        responses_seen++;
      end
    end

    if (ring_checking && (ring_out_valid !== expect_valid || ring_out_sop !== expect_sop ||
                          ((ring_out_data ^ expect_data) & mask) !== 8'h00)) begin
      if (responder >= 0)
        fail($sformatf("ring_out at ring edge %0d: got valid %b sop %b data %h, expected response byte %0d = %h (mask %h)",
                       ring_edge + 1, ring_out_valid, ring_out_sop, ring_out_data, int'(k - ring_responses[responder].first),
                       expect_data, mask));
      else
        fail($sformatf("ring_out at ring edge %0d: got valid %b sop %b data %h, expected valid %b sop %b data %h",
                       ring_edge + 1, ring_out_valid, ring_out_sop, ring_out_data, expect_valid, expect_sop, expect_data));
    end

    if (responder >= 0 && k == ring_responses[responder].first + 3)
      ring_responses.delete(responder);
  endfunction

  function automatic void drive_ring();
    ring_item_t item;
    longint cycle = ring_edge + 1;
    int slot = int'(cycle & 15);
    bit in_reset;

    if (ring_queue.size() != 0)
      item = ring_queue.pop_front();
    else begin
      item.reset_n = ring_queued_level;
      item.valid = 0;
      item.sop = 0;
      item.data = 0;
    end
    if (!item.valid && ring_noise) begin
      int unsigned junk = hash3(int'(cycle), 11, seed);
      item.sop = junk[0];
      item.data = junk[15:8];
    end

    rst_ring_n = item.reset_n;
    ring_in_valid = item.valid;
    ring_in_sop = item.sop;
    ring_in_data = item.data;

    in_reset = !ring_sync_second;
    ring_sync_second = ring_sync_first;
    ring_sync_first = item.reset_n;

    if (in_reset) begin
      ring_checking = 1;
      for (int i = 0; i < RING_FORWARD; i++)
        history_valid[int'((cycle - i) & 15)] = 0;
      foreach (ring_responses[i])
        if (ring_responses[i].first + RING_FORWARD + 2 >= cycle)
          fail("stimulus hazard: ring reset while a request is carried out");
      ring_responses.delete();
      ring_parser.reset();
      ring_registers.reset();
      if (commit_phase == COMMIT_RAISED)
        commit_drop_time = $realtime;
      commit_phase = COMMIT_IDLE;
      commit_unresolved = 0;
      ring_settle_until = $realtime + 4 * RING_PERIOD;
      return;
    end

    history_valid[slot] = item.valid;
    history_sop[slot] = item.sop;
    history_data[slot] = item.data;

    ring_parser.step(item.valid, item.sop, item.data);
    if (ring_parser.malformed) begin
      ring_registers.malformed = 1;
      malformed_edge = cycle;
    end
    if (ring_parser.complete && ring_parser.bytes[0][7:4] == ring_node_id && ring_parser.bytes[0][1:0] != CMD_RESPONSE) begin
      ring_response_t entry;
      entry.first = cycle - 3;
      entry.request = ring_parser.bytes;
      entry.resolved = 0;
      ring_responses.push_back(entry);
      if (ring_parser.bytes[0][1:0] == CMD_WRITE && ring_parser.bytes[1] == ADDR_COMMIT) begin
        commit_unresolved = 1;
        parsed_at_frame = ring_parser.bytes[2][0];
        parsed_target = int'(ring_parser.bytes[3]);
      end
    end
  endfunction

  always @(negedge clk_ring) begin
    if (input_model != null && !finished) begin
      ring_edge++;
      check_ring_outputs();
      drive_ring();
    end
  end

  // Reporting

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("run %s: %0d output pixels in %0d frames, %0d ring responses, %0d commits applied, %0d frames started",
             test_name, seen_pixels, seen_frames, responses_seen, commits_applied, input_model == null ? 0 : input_model.frames_started);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $error("rmsc_tb: run %s failed", test_name);
    end
    $finish;
  endfunction

  // Requests to this node

  task automatic ring_request(logic [1:0] command, logic [7:0] address, logic [15:0] value,
                              output logic [1:0] result, output logic [15:0] data);
    int ticket = requests_sent;
    requests_sent++;
    ring_packet(ring_node_id, command, address, value);
    while (responses_seen <= ticket)
      @(negedge clk_ring);
    result = response_result[ticket];
    data = response_data[ticket];
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] value, logic [1:0] expected);
    logic [1:0] result;
    logic [15:0] data;
    ring_request(CMD_WRITE, address, value, result, data);
    if (result !== expected)
      fail($sformatf("write %h to register %h: result %0d, expected %0d", value, address, result, expected));
  endtask

  task automatic read_register(logic [7:0] address, output logic [1:0] result, output logic [15:0] data);
    ring_request(CMD_READ, address, 16'h0000, result, data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] expected);
    logic [1:0] result;
    logic [15:0] data;
    read_register(address, result, data);
    if (result !== RESULT_OK || data !== expected)
      fail($sformatf("read register %h: result %0d data %h, expected OK %h", address, result, data, expected));
  endtask

  task automatic expect_status(logic [FLAG_COUNT-1:0] expected);
    ring_cycles(6);
    expect_register(ADDR_STATUS, {10'd0, expected});
  endtask

  task automatic wait_commit_settled();
    while (commit_pending_at($realtime) != 0)
      @(negedge clk_ring);
  endtask

  task automatic commit();
    wait_commit_settled();
    write_register(ADDR_COMMIT, 16'h0001, RESULT_OK);
    ring_cycles(3);
  endtask

  task automatic commit_at(int target);
    wait_commit_settled();
    write_register(ADDR_COMMIT, 16'h0100 | 16'(target & (FRAME_NUMBERS - 1)), RESULT_OK);
    ring_cycles(3);
  endtask

  task automatic read_frame(output int number);
    logic [1:0] result;
    logic [15:0] data;
    read_register(ADDR_FRAME, result, data);
    if (result !== RESULT_OK)
      fail($sformatf("FRAME read: result %0d", result));
    number = int'(data);
  endtask

  task automatic expect_frame(int expected);
    int number;
    ring_cycles(6);
    read_frame(number);
    if (number != expected)
      fail($sformatf("FRAME read %0d, expected %0d", number, expected));
  endtask

  // A request whose fourth byte goes in the edge before decode_edge. The
  // packet is queued just after the edge before its first byte.
  task automatic request_decoded_at(logic [1:0] command, logic [7:0] address, logic [15:0] value, longint decode_edge,
                                    output logic [1:0] result, output logic [15:0] data);
    int ticket;
    realtime queue_time = ring_edge_time(decode_edge - 5) + 1.0;
    while (ring_queue.size() != 0)
      @(negedge clk_ring);
    if ($realtime > queue_time)
      fail($sformatf("stimulus timing: too late for a request decoded at ring edge %0d", decode_edge));
    else
      #(queue_time - $realtime);
    ticket = requests_sent;
    requests_sent++;
    ring_packet(ring_node_id, command, address, value);
    while (responses_seen <= ticket)
      @(negedge clk_ring);
    result = response_result[ticket];
    data = response_data[ticket];
  endtask

  // First decoding edge past the order-free window of the last pixel reset
  function automatic longint flag_clear_edge();
    return first_edge_after(reset_finish[$] + PIXEL_FLAG_HOLD * pix_period + 3 * RING_PERIOD);
  endfunction

  // A short pixel reset just after the next ring edge, over the traffic that is queued
  task automatic short_reset_at_ring_edge();
    @(posedge clk_ring);
    #0.1;
    pixel_reset_pulse(SHORT_RESET);
    pixel_cycles(SHORT_RESET + 8);
  endtask

  // A pixel reset of SHORT_RESET cycles that starts just after ring edge
  // decode_edge + offset, so that it ends before the next ring edge
  task automatic short_reset_request(logic [1:0] command, logic [7:0] address, logic [15:0] value, int offset,
                                     output logic [1:0] result, output logic [15:0] data);
    longint decode_edge = ring_edge + 8;
    fork
      request_decoded_at(command, address, value, decode_edge, result, data);
      begin
        #(ring_edge_time(decode_edge + offset) + 0.1 - $realtime);
        pixel_reset_pulse(SHORT_RESET);
      end
    join
  endtask

  // Stage a configuration, then commit it
  task automatic stage(rmsc_config target);
    wait_commit_settled();
    if (ring_registers.width != 16'(target.width / 4))
      write_register(ADDR_WIDTH, 16'(target.width / 4), RESULT_OK);
    if (ring_registers.height != 16'(target.height / 4))
      write_register(ADDR_HEIGHT, 16'(target.height / 4), RESULT_OK);
    if (ring_registers.blend != {9'd0, 3'(target.shift), 3'd0, target.enable})
      write_register(ADDR_BLEND, {9'd0, 3'(target.shift), 3'd0, target.enable}, RESULT_OK);
    for (int i = 0; i < 16; i++)
      if (ring_registers.curve[i] != 16'(target.curve[i]))
        write_register(ADDR_CURVE + 8'(i), 16'(target.curve[i]), RESULT_OK);
  endtask

  task automatic configure(rmsc_config target);
    stage(target);
    commit();
  endtask

  // Frame starts so far, for a commit that must land inside a frame
  task automatic wait_frames(int count);
    while (input_model.frames_started < count)
      @(negedge clk_pix);
  endtask

  function automatic rmsc_config make_config(int width, int height, bit enable, int shift);
    rmsc_config result = new();
    result.width = width;
    result.height = height;
    result.enable = enable;
    result.shift = shift;
    return result;
  endfunction

  function automatic void steep_curve(rmsc_config target);
    for (int i = 0; i < 16; i++)
      target.curve[i] = (i * 3 > 16) ? 16 : i * 3;
  endfunction

  function automatic void random_curve(rmsc_config target);
    for (int i = 0; i < 16; i++)
      target.curve[i] = random_range(0, 16);
  endfunction

  // Other nodes' packets and responses, while enabled
  task automatic foreign_traffic();
    forever begin
      if (background_traffic && ring_queue.size() < 8) begin
        logic [3:0] target;
        do
          target = 4'(random_range(0, 15));
        while (target == ring_node_id);
        case (random_range(0, 3))
          0: ring_packet(target, CMD_READ, 8'(random_range(0, 31)), 16'(next_random()));
          1: ring_packet(target, CMD_WRITE, 8'(random_range(0, 31)), 16'(next_random()));
          2: ring_packet(ring_node_id, CMD_RESPONSE, 8'(random_range(0, 31)), 16'(next_random()));
          default: ring_packet(target, 2'(random_range(0, 3)), 8'(next_random()), 16'(next_random()));
        endcase
        foreign_packets++;
        ring_idle(random_range(0, 3));
      end
      @(negedge clk_ring);
    end
  endtask

  // The model's own sanity checks

  function automatic void model_self_check();
    rmsc_tables check_tables = new(6);
    rmsc_config flat = make_config(16, 8, 1, 0);
    int image[];
    int result[];
    int expected_pairs[6] = '{10, 10, 6, 6, 3, 3};

    if (check_tables.largest_sum != 104)
      fail($sformatf("model: largest weight sum %0d, the specification gives 104", check_tables.largest_sum));
    for (int py = 0; py < 4; py++)
      for (int px = 0; px < 4; px++)
        for (int d = 0; d < 6; d++)
          if (check_tables.pair_count[py][px][d] != expected_pairs[d])
            fail($sformatf("model: %0d pairs for direction %0d at phase (%0d, %0d)", check_tables.pair_count[py][px][d], d, px, py));

    // A flat color field comes out as the same colors
    for (int f = 0; f < 2; f++) begin
      image_source source = new(f == 0 ? IMAGE_FLAT : IMAGE_COLOR, 40 + f, 16);
      steep_curve(flat);
      image = new[16 * 8];
      for (int r = 0; r < 8; r++)
        for (int x = 0; x < 16; x++)
          image[r * 16 + x] = source.value(x, r);
      remosaic_image(tables, flat, image, result);
      for (int r = 0; r < 8; r++)
        for (int x = 0; x < 16; x++)
          if (result[r * 16 + x] != source.shade[(f == 0) ? 0 : bayer_color(x, r)])
            fail($sformatf("model: flat field gives %0d at (%0d, %0d)", result[r * 16 + x], x, r));
    end
  endfunction

  // Power-up

  task automatic power_up();
    pixel_reset_level(0);
    ring_queued_level = 0;
    repeat (5) @(negedge clk_ring);
    ring_queued_level = 1;
    pixel_cycles(2);
    pixel_reset_level(1);
    pixel_push(0, 0, 0, 0);
    ring_cycles(4);
  endtask

  // Runs

  task automatic run_workload();
    rmsc_config target = make_config(4096, 8, 1, 3);
    image_source first = new(IMAGE_SCENE, 11, 4096);
    image_source second = new(IMAGE_SCENE, 12, 4096);

    configure(target);
    push_frame(first, 4096, 8, MIN_HBLANK);
    push_min_vblank(4096, MIN_HBLANK);
    push_frame(second, 4096, 8, MIN_HBLANK);
    pixel_wait_idle();
    expect_status(6'b01_0000);

    if (seen_frames != 2)
      fail($sformatf("%0d output frames seen, expected 2", seen_frames));
    if (seen_line_max != 4096 + MIN_HBLANK || seen_line_min != 4096 + MIN_HBLANK)
      fail($sformatf("output row period %0d to %0d cycles, expected %0d", seen_line_min, seen_line_max, 4096 + MIN_HBLANK));
    if (seen_row_pixels_min != 4096 || seen_row_pixels_max != 4096)
      fail($sformatf("%0d to %0d pixels in an output row, expected 4096", seen_row_pixels_min, seen_row_pixels_max));
    if (seen_latency_min != LATENCY || seen_latency_max != LATENCY)
      fail($sformatf("latency %0d to %0d cycles, expected %0d", seen_latency_min, seen_latency_max, LATENCY));
    $display("FIGURE line_cycles %0d", seen_line_max);
    if (seen_line_max > 0 && seen_vblank_gap > 0)
      $display("FIGURE vblank_lines %0d", (seen_vblank_gap + seen_line_max - 1) / seen_line_max);
    if (seen_latency_max > 0)
      $display("FIGURE latency_cycles %0d", seen_latency_max);
    $display("FIGURE row_pixels %0d", seen_row_pixels_min);
  endtask

  task automatic run_edges();
    int widths[5] = '{16, 32, 16, 32, 64};
    int heights[5] = '{8, 12, 12, 8, 16};
    idle_noise = 1;
    data_noise = 1;
    for (int c = 0; c < 5; c++) begin
      rmsc_config target = make_config(widths[c], heights[c], c != 3, (c == 1 || c == 4) ? 0 : c + 1);
      if (c == 1 || c == 4)
        steep_curve(target);
      configure(target);
      // The steep curve of c = 1 and c = 4 lets every color difference reach
      // the output. Configuration 4 streams shallow frames alone, because a
      // low bit of a green estimate shows only where it crosses a whole step.
      for (int f = 0; f < ((c == 1) ? 6 : (c == 3 || c == 4) ? 4 : 3); f++) begin
        int kind = (c == 4) ? IMAGE_SHALLOW : (f == 0) ? IMAGE_RANDOM : (f == 1) ? IMAGE_COLOR
                   : (f == 3) ? ((c == 1) ? IMAGE_DIAGONAL : IMAGE_SHALLOW)
                   : (f >= 4) ? IMAGE_SHALLOW : (c % 2 == 0) ? IMAGE_EXTREME : IMAGE_FLAT;
        image_source image = new(kind, 100 * c + f, widths[c]);
        push_frame(image, widths[c], heights[c], MIN_HBLANK);
        push_min_vblank(widths[c], MIN_HBLANK);
      end
      pixel_wait_idle();
    end
    expect_status(6'b01_0000);
  endtask

  task automatic run_reset_pixel();
    rmsc_config narrow = make_config(16, 8, 1, 3);
    image_source image = new(IMAGE_RANDOM, 21, 4096);
    image_source scene = new(IMAGE_GRAIN, 22, 4096);
    logic [1:0] result;
    logic [15:0] data;

    configure(narrow);
    push_frame(image, 16, 8, MIN_HBLANK);
    push_min_vblank(16, MIN_HBLANK);

    // Reset in the middle of row 5, with traffic going on through it
    for (int r = 0; r < 5; r++) begin
      push_row(image, r, 16, r == 0);
      pixel_idle(MIN_HBLANK);
    end
    for (int x = 0; x < 7; x++)
      pixel_push(1, 0, 0, image.value(x, 5));
    pixel_reset_level(0);
    for (int x = 7; x < 30; x++)
      pixel_push(1, 0, x == 15, image.value(x, 5));

    // Transfers on edges 1 and 2 of the release are ignored, and TUSER on edge 3 starts a frame
    pixel_reset_level(1);
    pixel_push(1, 0, 0, 5);
    pixel_push(1, 0, 0, 6);
    for (int r = 0; r < 5; r++) begin
      push_row(scene, r, 4096, r == 0);
      pixel_idle(MIN_HBLANK);
    end
    for (int x = 0; x < 1000; x++)
      pixel_push(1, 0, 0, scene.value(x, 5));

    // The frame runs on the reset configuration while the narrow one is committed
    wait_frames(3);
    pixel_cycles(300);
    expect_status(6'b00_0000);
    commit();

    // Second reset in the middle of row 5, held while the node is read
    pixel_drain();
    pixel_reset_level(0);
    for (int x = 1000; x < 1100; x++)
      pixel_push(1, 0, 0, scene.value(x, 5));
    pixel_drain();
    ring_cycles(6);
    expect_register(ADDR_NODE_STATUS, 16'h0003);
    read_register(ADDR_STATUS, result, data);
    if (result !== RESULT_REFUSED)
      fail($sformatf("STATUS read in pixel reset gave result %0d", result));

    // The pending commit lands on a frame started at edge 3 of the release
    pixel_reset_level(1);
    pixel_push(1, 1, 0, 1);
    pixel_push(1, 0, 0, 2);
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();
    if (commits_applied != 2)
      fail($sformatf("%0d commits applied, expected 2", commits_applied));
    expect_status(6'b01_0000);
    wait_commit_settled();
    expect_register(ADDR_NODE_STATUS, 16'h0000);
  endtask

  task automatic run_reset_ring();
    rmsc_config first = make_config(64, 24, 1, 2);
    rmsc_config second = make_config(64, 24, 0, 5);
    image_source image;

    configure(first);
    background_traffic = 1;
    for (int f = 0; f < 7; f++) begin
      image = new(IMAGE_RANDOM, 30 + f, 64);
      push_frame(image, 64, 24, MIN_HBLANK);
      push_min_vblank(64, MIN_HBLANK);
    end

    // Stage another blend and commit it early in frame 3, then lose it to the ring reset
    wait_frames(2);
    wait_commit_settled();
    write_register(ADDR_BLEND, 16'h0050, RESULT_OK);
    wait_frames(3);
    background_traffic = 0;
    commit();
    expect_register(ADDR_NODE_STATUS, 16'h0001);
    ring_drain();
    ring_push(1, 0, 8'h5A);
    ring_packet(ring_node_id ^ 4'h3, CMD_READ, ADDR_WIDTH, 16'h1234);
    ring_push(1, 1, {ring_node_id ^ 4'h1, 2'b00, CMD_WRITE});
    ring_queued_level = 0;
    ring_push(1, 0, ADDR_HEIGHT);
    ring_push(1, 0, 8'h00);
    ring_push(1, 0, 8'h03);
    ring_idle(2);
    ring_queued_level = 1;
    ring_idle(2);

    // The byte at edge 3 of the release is taken, and WIDTH is back at reset
    ring_packet(ring_node_id, CMD_READ, ADDR_WIDTH, 16'h0000);
    requests_sent++;
    while (responses_seen < requests_sent)
      @(negedge clk_ring);
    if (response_data[requests_sent - 1] !== 16'd1024)
      fail($sformatf("WIDTH read at edge 3 of the ring release gave %h", response_data[requests_sent - 1]));
    if (input_model.frames_started != 3)
      fail("a frame started between the commit and the ring reset");
    background_traffic = 1;

    expect_register(ADDR_NODE_STATUS, 16'h0000);
    expect_register(ADDR_HEIGHT, 16'd1530);
    expect_register(ADDR_BLEND, 16'h0031);
    for (int i = 0; i < 16; i++)
      expect_register(ADDR_CURVE + 8'(i), 16'(first.curve[i]));

    // Later frames keep the active configuration
    wait_frames(5);
    if (commits_applied != 1)
      fail("the commit lost to the ring reset was applied");

    // A new commit after the reset works
    stage(second);
    commit();
    pixel_drain();
    image = new(IMAGE_SCENE, 38, 64);
    push_frame(image, 64, 24, MIN_HBLANK);
    pixel_wait_idle();
    if (commits_applied != 2)
      fail($sformatf("%0d commits applied, expected 2", commits_applied));
    background_traffic = 0;
    ring_drain();
  endtask

  task automatic run_blanking_reset();
    rmsc_config narrow = make_config(16, 8, 1, 3);
    image_source image;

    configure(narrow);
    image = new(IMAGE_RANDOM, 51, 16);
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();

    // Reset with no traffic, and a commit pending through it
    commit();
    pixel_reset_level(0);
    pixel_idle(40);
    pixel_reset_level(1);
    pixel_idle(50);
    image = new(IMAGE_EXTREME, 52, 16);
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();

    // Reset in a long row gap, after output row 1 has left
    image = new(IMAGE_COLOR, 53, 16);
    push_row(image, 0, 16, 1);
    pixel_idle(MIN_HBLANK);
    wait_frames(3);
    commit();
    for (int r = 1; r < 6; r++) begin
      push_row(image, r, 16, 0);
      pixel_idle(r == 5 ? 60 : MIN_HBLANK);
    end
    pixel_drain();
    pixel_reset_level(0);
    pixel_idle(20);
    pixel_reset_level(1);
    pixel_idle(30);
    image = new(IMAGE_RANDOM, 54, 16);
    push_frame(image, 16, 8, MIN_HBLANK);
    push_min_vblank(16, MIN_HBLANK);
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();
    if (commits_applied != 3)
      fail($sformatf("%0d commits applied, expected 3", commits_applied));
    expect_status(6'b01_0000);

    // Row period past half the range of its counter, with a reset once flush row 0 has left
    image = new(IMAGE_RANDOM, 55, 16);
    for (int r = 0; r < 8; r++) begin
      push_row(image, r, 16, r == 0);
      if (r == 6)
        pixel_idle(LONG_PERIOD - 16);
      else if (r < 7)
        pixel_idle(MIN_HBLANK);
    end
    pixel_idle(LONG_PERIOD + LATENCY + 30);
    pixel_reset_level(0);
    pixel_idle(20);
    pixel_reset_level(1);
    pixel_idle(30);
    commit();
    image = new(IMAGE_SCENE, 56, 16);
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();
    expect_status(6'b01_0000);
  endtask

  task automatic run_ring();
    logic [1:0] result;
    logic [15:0] data;
    rmsc_config defaults = new();
    rmsc_config narrow = make_config(16, 8, 1, 3);
    image_source image = new(IMAGE_RANDOM, 61, 16);
    logic [15:0] width_values[5] = '{16'd4, 16'd1024, 16'h02AA, 16'h0155, 16'd4};
    logic [15:0] height_values[5] = '{16'd2, 16'd1530, 16'h02AA, 16'h0155, 16'd2};
    logic [15:0] curve_values[5] = '{16'd16, 16'h000A, 16'h0005, 16'h000F, 16'd0};

    ring_noise = 1;

    // Reset values
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_NODE_STATUS, 16'h0000);
    expect_register(ADDR_COMMIT, 16'h0000);
    expect_register(ADDR_STATUS, 16'h0000);
    expect_register(ADDR_WIDTH, 16'd1024);
    expect_register(ADDR_HEIGHT, 16'd1530);
    expect_register(ADDR_BLEND, 16'h0031);
    expect_register(ADDR_FRAME, 16'h0000);
    for (int i = 0; i < 16; i++)
      expect_register(ADDR_CURVE + 8'(i), 16'(defaults.curve[i]));

    // Other nodes' packets and responses pass unchanged
    for (int t = 0; t < 16; t++)
      if (4'(t) != ring_node_id) begin
        ring_packet(4'(t), 2'(t), 8'(t * 17), 16'(hash3(t, 1, 2)));
        ring_packet(4'(t), CMD_WRITE, ADDR_WIDTH, 16'd8);
      end
    ring_packet(ring_node_id, CMD_RESPONSE, ADDR_WIDTH, 16'h1234);
    ring_packet(ring_node_id, CMD_RESPONSE, ADDR_COMMIT, 16'h0001);
    ring_drain();
    expect_register(ADDR_WIDTH, 16'd1024);

    // Writes and read-back of every staging register
    for (int v = 0; v < 5; v++) begin
      write_register(ADDR_WIDTH, width_values[v], RESULT_OK);
      expect_register(ADDR_WIDTH, width_values[v]);
      write_register(ADDR_HEIGHT, height_values[v], RESULT_OK);
      expect_register(ADDR_HEIGHT, height_values[v]);
    end
    write_register(ADDR_WIDTH, 16'h8010, RESULT_OK);
    expect_register(ADDR_WIDTH, 16'h0010);
    write_register(ADDR_HEIGHT, 16'hF802, RESULT_OK);
    expect_register(ADDR_HEIGHT, 16'h0002);
    write_register(ADDR_BLEND, 16'hFFFF, RESULT_OK);
    expect_register(ADDR_BLEND, 16'h0071);
    write_register(ADDR_BLEND, 16'h0000, RESULT_OK);
    expect_register(ADDR_BLEND, 16'h0000);
    write_register(ADDR_BLEND, 16'hFF8E, RESULT_OK);
    expect_register(ADDR_BLEND, 16'h0000);
    write_register(ADDR_BLEND, 16'h0051, RESULT_OK);
    expect_register(ADDR_BLEND, 16'h0051);
    for (int i = 0; i < 16; i++) begin
      write_register(ADDR_CURVE + 8'(i), curve_values[i % 5] | 16'hFFE0, RESULT_OK);
      write_register(ADDR_CURVE + 8'(i), curve_values[(i + 1) % 5], RESULT_OK);
    end
    for (int i = 0; i < 16; i++)
      expect_register(ADDR_CURVE + 8'(i), curve_values[(i + 1) % 5]);

    // Values out of range change nothing
    write_register(ADDR_WIDTH, 16'd3, RESULT_BAD_ACCESS);
    write_register(ADDR_WIDTH, 16'd1025, RESULT_BAD_ACCESS);
    write_register(ADDR_WIDTH, 16'd0, RESULT_BAD_ACCESS);
    write_register(ADDR_WIDTH, 16'h07FF, RESULT_BAD_ACCESS);
    expect_register(ADDR_WIDTH, 16'h0010);
    write_register(ADDR_HEIGHT, 16'd1, RESULT_BAD_ACCESS);
    write_register(ADDR_HEIGHT, 16'd1531, RESULT_BAD_ACCESS);
    write_register(ADDR_HEIGHT, 16'd0, RESULT_BAD_ACCESS);
    expect_register(ADDR_HEIGHT, 16'h0002);
    write_register(ADDR_CURVE + 8'd3, 16'd17, RESULT_BAD_ACCESS);
    write_register(ADDR_CURVE + 8'd15, 16'd31, RESULT_BAD_ACCESS);
    expect_register(ADDR_CURVE + 8'd3, curve_values[4]);
    expect_register(ADDR_CURVE + 8'd15, curve_values[1]);

    // Address, direction and command
    write_register(ADDR_ID, 16'h0000, RESULT_BAD_ACCESS);
    write_register(ADDR_STATUS, 16'h001F, RESULT_BAD_ACCESS);
    write_register(ADDR_FRAME, 16'h0001, RESULT_BAD_ACCESS);
    write_register(8'h08, 16'h0001, RESULT_BAD_ACCESS);
    write_register(8'h20, 16'h0001, RESULT_BAD_ACCESS);
    foreach (width_values[i]) begin
      logic [7:0] address = (i == 0) ? 8'h08 : (i == 1) ? 8'h0F : (i == 2) ? 8'h20 : (i == 3) ? 8'h80 : 8'hFF;
      read_register(address, result, data);
      if (result !== RESULT_BAD_ACCESS)
        fail($sformatf("read of unmapped address %h gave result %0d", address, result));
    end
    ring_request(CMD_RESERVED, ADDR_WIDTH, 16'd8, result, data);
    if (result !== RESULT_BAD_COMMAND)
      fail("reserved command not answered with BAD_COMMAND");
    ring_request(CMD_RESERVED, 8'h08, 16'd8, result, data);
    if (result !== RESULT_BAD_COMMAND)
      fail("reserved command to an unmapped address not answered with BAD_COMMAND");
    expect_register(ADDR_WIDTH, 16'h0010);

    // Back to back, carried out in order
    ring_packet(ring_node_id, CMD_WRITE, ADDR_CURVE + 8'd7, 16'd9);
    ring_packet(ring_node_id, CMD_READ, ADDR_CURVE + 8'd7, 16'h0000);
    ring_packet(ring_node_id, CMD_WRITE, ADDR_CURVE + 8'd7, 16'd12);
    requests_sent += 3;
    while (responses_seen < requests_sent)
      @(negedge clk_ring);
    if (response_data[requests_sent - 2] !== 16'd9)
      fail("read between two back-to-back writes did not see the first");
    expect_register(ADDR_CURVE + 8'd7, 16'd12);

    // A pending commit refuses staging writes and a second commit
    configure(narrow);
    expect_register(ADDR_NODE_STATUS, 16'h0001);
    write_register(ADDR_WIDTH, 16'd8, RESULT_REFUSED);
    write_register(ADDR_WIDTH, 16'd2000, RESULT_REFUSED);
    write_register(ADDR_CURVE, 16'd30, RESULT_REFUSED);
    write_register(ADDR_BLEND, 16'h0000, RESULT_REFUSED);
    write_register(ADDR_FRAME, 16'd8, RESULT_BAD_ACCESS);
    write_register(ADDR_ID, 16'd8, RESULT_BAD_ACCESS);
    write_register(ADDR_COMMIT, 16'h0001, RESULT_REFUSED);
    write_register(ADDR_NODE_STATUS, 16'h0007, RESULT_OK);
    expect_register(ADDR_NODE_STATUS, 16'h0001);
    expect_register(ADDR_WIDTH, 16'd4);
    expect_register(ADDR_STATUS, 16'h0000);
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();
    wait_commit_settled();
    expect_register(ADDR_NODE_STATUS, 16'h0000);
    expect_status(6'b01_0000);
    write_register(ADDR_WIDTH, 16'd8, RESULT_OK);

    // Gap inside a packet for this node
    ring_push(1, 1, {ring_node_id, 2'b00, CMD_WRITE});
    ring_push(1, 0, ADDR_WIDTH);
    ring_idle(1);
    ring_push(1, 0, 8'h00);
    ring_push(1, 0, 8'h20);
    ring_drain();
    expect_register(ADDR_WIDTH, 16'd8);
    expect_register(ADDR_NODE_STATUS, 16'h0004);
    write_register(ADDR_NODE_STATUS, 16'h0003, RESULT_OK);
    expect_register(ADDR_NODE_STATUS, 16'h0004);
    write_register(ADDR_NODE_STATUS, 16'h0004, RESULT_OK);
    expect_register(ADDR_NODE_STATUS, 16'h0000);

    // An early start of packet drops the first and carries out the second
    ring_push(1, 1, {ring_node_id, 2'b00, CMD_WRITE});
    ring_push(1, 0, ADDR_HEIGHT);
    ring_push(1, 0, 8'h00);
    ring_packet(ring_node_id, CMD_WRITE, ADDR_CURVE + 8'd1, 16'd13);
    requests_sent++;
    while (responses_seen < requests_sent)
      @(negedge clk_ring);
    expect_register(ADDR_HEIGHT, 16'd2);
    expect_register(ADDR_CURVE + 8'd1, 16'd13);
    expect_register(ADDR_NODE_STATUS, 16'h0004);
    write_register(ADDR_NODE_STATUS, 16'h0004, RESULT_OK);

    // Stray byte outside a packet
    ring_idle(2);
    ring_push(1, 0, {ring_node_id, 2'b00, CMD_READ});
    ring_drain();
    expect_register(ADDR_NODE_STATUS, 16'h0004);

    // A fault in the cycle of the clear keeps MALFORMED set
    ring_packet(ring_node_id, CMD_WRITE, ADDR_NODE_STATUS, 16'h0004);
    ring_push(1, 0, 8'h77);
    requests_sent++;
    while (responses_seen < requests_sent)
      @(negedge clk_ring);
    ring_drain();
    expect_register(ADDR_NODE_STATUS, 16'h0004);
    write_register(ADDR_NODE_STATUS, 16'h0004, RESULT_OK);
    expect_register(ADDR_NODE_STATUS, 16'h0000);

    // A malformed packet for another node is flagged too
    ring_push(1, 1, {ring_node_id ^ 4'h6, 2'b00, CMD_READ});
    ring_idle(1);
    ring_packet(ring_node_id ^ 4'h6, CMD_READ, ADDR_WIDTH, 16'h0000);
    ring_drain();
    expect_register(ADDR_NODE_STATUS, 16'h0004);
    write_register(ADDR_NODE_STATUS, 16'hFFFF, RESULT_OK);
    expect_register(ADDR_NODE_STATUS, 16'h0000);
  endtask

  task automatic run_commit();
    rmsc_config first = make_config(16, 8, 1, 3);
    rmsc_config second = make_config(32, 12, 1, 1);
    rmsc_config third = make_config(16, 12, 0, 3);
    rmsc_config fourth = make_config(24, 8, 1, 0);
    image_source image;

    steep_curve(second);
    for (int i = 0; i < 16; i++)
      fourth.curve[i] = 16;
    data_noise = 1;

    configure(first);
    image = new(IMAGE_STRIPES, 71, 16);
    push_frame(image, 16, 8, MIN_HBLANK);
    push_min_vblank(16, MIN_HBLANK);
    image = new(IMAGE_RANDOM, 72, 16);
    push_frame(image, 16, 8, MIN_HBLANK);
    push_min_vblank(16, MIN_HBLANK);

    // A commit in the middle of the second frame lands on the third
    stage(second);
    wait_frames(2);
    commit();
    pixel_drain();
    if (commits_applied != 1)
      fail("a commit was applied in the middle of a frame");
    image = new(IMAGE_RANDOM, 73, 32);
    push_frame(image, 32, 12, MIN_HBLANK);
    pixel_wait_idle();
    if (commits_applied != 2)
      fail($sformatf("%0d commits applied, expected 2", commits_applied));

    // STATUS survives a frame start without a commit, and a commit clears it
    pixel_push(1, 0, 0, 9);
    pixel_idle(30);
    expect_status(6'b01_0100);
    push_frame(image, 32, 12, MIN_HBLANK);
    pixel_wait_idle();
    expect_status(6'b01_0100);
    configure(third);
    image = new(IMAGE_COLOR, 74, 16);
    push_frame(image, 16, 12, MIN_HBLANK);
    wait_frames(5);
    pixel_cycles(200);
    expect_status(6'b00_0000);
    pixel_wait_idle();
    expect_status(6'b01_0000);

    // A staging write alone changes nothing
    configure(fourth);
    image = new(IMAGE_EXTREME, 75, 32);
    push_frame(image, 24, 8, MIN_HBLANK);
    pixel_wait_idle();
    wait_commit_settled();
    write_register(ADDR_WIDTH, 16'd8, RESULT_OK);
    push_frame(image, 24, 8, MIN_HBLANK);
    pixel_wait_idle();

    // The next commit takes it
    commit();
    image = new(IMAGE_SCENE, 76, 32);
    push_frame(image, 32, 8, MIN_HBLANK);
    pixel_wait_idle();
    if (commits_applied != 5)
      fail($sformatf("%0d commits applied, expected 5", commits_applied));
  endtask

  task automatic run_pixel_reset_ring();
    rmsc_config narrow = make_config(16, 8, 1, 3);
    rmsc_config changed = make_config(16, 8, 1, 1);
    image_source image = new(IMAGE_RANDOM, 81, 16);
    logic [1:0] result;
    logic [1:0] second_result;
    logic [15:0] data;

    steep_curve(changed);
    configure(narrow);
    background_traffic = 1;
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();
    wait_commit_settled();

    // Pixel reset with no commit pending
    pixel_reset_level(0);
    pixel_push(0, 0, 0, 0);
    pixel_drain();
    ring_cycles(6);
    write_register(ADDR_COMMIT, 16'h0001, RESULT_REFUSED);
    expect_register(ADDR_NODE_STATUS, 16'h0002);
    read_register(ADDR_STATUS, result, data);
    if (result !== RESULT_REFUSED)
      fail($sformatf("STATUS read in pixel reset gave result %0d", result));
    write_register(ADDR_BLEND, 16'h0011, RESULT_OK);
    expect_register(ADDR_BLEND, 16'h0011);

    // A COMMIT decoded at the first ring edge after the release is refused,
    // because the flag is held past it. One at the first edge after the flag
    // can have fallen is carried out.
    background_traffic = 0;
    ring_drain();
    begin
      longint decode_edge = ring_edge + 8;
      fork
        request_decoded_at(CMD_WRITE, ADDR_COMMIT, 16'h0001, decode_edge, result, data);
        begin
          #(ring_edge_time(decode_edge) - 5 * pix_period - $realtime);
          pixel_reset_level(1);
          pixel_push(0, 0, 0, 0);
          pixel_cycles(8);
          request_decoded_at(CMD_WRITE, ADDR_COMMIT, 16'h0001, flag_clear_edge(), second_result, data);
        end
      join
    end
    if (result !== RESULT_REFUSED)
      fail($sformatf("COMMIT at the first ring edge after the pixel reset: result %0d", result));
    if (second_result !== RESULT_OK)
      fail($sformatf("COMMIT once the pixel-reset flag has fallen: result %0d", second_result));
    ring_cycles(3);
    background_traffic = 1;
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();
    if (commits_applied != 2)
      fail($sformatf("%0d commits applied, expected 2", commits_applied));
    wait_commit_settled();

    // A commit pending across a pixel reset in mid-row survives it
    stage(changed);
    image = new(IMAGE_EXTREME, 82, 16);
    push_row(image, 0, 16, 1);
    pixel_idle(MIN_HBLANK);
    wait_frames(3);
    commit();
    for (int r = 1; r < 3; r++) begin
      push_row(image, r, 16, 0);
      pixel_idle(MIN_HBLANK);
    end
    for (int x = 0; x < 9; x++)
      pixel_push(1, 0, 0, image.value(x, 3));
    pixel_reset_level(0);
    for (int x = 9; x < 16; x++)
      pixel_push(1, 0, x == 15, image.value(x, 3));
    pixel_drain();
    ring_cycles(6);
    write_register(ADDR_COMMIT, 16'h0001, RESULT_REFUSED);
    write_register(ADDR_CURVE, 16'h0001, RESULT_REFUSED);
    expect_register(ADDR_NODE_STATUS, 16'h0003);
    read_register(ADDR_STATUS, result, data);
    if (result !== RESULT_REFUSED)
      fail($sformatf("STATUS read in pixel reset gave result %0d", result));
    pixel_reset_level(1);
    pixel_idle(40);
    image = new(IMAGE_RANDOM, 83, 16);
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();
    if (commits_applied != 3)
      fail($sformatf("%0d commits applied, expected 3", commits_applied));
    wait_commit_settled();
    expect_register(ADDR_NODE_STATUS, 16'h0000);
    expect_status(6'b01_0000);

    // A pixel reset right after the frame start that applied a commit, before the ring can
    // have seen the acknowledge, leaves the commit pending; the next frame applies it again
    background_traffic = 0;
    ring_drain();
    commit();
    @(posedge clk_ring);
    #1;
    pixel_push(1, 1, 0, 1);
    pixel_reset_level(0);
    pixel_idle(30);
    pixel_reset_level(1);
    pixel_drain();
    ring_cycles(3);
    expect_register(ADDR_NODE_STATUS, 16'h0001);
    image = new(IMAGE_GRAIN, 84, 16);
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();
    if (commits_applied != 5)
      fail($sformatf("%0d commits applied, expected 5", commits_applied));
    wait_commit_settled();
    expect_register(ADDR_NODE_STATUS, 16'h0000);
    background_traffic = 0;
    ring_drain();
  endtask

  task automatic run_protocol();
    rmsc_config narrow = make_config(16, 8, 1, 3);
    rmsc_config shifted = make_config(16, 8, 1, 1);
    image_source image;
    int period = 16 + MIN_HBLANK;
    int number;
    int started;

    idle_noise = 1;
    data_noise = 1;

    // Transfers while idle without TUSER
    pixel_push(1, 0, 0, 1);
    pixel_push(1, 0, 1, 2);
    pixel_idle(20);
    pixel_wait_idle();
    expect_status(6'b00_0100);

    // TLAST early, then missing
    configure(narrow);
    image = new(IMAGE_RANDOM, 91, 16);
    for (int r = 0; r < 8; r++) begin
      for (int x = 0; x < 16; x++)
        pixel_push(1, r == 0 && x == 0, (r == 2) ? (x == 5 || x == 15) : (r == 3) ? 1'b0 : (x == 15), image.value(x, r));
      if (r < 7)
        pixel_idle(MIN_HBLANK);
    end
    pixel_wait_idle();
    expect_status(6'b01_0001);

    // TVALID gaps inside rows
    commit();
    image = new(IMAGE_COLOR, 92, 16);
    for (int r = 0; r < 8; r++) begin
      for (int x = 0; x < 16; x++) begin
        bit gap = (r == 1 && x == 9) || (r == 5 && x == 3) || (r == 6 && x >= 4 && x <= 8) || (r == 7 && x == 14);
        pixel_push(!gap, r == 0 && x == 0, x == 15, image.value(x, r));
      end
      if (r < 7)
        pixel_idle(MIN_HBLANK);
    end
    pixel_wait_idle();
    expect_status(6'b01_0010);

    // Transfers inside the minimum row gap, at its first and last cycle
    commit();
    image = new(IMAGE_RANDOM, 93, 16);
    for (int r = 0; r < 8; r++) begin
      push_row(image, r, 16, r == 0);
      if (r == 2) begin
        pixel_push(1, 0, 0, 7);
        pixel_idle(40);
      end
      else if (r == 4) begin
        pixel_idle(15);
        pixel_push(1, 0, 1, 7);
        pixel_idle(20);
      end
      else if (r < 7)
        pixel_idle(MIN_HBLANK);
    end
    pixel_wait_idle();
    expect_status(6'b01_0100);

    // TUSER in the middle of a row is taken as data
    commit();
    image = new(IMAGE_EXTREME, 94, 16);
    for (int r = 0; r < 8; r++) begin
      for (int x = 0; x < 16; x++)
        pixel_push(1, (r == 0 && x == 0) || (r == 3 && x == 6) || (r == 7 && x == 15), x == 15, image.value(x, r));
      if (r < 7)
        pixel_idle(MIN_HBLANK);
    end
    pixel_wait_idle();
    expect_status(6'b01_1000);

    // A frame that starts during the flush rows is lost whole
    commit();
    image = new(IMAGE_RANDOM, 95, 16);
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_idle(period + 3);
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();
    expect_status(6'b01_0100);

    // And one that starts between the last flush row and the frame end
    commit();
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_idle(FLUSH_ROWS * period + 10);
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();
    expect_status(6'b01_0100);

    // TUSER at the start of row 5 ends the frame with no flush rows
    commit();
    image = new(IMAGE_SCENE, 96, 16);
    for (int r = 0; r < 5; r++) begin
      push_row(image, r, 16, r == 0);
      pixel_idle(MIN_HBLANK);
    end
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();
    expect_status(6'b00_1100);

    // A frame that starts one cycle before the frame end is lost whole
    commit();
    image = new(IMAGE_RANDOM, 97, 16);
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_idle(FLUSH_ROWS * period + FRAME_END_DELAY - 2);
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();
    expect_status(6'b01_0100);

    // One in the end cycle is taken. We apply a commit with it and read STATUS
    // inside that frame, because FRAME_END is set in the cycle of the commit's
    // clear and must survive it.
    read_frame(number);
    stage(shifted);
    commit_at(number + 1);
    started = input_model.frames_started;
    push_frame(image, 16, 8, MIN_HBLANK);
    push_min_vblank(16, MIN_HBLANK);
    image = new(IMAGE_COLOR, 99, 16);
    push_frame(image, 16, 8, MIN_HBLANK);
    wait_frames(started + 2);
    expect_register(ADDR_STATUS, 16'h0010);
    if (input_model.state == rmsc_input_model::IDLE)
      fail("STATUS read after the frame that started in the end cycle had ended");
    pixel_wait_idle();
    expect_status(6'b01_0000);
    if (applied_frame != (number + 1) % FRAME_NUMBERS || applied_late)
      fail($sformatf("commit for frame %0d applied at frame %0d, late %0d", (number + 1) % FRAME_NUMBERS,
                     applied_frame, applied_late));

    // After an early end, a start 31 cycles after the last complete row is dropped
    commit();
    for (int r = 0; r < 5; r++) begin
      push_row(image, r, 16, r == 0);
      pixel_idle(MIN_HBLANK);
    end
    pixel_push(1, 1, 0, 6);
    pixel_idle(FRAME_END_DELAY - MIN_HBLANK - 3);
    pixel_push(1, 1, 0, 7);
    pixel_wait_idle();
    expect_status(6'b00_1100);

    // A start 32 cycles after it is taken
    commit();
    for (int r = 0; r < 5; r++) begin
      push_row(image, r, 16, r == 0);
      pixel_idle(MIN_HBLANK);
    end
    pixel_push(1, 1, 0, 6);
    pixel_idle(FRAME_END_DELAY - MIN_HBLANK - 2);
    image = new(IMAGE_COLOR, 98, 16);
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();
    expect_status(6'b01_1100);

    // After a long row gap the early end is already over, and the next start is taken at once
    commit();
    for (int r = 0; r < 5; r++) begin
      push_row(image, r, 16, r == 0);
      pixel_idle(r == 4 ? 40 : MIN_HBLANK);
    end
    pixel_push(1, 1, 0, 6);
    pixel_idle(1);
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();
    expect_status(6'b01_1100);
    if (commits_applied != 12)
      fail($sformatf("%0d commits applied, expected 12", commits_applied));
  endtask

  task automatic run_random();
    int frames = 8;
    idle_noise = 1;
    data_noise = 1;
    ring_noise = 1;
    background_traffic = 1;
    for (int f = 0; f < frames; f++) begin
      if (f % 2 == 0) begin
        rmsc_config target = make_config(4 * random_range(4, 40), 4 * random_range(2, 5), random_range(0, 3) != 0, random_range(0, 7));
        random_curve(target);
        pixel_wait_idle();
        configure(target);
      end
      begin
        int width = ring_registers.staged().width;
        int height = ring_registers.staged().height;
        int hblank = random_range(MIN_HBLANK, MIN_HBLANK + 12);
        image_source image = new(random_range(0, IMAGE_KINDS - 1), seed * 100 + f, width);
        pixel_wait_idle();
        for (int r = 0; r < height; r++) begin
          for (int x = 0; x < width; x++) begin
            bit gap = r != 0 && x != 0 && x != width - 1 && random_range(0, 400) == 0;
            pixel_push(!gap, r == 0 && x == 0, x == width - 1, image.value(x, r) | upper_noise(x, r));
          end
          if (r < height - 1)
            pixel_idle(hblank + random_range(0, 3));
        end
        pixel_idle(random_range(0, 40));
      end
    end
    pixel_wait_idle();
    background_traffic = 0;
    ring_drain();
    if (commits_applied != frames / 2)
      fail($sformatf("%0d commits applied, expected %0d", commits_applied, frames / 2));
  endtask

  task automatic run_short_reset();
    rmsc_config narrow = make_config(16, 8, 1, 3);
    rmsc_config wide = make_config(256, 8, 1, 1);
    image_source image = new(IMAGE_RANDOM, 111, 256);
    image_source scene = new(IMAGE_SCENE, 112, 4096);
    logic [1:0] commands[4] = '{CMD_WRITE, CMD_READ, CMD_READ, CMD_READ};
    logic [7:0] addresses[4] = '{ADDR_COMMIT, ADDR_STATUS, ADDR_FRAME, ADDR_NODE_STATUS};
    logic [1:0] result;
    logic [15:0] data;
    int number;
    int applied = commits_applied;
    int started = input_model.frames_started;

    steep_curve(wide);
    configure(narrow);
    for (int f = 0; f < 2; f++) begin
      push_frame(image, 16, 8, MIN_HBLANK);
      push_min_vblank(16, MIN_HBLANK);
    end
    pixel_wait_idle();
    expect_frame(2);
    stage(wide);

    // Requests decoded at the edge just before a short pixel reset, and at
    // the edge just after it, before the ring can have seen the flag
    for (int offset = 0; offset >= -1; offset--)
      foreach (addresses[i]) begin
        short_reset_request(commands[i], addresses[i], 16'h0001, offset, result, data);
        if (addresses[i] == ADDR_NODE_STATUS) begin
          if (result !== RESULT_OK || data[NODE_PIXEL_RESET] !== 1'b1)
            fail($sformatf("NODE_STATUS around a short pixel reset: result %0d data %h", result, data));
        end
        else if (result !== RESULT_REFUSED)
          fail($sformatf("request to register %h decoded %0d ring edges from a short pixel reset: result %0d",
                         addresses[i], offset, result));
        ring_cycles(4);
      end

    // No commit was raised, so a frame runs on the reset configuration until
    // a short reset in the middle of row 6 abandons it
    ring_cycles(8);
    expect_register(ADDR_NODE_STATUS, 16'h0000);
    for (int r = 0; r < 6; r++) begin
      push_row(scene, r, 4096, r == 0);
      pixel_idle(MIN_HBLANK);
    end
    for (int x = 0; x < 600; x++)
      pixel_push(1, 0, x == 4095, scene.value(x, 6));
    while (pixel_queue.size() > 300)
      @(negedge clk_pix);
    short_reset_at_ring_edge();
    if (commits_applied != applied + 1)
      fail($sformatf("%0d commits applied after the refused ones, expected 1", commits_applied - applied));

    // Each kind of request at the first ring edge after the flag can have fallen
    request_decoded_at(CMD_READ, ADDR_STATUS, 16'h0000, flag_clear_edge(), result, data);
    if (result !== RESULT_OK)
      fail($sformatf("STATUS read once the pixel-reset flag has fallen: result %0d", result));
    pixel_drain();
    short_reset_at_ring_edge();
    request_decoded_at(CMD_READ, ADDR_FRAME, 16'h0000, flag_clear_edge(), result, data);
    if (result !== RESULT_OK || data !== 16'h0000)
      fail($sformatf("FRAME read once the pixel-reset flag has fallen: result %0d data %h", result, data));
    short_reset_at_ring_edge();
    request_decoded_at(CMD_WRITE, ADDR_COMMIT, 16'h0001, flag_clear_edge(), result, data);
    if (result !== RESULT_OK)
      fail($sformatf("COMMIT once the pixel-reset flag has fallen: result %0d", result));
    ring_cycles(3);
    push_frame(image, 256, 8, MIN_HBLANK);
    pixel_wait_idle();
    if (commits_applied != applied + 2)
      fail($sformatf("%0d commits applied, expected 2", commits_applied - applied));

    // A commit pending across a short reset in mid-row is applied at the first frame after it
    stage(narrow);
    push_frame(image, 256, 8, MIN_HBLANK);
    wait_frames(started + 5);
    commit();
    while (pixel_queue.size() > 1000)
      @(negedge clk_pix);
    short_reset_at_ring_edge();
    pixel_drain();
    ring_cycles(8);
    expect_register(ADDR_NODE_STATUS, 16'h0001);
    expect_frame(0);
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();
    if (commits_applied != applied + 3)
      fail($sformatf("%0d commits applied, expected 3", commits_applied - applied));
    expect_status(6'b01_0000);
    read_frame(number);
    if (number != 1)
      fail($sformatf("FRAME read %0d after one frame, expected 1", number));
  endtask

  task automatic run_at_frame();
    rmsc_config narrow = make_config(16, 8, 1, 3);
    rmsc_config wide = make_config(32, 8, 1, 1);
    rmsc_config tall = make_config(16, 12, 0, 2);
    image_source image = new(IMAGE_RANDOM, 121, 32);
    int number;

    steep_curve(wide);

    // FRAME counts the starts of frame from 0
    expect_frame(0);
    configure(narrow);
    for (int f = 0; f < 3; f++) begin
      push_frame(image, 16, 8, MIN_HBLANK);
      pixel_wait_idle();
      expect_frame(f + 1);
    end

    // Target two frames ahead, applied at exactly that frame
    read_frame(number);
    stage(wide);
    commit_at(number + 2);
    write_register(ADDR_CURVE, 16'd5, RESULT_REFUSED);
    for (int f = 0; f < 3; f++) begin
      push_frame(image, (f == 2) ? 32 : 16, 8, MIN_HBLANK);
      pixel_wait_idle();
      if (f == 2)
        wait_commit_settled();
      expect_register(ADDR_NODE_STATUS, (f == 2) ? 16'h0000 : 16'h0001);
    end
    if (commits_applied != 2 || applied_frame != number + 2 || applied_late)
      fail($sformatf("commit for frame %0d: %0d applied, last at frame %0d, late %0d", number + 2,
                     commits_applied, applied_frame, applied_late));
    expect_status(6'b01_0000);

    // A target that has already started is applied at the next frame, with LATE
    read_frame(number);
    stage(tall);
    commit_at(number - 1);
    push_frame(image, 16, 12, MIN_HBLANK);
    pixel_wait_idle();
    if (commits_applied != 3 || applied_frame != number || !applied_late)
      fail($sformatf("late commit: %0d applied, last at frame %0d, late %0d", commits_applied, applied_frame, applied_late));
    expect_status(6'b11_0000);

    // 127 frames behind is still late
    read_frame(number);
    stage(narrow);
    commit_at(number - 127);
    push_frame(image, 16, 8, MIN_HBLANK);
    pixel_wait_idle();
    if (commits_applied != 4 || applied_frame != number || !applied_late)
      fail($sformatf("commit 127 frames late: %0d applied, last at frame %0d, late %0d", commits_applied, applied_frame,
                     applied_late));
    expect_status(6'b11_0000);

    // 127 ahead waits. After a pixel reset the count restarts at 0, where the
    // target is late, so the commit is applied at the first frame.
    read_frame(number);
    stage(wide);
    commit_at(number + 127);
    for (int f = 0; f < 2; f++) begin
      push_frame(image, 16, 8, MIN_HBLANK);
      pixel_wait_idle();
    end
    expect_register(ADDR_NODE_STATUS, 16'h0001);
    pixel_reset_level(0);
    pixel_idle(30);
    pixel_reset_level(1);
    pixel_drain();
    expect_frame(0);
    expect_status(6'b00_0000);
    push_frame(image, 32, 8, MIN_HBLANK);
    pixel_wait_idle();
    if (commits_applied != 5 || applied_frame != 0 || !applied_late)
      fail($sformatf("commit across the pixel reset: %0d applied, last at frame %0d, late %0d", commits_applied,
                     applied_frame, applied_late));
    expect_status(6'b11_0000);
    expect_frame(1);
  endtask

  task automatic run_frame_wrap();
    rmsc_config narrow = make_config(16, 8, 1, 3);
    rmsc_config changed = make_config(16, 8, 1, 1);
    rmsc_config last = make_config(16, 8, 0, 3);
    image_source image = new(IMAGE_RANDOM, 131, 16);
    int number;
    int target;
    int applied = commits_applied;

    steep_curve(changed);
    configure(narrow);
    for (int f = 0; f < 2; f++) begin
      push_frame(image, 16, 8, MIN_HBLANK);
      push_min_vblank(16, MIN_HBLANK);
    end
    pixel_wait_idle();

    // 128 frames ahead waits for its frame
    stage(changed);
    read_frame(number);
    target = (number + 128) % FRAME_NUMBERS;
    commit_at(target);
    write_register(ADDR_BLEND, 16'h0000, RESULT_REFUSED);
    for (int f = 0; f < 4; f++) begin
      push_frame(image, 16, 8, MIN_HBLANK);
      push_min_vblank(16, MIN_HBLANK);
    end
    pixel_wait_idle();

    // Still pending a few frames in, because this image looks the same under
    // both settings
    expect_register(ADDR_NODE_STATUS, 16'h0001);
    for (int f = 4; f < 130; f++) begin
      push_frame(image, 16, 8, MIN_HBLANK);
      push_min_vblank(16, MIN_HBLANK);
    end
    pixel_wait_idle();
    if (commits_applied != applied + 2 || applied_frame != target || applied_late)
      fail($sformatf("commit 128 frames ahead for frame %0d: %0d applied, last at frame %0d, late %0d", target,
                     commits_applied - applied, applied_frame, applied_late));

    // A target past the wrap of the frame number
    for (int f = input_model.frame_number; f < 250; f++) begin
      push_frame(image, 16, 8, MIN_HBLANK);
      push_min_vblank(16, MIN_HBLANK);
    end
    pixel_wait_idle();
    stage(last);
    read_frame(number);
    target = (number + 8) % FRAME_NUMBERS;
    commit_at(target);
    for (int f = 0; f < 12; f++) begin
      push_frame(image, 16, 8, MIN_HBLANK);
      pixel_wait_idle();
      expect_frame((number + f + 1) % FRAME_NUMBERS);
    end
    if (commits_applied != applied + 3 || applied_frame != target || applied_late)
      fail($sformatf("commit past the wrap for frame %0d: %0d applied, last at frame %0d, late %0d", target,
                     commits_applied - applied, applied_frame, applied_late));
    expect_status(6'b01_0000);
  endtask

  // A pixel reset in blanking between two sequences of one run. We wait for
  // the ring's pixel-reset flag to fall, so the next sequence starts at frame 0
  // with COMMIT accepted, as after power-up.
  task automatic reset_between_sequences();
    pixel_wait_idle();
    wait_commit_settled();
    pixel_reset_level(0);
    pixel_idle(30);
    pixel_reset_level(1);
    pixel_drain();
    ring_cycles(8);
    expect_register(ADDR_NODE_STATUS, 16'h0000);
    expect_frame(0);
  endtask

  // Watchdog, set per run
  realtime watchdog_ns = 100000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed);
    case (test_name)
      "ring": ring_node_id = 4'h5;
      "random": ring_node_id = 4'(hash3(seed, 3, 3));
      default: ring_node_id = DEFAULT_NODE;
    endcase
    if (test_name == "workload" || test_name == "reset_pixel")
      watchdog_ns = 400000.0;
    if (test_name == "random" || test_name == "blanking_reset")
      watchdog_ns = 200000.0;
    if (test_name == "pixel_reset_ring")
      watchdog_ns = 300000.0;
    if (test_name == "at_frame")
      watchdog_ns = 500000.0;

    tables = new(DIRECTIONS);
    input_model = new(tables);
    ring_registers = new();
    ring_parser = new();
    model_self_check();
    fork
      foreign_traffic();
    join_none

    power_up();
    case (test_name)
      "workload": run_workload();
      "edges": run_edges();
      "reset_pixel": run_reset_pixel();
      "reset_ring": run_reset_ring();
      "blanking_reset": run_blanking_reset();
      "ring": run_ring();
      "commit": run_commit();
      "pixel_reset_ring": begin
        run_pixel_reset_ring();
        reset_between_sequences();
        run_short_reset();
      end
      "protocol": run_protocol();
      "random": run_random();
      "at_frame": begin
        run_at_frame();
        run_frame_wrap();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    pixel_cycles(40);
    ring_cycles(10);
    finish_run();
  end

endmodule
