Release 1.1 run
===============

Release 1.1 is commit ``0636ff2``. It holds the 1.0 sources unchanged, the
CANCEL patches in ``eco/``, the ECO stage, the shift constraints that time
``scan_en``, the views on sign-off's parasitics, and the two sign-off
configurations. We ran ``make signoff SIGNOFF_OPTIONS=--release`` with eight
threads on a clean clone of it. The run rebuilt the 1.0 layout from the RTL
to GDS and the ECO on it, then ran the sign-off command and the project's
checks on the 1.0 layout (``signoff/rmsc.toml``) and on the ECO
(``signoff/rmsc_eco.toml``). It took 49 min in all (2,940 s), of which the
two layouts took under two minutes.

Record
------

The sign-off command takes ``--record`` only in a run of its own, so the
figures were recorded first, on the same sources in a working build:

- ``signoff run signoff/rmsc.toml --only slack,sdc,constrained,exceptions
  --record`` on the 1.0 layout, for the four figures that the new shift
  constraints move (hold, timed and excepted endpoints, the longest bound).
  The other figures of the 1.0 configuration stay as release 1.0 recorded
  them.
- ``signoff run signoff/rmsc_eco.toml -j 8 --record``, a whole run of the
  ECO's configuration, which ended in SIGNOFF PASS (29 checks) in 25 min
  40 s and wrote the 18 figures of ``rmsc_eco``.

The release run's record check compared both configurations against that
file, and both passed it.

The 1.0 layout
--------------

The layout stages rebuilt the 1.0 database exactly. The synthesized
netlist, the final DEF and the final netlist are byte for byte those of the
release 1.0 run, and the GDS differs only in the dates of its library and
cell records. Its sign-off under the release 1.1 constraints:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 84 s
           fail hold/shift/SS: -0.00799 ns (at least 0), scan_en to u_direction_estimator.g_direction[4].s2_gradient[2]$_DFF_P_/SE; 6 of 11685 endpoints miss
           fail hold/shift/TT: -0.011362 ns (at least 0), scan_en to u_direction_estimator.g_direction[4].s2_gradient[1]$_DFF_P_/SE; 6 of 11685 endpoints miss
           fail hold/shift/FF: -0.014067 ns (at least 0), scan_en to u_direction_estimator.g_direction[4].s2_gradient[2]$_DFF_P_/SE; 6 of 11685 endpoints miss
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL rmsc (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The three items are the listed miss in ``signoff/pending`` (run record
*Scan enable in shift mode*). A whole run without the release bars, on the
working build with the sources of commit ``c8ec69d``, left them open and
failed only its record check, on the four figures that were then renewed.
With the release bars no item may stay open, so the slack check fails. The layout is
frozen, and the ECO mends the miss. Every other check passed, and so did
all ten of the project's steps on the 1.0 layout: clock insertion 290.4 ps
and skew 66.3 ps at SS, port registers 6.1 ps (SS) and 2.1 ps (FF) from the
mean, stage spread 141.9 ps, the reset check, the clock-gate check, the
floorplan check, scan shift through all eight chains, SLVT 0%,
utilization 53.02%, hold into the SRAMs 28.0 ps, 24 registers with 170
clones.

The ECO
-------

The ECO stage rebuilt stage ``7_eco`` byte for byte as in the working
build (DEF and netlist). Its sign-off with the release bars:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 72 s
   PASS  slack        36 of 36 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 506 s
   PASS  gatesim      24 of 24 items passed, 1226 s
   PASS  rtl          7 of 7 items passed, 1244 s
   PASS  drc          3 of 3 items passed, 1485 s
   PASS  mutants      2 of 2 items passed, 1526 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rmsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks (lock, size, structure, placement, parasitics, electrical,
corners, design, grid, LVS, macros, power, constrained, exceptions, clocks,
sdc, IR drop, routing, bench, coverage, crossings) passed every item. The
report marks the run as a release, with nothing left unrun. Setup at SS is
+67.2 ps in the functional mode and +303.8 ps in shift, hold at FF +8.3 ps
and +8.2 ps, and the static drop 1.90% on VDD and 2.26% on VSS. The frozen
figures are 80 cells added, 8 removed, none resized or moved, and 191 nets
rerouted. All 96 gate-level runs of the patched testbench passed on the
patched synthesis and the ECO's netlist, each workload run with
``FIGURE latency_cycles 28``.

All ten of the project's steps on the ECO passed: clock insertion 290.4 ps
and skew 66.3 ps at SS, port registers 6.1 ps and 2.1 ps from the mean,
stage spread 141.9 ps, the reset check and the clock-gate check on the
patched RTL, scan shift through all eight chains of the ECO's netlist, SLVT
0%, utilization 53.02%, hold into the SRAMs 28.0 ps, 24 registers with 170
clones. ``make signoff`` therefore ended with 20 steps passed and one failed,
the 1.0 configuration above.

``make views views-check final-picture eco-picture`` then ran in the same
clone in 38 s. The views of the ECO database were built from this run's
parasitics, every read-back step passed (the GDS and both SPEF files equal
the database's and sign-off's, the stage-slack table and the clone list
pass, and twelve sessions read back the models, the abstract and the
netlist), and the LEF, Liberty, netlist and SDC files equal those of the
working build that the integration notes quote. Both pictures equal the
committed ones.

The test command
----------------

``.ci/run`` on a clean clone of ``bc6e6f0`` with an empty HOME passed in
14 min 24 s (7 passed, 0 failed), while the first attempt of this release
run ran beside it. Its new step, sign-off's lock, design and bench checks of
the ECO's configuration on the patched copy, passed in 326 s. ``bc6e6f0``
and ``0636ff2`` differ only in one prerequisite of ``make signoff``, which
the test command does not run.

Open compare points of the rtl check
------------------------------------

In this run the rtl check left 95 of 12,066 compare points to random
cycles on the 1.0 layout and on the ECO. The recording run of the ECO, the
partial ECO runs of ``ab0aa42`` and the 1.0 run on the working build left
95 each. The count is set by the time the check's second proof pass gets on
the machine (run record *Release run*, section *Open compare points of the
rtl check*), so a slower or busier machine can leave more.
