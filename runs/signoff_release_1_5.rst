Release 1.5 run
===============

Release 1.5 is commit ``6dfc663``: release 1.3 of the 1.0625 GHz grade and
base 2 of the 1.2 GHz grade as they were, and the tall-outline derivative
laid out with the settings of the run record *Tall-outline derivative*
(trial 6) and with its figures recorded. We ran ``make signoff
SIGNOFF_OPTIONS=--release`` with eight threads on a clean clone of it,
beside the test command. The run rebuilt releases 1.0 to 1.4 and the
derivative from the sources, then ran the rebuild check, the simulations
of release 1.3's sources, the sign-off command and the project's steps on
release 1.3 of the 1.0625 GHz grade, the same on base 2 with its mutants of
REVISION, its equivalence proof and its hold margins, and the same on the
derivative. It took 2 h 22 min 4 s and ended:

.. code-block:: text

   SIGNOFF PASS rmsc_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_1200_base2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_tall: 30 passed; not applicable: antenna, rebuilt, levels, faults
   55 passed, 0 failed

The derivative's final DEF and netlist were equal, byte for byte, to those
of the recorded run and of trial 6.

Steps
-----

The rebuild check found all 18 released files equal to their digests: the
nine of releases 1.0 to 1.2, release 1.3's six, and base 2's final
database, DEF and GDS. The steps of release 1.3 and of base 2 passed as in
the release 1.4 run, and base 2's hold margins (``make GRADE=1200 BASE=2
hold-margins``) passed on its sign-off run.

On the derivative these passed:

====================================  ==========================================================
Step                                  Result
====================================  ==========================================================
``bench-revision-bugs``               12 of 12 one-bit mutants of PART, BASE and METAL caught at 0x0110
``tall-equiv``                        equal to release 1.3's grade, 15,259 compare points, 3 s
``hold-margins``                      every class within its margin, both modes
``check-clocks``                      insertion 300.6 ps, skew 62.4 ps, port registers 10.0 ps (SS), 6.0 ps (FF)
``stage-slack``                       every stage positive, spread 129.7 ps on the flow's extraction
``scan-shift``                        eight chains, spare flip-flops apart
``vt-share``                          SLVT 0.0% of logic cells
``utilization``                       53.01% at the floorplan
``hold-buffers``                      both modes, at most one buffer on an SRAM input
``hold-buffer-classes``               both modes, 521 buffers, none unclassified
``power-breakdown``                   48.53 mW, every instance in a group
``clone-list``                        17 registers, 162 clones
``spare-check``, ``spare-reach``      420 spares in 28 clusters, every cell within 60 um
``revision-pairs``                    eight pairs setting 0x10
``sram-places``                       eight SRAMs at the specification's places
``check-floorplan``                   0 failed: height 1.3 times the width, 57,527.4 um2, channels and gap
``pin-order``                         83 signal pins on release 1.3's edges, in its order
====================================  ==========================================================

Sign-off
--------

==========================================  ====================  ====================  ====================
Figure                                      ``rmsc_spare``        ``rmsc_1200_base2``   ``rmsc_tall``
==========================================  ====================  ====================  ====================
Setup at SS, func and shift (ps)            +67.2, +281.1         +49.4, +93.0          +50.2, +160.5
Hold at FF, func and shift (ps)             +8.1, +8.1            +9.8, +9.8            +7.6, +7.6
Standard-cell area (um2)                    3,474.4               3,474.2               3,409.2
Signal wire length (um)                     174,838               175,992               162,811
Power at TT, workload (mW)                  49.40                 54.14                 48.53
Static IR drop, worst rail                  2.26%                 2.31%                 1.58%
Frame time (us)                             23,704                20,980                23,704
rtl check, compare points left to random    95 of 12,066          97 of 12,072          97 of 12,042
==========================================  ====================  ====================  ====================

The derivative's locked goals passed: die area 57,527 um2 (at most 57,600)
and power 48.53 mW (at most 50.0). The frozen check found the ports and the
pin order unchanged against release 1.3's routed grade, and the record
check compared all three configurations with ``runs/signoff.csv``.

Not run
-------

The views were read back on the recorded run's databases (``make
OUTLINE=tall views views-check``, 0 failed) and again on this run's
(``make OUTLINE=tall views views-check`` on the clean clone after the run, 17 checks passed and 0 failed). ``make signoff-1.4`` and ``make signoff-1.3`` were not run, and
neither were releases 1.2 and 1.0.
