// Output port registers, TUSER and TLAST
module rmsc_output (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [9:0]  value,
  input  logic        column_valid,
  input  logic        column_first,
  input  logic        column_last,
  input  logic [1:0]  row_phase,
  input  logic        row_top,
  input  logic        row_second,

  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  // Input rows 0 to 3 have no output row, and output row 0 comes with input row 4
  logic beat;
  logic frame_first_row;

  assign beat = reset_n & column_valid & ~row_top;
  assign frame_first_row = row_second & (row_phase == 2'd0);

  logic [9:0] s1_data;
  logic       s1_valid;
  logic       s1_user;
  logic       s1_last;

  always_ff @(posedge clk) begin
    s1_data <= beat ? value : 10'd0;
    s1_valid <= beat;
    s1_user <= beat & column_first & frame_first_row;
    s1_last <= beat & column_last;
  end

  assign m_axis_tdata = {6'd0, s1_data};
  assign m_axis_tvalid = s1_valid;
  assign m_axis_tuser = s1_user;
  assign m_axis_tlast = s1_last;

endmodule
