First whole sign-off run
========================

``make signoff`` ran on a clean clone of commit ``d2f05fc`` with six
threads: synthesis to GDS, then ``signoff run signoff/rmsc.toml`` over every
check, then the clock check, the four-state reset check and the floorplan
check. It took 39 min 40 s, of which the sign-off command's DRC took the
last 11 minutes. The verdict was SIGNOFF FAIL.

.. code-block:: text

   PASS  size         2 of 2 items passed, 38 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  bench        15 of 15 items passed, 1210 s
   PASS  coverage     3 of 3 items passed, 1570 s
   OPEN  drc          3 of 5 items passed, 2255 s
   PASS  mutants      2 of 2 items passed, 2267 s
   SIGNOFF FAIL rmsc (not signed off): 6 passed; failed: placement, macros, grid, routing,
     antenna, lvs, corners, slack, clocks, electrical, sdc, constrained, exceptions, goals;
     open: gatesim, equiv, rtl, structure, crossings, power, ir, drc, parasitics, record

Fourteen checks failed only because their rows in ``signoff/pending`` had
nothing left under them: placement, macros, grid, routing, antenna, LVS,
corners, slack, clocks, electrical, sdc, constrained, exceptions and goals
all passed every real item. Their rows are gone now. The main figures:

=====================================  =================
Figure                                 Value
=====================================  =================
Setup slack, func, SS                  +39.3 ps
Hold slack, func and shift, FF         +3.4 ps
Setup slack, shift, SS                 +692.3 ps
Clock latency, mean                    270.8 ps
Register clock skew                    22.3 ps
Port skew                              10.6 ps
Placed cells (taps not counted)        22,225
Utilization                            54.1%
Wire length                            167,291 um
Router violations                      0
DRC markers beyond a stock block's     78
Frame time (goal)                      23,704 us
=====================================  =================

Three faults remain. First, the final netlist could not be read back:

.. code-block:: text

   final.v:97004: ERROR: Cannot add cell
   `\u_chroma_buffer_u_row_buffer_g_sram_0__u_sram_u_macro_clock_spur2'
   because a signal with the same name was already created

The clock-tree stage named each SRAM spur buffer and the net it drives
alike, so gatesim, equiv, rtl, structure, crossings, power and ir all
stopped there, and the 23 spur nets came out of extraction without
parasitics. Commit ``def605f`` names the nets apart. Second, DRC found 66
M4.S.2 (M4 spacing) and 12 M4.W.5 (M4 width) markers, at the bottom edge of
the SRAMs (for example at 102.09, 42.68 um and 191.38, 42.68 um) and further
up their pin edges. Stock blocks have none of these. Their cause was not
found in this session. Third, ``runs/signoff.csv`` has no row yet, because
no run was recorded.

Not judged in this run: power and static IR drop (stopped at the netlist),
and the project's scan shift simulation and per-stage slack table, which are
not written yet.
