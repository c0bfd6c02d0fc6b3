// Raw row buffer, four SRAMs of one row each, two pixels a word.
//
// Columns arrive in pairs. On the even column we read word p of all four SRAMs, and on the
// odd column we write the pair into the SRAM of this row's phase, which held the row four
// above and has just been read.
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

  rmsc_row_buffer #(
    .PIXEL_BITS (rmsc_pkg::PIXEL_BITS)
  ) u_row_buffer (
    .clk         (clk),
    .sram_clk    (sram_clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .read_cycle  (read_cycle),
    .write_cycle (write_cycle),
    .write_sram  (row_phase),
    .word        (column[11:1]),
    .column_even (~column[0]),
    .pixel       (pixel),
    .read_column (read_column)
  );

endmodule
