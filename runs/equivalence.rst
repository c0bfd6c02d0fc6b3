Equivalence of the stitched netlist
===================================

CI proves the netlist of its last layout step (global placement, legalized,
with scan flip-flops and stitched chains) equal to the RTL, in functional
mode: scan_en is held at 0, and the scan outputs are taken off both sides.

The first job compared from power-up, with the registers free and any x of
the RTL held to both values. On the full design it gave no answer within its
900 s budget, and neither did the same job on the synthesized netlist alone,
so the layout steps were not the cause. Two settings changed that:

- The reference's findings name an x constant in the RTL, so an x of the RTL
  may now take any value in the netlist, as the reference's notes ask.
- Both sides start from the two resets (``rst_pix_n`` and ``rst_ring_n`` low
  for four cycles). The datapath registers have no reset, and without a
  common start no relation between the registers was found.

==============================================  ===========================  ========
Job                                             Result                       Time
==============================================  ===========================  ========
From power-up, x strict, stitched netlist       no answer (budget spent)     13.8 min
From power-up, x free, synthesized netlist      no answer (no relation)      1.5 min
From the resets, x free, stitched netlist       equivalent                   1.2 min
Same, one XOR2 in the netlist made an XNOR2     no answer (budget spent)     13.2 min
==============================================  ===========================  ========

The damaged netlist did not pass: CI takes only an equivalent verdict, and a
missing answer fails as a difference does. The check does not find the
damage quickly, though, so a real fault in CI costs the whole budget.

Register clones
---------------

The clone stage after the first global placement copies 24 high-fanout
registers into 170 clones, and from then on the check gave no answer on the
stitched netlist within its budget: the clones had "no partner" and "24
registers of the golden stayed unknown". The clones have no reset, and with
two clocks the check counts no tick while the resets are held, so nothing
says a clone starts equal to its register. Seven setups were tried, each
ending without an answer: hints that map each clone onto its register, the
global placement against the stitched netlist with those hints, the same with
unreset registers chosen after the reset, with a search for moved registers,
with ticks counted on each clock, with ``clk_ring`` held and one clock, and
in the one-way replacement mode. A short proof of the hinted map alone did go through, so the
clones do copy their registers from one cycle to the next.

The check now takes the global placement (``3_1_global``), whose flip-flops
are already the scan flip-flops, and its open SI pins take ``scan_in[0]``, a
free input, so that a scan path still read with scan_en low would show. The
cloned and stitched netlist is left to the sign-off's equiv check (final
netlist against the synthesized one) and rtl check (final netlist against
the RTL), which both passed on commit ``8c2a874``.

==============================================  ===========================  ========
Job                                             Result                       Time
==============================================  ===========================  ========
RTL against the global placement, commit        equivalent                   20 s
``b87b134``
Same, one D pin moved to a neighbour's net      no answer (budget spent)     4.8 min
==============================================  ===========================  ========

In the damaged copy the D pin of ``u_alias_blend.s6_value[0]`` took the net
of ``s6_value[1]``, and the check failed because only an equivalent verdict
passes.

Cloned netlist against the global placement
-------------------------------------------

To cover the last netlist of CI's flow we tried a second proof: the global
placement (``3_1_global``) as golden against the cloned and stitched netlist
(``3_2_stitch``), both written by the same netlist script with the scan
outputs taken off and scan_en held at 0. With scan_en at 0 every scan
flip-flop takes D, so the global placement's SI pins on ``scan_in[0]`` and
the stitched chains should not matter, and the clock gates' test enable is
off as well. As a control, the global placement against itself was proved in
about 1 s in both clock setups below, so the netlists, libraries and scan
settings are read correctly.

Every clone shares the CLK, D and SE nets of its source, and every clone is
clocked by a stage clock gate (raw window, direction estimator, blend). The
gate enables are held high during reset, so after four pixel-clock edges in
reset a clone holds what its source holds, and from then on the two load the
same D on the same gated edge. From power-up alone this is not true, since a
closed gate can keep a clone and its source apart.

Three setups were tried on commit ``8f830f5`` (4 threads, 600 s budget,
except where noted), and none gave an answer:

1. Reset with edges of both clocks counted. Rounds of one ``clk_pix`` and one
   ``clk_ring`` edge are applied during the eight reset cycles, so that the
   gates open in reset, in reset mode and in the one-way replacement mode.
   The 170 clones found no partner and the 24 source registers stayed
   unknown.
2. The ring clock held at 0 and eight ``clk_pix`` edges in reset, since every
   clone is on the pixel clock. We also swapped golden and candidate and let
   the check choose unreset registers after the reset. A candidate with a
   single clone (one load of ``u_direction_estimator.s3_direction[0]`` moved
   onto a copy of it) also gave no answer, where the same netlist without
   the copy was proved in 1 s.
3. The clone list as a map for the check. Each row of the clone list maps the
   clone's output net in the stitched netlist onto its register's output net
   in the global placement. With the map the check proved every one of its
   15,593 step goals, so the cloned netlist does step exactly as the
   global placement does once each clone equals its source. It still found
   no start relation, in reset with the ring clock held, with unreset
   registers chosen after the reset, in replacement mode, with rounds of both
   clocks, and with the start of each clone stated as its source.

=================================================================  ======================  ========
Job (global placement against the stitched netlist)                Result                  Time
=================================================================  ======================  ========
Global placement against itself, both clocks, rounds in reset      equivalent              1 s
Global placement against itself, ring clock held                   equivalent              1 s
1. Rounds of both clocks in reset, reset mode                      no answer (budget)      8.2 min
1. Same, replacement mode                                          no answer (budget)      8.0 min
2. Ring clock held, eight pixel edges in reset                     no answer (budget)      9.3 min
2. Same, golden and candidate swapped                              no answer (budget)      9.3 min
2. Same, unreset registers chosen after the reset                  no answer (budget)      9.3 min
2. One clone only (300 s budget)                                   no answer (budget)      4.5 min
3. Clone map, ring clock held                                      no answer, steps        9.6 min
                                                                   proved
3. Same, unreset registers chosen after the reset                  no answer, steps        9.6 min
                                                                   proved
3. Same, replacement mode                                          no answer, steps        9.6 min
                                                                   proved
3. Clone map and clone starts, ring clock held                     no answer, steps        9.6 min
                                                                   proved
3. Clone map, rounds of both clocks in reset                       no answer, steps        9.8 min
                                                                   proved
=================================================================  ======================  ========

The check's list of what the reset sets shows where the start is lost.
After the eight reset edges it counts 341 registers as set, and a clone and
its source both fall among the 2,399 that are unset and may show at a port.
An unset register is taken as free on its own, so the fact that a clone and
its source loaded the same value in reset is not kept, and without it no
relation holds at the start. The map proves the step but cannot supply that
start. On a small netlist of a gated register and one clone, the check did
carry the copy through the reset edges with one clock, and failed with
rounds of both clocks, so on the full design the loss also depends on its
size, which we could not separate further. No damaged candidate was run,
since no setup passed on the good one, and these runs leave nothing in CI.

Open-tool proof of the cloned netlist
-------------------------------------

Since the equivalence check could not supply the start, an open-tool proof
stands in for this step (``make equiv-clones``, ``scripts/equiv_clones.py``),
and it runs in CI after ``make equiv``. Yosys reads both netlists with the
kit's slow-corner Liberty as cell models and the project's model of the
clock gate cell, cuts the SRAMs out (their inputs become compared outputs
and their read data inputs common to both sides), ties scan_en low, leaves
the scan outputs out and builds a miter. Every clock becomes a free input
sampled at each step, which covers the two asynchronous clocks and the stage
clock gates. All registers of both netlists start at zero, so each clone
starts equal to its source, which is the map that the third setup above
needed. ABC's ``dprove`` then proves the miter by register correspondence.

The first miter failed at the second step. The buffers on scan_en flatten
into aliases of it, and tying scan_en low with a plain ``connect -set``
first cut every alias from its driver, so the scan enables of the flip-flops
were left undriven and later set to zero, and the inverted enable inside
each scan flip-flop's model read 0. The global placement's SI pins on
``scan_in[0]`` then differed from the stitched chains. The tie now keeps the
drivers (``-nounset``), and a ``check -assert`` on the miter fails the proof
on any undriven or doubly driven net, so such a cut can no longer pass
silently.

On commit ``8f830f5``, from the build of its whole sign-off run, with the
damage cases of ``tests/cases/equiv_clone_damage.txt``:

=====================================================================  ==========================================  ========
Job (global placement against the cloned and stitched netlist)         Result                                      Time
=====================================================================  ==========================================  ========
Both netlists as built                                                 equivalent (14,978 registers in the miter,  2.3 min
                                                                       all matched by correspondence)
Case 1: D of ``u_direction_estimator.s3_direction[0]`` clone 1 moved   not equivalent, an output differs at        6.1 min
to the D net of the direction bit 1 clone                              step 37
Case 2: a load of ``u_raw_window.s4_phase_x[0]`` clone 1 moved to      no answer within 900 s, which fails         16.6 min
the output of ``s4_phase_x[1]`` clone 1
=====================================================================  ==========================================  ========

``make equiv-clones-bugs`` runs both damage cases and passes only when each
fails the proof. It is not part of CI, since the second case takes the whole
budget.

Not covered: the proof holds from the all-zero start only, which is one
start in which every clone equals its source. It compares the functional
mode alone, as ``make equiv`` does. The clock gate is the project's own
behavioural model, not the kit's cell, and the SRAMs are compared at their
pins only. The final netlist after the clock tree and routing is left to
the sign-off's equiv and rtl checks.
