CANCEL tests
============

Release 1.1 adds the write-only ring register CANCEL (0x08). Its tests live in
the patched testbench and model, ``eco/20_cancel_tests.patch``, which
``make eco-src`` applies to ``build/eco/src`` after the RTL patch. The bench
keeps its twelve runs and every 1.0 test. The CANCEL tests are folded into
six of the runs, so the design list ``eco/design.json`` is unchanged.

How the bench judges a CANCEL
-----------------------------

The model now knows CANCEL as a write-only address that waits for the
pixel-reset flag, and the bench answers it from the state at its decoding and
its settling edge, as the interface gives. For FRAME the bench keeps the time
of every change of the frame number. A start of frame whose TUSER transfer lies
more than 2 ring periods plus 3.5 pixel periods before an edge is taken as seen
at that edge, one less than 2 ring periods minus half a pixel period before it
as not seen, and in between both values are allowed. The acknowledge is
treated the same way. Where the node may have seen either, the bench accepts
either result and then follows the one it got. A CANCEL answered OK for a
commit that the model has already applied fails the run. An OK drops the
commit in the model, so a DUT that applies it later fails on its output
pixels or its STATUS.

Tests and the interface rows they cover
---------------------------------------

==================  ======================================================================  ==============================================
Run                 Test                                                                    Row of *Outcomes where requests meet*
==================  ======================================================================  ==============================================
ring                CANCEL with nothing pending, data 0x0000 and 0xFFFF: REFUSED            CANCEL with no commit pending
ring                CANCEL of a pending commit with AT_FRAME low: REFUSED, applied at the   CANCEL of a commit with AT_FRAME low, Read of
                    next frame. A read of CANCEL: BAD_ACCESS                                CANCEL
at_frame            TARGET 0, 1, 2, 128, 129 and 255 frames ahead: REFUSED, REFUSED, OK,    The two ``(TARGET - FRAME) mod 256`` rows
                    OK, REFUSED, REFUSED. Frames follow each, and the bench checks the
                    frame that applies the commit and LATE (set for 129 and 255)
at_frame            After an OK CANCEL the staging registers read back the withdrawn        CANCEL register description
                    values and take writes. A second CANCEL is REFUSED, although TARGET
                    and AT_FRAME are kept, because no request is raised
at_frame            COMMIT 3 frames ahead and CANCEL back to back: OK, never applied.       CANCEL in the packet right after a COMMIT
                    COMMIT with AT_FRAME low and TARGET within the rule, then CANCEL:
                    REFUSED
at_frame            CANCEL followed in the next packet by a NODE_STATUS read (0), a         Staging write or COMMIT in the packet right
                    staging write (OK) or a COMMIT (OK, applied at the next frame)          after an OK CANCEL
at_frame            CANCEL just after the start of frame that applied the commit, and       CANCEL after the acknowledge is seen
                    again after the handshake: REFUSED
protocol            The race sweep below                                                    The TARGET 1 and 2 rows, CANCEL while FRAME
                                                                                            changes between the decoding and settling edge
commit              Full-width frames (4,096 x 8), COMMIT three frames ahead with another   ``(TARGET - FRAME) mod 256`` from 2 to 128
                    blend and curve, CANCEL in the first frame. All five frames stay
                    bit-exact on the old configuration, the staging registers read back
                    the new values, and a later COMMIT takes them
pixel_reset_ring    A short pixel reset that starts one ring cycle before the CANCEL's      CANCEL with the pixel-reset flag seen, Pixel
                    decoding edge, one whose pin falls about 60 ns before its settling      reset while a commit is pending
                    edge, and a CANCEL decoded in a reset: REFUSED. With TARGET 126 ahead
                    the commit survives and is applied, late, at frame 0. With TARGET 5
                    ahead, within the rule on both sides of the reset, only the flag
                    refuses, and a CANCEL once the flag has fallen is OK
pixel_reset_ring    CANCEL settling about 20 ns and 40 ns after ``rst_pix_n`` falls,        CANCEL settling within 44 ns after
                    TARGET 126 ahead of the old FRAME: OK, and frame 0, for which that      ``rst_pix_n`` falls
                    target would be due, does not apply it
reset_ring          CANCEL decoded, then a ring reset before it settles: no response, and   Ring reset with a CANCEL in flight
                    the commit is lost with the reset
==================  ======================================================================  ==============================================

The race at the margin's edge
-----------------------------

Each step of the sweep commits a configuration that differs from the active
one, reads FRAME, sends CANCEL at a known ring edge, and starts three frames
of 16 pixels that end early at the TUSER of their row 1, 47 cycles apart,
then one whole 16 x 8 frame that shows which configuration is active. The
offset is the time from the CANCEL's settling edge to the TUSER transfer of
the first of them, from -130 to +20 pixel cycles in steps of 2, 76 steps for
each TARGET. With TARGET 2 ahead an OK must leave the commit unapplied and a
REFUSED must apply it at TARGET, and the bench also asks for OK from offset 0
on. TARGET 1 ahead must always be REFUSED and applied at TARGET. We added
TARGET 129 ahead, the case that the specification gives for the check at the
decoding edge: it must always be REFUSED and is applied, late, at the first
of the frames.

.. code-block:: text

   cancel race 2 frames ahead: 32 carried out, 44 refused, the last refused at offset -44
   cancel race 1 frames ahead: 0 carried out, 76 refused, the last refused at offset 20
   cancel race 129 frames ahead: 0 carried out, 76 refused, the last refused at offset 20

With TARGET 2 ahead the node switches from REFUSED to OK between offsets -44
and -42, where the first start's frame number reaches the settling edge's
synchronizer (2 ring periods plus 2 pixel periods, 44.5 cycles). The
outcome never disagreed with the model's view of FRAME at either edge.

Seen to fail on the 1.0 RTL
---------------------------

The patched bench was run in Verilator against the unpatched RTL, where CANCEL
answers BAD_ACCESS. Five runs fail, for example:

.. code-block:: text

   BENCH FAIL at 32657.300 ns: ring_out at ring edge 1634: got valid 1 sop 1 data 5b, expected response byte 0 = 57 (mask ff)
   BENCH FAIL: 4 errors in run ring
   BENCH FAIL: 10 errors in run protocol
   BENCH FAIL: 4 errors in run commit
   BENCH FAIL: 3 errors in run pixel_reset_ring
   BENCH FAIL: 10 errors in run at_frame

The reset_ring run passes there, because a CANCEL cut off by the ring reset
looks the same whatever the node would have answered.

Sign-off on the patched copy
----------------------------

``make eco-src`` and then ``signoff run signoff/rmsc_eco.toml --only
lock,design,bench,coverage,mutants -j 4`` ran with the patch of commit
740e37b, in a clone with no lock file beside it, so the lock check had
nothing to compare and reported N/A. The other four checks passed.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 820 s
   PASS  coverage     3 of 3 items passed, 834 s
   PASS  mutants      2 of 2 items passed, 1005 s
   SIGNOFF PARTIAL rmsc_eco (not signed off): 4 passed; not applicable: lock

=================================  =====================  =====================
Figure                             1.0 release run        Patched copy, 740e37b
=================================  =====================  =====================
Line coverage                      491 of 491 (100%)      491 of 491 (100%)
Branch coverage                    177 of 178 (99.4%)     177 of 178 (99.4%)
Mutants, all modules (bar 85%)     27 of 30 (90%)         27 of 30 (90%)
Mutants, control logic (bar 70%)   18 of 20 (90%)         18 of 20 (90%)
=================================  =====================  =====================

The branch left open is the same as in 1.0 (``rmsc_input.sv`` line 191,
``else``). The draw did not move outside the ring node, and its survivors are
the five of the 1.0 release run (15, 28, 30, 90 and 106: clock-gate enables
held open and a tap constant that the reciprocal truncates, as read in the
earlier mutant runs). None of them is in the ring node. Of the 17 ring-node
mutants drawn, 15 were caught and 2 proved equivalent. Two touch CANCEL, 31 (``cancel_allowed`` inverted
in the decoding check) and 93 (``commit_at_frame`` stuck at 0), and both are
caught by the pixel_reset_ring run.

Because the draw reached CANCEL only twice, we also ran 15 changes of our
own to its logic, each selected by a plusarg in a scratch copy of the
patched ring node that is not kept, through all twelve runs in Verilator:

=====  ===============================================================  ==============================
Probe  Change                                                           Caught by
=====  ===============================================================  ==============================
1      no CANCEL check at the decoding edge                             none
2      no CANCEL check at the settling edge                             protocol
3, 4   lower bound 1 or 3 in place of 2                                 protocol, at_frame
5      upper bound 129 in place of 128                                  protocol, at_frame
6      upper bound 127 in place of 128                                  at_frame
7      request term always true                                         at_frame
8      acknowledge term ignored                                         none
9      AT_FRAME term always true                                        at_frame
10     an OK CANCEL does not drop the request                           commit, pixel_reset_ring,
                                                                        at_frame
11     CANCEL not refused by the pixel-reset flag                       pixel_reset_ring
12     FRAME - TARGET in place of TARGET - FRAME                        commit, pixel_reset_ring,
                                                                        protocol, at_frame
13     the request dropped at every CANCEL, refused or not              ring, pixel_reset_ring,
                                                                        at_frame
14     CANCEL readable                                                  ring
=====  ===============================================================  ==============================

Probe 11 survived the first version of the tests, because every TARGET
there lay outside the rule once FRAME restarted at 0, so the margin refused
the CANCEL as well as the flag. The TARGET 5 case above was added for it.
Probes 1 and 8 stay. Each check covers the other. The node sees the
acknowledge no later than the new frame number, because the acknowledge
rises at the start of frame and the Gray copy one pixel cycle after it, and
both pass a two-stage synchronizer. So where the decoding edge reads 129 and
the settling edge 128, the settling edge also sees the acknowledge, or the
request has already dropped. With both removed (probe 15) the protocol run
fails at the 129 sweep, on a CANCEL answered OK for an applied commit.

Run times
---------

Simulated time and wall time in Verilator. The 1.0 column comes from
``make bench SIM=verilator`` on the 1.0 sources, the other from the bench
check's logs.

==================  ===================  ===================
Run                 1.0 bench on 1.0     Patched bench
==================  ===================  ===================
workload            94 us, 0.9 s         94 us, 0.8 s
edges               29 us, 0.2 s         29 us, 0.1 s
reset_pixel         24 us, 0.2 s         24 us, 0.1 s
reset_ring          20 us, 0.1 s         30 us, 0.2 s
blanking_reset      69 us, 0.2 s         69 us, 0.1 s
ring                50 us, 0.1 s         51 us, 0.1 s
commit              18 us, 0.1 s         311 us, 2.1 s
pixel_reset_ring    62 us, 0.4 s         112 us, 0.6 s
protocol            15 us, 0.1 s         933 us, 2.6 s
at_frame            137 us, 0.8 s        179 us, 0.6 s
random, seed 1      43 us, 0.2 s         43 us, 0.1 s
random, seed 2      46 us, 0.1 s         46 us, 0.1 s
==================  ===================  ===================

The twelve runs take about 7.5 s of wall time together, against the 40 s
that the bench check allows. In the four-state simulator that ``make bench``
uses by default, with ``BENCH_FILES`` naming the RTL, model and testbench
in ``build/eco/src``, the same twelve runs pass in 14 s, compilation included. The watchdogs of the commit and protocol
runs were raised to 500 us and 1.5 ms.

Not checked
-----------

- The row for a CANCEL to both instances around a start of frame needs the
  two-instance bench, which has no CANCEL test yet.
- That TARGET and AT_FRAME keep their values after an OK CANCEL cannot be
  seen at the ports, since COMMIT reads as 0 and the next COMMIT writes both.
- The hazard of a pixel reset while a CANCEL is in flight, with TARGET 0 or
  129 to 255, is a case that firmware must avoid. The tests start no frame
  before the withdrawal arrives, so frame 0 never applies the commit there.
- The pixel-reset cases use falls about 20, 40 and 60 ns before the settling
  edge and do not sweep the 44 ns boundary.
- The gate-level runs of the bench (gatesim) were not run.
