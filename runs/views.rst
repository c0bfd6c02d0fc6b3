Views on sign-off's parasitics
==============================

The hand-off views of release 1.0 were written from the router's own
extraction of the final database. Sign-off extracts the same database again
with its own via resistances, so the two disagreed. The views put the mean
``clk_pix`` arrival 22.0 ps (SS) and 12.5 ps (FF) earlier than sign-off did,
and their port margins differed from sign-off's by up to about 30 ps, while
hold at ``scan_in`` is signed off with only 8.3 ps to spare.

Change
------

``make views`` (commit ``b5ff1d9``) now reads the database named by
``VIEWS_DATABASE`` and the SPEF files that the sign-off run named by
``VIEWS_SIGNOFF`` extracted from it. They were first written with the 1.0
pair (``build/flow/6_final``, ``build/signoff/rmsc``) as default, and are
now those of release 1.1 by default. The SPEF views are copies of those files. Each
timing model is written in a session with only its own corner's libraries
and sign-off's SPEF of that corner, from the constraints without
``set_driving_cell``, and every corner now gets one model for each mode.
The shift model has the arcs of ``scan_en`` to both clock pins, since the
shift constraints time it (run record *Scan enable in shift mode*). For
release 1.1 the same rules take ``build/flow/7_eco``, the ECO's stage, and
``build/signoff/rmsc_eco``.

``make views-check`` times the database on sign-off's SPEF in each mode and
at each corner and compares every port arc of each model with it, within
2 ps. It also requires the SPEF views to equal sign-off's files.

Results
-------

On commit ``b5ff1d9``, with the 1.0 database and the release run's
parasitics, ``make views`` took 30 s and ``make views-check`` 16 s with four
threads. All 17 read-back steps passed. The LEF, the netlist, the
stage-slack table and the clone list are byte for byte those of release 1.0.
The derated arcs of each model agree with the database within 0.6 ps at
every port, in both modes and at both corners.

=====================================  ============  ===========  ========
Mean arrival at the registers (ps)     Views of 1.0  These views  Sign-off
=====================================  ============  ===========  ========
``clk_pix`` at SS                      250.3         257.6        272.3
``clk_pix`` at FF                      158.9         164.6        171.4
``clk_ring`` at SS                     63.6          63.5         81.5
``clk_ring`` at FF                     38.8          38.7         46.3
=====================================  ============  ===========  ========

The difference that is left is the driving cell on the clock ports, which
sign-off's constraints put on every input and the views leave out. With the
driver in, a session of our own on the same database and SPEF gave 272.2,
171.3, 81.5 and 46.3 ps, and the same setup and hold slack as sign-off
(+67.1 ps at SS, +8.2 ps at FF).

The port slack that ``views-check`` reads from the views' netlist, SPEF and
constraints still differs from sign-off's at the outputs (``m_axis`` setup
+206.2 ps at SS, against +228.5 ps). That is a difference of timers, not of
parasitics. For an output budget counted from a reference register, the
router's timer takes that register's early clock arrival and removes the
common path's pessimism, while sign-off's timer takes the late arrival.
OpenROAD on sign-off's copy of the database, with the same SPEF and
constraints, gave +228.5 ps. The
integration notes therefore quote sign-off's own port figures.

Damaged set
-----------

A copy of the new views with the 1.0 functional models (renamed to the new
library names) and the 1.0 SPEF at FF, both from the router's extraction,
was read with ``make views-check VIEWS_DIR=build/views_damaged``. Three
steps failed, with 91 and 84 arc figures more than 2 ps off at SS and FF
(up to 16.1 ps, at ``scan_in[2]``):

.. code-block:: text

   FAIL  SPEF at FF differs from sign-off's
   FAIL  abstract:slow:func
   problem: m_axis_tlast late on clk_pix 473.1 ps in the model, 481.7 ps in the layout
   problem: s_axis_tvalid late on clk_pix -78.9 ps in the model, -84.9 ps in the layout
   FAIL  abstract:fast:func
   problem: m_axis_tlast late on clk_pix 266.6 ps in the model, 273.3 ps in the layout
   3 failed

The 1.2 GHz grade
-----------------

``make views GRADE=1200`` writes the 1.2 GHz grade's views from its final
stage (``build/grade_1200/flow/6_final``) and the parasitics of its own
sign-off run (``build/signoff/rmsc_1200``) into
``build/grade_1200/views/``. The scripts take the folder from the
environment, and ``settings.tcl`` gives them the grade's 833 ps and its
SLVT libraries. Without ``GRADE`` the views of release 1.1 came out byte for
byte as before the change, every view compared.

``make views-check`` gained two items. The netlist sessions require the
grade's pixel period on ``clk_pix`` and on every crossing and reset bound of
the SDC views. With ``GRADE=1200`` a short script (``lef_dropin.py``)
compares the grade's abstract with release 1.1's in size, pin names,
direction, use, and every pin's layers and shapes, and leaves the
obstructions alone.

On the sources of commit ``5889a09``, with four threads, sign-off's timing
group on each layout wrote the SPEF files, and ``make views GRADE=1200``
took 28 s and ``make views-check GRADE=1200`` 17 s. Every read-back step of
the grade passed but one. The GDS and SPEF views equal their sources, the
stage-slack table ends in PASS (worst +56.4 ps, spread 96.0 ps), the clone
list holds 26 registers with 165 clones, all twelve sessions passed with 66
and 68 port arcs within 2 ps, and both SDC views carry 833 ps. The abstract
failed on its pins:

.. code-block:: text

   PASS  size 273.402 x 210.33 um against 273.402 x 210.33 um
   PASS  pin names, 85 against 85
   PASS  pin direction of 85 pins
   PASS  pin use of 85 pins
   FAIL  pin shapes and layers, 108 shapes of 85 pins
         clk_ring: M5 RECT 134.976 0 135 0.084 in place of M5 RECT 99.936 0 99.96 0.084
         m_axis_tdata[0]: M4 RECT 273.318 38.112 273.402 38.136 in place of M4 RECT 273.318 29.184 273.402 29.208

74 of the 83 signal pins sit elsewhere on their own edge and layer, up to
131.9 um away. The supply straps, ``clk_pix``, ``scan_in[3:0]`` and
``s_axis_tdata[15:12]`` are in place. The pin stage runs the pin placer on
each grade's own netlist within the same edge regions, so the pins fall
differently, and the grade needs release 1.1's pin places before it can
drop in. The same run on release 1.1's views passed all 17 steps.

To see the new items fail on one known fault each, we copied the grade's
views to ``build/grade_1200/views_damaged`` and put in release 1.1's
abstract, since the grade's own already fails, with the M4 shape of
``s_axis_tvalid`` moved up by 0.864 um (y = 33.12 to 33.984 um). We also
set the functional SDC's ``clk_pix`` period to 941 ps. ``make views-check
GRADE=1200 VIEWS_DIR=build/grade_1200/views_damaged`` failed three steps
and passed the rest:

.. code-block:: text

   FAIL  pin shapes and layers, 108 shapes of 85 pins
         s_axis_tvalid: M4 RECT 0 33.984 0.084 34.008 in place of M4 RECT 0 33.12 0.084 33.144
   FAIL  netlist:slow:func
   problem: the constraints carry 941.0 ps where the grade's pixel period is 833.0 ps
   FAIL  netlist:fast:func
   problem: the constraints carry 941.0 ps where the grade's pixel period is 833.0 ps
   3 failed

=======================================  ==============  ===========================
Figure                                   Release 1.1     1.2 GHz grade
=======================================  ==============  ===========================
Sign-off setup at SS (func)              +67.2 ps        +63.7 ps
Sign-off hold at FF                      +8.2 ps         +2.4 ps
Least ``clk_pix`` period of the model    873.9 ps        769.4 ps
Mean ``clk_pix`` arrival, views, SS      257.6 ps        256.5 ps
Mean ``clk_ring`` arrival, views, SS     63.5 ps         106.7 ps
Read-back steps failed                   0 of 17         1 of 22 (pin shapes)
=======================================  ==============  ===========================

Not checked for the grade: sign-off's other groups, among them the frozen
check, which also holds the pin order, and placement, routing, DRC, LVS,
power and drop. The views were not timed at a die. The grade's layout is
still being tuned, so these figures will be taken again.

Release 1.2 run
---------------

After the release 1.2 run (``make signoff SIGNOFF_OPTIONS=--release`` on
commit ``7d29780``, SIGNOFF PASS for both configurations), we ran ``make
views`` and ``make views-check`` in the same checkout on four threads, first
for release 1.1 and then with ``GRADE=1200``. They read the run's two
databases and the SPEF files of its two sign-off runs, and make rebuilt no
stage. The grade's pair ran only after the release run had ended, because
``make views`` rewrites the stage-slack table and the clone list in
``build/grade_1200/flow/reports``, which the run's own steps also write.

==========================  ===========  ===========
Figure                      Release 1.1  1.2 GHz
==========================  ===========  ===========
``make views``              25 s         32 s
``make views-check``        15 s         16 s
Read-back steps passed      17 of 17     22 of 22
==========================  ===========  ===========

Release 1.1's views came out as on commit ``5889a09``. Apart from the dates
in the GDS and SPEF headers every view is byte for byte the same, except
that the stage-slack table now also lists the parts of each stage's worst
path. The grade's abstract now passes against release 1.1's, since the pin
stage copies release 1.1's pins:

.. code-block:: text

   PASS  size 273.402 x 210.33 um against 273.402 x 210.33 um
   PASS  pin names, 85 against 85
   PASS  pin direction of 85 pins
   PASS  pin use of 85 pins
   PASS  pin shapes and layers, 108 shapes of 85 pins

The two LEF files differ only in the grade's obstructions of the SLVT
implant layers. The other read-back steps of the grade passed too, with 66
and 68 port arcs within 2 ps and 833 ps in both SDC views.

=======================================  ==========================  ==========================
Figure (grade)                           Commit ``5889a09``          Release 1.2 run
=======================================  ==========================  ==========================
Sign-off setup at SS (func)              +63.7 ps                    +54.1 ps
Sign-off hold at FF                      +2.4 ps                     +13.1 ps
Least ``clk_pix`` period of the model    769.4 ps                    778.9 ps
Mean ``clk_pix`` arrival, views, SS      256.5 ps                    253.7 ps
Mean ``clk_ring`` arrival, views, SS     106.7 ps                    64.1 ps
Stage slack, worst and spread            +56.4 ps, 96.0 ps           +52.0 ps, 108.7 ps
Register clones                          26 registers, 165 clones    22 registers, 161 clones
Read-back steps failed                   1 of 22 (pin shapes)        0 of 22
=======================================  ==========================  ==========================

The damaged copy was not read again, and the views were still not timed at
a die.

Not done
--------

The stage-slack script reads its stage from ``build/flow``. The ECO now
writes its stage ``7_eco`` there, and ``make views`` and ``make
views-check`` passed on it at commit ``bc6e6f0`` (every read-back step).
The views were not timed at a die, and the timing models have no power
data.
