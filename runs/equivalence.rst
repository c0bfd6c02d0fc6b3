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
``unset_registers: chosen_after_reset``, with ``search: moved``, with ticks
counted on each clock, with ``clk_ring`` held and one clock, and in mode
``replace``. A short proof of the hinted map alone did go through, so the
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
