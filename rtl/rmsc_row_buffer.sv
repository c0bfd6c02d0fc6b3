// Row buffer core shared by the raw and chroma buffers, four SRAMs of one row each.
//
// A read cycle reads the same word of all four SRAMs, and a write cycle writes the last two
// pixels into the SRAM named by write_sram. Read data is captured right at the SRAMs and
// handed on one pixel per cycle, the odd one from a second register.
module rmsc_row_buffer #(
  parameter int PIXEL_BITS = 10
) (
  input  logic                       clk,
  input  logic                       sram_clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  input  logic                       read_cycle,
  input  logic                       write_cycle,
  input  logic [1:0]                 write_sram,
  input  logic [10:0]                word,
  input  logic                       column_even,
  input  logic [PIXEL_BITS-1:0]      pixel,

  output logic [3:0][PIXEL_BITS-1:0] read_column
);

  localparam int PAIR_BITS = 2 * PIXEL_BITS;

  // Address, control and write data
  logic [3:0][10:0]       s1_address;
  logic [3:0]             s1_chip_enable;
  logic [3:0]             s1_write_enable;
  logic [PIXEL_BITS-1:0]  s1_pixel;
  logic [PAIR_BITS-1:0]   s1_write_data;
  logic                   s1_even;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s1_address[i] <= word;
      s1_write_enable[i] <= write_cycle;
      if (!reset_n)
        s1_chip_enable[i] <= 1'b0;
      else
        s1_chip_enable[i] <= read_cycle | (write_cycle & (write_sram == 2'(i)));
    end
    s1_pixel <= pixel;
    s1_write_data <= {pixel, s1_pixel};
    s1_even <= column_even;
  end

  // SRAMs
  logic [3:0]       chip_enable;
  logic [38:0]      write_word;
  logic [3:0][38:0] read_data;

  assign write_word = 39'(s1_write_data);

  for (genvar i = 0; i < 4; i++) begin : g_sram
    assign chip_enable[i] = s1_chip_enable[i] & ~scan_en;

    rmsc_sram u_sram (
      .clk          (sram_clk),
      .chip_enable  (chip_enable[i]),
      .write_enable (s1_write_enable[i]),
      .address      (s1_address[i]),
      .write_data   (write_word),
      .read_data    (read_data[i])
    );
  end

  // Read capture. Each SRAM gets its own copy of the half select, to keep its fanout low
  // on the path into the window.
  logic [3:0][PAIR_BITS-1:0]  s3_word;
  logic [3:0][PIXEL_BITS-1:0] s3_odd;
  logic                       s2_even;
  logic [3:0]                 s3_even;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s3_word[i] <= read_data[i][PAIR_BITS-1:0];
      s3_odd[i] <= s3_word[i][PAIR_BITS-1:PIXEL_BITS];
    end
    s2_even <= s1_even;
    s3_even <= {4{s2_even}};
  end

  for (genvar i = 0; i < 4; i++) begin : g_column
    assign read_column[i] = s3_even[i] ? s3_word[i][PIXEL_BITS-1:0] : s3_odd[i];
  end

endmodule
