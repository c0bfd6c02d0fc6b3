Register clones
===============

The raw window's color phase reaches the mask logic of every direction, and
at the first global placement its two bits drove up to 995 logic pins
through trees of buffers and inverters that synthesis had built without
knowing where the loads would sit. The placed worst paths all started there.
A new layout stage, ``3_1_clone``, now runs between the first global
placement and scan stitching. It takes the raw window's output stage, the
selected direction and the blend weight by name, counts each register's
logic loads through its tree, and clones every register with more than 16.
The tree goes, the loads are cut into clusters of at most 16 by location,
and each extra cluster gets a copy of the register (the same scan master)
at its centre. Loads that the tree inverted get one inverter per cluster.
The chains are stitched afterwards, so every copy is a scan flip-flop in a
chain of its domain.

The limit of 16 comes from the load that a register can carry before it
loses more than a buffer stage. A load in the band costs about 1.3 fF, and
each fF adds about 1.3 ps to an SDFHx4 at SS, so 16 loads cost 27 ps, which
is what a lightly loaded BUFx4f takes.

Clones
------

Twelve of 262 candidates crossed the limit and got 152 copies. The blend
weight stayed below it (13 loads at most, in a 2 x 4 um box). Fanout counts
logic pins through buffers and inverters.

=========================================  =====  ======  ==============
Register                                   Loads  Copies  Loads per copy
=========================================  =====  ======  ==============
``u_raw_window.s4_phase_y[0]``             995    62      15 or 16
``u_raw_window.s4_phase_x[0]``             858    53      15 or 16
``u_raw_window.s4_phase_x[1]``             452    28      15 or 16
``u_raw_window.s4_phase_y[1]``             31     1       15 or 16
``u_raw_window.u_window.s4_window[68]``    19     1       9 or 10
``u_raw_window.u_window.s4_window[55]``    18     1       9
``u_raw_window.u_window.s4_window[78]``    18     1       9
``u_raw_window.u_window.s4_window[107]``   17     1       8 or 9
``u_raw_window.u_window.s4_window[108]``   17     1       8 or 9
``u_direction_estimator.s3_direction[2]``  19     1       9 or 10
``u_direction_estimator.s3_direction[0]``  18     1       9
``u_direction_estimator.s3_direction[1]``  17     1       8 or 9
=========================================  =====  ======  ==============

The stage writes the whole list to ``build/flow/reports/clone_list.csv``,
one row for each register and each copy, the register's own row first:

.. code-block:: text

   register,clone,fanout
   u_direction_estimator.s3_direction[0]$_DFF_P_,u_direction_estimator.s3_direction[0]$_DFF_P_,9
   u_direction_estimator.s3_direction[0]$_DFF_P_,u_direction_estimator.s3_direction[0]$_DFF_P__clone1,9
   u_raw_window.s4_phase_y[1]$_DFF_P_,u_raw_window.s4_phase_y[1]$_DFF_P_,16
   u_raw_window.s4_phase_y[1]$_DFF_P_,u_raw_window.s4_phase_y[1]$_DFF_P__clone1,15

Results
-------

``make final`` ran from the stored first global placement on four threads.
Placed slack is at SS with ideal clocks, and final slack is extracted, setup
at SS and hold at FF.

===============================  ==========  ==========
Figure                           Before      After
===============================  ==========  ==========
Scan flip-flops                  3,203       3,355
Flops per ``clk_pix`` chain      432 or 433  454
Buffers, placed                  798         695
Inverters, placed                4,624       4,701
Buffers, final                   1,687       1,618
Inverters, final                 4,598       4,764
Placed worst slack (ps)          +29.0       +17.2
Final setup WNS at SS (ps)       +28.0       +41.5
Final hold WNS at FF (ps)        +10.8       +10.6
``clk_pix`` skew at SS (ps)      not kept    47.4
===============================  ==========  ==========

The final worst path is no longer a phase path. The placed worst slack fell
by 12 ps, because a cluster's inverted loads now share one inverter where
the old tree had given the critical XNOR one of its own:

.. code-block:: text

   u_raw_window.s4_phase_x[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)   10 loads   63.5 ps
   u_raw_window.s4_phase_x[1]$_DFF_P__true/Y (INVx4_ASAP7_75t_L)  8 loads   23.6 ps
   slack 17.2 ps at u_interpolator.g_direction[0].s1_color_second[14]

The repair against the built clock tree more than makes this up in the
final layout, so the inverter rule was left as it is.

Equivalence
-----------

``make equiv`` on the stitched netlist gave no answer. The check spent its
whole 900 s budget and found no relation between the registers, with 493
registers left without a partner (its messages are kept in the tool notes,
Log excerpts).

Without clones the same job proved the netlist in 1.2 min (see Equivalence
of the stitched netlist), so the copies are the likely cause. A missing answer fails CI as a difference does, so
the stage must not land until the check passes again.

The sign-off command's own checks on the final layout,
``signoff run signoff/rmsc.toml --only equiv,rtl,structure,crossings``, all
passed, and the rtl check followed the copies without a ``[[retimed]]``
entry:

==========  ==========================================================
Check       Result
==========  ==========================================================
structure   7 of 7, 32 s
equiv       6 of 6, 53 s, compared with scan_en = 0
rtl         7 of 7, 274 s, 396 of 10,525 points rest on random cycles
crossings   6 of 6, 66 s
==========  ==========================================================

Not run here: the rest of sign-off, the scan shift simulation and
the four-state reset check.
