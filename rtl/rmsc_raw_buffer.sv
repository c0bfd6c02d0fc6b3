// Raw row buffer, four SRAMs of one row each, two pixels a word.
//
// Columns arrive in pairs. On the even column we read word p of all four SRAMs, and on the
// odd column we write the pair into the SRAM of this row's phase, which held the row four
// above and has just been read. Read data is captured right at the SRAMs and handed to the
// raw window one pixel per cycle, the odd one from a second register.
module rmsc_raw_buffer (
  input  logic            clk,
  input  logic            sram_clk,
  input  logic            reset_n,
  input  logic            scan_en,

  input  logic            column_valid,
  input  logic [11:0]     column,
  input  logic [9:0]      pixel,
  input  logic [1:0]      row_phase,
  input  logic            row_top,
  input  logic            row_flush,

  output logic [3:0][9:0] read_column
);

  // Rows 0 and 1 and the last two flush rows have no window centre, and flush rows are
  // never stored.
  logic read_row;
  logic write_row;
  logic read_cycle;
  logic write_cycle;

  assign read_row = ~(row_top & ~row_phase[1]) & ~(row_flush & row_phase[1]);
  assign write_row = ~row_flush;
  assign read_cycle = column_valid & ~column[0] & read_row;
  assign write_cycle = column_valid & column[0] & write_row;

  // Address, control and write data
  logic [3:0][10:0] s1_address;
  logic [3:0]       s1_chip_enable;
  logic [3:0]       s1_write_enable;
  logic [9:0]       s1_pixel;
  logic [19:0]      s1_write_data;
  logic             s1_even;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s1_address[i] <= column[11:1];
      s1_write_enable[i] <= write_cycle;
      if (!reset_n)
        s1_chip_enable[i] <= 1'b0;
      else
        s1_chip_enable[i] <= read_cycle | (write_cycle & (row_phase == 2'(i)));
    end
    s1_pixel <= pixel;
    s1_write_data <= {pixel, s1_pixel};
    s1_even <= ~column[0];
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
      .write_data   ({19'd0, s1_write_data}),
      .read_data    (read_data[i])
    );
  end

  // Read capture. Each SRAM gets its own copy of the half select, to keep its fanout low
  // on the path into the window.
  logic [3:0][19:0] s3_word;
  logic [3:0][9:0]  s3_odd;
  logic             s2_even;
  logic [3:0]       s3_even;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s3_word[i] <= read_data[i][19:0];
      s3_odd[i] <= s3_word[i][19:10];
    end
    s2_even <= s1_even;
    s3_even <= {4{s2_even}};
  end

  for (genvar i = 0; i < 4; i++) begin : g_column
    assign read_column[i] = s3_even[i] ? s3_word[i][9:0] : s3_odd[i];
  end

endmodule
