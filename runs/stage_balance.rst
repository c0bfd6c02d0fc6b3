Balancing the arithmetic stages
===============================

The per-stage slack table (``make stage-slack``) groups the functional
endpoints of the routed design by unit and stage register and gives each
stage's worst setup slack at SS. Its first run, on the routed database of
commit ``559ff31``, failed on the spread of the arithmetic stages:

.. code-block:: text

   interpolator s3      arithmetic       179      730.6  ...s2_color_sum[0] -> ...s3_color_sum[0]
   blend s6             arithmetic        10      661.3  ...s5_corrected[11] -> ...s6_value[8]
   Arithmetic spread 702.6 ps (estimator s2 28.0 ps to interpolator s3 730.6 ps), limit 150.0 ps

The interpolator's third stage only delayed the two sums to meet the
direction, and the blend's last stage held the saturation alone. The
estimator's three stages are full, and the fixed latencies keep work from
moving between units, so the interpolator and the blend had to be balanced
within themselves until each of their stages lies within 150 ps of the
estimator's worst.

Changes
-------

In the interpolator, the adder tree of each direction now ends in three
partial sums instead of two halves. Stage 2 adds the first two and stage 3
adds the third, so both carry one adder. The high slice of every reciprocal
(bits 14 to 19) has at most two bits set, for every direction and phase, so
the select stage takes its product as two shifted copies of the chosen sum,
and the multiply stage keeps the low and middle slices. An elaboration check
reports an error if a reciprocal ever breaks that rule. The estimate is split
at bit 13 of the sum. Stage 6 adds the four terms' low 13 bits for their
carry and their upper bits apart, and stage 7 adds the carry ahead of the
difference and its clamp.

In the blend, the energy sum moved from stage 2 to stage 3, ahead of the
curve. The weight times the offset is now two partial products in stage 4
(weight bits 0 to 2 and 3 to 4), added in stage 5. Stage 6 rounds, adds the
centre value and saturates. G sites, and every site while ENABLE is 0, now
pass the centre value through in stage 6 instead of getting a zero weight in
stage 3, which gives the last stage a multiplexer that the third no longer
needs. The output is the same.

No latency changed, and ``L`` is still 28 cycles. Every run below went
through synthesis to GDS with ``make final`` and then ``make stage-slack``.

==================================================  ========  ===================  =====================
Run                                                 Spread    Lowest stage (ps)    Highest stage (ps)
==================================================  ========  ===================  =====================
Commit ``559ff31``                                  702.6 ps  estimator s2, 28.0   interpolator s3, 730.6
Three partial sums, split at bit 13, two products   232.7 ps  estimator s2, 21.0   interpolator s4, 253.7
High slice as copies in the select, split at 16     245.4 ps  estimator s2, 41.9   interpolator s7, 287.2
Split at 13 again, copies added in stage 6          208.6 ps  estimator s2, 32.1   blend s5, 240.6
Rounding moved to the blend's last stage            169.9 ps  estimator s2, 24.1   blend s6, 194.0
G-site and ENABLE bypass in the last stage          141.7 ps  estimator s2, 25.2   interpolator s4, 166.8
==================================================  ========  ===================  =====================

Results
-------

Arithmetic stages before and after, worst setup slack at SS in ps:

================  ======  ======
Stage             Before  After
================  ======  ======
estimator s1      49.6    42.9
estimator s2      28.0    25.2
estimator s3      90.5    104.5
interpolator s1   43.9    32.3
interpolator s2   59.2    61.2
interpolator s3   730.6   57.8
interpolator s4   275.3   166.8
interpolator s5   36.5    63.5
interpolator s6   108.4   159.8
interpolator s7   216.1   115.3
blend s1          58.1    26.5
blend s2          88.8    95.8
blend s3          191.5   52.6
blend s4          92.8    94.2
blend s5          137.5   131.7
blend s6          661.3   135.2
================  ======  ======

Every other datapath stage keeps at least 171.4 ps (the input unit). With
the limit tightened through the environment (``STAGE_SPREAD_LIMIT=100 make
stage-slack``), the same table ends in ``FAIL arithmetic spread 141.7 ps is
not under 100.0 ps`` and make stops with an error, so the check is seen to
fail. The table of the clock-tree stage (``make stage-slack STAGE=4_1_cts``)
gives a spread of 128.1 ps on estimated wires.

=============================  ==========  ==========
Figure                         Before      After
=============================  ==========  ==========
Arithmetic spread              702.6 ps    141.7 ps
Setup WNS at SS                +28.0 ps    +25.2 ps
Hold WNS at FF                 +10.8 ps    +8.6 ps
Hold WNS at SS                 +34.1 ps    +28.0 ps
Cells after synthesis          19,646      20,725
Registers after synthesis      3,203       3,611
=============================  ==========  ==========

The 408 new registers are the third partial sums and their delay, the
select stage's copies, the blend's energy halves in stage 2 and the G-site
flag carried to stage 6.

Open points
-----------

The pass is narrow, 8.3 ps under the limit. The lightest stages move with
placement alone: between the first two runs the blend's last stage went
from 145.8 ps to 272.1 ps with the same blend logic. A later change
anywhere in the block can therefore push the spread over the limit again.

The testbench passed every run in Verilator (``make bench SIM=verilator``),
and ``make equiv`` proved the stitched netlist of the last run equivalent to
the RTL. The simulator's four-state runs, the mutants and the sign-off
command were not run on this layout.
