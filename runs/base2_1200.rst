Base 2 of the 1.2 GHz grade
===========================

Base 2 is the 1.2 GHz grade laid out again by the grade's flow, in
``build/base2`` (``make GRADE=1200 BASE=2 final``), from release 1.3's
sources with REVISION's BASE set to 2. Release 1.3 of the grade drew
55.56 mW at TT on the sign-off workload, with 3,588.2 um2 of standard cells
and +54.0 ps of setup at SS. The locked goals are 55.0 mW, 3,540 um2 and
+40 ps. The levers are those that the specification's section *Power and
area recovery* measured on release 1.3.

Trials
------

Each trial is a whole flow run, from synthesis to ``6_final``, at 8
threads, in a build folder of its own (``build/b2tN``), with the settings
of the working tree at the time. Each row adds its change to the row
above, unless it says otherwise. Area is the standard-cell area of the
final DEF (taps, fill and decaps left out, spares in), and the setup column
headed "router" is the flow's own worst setup after global routing. The
sign-off columns come from ``signoff run`` with ``--only
power,slack,clocks,electrical`` on the trial's final layout (trial 10:
slack only).

=====  ===============================================  =======  =====  =====  ======  ========  ======  ======
Trial  Change                                           Area     Hold   SLVT   Router  Power     Setup   Hold
                                                        (um2)    bufs          setup   (mW)      (ps)    (ps)
=====  ===============================================  =======  =====  =====  ======  ========  ======  ======
0      Release 1.3's settings, no spares                3,470.2  1,576  16.6%  59.4    54.955    +74.0   +12.6
1      Spares fixed after placement                     3,583.8  1,611  26.4%  43.7
2      Spares fixed ahead of global placement           3,527.0  1,560  20.4%  57.7
3      Flip-flops to x1 (45 ps), scan inputs at 10 ps   3,449.0  671    21.1%  45.4    54.754    +61.5   +5.7
4      Classes: internal 8, scan hops 15, rest 20 ps    3,459.0  797    21.0%  45.4
5      Flip-flops to x1 RVT first, classes taken early  3,449.4  672    21.1%  41.0    54.688    +55.1   +5.7
6      BUFx8 and BUFx12 in the tree builder's list      3,429.8  642    18.2%  42.8    54.203    +51.5   +4.3
7      REVISION ties dont_touch (all stages again)      3,477.3  615    27.4%  40.7
8      Sites by logic density                           3,476.1  684    27.5%  44.9    55.019    +54.1   +6.7
9      BUFx6f added to the list                         3,463.0  760    16.1%  41.7    54.659    +54.5   +4.4
10     Scan-enable hold repaired                        3,461.0  783    16.6%  41.4              +50.4   +8.1
11     SLVT to LVT and LVT to RVT at 45 ps              3,459.9  769    8.2%   41.6    54.450    +44.8   +9.1
12     BUFx8 alone in the list                          3,478.4  696    9.6%   43.3
13     BUFx12 tree, leaves to BUFx8 after it            3,471.6  628    9.9%   42.0    54.132    +49.2   +9.4
14     Hold margins 10, 15 and 22 ps                    3,474.2  654    9.9%   42.0    54.143    +49.4   +9.8
=====  ===============================================  =======  =====  =====  ======  ========  ======  ======

Trial 0 shows that a fresh layout of the same netlist already lands near
the power goal (54.96 mW) without any lever, but 0.6 mW from one run to the
next is within the flow's own scatter: trials 6 and 8 differ only in the
REVISION ties and the spare sites, and read 54.20 and 55.02 mW. Trial 8 had
6,481 SLVT cells against trial 6's 4,261, and its logic drew 0.50 mW more.
The SLVT budget (28%) only caps the share, so the threshold recovery of
trial 11, which takes every cell back to a slower flavour where its paths
keep 45 ps, is what makes the result stable. It took the SLVT share from
16.6% to 8.2% and moved 3,047 LVT cells to RVT.

Spares placed after placement (trial 1) cost 15.7 ps of router setup and
113.6 um2 against trial 0, because the fixed clusters stood in gaps that
the repairs then needed. Placed ahead of global placement (trial 2) they
cost 1.7 ps and 56.8 um2, about their own 53.1 um2.

The tree builder makes more buffers when it may take smaller ones: 270
BUFx8 with BUFx8 alone (trial 12), and a clock tree of 310 cells with
BUFx6f in the list (trial 9) against 215 with BUFx12 alone (trial 3),
which drew 3.30 mW against 3.28 mW. Trial 13 builds the tree with BUFx12 and then
takes its 129 leaves, the buffers that drive only register clock pins, to
BUFx8. The skew stays within the bound (sign-off's clock check passed), and
the clock tree draws 2.81 mW against release 1.3's 3.50 mW.

Hold margins on base 2
----------------------

The class margins came from release 1.3's layout. ``make hold-margins`` on
trial 13 (its own global routes against sign-off's FF extraction of the
same layout, both modes) gave these largest differences between the
router's hold slack and sign-off's:

===============================  ==========  ============  ==========  ==========  ==========
Class                            Trial 13    Release 1.3   Trial 13    Trial 14    Trial 14
                                 margin      needed        needed      margin      needed
===============================  ==========  ============  ==========  ==========  ==========
Scan hops from a register        15 ps       12.3 ps       9.5 ps      15 ps       10.6 ps
Scan inputs fed by ports         20 ps       17.4 ps       19.2 ps     22 ps       19.0 ps
Scan-enable pins                 20 ps       not timed     7.0 ps      22 ps       13.6 ps
SRAM input                       8 ps        6.0 ps        8.2 ps      10 ps       8.7 ps
Window shift                     8 ps        3.5 ps        6.2 ps      10 ps       7.0 ps
Port register                    20 ps       16.5 ps       16.4 ps     22 ps       17.2 ps
Ring and reset                   8 ps        4.5 ps        2.2 ps      10 ps       2.6 ps
Datapath                         8 ps        4.9 ps        5.1 ps      10 ps       6.7 ps
===============================  ==========  ============  ==========  ==========  ==========

The SRAM inputs needed 0.2 ps more than their margin, and the scan inputs
fed by ports came within 0.8 ps of theirs. Sign-off still read +9.4 ps,
since no SRAM input ended at the margin, but the next layout could. Trial
14 therefore repairs the internal classes to 10 ps and what is left after
the scan hops to 22 ps. It added 26 hold buffers and changed nothing ahead
of hold repair, and it became the release. Measured again on trial 14
(``make hold-margins`` with trial 14's sign-off extraction), every class
needs less than its margin, and the SRAM inputs come closest, 1.3 ps under
theirs.

The scan-enable pins were not repaired for hold in trials 0 to 9, because
the flow made every path from ``scan_en`` false. Sign-off read +5.7 ps
(trial 3) and +4.4 ps (trial 9) from ``scan_en`` in shift mode at FF.
From trial 10 only the setup paths are false in the flow.

Where the power went
--------------------

``make power-breakdown`` on trial 14 against release 1.3's release run:

==========================  =========  ========  =========  =========
Group                       1.3 (mW)   Trial 14  1.3 (um2)  Trial 14
==========================  =========  ========  =========  =========
SRAMs, listed and stated    36.70      36.70
Flip-flops                  8.19       7.83      1,434.6    1,410.9
Combinational logic         6.74       6.63      1,917.8    1,917.9
Clock tree                  3.50       2.82      56.9       39.5
Hold buffers                0.43       0.17      125.1      52.1
Spares and REVISION ties    0.004      0.004     53.8       53.8
Total                       55.56      54.14     3,588.2    3,474.2
==========================  =========  ========  =========  =========

What each lever gained, against release 1.3 and the estimate of the
specification:

==================================  =============  ==================
Lever                               Estimate       Trial 14
==================================  =============  ==================
Hold by class                       0.148 mW       0.26 mW, 73.0 um2
Flip-flops to x1 and RVT            0.855 mW       0.36 mW, 23.7 um2
Clock leaves BUFx8                  0.270 mW       0.68 mW (tree)
Threshold recovery                  0.044 mW       about 0.2 mW
==================================  =============  ==================

The flip-flops gained less than estimated because the estimate took the
mean power of each drive from release 1.3, whose larger flip-flops sit in
busier stages. The clock tree gained more, because the leaves of trial 13
are fewer than release 1.3's (129 against 166) as well as smaller. The
threshold recovery figure is the difference between trials 10 and 11,
which differ in placement too, so it is only an indication.

What was not checked
--------------------

Only one seed of each setting was run, and the scatter between runs
(0.8 mW between trials 6 and 8) is larger than some of the gains. The
trials' sign-off runs left out every check but power, slack, clocks and
electrical. The hold margins rest on FF in both modes, and SS and TT,
where hold is easier, were not measured by class.
