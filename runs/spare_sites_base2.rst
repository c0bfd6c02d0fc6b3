Spare sites of base 2 by logic density
======================================

Release 1.3 puts its 28 spare clusters on a fixed pattern: an 8 by 2 grid in
the band under the SRAMs, four in the middle gap and two in each SRAM
channel. In the 1.2 GHz grade the band's logic lies almost all between
x = 80 and 210 um, and the middle gap carries 5,009 of the 24,157 logic
cells, while the grid's western and eastern columns and the channel sites
serve a few dozen cells each. Base 2 keeps the mix, the count and the 60 um
reach bound, and places the clusters by the measured density instead.

Method
------

``make spare-sites`` runs ``scripts/spare_sites.py`` on a placed DEF and
writes ``flow/spare_sites_base2.csv`` (cluster, site in um, region). Every
logic cell as the reach check counts it is weighted by its area. A greedy
cover first places sites until every cell is within 50 um of one, then the
other sites go to the cells farthest from a site in proportion to their
area. Each site in turn then moves to the point that lowers the
area-weighted Manhattan distance most, among the 64 grid points (1 um, 3 um
inside its region) nearest the weighted median of the cells it serves that
keep the cells only it covers within 50 um. A site that no cell needs may
jump anywhere on a 4 um grid. The 10 um kept below the reach
bound covers the spread of a legalized cluster and a new placement, and
``spare-check`` holds every spare of base 2 within the same 10 um of its
cluster's site.

Sites were taken from release 1.3's routed 1.2 GHz database
(``build/grade_1200/flow/8_spare.def``), because hold buffers, clock spurs
and tie cells in the channels arrive only with the clock tree and routing.
A trial on base 2's detailed placement found 38, 38, 2 and 2 cells in the
four channels against 68, 80, 67 and 65 in release 1.3, and gave one site
to channels 3 and 4 together.

The sites are 15 in the band, 6 in the middle gap and 7 in the channels
(2, 1, 2 and 2 from the west). Three band sites stand west of x = 42 um or
east of x = 204 um, where the grid had six.

Results
-------

From ``make spare-sites`` on commit ``47f72f8`` with release 1.3's database.
Distances are Manhattan, from each logic cell's centre to the centre of the
nearest spare of a kind. Release 1.3 is measured on its placed spares, and
the new sites with every cell of a cluster at its site, before
legalization.

===================================  ================  ================
Figure                               Release 1.3 grid  Density sites
===================================  ================  ================
Median distance (um)                 13.3 to 14.1      9.3
95th percentile (um)                 23.7 to 24.5      15.7
Largest (um)                         49.3 to 50.4      49.9
Cells with a spare within 30 um      23,916 to 23,983  24,019
Clusters within 60 um, median cell   6                 9
===================================  ================  ================

The ranges span the twelve kinds, whose cells stand apart within a cluster
in release 1.3.

CANCEL
------

The 1.2 GHz grade was synthesized with CANCEL in, so its gates have no names
of their own. We took the six registers whose next state release 1.1's
CANCEL changed, as the cone list of the 1.0625 GHz grade's ECO names them
(``u_ring_node.commit_request``, ``ring_out_data[2]`` and ``[3]``,
``settle_pixel``, ``settle_result[0]`` and ``[1]``), and traced their data
inputs back to register outputs, tie cells, macros and ports. In
``8_spare`` that gives 249 gates, 106 of which the spare stage added when it
rebuilt the read-data cones of ``ring_out_data``. With the registers they
stand from x = 83.6 to 99.5 um and y = 1.2 to 18.2 um, and the middle is the
median of their centres, (91.3, 10.9) um. The grade's released ``6_final``
gives 145 gates and a middle within 1 um of it. CANCEL's RTL change is in
the ring node alone, and the configuration sync reaches its cones only
through the ring node's synchronizers of the frame number.

=========================================  ================  ================
Spares within 60 um of CANCEL's middle     Release 1.3 grid  Density sites
=========================================  ================  ================
Inverter, buffer                           10 each           12 each
Flip-flop                                  11                12
Each other kind                            5                 6
=========================================  ================  ================

The ring node stands at the western edge of the dense logic, so density alone
adds only one cluster there.

Base 2's trial layout
---------------------

``make spare-sites SPARE_SITES_DEF=build/base2/flow/6_final.def
SPARE_SITES_MEASURE=flow/spare_sites_base2.csv`` on commit ``89b393b``
measured the committed sites on the trial final layout of base 2, which has
no spares yet. Every logic cell is within 50.9 um of a site, 0.9 um over the
design reach (``rebuffer1892`` at (124.5, 157.1) um in the middle gap), so a
cluster there may spread 9.1 um before the 60 um bound is at risk. The median
distance is 9.9 um and the 95th percentile 17.7 um. CANCEL's cone there has
148 gates with its middle at (91.9, 11.1) um and 6 clusters within 60 um.

Other checks
------------

``make GRADE=1200 BASE=2 sram-places`` (commit ``89b393b``) found the eight
SRAMs of the trial base 2 layout at release 1.3's places and orientations.
``make sram-places-bugs`` failed the check on each damage case of
``tests/cases/sram_damage.py``: one SRAM moved by one site (0.054 um), one
SRAM removed and a DEF cut short.

``make GRADE=1200 spare-check-bugs`` on release 1.3 caught 20 of 20 cases,
among them a new one in which one cluster's site is 25 um away. The western
reach case now takes its clusters from the spare list.

``make GRADE=1200 STAGE=8_spare hold-buffer-classes`` with
``HOLD_CLASS_MODE=func`` and ``shift`` (commit ``1d60286``) timed release
1.3's database under each mode's constraints (clocks of 833 and 20,000 ps in
func, 10,000 ps for both in shift). Every class figure is equal in the two
modes: the 1,634 buffers, their endpoints and bare slacks, the worst hold of
+15.6 ps at a scan input. Hold checks against one edge do not see the
period, and the modes differ otherwise only in ``scan_en``, which is false in
the flow's functional view and holds +27.9 ps in shift (at
``u_input.valid_delay[4]``), with no hold buffer on its paths. The stray
buffer case failed in both modes.

Not checked
-----------

No layout of base 2 with spares exists yet, so ``spare-check``,
``spare-reach`` and ``revision-pairs`` with ``BASE=2`` were run only on the
trial layout, where they fail as they should (no spare list, no spares, one
tie cell a bit and no partners). The new sites were not legalized here, so
their figures leave out the spread of a cluster. The shift report was not
compared with sign-off's shift timing of release 1.3.
