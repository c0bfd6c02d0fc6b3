Stage-slack table against sign-off
==================================

The stage-slack table (``make stage-slack``, ``scripts/stage_slack.tcl``)
times the routed database in the router's own session. It extracts the
wires itself through the flow's corners and reads the functional
constraints with ``scan_en`` held low. Sign-off extracts the same layout
again and times it in its own timer. On base 2 of the 1.2 GHz grade the
table's worst stage read +36.2 ps, while sign-off's worst setup read
+49.4 ps. Release 1.3 of the same grade (``rmsc_1200_spare``, as the table
of runs gives it) read +52.0 and +54.0 ps. Release 1.3 of the 1.0625 GHz
grade (``rmsc_spare``) shows the same kind of gap, +56.6 against +67.2 ps.

Runs
----

On commit ``2d98f6b`` in a clean build folder, one after the other:
``make spare FLOW_THREADS=8``, ``make GRADE=1200 spare FLOW_THREADS=8`` and
``make GRADE=1200 BASE=2 final FLOW_THREADS=8``. ``make rebuild-check`` then found all 15 released files equal to
their digests. Base 2's table came out as in the release run (+36.2 ps,
spread 53.4 ps). Each layout was timed by ``signoff run signoff/NAME.toml
--only timing -j 4 --out build/signoff/timing_NAME``, which gave the
released figures again: +49.4, +54.0 and +67.2 ps of setup at SS in the
functional mode, with hold at +9.8, +13.1 and +8.2 ps at FF.

We then timed the same three databases in scratch sessions of the router
and of the open timer (OpenROAD) with sign-off's libraries and SDC. Each
session took either extraction and either timer, and we compared every
setup endpoint, and the worst paths line by line, against sign-off's own
endpoint list.

Cause
-----

The constraints are the same in both timers. ``write_sdc`` from the
table's session and sign-off's effective SDC differ only in units and in
the reference registers of the port budgets. Both have 28 ps of setup
uncertainty, 5% derates (10% on the SRAM), ``scan_en`` at 0 by case
analysis, propagated clocks and clock reconvergence pessimism removal. The
reference registers differ because the table reads the constraints before
any wire and sign-off reads its SPEF first. That moves the output ports
alone (up to 23 ps on ``m_axis_*``), and the table lists none of them.

Two things make up the difference.

- The extraction. The flow's extraction gives the median net 15% more wire
  capacitance than sign-off's (27.7 pF against 25.2 pF over base 2's
  25,086 nets) and about 2% less resistance. Sign-off sets a resistance on
  each cut layer before it extracts, and we did not check whether that
  accounts for all of it. On the worst paths the flow's wires carry 10 to
  22% more capacitance (11.15 against 9.20 fF over the 20 nets of the
  1.0625 GHz grade's worst path), which slows the data path by 2.6 to
  14.2 ps. On that path the clock reaches both registers 6.4 ps sooner in
  the flow's view, which cancels between launch and capture.
- The router's timer charges a delay for the inputs of a gate that carry
  one signal and so switch together (*Tools*, *Notes*). Sign-off's
  timer has no such term. On base 2 it falls on ``_26538_`` (AO21x2), whose
  A2 and B come from ``u_interpolator.s4_green_reciprocal[8]`` and
  ``[10]``. Synthesis kept both registers, and their D pins share one net.
  B falling to Y takes 56.3 ps in the router's view and 45.9 ps in
  sign-off's, on the same parasitics, slew and load.

The worst path of base 2's table (interpolator s5, ``s4_green_reciprocal[10]``
to ``s5_green_middle[21]``) split up by session (ps). The first three
columns are the router's timer, with the flow's wires, then with sign-off's
wires, then with the joint term off as well. The last is the open timer
with sign-off's libraries, SPEF and SDC, which reads sign-off's slack at
this endpoint (+55.26 ps).

==============================  ======  =============  ==============  ==========
Part of the path                Table   Sign-off SPEF  Joint term off  Open timer
==============================  ======  =============  ==============  ==========
Launch clock at CLK             304.26  304.42         304.42          304.48
Data path                       732.52  725.13         713.87          713.81
Capture clock, less the period  260.13  260.95         260.95          260.98
Pessimism removed               33.35   33.43          33.43           33.45
Setup time                      25.52   25.84          25.84           25.89
Slack                           +36.18  +43.99         +55.25          +55.26
==============================  ======  =============  ==============  ==========

The lines of the AO21 in the router's view with the flow's wires, then with
sign-off's wires and the term off:

.. code-block:: text

        5    3.36   26.96   56.95  481.34 v _26538_/Y (AO21x2_ASAP7_75t_L)
        5    3.33   25.05   45.94  468.25 v _26538_/Y (AO21x2_ASAP7_75t_L)

So base 2's worst path loses 7.8 ps to the extraction and 11.3 ps to the
joint term, 19.1 ps in all. Sign-off's worst endpoint,
``u_alias_blend.s1_lowpass_half[0][11]`` (blend s1), has no gate with the
term and reads +44.6 ps in the table, 4.8 ps under sign-off, from the
extraction alone. Hence the 13.2 ps between the two worst figures, each on
a path of its own. In release 1.3 of the 1.2 GHz grade the same endpoint is
worst in both (blend s1, ``s1_energy_half[21]``). There the gap is 2.1 ps,
all from the extraction, on a path with little wire (6.25 against
5.68 fF). In the 1.0625 GHz grade the table's worst path
(``g_direction[1].s2_gradient[14]``, +56.6 ps) reads +71.4 ps at sign-off,
and sign-off's worst (``s2_gradient[13]``, +67.2 ps) reads +60.1 ps in the
table, again from the extraction alone.

Sign-off's worst path of base 2 ends:

.. code-block:: text

                             -0.0280    1.0614   clock uncertainty
                              0.0261    1.0875   clock reconvergence pessimism
                             -0.0341    1.0534   library setup time
                                        0.0494   slack (MET)

Which figure the table gives
----------------------------

The hand-off table should give sign-off's figure. The specification's bars
on the table (every datapath stage positive, the arithmetic stages within
150 ps) are sign-off timing targets, and the block's other timing views are
written from the sign-off run's parasitics. An integrator who times the
block from the handed-off SPEF gets sign-off's slacks, so a table with
another worst path and 13 ps less cannot be matched with them. Nor is the
flow's figure a safe bound. At a few endpoints it reads up to 1.3 ps above
sign-off (base 2, ``u_alias_blend.s4_low_product[8]`` and ``[9]``). The
joint term may be a real effect, but sign-off's timer does not model it,
and the table is no place to add it.

``make stage-slack STAGE_SLACK_SIGNOFF=RUN`` now times the named sign-off
run's SS extraction with its Liberty copies, reads the SPEF before the
constraints and again after them as sign-off does, and turns the joint term
off. The run's DEF must equal the stage's byte for byte, and ``make
stage-slack-bugs`` shows a run with one SRAM moved by a site refused.
Without the variable the table is built as before, so the released views
rebuild as they are. ``make GRADE=1200 BASE=2 views
VIEWS_SIGNOFF=build/signoff/timing_1200_base2`` on commit ``0cf54bb`` gave
all 14 view files equal to those of ``2d98f6b``, the table included. The
derivative's views (``OUTLINE=tall``) take their own sign-off run's
parasitics by default (``VIEWS_STAGE_SLACK_SIGNOFF``).

Before and after
----------------

Before: ``make stage-slack`` on commit ``2d98f6b``, the same on
``0cf54bb``. After: ``make stage-slack
STAGE_SLACK_SIGNOFF=build/signoff/timing_NAME`` on commit ``0cf54bb``, with
``GRADE=1200 BASE=2``, ``GRADE=1200 STAGE=8_spare`` or ``STAGE=8_spare``.

=================================  ========================  ========================  ==============
Layout                             Table before              Table after               Sign-off setup
=================================  ========================  ========================  ==============
Base 2, 1.2 GHz                    +36.2 (interpolator s5),  +49.3 (blend s1),         +49.40
                                   spread 53.4               spread 44.1
Release 1.3, 1.2 GHz               +52.0 (blend s1),         +54.0 (blend s1),         +54.05
                                   spread 108.7              spread 109.5
Release 1.3, 1.0625 GHz            +56.6 (estimator s2),     +67.1 (estimator s2),     +67.15
                                   spread 142.1              spread 140.4
=================================  ========================  ========================  ==============

With the sign-off run's parasitics the worst stage reads sign-off's worst
setup within 0.1 ps on all three layouts, every arithmetic row within
0.25 ps of sign-off's slack at the same endpoint, and every other datapath
row within 0.7 ps (the SRAM rows). Base 2's table after the change, in
part:

.. code-block:: text

   Setup slack by stage, 6_final at the slow corner, sign-off's extracted wires, functional mode
   Parasitics and Liberty of the sign-off run in build/signoff/timing_1200_base2
   interpolator s5      arithmetic       144       52.2  u_interpolator.s4_color_reciprocal[2]$_DFF_P_/QN -> u_interpolator.s5_color_low[16]$_DFF_P_/D
   blend s1             arithmetic        68       49.3  u_chroma_window.u_window.s4_window[14]$_DFF_P_/QN -> u_alias_blend.s1_lowpass_half[0][11]$_DFF_P_/D
   Arithmetic spread 44.1 ps (blend s1 49.3 ps to interpolator s4 93.4 ps), limit 150.0 ps
   PASS

Hold margins in make signoff
----------------------------

``make signoff`` now runs ``hold-margins`` for base 2 after base 2's sign-off
run. ``TALL_STEPS`` holds the derivative's step, which resolves to
``build/tall/flow/5_1_grt.odb``, ``build/tall/flow/6_final.odb`` and
``build/signoff/rmsc_tall``, and is not yet part of the ``signoff`` target.
On commit ``0cf54bb``, ``make GRADE=1200 BASE=2 hold-margins
RECOVERY_SIGNOFF=build/signoff/timing_1200_base2`` passed with the release
run's needs (SRAM inputs 8.7 ps, scan hops 10.6 ps, scan inputs fed by ports
19.0 ps, against the 22 ps margin), and ``make GRADE=1200 BASE=2
hold-margins-bugs`` still caught the cut router list.

Derivative
----------

On the derivative's layout of commit ``b4ec384`` (``build/tall``), with the
sign-off run that recorded its figures (``signoff run
signoff/rmsc_tall.toml --record``):

=====================================================  ======================================================
Table                                                  Worst arithmetic stage
=====================================================  ======================================================
``make OUTLINE=tall stage-slack`` (flow's extraction)  +38.9 ps, interpolator s1 (``s4_window[21]`` to
                                                       ``s1_green_first[11]``)
``STAGE_SLACK_SIGNOFF=build/signoff/rmsc_tall``        +50.3 ps, interpolator s1 (``s4_phase_x[1]`` to
                                                       ``s1_green_first[11]``)
Sign-off's worst setup at SS                           +50.2 ps
=====================================================  ======================================================

The two timers differ by 11.4 ps here, as on base 2, and the table on
sign-off's parasitics agrees with sign-off within 0.1 ps. The spread of the
arithmetic stages is 123.6 ps on sign-off's parasitics (interpolator s6 at
+173.9 ps). We did not trace the derivative's difference path by path, so
how it splits between the extraction and the joint-input term is not
measured. The derivative's views take the table on its own sign-off run,
and so does its hand-off. ``make OUTLINE=tall hold-margins`` runs after the
derivative's sign-off run in ``make signoff``; its figures are in the run
record *Tall-outline derivative*.

Not checked
-----------

- Whether joint switching slows the AO21 on silicon was not judged. Its A2
  and B always switch together, because their registers load one net.
- The configuration row shows the path of the first path group to its
  worst endpoint, the crossing from ``u_ring_node.commit_target[1]``
  (+78.2 ps in the flow's view), and not that endpoint's worst path from
  ``u_config_sync.frame_number[1]`` (+56.1 ps, +63.4 ps at sign-off).
  Control rows carry no bar, and the row was left as released.
- ``hold-margins`` still times sign-off's parasitics in the router's
  timer with the joint term on. Its cross-check with sign-off found 626
  functional endpoints more than 1 ps apart (at most 14.0 ps), none within
  10 ps of the margin, and we did not check whether the term is the cause.
- The hold-margin step ran against the timing-only sign-off run, since it
  reads nothing else. Base 2's whole sign-off run, ``make signoff`` and the
  test command were not run.
- Only base 2's views were rebuilt. Release 1.3's views of either grade
  were not, though their tables take the same unchanged path.
- What in the two extractions makes the 15% of capacitance was not traced.
