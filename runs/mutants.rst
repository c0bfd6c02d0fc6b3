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

Draw of commit 8f830f5
======================

The check ran with ``--only lock,design,bench,mutants`` on four threads on
commit ``8f830f5``, and the reference sign-off run of the same commit gave
the same verdict for every mutant. It caught 27 of 30 over all modules (bar
26) and 18 of 20 in control logic (bar 14), after setting aside ten by its
own rule. The survivors:

.. code-block:: text

   survivor 15 (all): rtl/rmsc_clock_gate.sv:9: u_chroma_buffer.u_row_buffer.scan_en stuck at 1 at pin SE of u_raw_window_gate.u_cell
   survivor 28 (all): rtl/rmsc_input.sv:310: u_input.start stuck at 1 in '~reset_n | start', in the logic of u_input.raw_buffer_clock_enable
   survivor 30 (all): rtl/rmsc_interpolator.sv:267: bit 3 of a constant inverted in 'term_by_phase[phase]', in the logic of
                      u_interpolator.g_direction[5].green_term (Yosys's $bmux, pin A, bit 159 of 192)
   survivor 90 (control): rtl/rmsc_input.sv:315: '~reset_n' stuck at 1, in the logic of u_input.blend_clock_enable
   survivor 106 (control): rtl/rmsc_input.sv:312: '~reset_n | valid_delay[ESTIMATE_TAP-1] | valid_delay[CHROMA_TAP-1]' stuck at 1,
                      in the logic of u_input.estimate_clock_enable

Each survivor was run alone twice: through the check's own ``.log.cmd`` (the
``at_frame`` run, which ends on BENCH PASS for all five), and as a patch in
``tests/cases`` applied to a copy of the RTL in the build folder.

Gate-open survivors
-------------------

Survivors 15, 28, 90 and 106 hold the raw window, raw buffer, blend and
estimate clock gates open in every cycle. No pixel or register read
changes, because these groups are plain pipelines whose extra loads reach
nothing that an output uses, so the sign-off bench cannot see them and may
not look inside the block. They are now caught by the gate check
(``tb/rmsc_gate_check.sv``, ``make gate-check``), a bench of our own that
counts each gated clock's edges. It runs as a CI step and as a step of
``make signoff``, in the project's simulator by default and also under
``SIM=verilator``.

The check streams two 32 x 8 frames, one at the minimum horizontal blanking
of 16 cycles and one at 40, with their flush rows, then a 24-cycle pixel
reset while idle. With column 0 of a row transferred at edge ``T``, the
specification's pipeline table and SRAM timing give the edges at which each
group takes a pixel of the row, virtual columns included. The enable window
of *Clock gating* adds at most one edge on each side, so a row may have at
most the span plus two gated edges, and an edge outside every row's window
and every reset's window is a fault. A received row must also get every
edge of its span, and a reset every edge from edge 4 of its assertion to
edge 3 of its release (the synchronized reset, one register later).

==============  ==============  ==================  ===========  =============  =====================
Group           First edge      Last edge           Span, W=32   Window, W=32   Measured, every row
==============  ==============  ==================  ===========  =============  =====================
Raw buffer      T + 2           T + W + 3           34           36             35
Raw window      T + 2           T + W + 6           37           39             38
Estimate        T + 8           T + W + 13          38           40             39
Chroma buffer   T + 15          T + W + 16          34           36             35
Chroma window   T + 15          T + W + 19          37           39             38
Blend           T + 21          T + W + 25          37           39             38
==============  ==============  ==================  ===========  =============  =====================

The raw buffer loads the address of word ``p`` at ``T + 2 + 2p`` for its
read at ``T + 3 + 2p`` and hands column ``x`` to the window at
``T + x + 4``. The raw window's live-row delay takes column ``x`` at
``T + x + 2`` and its last stage takes virtual column ``W + 1`` at
``T + W + 6``. The estimator's seven stages take centre ``x`` from
``T + x + 8``, the chroma units follow the raw ones 13 edges later, and the
blend's six stages take centre ``x`` from ``T + x + 21``, so that the output
port register loads it at ``T + x + 27``. Each gate passes the span and the
edge after it, one fewer than the window allows, and the clocks are quiet
in every blanking.

``make gate-check-bugs`` applies each gate-open patch to a copy of the RTL
and passes only when the check fails on its own verdict. All four fail in
both simulators, with the same counts:

=================================  ==========================  ============  ===============================
Patch in tests/cases               Mutant                      Gated edges   Edges outside every window
=================================  ==========================  ============  ===============================
(none, rtl/)                       none                        968 to 1064   0
gate_open_raw_window_test.patch    15, raw window              3086          2019, the first at edge 109
gate_open_raw_buffer_start.patch   28, raw buffer              3086          2091, the first at edge 109
gate_open_blend_reset.patch        90, blend                   3086          2019, the first at edge 109
gate_open_estimate_enable.patch    106, estimate               3086          1995, the first at edge 109
=================================  ==========================  ============  ===============================

Survivor 30
-----------

The constant is bit 3 of the phase-13 term of one of direction 5's green
slots 1 to 3 (the report names bit 159 of a 192-bit select, and all three
slots are alike). At phase 13 (x mod 4 = 1, r mod 4 = 3) the site needs B
and its Quad-Bayer color is G, so every green estimate is the centre pixel
alone at weight 16 and those slots are empty. The mutant turns the green sum
from ``16p`` into ``16p + 8``. The reciprocal of 16 is ``2^16``, and
``(16p + 8) * 2^16 >> 20`` is still ``p``, so no output changes.

``yosys -c tb/rmsc_interpolator_equiv.tcl`` proves this. It applies
``tests/cases/interpolator_mutant_30.patch`` to a copy of the interpolator,
makes the pipeline registers of both copies transparent, and checks each
miter with ABC's ``iprove``. That is sound because the window and the phase
reach the outputs through seven registers on every path and the direction
through four, so equal logic gives equal outputs once all stages are
loaded. The control sets bit 4 instead, which must show a difference.

==========  =====  ===============  ======
Term        Slot   ABC              Time
==========  =====  ===============  ======
8 (mutant)  1      UNSATISFIABLE    2.5 s
8 (mutant)  2      UNSATISFIABLE    2.9 s
8 (mutant)  3      UNSATISFIABLE    2.5 s
16          1      SATISFIABLE      0.4 s
16          2      SATISFIABLE      1.9 s
16          3      SATISFIABLE      1.7 s
==========  =====  ===============  ======

Survivor 30 is therefore equivalent, and no test can catch it. Two
sequential proofs of the same miter were tried first and stopped without an
answer: SymbiYosys with ABC's PDR after 20 minutes (it did not even find the
control's difference), and k-induction with Yices after 5 minutes.

Result
------

The check ran again on commit ``d242646`` (the sign-off bench and
``design.json`` are unchanged since ``8f830f5``), with the same verdict for
every mutant: 27 of 30 and 18 of 20, and the same five survivors. The
sign-off check runs only the sign-off bench, so its figures cannot move. All
12 bench runs pass in the project's simulator (``make bench``, 11.9 s of runs) and in
Verilator (``make bench SIM=verilator``, 3.5 s of runs after a 3 min 51 s
build), under the 40 s limit.

=========  ====================  ==============================================================
Survivor   Change                Now
=========  ====================  ==============================================================
15         raw window gate open  caught by the gate check (commit ``aa6ddb7``, step ``8169614``)
28         raw buffer gate open  caught by the gate check
30         none at any output    proved equivalent (commit ``4f8e38f``)
90         blend gate open       caught by the gate check
106        estimate gate open    caught by the gate check
=========  ====================  ==============================================================

Not checked: the gate check takes its windows from the specification's
timing, and the pipeline-balance argument behind the proof of survivor 30
was read from the RTL, not proved by a tool. The gate check was not run on
a netlist, where the kit's clock-gate cell replaces the behavioural model.
