// Empty top for reading back the block's abstract and timing views
module rmsc_empty_top (
  input         clk_pix,
  input         clk_ring,
  input         rst_pix_n,
  input         rst_ring_n,
  input  [15:0] s_axis_tdata,
  input         s_axis_tvalid,
  input         s_axis_tuser,
  input         s_axis_tlast,
  output [15:0] m_axis_tdata,
  output        m_axis_tvalid,
  output        m_axis_tuser,
  output        m_axis_tlast,
  input         ring_in_valid,
  input         ring_in_sop,
  input  [7:0]  ring_in_data,
  output        ring_out_valid,
  output        ring_out_sop,
  output [7:0]  ring_out_data,
  input  [3:0]  ring_node_id,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  rmsc u_rmsc (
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

endmodule
