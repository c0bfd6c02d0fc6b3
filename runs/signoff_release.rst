Release run
===========

Release 1.0 is commit ``ab36313``. It adds to the frozen RTL the locked
limits of the frozen outline (die area, latency of 28 cycles, the corrected
size setting), the clock-gate check, the proof of the cloned netlist in CI,
and the views of both modes with their read-back. Three runs were made on it,
each in a clean clone with eight threads, one after another.

Record
------

The sign-off command refuses ``--record`` together with ``--release`` (it
ends in SIGNOFF ERROR and asks for the record in a run of its own), so the
first attempt, ``make signoff SIGNOFF_OPTIONS="--release --record"``, stopped
at that step after the layout was built. ``make signoff
SIGNOFF_OPTIONS=--record`` then ran in the same clone. It ended in SIGNOFF
PASS with all 11 project steps passing, in 21 min 31 s, and the
``runs/signoff.csv`` it wrote was equal to the committed file, figure for
figure.

Release
-------

``make signoff SIGNOFF_OPTIONS=--release`` in a new clean clone rebuilt the
block from the RTL and ran every check with the release bars. It took
23 min 45 s, layout included:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 106 s
   PASS  clocks       16 of 16 items passed, 503 s
   PASS  bench        16 of 16 items passed, 692 s
   PASS  equiv        6 of 6 items passed, 736 s
   PASS  coverage     3 of 3 items passed, 768 s
   PASS  rtl          7 of 7 items passed, 885 s
   PASS  gatesim      24 of 24 items passed, 1055 s
   PASS  ir           2 of 2 items passed, 1073 s
   PASS  drc          3 of 3 items passed, 1270 s
   PASS  mutants      2 of 2 items passed, 1307 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other checks (lock, size, placement, structure, design, parasitics,
electrical, corners, crossings, LVS, grid, macros, exceptions, constrained,
sdc, routing, power) passed every item. The report marks the run as a
release, with nothing left unrun, and signoff/pending is empty.

The project's steps of the same ``make signoff`` all passed (11 passed, 0
failed):

.. code-block:: text

   pass  clk_pix insertion 290.4 ps, limit 350.0
   pass  clk_pix skew 66.3 ps over 3635 sinks, limit 80.0
   pass  clk_pix port registers: 34, mean register 265.0 ps, farthest u_output.s1_valid$_DFF_P_/CLK 6.1 ps off, limit 47.0
   pass  clk_pix port registers: 34, mean register 165.6 ps, farthest u_alias_blend.s4_low_product[3]$_DFF_P_/CLK 2.1 ps off, limit 47.0
   Arithmetic spread 141.9 ps (estimator s2 56.7 ps to interpolator s4 198.6 ps), limit 150.0 ps
   RESET CHECK PASS
   PASS starting utilization 53.02% (53%)
   SCAN SHIFT PASS
   VT SHARE PASS: SLVT 0.0% of logic cells (limit 32%)
   UTILIZATION PASS: 53.02% at the floorplan with 8 SRAMs, target 53.0% within 0.5 with 8
   worst hold slack at the inputs: 28.0 ps (u_raw_buffer.u_row_buffer.g_sram[1].u_sram.u_macro/addr_in[4])
   24 registers, 170 clones
   CLONE LIST PASS
   GATE CHECK PASS

The synthesized netlist and the final DEF are byte for byte those of the
whole run of commit ``8f830f5``, so the figures are the same as that run's.

Latency in every netlist
------------------------

The workload run prints the pipeline delay that it measured on every output
pixel, and every run fails unless it is 28 cycles. In the release run:

====================  ========================================================  =======================================
Netlist               Log (``build/signoff/rmsc/``)                             Lines
====================  ========================================================  =======================================
RTL                   ``bench/run.test=workload.log``                           ``FIGURE latency_cycles 28``,
                                                                                ``BENCH PASS``
Synthesized           ``gatesim/synth/run.test=workload.{seed1,seed2,seed3,     the same in each of the four
                      ones}.log``
Final                 ``gatesim/final/run.test=workload.{seed1,seed2,seed3,     the same in each of the four
                      ones}.log``
====================  ========================================================  =======================================

All 96 gate-level runs (twelve runs from four starts on each netlist) ended
in BENCH PASS, and the goal on ``bench_latency_cycles`` (28 exactly) passed.

Views
-----

``make views views-check final-picture`` then ran in the same clone in 27 s.
Every view was built (GDS, LEF, Liberty at SS and FF, SPEF at both corners,
netlist, SDC of both modes, the stage-slack table and the clone list), and
all 11 read-back steps passed: the GDS equals the final layout's, the
stage-slack table and the clone list pass, and the abstract, the two timing
models and the netlist with each mode's constraints were read back in eight
sessions of their own. The LEF, Liberty, netlist and SDC files and every
read-back report are equal to those of the view runs on commit ``c7f536d``
that the integration notes quote. The routed picture equals
``doc/images/routed.png``.

Test command
------------

``.ci/run`` on a clean clone of ``ab36313`` with an empty HOME passed in
9 min 26 s (6 passed, 0 failed), while the first release attempt and the
record run of the same commit ran beside it. The new steps were the
gate-open bugs (all four caught) and the proof of the cloned netlist
(equivalent, in about two minutes).

Open compare points of the rtl check
------------------------------------

The rtl check proves the final netlist against the RTL point by point with
ABC, in two passes. The first allows 100 conflicts a node and three minutes,
and the second takes what the first left open with 3,000 conflicts and two
minutes. A pass that runs out of time is dropped, and every point still open
then rests on the random runs. Both limits grow with the configuration's
``patience``, which we leave at 1. So the count depends on how fast the
machine runs that one ABC process, not on the thread count, since ABC uses
one core whatever ``-j`` says.

On the 1.0 database the second pass starts with 319 open points and ends
with 95. The check's folder keeps both sides (``rtl/abc.aig`` holds the
question, with 319 outputs still open, and ``rtl/abc.rest.aig`` the answer,
with 95). Run alone on this machine with the check's own command line, the
second pass took 79.6 s of its 120 s.

=====================================  ===============================  ===============  ===========
Run                                    Conditions                       Second pass      Open points
=====================================  ===============================  ===============  ===========
Release run of ``ab36313``             whole run, eight threads         within 2 min     95
``--only rtl -j 4``, 1.0 database      alone                            79 s             95
``--only rtl -j 8``, 1.0 database      beside a timing run at ``-j 4``  84 s             95
Clean ``make signoff`` of ``38a62cc``  another machine                  ran out of time  319
=====================================  ===============================  ===============  ===========

The 319 of the last run (which listed ``u_alias_blend.s1_energy_half``
among them) is exactly what the first pass leaves, so its second pass ran
out of time. That run still ended in SIGNOFF PASS, because the random runs
found no difference. We tried to slow the pass here by sharing its core with
a busy loop, but ABC ran at full speed on another core, so that run was
stopped and gives no figure.

Not judged
----------

The SRAM timing rests on its typical-only view with a 10% derate, so paths
through it are estimates. The kit has no antenna rules and no LVS deck, so
LVS traced the GDS to the cells' pins and extracted no device. DRC ran on 124
of the die's 616 windows, as the check draws them, and 36,739 markers in 13
rules that stock blocks also break were not judged. The SRAM cells are empty
in the GDS. The rtl check left 95 of 12,066 compare points (the estimator's
gradient stage among them) to 64 random runs of 20,000 cycles. That count
is not fixed, as the section above shows.
Mutant survivors 15, 28, 90 and 106 are caught by the clock-gate check
outside the sign-off bench, and 30 is proved equivalent, so the sign-off
mutant figures stay at 27 of 30 and 18 of 20.
