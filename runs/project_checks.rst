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

Tall-outline derivative
-----------------------

Release 1.5's derivative runs the project checks of base 2 in their
``OUTLINE=tall`` form (``TALL_CHECK_STEPS`` in the Makefile), and three of
them are new or changed for the outline. We ran them at commit ``3ca3886``
on a derivative laid out by ``make OUTLINE=tall final FLOW_THREADS=8`` (the
flow as at commit ``262d811``, which the later commits leave as it is),
against release 1.3 of the 1.0625 GHz grade from ``make spare
FLOW_THREADS=8``. The power breakdown read a sign-off run of its own,
``signoff run signoff/rmsc_tall.toml --only power -j 4 --out
build/signoff/rmsc_tall_power`` (4 of 4 items, 48.947 mW, 658 s), through
``RECOVERY_SIGNOFF=build/signoff/rmsc_tall_power``.

``make OUTLINE=tall pin-order`` (``scripts/pin_order.py``) reads the pins of
the final DEF and of release 1.3's ``build/flow/8_spare.def``, with each
shape turned by its pin's orientation. A pin is on the edge that its shape
touches, and a pin on no edge or on two fails. Every signal pin must be on
the same edge as in release 1.3, and the pins of each edge must come in the
same order along it, by y on the west and east edges and by x on the south
edge. The north edge takes none. Supply pins are left out. The positions
themselves are not compared, since the die is new.

``make OUTLINE=tall check-floorplan`` runs ``scripts/check_floorplan.tcl``,
which takes the tall branch when the settings say ``outline tall`` and the
wide outline's checks otherwise. The tall branch holds the first floorplan
to a height 1.3 times the width within 0.005, the die to 57,600 um2 and the
start to 53% within half a point. In the placed design it holds the eight
SRAMs in one row on the north edge (raw SRAMs 0 to 3 west, then chroma
SRAMs 0 to 3, each pair MY then R0), every channel to 11.0 um or more, the
pairs and the banks abutting, and the outer SRAMs to within 0.05 um of the
core's west and east edges. The keep-outs, layers, supply straps and scan
chains are checked as in the wide outline. The ring, reset and scan pins
are held to the south edge alone, because release 1.3's places run to
x = 136.6 um, beyond the middle of the narrower die. On release 1.0's
layout ``make check-floorplan`` prints the same lines as before the change,
and ``make GRADE=1200 BASE=2 check-floorplan`` does the same on base 2's
stitched placement (``build/base2/flow/3_2_stitch.def``, 0 failed).

``make OUTLINE=tall sram-places`` holds the SRAMs to
``tests/cases/sram_places_tall.csv``, the specification's table typed in,
since the derivative has no earlier layout. Each SRAM must stand at its
listed place and orientation to the database unit, on the M4 pitch just
below the core's north edge, and the outer ones within 0.05 um of the
core's edges. The build matches the table exactly, at y = 105.792 um, and
chroma SRAM 3 ends 0.010 um short of the core's east edge.

Results on the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   FAIL  clk_pix skew 82.1 ps over 3627 sinks, limit 80.0
   HOLD BUFFERS FAIL (func): 6 hold buffers on one input, room for 5
   PASS west : 19 pins, 19 in the reference, ordered by y, in the reference's order
   PASS south: 45 pins, 45 in the reference, ordered by x, in the reference's order
   PASS east : 19 pins, 19 in the reference, ordered by y, in the reference's order
   PASS north: 0 pins, 0 in the reference, ordered by x
   PIN ORDER PASS: 83 signal pins on their reference edges, in its order along each
   PASS the outer SRAMs are 0.000 and 0.010 um inside the core's west and east edges (at most 0.05 um)
   14 passed, 2 failed

=============================  ======  ==============================================================
Check                          Result  Figures
=============================  ======  ==============================================================
Clocks                         FAIL    clk_pix insertion 295.7 ps, skew 82.1 ps over 3,627 sinks
                                       (limit 80); raw SRAMs 38 to 59 ps ahead of the mean register,
                                       chroma SRAMs 2 and 3 21 and 23 ps behind it; port registers
                                       within 12.1 ps (limit 47.1); clk_ring 123.8 ps, skew 6.4 ps
Stage slack                    PASS    every datapath stage positive, arithmetic spread 112.8 ps
Scan shift                     PASS    seven chains of 517 and one of 240 flip-flops (3,859), the
                                       56 spare flip-flops outside them
Threshold mix                  PASS    23,135 logic cells, 0 SLVT, 8,831 LVT (38.2%)
Utilization                    PASS    53.01% at the floorplan, 54.40% final
SRAM hold buffers              FAIL    336 inputs timed, 152 of the 699 hold buffers in front of
                                       them, 6 on chroma SRAM 2's ``wd_in[2]``; worst slack
                                       +14.7 ps; the same in shift mode
Hold buffer classes            PASS    scan path 419, SRAM input 238, port register 20, ring and
                                       reset 12, datapath 10; both modes
Power breakdown                PASS    48.947 mW, of which 24.111 in the SRAMs; 3,421.3 um2 of
                                       standard cells
Clone list                     PASS    17 registers, 162 clones
Spares                         PASS    420 in 28 clusters, each within 1.1 um of its site
Spare reach                    PASS    worst 52.5 um (limit 60)
REVISION pairs                 PASS    the eight tie pairs set 0x10 (PART is no pair)
SRAM places                    PASS    8 as in the table
Floorplan                      PASS    0 of the tall outline's checks failed
Pin order                      PASS    19 west, 45 south, 19 east, 0 north
=============================  ======  ==============================================================

The two failures are the layout's, not the checks'. The SRAM clock line
brings the raw bank's clocks in early, as planned, but chroma SRAMs 2 and 3
arrive after the registers and stretch the skew over every sink by 2.1 ps
past the bar. The SRAM input with six hold buffers is one over the five
that the check allows, the room that the wide outline's channels leave
beside each input. Both are left to the derivative's layout. The hold buffer check stops at its first failing mode,
so the shift figures above come from ``scripts/hold_buffers.tcl`` run alone
with ``HOLD_MODE=shift``.

Bad inputs of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make OUTLINE=tall pin-order-bugs``, ``make OUTLINE=tall
check-floorplan-bugs`` and ``make OUTLINE=tall sram-places-bugs`` each pass
the undamaged layout first, then write each bad input into the build folder
and require the case's own failure. The pin and SRAM copies are written by
``tests/cases/pin_damage.py`` and ``tests/cases/sram_damage.py`` and the
floorplan copies by ``tests/cases/floorplan_damage.py``. All three targets
ended in ``0 of 3 damage cases missed``.

===================================  ==================================================================
Input                                What the check printed
===================================  ==================================================================
Final DEF as built                   ``PIN ORDER PASS``, ``SRAM PLACES PASS``, ``PASSED: 0 failed``
Two west pins swapped                ``west: the order differs from the reference's at 2 places, first
                                     at place 8 by y, which holds s_axis_tdata[3] where the reference
                                     has s_axis_tdata[7]``
``m_axis_tlast`` on the south edge   ``m_axis_tlast is on the south edge, in the reference on the east
                                     edge``
PINS section cut halfway             ``section from line 129842 has no END``, ``PIN ORDER FAIL``
Release 1.3's first floorplan        ``FAIL outline is 273.402 x 210.330 um, height to width 0.769
                                     (1.3)``
Die 1% larger each way               ``FAIL die area 58683.6 um2 (at most 57600)``, the ratio passing
Raw SRAM 1 0.6 um west               ``FAIL channel of 10.78 um before ...g_sram\[1\]... (11.0 um or
                                     more)`` and ``FAIL gap of 0.60 um before ...g_sram\[2\]...``
Chroma SRAM 2 one site east          ``stands at (157.254, 105.792) FN FIXED, the table at (157.200,
                                     105.792) FN``
Raw SRAM 1 taken out                 ``u_raw_buffer.u_row_buffer.g_sram[1].u_sram.u_macro is missing``
COMPONENTS section cut halfway       ``section from line 2948 has no END``, ``SRAM PLACES FAIL``
===================================  ==================================================================

The spare site script named one of the tall outline's four equal channels
``middle_gap``, whichever rounding made widest. It now names the middle gap
only when it is more than a micron wider than every other gap. ``make
spare-sites`` on release 1.3's spare stage of the 1.2 GHz grade still writes
``flow/spare_sites_base2.csv`` byte for byte. The derivative's committed
site file keeps its labels, which only the reports print.

Not checked on the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power breakdown read the power-only sign-off run, not a whole sign-off
of the derivative, which ``make signoff`` is to make. Base 2's
``sram-places`` was not run, because its final layout was not built here,
and its reference comparison was only seen to pass release 1.3's spare
stage of the 1.2 GHz grade against itself, damage cases included. The SRAM
table holds what the specification lists, so a change of the derivative's
floorplan must change the table with it.
