Release 1.3 run
===============

Release 1.3 is commit ``b5b30d9``: release 1.2's two grades with the spare
clusters and the REVISION register put in by the stage ``8_spare``, their
sign-off configurations ``rmsc_spare`` and ``rmsc_1200_spare`` with
recorded figures, and the project's checks of the spares. We ran ``make
signoff SIGNOFF_OPTIONS=--release`` with eight threads on a clean clone of
it, beside the rehearsal run on six threads. The run rebuilt release 1.0's
layout, release 1.1's ECO and the 1.2 GHz grade, then release 1.3 in both
grades, ran the rebuild check, the simulations of release 1.3's sources,
and the sign-off command and the project's steps on each grade. It took
1 h 10 min 28 s and ended:

.. code-block:: text

   SIGNOFF PASS rmsc_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_1200_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   28 passed, 0 failed

Steps
-----

The rebuild check found all nine released files equal to the digests of a
clean build of release 1.2 (commit ``7d29780``), those of the 1.2 GHz grade
included. The four-state reset check, the clock-gate check and the three
CANCEL runs passed on release 1.3's sources, and ``make
bench-revision-bugs`` caught 8 of 8 one-bit mutants of REVISION. On each
grade the clock check, stage slack, scan shift (56 spare flip-flops kept
apart, none in a chain), Vt share, utilization, SRAM hold, clone list,
spare check, reach and REVISION pairs passed, and the floorplan check of
the 1.2 GHz grade.

Sign-off
--------

==========================================  ====================  ====================
Figure                                      ``rmsc_spare``        ``rmsc_1200_spare``
==========================================  ====================  ====================
Setup at SS, func and shift (ps)            +67.2, +281.1         +54.0, +204.3
Hold at FF, func and shift (ps)             +8.2, +8.1            +13.1, +13.1
Cells added, removed, moved (frozen)        694, 0, 0             690, 0, 0
Bound on cells added                        970                   962
Nets rerouted                               550                   568
Placed cells                                23,407                24,577
Power at TT, workload (mW)                  49.4                  55.6
Static IR drop, worst rail                  2.26% (15.8 mV)       2.23% (15.6 mV)
Frame time (us)                             23,704                20,980
rtl check, compare points left to random    95 of 12,066          97 of 12,039
==========================================  ====================  ====================

The record check compared both configurations with the figures that the
recorded runs wrote (``runs/signoff.csv``), and both passed it. The spare
stage added 694 and 690 cells, all counted now that each unused tie cell
of a REVISION pair drives a net of its own. Setup and hold in functional
mode are those of the released layouts, and shift setup lost 22.7 ps and
14.9 ps on the crossing from ``commit_target[2]``, on whose net the
REVISION cone hangs one more gate (run record *Release 1.3 stage and
metal-only rehearsal*).

The test command
----------------

``.ci/run`` on a clean clone of commit ``fa64c01`` with an empty HOME
passed 14 of 14 steps in 19 min 26 s, on eight threads beside the second
half of this run.
