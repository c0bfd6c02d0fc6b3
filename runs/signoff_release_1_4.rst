Release 1.4 run
===============

Release 1.4 is commit ``49d30f2``: release 1.3 of the 1.0625 GHz grade as
it was, and base 2 of the 1.2 GHz grade, laid out again with the recovery
steps of the run record *Base 2 of the 1.2 GHz grade* (trial 14) and with
its figures recorded. We ran ``make signoff SIGNOFF_OPTIONS=--release``
with eight threads on a clean clone of it, beside the test command. The
run rebuilt releases 1.0 to 1.3 and base 2 from the sources, then ran the
rebuild check, the simulations of release 1.3's sources, the sign-off
command and the project's steps on release 1.3 of the 1.0625 GHz grade,
and the same on base 2 with its mutants of REVISION and its equivalence
proof. It took 1 h 11 min 33 s and ended:

.. code-block:: text

   SIGNOFF PASS rmsc_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_1200_base2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   34 passed, 0 failed

Base 2's final DEF and netlist were equal, byte for byte, to those of the
recorded run and of trial 14.

Steps
-----

The rebuild check found all 15 released files equal to their digests: the
nine of releases 1.0 to 1.2, and release 1.3's two REVISION netlists and
the DEF and netlist of both grades' spare stage, against the clean build
of release 1.3's release run. The reset check, the clock-gate check, the
three CANCEL runs and ``make bench-revision-bugs`` (8 of 8 caught at
0x0010) passed on release 1.3's sources, and the steps of release 1.3's
1.0625 GHz grade passed as in the release 1.3 run.

On base 2 these passed:

====================================  ==========================================================
Step                                  Result
====================================  ==========================================================
``bench-revision-bugs``               8 of 8 one-bit mutants caught at 0x0020
``base2-equiv``                       equal to release 1.3's grade, 15,259 compare points, 3 s
``check-clocks``                      insertion 310.4 ps, skew 65.0 ps, port registers 8.1 ps
``stage-slack``                       every stage positive, spread 53.4 ps
``scan-shift``                        eight chains, spare flip-flops apart
``vt-share``                          SLVT 9.9% of logic cells
``utilization``                       53.05% at the floorplan
``hold-buffers``                      both modes
``hold-buffer-classes``               both modes, 654 buffers, none unclassified
``power-breakdown``                   54.14 mW, every instance in a group
``clone-list``                        29 registers, 172 clones
``spare-check``, ``spare-reach``      420 spares in 28 clusters, every cell within 58.6 um
``revision-pairs``                    eight pairs setting 0x20
``sram-places``                       eight SRAMs at release 1.3's places
``check-floorplan``                   0 failed, the spares in the channels counted apart
====================================  ==========================================================

Sign-off
--------

==========================================  ====================  ====================
Figure                                      ``rmsc_spare``        ``rmsc_1200_base2``
==========================================  ====================  ====================
Setup at SS, func and shift (ps)            +67.2, +281.1         +49.4, +93.0
Hold at FF, func and shift (ps)             +8.2, +8.1            +9.8, +9.8
Placed cells                                23,407                23,457
Standard-cell area (um2)                    3,474.4               3,474.2
Power at TT, workload (mW)                  49.4                  54.14
Static IR drop, worst rail                  2.26%                 2.31%
Frame time (us)                             23,704                20,980
rtl check, next states left to random       95 of 3,877           97 of 3,879
==========================================  ====================  ====================

The locked goals of base 2 passed: power 54.143 mW (at most 55.0),
standard-cell area 3,474.2 um2 (at most 3,540) and setup slack +49.4 ps (at
least +40). The frozen check found no change to the ports, pins, pin order
and outline against release 1.3's routed grade, and the record check
compared both configurations with ``runs/signoff.csv``.

Views and hold margins
----------------------

On the run's databases and parasitics, ``make views`` and ``make
GRADE=1200 BASE=2 views views-check`` passed, 22 steps for base 2 with its
LEF equal to release 1.3's in size, 85 pins and 108 pin shapes. ``make
GRADE=1200 BASE=2 hold-margins`` on the run's base 2 gave the same largest
differences as trial 14: the SRAM inputs need 8.7 ps of their 10 ps, the
scan hops 10.6 ps of 15 ps, and the paths from ports 19.0 ps of 22 ps.

The test command
----------------

``.ci/run`` on a clean clone of commit ``49d30f2`` with an empty HOME
passed 15 of 15 steps in 20 min 10 s, on eight threads beside this run.

Not run
-------

Release 1.3 of the 1.2 GHz grade (``make signoff-1.3``), release 1.2
(``make signoff-1.2``) and release 1.0 (``make signoff-1.0``) were not run
again.
