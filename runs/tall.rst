Tall-outline derivative
=======================

The derivative is release 1.3's function at 1.0625 GHz laid out afresh in
an outline 1.3 times as tall as wide, in ``build/tall`` (``make OUTLINE=tall
final``), from release 1.3's sources with REVISION's PART set to 1. Its
locked goals are a die of at most 57,600 um2 and at most 50.0 mW at TT on
the workload, and every other target is the grade's. The floorplan was
chosen first (run record *Floorplan of the tall outline*), and the trials
below then set the clock line and the recovery.

Trials
------

Each trial is a whole flow run, from synthesis to ``6_final``, at 8 threads,
in a build folder of its own, with spares and REVISION pairs. The sign-off
columns come from ``signoff run`` with ``--only
power,slack,clocks,electrical`` on the trial's final layout. Area is the
standard-cell area of the final DEF (taps, fill and decaps left out, spares
in), and "router" is the flow's own worst setup and hold after global
routing.

=====  ===================================================  =======  =====  =============  ========  ======  ======
Trial  Change                                               Area     Hold   Router setup,  Power     Setup   Hold
                                                            (um2)    bufs   hold (ps)      (mW)      (ps)    (ps)
=====  ===================================================  =======  =====  =============  ========  ======  ======
1      Four 11.38 um tapped channels, SRAM line buffered                    +61.6, +15.0
       every 65 um (commit ``d0634bf``, before PART)
2      Line on one buffer per 200 um with the trunk's rule                  +54.3, +15.0   48.89     +67.6   -4.4
3      Line past the last channel on one buffer                             +55.6, +15.0   48.953    +68.8   +0.5
       (commit ``49088d7``)
4      Middle gap and 7.80 um channels, own spare sites     3,427.2  677    +58.4, +15.0   48.989    +66.9   +3.7
       (commit ``70a3a3d``)
6      Hold by class, flip-flop and threshold recovery,     3,409.2  521    +44.0, +22.0   48.528    +50.2   +7.6
       clock leaves to BUFx8 (commit ``b4ec384``)
=====  ===================================================  =======  =====  =============  ========  ======  ======

Trials 1 to 3 set the SRAM clock line. At the clock tree stage of trial 1
the chroma bank's spurs arrived 12 to 40 ps after the mean register, since
every extra buffer on the line adds its own delay. Trial 2 cut the line to
one buffer north and one east with the trunk's double-width rule, but the
last channel's pair still hung on a second buffer and arrived only 15 ps
ahead. Its sign-off hold missed by 4.4 ps at FF on chroma SRAM 3's
``addr_in[5]``. Trial 3 runs the line past the last channel on its one
eastward buffer, and every SRAM clock then lands 32 to 43 ps ahead.

Trial 4 is the chosen floorplan with its own spare sites. Power was already
under the goal, with 1.0 mW to spare.

Hold margins
------------

``make OUTLINE=tall hold-margins`` on trial 4's routed database and its
sign-off run (both modes, FF) measured how much less hold slack sign-off
reads than the router, endpoint by endpoint, among those the router put
under 30 ps:

===============  =========  ==========  ==========
Class            Counted    Median      Largest
===============  =========  ==========  ==========
Scan path        3,198      0.4 ps      17.8 ps
Scan hops                   2.0 (p95)   6.5 ps
Window shift     41         0.4 ps      3.8 ps
Port register    12         5.5 ps      15.0 ps
Ring and reset   39         -0.2 ps     5.2 ps
Datapath         409        0.3 ps      5.1 ps
SRAM input       0
===============  =========  ==========  ==========

The internal classes needed 5.2 ps at most and the scan hops 6.5 ps, so
trial 6 repairs both to 10 ps and sets them aside, and the rest, whose
paths from ports needed 17.8 ps, to 22 ps as in base 2. The SRAM inputs
had 30 ps or more in the router's view, because their clocks lead.

Measured again on trial 6 (commit ``b4ec384``), with the router's view
counted below 44 ps, the internal classes needed 8.4 ps at most, the scan
hops 7.6 ps and the ports 20.0 ps, each within its margin. The SRAM inputs
read 14.4 ps (median) to 26.9 ps less at sign-off than in the router, more
than any margin. None of them is repaired, since the router puts each of
them at 32 ps or more, and sign-off's worst SRAM input keeps 13.4 ps
(chroma SRAM 2's ``addr_in[6]``). A later layout whose SRAM clocks lead
less would need a class of its own for them.

Recovery
--------

Trial 6 takes base 2's levers, which its measurements support. The
flip-flops went to x1 (and RVT) where their own pins keep 45 ps: 669 of
them. The threshold recovery took 4,197 LVT cells to RVT and kept 4,031.
The tree's 137 leaves went to BUFx8. Against trial 4 the power fell by
0.46 mW (clock tree 2.72 to 2.44 mW, flip-flops 7.04 to 6.93 mW), the hold
buffers from 677 to 521, and the standard-cell area by 18 um2, while the
setup at SS fell from +66.9 to +50.2 ps, which the grade's limits allow.

Not checked
-----------

Each setting was laid out once, at one thread count, so the figures carry
the flow's scatter. Trial 5 is the measurement above and made no layout.
