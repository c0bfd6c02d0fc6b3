Errai-RMSC integration notes
============================

``rmsc`` is a flat hard block for the logic die of the stacked sensor. Two
instances sit on the die, each taking a 4,096-column segment of every row.
This page gives what the die's integrators need beyond the interface
document (*Errai-RMSC interface*): the outline and pin edges, the clocks and
resets, the supply, the timing budgets at the ports and the fixed latency.
Figures come from the placed database of the run in
``runs/placement_six_directions.rst`` and will change with the clock tree
and routing.

Outline and pins
----------------

The die is 273.402 x 210.330 um (1.3:1). The core starts 1.08 um inside the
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

Signal pins are on M4 (east and west edges) and M5 (south edge). Signals
route on M1 to M7 inside the block, so the die may route over it on M8 and
M9 only where it joins the block's supply.

The GDS holds each of the eight SRAMs as an empty cell named
``fakeram7_2048x39``, placed where the DEF puts it. The kit has only an
abstract of this memory, so the die's merge must replace that cell with the
memory's own layout.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, brought out as M9 straps
1.6 um wide at a 21.6 um pitch. The die's grid must land on every M9 strap.
The SRAMs are counted at 1.2 mW each for static drop, and the block's share
of the 3% drop budget is to be set with the die's own grid, since the drops
of the two levels add.

Clocks and resets
-----------------

``clk_pix`` is 1.0625 GHz and enters at the southwest corner, beside the
sensor's clock generator. ``clk_ring`` is 50 MHz and asynchronous to it. In
scan shift both clock ports carry the 100 MHz shift clock and ``scan_en`` is
high.

``rst_pix_n`` and ``rst_ring_n`` are asynchronous at the pins and each is
synchronized inside the block, so either may be driven by any source. The
clock of a domain must run for its reset to act: the reset takes effect at
the third edge after the pin changes, in both directions.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's port
registers, so the block's insertion delay cancels at the boundary:

======================  ==================  ===============================
Ports                   Budget              Reason
======================  ==================  ===============================
``s_axis_*``            380 ps input        Defect correction abuts on the west
``m_axis_*``            470 ps output       The CSI-2 packer is across the die
``ring_*``              9 ns in and out     Daisy-chained register ring
Scan                    2 ns (shift mode)   100 MHz shift
======================  ==================  ===============================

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
on ``clk_pix`` and chain 7 on ``clk_ring``. The scan flops have only an inverting
output, so a value shifted through a chain of N flops leaves inverted when N
is odd, and the tester's patterns must follow that. The chain lengths of the
current placed database are in the run record.
