Metal revision 1
================

Metal revision 1 mends STATUS at a start of frame that applies a commit, on
every delivered layout, in metal and vias alone.

Cause
-----

*Configuration* says that at the start of frame that applies a commit the
pixel domain clears STATUS in that cycle, and an event of an earlier cycle
must be cleared with it. Two sequences at the ports broke that rule in
release 1.3 of both grades, in base 2 and in the derivative:

- A stray transfer without TUSER while idle (DROP), then in the next cycle
  the TUSER transfer that applies a pending commit. A STATUS read during
  that frame returned 0x0004 instead of 0x0000. With one idle cycle between
  the two it returned 0x0000.
- A frame ended early by TUSER on the first pixel of row 1 (SOF and DROP),
  then the earliest allowed start one cycle later, applying an AT_FRAME
  commit. The read returned 0x000C instead of 0x0000.

The input unit decides its events in stage 0 and registered LAST, GAP, DROP
and SOF one cycle later, while the frame start that applies the commit is
taken from stage 0 directly. The registered event of the cycle before the
start therefore reached ``rmsc_config_sync`` in the cycle of the clear, and
set wins over the clear. FRAME_END is decoded one cycle ahead of the frame
end, so its register already lined up with a start in the frame-end cycle,
and it stays as it is.

Fix
---

``eco/70_status_rtl.patch`` takes the four events from stage 0 without the
register, so each meets the clear in the cycle in which it happens. The
flags keep their own synchronous reset, so the events lose their reset
term. ``eco/72`` to ``74`` raise METAL to 1 in each part. L stays 28
cycles.

Each layout already holds the new logic. The four event registers' D nets
carry the events one cycle before the registers do, so the stage
``flow/metal_status.tcl`` (``make m1``) connects the flag logic to those
nets and leaves the registers, their D logic and their scan links in
place. From the stage reports of commit ``55a4af6``:

.. code-block:: text

   base 2 (9_m1_summary)
   before: setup WNS 40.8 ps at slow, hold WNS 10.2 ps at fast
   REVISION: u_ring_node.g_revision[0].u_bit.u_low to u_ring_node.g_revision[0].u_bit.u_high
   u_input.status_events[0]$_SDFF_PP0_: _38877_/B2 from inverter _38876_ to D net _22707_
   _38880_ takes spare_c02_inverter_0, 13.7 um away
   u_input.status_events[1]$_DFF_P_: _38880_/A2 from QN to D net _22708_ through spare_c02_inverter_0
   u_input.status_events[2]$_SDFF_PP0_: _38883_/B2 from inverter _38882_ to D net _21642_
   u_input.status_events[3]$_SDFF_PP0_: _38886_/B2 from inverter _38885_ to D net _21644_
   cells added: 0
   nets rerouted: 9
   after: setup WNS 40.8 ps at slow, hold WNS 10.2 ps at fast

In base 2, synthesis had folded GAP's inversion into the flag's OAI22, which
read QN itself, so one spare inverter stands between the D net and that
gate. Everywhere else each flag read QN through an inverter of its own,
whose loads moved to the D net. The derivative's scan links leave QN
through hold buffers, which the stage follows to the next SI pin before it
counts the readers. A first version stopped on both of these and was
mended before any layout was kept.

The stage needed three more changes on the fresh layouts. Their REVISION
tie nets and cluster tie nets are dont_touch, which the stage now lifts
around the move and sets again on the new net, and the rehearsal's tie
move was factored into ``flow/revision_ties.tcl`` so that both stages use
one copy. The rehearsal's ``9_metal`` DEF and netlist were built again with
the factored script and came out byte for byte as before.

Tests
-----

``eco/71_status_tests.patch`` adds a testbench task, written from the
specification apart from the change, that the protocol run ends with after
a pixel reset (``+test=status_clear`` runs it alone). On release 1.3
without ``eco/70`` it fails six checks in the simulator and in Verilator:

.. code-block:: text

   status clear, stray transfer one cycle before the start: result 0, STATUS 0004, expected 0000
   status clear, early end one cycle before the start: result 0, STATUS 000c, expected 0000
   status clear, stray transfer one cycle before a start in the end cycle: result 0, STATUS 0014, expected 0010
   status clear, start 0 cycles after the frame end: result 0, STATUS 0010, expected 0010
   status clear, start 1 cycles after the frame end: result 0, STATUS 0000, expected 0000
   BENCH FAIL: 6 errors in run protocol

Each miss is counted twice, once by the task and once by the bench's
check of every ring response against the model. With ``eco/70`` the task
passes on release 1.3, base 2 and the derivative. Three broken flag
designs each fail it: the clear winning over set, FRAME_END one cycle
late, and FRAME_END unregistered. The model already followed the rule and
is unchanged.

A first version ran the task as a bench run of its own. Sign-off's design
check allows twelve runs, and the release run's design check failed on
thirteen, so the task moved into the protocol run.

Sign-off
--------

``signoff run signoff/NAME.toml --record`` ran on the four ``9_m1``
layouts of commit ``55a4af6``, side by side at ``-j 4``, and each ended in
SIGNOFF PASS with 29 checks in 1 h 56 min. Their bench still had the
twelve runs of the delivered configurations, since the STATUS task came
later. The frozen check found the base layers equal to the delivered
databases, and the goals counted:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   cells_added = 0, cells_moved = 0, cells_removed = 0, cells_resized = 0
   nets_rerouted = 10 (12 in base 2)

Against the delivered layouts' recorded runs (before, after):

==============================  ================  ================  ================  ================
Figure                          1.3, 1.0625 GHz   1.3, 1.2 GHz      Base 2            Derivative
==============================  ================  ================  ================  ================
Setup at SS (ps)                +67.2, +67.2      +54.0, +54.0      +49.4, +49.4      +50.2, +50.2
Hold at FF (ps)                 +8.1, +8.1        +13.1, +13.1      +9.8, +9.8        +7.6, +7.6
Power, TT workload (mW)         49.40, 49.40      55.56, 55.56      54.14, 54.14      48.53, 48.53
Signal wire (um)                174,838, 174,850  171,815, 171,822  175,992, 176,012  162,811, 162,845
Synthesized cells               21,445, 20,690    20,594, 21,068    20,813, 20,956    20,640, 20,575
==============================  ================  ================  ================  ================

The synthesized cell counts are those of the netlist that sign-off's
equivalence check takes as its reference, a fresh synthesis of each
configuration's RTL, which no layout contains. A small change of the RTL
moves them by up to 3.5%. Sign-off's equivalence and RTL checks compare the
final netlist with the metal revision 1 RTL's synthesis and with that RTL,
and both passed, with the four unloaded event registers in the final
netlist. Mutants came out at 27 of 30 and 18 of 20 in every configuration,
lines at 100% and branches at 99.4%.

What was not run
----------------

- The four event registers stay in their scan chains with no functional
  load, and the tester still shifts them. No test pattern was regenerated.
- The four recorded runs' bench and gate-level runs predate the task. The
  release 1.6 run ran it in the protocol run on the RTL and, in sign-off's
  gate-level runs, on the synthesized and final netlists of every part
  (run record *Release 1.6 run*).
