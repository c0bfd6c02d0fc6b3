// Chroma row buffer, four SRAMs holding {difference, value} for two pixels a word.
//
// It runs the raw buffer's schedule. Word p of all four SRAMs is read on the even column,
// and the pair is written on the odd column into the SRAM that held the chroma row four
// above. Chroma rows run two rows behind the input, and the window reads the rows around
// the output row, which is four behind.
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

  rmsc_row_buffer #(
    .PIXEL_BITS (rmsc_pkg::CHROMA_BITS)
  ) u_row_buffer (
    .clk         (clk),
    .sram_clk    (sram_clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .read_cycle  (read_cycle),
    .write_cycle (write_cycle),
    .write_sram  (write_sram),
    .word        (word),
    .column_even (~column_odd),
    .pixel       ({difference, value}),
    .read_column (read_column)
  );

endmodule
