Errai-RMSC integration notes
============================

``rmsc`` is a flat hard block for the logic die of the stacked sensor. Two
instances sit on the die, each taking a 4,096-column segment of every row.
This page gives what the die's integrators need beyond the interface
document (*Errai-RMSC interface*) to place, supply, clock and time the
routed block. The current release is 1.3, which adds spare cells and the
REVISION register to both speed grades of release 1.2 without moving a cell
(part *Release 1.3* below). Its views and timing match release 1.2's where
that part does not say otherwise, and the parts below that tell release 1.1
and the 1.2 GHz grade still hold for the layouts that release 1.3 starts
from.

Release 1.1 is the routed layout of release 1.0 (commit ``ab36313``) with a
functional ECO made on its database, written as stage ``7_eco`` of the
flow. The figures of release 1.1 come from three runs, and each table
names its own. Most come from the whole sign-off run of the ECO configuration
(``signoff/rmsc_eco.toml``) on the sources of commit ``bc6e6f0``, which read
the ECO database and ended in SIGNOFF PASS, with 29 checks passed and five
not applicable. The view figures come from ``make views`` and ``make
views-check`` on commit ``bc6e6f0`` with four threads, which read the same
database and the parasitics that this sign-off run extracted from it. The
sign-off command does not run the project's own clock-tree and scan shift
checks, so those figures are still release 1.0's, from the whole sign-off
run of commit ``8f830f5`` (``make signoff SIGNOFF_OPTIONS=--release``, eight
threads).

Changes from release 1.0
------------------------

Release 1.1 adds one ring register, CANCEL (0x08), and mends the hold miss
that ``scan_en`` had in shift mode in release 1.0. The register is
described under *Register ring and configuration* and the new ``scan_en``
figures under *Port timing*. Everything else that the die sees is as in
release 1.0.

The ECO changed the layout only where the new logic went. Sign-off's frozen
check in the ECO's sign-off run compares the ECO's DEF with the final DEF of
release 1.0:

===============  =====  ==============================================================
Change           Count  Cells or nets
===============  =====  ==============================================================
Cells added      80     78 for CANCEL in the ring node's area, and two ``BUFx2`` after
                        the port buffer of ``scan_en``
Cells removed    8      Gates that drove only the old next state of six ring-node
                        registers
Cells resized    0
Cells moved      0
Nets rerouted    191    Nets that gained or lost a pin, and neighbours that the router
                        redrew
===============  =====  ==============================================================

The check held the ports, pins, pin order, outline, clock tree and
placement, and passed. These are therefore as in release 1.0, and every
cell of release 1.0 other than the eight removed ones keeps its place. The
block now holds 22,713 placed cells, 72 more than release 1.0. The run
record *Release 1.1 ECO on the routed database* describes how the ECO was
made.

Hand-off views
--------------

``make views`` writes the views of the ECO layout into ``build/views/``:

=====================  ===============================================  ==========================================
View                   File                                             Contents
=====================  ===============================================  ==========================================
Layout                 ``rmsc.gds``                                     The ECO layout, SRAM cells empty
Abstract               ``rmsc.lef``                                     Outline, pins, supply straps, obstructions
Liberty, SS            ``rmsc_func_slow.lib``, ``rmsc_shift_slow.lib``  0.63 V, 100 C, each mode
Liberty, FF            ``rmsc_func_fast.lib``, ``rmsc_shift_fast.lib``  Fast corner, each mode
Parasitics             ``rmsc_slow.spef``, ``rmsc_fast.spef``           Sign-off's extraction of the ECO layout
Netlist                ``rmsc.v``                                       Without taps, fillers and decaps
Constraints            ``rmsc_func.sdc``, ``rmsc_shift.sdc``            Functional and scan shift mode
Stage slack            ``stage_slack.txt``                              Setup slack of each pipeline stage at SS
Register clones        ``clone_list.csv``                               Source, clone and fanout of each copy
=====================  ===============================================  ==========================================

The SPEF files are those of the sign-off run of the same database, and the
timing models are written from them, so that the views and sign-off time
the same wires. ``make views`` takes the database and the sign-off run as
``VIEWS_DATABASE`` and ``VIEWS_SIGNOFF``, which default to the ECO's
``build/flow/7_eco`` and ``build/signoff/rmsc_eco``. With
``build/flow/6_final`` and ``build/signoff/rmsc`` they give release 1.0's
views. The kit has one set of extraction rules, so the two SPEF files hold
the same parasitics.

Each timing model is written in a session that loads only its own corner's
libraries, because a model written with both corners loaded mixes them.
Written that way, the fast model gave ``clk_pix`` a least period of 884 ps,
the slow corner's, for 490 ps.

Every view is written without an input driving cell. Sign-off timed the
block with a ``BUFx2_ASAP7_75t_R`` driving each input, and a model written
with that cell would count it into every arc. The die's own drivers take its
place, and they should be no weaker.

Each corner has a model for each mode, written from that mode's
constraints. Both hold the scan ports' arcs (chains 0 to 6 on ``clk_pix``,
chain 7 on ``clk_ring``) beside the functional ones, since the scan
flip-flops check their scan inputs whatever the enable. ``scan_en`` has arcs
in the shift model only, to both clock pins, because the functional mode
holds it at 0. The ignored input bits ``s_axis_tdata[15:10]`` and the
constant output bits ``m_axis_tdata[15:10]`` have no arc. The resets have a
setup arc only, since the block bounds the path from each reset pin to its
synchronizer to one pixel period and checks no hold there.

Note that the model's setup and hold arcs already include the block's 5%
derates, while its clock-to-output and clock tree arcs are nominal. The die
must derate the block's delay arcs by 5% early and late, as sign-off derates
every cell, and must not derate its setup and hold arcs again. The port
table below shows both.

The constraints are those that sign-off reads, written out with every port
budget counted from one reference register near the mean clock arrival at
either corner. ``scan_en`` is held at 0 by case analysis in the functional
mode. In shift mode it is an input on ``clk_pix`` with the 2 ns shift
budget, and its paths into the ring domain are bounded to one shift period.
Times are in ps and loads in fF.

The SRAM has a typical view only, so every figure on a path through an SRAM
is an estimate.

Outline and pins
----------------

The block is 273.402 x 210.330 um (1.3:1). The core starts 1.08 um inside the
die on every side. The eight SRAMs stand flush with the north edge, which
carries no pins, and the logic occupies a band about 41.6 um tall along the
south edge.

==============================  =============================================
Ports                           Edge
==============================  =============================================
``s_axis_*``                    West, in the logic band
``m_axis_*``                    East, in the logic band
``clk_pix``                     South, 2 um from the southwest corner
``clk_ring``, ``rst_*``,        South, west half
``ring_*``, ``scan_*``
==============================  =============================================

Signal pins are on M4 (east and west edges) and M5 (south edge). The
abstract obstructs every layer from M1 to M9 over the whole outline, so the
die routes around the block and reaches it only at its pins and its M9
supply straps.

The GDS holds each of the eight SRAMs as an empty cell named
``fakeram7_2048x39``, placed where the DEF puts it. The kit has only an
abstract of this memory, so the die's merge must replace that cell with the
memory's own layout.

Supply and IR drop
------------------

The block has one supply pair, ``VDD`` and ``VSS``, brought out as 12 and
13 M9 straps, 1.6 um wide and alternating at a 21.6 um pitch. The die's grid
must land on every M9 strap.

Sign-off holds every M9 strap at the supply along its whole length and
judges static drop at the power of the testbench's sustained workload at TT
(0.7 V), with each SRAM counted at 1.2 mW. The specification allows 3% per
rail. The drops of the die's grid and the block's grid add, so the budget is
shared between the two levels, and the die keeps what the block leaves. A
die may take either speed grade, so on each rail it keeps what the grade
with the larger drop leaves. Release 1.1's drops are those of the ECO's
sign-off run, the same as release 1.0's, and the 1.2 GHz grade's come from
its sign-off in the release 1.2 run (commit ``7d29780``), which gave
release 1.1's figures again. Every figure in the table is an estimate,
since it rests on the SRAM's typical view:

=================================================  ================  ================
Rail                                               VDD               VSS
=================================================  ================  ================
Block's own static drop, 1.0625 GHz (release 1.1)  1.90% (13.3 mV)   2.26% (15.8 mV)
Block's own static drop, 1.2 GHz                   2.23% (15.6 mV)   2.22% (15.5 mV)
Left for the die, from bumps to the straps         0.77% (5.4 mV)    0.74% (5.2 mV)
=================================================  ================  ================

Note that the drop along the straps themselves counts to the die's share,
since sign-off takes them as ideal. In that workload at TT the 1.0625 GHz
grade draws 49.4 mW (the ECO's sign-off run), 33.7 mW of it in the SRAMs,
and the 1.2 GHz grade draws 55.6 mW at 833 ps, 36.7 mW of it in the SRAMs
(release 1.2 run). The SRAM's power is only what its typical view and the
1.2 mW allowance state, so the power figures are estimates too.

Clocks
------

``clk_pix`` is 1.0625 GHz and enters at the southwest corner, beside the
sensor's clock generator. ``clk_ring`` is 50 MHz and asynchronous to it. In
scan shift both clock ports carry the 100 MHz shift clock.

The port budgets count from the mean clock arrival at the block's
registers, so the die must balance its own registers on the block's ports
against that arrival, not against the clock pin. Sign-off and the views
read the same parasitics. Sign-off's figure is still 14.8 ps (SS) and
6.7 ps (FF) later than the views' for ``clk_pix``, because sign-off's
constraints put a ``BUFx2_ASAP7_75t_R`` on the clock ports as on every
input, and the views leave that driver to the die. A die timed on the views
should balance to the views' figure, and a die timed flat on sign-off's
constraints to sign-off's. The sign-off row comes from the ECO's sign-off
run and the others from the views of commit ``bc6e6f0``:

==========================================  =============  =============  ============  ============
Figure (ps, fF)                             clk_pix SS     clk_pix FF     clk_ring SS   clk_ring FF
==========================================  =============  =============  ============  ============
Mean arrival at the registers, sign-off     272.4          171.4          81.5          46.3
Mean arrival at the registers, views        257.6          164.7          63.5          38.7
Earliest and latest rising arrival, views   182.7, 284.3   107.7, 183.5   57.4, 69.6    35.0, 42.4
Clock tree arcs of the model, rise          192.4, 270.8   113.4, 174.8   60.4, 66.3    36.8, 40.4
Least period of the model                   873.9          487.0          1,594.3       791.9
Clock pin capacitance, model                2.49           2.87           3.02          3.25
==========================================  =============  =============  ============  ============

The earliest ``clk_pix`` arrival is at the SRAM clock pins, which the tree
clocks up to 74.9 ps ahead of the mean register at SS. The clock tree arcs
of the model are nominal and taken at zero input slew, while the views'
arrivals include the 5% derates. The routed database gives the model's
least periods within 0.2 ps, and the shift model's are the same. The pin
capacitance is that of the whole net behind the pin, up to the first buffer
of each tree.

The least period of ``clk_ring`` was 897.7 ps at SS in release 1.0's
views. It rose because the longest ring-domain path now runs from the
frame-number synchronizer to ``commit_request`` through the check that
CANCEL makes on TARGET, and the ECO's sign-off run leaves that path
18,411.7 ps of slack in the 20 ns period.

The ECO left the clock tree as it was, as the frozen check shows. The
project's clock check in the 1.0 sign-off run gave an insertion delay of
290.4 ps and a skew of 66.3 ps for ``clk_pix`` at SS, and 89.5 ps and
1.9 ps for ``clk_ring``, against limits of 350 ps and 80 ps. Sign-off's
own clock check in the ECO's run passed, with the ``clk_pix`` port
registers within 5.9 ps of their mean arrival at SS (limit 47.05 ps) and
a worst clock slew of 25.2 ps at TT (limit 60 ps).

``rst_pix_n`` and ``rst_ring_n`` are asynchronous at the pins and each is
synchronized inside the block, so either may be driven by any source. The
clock of a domain must run for its reset to act: the reset takes effect at
the third edge after the pin changes, in both directions.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers,
so the block's insertion delay cancels at the boundary:

======================  ==================  ===============================
Ports                   Budget              Reason
======================  ==================  ===============================
``s_axis_*``            380 ps input        Defect correction abuts on the west
``m_axis_*``            470 ps output       The CSI-2 packer is across the die
``ring_*``              9 ns in and out     Daisy-chained register ring
Scan                    2 ns (shift mode)   100 MHz shift
======================  ==================  ===============================

Within these budgets the block leaves the following worst slack (ps) on
the paths from its inputs and to its outputs, with setup taken at SS and
hold at FF. The ring inputs include ``ring_node_id``. The ECO's sign-off
run gave these figures from its path lists:

=====================  ===========  ===========  ===========  ===========
Ports                  func setup   func hold    shift setup  shift hold
=====================  ===========  ===========  ===========  ===========
``s_axis_*``           300.0        10.7         7,739.0      10.7
``m_axis_*``           229.0        67.4         7,776.4      61.9
``ring_in_*``          10,299.6     15.9         7,299.6      15.9
``ring_out_*``         10,808.7     52.8         7,808.7      52.8
``scan_in``            325.8        8.3          7,764.8      8.3
``scan_out``           252.3        38.2         7,781.3      38.2
``scan_en``            held at 0    held at 0    5,938.5      8.2
Whole block            67.2         8.3          303.8        8.2
=====================  ===========  ===========  ===========  ===========

In release 1.0, ``scan_en`` missed hold in shift mode (sign-off's timing
checks of commit ``db7fbf4`` on the 1.0 database, run record *Scan enable
in shift mode*). Its port buffer drove the scan-enable pins of six
direction estimator registers directly, and those are clocked after the
reference register of the budget. The ECO puts two ``BUFx2`` after that
port buffer, ahead of every load of the enable tree, which delays the whole
tree. The figures that moved are:

==================================  ===========  ===========
Figure (ps)                         Release 1.0  Release 1.1
==================================  ===========  ===========
``scan_en``, shift setup at SS      5,987.7      5,938.5
``scan_en``, shift hold at SS       -8.0         40.7
``scan_en``, shift hold at FF       -14.1        8.2
Whole block, shift setup at SS      327.7        303.8
Whole block, shift hold at FF       -14.1        8.2
==================================  ===========  ===========

Every other figure of the port table is within 3 ps of release 1.0's. The
whole block's worst shift setup is an internal path, the same as in release
1.0 (``u_ring_node.commit_target[2]`` to ``u_config_sync.curve[59]``), and
we did not look into why it lost 23.9 ps. ``scan_en`` now sets the block's
worst hold in shift mode, 0.1 ps below ``scan_in``. The shift model's hold
arc carries its requirement (``scan_en`` must stay 137.2 ps after the
``clk_pix`` edge at the pin at FF, against 159.4 ps in release 1.0). In the
functional mode the tightest port is ``scan_in``, whose chains start close
to the pins, so the die must not launch scan data ahead of the mean
arrival.

The views' constraints take their reference registers on the same
parasitics. Timed in the router's timer, the views-check sessions of commit
``bc6e6f0`` differ from sign-off by up to 23 ps at the ports (``m_axis_*``
setup at SS is +206.2 ps there, against +229.0 ps), because the two timers
handle the reference register differently (run record *Views on sign-off's
parasitics*). Only sign-off's figures are given here.

The timing model states the port timing against the clock pin, at zero
input slew and with the loads of the constraints (10 fF on ``m_axis_*`` and
5 fF on the other outputs in the functional mode, 5 fF on every output in
shift mode). At an input it gives setup and hold, and at an output the
latest and earliest clock-to-output. A bus shows its worst bit. The model
column is the arc as written, and the layout column is the routed
database's own timing on sign-off's SPEF at the same corner with the 5%
derates. Both come from the view runs of commit ``bc6e6f0`` on the ECO
database, and all rows but the last four are of the functional model:

=====================  ===============  =========  =========  =========  =========
Port                   Arc              SS model   SS layout  FF model   FF layout
=====================  ===============  =========  =========  =========  =========
``s_axis_tdata``       setup            -68.6      -68.6      -72.0      -72.0
\                      hold             186.2      186.2      135.0      135.0
``s_axis_tvalid``      setup            -85.0      -85.0      -77.6      -77.6
\                      hold             170.6      170.6      125.6      125.6
``m_axis_tdata``       latest output    466.9      490.0      264.3      277.5
\                      earliest output  419.6      399.2      245.3      233.1
``m_axis_tvalid``      latest output    450.6      473.1      258.2      271.0
\                      earliest output  425.3      404.5      249.3      236.9
``ring_in_data``       setup            57.0       57.0       21.7       21.7
\                      hold             -5.6       -5.6       10.7       10.7
``ring_in_valid``      setup            59.9       59.9       24.4       24.4
\                      hold             -9.5       -9.5       7.5        7.5
``ring_out_data``      latest output    220.9      231.7      111.3      116.8
\                      earliest output  199.7      189.9      103.7      98.5
``ring_out_valid``     latest output    220.1      230.9      111.0      116.4
\                      earliest output  204.5      194.4      105.3      100.1
``scan_in[6:0]``       setup            -79.5      -79.5      -76.2      -76.2
\                      hold             201.0      201.0      137.7      137.7
``scan_in[7]``         setup            44.2       44.2       13.5       13.5
\                      hold             10.2       10.2       15.8       15.8
``scan_out[6:0]``      latest output    444.5      466.6      258.2      271.0
\                      earliest output  353.9      336.5      212.3      201.7
``scan_out[7]``        latest output    242.2      254.4      121.3      127.2
\                      earliest output  232.7      221.3      116.9      111.0
``scan_en``            setup, clk_pix   1,741.9    1,741.9    769.5      769.5
\                      hold, clk_pix    192.0      192.0      137.2      137.2
\                      setup, clk_ring  1,013.8    1,013.8    478.2      478.2
\                      hold, clk_ring   -457.5     -457.5     -223.3     -223.3
=====================  ===============  =========  =========  =========  =========

The setup and hold arcs equal the layout's within 0.1 ps. The output arcs
are the layout's without the 5% derates, and with them they agree within
0.6 ps, which ``make views-check`` holds to 2 ps. The shift model's other
arcs equal the functional model's within 0.1 ps, except at the outputs,
whose load is 5 fF there.

The large hold figures at the inputs follow from the clock latency. Data at
``s_axis_tdata`` must stay until 186 ps after the ``clk_pix`` edge at the
pin (SS), because the edge reaches the registers about 258 ps later.
A die register that is clocked at the mean port-register arrival and
launches the data meets this with the 0 ps hold budget. The long setup arc
of ``scan_en`` is its buffer tree to every scan multiplexer, which the two
ECO buffers lengthened by 48.7 ps at SS.

Latency
-------

Output pixel ``(x, r)`` leaves exactly 28 cycles after input pixel
``(x, r + 4)``, so each output row trails its input row by four row periods
plus 28 cycles. Flush rows carry the last four rows of a frame out at the
same spacing. The packer can count on this figure in every netlist. In the
ECO's sign-off run the testbench measured 28 cycles, and the gate-level
simulation of the ECO's routed netlist passed all twelve runs.

Register ring and configuration
-------------------------------

Each instance holds a ring byte for 8 ``clk_ring`` cycles, so a packet takes
16 cycles through both instances on the die, plus whatever other nodes the
ring carries. Both instances must take one ``rst_pix_n`` and the same starts
of frame, so that their frame numbers agree. To change a setting on both at
once, firmware reads FRAME from either node, writes the staging registers of
both, and commits each with AT_FRAME set and TARGET two frames ahead. A LATE
flag in either node's STATUS afterwards shows that the two switched in
different frames (*Errai-RMSC specification*, *Frame numbers*).

Release 1.1 adds the write-only register CANCEL at address 0x08. A write to
it withdraws a commit that waits with AT_FRAME for its target frame, so
firmware can take back a commit set up to 128 frames ahead without a ring
reset. The conditions under which the node carries a CANCEL out, and its
outcome when it meets other requests, are given in *Errai-RMSC interface*,
*Register map* and *Outcomes where requests meet*. Two rules of *Errai-RMSC specification*,
*Commit cancel*, concern the die's firmware directly. The pixel-reset rule
(*Pixel reset and CANCEL*) says how ``rst_pix_n`` and a CANCEL may overlap,
and the pair procedure (*Cancel on both instances*) says how firmware
cancels on both instances and repairs a split. ``clk_ring`` must keep to
the limit of *Errai-RMSC specification*, *Clocks* (44 pixel periods) in
every use, bring-up included.

ID reads 0x524D in both releases. A release 1.0 block answers a write to
0x08 with BAD_ACCESS, and a release 1.1 block answers a CANCEL with no
commit pending with REFUSED and changes nothing, so such a write tells the
two apart.

Scan
----

Eight chains are stitched by location after placement. Chains 0 to 6 run
on ``clk_pix`` and chain 7 on ``clk_ring``. The scan flops have only an
inverting output, and the stitching adds inverters on some chains, so each
chain either inverts what it shifts or not, and the tester's patterns must
follow the table. The project's scan shift check in the 1.0 sign-off run
(commit ``8f830f5``) traced the chains of the routed netlist and shifted a
pattern through each. The ECO adds no flip-flop. The ECO's sign-off run
does not include this check, so the figures are release 1.0's:

========  ==========  ============  ============
Chain     Clock       Flip-flops    Output
========  ==========  ============  ============
0         clk_pix     519           inverted
1 to 6    clk_pix     518 each      not inverted
7         clk_ring    240           not inverted
========  ==========  ============  ============

Every chain passed, with no mismatch and no unknown bit, and all 3,867 scan
flip-flops are in a chain. In shift mode both clocks run at 100 MHz, so a
full load of the longest chain takes 519 cycles (5.19 us).

What the die must keep
----------------------

The block is signed off as one piece, and its figures hold only while the
die leaves the following alone:

- The netlist, placement and routing inside the outline. The die's timing
  repair must treat the block as a fixed macro and must not resize, buffer
  or move anything inside it.
- The pins and straps where the LEF puts them, and the orientation. The
  block is placed as drawn (R0), so that the pixel input faces west and
  ``clk_pix`` enters at the southwest corner beside the clock generator.
- The clock balance. The die's registers on the block's ports are clocked
  at the mean arrival in the clock table, which the port budgets and their
  0 ps hold bound count from.
- The drivers and loads that sign-off assumed: at least a
  ``BUFx2_ASAP7_75t_R`` on each input, and at most 10 fF on each
  ``m_axis_*`` output and 5 fF on every other output.
- ``scan_en`` low in every functional cycle, and ``ring_node_id`` stable
  while ``rst_ring_n`` is high.
- Its own grid within its share of the drop budget, from the supply table.

The 1.2 GHz grade
-----------------

Release 1.2 adds a second speed grade, which runs ``clk_pix`` at 1.2 GHz
(833 ps). It has the function of release 1.1, CANCEL included, and is laid
out afresh from the patched RTL by the same flow with ``GRADE=1200``, whose
repairs may also take SLVT cells. It takes the place of the 1.0625 GHz
grade on the die without a change to the die's floorplan. Its pin stage
copies every pin of the 1.0625 GHz layout, so the outline, ports, pins and
pin order are release 1.1's, and sign-off's frozen check of the grade holds
them.

The figures come from the release 1.2 run, ``make signoff
SIGNOFF_OPTIONS=--release`` on commit ``7d29780`` with eight threads. It
built both layouts from the sources, ran the sign-off command on each
grade's configuration and the project's own checks on each layout, and all
21 steps passed. The grade's sign-off ended in SIGNOFF PASS, with 30 checks
passed and four not applicable (antenna, rebuilt, levels and faults).
``make views`` and ``make views-check`` then ran in the same checkout with
and without ``GRADE=1200``, on four threads, and read both databases and
the parasitics that the run's sign-off extracted from them. Release 1.1's
worst slack, power, drop and view figures in that run equal the ones quoted
in the sections above.

=============================  ================================  ==================================
Item                           1.0625 GHz (release 1.1)          1.2 GHz
=============================  ================================  ==================================
``clk_pix`` period             941 ps                            833 ps
Database                       ``build/flow/7_eco``              ``build/grade_1200/flow/6_final``
Views                          ``build/views/``                  ``build/grade_1200/views/``
Cell flavours                  LVT and RVT                       LVT, RVT and SLVT (24.3% of the
                                                                 logic cells)
Placed cells                   22,713                            23,887
Register clones                24 registers, 170 clones          22 registers, 161 clones
Hold buffers                   677                               1,634
Worst setup at SS, sign-off    +67.2 ps (func), +303.8 (shift)   +54.1 ps (func), +219.2 (shift)
Worst hold at FF, sign-off     +8.3 ps (func), +8.2 (shift)      +13.1 ps in both modes
Stage slack at SS              +56.7 ps (estimator s2), spread   +52.0 ps (blend s1), spread
                               141.9 ps                          108.7 ps
``clk_pix`` tree at SS         290.4 ps insertion, 66.3 ps skew  295.5 ps insertion, 65.4 ps skew
Power, TT workload             49.4 mW (1.0 mW leakage)          55.6 mW (1.1 mW leakage)
Static drop, VDD and VSS       1.90% and 2.26%                   2.23% and 2.22%
=============================  ================================  ==================================

The SLVT cells are 5,793 of the grade's 23,887 logic cells, under the
specification's 32%. They cost hold at FF, where the grade needs 1,634
hold buffers against 677, 36 of them in front of SRAM inputs (worst SRAM
input hold +24.3 ps). The workload power rises 12.5% for a clock 13%
faster. The project's clock check holds the grade's ``clk_pix`` port
registers to 41.7 ps from their mean arrival (5% of 833 ps), and the
farthest lies 8.4 ps off at SS.

The views keep their file names in both grades, and the Liberty libraries
keep theirs too (``rmsc_func_slow`` and so on, each with the one cell
``rmsc``). A die therefore chooses its grade by the folder it reads, and
must never load both. The grade's netlist uses SLVT cells, so any tool that
reads it needs the kit's SLVT libraries beside the LVT and RVT ones. The
grade's abstract also obstructs the SLVT implant layers, which is the only
difference in its obstructions.

The grade's abstract is a drop-in for release 1.1's. ``make views-check
GRADE=1200`` found the same size, 273.402 x 210.33 um, and the same 85 pins
with the same direction and use, and all 108 pin shapes on release 1.1's
layers at release 1.1's places. The two LEF files differ only in the two
SLVT obstructions.

The scan chains are stitched by location in each layout, so the grade's
chains differ from release 1.1's and the tester needs the grade's own
patterns. The grade has nine clones fewer, so its chains hold 3,858 scan
flip-flops. The project's scan shift check in the release 1.2 run traced
the chains of the grade's routed netlist and shifted a pattern through each
with no mismatch and no unknown bit:

========  ==========  ============  ============
Chain     Clock       Flip-flops    Output
========  ==========  ============  ============
0 to 5    clk_pix     517 each      inverted
6         clk_pix     516           not inverted
7         clk_ring    240           not inverted
========  ==========  ============  ============

The clocks as the views and sign-off see them:

==========================================  ===========  ===========  ===========  ===========
Figure (ps, fF)                             clk_pix SS   clk_pix FF   clk_ring SS  clk_ring FF
==========================================  ===========  ===========  ===========  ===========
Mean arrival, sign-off, 1.0625 GHz          272.4        171.4        81.5         46.3
Mean arrival, sign-off, 1.2 GHz             268.4        169.4        80.6         46.0
Mean arrival, views, 1.0625 GHz             257.6        164.7        63.5         38.7
Mean arrival, views, 1.2 GHz                253.7        162.6        64.1         39.0
Least period of the model, 1.0625 GHz       873.9        487.0        1,594.3      791.9
Least period of the model, 1.2 GHz          778.9        444.6        1,737.1      861.9
Clock pin capacitance, 1.0625 GHz           2.49         2.87         3.02         3.25
Clock pin capacitance, 1.2 GHz              2.49         2.87         2.74         2.97
==========================================  ===========  ===========  ===========  ===========

``clk_pix`` reaches the grade's registers 2.0 to 4.0 ps earlier than
release 1.1's, and ``clk_ring`` within 1 ps of them. A die balanced for
release 1.1 is therefore within 4 ps of the grade's balance, but a die timed
on the grade should still be balanced to the grade's own figures. The
model's least period of ``clk_pix`` at SS leaves 54.1 ps of the 833 ps
period, the same as the setup slack at sign-off.

The functional model's port arcs as written, worst bit of each bus, with
``scan_en`` from the shift model:

=====================  ===============  ==========  ==========  ==========  ==========
Port                   Arc              SS, 941     SS, 833     FF, 941     FF, 833
=====================  ===============  ==========  ==========  ==========  ==========
``s_axis_tdata``       setup            -68.6       -64.8       -72.0       -69.3
\                      hold             186.2       183.6       135.0       132.5
``s_axis_tvalid``      setup            -85.0       -81.0       -77.6       -76.2
\                      hold             170.6       166.2       125.6       124.5
``m_axis_tdata``       latest output    466.9       434.9       264.3       254.0
\                      earliest output  419.6       386.6       245.3       234.8
``m_axis_tvalid``      latest output    450.6       403.5       258.2       241.8
\                      earliest output  425.3       385.7       249.3       233.5
``ring_in_data``       setup            57.0        69.3        21.7        26.6
\                      hold             -5.6        -17.0       10.7        4.8
``ring_in_valid``      setup            59.9        71.1        24.4        28.7
\                      hold             -9.5        -19.6       7.5         3.2
``ring_out_data``      latest output    220.9       221.5       111.3       111.2
\                      earliest output  199.7       200.6       103.7       104.0
``ring_out_valid``     latest output    220.1       220.7       111.0       111.1
\                      earliest output  204.5       205.3       105.3       105.5
``scan_in[6:0]``       setup            -79.5       -64.0       -76.2       -70.0
\                      hold             201.0       188.9       137.7       131.4
``scan_in[7]``         setup            44.2        74.9        13.5        27.6
\                      hold             10.2        -18.8       15.8        3.0
``scan_out[6:0]``      latest output    444.5       424.7       258.2       247.7
\                      earliest output  353.9       375.8       212.3       224.2
``scan_out[7]``        latest output    242.2       253.9       121.3       127.1
\                      earliest output  232.7       243.7       116.9       122.1
``scan_en``            setup, clk_pix   1,741.9     1,011.3     769.5       441.2
\                      hold, clk_pix    192.0       154.5       137.2       118.5
\                      setup, clk_ring  1,013.8     659.6       478.2       322.9
\                      hold, clk_ring   -457.5      -183.9      -223.3      -88.8
=====================  ===============  ==========  ==========  ==========  ==========

In both grades every arc agreed with its routed database within 2 ps (66
arcs in the functional mode, 68 in shift mode). Compared bit for bit with
release 1.1, no input of the functional model must be held more than 4.5 ps
longer (``s_axis_tlast`` at SS), and the ring outputs switch within 5.1 ps
of release 1.1's. The hold arc of ``scan_en`` on ``clk_ring`` rises by
273.6 ps at SS but stays negative. The pixel outputs switch earlier, their
earliest output by up to 50.8 ps at SS and 19.1 ps at FF
(``m_axis_tdata[6]``), so a die that takes the grade must check hold at the
registers that capture them on the grade's own model.

Reading the views back
----------------------

``make views-check`` reads every view back, each in a fresh session, and
fails on any fault. The abstract and the timing model of each mode and
corner are linked under an empty top that only instantiates ``rmsc``
(``tests/cases/rmsc_empty_top.v``). The outline must equal the floorplan's,
the LEF must have ``VDD`` and ``VSS`` and the model's pins, pin for pin, and
every port arc and least period of the model must agree within 2 ps with
the routed database timed on sign-off's SPEF at that corner in that mode.
The SPEF views must equal sign-off's files. The netlist is linked against
each corner's libraries with its SPEF and each mode's SDC. Every driver
with a load must have parasitics, every object that the SDC names must
exist, and check_setup must find nothing but the six ignored input bits.
The GDS must equal the database's, the stage-slack table must end in PASS,
and the clone list must match the database's DEF.

On commit ``bc6e6f0`` the check read the views of the ECO database. All
twelve sessions and the clone list passed, the stage-slack table of
``7_eco`` ends in PASS, and the GDS and both SPEF views are byte for byte
those of the ECO layout and its sign-off run. The abstract sessions
compared 66 port arcs in the functional mode and 68 in shift mode, and the
clone list holds 24 cloned registers with 170 clones.

The check was seen to fail on the 1.0 database (commit ``b5ff1d9``), on a
damaged set of views whose functional models and FF parasitics were the
first release 1.0 ones, written from the router's own extraction. Three of
its steps failed, with these lines among others:

.. code-block:: text

   FAIL  SPEF at FF differs from sign-off's
   problem: m_axis_tlast late on clk_pix 473.1 ps in the model, 481.7 ps in the layout
   problem: s_axis_tvalid late on clk_pix -78.9 ps in the model, -84.9 ps in the layout

An earlier damaged set (a LEF without ``ring_in_sop``, a fast model written
with both corners loaded, and a functional SDC that named
``ring_out_vaild``) failed the 1.0 form of the check in four sessions.

Both grades' SDC views must carry their own pixel period on ``clk_pix`` and
on every crossing and reset bound. With ``GRADE=1200`` the check reads
``build/grade_1200/views/`` and also holds the grade's abstract to release
1.1's, which ``make views`` writes into ``build/views/``: the same size, and
the same pins with the same direction, use, layers and shapes. Obstructions
may differ. A scratch copy of the grade's views with one pin of release
1.1's abstract moved by 0.864 um and the functional SDC at 941 ps failed
both items (run record *Views on sign-off's parasitics*, section *The 1.2
GHz grade*).

The check does not judge the GDS beyond its identity with the ECO
layout's, which sign-off's DRC and LVS read, and it does not time the views
at the die. The timing models have no power data.

Release 1.3
-----------

Release 1.3 prepares both speed grades for a fix that changes metal masks
only. It adds 28 clusters of spare cells and a read-only REVISION register
at ring address 0x09, as an all-layer ECO on each grade's released routed
database (stage ``8_spare``): release 1.1's ``7_eco`` for the 1.0625 GHz
grade and the 1.2 GHz grade's ``6_final``. The function is release 1.2's
with REVISION added. No start cell moves or goes, and the ports, pins, pin
order, outline and clock tree stay as released, which sign-off's frozen
check holds. A die that takes release 1.1 or the 1.2 GHz grade therefore
takes release 1.3 of the same grade without a change to its floorplan. The
design is described in *Errai-RMSC specification*, *ECO readiness*, and the
runs in the run record *Release 1.3 stage and metal-only rehearsal*.

The figures of release 1.3 come from the release 1.3 run of commit
``b5b30d9`` (``make signoff SIGNOFF_OPTIONS=--release`` on a clean clone,
run record *Release 1.3 run*). Both configurations, ``rmsc_spare`` and
``rmsc_1200_spare``, ended in SIGNOFF PASS with the release bars, with 30
checks passed and four not applicable (antenna, rebuilt, levels and
faults). For the die the block is the released one with about
690 cells more:

=========================================  ======================  ======================
Figure                                     1.0625 GHz              1.2 GHz
=========================================  ======================  ======================
Start cells moved, removed or resized      0                       0
Cells added (frozen check)                 694                     690
Placed cells                               23,407                  24,577
Nets rerouted (frozen check)               550                     568
Worst setup at SS, func and shift (ps)     +67.2, +281.1           +54.0, +204.3
Worst hold at FF, func and shift (ps)      +8.2, +8.1              +13.1, +13.1
``m_axis_*`` output setup at SS (ps)       +228.5                  +150.7
``clk_pix`` mean arrival at SS (ps)        272.4                   268.4
Power, TT workload (mW)                    49.4                    55.6
Static IR drop, VDD and VSS                1.90%, 2.26%            2.23%, 2.22%
=========================================  ======================  ======================

The clock arrival, power and drop are those of releases 1.1 and 1.2, so
the clock and supply tables above hold for release 1.3 as well. The worst
shift setup is 22.7 ps and 14.9 ps lower than released, on the internal
path from ``u_ring_node.commit_target[2]`` that the REVISION read logic now
also loads, and it stays far above zero. The views of release 1.3 and the
project's own checks of ``make signoff`` (clock tree, scan shift, stage
slack) have not yet been run on these databases, so the figures of the
timing model, the scan chains and the clock tree in the sections before
this one are still the released ones.

REVISION
^^^^^^^^

REVISION tells firmware which masks a block was made with. Bits [7:4]
(BASE) count base-layer revisions and bits [3:0] (METAL) the metal-only
revisions on that base. The other bits read 0, and the register map is in
*Errai-RMSC interface*. A read of 0x09 gives:

==========================================  ==========  ======================================
Block                                       Result      Data
==========================================  ==========  ======================================
Release 1.1 or 1.2, either grade            BAD_ACCESS  Bytes 2 and 3 pass unchanged
Release 1.3, either grade                   OK          0x0010 (BASE 1, METAL 0)
Release 1.6 on release 1.3, either grade    OK          0x0011 (BASE 1, METAL 1)
==========================================  ==========  ======================================

The rehearsal described below also reads 0x0011, but it is not a release
and no block carries it. Base 2 and the derivative read their own values
(*Release 1.4*, *Tall-outline derivative* and *Release 1.6*). ID still reads 0x524D, so firmware tells a release 1.3
block from an older one by the result of a read at 0x09. REVISION is the
same in both grades. A write to REVISION is BAD_ACCESS. A read is never
refused, so it also works while a commit is pending and while the pixel
domain is in reset.

Each bit comes from its own pair of tie cells placed side by side,
``u_ring_node.g_revision[k].u_bit.u_high`` (TIEHIx1) and ``.u_low``
(TIELOx1). The bit's wire leaves one of the two. A metal-only fix that
raises METAL moves the wire of each changed bit to the other cell of its
pair, so any value can be set without a new cell.

Spare cells
^^^^^^^^^^^

Every cluster holds the same 15 cells:

=====================================  ======  ==========  =======
Cell                                   Count   1.0625 GHz  1.2 GHz
=====================================  ======  ==========  =======
INVx2, BUFx2                           2 each  LVT         SLVT
NAND2x1, NOR2x1, AND2x2, OR2x2         1 each  LVT         SLVT
AOI22x1, OAI22x1, XOR2x1               1 each  LVT         SLVT
SDFHx1                                 2       LVT         LVT
TIELOx1, TIEHIx1                       1 each  RVT         RVT
=====================================  ======  ==========  =======

The clusters are spread over the logic so that every placed logic cell has
a spare of each kind within 60 um (Manhattan, centre to centre):

==============================  ==========  ====================================================
Region                          Clusters    Centres (um)
==============================  ==========  ====================================================
Band under the SRAMs, lower     c00 to c07  y = 11, x = 18 to 255 at a 34.2 um pitch
Band under the SRAMs, upper     c08 to c15  y = 32, the same x
Channels of the raw bank        c16 to c19  x = 31 and 92, y = 84 and 167
Middle gap                      c20 to c23  x = 136.5, y = 63 to 188 at a 41.7 um pitch
Channels of the chroma bank     c24 to c27  x = 181 and 242, y = 84 and 167
==============================  ==========  ====================================================

Every input of a spare is tied to its cluster's TIELO or TIEHI and every
output is open. The spare flip-flops have their clock, data, scan input and
scan enable tied low, so they take no clock power, are no sinks of the
clock tree and are in no scan chain. The chains and their lengths are
unchanged from the grade's released layout. Spares and REVISION tie cells
carry ``dont_touch``, and the die's tools must leave them alone like every
other cell of the block.

``make views`` on release 1.3 writes the list of spares beside the other
views, as ``spare_list.csv``, with one row for each of the 420 spares:

========  ==============================================  ======================
Column    Contents                                        Example
========  ==============================================  ======================
instance  Instance name in the DEF and netlist            ``spare_c00_inverter_0``
master    Cell                                            ``INVx2_ASAP7_75t_L``
kind      inverter, buffer, nand2, nor2, and2, or2,       ``inverter``
          aoi22, oai22, xor2, flip_flop, tie_low or
          tie_high
cluster   c00 to c27                                      ``c00``
x_um      Lower left corner in the block, um              ``18.144``
y_um                                                      ``11.610``
========  ==============================================  ======================

The example is the first row of the 1.0625 GHz grade's list from the
release 1.3 run of commit ``b5b30d9``. The views of release 1.3 take their
parasitics from the sign-off runs of that release run.

A metal-only fix
^^^^^^^^^^^^^^^^

Once the base layers are made, a fix that fits in the spares near the logic
it changes can be made in metal and vias alone. It is run in the same way in
either grade:

1. The change is written as patches to release 1.3's RTL, model and
   testbench, with METAL raised by one, and kept in a folder of its own with
   a design list for each grade, as ``rehearsal/`` is.
2. ``make metal``, and ``make metal GRADE=1200`` for the 1.2 GHz grade,
   synthesizes the patched copy and proves it against release 1.3's
   synthesis to find the changed registers and ports. The changed cone is
   synthesized again from the grade's spare types alone, and each gate
   takes the nearest free spare of its master. A new register takes a spare
   flip-flop, clocked from the clock net of the nearest register that shares
   its clock in the new netlist, so that it sits on a leaf of the same clock
   and the same clock gate. A changed output keeps its port buffer, whose
   input moves to the cone. Each changed REVISION bit moves from one tie
   cell of its pair to the other. Only the touched nets are routed again,
   and the stage fails if it would add a cell.
3. The stage report (``9_metal_summary``) lists each spare taken with its
   distance from where the gate wanted to be, the clock net chosen, and the
   worst setup and hold through the used spares. Its list of used spares
   (``used_spares.txt``) goes to the checks.
4. Sign-off runs on a configuration like ``signoff/rmsc_metal.toml``, whose
   frozen check keeps ``base_layers``, ports, pins, pin order and outline
   against ``8_spare`` and whose goals allow no cell added or moved.
   ``make rehearsal`` runs it for both grades with the project's checks,
   among them ``spare-check`` with the used list, ``revision-pairs`` with
   the new value and ``layer-changes``, which lists the wires and vias
   drawn or taken away on each layer and fails on any cell change.
5. The masks to remake are the metal and via layers that ``layer-changes``
   lists.

The stage stops when the change needs a master that no free spare provides,
when a new register shares its clock with no placed register, or when the
router leaves a violation. It runs no repair, because a metal-only change
cannot add or resize a cell, so a path through the spares that misses
timing can be mended only by other spares or by a base-layer revision. The stage starts from ``8_spare``, so a second
metal revision on top of a first is not yet covered by ``make metal``.
Metal revision 1 (*Release 1.6*) needed no synthesized cone and has a
stage of its own.

Rehearsal
^^^^^^^^^

Release 1.3 rehearses such a fix in both grades. The change raises METAL
to 1 and puts a frame parity on ``m_axis_tdata[10]``, a register that the
first pixel of each frame toggles, ANDed with TVALID so that idle TDATA
stays zero. It needs a new flip-flop on the pixel clock tree, gates of four
or five kinds and an output with the 470 ps budget. In the rehearsal run of
commit ``0e7cac7`` (``make rehearsal`` on a clean clone) it passed in both
grades:

=========================================  ======================  ======================
Rehearsal figure                           1.0625 GHz              1.2 GHz
=========================================  ======================  ======================
Spares used                                8 gates and 1 SDFHx1    8 gates and 1 SDFHx1
Clusters used                              c11 to c14              c12 to c14
Farthest gate from its wanted place        30.9 um                 31.1 um
Register whose clock net it takes          8.4 um away             9.2 um away
REVISION bits changed                      1 (bit 0)               1 (bit 0)
Cells added, cells moved                   0, 0                    0, 0
Setup through the spares at SS             +194.4 ps               +104.1 ps
Hold through the spares at FF              +56.3 ps                +28.0 ps
Block setup WNS at SS, stage               +56.5 ps                +51.9 ps
Block hold WNS at FF, stage                +9.7 ps                 +10.9 ps
Nets with changed wires or vias            29                      28
Layers changed                             M1 to M7, V12 to V67    M1 to M7, V12 to V67
=========================================  ======================  ======================

The sign-off of the rehearsal's configurations and the rest of ``make
rehearsal`` had not run on these databases when this part was written.

The rehearsal has limits that a real fix shares. The used spare flip-flop
stays out of the scan chains, so the tester loses that register's coverage
until the next base-layer revision. The change fitted in four neighbouring
clusters. A change that needs more of one kind than the clusters nearby
hold takes farther spares. Each spare gate put between a driver and its
load costs two wires and its own delay, about 127 to 200 ps at SS at the
60 um reach bound in the specification's estimates (*Errai-RMSC
specification*, *ECO readiness*). A fix on an arithmetic stage needs slack
of that order on the path that it joins, which the 1.2 GHz grade's worst
stage, with 52.0 ps, does not have.

Release 1.4
-----------

Release 1.4 is the second base layer of the 1.2 GHz grade (base 2). It has
release 1.3's function and REVISION reads 0x0020 (BASE 2, METAL 0). The
grade is laid out again by its flow, with the power and area recovery
described in *Errai-RMSC specification*, *Power and area recovery*, and the
trials in the run record *Base 2 of the 1.2 GHz grade*. The 1.0625 GHz
grade stays at release 1.3. A die takes base 2 in place of release 1.3 of
the grade without a change to its floorplan: sign-off's frozen check holds
the ports, pins, pin order and outline to release 1.3's routed grade, the
project's ``sram-places`` holds the eight SRAMs to their places and
orientations, and ``views-check`` holds the LEF to release 1.3's size, pins
and pin shapes.

The figures below come from the sign-off run that recorded base 2's
figures (``signoff run signoff/rmsc_1200_base2.toml --record``, SIGNOFF
PASS with 29 checks, on the layout of commit ``129d724``, trial 14 of the
run record *Base 2 of the 1.2 GHz grade*), which the release 1.4 run of
commit ``49d30f2`` built again byte for byte and signed off with the
release bars (run record *Release 1.4 run*):

=========================================  ======================  ======================
Figure                                     Release 1.3, 1.2 GHz    Release 1.4 (base 2)
=========================================  ======================  ======================
REVISION at 0x09                           0x0010                  0x0020
Placed cells                               24,577                  23,457
Standard-cell area (um2)                   3,588.2                 3,474.2
Power, TT workload (mW)                    55.56                   54.14
Clock tree power (mW)                      3.49                    2.82
Worst setup at SS, func and shift (ps)     +54.0, +204.3           +49.4, +93.0
Worst hold at FF, func and shift (ps)      +13.1, +13.1            +9.8, +9.8
``clk_pix`` mean arrival at SS (ps)        268.4                   281.9
``clk_ring`` mean arrival at SS (ps)       80.9                    84.5
Clock skew, port registers' skew (ps)      21.7, 12.0              22.5, 12.9
Static IR drop, worst of VDD and VSS       2.23%                   2.31%
Spare clusters                             28, uniform grid        28, by logic density
=========================================  ======================  ======================

What a die sees as different:

- REVISION. Firmware tells base 2 from release 1.3 of the grade by a read
  of 0x09. ID and every other register are unchanged.
- Clock latency. The pixel clock reaches the registers 13.5 ps later and
  the ring clock 3.6 ps later at SS. Port budgets count from the mean
  arrival at the port registers, so the block's own port timing is held
  as before, but a die that balances its clock to the block's insertion
  delay takes it from base 2's Liberty views rather than release 1.3's.
- Timing views. The Liberty arcs of every port change with the new
  layout. A die must use base 2's views.
- Power and drop. The block draws 1.42 mW less on the workload, and the
  drop stays under the 3% limit.
- Views. ``make GRADE=1200 BASE=2 views views-check`` passed its 22 steps
  on the recorded run's parasitics, and ``scripts/lef_dropin.py`` found
  base 2's LEF equal to release 1.3's of the grade in size, 85 pins and
  108 pin shapes.
- Spares. The 28 clusters stand where the logic is dense, in the band,
  the middle gap and the channels, and ``spare_list.csv`` lists their
  places. A metal-only fix on base 2 takes its spares from that list, not
  from release 1.3's. The mix, the tie scheme and the 60 um reach bound
  are unchanged.
- Scan. The eight chains keep their ports, and their lengths follow the
  new placement (519 or 518 flip-flops on each ``clk_pix`` chain and 240
  on the ``clk_ring`` chain). The spare flip-flops are in no chain.

Tall-outline derivative
-----------------------

Release 1.5 adds ``rmsc_tall``, the block for a die slot 1.3 times as tall
as wide. It has release 1.3's function at 1.0625 GHz, the same ports and
SRAMs, and each port on the same edge, in the same order along it. The
block's views, Liberty, SPEF, SDC, netlist, stage-slack table, clone list
and spare list are its own (``make OUTLINE=tall views``), so a die takes the
derivative's views and not release 1.3's. The design is described in
*Errai-RMSC specification*, *Tall-outline derivative*.

The die is 210.330 x 273.510 um (57,527.4 um2, 1:1.3004), and the core
starts 1.08 um inside it on every side. The eight SRAMs stand in one row
flush with the north edge, which carries no pins, and the logic fills a
band 104.7 um tall along the south edge and the 14.33 um gap between the
two banks:

===================  ===========  ==========  ==========
SRAM (``g_sram``)    Orientation  x (um)      y (um)
===================  ===========  ==========  ==========
raw 0                MY           1.080       105.792
raw 1                R0           29.210      105.792
raw 2                MY           49.540      105.792
raw 3                R0           77.670      105.792
chroma 0             MY           112.330     105.792
chroma 1             R0           140.460     105.792
chroma 2             MY           160.790     105.792
chroma 3             R0           188.920     105.792
===================  ===========  ==========  ==========

The pins keep release 1.3's layers and shapes. The south and west pins keep
their places measured from the southwest corner, and the east pins keep
their heights on the new east edge:

================  ======================================  =====  ======================================
Edge              Ports                                   Layer  Position (um)
================  ======================================  =====  ======================================
West              ``s_axis_*`` (19)                       M4     y = 2.0 to 40.6, as in release 1.3
East              ``m_axis_*`` (19)                       M4     x = 210.330, y = 28.9 to 39.8
South             ``clk_pix``                             M5     x = 1.98
South             ``ring_*`` (24), ``clk_ring``,          M5     x = 4.0 to 136.6, as in release 1.3
                  ``rst_*``, ``scan_*`` (17)
================  ======================================  =====  ======================================

The supply pins are 9 ``VDD`` and 10 ``VSS`` straps on M9, 1.6 um wide,
271.4 um long and 21.6 um apart. Each ``VDD`` strap carries about 7.8 mA on
the workload, 1.3 times the wide part's 6 mA over a length 1.3 times as
long, so the die's grid must land on the straps at least as densely along
their length as it does for the wide part, or the share of the drop that
the die keeps shrinks.

The figures below come from the sign-off run that recorded the derivative's
figures (``signoff run signoff/rmsc_tall.toml --record``, SIGNOFF PASS with
29 checks, on the layout of commit ``b4ec384``) and the project's checks on
that layout. Release 1.3's come from the release 1.3 run and from sign-off's
power, slack and clock checks on its layout at commit ``15b3183``:

=========================================  ======================  ======================
Figure                                     Release 1.3             Release 1.5 (tall)
=========================================  ======================  ======================
Die (um)                                   273.402 x 210.330       210.330 x 273.510
REVISION at 0x09                           0x0010                  0x0110
Placed cells                               23,407                  23,174
Standard-cell area (um2)                   3,474.4                 3,409.2
Power, TT workload (mW)                    49.40                   48.53
Worst setup at SS, func and shift (ps)     +67.2, +281.1           +50.2, +160.5
Worst hold at FF, func and shift (ps)      +8.1, +8.1              +7.6, +7.6
``clk_pix`` mean arrival at SS (ps)        272.4                   270.1
``clk_ring`` mean arrival at SS (ps)       82.1                    111.2
Clock skew, port registers' skew (ps)      16.8, 8.4               18.2, 9.8
Static IR drop, VDD and VSS                1.90%, 2.26%            1.58%, 1.48%
Flip-flops on each ``clk_pix`` chain       518 or 519              517
=========================================  ======================  ======================

The sign-off clock figures count from the clock port with sign-off's
driving cell on it, as in *Clocks*. What a die sees as different:

- Outline and pins. The block is turned on its side. The die takes the
  pins in the same order on the same edges, and the south and west pins at
  the same places from the southwest corner, but its floorplan around the
  block changes with the outline.
- REVISION. Firmware tells the derivative from the wide parts by PART in
  [11:8] of a read of 0x09. ID and every other register are unchanged.
- Clock latency. ``clk_pix`` reaches the registers 2.3 ps earlier at SS,
  and ``clk_ring`` 29.1 ps later. The port budgets count from the mean arrival
  at the port registers, so the block's own port timing is held as before,
  but a die that balances its clocks to the block's insertion delay takes
  it from the derivative's Liberty views.
- Power and drop. The block draws 0.87 mW less on the workload. Its own
  drop is 1.58% on ``VDD`` and 1.48% on ``VSS``, so the die keeps 1.42%
  and 1.52% of the 3%, as estimates on the SRAM's typical view.
- Views. ``make OUTLINE=tall views views-check`` passed all its steps on
  the recorded run's parasitics, and the LEF gives the block's size as
  210.33 by 273.51 um with its 85 pins.
- Spares. The 28 clusters stand by the derivative's own logic density, 19
  in the band, 4 in the middle gap and 5 in the channels, and
  ``spare_list.csv`` of the derivative's views lists their places. The mix,
  the tie scheme and the 60 um reach bound are those of *Release 1.3*.

Release 1.6
-----------

Release 1.6 is metal revision 1 of every delivered layout. STATUS now keeps
to *Errai-RMSC specification*, *Configuration*, when a LAST, GAP, DROP or
SOF event falls in the cycle before a start of frame that applies a commit:
the start's clear removes it, where it used to survive. An event in the
start's own cycle still sets its flag, and FRAME_END behaves as before. The
ports, the register map, L and every other behaviour are unchanged. The
change is made in metal and vias alone (*Errai-RMSC specification*, *Metal
revision 1*), so each part keeps its base layers:

=======================  ==============================  ===================================  ========
Part                     Layout                          Sign-off configuration               REVISION
=======================  ==============================  ===================================  ========
Release 1.3, 1.0625 GHz  ``build/flow/9_m1``             ``signoff/rmsc_spare_m1.toml``       0x0011
Release 1.3, 1.2 GHz     ``build/grade_1200/flow/9_m1``  ``signoff/rmsc_1200_spare_m1.toml``  0x0011
Base 2, 1.2 GHz          ``build/base2/flow/9_m1``       ``signoff/rmsc_1200_base2_m1.toml``  0x0021
Tall-outline derivative  ``build/tall/flow/9_m1``        ``signoff/rmsc_tall_m1.toml``        0x0111
=======================  ==============================  ===================================  ========

The figures below come from the sign-off runs that recorded metal revision
1 (``signoff run signoff/NAME.toml --record`` on the layouts of commit
``55a4af6``, each SIGNOFF PASS with 29 checks):

=========================================  ===========  ===========  ===========  ===========
Figure                                     1.3, 1.0625  1.3, 1.2     Base 2       Derivative
=========================================  ===========  ===========  ===========  ===========
Setup at SS, func and shift (ps)           +67.2,       +54.0,       +49.4,       +50.2,
                                           +281.1       +204.3       +93.0        +160.5
Hold at FF, both modes (ps)                +8.1         +13.1        +9.8         +7.6
Power, TT workload (mW)                    49.40        55.56        54.14        48.53
Static IR drop, worst rail                 2.26%        2.23%        2.31%        1.58%
Nets with changed wires or vias            10           10           12           10
=========================================  ===========  ===========  ===========  ===========

What a die sees as different:

- REVISION. METAL reads 1 on every part. Firmware that needs to know how
  STATUS treats the cycle before an applying start reads METAL.
- Masks. Only M1 to M5 and the vias V12 to V45 change. Sign-off's frozen
  check found the base layers (every cell, its master and its place, fill
  included) equal to the delivered database's, with no cell added or moved.
- Timing and power. Setup, hold and power equal the delivered layouts'
  records to 0.1 ps and 0.01 mW. The changed flag paths keep 77.9 ps of
  setup or more at SS in the stage's own timing.
- Views. ``make m1-views``, with the part's GRADE, BASE or OUTLINE, writes
  each part's views from its metal revision 1 database and the recorded
  run's parasitics, and reads them back. The pins and the outline are the
  delivered part's (sign-off's frozen check), and so is the LEF's
  abstract of them.
- Spares. Base 2's change takes ``spare_c02_inverter_0``, which the
  views' ``spare_list.csv`` still lists by its place but which is no longer
  free. Every other spare of every part is free.
- Scan. The chains and their lengths are unchanged. The four event
  registers of the input unit still shift in their chains, although no
  function reads them now.
