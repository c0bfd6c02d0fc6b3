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
