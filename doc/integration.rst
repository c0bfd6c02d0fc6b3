Errai-RMSC integration notes
============================

``rmsc`` is a flat hard block for the logic die of the stacked sensor. Two
instances sit on the die, each taking a 4,096-column segment of every row.
This page gives what the die's integrators need beyond the interface
document (*Errai-RMSC interface*) to place, supply, clock and time the
routed block.

The figures come from three runs, and each table names its own. The
supply and clock-tree figures come from the whole sign-off run of commit
``8f830f5`` (``make signoff SIGNOFF_OPTIONS=--release``, eight threads),
which ended in SIGNOFF PASS and passed all ten of the project's own checks.
The release run of commit ``ab36313`` (release 1.0) rebuilt the same final
DEF byte for byte. The port timing comes from sign-off's timing checks of
commit ``db7fbf4`` on that database, which also time ``scan_en`` in shift
mode (run record *Scan enable in shift mode*). The view figures come from
``make views`` and ``make views-check`` on commit ``b5ff1d9`` with four
threads, which read the same database and the parasitics that the release
run extracted from it (run record *Views on sign-off's parasitics*).

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/views/``:

=====================  ===============================================  ==========================================
View                   File                                             Contents
=====================  ===============================================  ==========================================
Layout                 ``rmsc.gds``                                     The final layout, SRAM cells empty
Abstract               ``rmsc.lef``                                     Outline, pins, supply straps, obstructions
Liberty, SS            ``rmsc_func_slow.lib``, ``rmsc_shift_slow.lib``  0.63 V, 100 C, each mode
Liberty, FF            ``rmsc_func_fast.lib``, ``rmsc_shift_fast.lib``  Fast corner, each mode
Parasitics             ``rmsc_slow.spef``, ``rmsc_fast.spef``           Sign-off's extraction of the final layout
Netlist                ``rmsc.v``                                       Without taps, fillers and decaps
Constraints            ``rmsc_func.sdc``, ``rmsc_shift.sdc``            Functional and scan shift mode
Stage slack            ``stage_slack.txt``                              Setup slack of each pipeline stage at SS
Register clones        ``clone_list.csv``                               Source, clone and fanout of each copy
=====================  ===============================================  ==========================================

The SPEF files are those of the sign-off run of the same database, and the
timing models are written from them, so that the views and sign-off time
the same wires. ``make views`` takes the database and the sign-off run as
``VIEWS_DATABASE`` and ``VIEWS_SIGNOFF``, which default to
``build/flow/6_final`` and ``build/signoff/rmsc``. The kit has one set of
extraction rules, so the two SPEF files hold the same parasitics.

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
scan shift both clock ports carry the 100 MHz shift clock.

The port budgets count from the mean clock arrival at the block's
registers, so the die must balance its own registers on the block's ports
against that arrival, not against the clock pin. Sign-off and the views
read the same parasitics. Sign-off's figure is still 14.7 ps (SS) and
6.8 ps (FF) later than the views' for ``clk_pix``, because sign-off's
constraints put a ``BUFx2_ASAP7_75t_R`` on the clock ports as on every
input, and the views leave that driver to the die. A die timed on the views
should balance to the views' figure, and a die timed flat on sign-off's
constraints to sign-off's:

==========================================  =============  =============  ============  ============
Figure (ps, fF)                             clk_pix SS     clk_pix FF     clk_ring SS   clk_ring FF
==========================================  =============  =============  ============  ============
Mean arrival at the registers, sign-off     272.3          171.4          81.5          46.3
Mean arrival at the registers, views        257.6          164.6          63.5          38.7
Earliest and latest rising arrival, views   182.7, 284.2   107.7, 183.5   57.4, 69.5    35.0, 42.4
Clock tree arcs of the model, rise          192.4, 270.7   113.4, 174.7   60.4, 66.2    36.8, 40.4
Least period of the model                   873.9          487.0          897.7         448.3
Clock pin capacitance, model                2.49           2.87           3.02          3.25
==========================================  =============  =============  ============  ============

The earliest ``clk_pix`` arrival is at the SRAM clock pins, which the tree
clocks up to 74.9 ps ahead of the mean register at SS. The clock tree arcs of the
model are nominal and taken at zero input slew, while the views' arrivals
include the 5% derates. The routed database gives the model's least periods
within 0.2 ps, and the shift model's are the same. The pin capacitance is
that of the whole net behind the pin, up to the first buffer of each tree.
The project's clock check in the sign-off run gave an insertion delay of
290.4 ps and a skew of 66.3 ps for ``clk_pix`` at SS, and 89.5 ps and 1.9 ps
for ``clk_ring``, against limits of 350 ps and 80 ps.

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
hold at FF. The ring inputs include ``ring_node_id``. Sign-off's timing
checks of commit ``db7fbf4`` on the 1.0 database gave these figures, and
its functional ones equal those of the release run:

=====================  ===========  ===========  ===========  ===========
Ports                  func setup   func hold    shift setup  shift hold
=====================  ===========  ===========  ===========  ===========
``s_axis_*``           300.5        10.7         7,739.5      10.7
``m_axis_*``           228.5        67.4         7,775.9      61.9
``ring_in_*``          10,296.8     15.9         7,296.8      15.9
``ring_out_*``         10,808.8     52.8         7,808.8      52.8
``scan_in``            326.2        8.3          7,765.2      8.3
``scan_out``           251.8        38.2         7,780.8      38.2
``scan_en``            held at 0    held at 0    5,987.7      -14.1
Whole block            67.2         8.3          327.7        -14.1
=====================  ===========  ===========  ===========  ===========

Note that ``scan_en`` misses hold in shift mode, by 8.0 ps at SS and
14.1 ps at FF. Its port buffer drives the scan-enable pins of six direction
estimator registers directly, and those are clocked after the reference
register of the budget. The shift model's hold arc carries the requirement
(``scan_en`` must stay 159.4 ps after the ``clk_pix`` edge at the pin at
FF), so a die timed on it sees the miss until the layout is mended. In the
functional mode the tightest port is ``scan_in``, whose chains start close
to the pins, so the die must not launch scan data ahead of the mean
arrival.

The views' constraints take their reference registers on the same
parasitics. Their output figures are up to 22 ps more pessimistic in the
router's timer, a difference of the timers' handling of the reference
register, so only sign-off's figures are given here.

The timing model states the port timing against the clock pin, at zero
input slew and with the loads of the constraints (10 fF on ``m_axis_*`` and
5 fF on the other outputs in the functional mode, 5 fF on every output in
shift mode). At an input it gives setup and hold, and at an output the
latest and earliest clock-to-output. A bus shows its worst bit. The model
column is the arc as written, and the layout column is the routed
database's own timing on sign-off's SPEF at the same corner with the 5%
derates. Both come from the view runs, and all rows but the last four are
of the functional model:

=====================  ===============  =========  =========  =========  =========
Port                   Arc              SS model   SS layout  FF model   FF layout
=====================  ===============  =========  =========  =========  =========
``s_axis_tdata``       setup            -68.5      -68.5      -71.9      -71.9
\                      hold             186.2      186.2      135.0      135.0
``s_axis_tvalid``      setup            -84.9      -84.9      -77.5      -77.5
\                      hold             170.6      170.6      125.5      125.5
``m_axis_tdata``       latest output    466.8      489.9      264.3      277.5
\                      earliest output  419.6      399.1      245.3      233.0
``m_axis_tvalid``      latest output    450.6      473.0      258.1      271.0
\                      earliest output  425.2      404.5      249.2      236.8
``ring_in_data``       setup            56.9       57.0       21.7       21.7
\                      hold             -5.6       -5.6       10.7       10.7
``ring_in_valid``      setup            60.1       60.0       24.5       24.5
\                      hold             -9.6       -9.6       7.5        7.5
``ring_out_data``      latest output    220.9      231.7      111.3      116.8
\                      earliest output  199.6      189.8      103.7      98.5
``ring_out_valid``     latest output    220.1      230.9      111.0      116.4
\                      earliest output  204.5      194.4      105.4      100.1
``scan_in[6:0]``       setup            -79.4      -79.4      -76.2      -76.2
\                      hold             200.9      200.8      137.6      137.6
``scan_in[7]``         setup            44.4       44.4       13.6       13.6
\                      hold             10.1       10.1       15.7       15.7
``scan_out[6:0]``      latest output    444.4      466.5      258.1      271.0
\                      earliest output  353.8      336.5      212.3      201.7
``scan_out[7]``        latest output    243.1      255.3      121.7      127.7
\                      earliest output  233.7      222.1      117.3      111.4
``scan_en``            setup, clk_pix   1,693.2    1,693.2    744.2      744.2
\                      hold, clk_pix    241.1      241.1      159.4      159.4
\                      setup, clk_ring  964.0      964.0      452.4      452.4
\                      hold, clk_ring   -408.1     -408.1     -200.9     -200.9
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
of ``scan_en`` is its buffer tree, which takes up to 1.9 ns at SS to reach
every scan multiplexer.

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
The GDS must equal the final layout's, the stage-slack table must end in
PASS, and the clone list must match the final layout.

The check was seen to fail on a damaged set of views, in which the
functional models and the FF parasitics were those of release 1.0, written
from the router's own extraction. Three of its steps failed, with these
lines among others:

.. code-block:: text

   FAIL  SPEF at FF differs from sign-off's
   problem: m_axis_tlast late on clk_pix 473.1 ps in the model, 481.7 ps in the layout
   problem: s_axis_tvalid late on clk_pix -78.9 ps in the model, -84.9 ps in the layout

An earlier damaged set (a LEF without ``ring_in_sop``, a fast model written
with both corners loaded, and a functional SDC that named
``ring_out_vaild``) failed the 1.0 form of the check in four sessions.

The check does not judge the GDS beyond its identity with the final
layout's, which sign-off's DRC and LVS read, and it does not time the views
at the die. The timing models have no power data.
