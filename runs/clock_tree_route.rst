Clock tree and first route
==========================

This pass took the placed design (NUM_DIRECTIONS = 6) through the clock
tree, repair at both corners, global and detailed routing, the final DEF and
the GDS. The RTL was being reworked in the same hours, so the figures in the
results table come from one build of the later RTL (the row buffers behind
``u_row_buffer``), and the earlier findings are compared only within their
own runs.

How the clocks are built
------------------------

The tree builder makes the register trees of ``clk_pix`` and ``clk_ring``
from the ports, with BUFx12 (LVT) and a 40 ps bound on its own skew. The
SRAM clock pins are taken off ``clk_pix`` before the tree is built and get a
clock line of their own: a small buffer beside the port, then BUFx16f every
130 um or less, north to the top of the band and east under the SRAMs. Each
SRAM clock pin, 165 um up its channel, is reached by three buffers climbing
the channel from the line. Spurs that would arrive more than 40 ps ahead of
the mean register get BUFx2 delay buffers at their foot (18.6 ps a step),
and the spur buffers are then sized together to land nearest 40 ps ahead.

SRAM spurs tapped from the register tree
----------------------------------------

The first try hung each spur on whichever net of the register tree gave the
right arrival. The spurs need an early tap, and near the channel mouths only
the top two levels had one, so five spurs landed on the root net and three
on a level-1 net, each with a long wire. That wire slowed everything below
those nets. ``report_clock_latency`` in the same session, late arrival at
SS:

.. code-block:: text

   after the tree     322.18 network latency u_chroma_buffer.s3_word[87]$_DFF_P_/CLK
   after the spurs    415.23 network latency u_chroma_buffer.s3_word[87]$_DFF_P_/CLK

Leaving out the top levels did not help, since all eight spurs then chose
the same leaf net, which spans the band. The line of its own fixed both
problems. Its first buffer must be small: with a BUFx16f there, the port's
BUFx2 driver slowed the whole register tree by 15 ps (mean 310.8 to 326.4
ps). With BUFx4f the mean moved by 7.9 ps.

The line's buffer spacing set how far behind the east channel fell. The
table gives the estimated arrival at SS of the east pair (chroma SRAMs 2 and
3) from the clock tree stage alone, with a BUFx4f at the port and a mean
register arrival of 318.7 ps in every row.

===========================  ====================  ====================
Line buffers                 Arrival (ps)          Lead on the mean (ps)
===========================  ====================  ====================
BUFx12f, every 70 um         309.4 and 310.6       9.3 and 8.1
BUFx12f, every 90 um         296.8 and 297.9       21.9 and 20.8
BUFx16f, every 90 um         304.6 and 305.5       14.1 and 13.2
BUFx16f, every 130 um        290.8 and 291.8       27.9 and 26.9
BUFx16f, every 250 um        295.6 and 296.5       23.1 and 22.2
BUFx24, every 130 um         308.9 and 309.7       9.8 and 9.0
===========================  ====================  ====================

130 um was kept. The line first ended under the east channel's last mouth,
so the two spurs of that channel took different line nets and arrived 20 ps
apart. It now ends one channel width short.

Routed timing read no wires
---------------------------

The first timing report on the routed design gave hold -42.8 ps at FF on
``u_raw_buffer.s1_address[*]`` into the raw SRAM 0, with a 1.0 fF load on
each 82 um spur segment. The timer had not taken the extraction in (its log
says so), so every wire counted as zero. The flow now writes a SPEF after
``extract_parasitics`` and reads it back. The rebuilt route then gave hold
+2.8 ps and setup +23.5 ps, where the zero-wire report had said +60.1 ps. That
first route's global route had ended with 2 gcell edges over the adjusted
capacity (all with free tracks), and the detailed route with the same two
violations as below.

Hold after extraction
---------------------

With hold repaired to 5 ps on the global routes, the extracted route of the
02:03 rebuild met hold at FF by 4.8 ps. A scratch copy of the project with
the ``clk_pix`` pin moved onto the die (see the open items) routed without a
violation, but its extracted hold at FF was -4.0 ps, from ``scan_in[2]``
into the first flip-flop of chain 2. The global routes had read hold at FF
up to 11 ps better than extraction did. The hold margin of the global route
stage was raised step by step on that copy:

=====================  ==================  =================  ===========================
Hold margin at GRT     Hold at GRT (FF)    Extracted hold     Hold buffers added at GRT
=====================  ==================  =================  ===========================
5 ps                   not kept            -4.0 ps            not kept
10 ps                  +10.3 ps            -1.1 ps            not kept
15 ps                  +15.0 ps            +3.6 ps            404
=====================  ==================  =================  ===========================

Setup stayed between +33.2 and +33.9 ps on that copy. The flow now repairs
hold to 15 ps at global route.

Results
-------

All from the build of 02:18 UTC (RTL checksum ``1feafe7c``, the md5 of the
per-file sums), on 8 threads. Setup is at SS and hold at FF, on placement
estimates at the clock tree, the global routes at global route, and
extracted wires after detailed route.

=========================  ==========  ==========  ===========  ==============  ==================  ========
Stage                      WNS (ps)    TNS (ps)    Hold (ps)    Overflow        Router violations   Time
=========================  ==========  ==========  ===========  ==============  ==================  ========
Clock tree and repair      +37.3       0           +2.9         not routed      not routed          21 s
Global route, no repair    +5.9        0           -16.7        0               not routed
Global route, repaired     +25.0       0           +15.0        0               not routed          18 s
Detailed route, extracted  +30.9       0           +7.6         0               2                   16 s
=========================  ==========  ==========  ===========  ==============  ==================  ========

The final DEF and netlist took 3 s more and the GDS merge 25 to 45 s.
``make check-clocks STAGE=6_final`` on the same database, extracted wires:

=========================================  ==============  ==============
Figure                                     SS              FF
=========================================  ==============  ==============
clk_pix insertion, last sink               297.9 ps        176.8 ps
clk_pix skew over 3,034 sinks              55.2 ps         30.2 ps
clk_ring insertion and skew                129.3, 3.9 ps   78.2, 3.6 ps
Port registers (33), farthest from mean    7.5 ps          4.2 ps
SRAM clock lead, raw bank                  35.2 to 45.4    21.1 to 24.6
SRAM clock lead, chroma bank               29.6 to 44.6    1.8 to 10.9
=========================================  ==============  ==============

The tree and the later repairs put in 717 hold buffers, 44 of them in front
of SRAM inputs (416 connected inputs, about 0.1 each). Design area is 30,451
um2 (54%) with 21,856 standard cells, 7,581 taps and 96,666 fill and decap
cells.

Sign-off (``--only slack,clocks,electrical``) on the same DEF, whose
checksum was the same before and after, printed the lines below in 4 min
52 s on 8 threads:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 127 s
           fail port_buffers: 12 ports meet logic with no buffer or pad between: ring_in_valid, ring_node_id[0], ...
   FAIL  slack        36 of 37 items passed, 127 s
           fail pending/*: nothing fails under the pending row rmsc:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 290 s
           fail pending/*: nothing fails under the pending row rmsc:clocks: remove the row
   figures: period_ns=0.941 setup_slack_ns=0.038187 hold_slack_ns=0.011838

Every real item of slack and clocks passed; each group fails only on its
pending row, which now has nothing under it. Its clock figures were 269.9 ps
mean arrival at SS, 21.0 ps skew, 6.8 ps port skew and 27.8 ps clock slew.
Runs on the 01:55 and 02:03 rebuilds (hold margin 5 ps) gave setup +37.8 ps
and hold +7.8 ps.

The clock check on bad inputs
-----------------------------

``CLOCK_MAX_SKEW=40 make check-clocks`` on the same database printed
``FAIL  clk_pix skew 55.2 ps over 3034 sinks, limit 40.0`` and
``CLOCK CHECK FAILED: 1 item(s)``, and make stopped with an error. A corner
that is neither slow nor fast and a stage without a database both stop the
script with exit 1 and no verdict.

Open items
----------

- The router leaves two violations, both on the ``clk_pix`` pin: the pin
  shape reaches 42 nm below the die (Outside Die) and sits off the M5
  tracks (RightWayOnGridOnly). The pin is placed with its centre on the die
  edge at x = 2.000 um, where the other south pins have their centre 42 nm
  inside and x on the 48 nm track grid. In the scratch copy,
  ``place_pin ... -force_to_die_boundary`` put it at (1.980, 0.042) um and
  the route ended with no violation.
- Twelve ports, the ring inputs and ``ring_node_id`` among them, have no
  buffer between the pin and the logic.
- At SS the chroma bank's east pair arrives 29.6 ps ahead of the mean
  register, just short of 30 ps. At FF the whole chroma bank is only 1.8 to
  10.9 ps ahead, because its spurs and the line are mostly buffer delay,
  which shrinks more than the tree's wires. Hold there is met by repair.
- The trunk is the tree builder's, with a non-default rule on the root net
  only, not a designed M6 and M7 trunk.
- Signals route on M2 to M7, as the floorplan set them. M1 carries only the
  cells' own wiring.
- Not run: DRC, LVS, antennas, routing and IR checks of sign-off, and the
  GDS against the database. The GDS holds the SRAMs as their LEF outline
  and pins, because the platform has no drawn layout for them. SRAM timing
  uses its typical view, so every path through it is an estimate.
