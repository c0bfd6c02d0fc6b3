Equivalence of base 2 with release 1.3
======================================

Base 2 of the 1.2 GHz grade must have release 1.3's function, with
REVISION reading 0x0020 instead of 0x0010. ``make base2-equiv`` proves a
netlist of base 2 (``BASE2_EQUIV_NETLIST``, by default
``build/base2/flow/6_final.v``) equal to release 1.3's final netlist of the
grade (``build/grade_1200/flow/8_spare.v``). Both netlists are first cut by
``scripts/equiv_cut.py``, and the proof then runs in reset mode: both resets
low for four cycles, both clocks listed, scan_en held at 0, the control rule
off and the SRAMs compared at their pins (eight boxes). Only an equivalent
verdict with exit 0 passes, and the target ends on a ``BASE2 EQUIV PASS`` or
``BASE2 EQUIV FAIL`` line.

The cut
-------

The same cut is made on both sides:

- REVISION. The two tie cells of each bit go, and the net that the pair
  drove becomes a new input, ``revision_tie_0`` to ``revision_tie_7``, in
  both netlists. The read logic is then compared for every value of the
  eight bits, so BASE 1 against BASE 2 is no difference. The cell that drove
  each net gives the value that the netlist reads, and the cut fails unless
  it is 0x10 in release 1.3 and 0x20 in base 2. A pair with both cells
  loaded, or with neither, fails too.
- Spare cells (``spare_*``) are removed, after the cut has shown that every
  net they touch reaches only other spares and no port. Release 1.3 loses
  420 spares on 56 nets of their own.
- Fill, tap and decap cells are left out by the netlist writer of the final
  stage. The cut also drops any that has no signal pin and fails on one
  that has. Neither netlist held any.
- The scan outputs become plain wires, so they are not compared. With
  scan_en at 0 the scan inputs and chain order do not matter.
- Register clones (``*_clone<N>``) are folded onto their source register.
  The cut first traces the clone's D, CLK and SE pins back through buffers
  and inverters and requires the same driver and polarity as the source's,
  and the same flip-flop type. Release 1.3 has 161 clones of 22 registers,
  and base 2 has 172 clones of 29.

We need the fold because the proof gives no answer on unfolded netlists.
This is the same limit that the record *Equivalence of the stitched
netlist* describes for the global placement against the cloned netlist:
clones have no reset, so nothing tells the check that a clone starts equal
to its source. Here the two sides also clone different registers (2 clones
only in release 1.3 and 13 only in base 2).

=================================================================  =================================  ========
Job on unfolded netlists (base 2 at ``3_3_place``)                 Result                             Time
=================================================================  =================================  ========
Reset mode                                                         no answer, 24 golden registers     8.9 min
                                                                   unknown, 13 without partner
Settled mode                                                       no answer, no relation found       37 s
Reset mode, ``unset_registers: coupled``                           no answer, no relation found       8.3 min
Reset mode, ``unset_registers: chosen_after_reset``                no answer, no relation found       8.2 min
=================================================================  =================================  ========

Results
-------

The netlists of base 2 are those of its first layout, built with the flow
of commit ``e611353``, before commit ``4ef3a48`` added the stages that place
the spare clusters and the REVISION pairs. ``3_2_stitch`` and ``3_3_place`` were written from
their databases with the final stage's cell filter. All runs used commit
``e00e87b`` with 4 threads. Every job that ended compared 15,259 points (29
outputs, 424 SRAM pins and 14,806 register inputs, with 3,703 registers on
each side). Times are the check's own wall time.

===============================================================  ==========================================  ======
Base 2 netlist                                                   Result                                      Time
===============================================================  ==========================================  ======
``3_2_stitch`` (stitched global placement, with clones)          equivalent                                  4 s
``3_2_stitch``, ``_32956_`` made an OR2 from an AND2             not equivalent, 37 register inputs differ   5 s
(``make base2-equiv-bugs``)
``3_3_place`` (after repair and detailed placement)              not equivalent, at                          9 s
                                                                 ``u_ring_node.byte_data[32]``
``6_final``                                                      not equivalent, at the same point           13 s
``6_final``, the two extra tie cells' pins moved by hand onto    equivalent                                  3 s
the nets of bits 0 and 5
===============================================================  ==========================================  ======

The damaged gate drives D of
``u_interpolator.g_direction[1].s1_green_first[2]``, and the check reports
the first difference at ``wd_in[37]`` of the first chroma SRAM. With a 1 s
budget the passing pair ended without an answer (exit 2) and the target
failed as well. The cut's own checks were each seen to fail once on a
damaged copy: base 2 cut with 0x10 expected, the D pin of one clone of
``u_raw_window.s4_phase_x[0]`` moved to another net, and an output of a
spare AND2 put on a logic net.

Repair splits two REVISION bits
-------------------------------

Base 2 fails from ``3_3_place`` on. The report names a tie cell that is not
in any pair::

  Found difference for PO: ring_out_data[0] (index 0)
  points that differ, with registers paired by name or behaviour (1): u_ring_node.byte_data[32]$_DFF_P_:data
  suspect: _23266__1534 (TIELOx1_ASAP7_75t_R) net net1526, should be 1; a change here can mend all

In two places synthesis ties two pins of one gate to the same bit: pins B2
and B3 of ``_23266_`` (AO332) to bit 0, and pins A2 and A3 of ``_23348_``
(AO32) to bit 5. Repair in detailed placement then gave one pin of each its
own tie cell (``Tie cells held too many pins or too much wire`` in its log),
``_23266__1534`` (TIELO) and ``_23348__1535`` (TIEHI). Both still read 0x20,
so the bench passes, but bits 0 and 5 are now set by two cells each. A
metal-only change that moves bit 0 or 5 on its pair would leave the other
pin at the old value, and the register would read a wrong value. Release
1.3 never had this, because its ECO stage added the REVISION cone after
repair.

With the two pins put back on their bit's nets, the final netlist is
equivalent, so these copies are the only difference that the proof finds.
Base 2's layout must keep repair off the eight REVISION tie nets before
``make base2-equiv`` can pass on ``6_final``. This is open.

What the proof leaves out
-------------------------

- The fold assumes that a clone equals its source. The cut shows that both
  load the same D on the same clock with the same scan enable, so they are
  equal from their first common edge. The stage clock gates are held open
  in reset, so that edge comes during the reset. Elsewhere the clones are
  proved by ``make equiv-clones`` and by sign-off's equiv and rtl checks,
  neither of which has run on base 2 yet.
- The value that REVISION reads is not proved here. The cut checks that the
  tie cells give 0x10 and 0x20, and the bench reads 0x0020 on the RTL. The
  placement of the pairs is left to ``make revision-pairs``.
- Spare cells are not compared. The cut only shows that they are isolated.
- Only the functional mode is compared. Scan shift is left to ``make
  scan-shift``, and glitches on clocks and resets to the crossing check.
- The SRAMs are compared at their pins only.
- Base 2's final netlist with the spare clusters and the REVISION pairs
  (the stages of commit ``4ef3a48``) has not been run yet.
