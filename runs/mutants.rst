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

Three of them (26, 90 and 102) hold a stage clock gate open for longer. The
gated registers then also load in cycles in which no valid pixel is in their
stage, and the valid flags, which run on the ungated clock, keep those values
from any port. They are taken here as power-only changes, still to be
confirmed by a test or an argument. The other four change what the block
does and need better tests.
