Whole sign-off run of the frozen RTL
====================================

``make signoff SIGNOFF_OPTIONS=--record`` ran on a clean clone of commit
``1114959`` with eight threads: synthesis to GDS, ``signoff run
signoff/rmsc.toml --record`` over every check in both modes and at every
corner, then the project's own checks. It took 31 min 18 s. The verdict was
SIGNOFF PASS, and the run wrote ``runs/signoff.csv``. An earlier whole run
of commit ``5703542``, before the testbench took the next frame exactly at
the frame end, gave the same verdict and the same figures but for power
(49.391 mW) and one mutant fewer caught (26 of 30).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 128 s
   PASS  clocks       16 of 16 items passed, 706 s
   PASS  equiv        6 of 6 items passed, 769 s
   PASS  coverage     3 of 3 items passed, 973 s
   PASS  rtl          7 of 7 items passed, 1213 s
   PASS  gatesim      24 of 24 items passed, 1283 s
   PASS  ir           2 of 2 items passed, 1491 s
   PASS  drc          3 of 3 items passed, 1727 s
   PASS  mutants      2 of 2 items passed, 1742 s
   SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks not listed above (lock, size, structure, design, parasitics,
electrical, corners, placement, crossings, grid, LVS, macros, routing,
exceptions, constrained, sdc, bench, power, goals) passed every item. The
record check compares nothing on the run that writes the file.

Main figures
------------

=========================================  =========================================================
Figure                                     Value
=========================================  =========================================================
Setup slack, func, SS                      +67.2 ps (estimator gradient stage, direction 1)
Hold slack, func and shift, FF             +8.3 ps (``scan_in[1]`` to a scan input)
Setup slack, shift, SS                     +327.7 ps
Port-register skew, clk_pix, SS and FF     5.9 ps and 2.2 ps from the mean (bar 47.1 ps)
Power, workload at TT                      49.39 mW
Static IR drop                             1.90% on VDD, 2.26% on VSS
Coverage                                   100% of lines, 99.4% of branches
Mutants                                    27 of 30 over all modules, 18 of 20 in control logic
Synthesized cells                          20,491
Placed cell area                           3,387.7 um2
Die and core area                          57,504.6 um2 and 56,464.4 um2
Wire length                                172,736 um
Frame time (goal)                          23,704 us
=========================================  =========================================================

Project checks
--------------

All ten steps of ``make signoff`` passed. From their output:

.. code-block:: text

   pass  clk_pix insertion 290.4 ps, limit 350.0
   pass  clk_pix skew 66.3 ps over 3635 sinks, limit 80.0
   pass  clk_pix port registers: 34, mean register 265.0 ps, farthest u_output.s1_valid$_DFF_P_/CLK 6.1 ps off, limit 47.0
   Arithmetic spread 141.9 ps (estimator s2 56.7 ps to interpolator s4 198.6 ps), limit 150.0 ps
   RESET CHECK PASS
   PASS starting utilization 53.02% (53%)
   SCAN SHIFT PASS
   VT SHARE PASS: SLVT 0.0% of logic cells (limit 32%)
   UTILIZATION PASS: 53.02% at the floorplan with 8 SRAMs, target 53.0% within 0.5 with 8
   hold buffers among them:        42 of 677 in the design
   worst hold slack at the inputs: 28.0 ps (u_raw_buffer.u_row_buffer.g_sram[1].u_sram.u_macro/addr_in[4])
   24 registers, 170 clones
   CLONE LIST PASS
   10 passed, 0 failed

Worst paths
-----------

The worst setup path at SS runs from ``s1_difference[83]`` to
``s2_gradient[13]`` in direction 1 of the direction estimator, the gradient
sum. The worst hold path at FF runs from the ``scan_in[1]`` port into the
scan input of an estimator register at the head of chain 1, and the worst
output hold path from an estimator register to ``scan_out[2]``. Both scan
paths are timed in shift mode and, with the flow's free scan enable, in the
functional mode too.

Not judged
----------

The SRAM timing rests on its typical-only view with a 10% derate, so paths
through it are estimates. The kit has no antenna rules and no LVS deck, so
LVS traced the GDS to the cells' pins and extracted no device. DRC ran on 124
of the die's 616 windows, as the check draws them. The SRAM cells are empty
in the GDS, and the die's merge must fill them. The rtl check of this run
left 95 of 12,066 compare points (registers of the estimator's gradient
stage among them) to 20,000 random cycles. The count depends on the speed
of the machine (run record *Release run*, section *Open compare points of
the rtl check*).
