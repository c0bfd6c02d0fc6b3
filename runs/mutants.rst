First mutant run
================

Sign-off's mutant check ran with ``--only lock,design,bench,mutants`` on
commit ``00017e5``, eight cores, in a clean clone. It drew 30 mutants over
all modules and 20 more in control logic, and passed both bars. The first
attempt, on the commit before, had stopped with an error: Yosys had not
finished reading the RTL after 15 minutes. The interpolator's tap tables
asked for a phase's weight total once per tap and per slot, and the
elaborator evaluates such constant functions one call at a time. Looking up
the tap's own weight first cut the top's elaboration to 5 s.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 386 s
         note: the runs took 74 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 397 s

Seven mutants survived:

=======  =======  ====================================================================================
Number   Draw     Change
=======  =======  ====================================================================================
4        all      ``row_phase[1]`` stuck at 0 in the raw window's last-row select
22       all      ``ended`` inverted in the input unit's frame-end pulse
26       all      ``start`` stuck at 1 in the raw buffer's clock-gate enable
28       all      bit 3 of a tap constant inverted in direction 5's green sum
90       control  ``~reset_n`` stuck at 1 in the blend's clock-gate enable
102      control  the estimate stage's clock-gate enable stuck at 1
108      control  bit 5 of the row-period counter stuck at 1 in its increment
=======  =======  ====================================================================================

Each survivor was then worked through against the RTL and the mutated
netlists that the check leaves beside its report:

=======  =================================================================================================
Number   Outcome
=======  =================================================================================================
108      Caught now. With the bit stuck, the period counter saturates after 32,765 steps instead of
         65,534, so flush rows start about 1,200 cycles early. The ``blanking_reset`` run now has a
         frame whose last two rows start 34,000 cycles apart, and fails on this mutant at edge 70,620.
28       Not observable. The constant is a tap shift at phase 13 (x mod 4 = 1, r mod 4 = 3), a B site
         in a green quad position, where every direction's green estimate is the centre pixel alone
         with weight 16. The inverted bit adds 8 to a term of 16w, which the reciprocal of 16
         truncates away. A frame along the shallow direction (value a function of x + 3r), now in
         the ``edges`` run, makes direction 5 win at 22 of 24 such sites and still passes.
4        Not observable. The select then also fires in flush row 2, whose centre row H is below the
         frame, and the chroma window never uses that row.
22       Not observable within the interface's tolerance. FRAME_END is set up to 30 cycles early,
         and through the synchronizer the earliest ring read that can see it falls after the true
         end. STATUS reads are allowed about three ring cycles of lag.
26, 90,  Power only. The raw buffer, estimate and blend clock gates are held open. These groups are
102      plain pipelines with no register that feeds back on itself. In the extra cycles the SRAM
         chip enables load 0, and the other values reach only window columns that the edge fill
         replaces, or the output port, which sends zero while not valid.
=======  =================================================================================================

These readings rest on the RTL and on runs of the named mutants alone. The
whole draw has not been run again with the new testbench.

Second draw
===========

The interpolator and stream refactors changed the RTL text, so the draw
moved. On commit ``b031571`` the check caught 25 of 30 over all modules
(83.3%, bar 85%) and passed the control bar. The survivors were 14 (the raw
window gate's test enable stuck at 1, which only holds a gate open), 20, 23,
24, 90 and 103 as above, and a new one:

.. code-block:: text

   survivor 31 (all): rtl/rmsc_interpolator.sv:300:
     u_interpolator.g_direction[4].s3_green_sum[0] stuck at 0

A low bit of direction 4's green sum moves the green estimate by one only
where the product crosses a whole step, about once in 2S sites, and then
only through a color difference that is not clamped and a blend weight
that is not zero. Three tests were added one after another, each run
through the whole draw again: frames constant along (3, 1), the same under
the steep curve with the blend on, and a 64 x 16 configuration of such
frames with a swing of 128 codes so that differences stay off their clamp.
The mutant survived all three (runs of ``dbee2e5``, ``ffd3163`` and
``2b8f2ed``). It stays open in ``signoff/pending`` with its figure.

Third draw
==========

The frame-number, reset-flag and stage-balance changes moved the RTL text
again. In the whole sign-off run of commit ``8c2a874`` the check caught 26 of
30 over all modules (86.7%, bar 85%) and passed the control bar. Ten mutants
were set aside by the check's own rule and redrawn, as they touch only a
RAM's idle pins, unused reads or scan mode. The survivors:

=======  ====================================================================================================
Number   Change and reading
=======  ====================================================================================================
15       ``scan_en`` stuck at 1 at the test-enable pin of the raw window's clock gate. The gate is then
         always open, which costs power only, as for 14 of the second draw.
23       ``ended`` inverted in the input unit's frame-end pulse, as 22 of the first draw: FRAME_END comes
         up to 30 cycles early, and no STATUS read through the synchronizer can see the difference.
28       ``start`` stuck at 1 in the raw buffer's clock-gate enable, as 26 of the first draw: power only.
30       Bit 3 of a tap constant inverted in direction 5's green term, as 28 of the first draw: the term
         is truncated away by the reciprocal at that phase.
=======  ====================================================================================================

Survivor 31 of the second draw (a low bit of direction 4's green sum) was
not drawn again, because the interpolator's adder tree was rewritten. These
readings rest on the RTL and on the earlier runs of the like mutants; the new
survivors were not run alone.

In the whole sign-off run of commit ``1114959`` the same draw caught 27 of 30
over all modules (90%). Survivor 23 was caught there by the protocol run's
STATUS read inside a frame that starts exactly at the frame end, which
expects FRAME_END alone. The control draw left 90 and 106, which hold the
blend and estimate clock gates open, a power cost only.
