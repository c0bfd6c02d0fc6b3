1.2 GHz grade
=============

The 1.2 GHz grade lays out release 1.1's patched RTL afresh at 833 ps with
the same stage scripts as release 1.0, with the grade as a parameter
(``make final GRADE=1200``). It keeps release 1.1's outline, SRAM places,
pins and pin order. This record follows the grade from the plan to the
layout that is signed off.

Plan: placed timing at 833 ps
-----------------------------

``make grade-plan`` times release 1.0's placement (``3_3_place``), whose
pixel domain release 1.1 leaves as it is, at 833 ps with the grade's
constraints and libraries: ideal clocks, scan flip-flops, clock gates, 5%
derates and 28 ps of setup uncertainty. Thirteen arithmetic stages are
negative, and every one of them is limited by logic depth. Their worst paths
spend 640 to 745 ps in 11 to 25 cells and under 70 ps in wires, and only the
interpolator's first stage and the blend's weight stage drive a fanout over
30. The SRAM and port stages have 120 to 500 ps to spare.

=================  ==========  =====  ==========  ==========  ======
Stage              Slack (ps)  Cells  Cell (ps)   Wire (ps)   Fanout
=================  ==========  =====  ==========  ==========  ======
estimator s1       -19.7       15     712.4       5.5         9
estimator s2       -39.7       14     677.5       49.4        3
estimator s3       -29.6       15     671.9       34.3        11
interpolator s1    -25.1       14     691.9       31.4        43
interpolator s2    -20.8       25     718.6       12.3        3
interpolator s3    -23.1       24     723.0       9.2         3
interpolator s4    -19.0       11     640.7       20.0        29
interpolator s5    -46.4       21     674.1       64.5        16
blend s1           -38.1       21     696.2       30.7        11
blend s2           -16.3       14     679.4       1.5         3
blend s3           -53.8       21     735.1       20.0        34
blend s4           -41.4       14     712.9       27.3        3
blend s6           -79.1       17     743.8       1.0         10
=================  ==========  =====  ==========  ==========  ======

The RTL is frozen, so the levers are the synthesis for 833 ps and the
faster SLVT cells on these paths. No stage is short by wire or fanout, so
the floorplan stays as it is.

Trials
------

Each trial ran the whole flow to GDS on four threads, in a build folder of
its own, and was timed with ``make timing`` (the router's extraction) and
``make vt-share``. Setup is at SS and hold at FF.

========================================================  ==========  =========  =========  ============
Trial                                                     Placed WNS  Setup      Hold       SLVT share
========================================================  ==========  =========  =========  ============
1. Synthesis at 833 ps with SLVT, layout as at 941 ps     -53.4       +56.4      +4.2       24.9%
2. Synthesis with LVT and RVT, SLVT in repair only        -16.2       +64.5      +6.9       33.5%
3. As 1, pins copied from release 1.0                     not read    +74.4      +9.8       33.4%
4. As 3, flip-flops kept out of SLVT                      not read    +51.7      +10.9      25.5%
5. As 4, SLVT budget of 28% after setup repair            not read    +51.7      +10.0      25.0%
6. As 5, hold repaired to 25 ps                           not read    +19.5      +17.6      not read
7. As 6, hold repair keeps 40 ps of setup                 not read    +52.1      +18.1      22.9%
8. As 7, hold repaired to 20 ps                           not read    +52.0      +11.2      24.3%
========================================================  ==========  =========  =========  ============

Trial 1 met 833 ps at once. Its whole sign-off run (SIGNOFF FAIL) gave
setup +63.7 ps at SS and hold +2.4 ps at FF, and failed on three things:

- ``frozen``: 74 pins and 55 places in the pin order differed from release
  1.1, because the pin placer ran on the grade's own netlist.
- ``power`` and ``ir``: the workload ran at 941 ps, the period of release
  1.1's design list, while the mode signs off 833 ps.
- ``record``: the grade had no recorded figures yet.

The fixes: the grade's pins stage copies every pin of release 1.0's pins
stage (``build/flow/2_3_pins.def``), shape, layer and status, and the
grade's configuration names a design list of its own that differs from
release 1.1's only in the pixel clock, 0.833 ns, so that every bench and the
workload run at the grade's clock. With the copied pins, repair took SLVT on
33.4% of the logic cells, over the specification's 32%, and trial 2 showed
the same when SLVT entered in repair alone. Setup repair swaps thresholds
freely: on trial 3 it moved 3,447 synthesized cells to SLVT and 1,711 back.
Global route therefore ends setup repair with power recovery and a budget
of 28% (the SLVT cells with the most slack go back to LVT). On trial 3's
clock-tree stage that took the share from 33.4% to 28.0%, with setup still
+47.0 ps at global route. Synthesis had also put 12 flip-flops on SLVT,
which now stay LVT or RVT in synthesis and repair, to keep their
clock-to-output at FF for hold.

Sign-off read hold 2 ps lower than the router on trial 1, so trial 6
repaired hold at global route to 25 ps instead of 15. That took setup from
+47.4 to +15.4 ps at global route, because the repair put delay buffers on
launch nets that also feed long paths (``hold3501`` behind
``u_chroma_window.u_window.s4_window[238]`` on the worst path, 36 ps).
Trial 7 bounds the hold repair by 40 ps of setup slack, which kept setup
at +47.4 ps and hold at +25.0 ps at global route. Its whole sign-off run
(stopped after the checks below) gave hold +18.3 ps at FF and passed
power (at 833 ps) and IR drop (2.24% on VDD), but the 25 ps margin took
3,039 hold buffers. Trial 8 repairs to 20 ps and takes 1,634, with hold
+13.1 ps at FF in sign-off. That is the committed flow.

==========================  =========================  =========================
Figure                      Hold repaired to 25 ps     Hold repaired to 20 ps
==========================  =========================  =========================
Hold buffers                3,039                      1,634
Setup at SS, global route   +47.4 ps                   +47.4 ps
Hold at FF, global route    +25.0 ps                   +20.0 ps
Hold at FF, sign-off        +18.3 ps                   +13.1 ps
==========================  =========================  =========================

Sign-off of the grade
---------------------

The committed flow (trial 8) ran on eight threads as ``make final
GRADE=1200`` and gave the same synthesis and final DEF as on four threads,
byte for byte. Its whole sign-off run with ``--record`` (commit
``3528893`` sources, which ``7d29780`` records) ended:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 85 s
   PASS  slack        36 of 36 items passed, 94 s
   PASS  power        4 of 4 items passed, 1406 s
   PASS  ir           2 of 2 items passed, 1541 s
   PASS  drc          3 of 3 items passed, 1772 s
   PASS  mutants      2 of 2 items passed, 1801 s
   SIGNOFF PASS rmsc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ==========================================
Figure                              1.2 GHz grade
==================================  ==========================================
Setup at SS                         +54.1 ps (func), +219.2 ps (shift)
Hold at FF                          +13.1 ps (both modes)
Power, TT, workload at 833 ps       55.6 mW (1.1 mW leakage, 3.5 mW clock)
Static IR drop                      2.23% on VDD, 2.22% on VSS
Cells                               20,677 at synthesis, 23,887 placed
SLVT                                5,793 of 23,887 logic cells, 24.3%
Hold buffers                        1,634, 36 in front of SRAM inputs
Insertion and skew at SS            295.5 ps and 65.4 ps over 3,626 sinks
Stage slack                         worst +52.0 ps (blend s1), spread 108.7 ps
==================================  ==========================================

The SLVT cells stand where the plan put them. Synthesis placed 5,010 on
the arithmetic stages, setup repair added more, and power recovery brought
the total back to 5,793, under the 28% budget, so no cell had to be swapped
back. None is a flip-flop, a clock gate or a clock buffer. Their cost shows at FF, where the grade needs
1,634 hold buffers against 677 in release 1.0, and in leakage, 1.1 mW at
TT. The workload power rose from 49.4 mW at 941 ps to 55.6 mW, 12.5% for a
clock 13% faster, and the drop on VDD from 1.90% to 2.23%.

Floorplan
---------

The SRAMs keep release 1.1's places, since no stage of the plan or of any
trial was limited by the SRAM paths or by wire.
