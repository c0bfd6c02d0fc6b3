// Errai-RMSC top level
module rmsc #(
  parameter int NUM_DIRECTIONS = 4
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

  // Body to follow

endmodule
