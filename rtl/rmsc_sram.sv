// Single-port 2048 x 39 SRAM
module rmsc_sram (
  input  logic                                   clk,
  input  logic                                   chip_enable,
  input  logic                                   write_enable,
  input  logic [rmsc_pkg::SRAM_ADDRESS_BITS-1:0] address,
  input  logic [rmsc_pkg::SRAM_BITS-1:0]         write_data,
  output logic [rmsc_pkg::SRAM_BITS-1:0]         read_data
);

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
