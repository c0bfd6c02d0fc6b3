Release 1.2 run
===============

Release 1.2 is commit ``7d29780``: release 1.1's sources and layout, the
flow with the speed grade as a parameter, the 1.2 GHz grade's sign-off
configuration and recorded figures, the CANCEL test patch
``eco/30_cancel_pair_tests.patch``, and the rebuild check. We ran ``make
signoff SIGNOFF_OPTIONS=--release`` with eight threads on a clean clone of
it. The run rebuilt release 1.0's layout to GDS, the ECO on it and the
1.2 GHz grade from the RTL, then ran the rebuild check, and the sign-off
command and the project's steps on each grade. It took 1 h 6 min 53 s in
all, and ended:

.. code-block:: text

   SIGNOFF PASS rmsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   21 passed, 0 failed

Record
------

The 1.2 GHz grade's figures were recorded first, by a whole run of its
configuration with ``--record`` on the same sources in a working build
(SIGNOFF PASS, 29 checks, run record *1.2 GHz grade*). The ECO's figures
stay as release 1.1 recorded them. The release run's record check compared
both configurations with that file, and both passed it (20 of 20 items).

Released databases
------------------

``make rebuild-check``, the first step, rebuilt release 1.0's layout and the
ECO from today's stage scripts and compared them with the digests of a
clean build of release 1.1:

.. code-block:: text

   equal    build/synth/rmsc.v
   equal    build/flow/6_final.def
   equal    build/flow/6_final.v
   equal    build/eco/synth/rmsc.v
   equal    build/flow/7_eco.def
   equal    build/flow/7_eco.v
   REBUILD CHECK PASS

The check was seen to fail once on a changed stage. In a scratch clone of
commit ``580ae46`` with ``improve_placement`` left out of
``flow/detail_place.tcl``, ``make rebuild-check FLOW_THREADS=4`` rebuilt the
stages and ended ``REBUILD CHECK FAIL: 4 files differ``. The two
synthesized netlists stayed equal, and both final DEFs and netlists
differed.

The 1.0625 GHz grade
--------------------

The ECO's configuration passed every check with the release bars, with
the figures of release 1.1 (setup +67.2 ps and hold +8.2 ps, 49.4 mW). The
rtl check left 95 of 12,066 compare points to random cycles, as in every
run on this machine. Its ten project steps passed, among them the three
CANCEL runs of the patched copy (the pair procedure, the reset sweep and
the forbidden window).

The 1.2 GHz grade
-----------------

==================================  ==========================================
Figure                              1.2 GHz grade, release 1.2 run
==================================  ==========================================
Setup at SS                         +54.1 ps (func), +219.2 ps (shift)
Hold at FF                          +13.1 ps (both modes)
Frozen against release 1.1          ports, pins, pin order, outline kept
Power, TT, workload at 833 ps       55.6 mW (36.7 mW SRAM, 3.5 mW clock,
                                    1.1 mW leakage)
Static IR drop                      2.23% on VDD, 2.22% on VSS
Cells                               20,677 at synthesis, 23,887 placed
Coverage                            100% of lines, 99.4% of branches
Mutants                             27 of 30, 18 of 20 in control
Latency                             28 cycles on the RTL, and from three
                                    random starts and all ones on the
                                    synthesized and final netlists
Frame time                          20,980 us
==================================  ==========================================

The rtl check left 96 of 12,039 compare points to random cycles. The
project's eight steps on the grade passed:

.. code-block:: text

   pass  clk_pix insertion 295.5 ps, limit 350.0
   pass  clk_pix skew 65.4 ps over 3626 sinks, limit 80.0
   pass  clk_pix port registers: 34, mean register 266.6 ps, farthest u_output.s1_last$_DFF_P_/CLK 8.4 ps off, limit 41.7
   Arithmetic spread 108.7 ps (blend s1 52.0 ps to blend s5 160.7 ps), limit 150.0 ps
   VT SHARE PASS: SLVT 24.3% of logic cells (limit 32%)
   UTILIZATION PASS: 53.04% at the floorplan with 8 SRAMs, target 53.0% within 0.5 with 8
   HOLD BUFFERS PASS (func)
   22 registers, 161 clones
   CLONE LIST PASS

The floorplan check and the scan shift through all eight chains passed
too. Every bench run, the gate runs and the workload ran at 833 ps, from
the grade's own design list.

Not run
-------

Release 1.0's own configuration (``make signoff-1.0``) was not run in this
release run. It is no longer part of ``make signoff``, and its listed miss
is unchanged (run record *Release 1.1 run*). The figures marked as
estimates rest on the SRAM's typical-only view.
