Errai-RMSC integration notes
============================

``rmsc`` is a flat hard block for the logic die of the stacked sensor. Two
instances sit on the die, each taking a 4,096-column segment of every row.
This page gives what the die's integrators need beyond the interface
document (*Errai-RMSC interface*) to place, supply, clock and time the
routed block.

The figures come from two runs, and each table names its own. The sign-off
figures come from the whole sign-off run of commit ``8f830f5`` (``make
signoff SIGNOFF_OPTIONS=--release``, eight threads), which ended in
SIGNOFF PASS and passed all ten of the project's own checks. The view
figures come from ``make views`` and ``make views-check`` on commit
``c7f536d`` with four threads, which read the routed database of that
sign-off run. The release run of commit ``ab36313`` (release 1.0) rebuilt
the same final DEF byte for byte, and its ``make views views-check`` wrote
the same LEF, Liberty, netlist and constraints and the same read-back
reports, so every figure here holds for the release.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/views/``:

=====================  ============================================  ==========================================
View                   File                                          Contents
=====================  ============================================  ==========================================
Layout                 ``rmsc.gds``                                  The final layout, SRAM cells empty
Abstract               ``rmsc.lef``                                  Outline, pins, supply straps, obstructions
Liberty, SS            ``rmsc_slow.lib``                             0.63 V, 100 C
Liberty, FF            ``rmsc_fast.lib``                             Fast corner
Parasitics             ``rmsc_slow.spef``, ``rmsc_fast.spef``        Extracted wires of the final layout
Netlist                ``rmsc.v``                                    Without taps, fillers and decaps
Constraints            ``rmsc_func.sdc``, ``rmsc_shift.sdc``         Functional and scan shift mode
Stage slack            ``stage_slack.txt``                           Setup slack of each pipeline stage at SS
Register clones        ``clone_list.csv``                            Source, clone and fanout of each copy
=====================  ============================================  ==========================================

Each timing model is written in a session that loads only its own corner's
libraries, because a model written with both corners loaded mixes them.
Written that way, the fast model gave ``clk_pix`` a least period of 884 ps,
the slow corner's, for 490 ps. The kit has one set of extraction rules, so
the two SPEF files hold the same parasitics. In the view runs, make wrote
the GDS again from the final DEF, and it differs from the sign-off run's
only in the dates of its records.

Every view is written without an input driving cell. Sign-off timed the
block with a ``BUFx2_ASAP7_75t_R`` driving each input, and a model written
with that cell would count it into every arc. The die's own drivers take its
place, and they should be no weaker.

One model per corner serves both modes. It holds the scan ports' arcs
(chains 0 to 6 on ``clk_pix``, chain 7 on ``clk_ring``) beside the
functional ones. ``scan_en`` has no arc, because both modes hold it constant.
The ignored input bits ``s_axis_tdata[15:10]`` and the constant output bits
``m_axis_tdata[15:10]`` have none either. The resets have a setup arc only,
since the block bounds the path from each reset pin to its synchronizer to
one pixel period and checks no hold there.

Note that the model's setup and hold arcs already include the block's 5%
derates, while its clock-to-output and clock tree arcs are nominal. The die
must derate the block's delay arcs by 5% early and late, as sign-off derates
every cell, and must not derate its setup and hold arcs again. The port
table below shows both.

The constraints are those that sign-off reads, written out with every port
budget counted from one reference register near the mean clock arrival at
either corner. ``scan_en`` is held at 0 by case analysis in the functional
mode and at 1 in shift mode. Times are in ps and loads in fF.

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
shared between the two levels, and the die keeps what the block leaves. The
sign-off run gave:

============================================  ================  ================
Rail                                          VDD               VSS
============================================  ================  ================
Block's own static drop                       1.90% (13.3 mV)   2.26% (15.8 mV)
Left for the die, from bumps to the straps    1.10% (7.7 mV)    0.74% (5.2 mV)
============================================  ================  ================

Note that the drop along the straps themselves counts to the die's share,
since sign-off takes them as ideal. The block draws 49.4 mW in that
workload (sign-off, TT), 33.7 mW of it in the SRAMs. The SRAM's power is
only what its typical view and the 1.2 mW allowance state, so the power and
both drops are estimates.

Clocks
------

``clk_pix`` is 1.0625 GHz and enters at the southwest corner, beside the
sensor's clock generator. ``clk_ring`` is 50 MHz and asynchronous to it. In
scan shift both clock ports carry the 100 MHz shift clock and ``scan_en`` is
high.

The port budgets count from the mean clock arrival at the block's
registers, so the die must balance its own registers on the block's ports
against that arrival, not against the clock pin. Sign-off and the views
measure it on their own parasitics and timers, and sign-off's figure is
22.0 ps (SS) and 12.5 ps (FF) later than the views' for ``clk_pix``. A die
timed on the views should balance to the views' figure, and a die timed
flat on sign-off's parasitics to sign-off's:

==========================================  =============  =============  ============  ============
Figure (ps, fF)                             clk_pix SS     clk_pix FF     clk_ring SS   clk_ring FF
==========================================  =============  =============  ============  ============
Mean arrival at the registers, sign-off     272.3          171.4          81.5          46.3
Mean arrival at the registers, views        250.3          158.9          63.6          38.8
Earliest and latest rising arrival, views   182.4, 273.5   106.8, 175.4   57.4, 69.9    35.0, 42.6
Clock tree arcs of the model, rise          192.0, 260.4   112.4, 167.1   60.4, 66.6    36.9, 40.6
Least period of the model                   884.3          490.1          907.0         452.1
Clock pin capacitance, model                2.50           2.88           3.00          3.23
==========================================  =============  =============  ============  ============

The earliest ``clk_pix`` arrival is at the SRAM clock pins, which the tree
clocks 26 to 61 ps ahead of the mean register at SS. The clock tree arcs
of the model are nominal and taken at zero input slew, while the views'
arrivals include the 5% derates. The routed database gives the model's
least periods within 0.2 ps. The pin capacitance is that of the whole
net behind the pin, up to the first buffer of each tree. The project's
clock check in the sign-off run gave an insertion delay of 290.4 ps and a
skew of 66.3 ps for ``clk_pix`` at SS, and 89.5 ps and 1.9 ps for
``clk_ring``, against limits of 350 ps and 80 ps.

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
hold at FF. The ring inputs include ``ring_node_id``. The views' netlist,
SPEF and SDC gave these figures:

=====================  ===========  ===========  ===========  ===========
Ports                  func setup   func hold    shift setup  shift hold
=====================  ===========  ===========  ===========  ===========
``s_axis_*``           324.1        9.0          7,763.1      9.0
``m_axis_*``           197.4        54.2         7,744.2      48.5
``ring_in_*``          10,299.7     15.2         7,299.7      15.2
``ring_out_*``         10,799.8     49.5         7,799.8      49.5
``scan_in``            339.4        8.2          7,778.4      8.2
``scan_out``           227.1        25.6         7,756.1      25.6
Whole block            56.7         8.2          315.6        8.2
=====================  ===========  ===========  ===========  ===========

Sign-off, on its own parasitics, gave the whole block 67.2 ps of setup in
the functional mode and 327.7 ps in shift mode at SS, and 8.3 ps of hold in
both modes at FF. At the ports it gave 228.5 ps of setup at
``m_axis_tdata[6]`` and 38.2 ps of hold at ``scan_out[2]``. The views'
SDC takes its reference registers from the views' own parasitics, and its
port figures are the more pessimistic, by 31 ps of setup at ``m_axis_*``
and 13 ps of hold at ``scan_out``. The
tightest port is ``scan_in``, whose chains start close to the pins, so the
die must not launch scan data ahead of the mean arrival.

The timing model states the port timing against the clock pin, at zero
input slew and with the loads of the constraints (10 fF on ``m_axis_*``,
5 fF on the other outputs). At an input it gives setup and hold, and at an
output the latest and earliest clock-to-output. A bus shows its worst bit.
The model column is the arc as written, and the layout column is the routed
database's own timing at the same corner with the 5% derates. Both come
from the view runs:

=====================  ===============  =========  =========  =========  =========
Port                   Arc              SS model   SS layout  FF model   FF layout
=====================  ===============  =========  =========  =========  =========
``s_axis_tdata``       setup            -59.3      -59.3      -65.1      -65.1
\                      hold             178.9      178.9      129.3      129.3
``s_axis_tvalid``      setup            -78.9      -78.9      -72.8      -72.8
\                      hold             163.5      163.5      120.1      120.1
``m_axis_tdata``       latest output    468.1      491.5      262.0      275.1
\                      earliest output  413.4      393.3      239.8      227.9
``m_axis_tvalid``      latest output    445.6      467.7      253.1      265.7
\                      earliest output  420.4      399.9      244.3      232.1
``ring_in_data``       setup            57.3       57.3       21.9       21.9
\                      hold             -5.8       -5.8       10.6       10.5
``ring_in_valid``      setup            60.2       60.2       24.6       24.6
\                      hold             -9.6       -9.7       7.6        7.6
``ring_out_data``      latest output    223.3      234.3      112.1      117.6
\                      earliest output  201.8      191.8      104.5      99.3
``ring_out_valid``     latest output    220.8      231.6      111.2      116.6
\                      earliest output  205.2      195.1      105.6      100.3
``scan_in[6:0]``       setup            -74.0      -74.1      -71.7      -71.7
\                      hold             190.5      190.5      130.1      130.1
``scan_in[7]``         setup            45.6       45.6       14.1       14.1
\                      hold             9.3        9.3        15.3       15.3
``scan_out[6:0]``      latest output    440.9      462.8      254.0      266.7
\                      earliest output  347.3      330.3      207.1      196.8
``scan_out[7]``        latest output    246.4      258.8      123.0      129.0
\                      earliest output  237.1      225.4      118.7      112.8
=====================  ===============  =========  =========  =========  =========

The setup and hold arcs equal the layout's within 0.1 ps. The output arcs are the
layout's without the 5% derates, and with them they agree within 0.6 ps,
which ``make views-check`` holds to 2 ps.

The large hold figures at the inputs follow from the clock latency. Data at
``s_axis_tdata`` must stay until 179 ps after the ``clk_pix`` edge at the
pin (SS), because the edge reaches the registers about 250 ps later.
A die register that is clocked at the mean port-register arrival and
launches the data meets this with the 0 ps hold budget.

Latency
-------

Output pixel ``(x, r)`` leaves exactly 28 cycles after input pixel
``(x, r + 4)``, so each output row trails its input row by four row periods
plus 28 cycles. Flush rows carry the last four rows of a frame out at the
same spacing. The packer can count on this figure in every netlist.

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

Scan
----

Eight chains are stitched by location after placement. Chains 0 to 6 run
on ``clk_pix`` and chain 7 on ``clk_ring``. The scan flops have only an
inverting output, and the stitching adds inverters on some chains, so each
chain either inverts what it shifts or not, and the tester's patterns must
follow the table. The project's scan shift check in the sign-off run traced
the chains of the routed netlist and shifted a pattern through each:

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

Reading the views back
----------------------

``make views-check`` reads every view back, each in a fresh session, and
fails on any fault. The abstract and the timing model of each corner are
linked under an empty top that only instantiates ``rmsc``
(``tests/cases/rmsc_empty_top.v``). The outline must equal the floorplan's,
the LEF must have ``VDD`` and ``VSS`` and the model's pins, pin for pin, and
the model's port timing and least periods must agree with the routed
database's at that corner within 2 ps. The netlist is linked against each
corner's libraries with its SPEF and each mode's SDC. Every driver with a
load must have parasitics, every object that the SDC names must exist, and
check_setup must find nothing but the six ignored input bits. The GDS must
equal the final layout's, the stage-slack table must end in PASS, and the
clone list must match the final layout.

The check was seen to fail on a damaged set of views, built from good ones
by hand: a LEF without ``ring_in_sop``, a fast model written with both
corners loaded, and a functional SDC that named ``ring_out_vaild``. Four of
its eight sessions failed, with these lines among others:

.. code-block:: text

   problem: timing model pin ring_in_sop is not in the LEF
   problem: clk_pix least period 884.3 ps in the model, 490.1 ps in the layout
   problem: ports ring_out_vaild in the constraints matches nothing

The check does not judge the GDS beyond its identity with the final
layout's, which sign-off's DRC and LVS read, and it does not time the views
at the die. The timing models have no power data.
