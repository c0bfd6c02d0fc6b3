// Behavioural stand-in for the kit's 2048 x 39 single-port SRAM, for the project's own simulations
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] memory [0:2047];

  // A write stores wd_in and the read port returns the word from before the edge
  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
    else
      rd_out <= 'x;

endmodule
