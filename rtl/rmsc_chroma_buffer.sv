// Chroma row buffer, four SRAMs holding {difference, value} for two pixels a word.
//
// It runs the raw buffer's schedule. Word p of all four SRAMs is read on the even column,
// and the pair is written on the odd column into the SRAM that held the chroma row four
// above. Chroma rows run two rows behind the input, and the window reads the rows around
// the output row, which is four behind. Read data is captured at the SRAMs and handed on
// one pixel per cycle.
module rmsc_chroma_buffer (
  input  logic             clk,
  input  logic             sram_clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic [9:0]       value,
  input  logic [8:0]       difference,
  input  logic             column_valid,
  input  logic             column_first,
  input  logic             column_odd,
  input  logic [1:0]       row_phase,
  input  logic             row_top,
  input  logic             row_flush,

  output logic [3:0][18:0] read_column
);

  // Chroma rows 0 to H-1 come with input rows 2 to H+1, and output rows need input row 4
  // or later.
  logic       read_row;
  logic       write_row;
  logic       read_cycle;
  logic       write_cycle;
  logic [1:0] write_sram;

  assign read_row = ~row_top;
  assign write_row = ~(row_top & ~row_phase[1]) & ~(row_flush & row_phase[1]);
  assign read_cycle = column_valid & ~column_odd & read_row;
  assign write_cycle = column_valid & column_odd & write_row;
  assign write_sram = row_phase + 2'd2;

  // Word address
  logic [10:0] word;
  logic [10:0] next_word;

  assign word = column_first ? 11'd0 : next_word;

  always_ff @(posedge clk) begin
    next_word <= word + {10'd0, column_odd};
  end

  // Address, control and write data
  logic [3:0][10:0] s1_address;
  logic [3:0]       s1_chip_enable;
  logic [3:0]       s1_write_enable;
  logic [18:0]      s1_pixel;
  logic [37:0]      s1_write_data;
  logic             s1_even;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s1_address[i] <= word;
      s1_write_enable[i] <= write_cycle;
      if (!reset_n)
        s1_chip_enable[i] <= 1'b0;
      else
        s1_chip_enable[i] <= read_cycle | (write_cycle & (write_sram == 2'(i)));
    end
    s1_pixel <= {difference, value};
    s1_write_data <= {difference, value, s1_pixel};
    s1_even <= ~column_odd;
  end

  // SRAMs
  logic [3:0]       chip_enable;
  logic [3:0][38:0] read_data;

  for (genvar i = 0; i < 4; i++) begin : g_sram
    assign chip_enable[i] = s1_chip_enable[i] & ~scan_en;

    rmsc_sram u_sram (
      .clk          (sram_clk),
      .chip_enable  (chip_enable[i]),
      .write_enable (s1_write_enable[i]),
      .address      (s1_address[i]),
      .write_data   ({1'b0, s1_write_data}),
      .read_data    (read_data[i])
    );
  end

  // Read capture. Each SRAM gets its own copy of the half select, to keep its fanout low
  // on the path into the window.
  logic [3:0][37:0] s3_word;
  logic [3:0][18:0] s3_odd;
  logic             s2_even;
  logic [3:0]       s3_even;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s3_word[i] <= read_data[i][37:0];
      s3_odd[i] <= s3_word[i][37:19];
    end
    s2_even <= s1_even;
    s3_even <= {4{s2_even}};
  end

  for (genvar i = 0; i < 4; i++) begin : g_column
    assign read_column[i] = s3_even[i] ? s3_word[i][18:0] : s3_odd[i];
  end

endmodule
