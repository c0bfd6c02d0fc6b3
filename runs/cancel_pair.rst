CANCEL on a pair and around a pixel reset
=========================================

Two CANCEL cases of release 1.1 had no run: the procedure for a pair of
instances and the edge of the time in which a CANCEL can miss a pixel reset
(*Errai-RMSC design review*, items R14 and R12). Both now run from a third
test patch, ``eco/30_cancel_pair_tests.patch``, which ``make eco-src`` applies
after the RTL patch and the first test patch. It changes only the two
testbenches of the patched copy. The two-instance bench gets a run selected by
``+cancel``, so its 1.0 run is unchanged, and the top-level testbench gets two
new tests, ``cancel_reset_sweep`` and ``cancel_reset_hazard``. Neither test is
in the design list of the ECO, so sign-off's bench check still runs the same
twelve runs. Each new run has its own make target, built from
``build/eco/src``:

=========================  ====================================  ====================================
Target                     Run                                   Covers
=========================  ====================================  ====================================
``bench-pair-cancel``      two-instance bench, ``+cancel``       R14, CANCEL on both instances
``bench-cancel-sweep``     ``+test=cancel_reset_sweep``          R12, the edge of the unseen time
``bench-cancel-hazard``    ``+test=cancel_reset_hazard``         R12, a reset inside the unseen time
=========================  ====================================  ====================================

A target passes when the simulator exits 0 within 300 s and prints ``BENCH
PASS`` and no ``BENCH FAIL``. The pair bench ignores a plusarg that it does not
know, so ``bench-pair-cancel`` also asks for the line of its last case. Run on
a copy without the third patch, where the 1.0 run passes in place of the
CANCEL run, it fails. ``SIM=verilator`` runs the targets in Verilator instead
of the four-state simulator, as for the other bench targets.

Cancel on both instances
------------------------

The pair bench now judges a CANCEL as the interface gives it, for each node on
its own: a raised request that the node has not seen acknowledged, AT_FRAME
high, and ``(TARGET - FRAME) mod 256`` from 2 to 128 at the decoding and at the
settling edge. For FRAME it keeps the time of every start of frame. A start
more than 2 ring periods plus 3 pixel periods before an edge counts as seen
there, one less than 2 ring periods before it as not seen, and either value is
allowed in between. An OK drops the commit in the node's model, so a node that
applies it anyway fails on its output pixels. Every output pixel of both nodes
is compared with the model as in the 1.0 run. Besides, each output frame is
matched against the four configurations that the run uses, from the pixels in
which they differ, and the run prints which one each frame carries (``0`` for
the first, then ``A``, ``B`` and ``C``).

The run has 17 frames of 16 x 8, 3,000 pixel cycles apart, and three cases.
Each stages one changed register on both nodes, reads FRAME from node 0 and
writes COMMIT with AT_FRAME to both.

#. TARGET three frames ahead, then CANCEL to both at once. Both must be OK, and
   neither node may show configuration ``A``.
#. TARGET two frames ahead, and CANCELs in back-to-back packets, node 0 first,
   so that node 0 settles its CANCEL 66 ns before the next start of frame and
   node 1 decodes its own 114 ns after it. This is the review's case: node 0
   is OK, node 1 reads one frame ahead and is REFUSED, and the specification
   (*Cancel on both instances*) says that the pair then splits at TARGET with
   no LATE flag. The run checks that node 1 alone switches at TARGET and that
   STATUS.LATE reads 0 on both.
#. The same split, but with the start of frame between node 1's decoding edge
   (24 ns after it) and its settling edge (84 ns after it), so node 1 is
   refused at the settling edge only. The bench then follows the procedure and
   writes COMMIT again to the node whose CANCEL was carried out, with the same
   AT_FRAME and TARGET. Both must switch at TARGET with no LATE flag.

.. code-block:: text

   pair cancel timing: node 0 settles its CANCEL 66.1 ns before the start of frame, node 1 decodes its own 113.9 ns and settles it 173.9 ns after it
   pair cancel timing: node 0 settles its CANCEL 156.1 ns before the start of frame, node 1 decodes its own 23.9 ns and settles it 83.9 ns after it
   node 0: 17 output frames on configurations 00000000000000CCC, commits applied at frames '{'h0, 'he}, CANCELs carried out 3
   node 1: 17 output frames on configurations 000000000BBBBBCCC, commits applied at frames '{'h0, 'h9, 'he}, CANCELs carried out 1
   pair cancel 3 ahead: FRAME 2, TARGET 5, CANCEL OK and OK, first output frame on the withdrawn configuration none and none
   pair cancel split: FRAME 7, TARGET 9, CANCEL OK and REFUSED, first output frame on the new configuration none and 9, LATE 0 and 0
   pair cancel recovery: FRAME 12, TARGET 14, CANCEL OK and REFUSED, COMMIT again to node 0, first output frame on the new configuration 14 and 14, LATE 0 and 0
   BENCH PASS

Note that the procedure itself sends the CANCELs while TARGET is at least
three frames ahead, and one start of frame between the two settling edges then
leaves both nodes within the rule, as case 1 shows. The split needs TARGET two
frames ahead at node 0, which firmware meets when its FRAME read is one frame
old.

The pixel reset's edge
----------------------

The specification (*Pixel reset and CANCEL*) gives the refusal for a fall of
``rst_pix_n`` more than ``2 Tr + 4 Tp`` (43.76 ns at the bench's clocks)
before the settling edge, and says that a later fall can go unseen. It gives
no bound below which the reset is never seen. We take ``2 Tr + 2 Tp`` (41.88
ns) from the same derivation: the flag is set at the third ``clk_pix`` edge
after the fall, at least two pixel periods after it, and the settling edge
reads what the synchronizer's first stage took two ring edges before. The
sweep therefore asks for REFUSED above 43.76 ns, for OK up to 41.88 ns, and
allows either in between.

To step finer than the pixel period, the testbench now lets the pin fall at
any time between clock edges. The pixel queue holds the reset from the falling
``clk_pix`` edge before the rising edge that first samples it, and the pin
stays high until the chosen time. The fall is swept from 38 to 50 ns before
the settling edge in steps of 0.25 ns, 49 steps, for two targets.

- TARGET 2 ahead of FRAME 0. Both before and after the reset the target is
  within the rule, so only the flag can refuse. A second CANCEL once the flag
  has fallen shows what became of the commit: it is OK after a refused CANCEL,
  because the commit survived, and REFUSED after an OK one.
- TARGET 128 ahead of FRAME 1, which frame 0 after the reset is due at. Frame
  0 starts once the withdrawal has arrived. After a refused CANCEL it applies
  the commit, late, and after an OK one it must not.

.. code-block:: text

   cancel reset sweep: refused for a fall more than 43.76 ns before the settling edge, carried out up to 41.88 ns, either in between
   cancel reset sweep TARGET 2 ahead: 18 carried out, 31 refused, carried out for falls up to 42.50 ns, refused from 42.00 ns
   cancel reset sweep TARGET 2 ahead: carried out for a third edge up to 39.863 ns before the settling edge, refused from 40.011 ns
   cancel reset sweep TARGET 128 ahead: 18 carried out, 31 refused, carried out for falls up to 42.50 ns, refused from 42.25 ns
   cancel reset sweep TARGET 128 ahead: carried out for a third edge up to 39.883 ns before the settling edge, refused from 40.039 ns
   BENCH PASS

Every step agreed with the specification. In the RTL the outcome changes
between 42.00 and 42.75 ns, inside the band that allows either, and not
monotonically in the fall time: with TARGET 2 ahead, 42.00 ns is refused and
42.25 and 42.50 ns are carried out. What decides is the third rising
``clk_pix`` edge after the fall. Where it comes 40 ns (two ring periods) or
more before the settling edge the CANCEL is refused, and where it comes later
it is carried out:

.. code-block:: text

   cancel reset fall 42.00 ns before the settling edge, TARGET 2 ahead: third clk_pix edge 40.011 ns before it, REFUSED
   cancel reset fall 42.25 ns before the settling edge, TARGET 2 ahead: third clk_pix edge 39.863 ns before it, OK
   cancel reset fall 42.75 ns before the settling edge, TARGET 2 ahead: third clk_pix edge 40.508 ns before it, REFUSED

Inside the unseen time
----------------------

``cancel_reset_hazard`` runs the case that firmware must avoid. The pin falls
30 ns before the CANCEL's settling edge, for two ``clk_pix`` cycles, and frame
0 starts at the fifth edge after the fall, about 26 ns before the settling
edge, while the request is still high. TARGET is one that frame 0 is due at:
129 (128 ahead of FRAME 1), which makes the apply late, and 0 (126 ahead of
FRAME 130), which makes it on time. Three packets follow the CANCEL back to
back. The run checks what the specification states: the CANCEL is OK, frame 0
applies the commit and frame 1 does not, and COMMIT_PENDING and refused
staging writes last no more than two ring cycles past the settling edge. So
NODE_STATUS sampled four or eight edges after it must read COMMIT_PENDING 0,
staging writes decoded five and nine edges after it must be carried out, and
one decoded a single edge after it may be refused.

.. code-block:: text

   cancel reset hazard TARGET 129 from FRAME 1: CANCEL OK, 1 commit applied at frame 0, late 1
   cancel reset hazard TARGET 129: staging write decoded at settling edge + 1 REFUSED, NODE_STATUS 0000 sampled at + 8, staging write decoded at + 9 OK
   cancel reset hazard TARGET 129: STATUS 0030 after frames 0 and 1
   cancel reset hazard TARGET 0 from FRAME 130: CANCEL OK, 1 commit applied at frame 0, late 0
   cancel reset hazard TARGET 0: staging write decoded at settling edge + 5 OK, NODE_STATUS 0000 sampled at + 4, staging write decoded at + 9 OK
   cancel reset hazard TARGET 0: STATUS 0010 after frames 0 and 1
   cancel reset hazard: 2 CANCELs answered OK for a commit that frame 0 had applied
   BENCH PASS

The specification says that "STATUS has been cleared by the reset, so nothing
records the apply". That holds for TARGET 0 only. With TARGET 129 to 255 frame
0 applies the commit after its target, and *Frame numbers* and the interface's
row for a COMMIT whose target frame has already started both say that
STATUS.LATE is then set. The RTL sets it (STATUS 0x0030 above). The two
statements disagree for this case, so the run prints LATE for TARGET 129 and
does not check it. The rest of STATUS is checked, and LATE is checked to be 0
for TARGET 0.

Seen to fail
------------

Each run was made on release 1.0's RTL, where CANCEL answers BAD_ACCESS, and on
five changes of the patched ring node made in scratch copies that are not
kept, all with the final testbenches in the four-state simulator:

==============================================================  ============  ============  ============
RTL                                                             pair cancel   reset sweep   reset hazard
==============================================================  ============  ============  ============
Release 1.0                                                     FAIL          FAIL          FAIL
The pixel-reset flag does not refuse a CANCEL                   pass          FAIL          pass
Lower bound of the rule 1 in place of 2                         FAIL          pass          pass
An OK CANCEL does not drop the request                          FAIL          FAIL          pass
No CANCEL check at the settling edge                            FAIL          pass          pass
The flag refuses before its synchronizer                        pass          FAIL          FAIL
==============================================================  ============  ============  ============

The first lines of the failures:

.. code-block:: text

   1.0 RTL, pair:        BENCH FAIL at 9077.300 ns: node 0 ring_out at ring edge 455: got valid 1 sop 1 data 0b, expected valid 1 sop 1 data 03 (mask ff)
   1.0 RTL, sweep:       BENCH FAIL at 1417.300 ns: ring_out at ring edge 72: got valid 1 sop 1 data ab, expected response byte 0 = a3 (mask ff)
   1.0 RTL, hazard:      BENCH FAIL at 4977.300 ns: ring_out at ring edge 250: got valid 1 sop 1 data ab, expected response byte 0 = a3 (mask ff)
   flag, sweep:          BENCH FAIL at 43657.300 ns: CANCEL 2 ahead settling 44.00 ns after rst_pix_n falls: result 0
   lower bound, pair:    BENCH FAIL at 24637.300 ns: node 1 ring_out at ring edge 1233: got valid 1 sop 1 data 13, expected valid 1 sop 1 data 17 (mask ff)
   no drop, pair:        BENCH FAIL at 18947.388 ns: node 0 m_axis at edge 20115: got valid 1 user 1 last 0 data 0370, expected valid 1 user 1 last 0 data 02e2 (pixel 0, 0)
   no drop, sweep:       BENCH FAIL at 1877.300 ns: ring_out at ring edge 95: got valid 1 sop 0 data 01, expected response byte 3 = 00 (mask ff)
   settling edge, pair:  BENCH FAIL at 38677.300 ns: node 1 ring_out at ring edge 1935: got valid 1 sop 1 data 13, expected valid 1 sop 1 data 17 (mask ff)
   early flag, sweep:    BENCH FAIL at 2377.300 ns: CANCEL 2 ahead settling 38.00 ns after rst_pix_n falls: result 1
   early flag, hazard:   BENCH FAIL at 5321.355 ns: CANCEL settling 30 ns after rst_pix_n falls, TARGET 129: result 1

The change without the check at the settling edge is caught only by case 3 of
the pair run, where the start of frame falls between node 1's two edges.

Run times
---------

=================  ==============  ===================================  ===================================
Run                Simulated time  Four-state simulator, compile        Verilator, run alone
                                   and run
=================  ==============  ===================================  ===================================
pair cancel        55 us           0.9 to 1.5 s                         0.2 s
reset sweep        338 us          0.9 to 2.0 s                         1.0 to 1.6 s
reset hazard       17 us           0.4 to 1.0 s                         0.1 s
=================  ==============  ===================================  ===================================

The Verilator builds took 31 s for the pair bench and 7.4 minutes for the
top-level testbench, most of it C++ compilation on 4 threads.

The existing runs
-----------------

With the third patch in place, ``make eco-src`` applies all three patches
cleanly. The twelve runs of the patched top-level testbench pass in the
four-state simulator (``make bench`` with ``BENCH_FILES`` naming the patched
copy, 0.6 to 3.9 s each), and ``make bench-pair`` on the 1.0 sources still
passes with the same lines as before. ``signoff run signoff/rmsc_eco.toml
--only lock,design,bench -j 4`` on the patched copy gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        16 of 16 items passed, 356 s
   SIGNOFF PARTIAL rmsc_eco (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

Not checked
-----------

- The three new runs are not in the design list, so sign-off's bench,
  coverage, mutant and gate-level checks do not run them. They run only
  through their make targets, which are not yet part of ``make ci`` or ``make
  signoff``.
- The recovery COMMIT that arrives too late, where the LATE flag shows the
  split, is not run. The recovery in the pair run lands more than a frame
  before TARGET.
- STATUS.LATE after the hazard with TARGET 129 is printed, not checked, until
  the specification settles what it reads.
- The order-free band of the sweep rests on our bound of ``2 Tr + 2 Tp``,
  which the specification does not state.
- The pair run uses one ring phase and one seed. The sweep covers 49 phases
  between the reset's fall and ``clk_pix`` for each target, with a ring clock
  at 50 MHz only.
- The mutants above are our own changes. Sign-off's mutant check was not run
  on the new runs.
