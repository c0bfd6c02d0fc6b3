Errai-RMSC design review
========================

The plan was reviewed before design work started, against the owner's
requirements only, by reviewers who had no part in it. Each finding below
came with a case that failed on the plan as first written. The fix is in the
plan and in the specification (*Errai-RMSC specification*), and the last
column names the bench run or project script that covers it. A run named
``run:NAME`` is a run of the top-level testbench (``+test=NAME``).
The plan of the 1.2 GHz grade (*Errai-RMSC specification*, *Speed grades*)
was later reviewed the same way, by a reviewer who had no part in it, and
its findings are under *Release 1.2*. The spare cells and REVISION register
of release 1.3 were reviewed likewise, under *Release 1.3*.

Every item is covered on commit ``ab36313`` by its whole sign-off run with the
release bars (``make signoff``, run record *Release run*). In
that run sign-off's bench check passed every ``run:NAME`` on the RTL, and its
gatesim check passed them on the synthesized and final netlists. The project
steps named below ran in the same ``make signoff``, except ``make
bench-pair``, which runs in the test command (``make ci``) on the same
commit.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``rst_pix_n`` held low and no traffic, the stage enable
       registers load 0, every stage clock gate closes, and the gated
       output flags never see a reset edge, so they leave reset unknown.
       At the end of a row, a flag on a gated clock stays high through
       the blanking.
     - high
     - Port registers and the stream's valid, TUSER and TLAST flags run on
       ungated clocks. The synchronized reset is ORed into every gate
       enable. Reset acts on control state only. M_AXIS_TDATA is zero
       while M_AXIS_TVALID is low.
     - ``run:blanking_reset``, ``run:reset_pixel``, the four-state reset
       check (``make reset-check``), gate-level runs from random starts
   * - R2
     - Output pixel (0, 0) needs raw rows -2 and -1 with the colors of rows
       2 and 3, but row 3 arrives a line after the window for row 0 is due,
       so a Quad-Bayer mirror cannot meet ``L``. Columns fail the same way,
       and a flush row written into the raw buffer would overwrite row
       H-4.
     - high
     - The raw window fills virtual lines from row 2, row H-3, column 2 and
       column W-3. The chroma window mirrors about the edge. Flush rows
       write nothing.
     - ``run:edges`` (every pixel of all four edges and corners on random
       and flat frames, ``L`` on every pixel)
   * - R3
     - With macros in R180 or MX, read data pins sit 151 to 217 um up the
       die, and the capture register beside the northeast chroma SRAM is
       about 467 um of clock path from the southwest entry, 393 ps with the
       late derate against the 350 ps cap.
     - high
     - Facing pairs are MY, channel, R0, so read and write data sit at the
       macros' south ends and are captured in the logic band. Each SRAM
       clock pin gets a single-load spur.
     - The floorplan check in CI (macro orientation), and
       ``make check-clocks`` over every sink: 290.4 ps of insertion and
       66.3 ps of skew at SS over 3,635 sinks, SRAM clock pins included
       (whole sign-off run of commit ``ab36313``)
   * - R4
     - At FF an SDFH launches 45 ps after the clock, while the SRAM needs
       50 ps of hold plus 10 ps of uncertainty and about 10 ps of OCV. That
       is 22 ps short at zero skew and 102 ps short with the SRAM clock
       80 ps late, or 340 to 1,000 hold buffers on 336 SRAM inputs.
     - medium
     - Each SRAM clock pin arrives 30 to 50 ps before the band registers.
       Address and control registers stay in the band. Room for five hold
       buffers an input is left beside the pins. The placer puts the
       address and control registers in the middle gap beside the SRAMs
       instead, where a routing trial gave them more hold margin at the
       SRAM inputs than in the band (run record of the placement along
       the data flow).
     - ``make hold-buffers`` in the whole sign-off run of commit ``ab36313``:
       42 of 677 hold buffers stand in front of SRAM inputs, at most 3 on
       one input, and the worst SRAM hold slack at FF is +28.0 ps in both
       modes. Sign-off's slack check gives +8.3 ps of hold at FF for the
       whole block in both modes
   * - R5
     - A tree with arrivals from 270 to 350 ps meets the 80 ps skew target,
       but west input registers near the entry arrive at 275 ps against a
       mean of 325 ps, outside sign-off's 47 ps port-skew bar.
     - medium
     - Every ``clk_pix`` port register arrives within 47 ps of the mean at
       SS and FF, on balanced leaves.
     - Sign-off's clocks check and ``make check-clocks``: 6.1 ps at SS and
       2.1 ps at FF from the mean (whole sign-off run of commit ``ab36313``)
   * - R6
     - With ``rst_pix_n`` held low, a ring write to COMMIT gets an OK
       response although the logic that must apply it is in reset.
     - medium
     - A pixel-in-reset flag is synchronized into ``clk_ring``. While it is
       set, COMMIT writes and STATUS reads are refused. A commit pending
       across a pixel reset survives it.
     - ``run:pixel_reset_ring``
   * - R7
     - The bench sets the row period itself, so a workload with W = 256
       passes the frame-time goal without a full row, and its activity
       understates power.
     - medium
     - The workload streams W = 4,096 at the minimum blanking and prints
       ``FIGURE row_pixels``, whose bound is locked at 4,096 or more.
     - ``run:workload`` and sign-off's goals check
   * - R8
     - 470 ps of output delay plus 350 ps of insertion and 90 ps of
       clock-to-output leaves the east output registers 20 ps short.
     - not a fault
     - None. Port budgets count from the mean clock arrival at the
       registers, so the insertion delay cancels, and what remains is R5.
     - Sign-off's sdc and slack checks on the ``m_axis`` ports
   * - R9
     - Firmware commits a new curve to node 0 and, 1 us later, to node 1,
       and the common start of frame falls between the two. Node 0 applies
       it to frame N and node 1 to frame N + 1, so frame N is suppressed
       differently on each side of the seam. At one update a frame this
       happens about every 18 minutes.
     - medium
     - The pixel domain numbers its frames and the ring reads the number
       through a Gray-coded crossing (FRAME). A COMMIT can carry a target
       frame and is applied at its start. A target that has passed is
       applied at the next frame and raises STATUS.LATE.
     - ``make bench-pair`` (two instances on one ring, commits on either
       side of a start of frame; it reports the split when the commits
       carry no target), ``run:at_frame`` (late targets, then a target
       128 frames ahead and one past the wrap of the frame number)
   * - R10
     - A pixel reset of 16 cycles fits between two ring edges, so the
       two-stage synchronizer never shows PIXEL_RESET, and a COMMIT
       decoded in that time gets OK. A longer reset leaves the same blind
       time of up to two ring cycles at its start.
     - medium
     - The pixel-reset flag is held 64 pixel cycles past release, and the
       results of COMMIT, STATUS and FRAME settle three ring edges after
       decode, refused if the flag shows at any of them. Ring forwarding
       grows from 5 to 8 cycles to carry the settled result.
     - ``run:pixel_reset_ring`` (after its long resets, each request
       decoded just before and just after a 16-cycle reset is refused, and
       no commit is applied later)

Release 1.1
-----------

Before its patch was written, the design of CANCEL (*Errai-RMSC
specification*, *Commit cancel*) was reviewed in the same way by a reviewer
who had no part in it, against the specification, the interface and the 1.0
RTL, with short simulations of the 1.0 pixel domain against a model of the
rule. Release 1.0's own review found three more faults. The specification
and the interface were fixed before the patch, and every run named below is
a run of the patched testbench (``eco/20_cancel_tests.patch``) or a check of
the ECO's own sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - The margin was derived for 50 MHz but no clock limit was stated.
       With frames that end early every 47 pixel cycles and a ring period
       of 50 ns, a CANCEL settles as OK on FRAME 50 with TARGET 52, and
       frame 52 starts 1.3 ns later while the request is still seen high,
       so the commit is applied. The window was also counted as three ring
       periods where the settling edge reads a value sampled two earlier.
     - medium
     - The window is ``2 Tr + 6 Tp``, and the specification requires the
       ring period to stay below 44 pixel periods (41.4 ns), in its Clocks
       section as well.
     - ``run:protocol`` (the race sweep: TARGET 1, 2 and 129 ahead, three
       starts 47 cycles apart swept from 130 cycles before to 20 after the
       settling edge, at the specified clocks)
   * - R12
     - The pixel-reset hazard was misstated. A reset that falls 43 to
       60 ns before the settling edge is seen and refuses the CANCEL; frame
       0 starts 4 to 5 pixel periods after the fall, not six; frame 1 can
       never apply the commit, because the reset sets W back to 4,096; and
       after an OK CANCEL whose commit frame 0 applied, COMMIT_PENDING
       reads 1 and the next staging write is refused for up to two ring
       cycles.
     - medium
     - The specification and the interface give the unseen window (44 ns),
       frame 0 only, TARGET 0 or 129 to 255 only, the effect on the next
       packets, and the firmware rule not to assert ``rst_pix_n`` while a
       CANCEL is in flight.
     - ``run:pixel_reset_ring`` (CANCELs around short resets: refused
       while the flag is seen, OK and not applied when settling 20 and 40 ns
       after the fall), ``run:cancel_reset_sweep`` (``make
       bench-cancel-sweep``: the fall swept from 38 to 50 ns before the
       settling edge in 0.25 ns steps, for TARGET 2 and 128 ahead) and
       ``run:cancel_reset_hazard`` (``make bench-cancel-hazard``: a fall
       30 ns before the settling edge with frame 0 due, which firmware must
       avoid), run record *CANCEL on a pair and around a pixel reset*
   * - R13
     - The rule was written three times and one copy said that the value
       at the settling edge decides. Checked at the settling edge alone, a
       COMMIT 129 frames ahead is applied late at the next start, the node
       reads 129 at decode and 128 at settling, and only the order in which
       the acknowledge and the Gray code cross keeps the CANCEL from an OK.
     - low
     - The conditions stand once, in the interface, checked at both edges.
       The specification derives the margin and gives the reason for the
       check at decode.
     - ``run:protocol`` (TARGET 129 ahead, always refused and applied late),
       ``run:at_frame`` (TARGET 0, 1, 2, 128, 129 and 255 ahead)
   * - R14
     - Two nodes cancel one pair commit. The first settles on FRAME 10
       with TARGET 12 and is OK; frame 10 starts before the second settles,
       which reads 11 and is refused; the pair splits at frame 12 with no
       LATE flag.
     - low
     - The specification gives the procedure: cancel while TARGET is at
       least 3 ahead, and write COMMIT again to the node whose CANCEL was
       carried out if the other is refused.
     - ``make bench-pair-cancel`` (two instances on one ring: CANCELs three
       frames ahead withdraw on both nodes, CANCELs two frames ahead around
       a start of frame split the pair at TARGET with no LATE flag, and a
       second COMMIT to the node whose CANCEL was carried out brings both to
       TARGET), with the single-node outcomes in ``run:at_frame``
   * - R15
     - Sign-off held ``scan_en`` by case analysis in both modes and the flow
       made its paths false, so its tree was never timed. Timed in shift
       mode, the 1.0 layout misses hold by 14.1 ps at FF at six scan-enable
       pins that the port buffer drives directly.
     - medium
     - The shift constraints time ``scan_en`` as an input on the shift
       budget. The 1.0 layout stays as built and its miss is listed; the
       ECO puts two buffers after the port buffer, ahead of the whole tree.
     - Sign-off's slack check on both configurations (run records *Scan
       enable in shift mode* and *Release 1.1 ECO on the routed database*)
   * - R16
     - The hand-off views came from the router's own extraction, whose
       ``clk_pix`` mean arrival was 22 ps (SS) and 12 ps (FF) below
       sign-off's and whose port margins differed by up to 30 ps, beside a
       signed-off hold of +8.3 ps at ``scan_in``.
     - medium
     - The Liberty and SPEF views are written from sign-off's own
       parasitics, one model per mode and corner, and the integration notes
       quote sign-off's port figures alone.
     - ``make views-check`` (SPEF equal to sign-off's, every arc read back
       against the database on sign-off's parasitics)
   * - R17
     - The rtl check left 319 of 12,066 compare points to random cycles on
       one clean run of ``38a62cc`` and 95 in the release record, which
       quoted its count as fixed.
     - low
     - The README and the run records give the counts seen, the runs, and
       that the time allowed to the check's second proof pass decides them.
     - Run record *Release run*, section *Open compare points of the rtl
       check*

Release 1.2
-----------

The failing cases below come from the grade's trial layout, built from
commit ``4fa71b5`` with ``make final GRADE=1200``. They are timed by the
router's extraction where a project script is named, and by sign-off's own
where sign-off is named (its slack, clocks, electrical, sdc, power, ir and
frozen checks on that layout). Every fix is now in the flow or the
documents, and the runs that cover them are those of the release 1.2 run
(run record *1.2 GHz grade*). R24 and R25 were found while the plan was
written.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - The grade is to keep release 1.1's pins and pin order, but its pin
       stage runs ``place_pins`` afresh on the grade's own netlist. In the
       trial 74 of the 83 signal pins lie elsewhere than in release 1.1's
       final DEF and 55 change their order along an edge.
       ``s_axis_tdata[11]`` moves from y = 40.52 to 2.41 um on the west edge,
       ``m_axis_tdata[0]`` from y = 29.20 to 38.12 um on the east edge, and
       ``scan_in[4]`` to ``scan_in[7]`` from about x = 136 um to x = 5 um on
       the south edge. A die wired for one grade is then wrong for the
       other, and sign-off's frozen check fails on pins (74 changes) and pin
       order (55).
     - high
     - In the 1.2 GHz grade the pin stage copies every pin of release 1.0's
       pin stage (``build/flow/2_3_pins.def``, which the ECO of release 1.1
       keeps), with its shape, layer and status, and ``place_pins`` runs for
       the 1.0625 GHz grade only. The grade's placement then follows those
       pins.
     - Sign-off's frozen check on the grade, which passes 4 of 4 items
       (ports, pins, pin order, outline) in the release 1.2 run
   * - R19
     - The grade's sign-off reads release 1.1's design description, whose
       ``clk_pix`` is 0.941 ns, and sign-off runs every bench run at that
       period. Its power check then finds the workload at 0.941 ns against
       the 0.833 ns signed off and fails (``period/clk_pix``), and the ir
       check cannot run, so the grade's drop is never judged. The power seen
       at 0.941 ns was 50.5 mW.
     - medium
     - The grade's sign-off configuration names a design list of its own
       (``eco/design_1200.json``), which differs from release 1.1's only in
       the ``clk_pix`` period, 0.833 ns, so that every bench run, the gate
       runs and the workload run at the grade's clock, the CANCEL race sweep
       included. A ``[power] workload`` with ``+period_ns=0.833`` passed
       both checks on the trial layout at 55.6 mW, but would have left the
       other runs at 941 ps. On the patched bench, ``run:protocol`` and
       ``run:pixel_reset_ring`` passed at 0.833 ns in the simulator. At
       TARGET 2 ahead, 35 cancels were carried out and 41 refused, and no
       cancelled commit was applied.
     - Sign-off's power and ir checks on the grade's configuration, which
       pass at 55.6 mW in the release 1.2 run, and its bench and gatesim
       checks at 833 ps
   * - R20
     - At 0.833 ns the block draws 55.6 mW, and sign-off's static drop is
       18.0 mV (2.57%) on ``VDD`` and 15.2 mV (2.18%) on ``VSS``. Release
       1.1 dropped 13.3 mV on ``VDD``, and the integration notes leave the
       die 7.7 mV of the 21 mV there. A die whose grid uses that share and
       takes the 1.2 GHz grade drops 18.0 + 7.7 = 25.7 mV (3.67%) on ``VDD``,
       against 21 mV. Scaling release 1.1's drop by power
       (13.3 x 55.6 / 49.4 = 15.0 mV) would miss 3 mV of it, because the
       new placement moves the worst ``VDD`` point into the band at x =
       112 um.
     - medium
     - The block alone passes. In the release 1.2 layout it drops 15.6 mV
       on ``VDD`` and 15.5 mV on ``VSS``. The integration notes give the die
       the smaller share of the two grades on each rail (5.4 mV on ``VDD``,
       5.2 mV on ``VSS``), and the figures are marked as estimates, since
       they rest on the SRAM's typical view.
     - Sign-off's ir check on both configurations, with R19's fix in the
       grade's, and the integration notes' supply table for both grades
   * - R21
     - The specification keeps flip-flops and clock cells out of SLVT, but
       nothing in the flow does. Synthesis bars no SLVT cell, the scan swap
       keeps each flip-flop's threshold, and repair may take any SDFH or
       ICG. Synthesis gave 12 SLVT flip-flops, the trial layout has 502 of
       3,862, and 4 of the 6 stage clock gates are SLVT
       (``u_estimate_gate``, ``u_blend_gate``, ``u_raw_buffer_gate``,
       ``u_raw_window_gate``). The reason given does not hold either. At FF
       with the early derate, 1.1 fF of load and a 15 ps clock slew, SDFHx1
       gives QN after 32.0 ps in RVT, 25.8 ps in LVT and 22.1 ps in SLVT, so
       an LVT flip-flop takes most of the hold margin that the rule
       protects. Through an SLVT inverter and NAND2 (4.2 and 4.0 ps) the
       SLVT path arrives at 30.5 ps, 19 ps short of a capture register
       40 ps later with 10 ps of uncertainty, where the RVT path is 5 ps
       short. Sign-off's worst hold, +2.4 ps at FF, ends at an SLVT
       flip-flop behind the SLVT gate ``u_estimate_gate``. The SRAM inputs
       are safe in the trial only because all 336 launch from RVT
       flip-flops (31.0 ps of hold at FF in ``make hold-buffers``).
     - low
     - Synthesis and the layout's repairs bar SLVT flip-flops and clock
       gates in the 1.2 GHz grade (``DFF*_SL`` and ``ICG*_SL`` in synthesis,
       ``SDF*_SL`` and ``ICG*_SL`` in repair). LVT flip-flops stay allowed,
       as in release 1.0, so the SRAM lead of 40 ps is not relied on alone:
       hold at the SRAM inputs rests on hold repair, which the grade runs
       to 20 ps with 40 ps of setup kept, and on sign-off.
     - ``grep -cE ' (DFF|SDF|ICG)[A-Za-z0-9]*_ASAP7_75t_SL '
       build/grade_1200/flow/6_final.def`` printed 0 on the layout of the
       release 1.2 run. In the same run ``make hold-buffers GRADE=1200``
       passed (36 hold buffers in front of SRAM inputs, worst SRAM input
       hold +24.3 ps at FF) and sign-off's hold at FF was +13.1 ps
   * - R22
     - ``make check-clocks`` holds the port registers to 47.0 ps from the
       mean in both grades (``flow/clock_report.tcl``), so in the 1.2 GHz
       grade it passes a port register 44 ps from the mean that sign-off's
       clocks check fails at 41.65 ps, 5% of 833 ps. In the trial the
       farthest is 8.0 ps at SS and 4.9 ps at FF.
     - low
     - The script takes the window as 5% of the grade's period from
       ``flow/settings.tcl``, 47.05 ps or 41.65 ps (it prints 47.0 and
       41.7).
     - ``make check-clocks GRADE=1200``, whose port line now shows the
       grade's limit, 41.7 ps (8.4 ps at SS in the release 1.2 run), and
       sign-off's clocks check
   * - R23
     - The output budget leaves 833 - 470 - 28 = 335 ps, and 293 ps once a
       port register may arrive 41.7 ps from the mean, for the clock to QN,
       an inverter, the output buffer and the wire to the east edge. At 56%
       of the period one might expect that to be short.
     - not a fault
     - None. The worst output, ``m_axis_tdata[2]``, takes 190.3 ps
       (96.2 + 32.2 + 57.9 + 4.0) and keeps 128.8 ps at SS on sign-off's
       parasitics. The inputs keep 185.8 ps, although three hold buffers of
       about 112 ps at SS stand in front of ``s_axis_tdata[4]``.
     - Sign-off's slack check on the grade (setup +63.7 ps at SS and hold
       +2.4 ps at FF in both modes)
   * - R24
     - The CANCEL margin rests on a ring period below 44 pixel periods,
       41.4 ns at 941 ps but 36.7 ns at 833 ps. A bring-up ring clock of
       40 ns, allowed at 1.0625 GHz, gives a window ``2 Tr + 6 Tp`` of
       85.0 ns (102 pixel periods) at 1.2 GHz. Three starts of frame 47
       cycles apart (0, 39.2 and 78.3 ns) then fit in one window, and a
       CANCEL settling OK on FRAME with TARGET two ahead can still see the
       commit applied.
     - low
     - The specification states the limit for each grade (*Clocks* and
       *Speed grades*): the ring period must stay below 36.7 ns at 1.2 GHz.
       The product's 20 ns ring clock is 24.0 pixel periods and passes.
     - ``run:protocol`` (the race sweep) at the grade's clock, in sign-off's
       bench check of the grade's configuration
   * - R25
     - The plan fixes long paths in RTL until placed timing is within 5% of
       the period, 41.7 ps at 833 ps. Release 1.0's placement timed at
       833 ps (``make grade-plan``) misses by 79.1 ps in blend s6 (9.5%),
       and blend s3 (53.8 ps) and interpolator s5 (46.4 ps) are also past
       the bound, while the RTL is frozen.
     - low
     - The grade substitutes synthesis for 833 ps with SLVT cells for the
       RTL change. Every stage is limited by logic depth and none by wire
       or fanout, which is what a faster cell mends. The grade's own
       synthesis placed at -53.4 ps before any timing repair, at one
       register and its clone alone (the next endpoint had +11.1 ps), and
       the grade's routed layout keeps every stage positive.
     - ``make stage-slack GRADE=1200`` and sign-off's slack check on the
       grade

Release 1.3
-----------

A reviewer with no part in the plan read the specification's section *ECO
readiness* against the requirements, after the release 1.3 stage and the
metal-only rehearsal had first run in both grades. The failing cases below
hold on the section as it was then written and on those first runs. Every
fix is stated in the specification. The sign-off runs of release 1.3
(``make signoff``) and of the rehearsal (``make rehearsal``) named in the
last column had not been made when this table was written, so no result is
given for them yet.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - The rehearsal's parity register drives ``m_axis_tdata[10]``
       directly. It is not gated by TVALID and holds its value between
       frames, so after the first pixel of frame 0 bit 10 stays 1 through
       every idle cycle. The testbench expects zero TDATA while TVALID is
       low and fails, and the interface's idle rule is broken.
     - high
     - The rehearsal drives bit 10 as the parity ANDed with TVALID
       (``rehearsal/10_frame_parity_rtl.patch``). The rehearsal's own model
       and testbench patch (``rehearsal/20_frame_parity_tests.patch``)
       checks bit 10 on valid beats and reads REVISION as 0x0011.
     - Sign-off of ``rmsc_metal`` and ``rmsc_1200_metal``, bench and
       gatesim
   * - R27
     - The 1.2 GHz grade's spare configuration bounded ``cells_added`` at 0,
       so every run of its stage fails the goals. The 1.0625 GHz grade's
       bound of 978 matched no cone list, since 428 + 2c = 978 needs
       c = 275 where the stage's list has 271 gates.
     - high
     - Each configuration states 428 + 2c with its own cone list's c, 271
       gates (bound 970) at 1.0625 GHz and 267 (bound 962) at 1.2 GHz. The
       release 1.3 run of commit ``b5b30d9`` adds 694 and 690 cells.
     - Sign-off of ``rmsc_spare`` and ``rmsc_1200_spare``, frozen and goals
   * - R28
     - The reach bound's delay cost counted one wire. A gate put between a
       driver and its load needs two, from the driver to the spare and from
       the spare to the load, and the driver takes the extra load. At 60 um
       that costs about 151 to 200 ps in LVT and 127 to 171 ps in SLVT at
       SS. At the band's 27.7 um it is still 59 to 85 ps in SLVT, more than
       the 1.2 GHz grade's worst slack of 52.0 ps. All are NLDM estimates.
     - medium
     - The specification states the cost as driver to spare to load, with
       a table of cost against distance for both grades marked as
       estimates, and says that a metal fix on an arithmetic stage of the
       1.2 GHz grade needs slack of that order. The pitch is not changed in
       release 1.3.
     - The rehearsal's paths through the spares (stage report
       ``9_metal_summary``). Rehearsal run of commit ``0e7cac7``: +194.4 ps of
       setup at 1.0625 GHz and +104.1 ps at 1.2 GHz, on a control path and
       not an arithmetic stage
   * - R29
     - The rule "nearest ``clk_pix`` leaf net" lands on gated leaves. Of
       the leaves, 111 of 142 at 1.0625 GHz and 130 of 164 at 1.2 GHz sit
       below a stage clock gate, and for 18 and 20 of the 28 clusters the
       nearest leaf is gated. For the channel clusters c17 and c27 it is an
       SRAM clock spur, and the rule gives nothing for ``clk_ring``.
     - medium
     - The metal-only stage clocks a spare flip-flop from the clock net of
       the nearest register that shares the new register's clock net in
       the new netlist, so it lands on a leaf of the same clock and gating
       and never on an SRAM spur. In the rehearsal run of commit ``0e7cac7``
       that register stood 8.4 um and 9.2 um from the used spare.
     - The stage report ``9_metal_summary`` and ``make check-clocks
       STAGE=9_metal`` in each grade (``make rehearsal``)
   * - R30
     - A fix that adds state loses full scan. The rehearsal's flip-flop
       works with SE and SI tied low and is in no chain, while a count of
       spares by name still reads 56.
     - medium
     - None in release 1.3. The specification says that a used spare
       flip-flop stays out of the chains and the tester loses its coverage
       until the next base-layer revision. Stitching by metal is possible
       but changes chain lengths, which the test patterns carry. The scan
       shift check on ``9_metal`` counts every spare flip-flop apart.
     - ``make scan-shift`` on the ``9_metal`` netlist of each grade
       (``make rehearsal``)
   * - R31
     - No test read REVISION. The testbench only wrote 0x09 and expected
       BAD_ACCESS, so a wrong BASE or METAL would pass.
     - medium
     - The ring run reads 0x09 and checks all 16 bits
       (``eco/41_revision_tests.patch``), and the rehearsal's tests expect
       0x0011. ``make bench-revision-bugs`` flips each of the eight bits
       and needs all eight mutants caught.
     - Bench of ``rmsc_spare`` and ``rmsc_1200_spare``, and ``make
       bench-revision-bugs``
   * - R32
     - The register map of *Errai-RMSC interface* had no REVISION row.
     - medium
     - The interface gets the 0x09 row and the outcome of a read and a
       write there.
     - The bench check of R31
   * - R33
     - The all-layer ECO leaves 105 unloaded start cells in the 1.0625 GHz
       grade, the old next-state gates of ``byte_data[32]`` to ``[39]`` and
       ``settle_result[1]``. Unloaded cells rise from 338 in ``7_eco`` to
       443 in ``8_spare``.
     - medium
     - None. The release may move or remove no start cell, so they stay,
       unloaded, and are to be listed with their count in the stage report.
       The cones are built whole because the 1.0625 GHz grade's database
       carries release 1.0's gate and net names with release 1.1's ECO on
       top, which no synthesized netlist shares. A first run that took
       nets proved equal by name joined unrelated nets and missed setup by
       305 ps on paths from ``clk_pix`` to ``clk_ring``.
     - The frozen check of ``rmsc_spare`` and ``rmsc_1200_spare``
       (placement, no start cell moved or removed)
   * - R34
     - In ``8_spare`` 492 fill and decap instances of the start database
       are gone, 167 changed type and 429 are new, where the plan said the
       stage takes out fill only where a spare goes.
     - low
     - The specification says that the stage takes out fill and decap near
       the new cells, puts back what no new cell overlaps and fills the
       gaps, and that sign-off's frozen placement and ``cells_added`` count
       logic cells only. That reading is still to be confirmed on the
       sign-off run of ``rmsc_spare``.
     - Sign-off of ``rmsc_spare``, frozen and goals
   * - R35
     - In ``8_spare`` the router changed the wires of 26 nets outside the
       change, where the plan said that it sees only the tie nets.
     - low
     - The specification says that the router may move neighbouring wires,
       and sign-off's ``nets_rerouted`` figure records it.
     - ``nets_rerouted`` of each spare and metal-only sign-off run
   * - R36
     - The plan put about 25 cells of CANCEL at one place. The six clusters
       near CANCEL hold 12 inverters, 24 two-input gates, 12 AOI22 or OAI22
       and 6 XOR, which carry about 20 cells (25.6%) of it.
     - low
     - The figure is corrected in the specification.
     - None needed (a figure)
   * - R37
     - The plan said that the release 1.3 stage runs no repair, but the
       1.2 GHz grade's stage put a hold buffer on the REVISION cone. The
       plan also allowed repair on a used spare in a metal-only change,
       which ``base_layers`` forbids.
     - low
     - The specification says that the release 1.3 stage repairs hold on
       the REVISION cone only (``repair_new_hold``, to the grade's hold
       margin), and that the metal-only stage adds, resizes and moves no
       cell at all.
     - Frozen ``base_layers`` in ``rmsc_metal`` and ``rmsc_1200_metal``

Release 1.4
-----------

A reviewer with no part in the plan read the specification's section
*Power and area recovery*, with the base 2 stages, settings, configuration,
patches and make targets, against the requirements. The trials named below
are those of the run record *Base 2 of the 1.2 GHz grade*. The release run
(``make signoff SIGNOFF_OPTIONS=--release``) named in the last column had
not been made when this table was written. It was made later on commit
``49d30f2`` and passed every covering step (run record *Release 1.4 run*).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R38
     - The flow's constraints made every path from ``scan_en`` false, so
       no hold repair saw the 3,624 scan-enable pins, which sign-off times
       in shift mode. In trial 3 the worst shift hold at FF was +5.7 ps
       from ``scan_en`` to ``u_raw_buffer.u_row_buffer.s3_word[74]``, and
       in trial 9 +4.4 ps. Release 1.0 missed the same hold by 14.1 ps.
     - high
     - In base 2 the flow sets ``flow_scan_en_hold``, so that only the
       setup paths from ``scan_en`` are false in the flow and the pins get
       hold repair with the ports' 20 ps. The hold classes gain a class for
       the scan-enable pins. In trial 10 no ``scan_en`` path was among the
       worst shift hold paths at FF.
     - Sign-off of ``rmsc_1200_base2`` (slack, shift at FF), and
       ``hold-buffer-classes`` in both modes
   * - R39
     - Base 2 was in neither ``make signoff`` nor CI, so none of its
       project checks ran on the release.
     - high
     - ``make signoff`` runs ``rmsc_1200_base2`` with the base 2 steps
       (mutants of BASE, equivalence, clocks, stage slack, scan, Vt share,
       utilization, hold buffers, hold classes in both modes, power
       breakdown, clone list, spare checks, REVISION pairs, SRAM places,
       floorplan check) and CI runs its lock and design checks. The base 2
       patches stay in the project's own ``eco/``, since the locked
       function is release 1.3's.
     - ``make signoff``, ``make ci``
   * - R40
     - With ``BASE=2`` the views took ``8_spare`` and release 1.3's
       sign-off folder, and ``make GRADE=1200 BASE=2 views`` would have
       run release 1.3's all-layer ECO on base 2. Nothing compared base 2's
       abstract or clock latency with release 1.3's.
     - medium
     - Views, recovery figures and spare checks of ``BASE=2`` read
       ``6_final`` and ``rmsc_1200_base2``, release 1.3's ECO and
       rehearsal stages refuse a new base layer, and ``views-check``
       compares base 2's LEF with release 1.3's. The integration notes give
       the change in clock latency.
     - ``make GRADE=1200 BASE=2 views views-check``
   * - R41
     - The class margins come from release 1.3's layout at FF, with a
       router view routed again (its worst hold 18.6 ps against the
       20 ps aimed at), and leave 2.0 ps (internal) and 2.7 ps (scan hops)
       above the largest difference measured. Base 2 has another
       placement and smaller clock leaves. The log's worst hold after
       repair left out the classes set aside.
     - medium
     - The flow prints each class's worst hold before it is set aside,
       and ``make hold-margins`` is run on base 2's own routed database and
       sign-off run, in both modes. On trial 13 the SRAM inputs needed
       8.2 ps and the scan inputs fed by ports 19.2 ps, so base 2 repairs
       the internal classes to 10 ps and the rest to 22 ps (trial 14, the
       release), where the closest class needs 8.7 ps of its 10 ps.
     - ``make GRADE=1200 BASE=2 hold-margins`` on the release run, and
       sign-off's hold at SS, TT and FF
   * - R42
     - The flip-flop recovery reads the slack at the flip-flop's own pins
       only, and design repair runs after it. Trials 5 and 7 ended at
       41.0 ps and 40.7 ps of setup on the router's estimate, under the
       45 ps that each swap kept.
     - medium
     - The specification says what the check reads. Sign-off holds the
       result to the locked goal of 40 ps, which every trial met with
       4.8 ps or more to spare (trials 3 to 13 at sign-off: 44.8 to
       61.5 ps).
     - Sign-off goal ``setup_slack_ns`` of ``rmsc_1200_base2``
   * - R43
     - The sites keep every logic cell within 50 um on release 1.3's
       placement, but a cluster may spread 10 um around its site, so a
       new placement can reach past 60 um.
     - low
     - ``spare-reach`` measures base 2's own final layout against 60 um.
       Trial 8 read 57.6 um at worst.
     - ``make GRADE=1200 BASE=2 spare-reach``
   * - R44
     - The specification's sum of expected gains (1.390 mW, 124.5 um2)
       counted levers that the plan did not use.
     - low
     - The specification gives the measured gain of each lever that base 2
       uses, from the trials, beside the estimate.
     - None needed (a figure)

Release 1.5
-----------

Release 1.5 adds the tall-outline derivative (*Errai-RMSC specification*,
*Tall-outline derivative*). The finding below was raised on the figures of
release 1.4 and is settled ahead of the derivative's hand-off, whose views
carry the fixed table. Rows R46 to R54 come from a review of the
derivative's plan by a reviewer with no part in it, against the
requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R45
     - The stage-slack table and sign-off disagree. On base 2 the table's
       worst stage reads +36.2 ps (interpolator s5) and sign-off's worst
       setup +49.4 ps (blend s1), and on release 1.3 of the 1.2 GHz grade
       +52.0 against +54.0 ps. The table times the flow's own extraction,
       which gives the median net 15% more wire capacitance, and the
       router's timer adds a delay for gate inputs that switch together,
       10.4 ps on one AO21 of base 2's worst path. Sign-off has neither, so
       the hand-off table names another worst path than the timing views.
     - medium
     - The hand-off table gives sign-off's figure. ``STAGE_SLACK_SIGNOFF``
       has the table time a sign-off run's own parasitics and Liberty
       copies as sign-off does, with the joint term off, and refuses a run
       of another layout. The worst stage then reads sign-off's worst setup
       within 0.1 ps on base 2 and on release 1.3 of both grades. The
       released views keep their table, and the derivative's views take
       its sign-off run.
     - ``make stage-slack STAGE_SLACK_SIGNOFF=RUN`` and ``make
       stage-slack-bugs`` (run record *Stage-slack table against
       sign-off*)
   * - R46
     - Each 5.8 um row piece in a channel is crossed by a core M5 strap of
       one net only (the pitch is 10.8 um), so the other net's rails in the
       channel would float, and with them every tap, spur buffer, hold
       buffer, tie cell and spare that stands there.
     - high
     - None needed in the layout: the generated grid carries a strap of the
       other net through every channel as well, and every channel of the
       final layout has M5-to-rail via columns of both nets. The
       specification lists them.
     - Sign-off's ``grid`` and ``ir`` checks of ``rmsc_tall``, and the
       global placement's own grid check
   * - R47
     - The east port buffers sit up to 60 um from the nearest spare site,
       so with a cluster's spread the 60 um reach bound could fail there.
     - medium
     - The sites were measured on the routed trial, port buffers included,
       and ``spare-reach`` measures the final layout against 60 um.
     - ``make OUTLINE=tall spare-reach``
   * - R48
     - The spurs are tuned on placement estimates that take the SRAM line
       at M5's resistance, while the line has the trunk's double-width
       rule, so after routing the chroma bank could move 40 ps further
       ahead than the raw bank and break the skew cap.
     - medium
     - Measured after routing: every SRAM clock is 38.7 to 52.0 ps ahead of
       the mean register and the skew is 62.4 ps over all sinks.
     - ``make OUTLINE=tall check-clocks`` and sign-off's ``clocks`` check
   * - R49
     - The plan counted 10 ``VDD`` straps on M9, where the grid has 9
       (7.8 mA each, not 7.1), and left out the die's share of the drop,
       which grows with straps 1.3 times as long.
     - medium
     - The specification gives 9 and 10 straps and the currents, and the
       integration notes ask the die's grid to land on the straps at least
       as densely as for the wide part.
     - Sign-off's ``ir`` check of ``rmsc_tall`` and ``views-check`` on the
       derivative's LEF
   * - R50
     - The project's floorplan check held the wide outline only (ratio
       1.3 wide, channels of 14 um, south pins in the west half) and would
       fail the derivative's own floorplan, and neither ``make signoff``
       nor the project steps covered the derivative.
     - medium
     - ``check-floorplan`` follows the outline (height 1.3 times the width,
       die area, one row of SRAMs, channels of 7.5 um, a middle gap of
       14 um), and ``make signoff`` runs the derivative's sign-off and
       every project step.
     - ``make OUTLINE=tall check-floorplan`` and ``check-floorplan-bugs``
   * - R51
     - The floorplan choice cited a run record that was not there.
     - medium
     - The run record *Floorplan of the tall outline* gives every trial.
     - None needed (a record)
   * - R52
     - ``make OUTLINE=tall spare-sites`` read the 1.2 GHz grade's database
       and wrote ``flow/spare_sites_base2.csv``, which would change base 2.
     - medium
     - The site defaults follow the outline.
     - ``make rebuild-check`` (base 2's digests)
   * - R53
     - The insertion estimate took the farthest register 157 um from the
       trunk's end, where the middle gap's registers reach about 219 um.
     - low
     - The specification scales from the gap's farthest register (300 to
       315 ps). Measured: 300.6 ps at SS.
     - ``make OUTLINE=tall check-clocks``
   * - R54
     - The interface said that a read of REVISION tells the parts apart,
       but both grades of release 1.3 read 0x0010.
     - low
     - The interface says what the read tells and what it does not.
     - None needed (a document)
