Floorplan of the tall outline
=============================

The derivative's core is 208.170 um wide, and the eight SRAMs take
162.64 um of it. The architecture's plan puts them in one row of facing
pairs with four channels of about 11.4 um and no middle gap. We laid out
that plan and one with narrower channels and a 14.33 um middle gap, each
once with the channels' rows kept (tapped by their end caps) and once with
them cut, so that no cell stands in a channel. All four ran through
placement and on to the final database without spare clusters
(``FLOOR_TRIAL=1``), from the derivative's synthesized netlist with PART.

==========  ===================================  ================
Trial       Channels and gap                     Channel rows
==========  ===================================  ================
row_cut     4 x 11.38 um, no gap                 cut
gap_cut     4 x 7.80 um, gap of 14.33 um         cut
row         4 x 11.38 um, no gap                 tapped
gap         4 x 7.80 um, gap of 14.33 um         tapped
==========  ===================================  ================

Each trial is ``make OUTLINE=tall FLOOR_TRIAL=1 TALL_FLOORPLAN=NAME
GRADE_BUILD=build/fX place report picture final`` on commit ``9cb7e94``,
then ``scripts/floorplan_trial.tcl`` on the placement (worst setup at SS on
placement estimates with ideal clocks, the worst SRAM read, address and
write paths, the wire length by half perimeter, and a global route of the
placement for its congestion) and ``make ... check-clocks STAGE=6_final``
on the final database. ``gap`` is the flow's default since commit
``70a3a3d`` and needs no ``TALL_FLOORPLAN``.

Figures
-------

=====================================  ==========  ==========  ==========  ==========
Figure                                 row_cut     gap_cut     row         gap
=====================================  ==========  ==========  ==========  ==========
Worst setup, placed (ps)               +49.9       +13.4       +16.3       -16.3
Worst SRAM read path, placed (ps)      +612.3      +614.5      +614.6      +616.1
Worst SRAM address path, placed (ps)   +495.7      +577.2      +421.2      +599.4
Worst SRAM write path, placed (ps)     +482.6      +389.7      +369.0      +455.3
Half-perimeter wire length (mm)        165         150         150         146
Global route of the placement (mm)     219.6       204.1       204.3       200.0
Tightest global-route cell             89%         105%        96%         97%
Overflow, global route of placement    0           0           0           1
Router's setup after repair (ps)       +50.7       +55.3       +50.8       +51.9
Router's hold after repair (ps)        +15.0       +15.0       +15.1       +15.0
Detailed-route violations              0           0           0           0
SRAM clocks ahead of the mean (ps)     43 to 84    44 to 88    27 to 52    35 to 52
``clk_pix`` skew, SS (ps, limit 80)    91.3 FAIL   95.4 FAIL   56.0        59.8
``clk_pix`` insertion, SS (ps)         283.5       285.4       279.3       315.8
=====================================  ==========  ==========  ==========  ==========

The placed worst setup is the same adder chain of the direction estimator
in every trial (``s1_difference`` to ``s2_gradient``), with short wires
throughout, and it moves with the placer's threshold choices rather than
with the floorplan. It is met in every trial after the clock tree and
repair. The SRAM paths keep 370 ps or more in all four.

Channel rows
------------

With the rows cut, nothing can stand beside an SRAM clock pin, 164.7 um up
its channel, and each spur becomes one buffer at the channel's mouth that
drives the whole channel into the pin's 25 fF. The flow tunes each spur to
40 ps ahead of the mean register on placement estimates, and those put the
unbuffered 165 um at 165 ps, where extraction after routing read 60 ps.
The spurs then got no delay, and the routed raw SRAMs were clocked 62 to
88 ps ahead of the registers, which breaks the 80 ps skew cap in both
trials. Hold buffers of the SRAM inputs would also have to stand in the
band, 160 um from the address pins. Tap insertion gives every row piece in
a channel a tap at each end, so rows as narrow as 5.8 um are legal, and the
tapped trials keep the wide part's three-buffer spurs, which land within
the cap.

Middle gap
----------

Of the two tapped floorplans, the gap routed 2.1% less wire at global
route (200.0 against 204.3 mm) and kept more slack on the SRAM address
path (599 against 421 ps). Both routed without a violation. The gap's cost is a taller
register tree: its registers reach 166 um above the band, and the trial's
insertion was 316 ps against 279 ps. On the derivative's own layout with
its spares (``make OUTLINE=tall final``, commit ``70a3a3d``) the insertion
was 295.9 ps and the skew 57.8 ps (``flow/clock_report.tcl`` at SS on
``6_final``). The sign-off power of the two tapped floorplans with spares
was the same within 0.04 mW (48.95 mW with four 11.38 um channels, layout
of commit ``49088d7``; 48.99 mW with the gap, commit ``70a3a3d``; both
``signoff run ... --only power,slack,clocks,electrical``).

We took the gap. Its wires and SRAM address paths are shorter, and its
insertion stays 54 ps under the cap.

SRAM clock line
---------------

The line climbs 104 um from the port before it turns east, against 41 um
in the wide part. With the wide part's settings (a buffer every 130 um) the
chroma bank's last pair arrived 19 ps after the mean register at the clock
tree stage, and with a buffer every 65 um the chroma bank's spurs came 12
to 40 ps after it (trials of commit ``d0634bf`` with the row floorplan): the
line's delay was in its buffers. A layout with those spurs missed hold at
chroma SRAM 3's address by 4.4 ps at FF in sign-off. The line now takes the
trunk's wide rule and runs past the last channel on one buffer, and every
SRAM clock lands 32 to 43 ps ahead of the mean register at the clock tree
stage (commit ``49088d7``).

Not checked
-----------

Each floorplan was laid out once, at one thread count, so the figures
carry the placer's scatter. The trials have no spares, and only the chosen
floorplan was run through sign-off with them.
