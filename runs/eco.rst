Release 1.1 ECO on the routed database
======================================

Release 1.1 adds CANCEL (address 0x08) to the ring node. The patch
``eco/10_cancel_rtl.patch`` has 105 lines, of which 28 are added and 8 removed
in ``rtl/rmsc_ring_node.sv``, and it adds no flip-flop. We put it into the
routed database of release 1.0 (``build/flow/6_final.odb``, commit ab36313)
as a functional ECO, so that the placement, clock tree and wiring of 1.0 stay
as they were. The run below is ``make eco FLOW_THREADS=4`` from a clean
``build/eco`` at commit 8281253, on the stored 1.0 build. The stage was
rerun at commit 64474a7, after the changes to its hold step and its final
checks, and wrote the same DEF and netlist byte for byte.

Which registers change
----------------------

``make eco-synth`` synthesizes the patched copy in ``build/eco/src`` with
the released script. It gives 20,418 cells against 20,499 for release 1.0
(81 fewer), with 3,697 registers in both. Flat synthesis rebuilds logic far
from the ring node, so the two netlists cannot be compared gate by gate. A
first structural compare (each cone hashed by cell and pin) marked 2,327 of
the 7,873 endpoints as changed, the pixel output port among them.

``scripts/eco_cones.py`` therefore proves the difference. It cuts both
netlists at the registers, SRAMs, clock gates and ports, joins them over these
leaves in one miter with an XOR for each endpoint pair, and lets ABC's SAT
sweeping (``fraig``) reduce every output that it proves equal to constant 0.
An output that the proof leaves open counts as changed, so an unfinished
proof can only make the patch larger. In the same miter, each gate output of
the new netlist is paired with a net of the 1.0 netlist that has the same
value over 4,096 random patterns, and the pairs proved equal may be taken
from the database instead of being built again.

.. code-block:: text

   cells: 20499 in the old netlist, 20418 in the new (-81)
   endpoints: 7873, 7867 proved unchanged
   changed registers: 6
   cone gates: 153
   cone nets proved equal to an old net: 68

All six changed registers are in the ring node, and each follows from the
patch:

=================================  =================================================
Register                           Changed by
=================================  =================================================
``commit_request``                 an accepted CANCEL clears it
``settle_result[0]``, ``[1]``      a CANCEL write is decoded as OK or REFUSED
``settle_pixel``                   a CANCEL is a pixel-dependent write
``ring_out_data[2]``, ``[3]``      the response's result field, which is REFUSED
                                   when the window has closed by the settling edge
=================================  =================================================

The patch
---------

``flow/eco.tcl`` reads the cone list into the 1.0 database and builds each
new next state from its D net backwards. A leaf becomes the output net of the
register, SRAM or port of the same name. The scan swap kept QN, so every
register leaf has the polarity of the synthesized netlist and no inverter was
needed. A net proved equal to a 1.0 net is taken from the database when that
net is still there, which held for 50 of them, and the rest of the cone is
built from the new netlist's gates. The D pins of the six scan flip-flops
are then moved to the new nets (none of them has a clone), and the gates that
drove only the old next states are swept back to the first cell with another
load. This removed eight cells.

Each new cell starts at the mean of the placed cells it connects to. The fill
and decap cells within 6 um of the new cells are taken out, every start cell
is set LOCKED, and ``detailed_placement`` moves only the 78 new cells (2.0 um
at most, 50.3 um in all). The start cells go back to PLACED, each fill cell
that overlaps no new cell is put back as it was (1,548 of 1,625), and
``filler_placement`` fills the gaps. On the placed estimates every new path
kept more than the flow's 15 ps of hold margin at FF (43.0 ps at least), so
no buffer went in. To see that step work, we ran the stage once by hand with
``ECO_HOLD_MARGIN=45``. It put a BUFx2 in front of ``ring_out_data[2]`` and
``ring_out_data[3]``, whose routed hold slack rose from 43.2 and 43.9 ps to
55.1 and 55.8 ps, and the router again ended with no violation. That layout
was not kept. The 175 nets that gained or lost a pin lost their
wires, and the incremental global route and ``detailed_route`` drew them
again. The router had 11 violations after its first pass and none after the
second.

Scan enable in shift mode
-------------------------

Once the shift constraints time ``scan_en`` (run record *Scan enable in
shift mode*), the 1.0 layout misses hold in shift mode by 14.1 ps at FF at
six scan-enable pins of ``g_direction[4]`` and ``[5]`` ``s2_gradient``,
which the port buffer ``input1521`` drives directly beside the two buffer
chains of the enable tree. The ECO is the first change to the routed
database, so the stage mends that too. We tried the fix in a scratch session
on the 1.0 database with sign-off's FF parasitics and the shift constraints,
before putting it into the stage:

====================================================  ==============================
Trial (BUFx2, new wires not extracted)                Worst shift hold at FF (ps)
====================================================  ==============================
none                                                  -14.2
one buffer in front of the six pins                   -0.1
two buffers in front of the six pins                  -0.07, at another branch
one buffer after ``input1521``, ahead of every load   -1.6
two buffers after ``input1521``, ahead of every load  +8.2 (``scan_en`` itself +9.6)
====================================================  ==============================

Buffering only the six pins takes load off ``input1521``, so the two chains
start earlier and their own pins fall short instead. Two buffers ahead of
the whole tree add about 25 ps to every branch, where setup has 6 ns to
spare, so the stage now finds the port buffer of ``scan_en`` by query and
puts two BUFx2 after it. With them, ``make eco`` at commit ``ab0aa42`` added
80 cells (78 for the patch and the two buffers), removed the same 8 and
rerouted 178 nets in the stage's own count, and the router again ended with
no violation. Sign-off's slack check on that layout (``--only
slack,frozen,goals``) passed all 36 items, with a worst hold of +8.2 ps over
both modes and every corner.

Results
-------

The stage lines come from the ECO stage's own extraction, at commit
``ab0aa42`` with the scan-enable buffers. The sign-off lines come from the
whole run of the ECO's configuration on the sources of commit ``bc6e6f0``
(``signoff run signoff/rmsc_eco.toml -j 8 --record``, SIGNOFF PASS in
25 min 40 s), and for release 1.0 from its release run. The frozen figures
compare the ECO's DEF with ``build/flow/6_final.def``.

=========================================  ===========  ===========
Figure                                     Release 1.0  ECO
=========================================  ===========  ===========
Synthesized cells (synthesis report)       20,499       20,418
Synthesized cells (sign-off's count)       20,491       20,410
Placed cells (sign-off)                    22,641       22,713
Cells added, frozen check                               80
Cells removed, frozen check                             8
Cells resized, frozen check                             0
Cells moved, frozen check                               0
Nets rerouted, frozen check                             191
Router violations                          0            0
Setup WNS at SS, ECO stage (ps)            +56.7        +56.7
Hold WNS at FF, ECO stage (ps)             +9.7         +9.7
Worst new path, setup at SS (ps)                        +10,612.6
Worst new path, hold at FF (ps)                         +43.3
Sign-off setup at SS, func (ps)            +67.2        +67.2
Sign-off setup at SS, shift (ps)           +327.7       +303.8
Sign-off hold at FF, func (ps)             +8.3         +8.3
Sign-off hold at FF, shift (ps)            +8.3         +8.2
Static IR drop, VDD and VSS (%)            1.90, 2.26   1.90, 2.26
=========================================  ===========  ===========

The 1.0 column's shift figures are those of its own release run, whose
constraints still held ``scan_en``. Under the constraints of release 1.1
the 1.0 layout gives -14.1 ps of shift hold at FF. The new paths are on the
20 ns ring clock, so setup has ample room, and the worst new hold path runs
from ``byte_data[50]`` to ``ring_out_data[2]``. Shift setup at SS is 24 ps
lower than in release 1.0. The worst shift path runs from
``commit_target[2]`` in the ring node to the active curve registers, a
crossing that the common constraints bound to 941 ps in both modes, and the
ECO hangs one more gate of the CANCEL margin compare (``eco_23107``) on that
register's output net. The frozen
check counts 191 rerouted nets where the stage destroyed the wires of 178,
so the router also redrew 13 neighbours.

Sign-off
--------

The whole run of the ECO's configuration passed every check. Its frozen
check, with the eight swept gates listed under ``except`` and their reason,
and its goals on the frozen figures:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 85 s
           note: placement: frozen.except allows 8 changes
   PASS  goals        7 of 7 items passed, 0 s
           cells_moved: 0 (at most 0)
           cells_added: 80 (at most 306)
           note: nets_rerouted = 191, with no bound
   SIGNOFF PASS rmsc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bound on cells added is twice the 153 gates of the changed cones in the
patched synthesis. Equiv proves the ECO netlist against the patched
synthesis, and rtl against the patched RTL. The rtl check left 95 of
12,066 compare points to random cycles, registers of the interpolator (61),
the direction estimator (27) and the alias blend (7), far from the patch,
as in the 1.0 release run.

Open items
----------

- The cone list was seen to fail on a damaged netlist: with the inverter in
  front of ``m_axis_tdata[3]`` turned into a buffer in a copy of the patched
  netlist, ``eco_cones.py`` stopped with ``1 changed cones end elsewhere than
  at a flip-flop's D`` and exit status 1. A changed register whose cone ends
  at a port or SRAM pin is not handled and stops the run the same way.
- The stage stops before writing its database when a changed register's
  new path misses setup or hold, or when the router leaves a violation.
  Neither stop has been seen to fire.
- The scan-enable step checks that ``scan_en`` drives one port buffer and
  nothing else, and stops otherwise. Its delay was sized in a scratch
  session whose new wires were not extracted, and sign-off's slack check is
  what holds it.
- Clean rebuilds of the ECO gave the same DEF and netlist byte for byte.
  The GDS differs in its bytes, which we did not look into.

Picture
-------

``make eco-picture`` draws the ECO's DEF around the new cells, with the new
cells in green and the nets they drive in yellow, and wiring, supply and fill
hidden. Unlike ``flow/picture.tcl`` it runs OpenROAD with the GUI offscreen,
since highlighting needs it. The picture is of this run.

.. image:: ../doc/images/eco_area.png
   :width: 60%
