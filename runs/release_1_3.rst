Release 1.3 stage and metal-only rehearsal
==========================================

Release 1.3 gives both speed grades what a metal-only fix needs: 28
clusters of 15 spare cells and the REVISION register at ring address 0x09,
whose eight bits each come from their own pair of tie cells (*Errai-RMSC
specification*, *ECO readiness*). Both go in as an all-layer ECO, stage
``8_spare``, on each grade's released routed database, ``7_eco`` for the
1.0625 GHz grade and the 1.2 GHz grade's ``6_final``. No start cell may
move or go, so the released databases keep rebuilding byte for byte. The
same release then rehearses a metal-only ECO in each grade (stage
``9_metal``) with a change kept in ``rehearsal/``, in which METAL becomes 1
and ``m_axis_tdata[10]`` carries a frame parity.

The final runs are ``make spare`` and ``make spare GRADE=1200`` of the
release 1.3 run (commit ``b5b30d9``, run record *Release 1.3 run*), and
``make metal`` and ``make metal GRADE=1200`` of the rehearsal run (commit
``0e7cac7``), each on a clean clone. The spare stage has been the same
since commit ``739cb90``, and the rebuilt databases equal those of the
working build. Every figure below without another
run named comes from these four runs and their reports (``8_spare_summary``,
``9_metal_summary``, the cone logs, the path reports, ``used_spares.txt``
and ``layer_changes.txt``).

Which registers change
----------------------

The stage synthesizes release 1.3's sources (release 1.2's with the
REVISION patch) and proves the result against the synthesized netlist of
the grade's release with ``scripts/eco_cones.py``, as release 1.1's ECO did
(run record *Release 1.1 ECO on the routed database*). An output that the
proof leaves open counts as changed, so an unfinished proof only makes the
patch larger. It did so here. At ABC's default conflict limit the first cone list held
three changed registers, and one of them was an interpolator datapath
register, ``u_interpolator.g_direction[0].s1_color_second[12]``, that
SAT sweeping had simply not finished. Copying its cone would have rebuilt
arithmetic far from the ring node for nothing. With a limit of 100,000
conflicts it was proved unchanged, and only the ring node's read registers
were left.

Those were two, ``byte_data[36]`` and ``settle_result[1]``. Synthesis
keeps each bit's tie cell as an instance, but it drops the unloaded partner,
and the prover sees the tie cells as constants. Bits 0 to 3 and 5 to 7 read
0 through a TIELO, and the same bits of the read data were 0 before too, so
they were proved unchanged. Only bit 4 (BASE = 1) and the result of a read
at 0x09 differed. A metal-only change, however, must be able to move any
bit, so every bit's read register needs a cone that ends at its own tie
cell. The stage therefore forces the fan-out of the REVISION tie cells to be
copied (``--force 'u_ring_node.g_revision*'``), and all eight read-data
registers come in:

.. code-block:: text

   cells: 20418 in the old netlist, 21453 in the new (+1035)
   endpoints: 7873, 7864 proved unchanged
   forced cells: 8, reaching 8 endpoints
   changed registers: 9
   cone gates: 271
   cone nets proved equal to an old net: 0

The nine registers are ``u_ring_node.byte_data[32]`` to ``[39]`` and
``u_ring_node.settle_result[1]`` in both grades. The cone list has 271
gate lines at 1.0625 GHz and 267 at 1.2 GHz. A full adder is listed once
for each output, so the cones hold 265 and 261 cells, the eight tie cells
included.

Building the cones
------------------

Release 1.1's ECO took each net that the proof paired with an old net from
the database by name, and the first run of this stage did the same. The
1.0625 GHz grade's database, however, carries release 1.0's gate and net
names with release 1.1's ECO on top, while the old netlist of the proof is
release 1.1's own synthesis, so the same name pointed at an unrelated net.
Setup then missed by 305.3 ps at SS on paths from ``clk_pix`` registers,
among them a clone of ``u_raw_window.s4_phase_x[0]``, into
``u_ring_node.settle_result[1]``, under the 941 ps bound that the
constraints put on the crossing. The stage now builds every cone gate new
(``--no-reuse``) and finds only registers, SRAMs and ports by name. Setup
then stayed at +56.6 ps.

The old next-state gates of the nine registers stay in place, unloaded,
because no start cell may be removed. The summary lists them, 105 at
1.0625 GHz and 93 at 1.2 GHz.

The cone's port leaves were first taken at the port nets themselves, ahead
of the ports' input buffers. Sign-off's port-buffer check then failed on
``ring_node_id[0]`` to ``[3]``, whose pins now had a second load beside
their buffer. The stage takes a port leaf after the port's input buffer, as
the worst new setup path shows:

.. code-block:: text

   Startpoint: ring_node_id[0] (input port clocked by clk_ring)
   Endpoint: u_ring_node.settle_result[1]$_DFFE_PP_
     37.3 9130.2 ^ input1502/Y (BUFx2_ASAP7_75t_R)
     61.5 9191.8 v eco_23704/Y (XNOR2x2_ASAP7_75t_R)
          10671.0   slack (MET)

Tie pairs and spares
--------------------

Each bit's partner tie cell starts beside its twin, but legalization moved
the two apart, and the pair check found them not side by side. Next to
the tie cell there was often no room either, since its neighbours are
logic. The stage now moves each pair to the nearest place in its row, or in
the rows nearby, where only fill stands over the width of both cells, and
the fill closes the gaps again.

The spares' flip-flops have their clock tied low and are no sinks, but
sign-off's frozen clock tree counted the 56 of them as added sinks and
failed. Both spare configurations list ``spare_c*_flip_flop_*`` under the
frozen check's ``except`` with that reason.

Slew on a settle-address register
---------------------------------

A sign-off run of ``rmsc_1200_spare`` before the last change failed
slew at SS on 35 pins of net ``_00053_``, the QN of
``u_ring_node.byte_data[42]``, a settle-address register that the new cones
load 20 times. The worst pin reached 322.4 ps against the 320 ps limit.
The stage now estimates each start net that feeds a new cone after
placement, and when the slowest load on it exceeds 200 ps, it puts a BUFx2
beside the driver for the new loads alone. The released loads keep their
slew. The same net is the only one over the bound in both grades, and the
next is far below it:

==============================================  ============  ============
Placement estimate                              1.0625 GHz    1.2 GHz
==============================================  ============  ============
``_00053_``, new loads                          19            20
``_00053_``, slowest load (ps)                  206.1         308.5
Next slowest net (``_00054_``, 8 new loads)     164.9         162.1
Leaf buffers put in                             1             1
==============================================  ============  ============

With the buffer, the electrical check of the recorded sign-off runs below
passed 13 of 13 items in both grades. The worst slew at SS was 213.3 ps at
1.0625 GHz and 227.0 ps at 1.2 GHz, on pins away from the change.

Stage results
-------------

The hold repair of the stage looks at the nine changed registers alone. On
the placed estimates their hold was 33.2 ps at least at 1.0625 GHz and
32.7 ps at 1.2 GHz, above the flow's margins of 15 and 20 ps, so no hold
buffer went in.

==========================================  ======================  ======================
Figure                                      1.0625 GHz              1.2 GHz
==========================================  ======================  ======================
Start database                              ``7_eco``               ``6_final``
Changed registers                           9                       9
Cone gate lines, the bound's c              271                     267
REVISION cells, tie cells included          265                     261
Tie partners                                8                       8
Spare cells                                 420                     420
Leaf buffers                                1                       1
Hold buffers                                0                       0
New cells placed                            694                     690
Start cells left unloaded                   105                     93
Fill and decap taken out, put back          15,549, 14,884          15,794, 15,164
Nets rerouted, stage count                  518                     514
Router violations                           0                       0
Setup WNS at SS, before and after (ps)      +56.7, +56.6            +52.0, +52.0
Hold WNS at FF, before and after (ps)       +9.7, +9.7              +11.2, +10.9
==========================================  ======================  ======================

The router had 125 violations after its first pass at 1.0625 GHz and 155
at 1.2 GHz, and none at the end. The changed registers are on the 20 ns
ring clock, so their setup is large.
Their slacks after routing, from the stage's own extraction:

======================================  ======================  ======================
REVISION register                       1.0625 GHz (ps)         1.2 GHz (ps)
======================================  ======================  ======================
``byte_data[32..39]``, setup at SS      +18,295.0 to +18,333.0  +18,363.0 to +18,412.2
``byte_data[32..39]``, hold at FF       +42.9 to +69.3          +41.5 to +71.1
``settle_result[1]``, setup at SS       +10,671.0               +10,678.5
``settle_result[1]``, hold at FF        +34.9                   +32.6
======================================  ======================  ======================

The 694 and 690 new cells stay inside each configuration's bound of
428 + 2c (970 and 962).

The metal-only rehearsal
------------------------

The rehearsal's netlist is synthesized from release 1.3's sources with the
patches of ``rehearsal/`` and proved against the REVISION netlist. Two
endpoints change, the new register ``u_output.s1_parity`` and the port
``m_axis_tdata[10]``, with a cone of 10 gates at 1.0625 GHz and 11 at
1.2 GHz. The cone is synthesized again from the grade's spare types alone
(``cone_spare.v``), and each gate takes the nearest free spare of its
master from the mean place of the cells that it connects to.

The first metal-only run stopped at the first connection it tried, because
the database does not change the pins of a ``dont_touch`` instance, and
every spare and tie cell carries it. The stage lifts ``dont_touch`` from the
cells that the change uses and sets it again once they are connected.

The rehearsal's parity was first driven straight to bit 10, so after the
first pixel of a frame the bit stayed 1 through every idle cycle, which
breaks the interface's rule that TDATA is zero while TVALID is low. The
rehearsal RTL now drives bit 10 as the parity ANDed with valid, which is the
last NOR2 of each cone (``s1_parity`` and ``s1_valid`` both enter from their
QN side).

==========================================  ======================================  ======================================
Figure                                      1.0625 GHz                              1.2 GHz
==========================================  ======================================  ======================================
Spare gates by master                       NAND2x1 2, NOR2x1 4, OR2x2 1,           AND2x2 1, NAND2x1 1, OR2x2 2,
                                            XOR2x1 1 (LVT)                          NOR2x1 3, XOR2x1 1 (SLVT)
Spare flip-flop                             ``spare_c13_flip_flop_1``               ``spare_c13_flip_flop_0``
Spares used                                 9, in clusters c11 to c14               9, in clusters c12 to c14
Gate distance from its wanted place (um)    2.5 to 30.9                             4.3 to 31.1
Flip-flop distance from its wanted place    5.5 um                                  0.6 um
Clock net of the new register               ``clknet_leaf_9_clock_tree_net``,       ``clknet_leaf_3_clock_tree_net``,
                                            of ``u_input.first_delay[18]``,         of ``u_input.first_delay[19]``,
                                            8.4 um away                             9.2 um away
REVISION                                    bit 0 from its TIELO to its TIEHI       bit 0 from its TIELO to its TIEHI
Port buffer of ``m_axis_tdata[10]``         ``_39344_``, input moved to the cone    ``_39675_``, input moved to the cone
Cells added, cells moved                    0, 0                                    0, 0
Nets rerouted, stage count                  26                                      25
Router violations, first pass and end       1, 0                                    1, 0
Setup WNS at SS, before and after (ps)      +56.6, +56.4                            +52.0, +51.9
Hold WNS at FF, before and after (ps)       +9.7, +9.7                              +10.9, +10.9
Through the spares, setup at SS (ps)        +194.4                                  +104.1
Through the spares, hold at FF (ps)         +56.3                                   +28.0
==========================================  ======================================  ======================================

Clusters c11 to c14 form the upper row of the band grid, centred at
y = 32 um and x = 119 to 221 um, beside the output registers. The worst
setup path through the spares at 1.0625 GHz runs from ``u_output.s1_valid``
through ``spare_c14_nor2_0`` and the port buffer to the pin, against the
470 ps output budget. At 1.2 GHz it starts at the spare flip-flop itself:

.. code-block:: text

   Startpoint: spare_c13_flip_flop_0
   Endpoint: m_axis_tdata[10] (output port clocked by clk_pix)
     95.3  385.1 ^ spare_c13_flip_flop_0/QN (SDFHx1_ASAP7_75t_L)
     47.0  432.2 v spare_c14_nor2_0/Y (NOR2x1_ASAP7_75t_SL)
     60.6  492.7 v _39675_/Y (BUFx2_ASAP7_75t_L)
          104.1   slack (MET)

The parity register's own D path keeps +309.5 ps at 1.0625 GHz, through
seven spare gates, and +438.8 ps at 1.2 GHz, through six. The worst hold
in both grades runs from the pixel reset synchronizer through
``spare_c12_nor2_0`` to the spare flip-flop.

Once every tie partner had a net of its own, the stage first walked all
eight REVISION pairs, reported eight bits moved and sent all sixteen tie
nets to the router, although only bit 0 had loads to move (40 and 39
rerouted nets, three bits redrawn without a change of pins). It now leaves
a bit alone when its wanted tie cell already drives it, and moves one bit
in each grade.

``make layer-changes`` compares the DEF of ``8_spare`` with that of
``9_metal``. At 1.2 GHz:

.. code-block:: text

   cells: 128467 before, 128467 after, 0 added, 0 removed, 0 moved or changed
   nets whose wires or vias changed: 25
   LAYER CHANGES PASS

=====  =================  =================
Layer  1.0625 GHz         1.2 GHz
       added, removed     added, removed
=====  =================  =================
M1     67, 58             45, 38
M2     236, 188           135, 115
M3     208, 104           142, 75
M4     150, 51            117, 31
M5     140, 38            96, 6
M6     50, 17             45, 0
M7     9, 4               10, 0
V12    67, 58             45, 38
V23    113, 81            62, 47
V34    82, 28             60, 22
V45    60, 18             47, 11
V56    41, 10             28, 0
V67    17, 7              20, 0
=====  =================  =================

The 1.0625 GHz grade changed 26 nets, also with no cell added, removed,
moved or changed (PASS). Even this small change draws on every signal
layer from M1 to M7, so a fix of its size needs new masks for all seven
metals and the six via layers between them.

A stale GDS
-----------

A first whole sign-off run of ``rmsc_spare`` failed LVS. ``make metal``
needs the database of ``8_spare`` and had rebuilt it, but not its GDS, so
sign-off compared a GDS older than the DEF. This was no fault of the
design. In the build of commit ``ed096ac`` each grade's ``8_spare`` GDS
was written after its DEF, and LVS passed 7 of 7 items in both recorded
runs. The stage runs of commit ``739cb90`` wrote each GDS about 20 s after
its DEF.

Sign-off
--------

The whole sign-off of both spare configurations first ran with
``--record`` on the stage databases of commit ``ed096ac``, and commit
``c11285b`` holds the record (``signoff run signoff/rmsc_spare.toml -j 7
--record``, and the same for ``rmsc_1200_spare``). Both passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 100 s
           note: clock_tree: frozen.except allows 56 changes
   PASS  goals        7 of 7 items passed, 0 s
           note: nets_rerouted = 550, with no bound
   SIGNOFF PASS rmsc_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rmsc_1200_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each run wrote 18 figures to ``runs/signoff.csv``. The release 1.3 run of
commit ``b5b30d9`` then passed both configurations with the release bars
and the same figures, apart from the cell count below (run record
*Release 1.3 run*). The released columns
below are those of release 1.1's recorded ECO run and of the release 1.2
run (run records *Release 1.1 ECO on the routed database* and *Release 1.2
run*):

=======================================  ===========  ===========  ===========  ===========
Figure                                   1.0625 GHz   1.0625 GHz   1.2 GHz      1.2 GHz
                                         release 1.1  release 1.3  release 1.2  release 1.3
=======================================  ===========  ===========  ===========  ===========
Setup at SS, func (ps)                   +67.2        +67.2        +54.1        +54.0
Setup at SS, shift (ps)                  +303.8       +281.1       +219.2       +204.3
Hold at FF, func (ps)                    +8.3         +8.2         +13.1        +13.1
Hold at FF, shift (ps)                   +8.2         +8.1         +13.1        +13.1
Static IR drop, VDD and VSS (%)          1.90, 2.26   1.90, 2.26   2.23, 2.22   2.23, 2.22
Power, TT workload (mW)                  49.4         49.4         55.6         55.6
Leakage (mW)                             1.0          1.0          1.1          1.1
Placed cells                             22,713       23,407       23,887       24,577
Area, cells and SRAMs (um2)              30,491       30,570       30,605       30,684
Cells added, frozen check                             694                       690
Cells removed, resized, moved                         0, 0, 0                   0, 0, 0
Nets rerouted, frozen check                           550                       568
=======================================  ===========  ===========  ===========  ===========

The frozen placement found no change although the stage took out and put
back fill all over the die, so the check and its ``cells_added`` count
logic cells only. The recorded runs counted eight cells fewer than the
stage placed (686 and 682 of 694 and 690). The eight were the unloaded tie
partners, which then connected to no net (see *Unused tie cells and the
cell count* below). In the release run, with a net on each partner, the
count equals the cells placed. Both stay within the bounds of 970 and
962. The router redrew 32 and 54 nets beyond the
stage's own count.

The worst shift setup fell by 22.7 ps at 1.0625 GHz and 14.9 ps at
1.2 GHz. In both grades it runs from ``u_ring_node.commit_target[2]`` into
the active configuration registers of ``u_config_sync`` (``curve[59]`` and
``height_quads[7]``), and release 1.1's worst shift path started there
too. The crossing is bounded to one pixel period in both
modes. The REVISION cone hangs one more gate on the QN net of
``commit_target[2]`` (``_03182_``), as release 1.1's CANCEL compare did.
The other slacks moved by about 0.1 ps at most, and power and drop read as
before.

The first sign-off runs of the rehearsal's configurations (``rmsc_metal``
and ``rmsc_1200_metal``) found the two faults below. Once they were mended,
``make rehearsal SIGNOFF_OPTIONS=--record`` on a clean clone of commit
``0e7cac7`` (six threads, 1 h 28 min 48 s) passed all 16 of its steps:

=========================================  ===================  ===================
Figure (rehearsal run, ``0e7cac7``)        ``rmsc_metal``       ``rmsc_1200_metal``
=========================================  ===================  ===================
Verdict                                    SIGNOFF PASS, 29     SIGNOFF PASS, 29
Frozen base layers, ports, pins, outline   0 changes            0 changes
Cells added, removed, moved                0, 0, 0              0, 0, 0
Nets rerouted                              26                   25
Setup at SS, func and shift (ps)           +67.2, +281.1        +54.1, +204.3
Hold at FF, func and shift (ps)            +8.4, +8.3           +13.1, +13.1
Static IR drop                             2.26%                2.23%
Port registers, farthest at SS and FF      6.1, 2.1 ps of 47.1  8.4, 9.2 ps of 41.7
                                                                (FF: the spare
                                                                flip-flop)
Scan chains                                3,867 flip-flops,    3,858 flip-flops,
                                           56 spares apart      56 spares apart
REVISION pairs                             0x11                 0x11
=========================================  ===================  ===================

The spare flip-flop of the 1.2 GHz grade is now a port register, and its
clock arrives 9.2 ps from the mean of the port registers at FF, inside the
41.7 ps window.

Unused tie cells and the cell count
-----------------------------------

Sign-off's ``cells_added`` counts no cell that has nothing connected. At
release 1.3 the unused tie cell of each pair had no net, so the spare runs
counted eight cells fewer than the stage placed. The rehearsal moved
REVISION bit 0 to its TIEHI and took the pin off its TIELO, so the TIEHI
came into the count and the TIELO left it. The goals then failed on
``cells_added`` 1 against a bound of 0, although ``base_layers`` found no
change.

The stage now gives each unused tie cell a net of its own with no load, so
both cells of a pair always count. The metal-only stage moves the loads of
a bit and leaves the old tie cell on its net, and ``cells_added`` of the
rehearsal reads 0.

Tie partner net names
---------------------

The first name of that net kept the backslashes of the instance's escaped
brackets (``eco_net_u_ring_node_g_revision\_0\__u_bit_u_high``). The
extracted SPEF could not carry it, and sign-off's power, IR drop and timing
of the 1.2 GHz rehearsal stopped on a SPEF syntax error. The name now drops
them (``eco_net_u_ring_node_g_revision_0__u_bit_u_high``).

Not run or not checked
----------------------

- ``make spare-check``, ``spare-reach`` and ``revision-pairs`` passed on
  the final ``8_spare`` DEFs of both grades in the release 1.3 run: 420
  spares in 28 clusters as planned, every logic cell within 50.4 um of a
  spare of each kind against 60 um, and eight abutting pairs that read
  0x10. ``make rehearsal`` found the pairs of ``9_metal`` at 0x11.
- The rehearsal's testbench, gate-level runs, clock check and scan shift
  check passed in the rehearsal run above. The pair testbench was not run
  on the rehearsal's sources, and it does not know the parity bit.
- The used spare flip-flop is in no scan chain, so the tester loses that
  register's coverage.
- The rehearsal's cone fits in four neighbouring clusters. A change that
  needs more of a kind than nearby clusters hold takes farther spares, with
  the longer wires that the specification's cost table gives.
- The metal-only stage adds no cell and runs no repair. A path through the
  spares that misses timing is only reported, and it can be mended only by
  other spares or a base-layer change.
