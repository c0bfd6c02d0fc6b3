Scan enable in shift mode
=========================

Release 1.0 held ``scan_en`` by case analysis in both modes, at 0 in the
functional mode and at 1 in shift mode, and the flow makes its paths false.
Its buffer tree to the 3,867 scan multiplexers, the six clock-gate test pins
and the eight SRAM chip enables was therefore never timed, and the timing
models had no arc for it, so a die could not budget its scan-enable network.

Change
------

The shift constraints of commit ``db7fbf4`` no longer hold ``scan_en``. It
is timed with the other ``clk_pix`` inputs on the locked shift budget (input
delay 0 to 2 ns from the mean clock arrival, with a ``BUFx2_ASAP7_75t_R``
driver). The functional constraints are unchanged, and so is the layout.

Timed against ``clk_pix`` alone, the enable's 240 loads in the ring domain
(chain 7) fell under the common crossing bound of 941 ps, which counts from
the 2 ns input delay, and missed it by 2.4 ns. Both clock ports carry the
one shift clock in this mode, so those paths now get one shift period
(``set_max_delay 10000 -ignore_clock_latency``), and their hold check stays
dropped, as for every crossing from ``clk_pix``.

We first tried a second input delay on ``clk_ring`` with the launch on the
other clock cut by ``set_false_path -through``. The timer crashed on
``-through`` a net, and with ``-through`` the port, sign-off's constrained
check found the two crossings without a bound and its exceptions check found
that neither false path matched a path. That version was dropped.

Run
---

``signoff run signoff/rmsc.toml --only
slack,sdc,constrained,exceptions,electrical,clocks -j 4 --out
build/signoff/shift`` read the unchanged 1.0 layout (the final DEF of
``ab36313``) with the constraints of ``db7fbf4`` and took 3 min 43 s. Its own
extraction equals that of the release run, apart from the date line.

===========  =========  ==============================================
Check        Result     Items
===========  =========  ==============================================
slack        fail       33 of 36, hold in shift mode at SS, TT and FF
clocks       pass       16 of 16
electrical   pass       13 of 13
sdc          pass       21 of 21
constrained  pass       19 of 19
exceptions   pass       3 of 3
===========  =========  ==============================================

.. code-block:: text

   fail hold/shift/SS: -0.00799 ns (at least 0), scan_en to u_direction_estimator.g_direction[4].s2_gradient[2]$_DFF_P_/SE; 6 of 11685 endpoints miss, by 0.03842 ns in all
   fail hold/shift/TT: -0.011362 ns (at least 0), scan_en to u_direction_estimator.g_direction[4].s2_gradient[1]$_DFF_P_/SE; 6 of 11685 endpoints miss, by 0.06191 ns in all
   fail hold/shift/FF: -0.014067 ns (at least 0), scan_en to u_direction_estimator.g_direction[4].s2_gradient[2]$_DFF_P_/SE; 6 of 11685 endpoints miss, by 0.07232 ns in all

Worst paths from scan_en
------------------------

The slacks come from the run's path list (``sta.tsv`` of each mode and
corner). The ring-domain rows come from a session of our own in the router,
which read the same database, the run's SPEF and the same constraints, and
gave the ``clk_pix`` figures of the run to 0.4 ps.

======  =====  =======  ====================================================================  ==========
Corner  Check  Loads    Endpoint                                                              Slack (ps)
======  =====  =======  ====================================================================  ==========
SS      setup  pixel    ``u_input.s1_pixel[5]$_SDFF_PP0_/SE``                                 +5,987.7
SS      setup  ring     ``u_ring_node.g_frame_sync[7].u_frame_sync.stage1$_DFF_P_/SE``        +6,675.3
SS      hold   pixel    ``u_direction_estimator.g_direction[4].s2_gradient[2]$_DFF_P_/SE``    -8.0
FF      setup  pixel    ``u_raw_buffer.u_row_buffer.s1_pixel[8]$_DFF_P_/SE``                  +7,046.2
FF      setup  ring     ``u_ring_node.g_status_sync[5].u_status_sync.stage1$_DFF_P_/SE``      +7,324.4
FF      hold   pixel    ``u_direction_estimator.g_direction[4].s2_gradient[2]$_DFF_P_/SE``    -14.1
======  =====  =======  ====================================================================  ==========

Setup is no concern. The longest branch of the tree takes 1.9 ns at SS
through 19 buffers and two inverters, against 8 ns left after the input
delay. The session's path at SS, in ps:

.. code-block:: text

   2000.0 2292.1 ^ input external delay
      4.9 2297.0 ^ scan_en (in)
     59.6 2356.6 ^ input1521/Y (BUFx2_ASAP7_75t_R)
     96.7 2453.3 ^ rebuffer696/Y (BUFx4_ASAP7_75t_R)
    ...
    110.9 4161.9 ^ rebuffer862/Y (BUFx2_ASAP7_75t_R)
      4.1 4166.0 ^ u_input.s1_pixel[5]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_R)
          4166.0   data arrival time
          10154.1   data required time
           5988.1   slack (MET)

Hold misses at six registers of the direction estimator
(``g_direction[4].s2_gradient[1]`` to ``[5]`` and
``g_direction[5].s2_gradient[5]``). The port buffer ``input1521`` drives
their scan-enable pins directly, beside the buffer chains. At FF the enable
reaches them 25.6 ps after the clock edge at the reference register of the
port budget, and they are clocked 23.9 ps after that edge, which leaves
nothing for the 10 ps hold uncertainty and the 5.8 ps hold time. The run's path at FF, in
ns:

.. code-block:: text

                      0.0000    0.1593 v input external delay
     1    1.2235    0.0064    0.0019    0.1613 v scan_en (in)
     8    9.6223    0.0297    0.0220    0.1832 v input1521/Y (BUFx2_ASAP7_75t_R)
                    0.0300    0.0017    0.1849 v u_direction_estimator.g_direction[4].s2_gradient[2]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
                                        0.1849   data arrival time
                    0.0201    0.0025    0.1832 ^ u_direction_estimator.g_direction[4].s2_gradient[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0100    0.1932   clock uncertainty
                              0.0058    0.1990   library hold time
                                       -0.0141   slack (VIOLATED)

The flow leaves these paths false, so its hold repair never saw them. The
1.0 layout stays as built. The miss needs about 15 ps of delay on that one
branch at FF (20 ps with the margin of the flow's hold repair), which an
ECO on the routed database can add. Until then the slack check fails in
shift mode.

Before and after
----------------

=========================================  ==================  ==================
Figure                                     Release run 1.0     This run
=========================================  ==================  ==================
scan_en endpoints timed in shift mode      0                   3,881 setup, 3,633 hold
Shift setup at SS, whole block             +327.7 ps           +327.7 ps
Shift hold at SS                           +33.6 ps            -8.0 ps
Shift hold at FF                           +8.3 ps             -14.1 ps
Functional setup at SS, hold at FF         +67.2 ps, +8.3 ps   +67.2 ps, +8.3 ps
Timed endpoints                            16,196              20,077
Exceptions, excepted endpoints             8, 528              8, 1,248
=========================================  ==================  ==================

Not run or not judged
---------------------

- The rest of sign-off was not run, because the layout did not change.
  ``--only crossings`` was run on its own (``--out build/signoff/crossings``)
  and failed in shift mode. With the scan multiplexers no longer held on
  their scan inputs, both reset pins now reach their synchronizers in this
  mode, and the reset's crossing entry in the sign-off configuration names
  the functional mode only. That entry must cover shift mode too. A scratch
  copy of the configuration with ``modes = ["func", "shift"]`` on it, kept
  in the build folder, passed the crossings check (10 of 10 items).
- The figures that ``runs/signoff.csv`` records change with the new
  constraints (timed and excepted endpoints, the longest maximum delay and
  the hold slack), so the next whole run needs a recorded run beside it.
- Sign-off checks no hold at the 240 ring-domain scan-enable pins. A session
  of our own, with ``scan_en`` counted from the mean ``clk_ring`` arrival,
  gave +460.5 ps there at SS and +228.8 ps at FF. The eight SRAM chip
  enables have a setup check only.
