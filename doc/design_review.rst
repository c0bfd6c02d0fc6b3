Errai-RMSC design review
========================

The plan was reviewed before design work started, against the owner's
requirements only, by reviewers who had no part in it. Each finding below
came with a case that failed on the plan as first written. The fix is in the
plan and in the specification (*Errai-RMSC specification*), and the last
column names the bench run or project script that covers it. A run named
``run:NAME`` is a run of the top-level testbench (``+test=NAME``).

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
