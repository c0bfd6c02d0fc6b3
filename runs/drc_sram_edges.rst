DRC markers at the SRAM pin edges
=================================

The sign-off DRC of the routed block found M4 spacing (M4.S.2) and M4 width
(M4.W.5) markers that a stock block does not have, while the router reported
no violation. We ran the check alone on the routed layout of the current
sources (``signoff run signoff/rmsc.toml --only drc -j 4``, 1,994 s):

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 1994 s
           fail rule/M4.S.2: 74 of 'Min. horizontal spacing between M4 : 40nm' at (191.36, 42.68) in rmsc,
             (191.38, 42.68) in rmsc, (102.09, 42.68) in rmsc and 71 more; stock blocks have none
           fail rule/M4.W.5: 12 of 'Min. horizontal width of M4 : 44nm' at (102.07, 95.96) in rmsc,
             (102.09, 95.96) in rmsc, (102.07, 97.74) in rmsc and 9 more; stock blocks have none
           note: the deck ran on 124 of the die's 616 windows; --seed draws others

Each marker is one edge, so a spacing fault gives two. All 86 lie inside an
SRAM's outline, within 48 nm of its pin edge (28 in SRAM 3 of the raw row
buffer, 20 in SRAM 0 of the chroma row buffer, and the rest spread over the
other six). The first whole run, on an earlier commit and layout, had
counted 66 and 12.

Cause
-----

The markers were between shapes of the SRAM's own abstract. The SRAM's LEF
draws each signal pin as a 24 x 24 nm square on M4 at the macro's edge, and
its supply rails as M4 bars 96 nm tall that start 48 nm in from that edge.
Of the 92 signal pins, 23 lie within a rail's height. For example
``rd_out[0]`` spans y = 0.048 to 0.072 um and the ``VSS`` rail y = 0 to
0.096 um, so the pin's inner end stands 24 nm from the rail's end, against
the deck's 40 nm. The router's wire ends flush with the pin's inner end and
leaves that gap as it is. The width markers are bare pins: the raw row
buffer reads only ``rd_out[19:0]`` (two 10-bit pixels), so ``rd_out[38:20]``
of each raw SRAM has no load and no wire, and the lone 24 nm square breaks
the 44 nm minimum width. The six in the drawn windows were ``rd_out[30]`` to
``rd_out[35]`` of raw SRAM 3 (102.07, 95.96 um and up).

The router never sees any of this, because the pins and rails belong to one
macro and the LEF's M4 obstruction covers all of it. The deck saw it because
``flow/write_gds.py`` streamed the SRAM's LEF view into the GDS (pins and
rails as M4 pin shapes, labels and outline). The sign-off command reads a
macro cell that holds metal as a drawn layout and checks inside it. The
stock merge leaves the kit's SRAM cell empty, and the command then takes the
SRAM as a black box: it draws the LEF pins itself, checks the design's
wires against them and sets aside the markers that lie within the abstract.
So the fault was in our GDS script, not in the sign-off command or the deck.

Fix
---

The GDS script now empties the ``fakeram7_2048x39`` cell after reading the
DEF, as the stock merge does. The database, DEF and netlist are unchanged,
and ``make final`` reran only the GDS step (28 s). The die's merge has to
replace the empty cell with the memory's layout, which the integration
notes now say.

Results
-------

The second run, ``--only drc,routing,lvs,antenna,slack -j 4`` on the new GDS,
drew the same 124 windows, since the DEF and the seed were the same. The
deck still marks the same 24 nm gaps in the pins that the command draws for
the black box (at 102.094 and 102.118 um, y = 42.67 um, for example), and
the command now counts them as the abstract's own. DRC then failed only
because the open item for these markers had nothing left under it, so that
row is gone from ``signoff/pending``:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 190 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
   PASS  slack        36 of 36 items passed, 295 s
   PASS  routing      6 of 6 items passed, 753 s
   FAIL  drc          3 of 4 items passed, 1868 s
           fail pending/*: nothing fails under the pending row rmsc:drc: remove the row
           note: 36831 markers lie in 14 rules that stock blocks break too, and are not judged

=====================================  ====================  ====================
Check or figure                        Before                After
=====================================  ====================  ====================
DRC, M4.S.2 markers                    74                    0
DRC, M4.W.5 markers                    12                    0
DRC, markers in stock rules            36,943 (not judged)   36,831 (not judged)
Routing                                not run               PASS, 6 of 6
LVS                                    not run               PASS, 7 of 7
Antenna                                not run               N/A (no kit rules)
Slack                                  not run               PASS, 36 of 36
Setup slack, func, SS                  not run               +37.1 ps
Setup slack, shift, SS                 not run               +692.0 ps
Hold slack, func and shift, FF         not run               +6.9 ps
=====================================  ====================  ====================

The stock markers fell by 112 (M4.S.3, 113 to 1) for the same reason, since
those 112 also lay inside the SRAM abstract. The layout itself did not change, so the
slack is that of this build. It differs from the first whole run (+39.3 ps
setup, +3.4 ps hold), which was made on an earlier commit.

What was not checked
--------------------

The deck ran on 124 of the 616 windows, and no other seed was drawn. Across
the whole die the abstract holds 184 pins beside a rail end and 76 bare
pins, so the first run saw only part of them. The design's wires are now
checked against the SRAM pins as the command draws them from the LEF, not
against a memory layout, which the kit does not have. That check falls to
the die's merge. No whole sign-off run was made on this layout.
