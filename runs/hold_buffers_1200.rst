Hold buffers of the 1.2 GHz grade
=================================

Release 1.2's 1.2 GHz grade carries 1,634 hold buffers, 6.8% of its 23,887
logic cells, against 677 (3.0% of 22,641) in the 1.0625 GHz grade. Repair
names each buffer that it inserts for hold ``hold<N>``, in the clock-tree
stage and after global routing. We wanted to know where they sit and whether
clock skew or short data paths put them there. No fix was made.

Method
------

``make hold-buffer-classes`` (and ``GRADE=1200``) times the final database at
the fast corner with the flow's functional constraints, in which ``scan_en``
is left free, so the scan paths are timed as repair saw them. Wires are
extracted with the kit's rules. Each buffer takes the endpoint of the worst
hold path through its output, and the endpoint's class is the first whose
pin and instance patterns match:

================  ========  ====================================================================
Class             Pin       Instance or port
================  ========  ====================================================================
scan path         ``SI``    any flip-flop, and the ``scan_out`` ports
SRAM input        any       ``*.u_sram.u_macro``
window shift      ``D``     ``u_raw_window.u_window.s<N>_window`` and ``s<N>_pixel``, the same in ``u_chroma_window``
port register     ``D``     ``u_input.s0_*`` and ``u_output.*``, and the ``m_axis`` ports
ring and reset    ``D``     ``u_ring_node``, ``u_ring_reset``, ``u_pixel_reset``, and the ``ring_out`` ports
datapath          ``D``     the other pixel-domain units
================  ========  ====================================================================

There is no class for the rest, so a buffer whose endpoint no pattern names
fails the check, as does a report without one of its sections. The stray
buffer case (a ``hold<N>`` buffer put in memory in front of the blend clock
gate's enable) ended in ``HOLD BUFFER CLASSES FAIL: 1 buffers unclassified``.

The bare slack of an endpoint is its hold slack less the delay of the hold
buffers on its worst path. The skew is the capture clock's arrival, after the
common-path credit, less the launch clock's, so a positive skew takes hold
slack away. For a port the launch is the port's own arrival. The aligned
slack is the bare slack plus the skew, that is, the slack with both clocks
arriving together. An endpoint is caused by skew when the skew covers its
whole deficit below the repair margin (20 ps at 1.2 GHz, 15 ps at
1.0625 GHz), short when its capture clock comes no later than its launch
clock, and by both otherwise. As a cross-check the script also removes every
buffer in memory and times the bare design on placement estimates. For the
scan paths that gives a median bare slack of 15.9 ps against 13.9 ps by
subtraction.

Where they sit
--------------

All figures come from ``make hold-buffer-classes`` on commit ``1e6dd9d``,
reading release 1.2's final databases of both grades (``6_final``).

================  ==============  =========  ==============  =========
Class             1.2 GHz         Endpoints  1.0625 GHz      Endpoints
================  ==============  =========  ==============  =========
scan path         1,423 (87.1%)   1,334      480 (70.9%)     461
SRAM input        129 (7.9%)      91         131 (19.4%)     75
window shift      0               0          0               0
port register     26              13         25              13
ring and reset    23              14         22              13
datapath          33              33         19              19
total             1,634           1,485      677             581
================  ==============  =========  ==============  =========

The scan paths account for 943 of the 957 extra buffers. In the 1.2 GHz grade
1,334 of the 3,858 scan flip-flops (34.6%) have a buffer at their scan input,
against 461 of 3,867 (11.9%) in the 1.0625 GHz grade. They are found in every
unit, led by the interpolator (355), the
direction estimator (237) and the raw window (196). The window shift
registers have no buffer at their data pins in either grade. Their scan
inputs do (196 in the raw window and 106 in the chroma window at 1.2 GHz),
and those count as scan paths.

The SRAM inputs take about the same number in both grades. The script counts
129 there, while ``make hold-buffers`` counts 36, because most of these
buffers sit ahead of the inverter that drives the SRAM pin rather than
directly at it.

Cause
-----

Medians in ps at FF, with endpoints by cause:

================  =====  =====  =======  ====  =====  ====  =====  =====  =======
Grade and class   Bare   Skew   Aligned  Data  < 0    Skew  Both   Short  No need
================  =====  =====  =======  ====  =====  ====  =====  =====  =======
1.2, scan path    13.9   5.2    18.9     36.8  62     477   810    44     3
1.0625, scan      8.7    12.2   19.0     37.2  19     390   54     1      16
1.2, SRAM input   16.0   -9.2   6.0      66.0  8      14    11     36     30
1.0625, SRAM      9.3    -4.3   5.6      65.6  11     6     19     25     25
1.2, datapath     15.6   16.2   30.1     44.1  0      29    0      0      4
1.0625, datapath  15.1   15.5   30.6     45.4  0      9     0      0      10
================  =====  =====  =======  ====  =====  ====  =====  =====  =======

A scan hop is a wire from one flip-flop's ``QN`` to the next one's ``SI``,
with no logic between. With the clocks aligned it keeps about 19 ps of hold
slack at FF in both grades, since the same cells and wires make it. The
1.0625 GHz grade repairs to 15 ps, so a hop needs a buffer only where the
clocks are skewed against it. Those hops see a median skew of 12.2 ps, and
390 of 461 need a buffer for skew alone. The 1.2 GHz grade repairs to 20 ps,
just above what an aligned hop has, so almost any hop needs one. Its buffered
hops see only 5.2 ps of skew, and 854 of 1,334 are short of the margin even
with aligned clocks. The extra buffers therefore come from the higher repair
margin meeting a short data path, and skew decides only which hops go
first. Note that only 62 scan inputs would miss hold at all without their
buffers, while 1,269 sit between 0 and 20 ps.

The SRAM inputs are short paths. Their 50 ps hold takes most of a 66 ps data
path, and the SRAM clock comes only 9.2 ps (median) ahead of the registers
that launch into it, although the spurs aim at 40 ps ahead of the mean
register under placement estimates. At 30 of the 91 endpoints the buffers
are no longer needed on the final extraction.

The port registers (``s_axis`` into ``u_input.s0_pixel``) and the ring inputs
(``ring_in`` into ``u_ring_node.byte_data``) start at ports with a minimum
input delay of 0. The pixel port registers are clocked 18 to 21 ps after the
mean arrival to which that delay refers, and the ring paths hold only 12 ps of
data delay, so both would miss hold by 7 to 11 ps (median) without buffers. The few
datapath buffers sit on hops between stage groups on different gated trees
(chroma window into the blend's first stage, interpolator output into the
chroma buffer), where about 16 ps of skew takes the slack.

What was not checked
--------------------

Only the functional view of the flow was timed, which is the one that repair
worked on. Shift mode, where the scan hops are checked in sign-off, was not
analysed here. The wires are the router's extraction with the kit's rules,
not sign-off's, and the bare slack by subtraction leaves out the load that a
buffer takes off its driver. The re-timed cross-check disagrees by up to
6 ps on the port registers (-1.4 ps against -7.3 ps). The 1.0625 GHz
grade's release 1.1 database (``7_eco``) was not run, and it holds the same
677 buffers as ``6_final``. The check on missing report sections was not
seen to fail, since no case drops a section.
