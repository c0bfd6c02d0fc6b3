Scan shift, threshold mix, utilization and SRAM hold checks
===========================================================

Four of the project's own sign-off checks were written and run on the final
layout of commit ``559ff31`` (``build/flow/6_final.*``), and then each on a
bad input to see it fail. All four now run in ``make signoff``.

How the checks work
-------------------

``make scan-shift`` traces every chain in the final netlist from
``scan_out[i]`` back to ``scan_in[i]`` through buffers, inverters and the
SI and QN pins of the scan flip-flops (``scripts/scan_chains.py``). It
counts the flip-flops and the inversions and holds the count and the end
flip-flops to the stitch report. The testbench ``tb/rmsc_scan_shift.sv``
then shifts a pseudo-random pattern through chains 0 to 6 on ``clk_pix``
with ``clk_ring`` held, and through chain 7 on ``clk_ring`` with ``clk_pix``
held, at the 10 ns period of the shift constraints. It compares each bit
that leaves ``scan_out`` with the bit sent L shifts before, inverted where
the chain inverts. The netlist runs with the kit's cell models from an
unknown state, without delays. The kit models its cells at RVT only, so the
LVT and SLVT cells get renamed copies in the build folder.

``make vt-share`` counts the cells of the final DEF by the suffix of their
master (``_SL``, ``_L``, ``_R``). The 32% bar is applied to logic cells,
because the taps, fillers and decaps are placed in RVT and LVT and would
dilute the share. ``make utilization`` sums the cell and SRAM outlines
against the core at the floorplan and at the final layout and holds the
floorplan to 53% within half a point. ``make hold-buffers`` walks back from
each SRAM input through buffers, counts those that repair added for hold
(``hold<N>``), and reads the hold slack at the pins at FF in both modes. It
fails on negative slack or on more than the five hold buffers an input that
the floorplan leaves room for.

Results on the final layout
---------------------------

.. code-block:: text

   ok   chain 0 on clk_pix: 433 flip-flops, inverted, 450 bits compared, 0 mismatches, 0 unknown
   ok   chain 7 on clk_ring: 177 flip-flops, inverted, 194 bits compared, 0 mismatches, 0 unknown
   SCAN SHIFT PASS
   VT SHARE PASS: SLVT 0.0% of logic cells (limit 32%)
   UTILIZATION PASS: 52.73% at the floorplan with 8 SRAMs, target 53.0% within 0.5 with 8
   worst hold slack at the inputs: 17.3 ps (u_raw_buffer.u_row_buffer.g_sram[3].u_sram.u_macro/wd_in[0])
   HOLD BUFFERS PASS (shift)

=================================  ==================================================================
Check                              Figures
=================================  ==================================================================
Scan shift                         eight chains of 433, 432, 432, 433, 432, 432, 432 and 177
                                   flip-flops (3,203 in all); chains 0, 3 and 7 invert and the
                                   others do not; no mismatch, nothing unknown after the flush; 5 s
Threshold mix                      21,652 logic cells: 0 SLVT, 9,228 LVT (42.6%), 12,424 RVT
                                   (57.4%); 8 SRAMs and 104,112 taps, fillers and decaps aside
Utilization, floorplan             52.73%: 2,678.3 um2 in 19,638 cells and 27,095.8 um2 in 8 SRAMs,
                                   core 56,464.4 um2, die 273.402 x 210.330 um (57,504.6 um2)
Utilization, final                 53.91%: 3,122.3 um2 in 21,652 cells, 221.1 um2 of taps, the same
                                   SRAMs and core (fillers and decaps aside)
Hold into the SRAMs (func, FF)     336 inputs timed, 80 tied off; 244 behind buffers; 167 buffers,
                                   of which 90 of the design's 678 hold buffers; at most 3 on one
                                   input; worst slack +17.3 ps
Hold into the SRAMs (shift, FF)    the same, but the 8 chip enables are constant and untimed
=================================  ==================================================================

Bad inputs
----------

The netlist copies were written into the build folder from ``6_final.v``
with one ``sed`` or ``perl`` edit each. The open SI is that of
``u_input.row_quad[4]``, the 201st flop of chain 3. The left-out flop is the
one before it, ``u_input.row_quad_next[5]``, whose QN then feeds only its
logic. The SE tied low is that of ``u_interpolator.s4_green_sum[16]``, the
201st flop of chain 5. The hold copy is ``6_final.odb`` with ten BUFx2 put
in front of the clock pin of raw SRAM 1 and every wire removed, because the
extraction refuses open nets. Timing then falls back on placement
estimates. The floorplan copy drops the top 100 of the 771 rows.

=========================================  ============  ================================================================
Input                                      Exit          What it printed
=========================================  ============  ================================================================
Netlist as built                           0             ``SCAN SHIFT PASS``
Chain 3, one SI left open                  2             ``FAIL chain 3: pin SI of \u_input.row_quad[4]$_DFFE_PP_ ... is
                                                         open or constant``, and in the simulation ``chain 3: scan_out
                                                         unknown at shift 433, after the flush of 433``
Chain 3, one flop left out of it           2             ``FAIL chain 3: ... 432 flip-flops where the stitch report has
                                                         433`` and ``3202 of 3203 scan flip-flops in the chains``; the
                                                         simulation passes at the traced length
Chain 5, one SE tied low                   2             ``FAIL chain 5 on clk_pix: ... 243 mismatches, 0 unknown``; the
                                                         trace passes
A line that is no Verilog                  2             ``FAIL .../garbled.v:501: expected '(' at 'no'``
Time-out of 1 s                            2             ``chain trace: exit 124``
Simulator not on the path                  2             ``timeout: failed to run command``, ``simulation: exit 127``
``tests/cases/vt_share_slvt.def``          2             ``FAIL SLVT is 40.0% of logic cells, limit 32%`` (28.6% of all
                                                         cells, which would have passed)
``tests/cases/vt_share_unknown.def``       2             ``FAIL 1 cells without a threshold: u_flop_0 (DFFHQNx1_HVT, in
                                                         no LEF)``
DEF that does not exist                    2             make's ``No rule to make target``
Floorplan with 100 rows fewer              2             ``UTILIZATION FAIL: 60.59% at the floorplan with 8 SRAMs``
Raw SRAM 1 clocked ten buffers late        2             ``worst hold slack at the inputs: -99.6 ps
                                                         (u_raw_buffer.u_row_buffer.g_sram[1].u_sram.u_macro/addr_in[4])``
=========================================  ============  ================================================================

The first bad input tried for the hold check was the detailed placement,
before any hold repair. With ideal clocks the SRAM inputs still had +1.1 ps,
so it did not fail and was not kept. Taking the 47 hold buffers that drive
SRAM pins out of the final database did not fail either once the wires were
gone (+26.8 ps on placement estimates), and with the wires kept the
extraction refused the open nets. A late SRAM clock is the failure the
early spurs are there to prevent, so that copy was kept.

What was not checked
--------------------

The shift runs without delays, so it proves the chains' connections, scan
enables and clock gates, but not shift timing, which is left to sign-off's
slack check in the shift mode. Capture and the SRAM contents are not
exercised. The hold figures are at FF alone, and hold at SS is in the timing
report.

Clone list
----------

``make clone-list`` reads the clone list that the clone stage writes
(``build/flow/reports/clone_list.csv``) and the final DEF. It prints each
cloned register with its copies and the fanout of each, and fails when a
listed register or clone is missing from the final layout or is not a scan
flip-flop, when a register has no row of its own, when a row can't be read,
or when the list is empty or missing. On the routed layout of commit
``8c2a874`` it listed 24 registers with 170 clones and passed. On
``tests/cases/clone_list_missing.csv``, which names a clone that was never
made, it printed ``error: u_direction_estimator.s3_direction[0]$_DFF_P__clone9
is not in the final layout`` and ``CLONE LIST FAIL``. It failed the same way
on a list file that does not exist.
