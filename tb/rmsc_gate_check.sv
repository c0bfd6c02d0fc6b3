`timescale 1ns/1ps
// Stage clock gates: open around each row and in reset, quiet in blanking
module rmsc_gate_check;

  localparam real PIXEL_PERIOD = 0.941;
  localparam real RING_PERIOD = 20.0;
  localparam real RING_PHASE = 7.3;
  localparam logic [3:0] NODE = 4'h6;
  localparam int WIDTH = 32;
  localparam int HEIGHT = 8;
  localparam int MIN_HBLANK = 16;
  localparam int LONG_HBLANK = 40;
  localparam int FLUSH_ROWS = 4;
  localparam int FRAME_END_DELAY = 32;
  localparam int RESET_CYCLES = 24;
  localparam int GROUPS = 6;
  localparam int RESPONSES = 3;
  localparam int WATCHDOG_CYCLES = 20000;

  // Edges at which each group takes the pixels of a row whose column 0 is
  // transferred at edge T, T + FIRST_EDGE to T + W - 1 + LAST_EDGE, from the
  // pipeline table and the row buffers' SRAM timing in the specification
  // (column x, with W and W + 1 the virtual columns):
  //   raw buffer     word p's address at T + 2 + 2p, column x out at T + x + 4
  //   raw window     live-row delay from T + x + 2, window at T + x + 5, x to W + 1
  //   estimate       seven stages, T + x + 8 to T + x + 14, once the window holds centre x
  //   chroma buffer  the raw buffer's edges, 13 later
  //   chroma window  the raw window's edges, 13 later
  //   blend          six stages, T + x + 21 to T + x + 26, before the output port register
  // The enable window adds at most one edge on each side.
  string group_name [GROUPS] = '{"raw buffer", "raw window", "estimate", "chroma buffer", "chroma window", "blend"};
  localparam int FIRST_EDGE [GROUPS] = '{2, 2, 8, 15, 15, 21};
  localparam int LAST_EDGE [GROUPS] = '{4, 7, 14, 17, 20, 26};

  logic        clk_pix = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sop = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_sop;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

  rmsc dut (
    .clk_pix        (clk_pix),
    .clk_ring       (clk_ring),
    .rst_pix_n      (rst_pix_n),
    .rst_ring_n     (rst_ring_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (NODE),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  initial
    forever begin
      #(PIXEL_PERIOD / 2) clk_pix = 1'b1;
      #(PIXEL_PERIOD / 2) clk_pix = 1'b0;
    end

  initial begin
    #(RING_PHASE);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2) clk_ring = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // Edge numbers, counted from the first clk_pix edge
  longint edge_number = 0;

  always @(posedge clk_pix)
    edge_number <= edge_number + 1;

  // Gated clock edges. A gate passes a clk_pix edge or none, so each counter
  // is read at the falling edge that follows.
  int gated_count [GROUPS];
  int gated_seen [GROUPS];
  int gated_group [$];
  longint gated_edge [$];

  initial
    for (int g = 0; g < GROUPS; g++) begin
      gated_count[g] = 0;
      gated_seen[g] = 0;
    end

  always @(posedge dut.raw_buffer_clk) gated_count[0]++;
  always @(posedge dut.raw_window_clk) gated_count[1]++;
  always @(posedge dut.estimate_clk) gated_count[2]++;
  always @(posedge dut.chroma_buffer_clk) gated_count[3]++;
  always @(posedge dut.chroma_window_clk) gated_count[4]++;
  always @(posedge dut.blend_clk) gated_count[5]++;

  // The enables are unknown until the first reset has reached them
  localparam int FIRST_JUDGED_EDGE = 4;

  always @(negedge clk_pix)
    for (int g = 0; g < GROUPS; g++) begin
      if (gated_count[g] != gated_seen[g] && edge_number >= FIRST_JUDGED_EDGE) begin
        gated_group.push_back(g);
        gated_edge.push_back(edge_number);
      end
      gated_seen[g] = gated_count[g];
    end

  // Row starts, received and flush, and pixel resets, as edge numbers
  longint row_start[$];
  bit row_received[$];
  longint reset_assert[$];
  longint reset_release[$];
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("GATE CHECK FAIL: %s", text);
  endfunction

  // Inputs set at a falling edge are taken at the next edge
  task automatic send_row(int row, int hblank);
    for (int x = 0; x < WIDTH; x++) begin
      @(negedge clk_pix);
      if (x == 0) begin
        row_start.push_back(edge_number + 1);
        row_received.push_back(1'b1);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tuser = (row == 0 && x == 0);
      s_axis_tlast = (x == WIDTH - 1);
      s_axis_tdata = 16'((row * 37 + x * 11) % 1024);
    end
    @(negedge clk_pix);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    repeat (hblank - 1) @(negedge clk_pix);
  endtask

  // A frame, then its four flush rows at the period between the first
  // pixels of its last two rows, then the frame end and some margin
  task automatic send_frame(int hblank);
    longint last_start;
    longint period;
    for (int row = 0; row < HEIGHT; row++)
      send_row(row, hblank);
    last_start = row_start[$];
    period = last_start - row_start[row_start.size() - 2];
    for (int k = 1; k <= FLUSH_ROWS; k++) begin
      row_start.push_back(last_start + k * period);
      row_received.push_back(1'b0);
    end
    while (edge_number < row_start[$] + WIDTH + 2 * FRAME_END_DELAY)
      @(negedge clk_pix);
  endtask

  task automatic pixel_reset(int cycles);
    @(negedge clk_pix);
    reset_assert.push_back(edge_number + 1);
    rst_pix_n = 1'b0;
    repeat (cycles) @(negedge clk_pix);
    reset_release.push_back(edge_number + 1);
    rst_pix_n = 1'b1;
  endtask

  // Ring writes, one packet at a time
  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    logic [7:0] packet [4];
    packet = '{{NODE, 2'b00, 2'b01}, address, value[15:8], value[7:0]};
    for (int i = 0; i < 4; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_sop = (i == 0);
      ring_in_data = packet[i];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = '0;
    repeat (3) @(negedge clk_ring);
  endtask

  // Every response must come back from this node with result OK. The ring
  // outputs are judged from the fourth ring edge, once the ring reset has acted.
  int responses = 0;
  int ring_edges = 0;

  always @(posedge clk_ring) begin
    ring_edges <= ring_edges + 1;
    if (ring_out_valid === 1'b1 && ring_out_sop === 1'b1 && ring_edges >= FIRST_JUDGED_EDGE - 1) begin
      responses++;
      if (ring_out_data !== {NODE, 2'b00, 2'b11})
        fail($sformatf("ring response byte %h, expected an OK response from node %h", ring_out_data, NODE));
    end
  end

  // Output pixels, to show that the configured frames ran
  int output_pixels = 0;
  int output_rows = 0;

  always @(posedge clk_pix)
    if (m_axis_tvalid === 1'b1 && edge_number >= FIRST_JUDGED_EDGE) begin
      output_pixels++;
      if (m_axis_tlast === 1'b1)
        output_rows++;
    end

  // Verdict for one group: every gated edge lies in a row's window or in a
  // reset's, each received row gets every edge it needs, and no row gets more
  // than its window
  function automatic void judge(int g);
    int span = WIDTH - 1 + LAST_EDGE[g] - FIRST_EDGE[g] + 1;
    int fewest = 1 << 30;
    int most = 0;
    int stray = 0;
    longint first_stray = -1;
    longint edges [$];

    foreach (gated_edge[k])
      if (gated_group[k] == g)
        edges.push_back(gated_edge[k]);

    foreach (row_start[i]) begin
      longint open = row_start[i] + FIRST_EDGE[g] - 1;
      longint close = row_start[i] + WIDTH - 1 + LAST_EDGE[g] + 1;
      int counted = 0;
      foreach (edges[k])
        if (edges[k] >= open && edges[k] <= close)
          counted++;
      if (counted > span + 2)
        fail($sformatf("%s: %0d edges in the row from edge %0d, window %0d", group_name[g], counted, row_start[i], span + 2));
      if (row_received[i] && counted < span)
        fail($sformatf("%s: %0d edges in the row from edge %0d, it needs %0d", group_name[g], counted, row_start[i], span));
      if (counted < fewest)
        fewest = counted;
      if (counted > most)
        most = counted;
    end

    // The synchronized reset is asserted from edge 2 of the pin's assertion
    // to edge 2 of its release, and the enable register follows it one edge
    // later, so the gate passes edges 4 to 3 and may pass one more each side
    foreach (reset_assert[i]) begin
      int missing = 0;
      for (longint e = reset_assert[i] + 3; e <= reset_release[i] + 2; e++) begin
        bit found = 0;
        foreach (edges[k])
          if (edges[k] == e)
            found = 1;
        if (!found)
          missing++;
      end
      if (missing != 0)
        fail($sformatf("%s: %0d edges missing in the reset from edge %0d", group_name[g], missing, reset_assert[i]));
    end

    foreach (edges[k]) begin
      longint e = edges[k];
      bit allowed = 0;
      foreach (row_start[i])
        if (e >= row_start[i] + FIRST_EDGE[g] - 1 && e <= row_start[i] + WIDTH + LAST_EDGE[g])
          allowed = 1;
      foreach (reset_assert[i])
        if (e >= reset_assert[i] + 2 && e <= reset_release[i] + 3)
          allowed = 1;
      if (!allowed) begin
        stray++;
        if (first_stray < 0)
          first_stray = e;
      end
    end
    if (stray != 0)
      fail($sformatf("%s: %0d edges outside every row's and reset's window, the first at edge %0d",
                     group_name[g], stray, first_stray));

    $display("gate %s: %0d edges, %0d rows of %0d to %0d edges, span %0d, window %0d, %0d outside",
             group_name[g], edges.size(), row_start.size(), fewest, most, span, span + 2, stray);
  endfunction

  initial begin
    #(WATCHDOG_CYCLES * PIXEL_PERIOD);
    fail($sformatf("watchdog: not finished after %0d cycles", WATCHDOG_CYCLES));
    $finish;
  end

  initial begin
    // Power-up, the pixel reset taken as asserted from edge 1
    reset_assert.push_back(1);
    repeat (5) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_pix);
    reset_release.push_back(edge_number + 1);
    rst_pix_n = 1'b1;

    // A small frame, committed once the pixel-reset flag has cleared
    repeat (10) @(negedge clk_ring);
    ring_write(8'h04, 16'(WIDTH / 4));
    ring_write(8'h05, 16'(HEIGHT / 4));
    ring_write(8'h02, 16'h0001);
    repeat (20) @(negedge clk_ring);

    // Frames at the minimum and a longer blanking, then a reset while idle
    send_frame(MIN_HBLANK);
    send_frame(LONG_HBLANK);
    repeat (100) @(negedge clk_pix);
    pixel_reset(RESET_CYCLES);
    repeat (200) @(negedge clk_pix);

    if (responses != RESPONSES)
      fail($sformatf("%0d ring responses, expected %0d", responses, RESPONSES));
    if (output_pixels != 2 * WIDTH * HEIGHT || output_rows != 2 * HEIGHT)
      fail($sformatf("%0d output pixels in %0d rows, expected %0d in %0d", output_pixels, output_rows,
                     2 * WIDTH * HEIGHT, 2 * HEIGHT));
    for (int g = 0; g < GROUPS; g++)
      judge(g);
    if (errors == 0)
      $display("GATE CHECK PASS");
    else
      $error("GATE CHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
