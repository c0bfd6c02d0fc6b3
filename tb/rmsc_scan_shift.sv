// Scan shift through every chain of a netlist
`timescale 1ns/1ps
module rmsc_scan_shift;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;

  logic       clk_pix = 1'b0;
  logic       clk_ring = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  rmsc dut (
    .clk_pix        (clk_pix),
    .clk_ring       (clk_ring),
    .rst_pix_n      (1'b1),
    .rst_ring_n     (1'b1),
    .s_axis_tdata   (16'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tuser   (1'b0),
    .s_axis_tlast   (1'b0),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tuser   (),
    .m_axis_tlast   (),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_sop   (),
    .ring_out_data  (),
    .ring_node_id   (4'd0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int  chain_length [CHAINS];
  bit  chain_inverted [CHAINS];
  bit  chain_known [CHAINS];
  real pixel_period_ps;
  real ring_period_ps;
  int  failures = 0;

  // Pseudo-random bits, one generator for each chain
  logic [15:0] generator [CHAINS];

  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = generator[chain][15] ^ generator[chain][13] ^ generator[chain][12] ^ generator[chain][10];
    generator[chain] = {generator[chain][14:0], feedback};
    return feedback;
  endfunction

  // Shift one group of chains on one clock and compare scan_out with what
  // went in L cycles before, inverted where the chain inverts
  task automatic shift_group(int first, int last, bit ring_clock);
    real half_ns;
    int  cycles;
    logic sent [CHAINS][$];
    int  mismatches [CHAINS];
    int  unknowns [CHAINS];
    int  compared [CHAINS];

    half_ns = (ring_clock ? ring_period_ps : pixel_period_ps) / 2000.0;
    cycles = 0;
    for (int chain = first; chain <= last; chain++) begin
      if (chain_known[chain] && 2 * chain_length[chain] + 16 > cycles)
        cycles = 2 * chain_length[chain] + 16;
      generator[chain] = 16'hACE1 ^ 16'(chain * 16'h1357);
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      compared[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = first; chain <= last; chain++) begin
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end

      #(half_ns);
      if (ring_clock) clk_ring = 1'b1;
      else clk_pix = 1'b1;
      #(half_ns);
      if (ring_clock) clk_ring = 1'b0;
      else clk_pix = 1'b0;

      // After the edge of cycle c the chain shows the bit sent in cycle c - L + 1
      for (int chain = first; chain <= last; chain++) begin
        int sent_cycle;
        logic expected;
        if (!chain_known[chain]) continue;
        sent_cycle = cycle - chain_length[chain] + 1;
        if (sent_cycle < 0) continue;
        expected = sent[chain][sent_cycle] ^ chain_inverted[chain];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          if (unknowns[chain] == 0)
            $display("chain %0d: scan_out unknown at shift %0d, after the flush of %0d", chain, cycle + 1, chain_length[chain]);
          unknowns[chain]++;
        end
        else if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 4)
            $display("chain %0d: scan_out %b at shift %0d, expected %b (bit sent at shift %0d)",
                     chain, scan_out[chain], cycle + 1, expected, sent_cycle + 1);
          mismatches[chain]++;
        end
      end
    end

    for (int chain = first; chain <= last; chain++) begin
      if (!chain_known[chain]) begin
        $display("FAIL chain %0d: no length or parity given, not shifted", chain);
        failures++;
        continue;
      end
      $display("%s chain %0d on %s: %0d flip-flops, %s, %0d bits compared, %0d mismatches, %0d unknown",
               (mismatches[chain] || unknowns[chain] || !compared[chain]) ? "FAIL" : "ok  ",
               chain, ring_clock ? "clk_ring" : "clk_pix", chain_length[chain],
               chain_inverted[chain] ? "inverted" : "not inverted", compared[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] || unknowns[chain] || !compared[chain]) failures++;
    end
  endtask

  initial begin
    string name;
    int inverted;

    if (!$value$plusargs("pixel_period_ps=%f", pixel_period_ps) || !$value$plusargs("ring_period_ps=%f", ring_period_ps)) begin
      $error("no shift periods given (+pixel_period_ps, +ring_period_ps)");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("chain%0d_length=%%d", chain);
      chain_known[chain] = $value$plusargs(name, chain_length[chain]) && chain_length[chain] > 0;
      name = $sformatf("chain%0d_inverted=%%d", chain);
      chain_known[chain] = chain_known[chain] && $value$plusargs(name, inverted);
      chain_inverted[chain] = inverted[0];
    end

    // Chains 0 to 6 shift on clk_pix with clk_ring held, then chain 7 on
    // clk_ring with clk_pix held, so a flip-flop on the wrong clock stops
    // its chain.
    #(pixel_period_ps / 1000.0);
    shift_group(0, RING_CHAIN - 1, 1'b0);
    shift_group(RING_CHAIN, RING_CHAIN, 1'b1);

    if (failures) $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
