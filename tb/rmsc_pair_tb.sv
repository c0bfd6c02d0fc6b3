`timescale 1ns/1ps
// Two instances on one ring, changing one configuration at one start of frame
module rmsc_pair_tb;
  import rmsc_model::*;

  // Must follow the default NUM_DIRECTIONS of rmsc
  localparam int DIRECTIONS = 6;

  localparam real PIXEL_PERIOD = 0.941;
  localparam real RING_PERIOD = 20.0;
  localparam real RING_PHASE = 7.3;
  localparam int NODES = 2;
  localparam int WIDTH = 16;
  localparam int HEIGHT = 8;
  localparam int FRAME_PERIOD = 3000;
  localparam int FRAMES = 10;
  localparam int COMMIT_LEAD = 530;
  localparam int ERROR_LIMIT = 10;

  // Clocks, resets and the shared stream timing
  logic clk_pix = 0;
  logic clk_ring = 0;
  logic rst_pix_n = 0;
  logic rst_ring_n = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tuser = 0;
  logic s_axis_tlast = 0;
  logic [15:0] s_axis_tdata_0 = 0;
  logic [15:0] s_axis_tdata_1 = 0;

  // Ring: bench to node 0, node 0 to node 1, node 1 to bench
  logic ring_in_valid = 0;
  logic ring_in_sop = 0;
  logic [7:0] ring_in_data = 0;
  logic link_valid;
  logic link_sop;
  logic [7:0] link_data;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [7:0] ring_out_data;

  logic [15:0] m_axis_tdata_0;
  logic m_axis_tvalid_0;
  logic m_axis_tuser_0;
  logic m_axis_tlast_0;
  logic [15:0] m_axis_tdata_1;
  logic m_axis_tvalid_1;
  logic m_axis_tuser_1;
  logic m_axis_tlast_1;
  logic [7:0] scan_out_0;
  logic [7:0] scan_out_1;

  rmsc first_node (
    .clk_pix(clk_pix),
    .clk_ring(clk_ring),
    .rst_pix_n(rst_pix_n),
    .rst_ring_n(rst_ring_n),
    .s_axis_tdata(s_axis_tdata_0),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata_0),
    .m_axis_tvalid(m_axis_tvalid_0),
    .m_axis_tuser(m_axis_tuser_0),
    .m_axis_tlast(m_axis_tlast_0),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(link_valid),
    .ring_out_sop(link_sop),
    .ring_out_data(link_data),
    .ring_node_id(4'd0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out_0)
  );

  rmsc second_node (
    .clk_pix(clk_pix),
    .clk_ring(clk_ring),
    .rst_pix_n(rst_pix_n),
    .rst_ring_n(rst_ring_n),
    .s_axis_tdata(s_axis_tdata_1),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata_1),
    .m_axis_tvalid(m_axis_tvalid_1),
    .m_axis_tuser(m_axis_tuser_1),
    .m_axis_tlast(m_axis_tlast_1),
    .ring_in_valid(link_valid),
    .ring_in_sop(link_sop),
    .ring_in_data(link_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .ring_node_id(4'd1),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out_1)
  );

  initial
    forever begin
      #(PIXEL_PERIOD / 2) clk_pix = 1;
      #(PIXEL_PERIOD / 2) clk_pix = 0;
    end

  initial begin
    #(RING_PHASE);
    forever begin
      clk_ring = 1;
      #(RING_PERIOD / 2) clk_ring = 0;
      #(RING_PERIOD / 2);
    end
  end

  function automatic int unsigned mix(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7feb352d;
    value ^= value >> 15;
    value *= 32'h846ca68b;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic int pixel_value(int node, int frame, int x, int r);
    return int'(mix(mix(mix(32'(node * 7919 + frame) + 32'h9e3779b9) ^ 32'(x)) ^ 32'(r)) % 1024);
  endfunction

  // What one node's ports should show

  typedef struct {
    rmsc_frame frame;
    int row;
    longint first;
    longint last;
  } output_row_t;

  typedef struct {
    longint first;
    logic [7:0] request[4];
    logic [7:0] response[4];
    logic [7:0] mask[4];
    logic [15:0] choices[2];
    int choice_count;
  } response_t;

  class node_model;
    int node;
    rmsc_input_model pixels;
    rmsc_ring_registers registers;
    rmsc_ring_parser parser;
    output_row_t rows[$];

    // Commit handshake
    bit raised;
    realtime raise_time;
    realtime apply_time;
    rmsc_config commit_config;
    bit commit_at_frame;
    int commit_target;
    int applied_frames[$];
    bit applied_late[$];

    // Ring bytes taken in, by edge
    bit in_valid[16];
    bit in_sop[16];
    logic [7:0] in_data[16];
    response_t responses[$];
    logic [7:0] high_byte;
    string problem;

    // Output frames at the port, and how many of their pixels match each configuration
    int port_frames;
    int old_votes[$];
    int new_votes[$];

    function new(int node, rmsc_tables tables);
      this.node = node;
      pixels = new(tables);
      registers = new();
      parser = new();
      raised = 0;
      apply_time = -1.0e9;
      commit_config = new();
      commit_at_frame = 0;
      commit_target = 0;
      port_frames = 0;
      foreach (in_valid[i])
        in_valid[i] = 0;
    endfunction

    function int visibility(realtime now);
      if (!raised)
        return COMMIT_NONE;
      return (now < raise_time + RING_PERIOD + 4 * PIXEL_PERIOD) ? COMMIT_UNSURE : COMMIT_WAITING;
    endfunction

    function int pending_at(realtime at);
      if (raised)
        return 1;
      if (at < apply_time)
        return 1;
      if (at < apply_time + 10 * RING_PERIOD + 10 * PIXEL_PERIOD)
        return 2;
      return 0;
    endfunction

    // One clk_pix edge of the input
    function string step_pixel(longint cycle, bit in_reset, bit valid, bit user, bit last, int data, realtime now);
      if (in_reset) begin
        pixels.reset(now);
        foreach (rows[i])
          if (rows[i].last > cycle)
            rows[i].last = cycle;
        return "";
      end
      pixels.step(cycle, valid, user, last, data, now, visibility(now), commit_config, commit_at_frame, commit_target);
      if (pixels.commit_applied) begin
        raised = 0;
        apply_time = now;
        applied_frames.push_back((pixels.frame_number + FRAME_NUMBERS - 1) % FRAME_NUMBERS);
        applied_late.push_back(pixels.commit_late);
      end
      if (pixels.output_row >= 0) begin
        output_row_t entry;
        entry.frame = pixels.output_frame;
        entry.row = pixels.output_row;
        entry.first = cycle + LATENCY;
        entry.last = cycle + LATENCY + entry.frame.width - 1;
        rows.push_back(entry);
      end
      return pixels.hazard;
    endfunction

    // The output that clk_pix edge transfer carries
    function string check_pixel(longint transfer, logic valid, logic user, logic last, logic [15:0] data,
                                rmsc_config old_config, rmsc_config new_config);
      bit expect_valid = 0;
      bit expect_user = 0;
      bit expect_last = 0;
      logic [15:0] expect_data = 0;
      int x = 0;
      int r = 0;

      while (rows.size() != 0 && rows[0].last < transfer)
        void'(rows.pop_front());
      if (rows.size() != 0 && rows[0].first <= transfer) begin
        x = int'(transfer - rows[0].first);
        r = rows[0].row;
        expect_valid = 1;
        expect_user = (x == 0 && r == 0);
        expect_last = (x == rows[0].frame.width - 1);
        expect_data = 16'(rows[0].frame.output_pixel(x, r));
      end

      // Which configuration the port's pixel belongs to, where the two differ
      if (valid === 1'b1 && user === 1'b1) begin
        port_frames++;
        old_votes.push_back(0);
        new_votes.push_back(0);
      end
      if (valid === 1'b1 && expect_valid && port_frames > 0) begin
        int old_value = rows[0].frame.output_pixel_with(x, r, old_config);
        int new_value = rows[0].frame.output_pixel_with(x, r, new_config);
        if (old_value != new_value) begin
          if (data == 16'(old_value))
            old_votes[port_frames - 1]++;
          if (data == 16'(new_value))
            new_votes[port_frames - 1]++;
        end
      end

      if (valid !== expect_valid || user !== expect_user || last !== expect_last || data !== expect_data)
        return $sformatf("node %0d m_axis at edge %0d: got valid %b user %b last %b data %h, expected valid %b user %b last %b data %h (pixel %0d, %0d)",
                         node, transfer, valid, user, last, data, expect_valid, expect_user, expect_last, expect_data, x, r);
      return "";
    endfunction

    // First port frame on the new configuration, -1 if none, -2 if a frame mixes them
    function int switch_frame();
      for (int f = 0; f < port_frames; f++) begin
        if (new_votes[f] > 0 && old_votes[f] > 0)
          return -2;
        if (new_votes[f] > 0)
          return f;
      end
      return -1;
    endfunction

    // A ring byte taken in at this edge
    function void take_ring(longint cycle, bit valid, bit sop, logic [7:0] data);
      int slot = int'(cycle & 15);
      in_valid[slot] = valid;
      in_sop[slot] = sop;
      in_data[slot] = data;
      parser.step(valid, sop, data);
      if (parser.complete && parser.bytes[0][7:4] == 4'(node) && parser.bytes[0][1:0] != CMD_RESPONSE) begin
        response_t entry;
        entry.first = cycle - 3;
        entry.request = parser.bytes;
        entry.choice_count = 0;
        responses.push_back(entry);
      end
    endfunction

    // Outcome of a request at the edge where its result settles
    function void resolve(int index, realtime at);
      logic [1:0] command = responses[index].request[0][1:0];
      logic [7:0] address = responses[index].request[1];
      logic [15:0] value = {responses[index].request[2], responses[index].request[3]};
      int pending = pending_at(at - RESULT_SETTLE * RING_PERIOD);
      int settled_pending = pending_at(at);
      logic [1:0] result;
      logic [15:0] data;
      logic [15:0] unknown = 0;

      if (pending == 2 || (command == CMD_WRITE && address == ADDR_COMMIT && pending != settled_pending))
        problem = $sformatf("stimulus hazard: node %0d request to register %h meets the end of a commit", node, address);
      result = registers.result(command, address, value, pending == 1, 0);
      data = registers.read_value(address, settled_pending == 1, 0, pixels.flags, pixels.frame_number);
      for (int b = 0; b < FLAG_COUNT; b++)
        if (address == ADDR_STATUS && pixels.flag_time[b] > at - 4 * RING_PERIOD - 4 * PIXEL_PERIOD)
          unknown[b] = 1;

      responses[index].response[0] = {4'(node), result, CMD_RESPONSE};
      responses[index].response[1] = address;
      responses[index].mask[0] = 8'hFF;
      responses[index].mask[1] = 8'hFF;
      if (command == CMD_READ && result == RESULT_OK) begin
        responses[index].response[2] = data[15:8];
        responses[index].response[3] = data[7:0];
        responses[index].mask[2] = ~unknown[15:8];
        responses[index].mask[3] = ~unknown[7:0];
        if (address == ADDR_FRAME) begin
          responses[index].mask[2] = 8'h00;
          responses[index].mask[3] = 8'h00;
          responses[index].choices[0] = data;
          responses[index].choice_count = 1;
          if (pixels.frame_number_time > at - 4 * RING_PERIOD - 4 * PIXEL_PERIOD) begin
            responses[index].choices[1] = 16'(pixels.frame_number_previous);
            responses[index].choice_count = 2;
          end
        end
      end
      else begin
        responses[index].response[2] = value[15:8];
        responses[index].response[3] = value[7:0];
        responses[index].mask[2] = 8'hFF;
        responses[index].mask[3] = 8'hFF;
      end

      if (command == CMD_WRITE && result == RESULT_OK) begin
        if (address == ADDR_COMMIT) begin
          raised = 1;
          raise_time = at;
          commit_config = registers.staged();
          commit_at_frame = value[COMMIT_AT_FRAME];
          commit_target = int'(value[7:0]);
        end
        else
          registers.write(address, value, 0);
      end
    endfunction

    // The ring output seen after edge ring_edge: byte k came in RING_FORWARD edges before it goes out
    function string check_ring(longint ring_edge, realtime now, logic valid, logic sop, logic [7:0] data);
      longint k = ring_edge - (RING_FORWARD - 1);
      int slot = int'(k & 15);
      bit expect_valid = 0;
      bit expect_sop = 0;
      logic [7:0] expect_data = 0;
      logic [7:0] mask = 8'hFF;
      int responder = -1;
      string message;

      problem = "";
      if (k >= 1 && in_valid[slot]) begin
        expect_valid = 1;
        expect_sop = in_sop[slot];
        expect_data = in_data[slot];
        foreach (responses[i])
          if (k >= responses[i].first && k < responses[i].first + 4)
            responder = i;
      end
      if (responder >= 0) begin
        int byte_index = int'(k - responses[responder].first);
        if (byte_index == 0)
          resolve(responder, now - RING_PERIOD / 2);
        expect_data = responses[responder].response[byte_index];
        mask = responses[responder].mask[byte_index];
        if (byte_index == 2)
          high_byte = data;
        if (byte_index == 3 && responses[responder].choice_count > 0) begin
          logic [15:0] seen = {high_byte, data};
          bit matched = 0;
          for (int c = 0; c < responses[responder].choice_count; c++)
            if (seen === responses[responder].choices[c])
              matched = 1;
          if (!matched)
            message = $sformatf("node %0d read of FRAME gave %0d, expected %0d or the number before it", node, seen,
                                responses[responder].choices[0]);
        end
      end

      if (valid !== expect_valid || sop !== expect_sop || ((data ^ expect_data) & mask) !== 8'h00)
        message = $sformatf("node %0d ring_out at ring edge %0d: got valid %b sop %b data %h, expected valid %b sop %b data %h (mask %h)",
                            node, ring_edge + 1, valid, sop, data, expect_valid, expect_sop, expect_data, mask);
      if (responder >= 0 && k == responses[responder].first + 3)
        responses.delete(responder);
      if (message == "")
        message = problem;
      return message;
    endfunction
  endclass

  // Run state
  rmsc_tables tables;
  node_model nodes[NODES];
  rmsc_config old_config;
  rmsc_config new_config;
  bit at_frame = 1;
  int errors = 0;
  bit finished = 0;
  bit started = 0;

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
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("rmsc_pair_tb failed");
    end
    $finish;
  endfunction

  // Pixel side: every frame starts FRAME_PERIOD cycles after the one before
  longint pixel_edge = 0;
  longint stream_start = -1;
  bit pixel_sync_first = 0;
  bit pixel_sync_second = 0;

  function automatic longint frame_start(int frame);
    return stream_start + longint'(frame) * FRAME_PERIOD;
  endfunction

  always @(negedge clk_pix) begin
    if (started && !finished) begin
      longint cycle;
      longint offset;
      int frame;
      int x;
      int r;
      bit valid;
      bit in_reset;
      string message;

      pixel_edge++;
      cycle = pixel_edge + 1;

      // Outputs that the next edge transfers, once the reset has acted
      if (pixel_edge > 3) begin
        message = nodes[0].check_pixel(cycle, m_axis_tvalid_0, m_axis_tuser_0, m_axis_tlast_0, m_axis_tdata_0,
                                       old_config, new_config);
        if (message != "")
          fail(message);
        message = nodes[1].check_pixel(cycle, m_axis_tvalid_1, m_axis_tuser_1, m_axis_tlast_1, m_axis_tdata_1,
                                       old_config, new_config);
        if (message != "")
          fail(message);
      end

      // Inputs for the next edge
      valid = 0;
      frame = 0;
      x = 0;
      r = 0;
      if (stream_start >= 0 && cycle >= stream_start) begin
        offset = (cycle - stream_start) % FRAME_PERIOD;
        frame = int'((cycle - stream_start) / FRAME_PERIOD);
        r = int'(offset / (WIDTH + 16));
        x = int'(offset % (WIDTH + 16));
        valid = frame < FRAMES && r < HEIGHT && x < WIDTH;
      end
      s_axis_tvalid = valid;
      s_axis_tuser = valid && x == 0 && r == 0;
      s_axis_tlast = valid && x == WIDTH - 1;
      s_axis_tdata_0 = valid ? 16'(pixel_value(0, frame, x, r)) : 16'h0000;
      s_axis_tdata_1 = valid ? 16'(pixel_value(1, frame, x, r)) : 16'h0000;

      in_reset = !pixel_sync_second;
      pixel_sync_second = pixel_sync_first;
      pixel_sync_first = rst_pix_n;
      foreach (nodes[n]) begin
        message = nodes[n].step_pixel(cycle, in_reset, s_axis_tvalid, s_axis_tuser, s_axis_tlast,
                                      int'(n == 0 ? s_axis_tdata_0 : s_axis_tdata_1), $realtime);
        if (message != "")
          fail($sformatf("node %0d stimulus hazard at edge %0d: %s", n, cycle, message));
      end
    end
  end

  // Ring side
  typedef struct {
    bit valid;
    bit sop;
    logic [7:0] data;
  } ring_item_t;

  ring_item_t ring_queue[$];
  longint ring_edge = 0;
  rmsc_ring_parser end_parser;
  int requests_sent = 0;
  int responses_seen = 0;
  logic [1:0] response_result[int];
  logic [15:0] response_data[int];

  function automatic void ring_packet(int node, logic [1:0] command, logic [7:0] address, logic [15:0] value);
    ring_item_t item;
    logic [7:0] bytes[4] = '{{4'(node), 2'b00, command}, address, value[15:8], value[7:0]};
    for (int i = 0; i < 4; i++) begin
      item.valid = 1;
      item.sop = (i == 0);
      item.data = bytes[i];
      ring_queue.push_back(item);
    end
    requests_sent++;
  endfunction

  always @(negedge clk_ring) begin
    if (started && !finished) begin
      ring_item_t item;
      string message;
      ring_edge++;

      // Outputs of the edge just gone, once the reset has acted
      if (ring_edge > 3) begin
        message = nodes[0].check_ring(ring_edge, $realtime, link_valid, link_sop, link_data);
        if (message != "")
          fail(message);
        message = nodes[1].check_ring(ring_edge, $realtime, ring_out_valid, ring_out_sop, ring_out_data);
        if (message != "")
          fail(message);
      end

      // Every packet that leaves the ring answers the oldest request
      end_parser.step(ring_out_valid === 1'b1, ring_out_sop === 1'b1, ring_out_data);
      if (end_parser.complete) begin
        response_result[responses_seen] = end_parser.bytes[0][3:2];
        response_data[responses_seen] = {end_parser.bytes[2], end_parser.bytes[3]};
        responses_seen++;
      end

      // Inputs for the next edge, as each node will take them
      item = '{0, 0, 8'h00};
      if (ring_queue.size() != 0)
        item = ring_queue.pop_front();
      ring_in_valid = item.valid;
      ring_in_sop = item.sop;
      ring_in_data = item.data;
      if (rst_ring_n) begin
        nodes[0].take_ring(ring_edge + 1, ring_in_valid, ring_in_sop, ring_in_data);
        nodes[1].take_ring(ring_edge + 1, link_valid, link_sop, link_data);
      end
    end
  end

  // Firmware

  task automatic ring_cycles(int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  task automatic wait_responses();
    while (responses_seen < requests_sent)
      @(negedge clk_ring);
  endtask

  task automatic request(int node, logic [1:0] command, logic [7:0] address, logic [15:0] value,
                         logic [1:0] expected, output logic [15:0] data);
    int ticket = requests_sent;
    ring_packet(node, command, address, value);
    wait_responses();
    if (response_result[ticket] !== expected)
      fail($sformatf("node %0d %s of register %h: result %0d, expected %0d", node,
                     command == CMD_WRITE ? "write" : "read", address, response_result[ticket], expected));
    data = response_data[ticket];
  endtask

  // Staging writes of one configuration to every node, back to back
  task automatic stage_all(rmsc_config target);
    int first_ticket = requests_sent;
    for (int n = 0; n < NODES; n++) begin
      ring_packet(n, CMD_WRITE, ADDR_WIDTH, 16'(target.width / 4));
      ring_packet(n, CMD_WRITE, ADDR_HEIGHT, 16'(target.height / 4));
      ring_packet(n, CMD_WRITE, ADDR_BLEND, {9'd0, 3'(target.shift), 3'd0, target.enable});
      for (int i = 0; i < 16; i++)
        ring_packet(n, CMD_WRITE, ADDR_CURVE + 8'(i), 16'(target.curve[i]));
    end
    wait_responses();
    for (int t = first_ticket; t < requests_sent; t++)
      if (response_result[t] !== RESULT_OK)
        fail($sformatf("staging write %0d: result %0d", t - first_ticket, response_result[t]));
  endtask

  task automatic wait_pixel_edge(longint edge_number);
    while (pixel_edge < edge_number)
      @(negedge clk_pix);
  endtask

  initial begin
    logic [15:0] data;
    logic [15:0] commit_value;
    int number;
    int switched[NODES];

    if ($test$plusargs("at_frame_low"))
      at_frame = 0;
    tables = new(DIRECTIONS);
    end_parser = new();
    foreach (nodes[n])
      nodes[n] = new(n, tables);
    old_config = new();
    old_config.width = WIDTH;
    old_config.height = HEIGHT;
    new_config = old_config.copy();
    for (int i = 0; i < 16; i++)
      new_config.curve[i] = 16 - old_config.curve[i];

    // Both resets, then the small frame on both nodes
    started = 1;
    repeat (5) @(negedge clk_ring);
    rst_ring_n = 1;
    rst_pix_n = 1;
    ring_cycles(12);
    stage_all(old_config);
    for (int n = 0; n < NODES; n++)
      request(n, CMD_WRITE, ADDR_COMMIT, 16'h0000, RESULT_OK, data);
    ring_cycles(4);
    stream_start = pixel_edge + 100;

    // Firmware reads FRAME in frame 1, then stages the new curve on both nodes
    wait_pixel_edge(frame_start(1) + 50);
    request(0, CMD_READ, ADDR_FRAME, 16'h0000, RESULT_OK, data);
    number = int'(data);
    if (number != 2)
      fail($sformatf("FRAME read %0d during frame 1, expected 2", number));
    stage_all(new_config);

    // Commits to node 0 and node 1 on either side of the start of frame number + 1
    commit_value = {7'd0, at_frame, 8'(number + 2)};
    wait_pixel_edge(frame_start(number + 1) - COMMIT_LEAD);
    ring_packet(0, CMD_WRITE, ADDR_COMMIT, commit_value);
    wait_pixel_edge(frame_start(number + 1) + COMMIT_LEAD);
    ring_packet(1, CMD_WRITE, ADDR_COMMIT, commit_value);
    wait_responses();
    if (response_result[requests_sent - 2] !== RESULT_OK || response_result[requests_sent - 1] !== RESULT_OK)
      fail($sformatf("COMMIT results %0d and %0d", response_result[requests_sent - 2], response_result[requests_sent - 1]));

    // Both settled: LATE shows a split, and FRAME agrees
    wait_pixel_edge(frame_start(FRAMES) + 200);
    ring_cycles(10);
    for (int n = 0; n < NODES; n++) begin
      request(n, CMD_READ, ADDR_STATUS, 16'h0000, RESULT_OK, data);
      if (data[FLAG_LATE])
        fail($sformatf("node %0d reports STATUS.LATE", n));
      request(n, CMD_READ, ADDR_FRAME, 16'h0000, RESULT_OK, data);
      if (int'(data) != FRAMES)
        fail($sformatf("node %0d FRAME read %0d after %0d frames", n, data, FRAMES));
    end

    // The switch as the output ports show it
    for (int n = 0; n < NODES; n++) begin
      switched[n] = nodes[n].switch_frame();
      $display("node %0d: %0d output frames, new curve from output frame %0d, commits applied at frames %p",
               n, nodes[n].port_frames, switched[n], nodes[n].applied_frames);
      if (switched[n] < 0)
        fail($sformatf("node %0d output never settles on the new curve", n));
    end
    if (switched[0] != switched[1])
      fail($sformatf("the pair split: node 0 switched at output frame %0d and node 1 at output frame %0d",
                     switched[0], switched[1]));
    if (switched[0] != number + 2)
      fail($sformatf("the pair switched at output frame %0d, expected the target frame %0d", switched[0], number + 2));
    finish_run();
  end

  initial begin
    #(100000.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
