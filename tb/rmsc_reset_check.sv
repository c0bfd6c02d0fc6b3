// No output unknown after reset, in four-state simulation
`timescale 1ns/1ps
module rmsc_reset_check;

  localparam real PIXEL_HALF_NS = 0.4705;
  localparam real RING_HALF_NS = 10.0;
  localparam int RESET_RING_CYCLES = 4;
  localparam int CHECK_PIXEL_CYCLES = 400;

  logic        clk_pix = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        ring_out_valid;
  logic        ring_out_sop;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;
  int          unknown_cycles = 0;

  always #(PIXEL_HALF_NS) clk_pix = ~clk_pix;
  always #(RING_HALF_NS) clk_ring = ~clk_ring;

  // Every input but the clocks and resets is left idle, and the data inputs
  // unknown, so that only the reset can make the outputs known.
  rmsc dut (
    .clk_pix        (clk_pix),
    .clk_ring       (clk_ring),
    .rst_pix_n      (rst_pix_n),
    .rst_ring_n     (rst_ring_n),
    .s_axis_tdata   (16'hxxxx),
    .s_axis_tvalid  (1'b0),
    .s_axis_tuser   (1'bx),
    .s_axis_tlast   (1'bx),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'bx),
    .ring_in_data   (8'hxx),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (4'h3),
    .scan_en        (1'b0),
    .scan_in        (8'hxx),
    .scan_out       (scan_out)
  );

  // Each domain's outputs are judged from the fourth edge of its own clock,
  // one edge after its synchronized reset has acted, through the reset and
  // after both resets are released
  int pixel_edges = 0;
  int ring_edges = 0;

  always @(posedge clk_pix)
    pixel_edges <= pixel_edges + 1;

  always @(posedge clk_ring)
    ring_edges <= ring_edges + 1;

  initial begin
    for (int cycle = 0; cycle < CHECK_PIXEL_CYCLES; cycle++) begin
      if (cycle == CHECK_PIXEL_CYCLES / 2) begin
        rst_pix_n = 1'b1;
        rst_ring_n = 1'b1;
      end
      @(negedge clk_pix);
      if ((pixel_edges >= 4 && $isunknown({m_axis_tdata, m_axis_tvalid, m_axis_tuser, m_axis_tlast}))
          || (ring_edges >= 4 && $isunknown({ring_out_valid, ring_out_sop, ring_out_data}))) begin
        if (unknown_cycles < 5)
          $display("unknown output at %0t: m_axis %b %b %b %h, ring_out %b %b %h", $time,
                   m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata,
                   ring_out_valid, ring_out_sop, ring_out_data);
        unknown_cycles++;
      end
    end
    if (ring_edges < 4 + RESET_RING_CYCLES)
      $error("RESET CHECK FAIL: the ring clock ran only %0d edges", ring_edges);
    else if (unknown_cycles == 0)
      $display("RESET CHECK PASS");
    else
      $error("RESET CHECK FAIL: %0d cycles with an unknown output", unknown_cycles);
    $finish;
  end

endmodule
