Release 1.6 run
===============

Release 1.6 is metal revision 1 of every delivered layout (run record
*Metal revision 1*). We ran ``make signoff SIGNOFF_OPTIONS=--release
FLOW_THREADS=8`` on a clean clone of commit ``7078bce``. The run built the
four layouts side by side from the sources, releases 1.0 to 1.5 on the way,
ran the rebuild check, and then ran one list for each part side by side,
each sign-off run at four threads. A test command ran beside it for part
of the time. It took 2 h 28 min 10 s and ended:

.. code-block:: text

   SIGNOFF PASS rmsc_spare_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_1200_spare_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_1200_base2_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_tall_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   0 of 4 lists failed

The four ``9_m1`` DEFs were equal, byte for byte, to those of the recorded
runs of commit ``55a4af6``.

Steps
-----

The rebuild check found all 21 released files equal to their digests: the
nine of releases 1.0 to 1.2, release 1.3's six, base 2's final database,
DEF and GDS, and the derivative's, whose digests were taken from a clean
build of commit ``c6f78d9``.

Each list passed every step, 15, 11, 14 and 14 in all:

=================================  ===============  ===============  ===============  ===============
Step                               1.3, 1.0625 GHz  1.3, 1.2 GHz     Base 2           Derivative
=================================  ===============  ===============  ===============  ===============
``reset-check``, ``gate-check``    pass             copy shared      pass             pass
``bench-revision-bugs``            8 of 8 at 0x11   copy shared      8 of 8 at 0x21   12 of 12, 0x111
CANCEL runs on the patched copy    pass             copy shared
``check-clocks``, insertion, skew  290.4, 66.3 ps   295.5, 65.3 ps   310.4, 65.0 ps   300.6, 62.4 ps
Port registers at SS and FF        6.1, 2.1 ps      8.4, 1.8 ps      8.1, 3.3 ps      10.0, 6.0 ps
``stage-slack``, worst, spread     +67.1, 140.4 ps  +54.0, 109.5 ps  +49.3, 44.1 ps   +50.3, 123.5 ps
``scan-shift``, ``hold-buffers``   pass             pass             pass             pass
``vt-share``                       0.0% SLVT        24.8% SLVT       9.9% SLVT        0.0% SLVT
``clone-list``                     24, 170 clones   22, 161 clones   29, 172 clones   17, 162 clones
``spare-check``, ``spare-reach``   420 spares, met  420 spares, met  420 spares, met  420 spares, met
``revision-pairs``                 0x11             0x11             0x21             0x11
``layer-changes``                  10 nets          10 nets          12 nets          10 nets
=================================  ===============  ===============  ===============  ===============

The stage-slack table times sign-off's parasitics of each part's run, and
the clone list counts registers and their clones.

Base 2's stage-slack spread reads 44.1 ps here against 53.4 ps in release
1.4's table, which timed the flow's own extraction, not sign-off's.

A first run of commit ``c786805`` was stopped. Its design check failed
because the design lists then held thirteen bench runs, one more than
sign-off allows, and two of its sign-off runs were killed for memory while
the four recorded runs were still going on the same machine.
