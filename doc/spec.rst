Errai-RMSC specification
========================

Errai-RMSC converts a Quad-Bayer raw stream into a standard Bayer (RGGB)
stream at one pixel per clock and suppresses false color and moiré on the
way. The block is hardened once, as the flat ASAP7 block ``rmsc``, and the
sensor's logic die carries two instances. Each instance receives a
4,096-column segment of every row, and the two segments overlap by 32
columns, which gives each instance the context its windows need at the seam.

This document fixes the function bit for bit, the stream timing, the pipeline
delay, the error and reset behaviour, and the physical design (size,
floorplan, power grid and clocking). The ports and the register map are in
the interface document (*Errai-RMSC interface*). The reference model
(``model/rmsc_model.sv``) follows this document, and the RTL is checked
against the model on every pixel.

Data flow
---------

.. code-block:: text

   s_axis -> input -> raw row buffer -> raw window -> direction estimator -> chroma row buffer -> chroma window -> alias blend -> output -> m_axis
                        (4 SRAMs)        (5x5)        + interpolator          (4 SRAMs)          (5x5)

================================  ==============================  ==================================================================
Unit                              Module                          Function
================================  ==============================  ==================================================================
Input                             ``rmsc_input``                  Port registers, row and column counters, protocol checks, flush rows, stage enables
Raw row buffer                    ``rmsc_raw_buffer``             Four SRAMs, one row each, two pixels a word
Raw window                        ``rmsc_raw_window``             5x5 window of 10-bit pixels with same-color edge fill
Direction estimator               ``rmsc_direction_estimator``    Gradient sums for each of ``NUM_DIRECTIONS`` directions, then the minimum
Remosaic interpolator             ``rmsc_interpolator``           Directional estimates, selection by direction, difference to green
Chroma row buffer                 ``rmsc_chroma_buffer``          Four SRAMs holding {value, difference} for two pixels a word
Chroma window                     ``rmsc_chroma_window``          5x5 window of {value, difference} with mirror edge fill
Alias detector and blend          ``rmsc_alias_blend``            Chroma energy, curve lookup, blend toward the low-pass difference
Output                            ``rmsc_output``                 Port registers, TUSER and TLAST
Ring node                         ``rmsc_ring_node``              Ring packets, staging registers, status readback (``clk_ring``)
Configuration sync                ``rmsc_config_sync``            Commit handshake, active registers loaded at start of frame
Wrappers                          ``rmsc_sram``,                  The only modules that instantiate kit cells or macros
                                  ``rmsc_clock_gate``,
                                  ``rmsc_sync_cell``,
                                  ``rmsc_reset_sync``
================================  ==============================  ==================================================================

Coordinates and color phases
----------------------------

A frame has ``W`` columns and ``H`` rows, both multiples of 4, taken from the
active configuration (``W`` = 4 x WIDTH, ``H`` = 4 x HEIGHT). Pixel ``(x, r)``
is column ``x`` of row ``r``, counted from 0 at the first pixel of the frame.
Window offsets ``(dx, dy)`` run from -2 to 2, and ``p(dx, dy)`` is the pixel
at ``(x + dx, r + dy)`` after edge fill.

A color is named from a pair of bits ``(cx, cy)``:

====  ====  =====
cx    cy    color
====  ====  =====
0     0     R
1     0     G
0     1     G
1     1     B
====  ====  =====

The Quad-Bayer color of the input is ``Q(x, r) = color((x >> 1) & 1, (r >> 1) & 1)``,
so colors come in 2x2 blocks that repeat every four rows and columns. The
Bayer color of the output is ``B(x, r) = color(x & 1, r & 1)``. Both start
with R at ``(0, 0)``. Column 4,064, where the second instance's segment
begins, is a multiple of 4, so both instances see the same phases. The
phase of a site is ``(x mod 4, r mod 4)``, and every constant below that
depends on the site depends only on its phase.

Arithmetic conventions
----------------------

All arithmetic is on integers. ``>>`` on a signed value is an arithmetic
shift (it rounds toward minus infinity). ``clamp(v, lo, hi)`` saturates.
Pixel values are unsigned 10-bit (0 to 1023). Color differences are signed
9-bit (-256 to 255).

Raw window and edge fill
------------------------

The raw window holds the 5x5 neighbourhood of the site ``(x, r)`` being
remosaiced. Rows and columns outside the frame are filled from the nearest
real row or column of the same Quad-Bayer color pair that is already in the
window:

================  =============
Virtual line      Taken from
================  =============
rows -2 and -1    row 2
rows H and H+1    row H-3
columns -2, -1    column 2
columns W, W+1    column W-3
================  =============

Rows and columns are mapped independently, so a corner takes, for example,
row 2 of column 2. A true mirror is not used at the top and left edges,
because row 3 and column 3 arrive after the window for row 0 or column 0 is
due. Every virtual pixel keeps the Quad-Bayer color of its position.

Direction estimator
-------------------

``NUM_DIRECTIONS`` (2 to 6, and 6 in ``rmsc``) candidate directions are
evaluated, in this order. Each has a step ``s = (sx, sy)`` and a weight ``w``:

=====  ===========================  ==========  ====
Index  Direction                    Step        w
=====  ===========================  ==========  ====
0      horizontal                   (1, 0)      3
1      vertical                     (0, 1)      3
2      diagonal, down and right     (1, 1)      5
3      diagonal, down and left      (1, -1)     5
4      shallow, down and right      (3, 1)      10
5      shallow, up and right        (3, -1)     10
=====  ===========================  ==========  ====

The gradient of direction ``d`` is

.. code-block:: text

   grad(d) = w(d) * sum |p(a) - p(a + s)|

over every window position ``a`` such that ``a`` and ``a + s`` both lie in the
window and ``Q`` is the same at both. The number of such pairs does not
depend on the phase: 10 for directions 0 and 1, 6 for 2 and 3, and 3 for 4
and 5, so the weights bring every gradient to a sum over 30 pair terms. The
largest gradient is 30,690, which needs 15 bits. The selected direction
``d*`` is the one with the smallest gradient. Ties go to the lowest index.

Remosaic interpolator
---------------------

The site needs the color ``c = B(x, r)``. For every direction ``d`` and for
each of the two colors ``c`` and G, the interpolator forms an estimate
``E(d, k)`` of color ``k`` at the centre:

- If ``Q(x, r) = k``, then ``E(d, k) = p(0, 0)`` for every direction.
- Otherwise ``E(d, k)`` is a weighted mean of the window pixels whose
  Quad-Bayer color is ``k``.

The weight of offset ``(dx, dy)`` in direction ``d`` is

.. code-block:: text

   along  = |dx * sx + dy * sy|
   across = |dx * sy - dy * sx|
   weight = A(along) * C(across)

   A(a) = 4 for a <= 2,  2 for a <= 4,  1 otherwise
   C(c) = 4 for c = 0,   2 for c = 1,   1 for c = 2,  0 otherwise

With ``S`` the sum of the weights over the positions of color ``k`` and ``T``
the sum of weight times pixel over the same positions,

.. code-block:: text

   R       = (2^20 + S - 1) / S               (integer division, so R = ceil(2^20 / S))
   E(d, k) = (T * R) >> 20

If ``S`` is zero for some phase, direction and color, every position of
color ``k`` gets weight 1 for that case. ``S`` and ``R`` are constants of the
phase, the direction and the color, and the RTL computes them when it is
elaborated. The largest ``S`` is 104, so ``T`` needs 17 bits and ``R`` 21.

Rounding ``R`` up makes ``S * R`` exceed ``2^20`` by less than ``S``, so a
flat patch of value ``p`` gives ``E = p`` exactly (the excess adds less than
0.11 before the shift), and ``E`` never exceeds 1023 without a clamp.

The value and the color difference carried to the chroma stage are

.. code-block:: text

   V = E(d*, c)
   D = clamp(E(d*, c) - E(d*, G), -256, 255)

so ``D`` is 0 at every site whose Bayer color is G.

Chroma window and edge fill
---------------------------

Each site's pair ``{V, D}`` is a chroma pixel. The chroma window holds the
5x5 chroma neighbourhood of the output site. Beyond an edge it mirrors about
the edge row or column, which keeps the Bayer color because Bayer colors
repeat every two lines:

================  =============
Virtual line      Taken from
================  =============
row -1, row -2    row 1, row 2
row H, row H+1    row H-2, row H-3
column -1, -2     column 1, 2
column W, W+1     column W-2, W-3
================  =============

Alias detector and blend
------------------------

At a site whose Bayer color is G, the output is ``V(0, 0)``. At an R or B
site, the eight same-color chroma pixels at offsets ``(±2, 0)``, ``(0, ±2)``
and ``(±2, ±2)`` give

.. code-block:: text

   energy = sum over the eight of |D(i) - D(0, 0)|                          (0 to 4,088)
   index  = min(15, energy >> SHIFT)
   weight = CURVE[index]                       (0 to 16; 0 when ENABLE is 0)
   lowpass = (4 * D(0, 0) + 2 * (D(-2, 0) + D(2, 0) + D(0, -2) + D(0, 2))
              + D(-2, -2) + D(2, -2) + D(-2, 2) + D(2, 2) + 8) >> 4
   delta   = (weight * (lowpass - D(0, 0)) + 8) >> 4
   out     = clamp(V(0, 0) + delta, 0, 1023)

``SHIFT``, ``ENABLE`` and the 16 entries of ``CURVE`` are configuration
registers (interface document, *Register map*). High local chroma energy is
the signature of false color, so a rising curve pulls the difference toward
its low-pass estimate where aliasing is likely. The reset curve is

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Index  0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
Value  0   0   0   1   2   3   4   6   8   10  12  14  16  16  16  16
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

Stream timing
-------------

Pixels use TDATA[9:0]. TDATA[15:10] is ignored at the input and driven to
zero at the output. There is no TREADY. A transfer is a rising edge of
``clk_pix`` at which TVALID is high.

A row is a burst of ``W`` transfers on consecutive cycles. TUSER is high on
the first pixel of a frame and TLAST on the last pixel of each row. At least
16 idle cycles must separate the last pixel of a row from the first pixel of
the next one (minimum horizontal blanking), because both windows need two
virtual columns after the last pixel of a row and the stage enables need a
cycle on each side of a row.

After the last row of a frame, the input unit makes four flush rows on its
own. With ``P`` the number of cycles between the first pixels of rows
``H-2`` and ``H-1``, flush row ``k`` (k = 0 to 3) begins ``(k + 1) * P``
cycles after the first pixel of row ``H-1`` and lasts ``W`` cycles, exactly
like a received row. ``P`` is counted with a 16-bit counter that stops at
65,535. Flush rows carry no pixel data and write nothing into
the raw row buffer. They let the last four output rows leave with the same
timing as the others. The frame ends 32 cycles after the last cycle of flush
row 3, which leaves time for the last output pixel to leave (``L`` is at
most 32). The first pixel of the next frame may arrive at that cycle or any
later one (minimum vertical blanking). At the minimum horizontal blanking
``P = W + 16``, and the next frame may start ``5 * P + 15`` cycles after the
first pixel of the last row.

Output timing
^^^^^^^^^^^^^

The output is a Bayer frame of the same ``W`` and ``H``. Output pixel
``(x, r)`` is transferred exactly ``L`` cycles after input pixel
``(x, r + 4)``, where rows ``H`` to ``H + 3`` are the flush rows:

.. code-block:: text

   L = 28 cycles

Rows ``0`` to ``3`` of a frame therefore produce no output, and output row
``r`` runs alongside input row ``r + 4``. TUSER is high on output pixel
``(0, 0)`` and TLAST on every pixel ``(W - 1, r)``. M_AXIS_TDATA is zero, and
M_AXIS_TUSER and M_AXIS_TLAST are low, in every cycle in which M_AXIS_TVALID
is low. ``L`` is frozen at RTL freeze
because the downstream packer's line timing counts on it.

The RTL is frozen at commit ``6222450`` with ``L = 28`` cycles, measured on
every output pixel by the testbench. A later change to the RTL needs a
reason from a report, a review or a failing test, named in its commit
message.

Throughput
^^^^^^^^^^

One pixel leaves per cycle within a row. With ``W`` = 4,096, 16 cycles of
horizontal blanking and the minimum vertical blanking, a frame of 6,120 rows
takes 6,124 x 4,112 + 15 cycles, 23.7 ms at 1.0625 GHz, or 42 frames per
second against the 30 that the sensor needs (*Speed grades* gives the 1.2 GHz
grade's figures). Measured at the output, the blanking between frames is 4 x
4,112 + 32 cycles, which rounds up to 5 line periods.

Input protocol and errors
-------------------------

The input unit is in one of three states: idle, receiving a frame, or
flushing. It counts columns and rows by itself and uses TLAST only as a
check.

============================================  ===============================================================  ==========
Event                                         Effect                                                           Flag
============================================  ===============================================================  ==========
TUSER transfer while idle                     Starts a frame at pixel (0, 0); loads the active registers       none
                                              if a commit is due
Transfer without TUSER while idle             Discarded                                                        DROP
Transfer within 16 cycles after a row         Discarded                                                        DROP
Transfer while flushing or before the frame   Discarded. A frame whose first pixel is discarded is lost        DROP
end (vertical blanking too short), or less    whole, because its later rows have no TUSER
than 32 cycles after the end of a frame that
ended early
TUSER on the first pixel of a row             The frame ends at the end of the previous row, with no flush     SOF, DROP
inside a frame                                rows, and the pixel is discarded. Its frame is lost whole
TUSER on any other pixel of a row             Ignored; the pixel is taken as data                              SOF
TVALID low inside a row                       The row still takes ``W`` cycles. Each missing pixel is taken    GAP
                                              as 0
TLAST high before column W-1, or low          No effect on the framing                                         LAST
at column W-1
============================================  ===============================================================  ==========

A frame that ends early (SOF above) ends at the last cycle of its last
complete row, and the next frame may start 32 cycles later. Its output rows
stop with that row: output row ``r - 4`` of the last input row ``r`` still
leaves in full, and no later output row leaves. Flags are sticky in the pixel
domain and read through the STATUS register.

TLAST is checked only on transfers, so a missing pixel at column W-1 raises
GAP alone. A discarded transfer raises DROP alone, whatever its TUSER and
TLAST. FRAME_END is raised once, in the cycle at which a frame ends after its
flush rows, and not for a frame that ends early.

Configuration
-------------

The ring node writes staging registers in the ``clk_ring`` domain. A write
to COMMIT raises a request that crosses into the pixel domain through a
synchronizer. At the start of frame that the commit names (a TUSER transfer
accepted while idle), the pixel domain copies every staging register into
its active register in that cycle, clears STATUS, and acknowledges. The
frame that starts in that cycle uses the new values. The request and the
acknowledge form a four-phase handshake, and the commit is pending from the
COMMIT write until the acknowledge has been seen low again in the ring
domain, five to six ring cycles after the start of frame that applies it. A
read settled up to five ring cycles after that start reads COMMIT_PENDING 1,
and one settled from six ring cycles after it reads 0. While it is pending, writes to staging registers and to COMMIT are
refused with an error response, so the staging registers never change while
the pixel domain may copy them.

Because a frame ends 32 cycles after its last flush row, every output pixel
of the previous frame has left before the next frame can start, and no
pixel is processed with a mix of old and new values.

Frame numbers
^^^^^^^^^^^^^

The pixel domain numbers the frames it starts, modulo 256. The first frame
after a pixel reset is frame 0, and each start of frame takes the next
number. The FRAME register reads the number that the next start of frame
will carry, through one synchronizer for each bit of a Gray-coded copy, so
a read is never off by more than one frame.

A COMMIT write carries AT_FRAME in bit 8 and TARGET in bits 7 to 0. With
AT_FRAME low, the commit is applied at the first start of frame after the
synchronized request is seen. With AT_FRAME high, it is applied at the first
start of frame whose number ``n`` satisfies ``(n - TARGET) mod 256 < 128``.
That is frame TARGET itself when the request is seen in time, and
otherwise the next frame, in which case STATUS.LATE is set along with the
commit's clear. A target up to 128 frames ahead waits for it.

The two instances on the logic die take one ``rst_pix_n`` and the same
starts of frame, so their frame numbers agree. To change both at once,
firmware reads FRAME from one node, writes the staging registers of both,
and writes COMMIT with AT_FRAME high and TARGET two frames ahead to each.
Both switch at the start of that frame as long as both requests reach the
pixel domain before it, which a frame time of 33 ms leaves ample room for.
A LATE flag on either node shows that the pair split. Commits with
AT_FRAME low are for a single instance, or for settings where a one-frame
split does not matter, because two nodes can see one start of frame on
either side of their requests.

Commit cancel
^^^^^^^^^^^^^

A commit with AT_FRAME can wait up to 128 frames, and every staging write
is refused meanwhile. A write to CANCEL (address 0x08) withdraws such a
commit without a ring reset. When the cancel is carried out, the ring node
drops the commit request at the edge where the CANCEL's result settles, three
ring cycles after it is decoded. The commit is never applied, and the
staging registers, TARGET and AT_FRAME keep their values. The conditions
and outcomes are listed in *Errai-RMSC interface* (register CANCEL and the
outcome table). This section derives the margin on TARGET that they use.

A cancel is only safe if the pixel domain cannot apply the commit before
the falling request reaches it. The ring node judges that from its own copy
of the frame number (the value a FRAME read returns), which lags the pixel
domain. With ``Tp`` the pixel period and ``Tr`` the ring period, and times
counted from the rising ``clk_pix`` edge at which a frame starts:

=================================================  ==========================================
Step                                               Worst-case time
=================================================  ==========================================
Frame number to its Gray copy                      ``Tp``
Gray copy to the ring's synchronizer input         ``Tp`` (the crossing bound)
Synchronizer, as read at the settling edge         ``2 Tr``
Falling request to the pixel synchronizer input    ``Tp`` (the crossing bound)
Synchronizer and the last edge that may apply      ``3 Tp``
=================================================  ==========================================

The settling edge reads the frame number that the first synchronizer stage
took two ring edges earlier, so a start of frame that the ring node has not
seen, and a start that can still apply the commit after the request falls,
both lie in one window of ``2 Tr + 6 Tp``. That is 45.6 ns (49 pixel
cycles) at 50 MHz and 1.0625 GHz, and *Speed grades* gives this section's
figures for the 1.2 GHz grade.

Without a pixel reset between them, two starts of frame are at least 47
pixel cycles apart. A frame of the minimum width (16 pixels) that ends early
at the TUSER on the first pixel of its row 1 ends after 16 cycles, and the
next frame may start 32 cycles later (*Input protocol and errors*). So at
most two starts fall in the window, and they carry the numbers FRAME and
FRAME + 1 as the ring node reads FRAME. Neither applies the commit when
``(TARGET - FRAME) mod 256`` is at least 2. Above 128 the commit is
already due and is applied at the next start of frame. The rule is
therefore ``2 <= (TARGET - FRAME) mod 256 <= 128``.

The rule needs at most two starts in the window, that is
``2 Tr + 6 Tp < 94 Tp``, which the ring clock limit of *Clocks* (44 pixel
periods, 41.4 ns at 1.0625 GHz) gives.

The rule is checked at the decoding edge and again at the settling edge.
The check at the decoding edge matters at the upper bound. A commit written
with TARGET 129 frames ahead is due at once and is applied, late, at the
next start, and the ring node may first see that start's frame number between
the two edges (reading 129 at the decoding edge and 128 at the settling
edge). The check at the decoding edge refuses it, whatever the order in
which the acknowledge and the Gray code cross.

Pixel reset and CANCEL
""""""""""""""""""""""

A pixel reset restarts the frame number at 0, and the first frame after a
short reset can start at the fifth ``clk_pix`` edge after ``rst_pix_n`` falls
(4 to 5 pixel periods), so the 47-cycle interval does not hold across it. The
pixel-reset flag is set at the third edge and is seen at the settling edge
when the pin falls more than ``2 Tr + 4 Tp`` (44 ns at 1.0625 GHz) before it,
and the CANCEL is then REFUSED. A fall less than ``2 Tr + 2 Tp`` (42 ns)
before the settling edge is never seen, and the CANCEL is judged on the old
FRAME. Between the two bounds either outcome can occur, depending on where
the third ``clk_pix`` edge falls against the ring edges. If TARGET is 0 or lies between 129 and
255, frame 0 after the reset is due and can apply the commit before the
withdrawal arrives, while the CANCEL is answered OK. Frame 1 cannot, because
the reset has returned WIDTH to 4,096 pixels and frame 1 starts over 4,000
cycles after frame 0. The acknowledge of such an apply then reaches the ring
node after the settling edge, so COMMIT_PENDING may read 1, and a staging
write or COMMIT may be REFUSED, for up to two ring cycles after it. STATUS
has been cleared by the reset, so with TARGET 0 nothing records the apply.
With TARGET 129 to 255, frame 0 starts after the target and applies the
commit late, so STATUS.LATE is set, as for any commit whose target frame has
started. Firmware must
therefore not assert ``rst_pix_n`` while a CANCEL may be in flight, and after
a pixel reset it waits for NODE_STATUS.PIXEL_RESET to read 0 before it sends
one.

Cancel on both instances
""""""""""""""""""""""""

Each node judges its CANCEL at its own settling edge, a few ring cycles apart
on the shared ring, so a start of frame between them can let one CANCEL
through and refuse the other, and the pair would then split at TARGET with
no LATE flag. Firmware sends both CANCELs while ``(TARGET - FRAME) mod 256``
is at least 3. If one is REFUSED, it writes COMMIT again to the node whose
CANCEL was carried out, with the same AT_FRAME and TARGET. The staging
values are still there, so that COMMIT is accepted and both nodes switch at
TARGET, or, if it arrives too late, the LATE flag shows the split.

Pixel-reset flag
^^^^^^^^^^^^^^^^

The pixel domain raises a flag while its synchronized reset is asserted and
holds it for 64 ``clk_pix`` cycles after release (60 ns, three ring periods,
at 1.0625 GHz), so the ring domain sees even the shortest pixel reset as long
as ``clk_ring`` keeps to the limit of *Clocks*. The
flag crosses through a synchronizer and is read as NODE_STATUS.PIXEL_RESET.

A COMMIT write and a read of STATUS or FRAME depend on pixel-domain logic,
so the ring node settles their result three ring cycles after the request
is decoded, which covers the flag's worst crossing time. The request is
refused if the flag is seen at the decoding edge or at any of the three
edges that follow. A request decoded while the pixel domain's control
registers are in reset is therefore always refused, and one decoded within
three ring cycles before a pixel reset, or up to 64 pixel cycles plus three
ring cycles after it ends, may be refused as well (order free). No COMMIT
is raised and no read data is returned for a refused request.

Resets
------

``rst_pix_n`` and ``rst_ring_n`` are active low and asynchronous at their
pins. Each passes a two-stage ``rmsc_reset_sync`` clocked by its own domain,
and the synchronized reset then acts synchronously on that domain's control
state: valid, TUSER and TLAST flags, counters, state machines, stage enables,
configuration and status. Datapath registers and SRAM contents have no
reset; they are flushed by the valid flags. Both assertion and release take
effect through the synchronizer, so the clock of the domain must run for the
reset to act.

Counting the rising edges of the domain's clock after the pin changes (the
first edge being the first one at which the new pin level is sampled):

=======================  ================================================================
Edge                     Effect
=======================  ================================================================
1                        First synchronizer stage takes the new level
2                        Synchronized reset changes
3                        Control registers are reset (assertion) or run (release)
=======================  ================================================================

Pixel reset alone
^^^^^^^^^^^^^^^^^

- After edge 3 of the assertion, M_AXIS_TVALID, M_AXIS_TUSER and
  M_AXIS_TLAST are low and M_AXIS_TDATA is zero. No S_AXIS transfer at edge
  2 or later is accepted (one at edge 2 is captured and then discarded). A frame in progress is abandoned and its remaining output rows
  do not leave.
- The active registers return to their reset values, STATUS is cleared and
  the frame number returns to 0.
- The stage clock gates are held open while the reset is asserted, so that
  every gated control register sees reset edges.
- The ring node keeps working. The PIXEL_RESET bit of NODE_STATUS is set
  while the pixel domain is in reset and for 64 cycles after, seen through
  a two-stage synchronizer in the ``clk_ring`` domain. COMMIT writes and
  reads of STATUS and FRAME are refused around it as *Pixel-reset flag*
  gives, because the logic that would carry them out is in reset.
- A commit that is pending when the pixel reset arrives survives it. It is
  applied with the staging values, which cannot change while it is pending,
  at the first start of frame after the reset ends, or with AT_FRAME at its
  TARGET counted from frame 0.
- The input unit leaves reset idle, with no frame to end. The first
  transfer that can be accepted is the one at edge 3 of the release. If it
  carries TUSER, it starts a frame at pixel (0, 0).

Ring reset alone
^^^^^^^^^^^^^^^^

- After edge 3 of the assertion, RING_OUT_VALID and RING_OUT_SOP are low and
  RING_OUT_DATA is zero. Bytes in flight are lost, and no ring byte at edge 3
  or later is accepted.
- The commit request drops at edge 3 and the staging registers return to
  their reset values at edge 4, one ring cycle later. The pixel domain
  therefore never copies a staging register while it changes. The active
  registers are not touched, and the pixel stream runs on unchanged.
- NODE_STATUS bit MALFORMED is cleared.
- The first ring byte that can be accepted is the one at edge 3 of the
  release.

Clocks
------

=============  ===========  ===========  ======================================
Clock          func         shift        Contents
=============  ===========  ===========  ======================================
``clk_pix``    0.941 ns     10 ns        Everything except the ring node
``clk_ring``   20 ns        10 ns        Ring node and staging registers
=============  ===========  ===========  ======================================

The ``clk_pix`` period in the table is the 1.0625 GHz grade's, and the
1.2 GHz grade runs it at 0.833 ns (*Speed grades*). The two clocks are
asynchronous, and ``clk_ring`` must not be slower than 44 pixel periods
(41.4 ns at 1.0625 GHz, 36.7 ns at 1.2 GHz) in any use, bring-up included,
because the CANCEL margin (*Commit cancel*) and the pixel-reset flag
(*Pixel-reset flag*) rest on it. Signals cross between them only through
``rmsc_sync_cell`` (a two-stage synchronizer) or as data qualified by a
synchronized handshake:

================================  ==================  ============  ===========================================
Signal                            From                To            Scheme
================================  ==================  ============  ===========================================
Commit request                    clk_ring            clk_pix       synchronizer
Commit acknowledge                clk_pix             clk_ring      synchronizer
Staging registers                 clk_ring            clk_pix       qualified by the commit request
COMMIT target                     clk_ring            clk_pix       qualified by the commit request
STATUS flags                      clk_pix             clk_ring      synchronizer, one per flag (sticky levels)
Frame number                      clk_pix             clk_ring      synchronizer, one per bit of a Gray code
Pixel domain in reset             clk_pix             clk_ring      synchronizer
``rst_pix_n``, ``rst_ring_n``     pins                own domain    reset synchronizer
================================  ==================  ============  ===========================================

Clock gating
^^^^^^^^^^^^

Each pipeline stage group after the input port register is clocked through
``rmsc_clock_gate``, an integrated clock gate whose test enable is
``scan_en``. The enable of each gate comes from a register and is high from
one cycle before the group's first pixel of a row (virtual columns included)
to one cycle after its last, and whenever the synchronized reset is
asserted. Datapath registers then need no load enable. The input and output
port registers and the stream's valid, TUSER and TLAST flags run on ungated
clocks, because a row's first pixel arrives without warning and the output
flags must fall when a row ends.

Memories
--------

Eight ``fakeram7_2048x39`` single-port SRAMs (2048 words of 39 bits) are
used through ``rmsc_sram``. A word at address ``p`` holds the pixels of
columns ``2p`` and ``2p + 1``:

=============  ===============================================  =====
Buffer         Word layout                                      Bits
=============  ===============================================  =====
Raw            [9:0] column 2p, [19:10] column 2p+1             20
Chroma         [9:0] V of 2p, [18:10] D of 2p,                  38
               [28:19] V of 2p+1, [37:29] D of 2p+1
=============  ===============================================  =====

Unused bits are written as zero. Row ``r`` is held in SRAM ``r mod 4`` of its
buffer. In each pair of cycles a buffer reads all four SRAMs once and writes
one SRAM once, so no SRAM sees two accesses in one cycle. The row being
written goes into the SRAM that held the row four above it, after that
word has been read. Reads may run ahead of the column because every row
starts at column 0. The chip enable is low in every idle cycle and whenever
``scan_en`` is high, so scan shift cannot write the arrays.

Pipeline
--------

The pipeline delay ``L`` is 28 cycles from input pixel ``(x, r + 4)`` to
output pixel ``(x, r)``. Output pixel ``(x, r)`` depends on input pixels up to
``(x + 4, r + 4)``, which arrives 4 cycles after ``(x, r + 4)``, so 24 cycles
remain for the datapath:

=================================================================  ======
Stage group                                                        Cycles
=================================================================  ======
Input port register, input stage, live-row delay, raw window       6
Direction estimator and interpolator                               7
Chroma live-row delay and chroma window                            4
Alias detector and blend                                           6
Output port register                                               1
Total from input pixel ``(x + 4, r + 4)``                          24
=================================================================  ======

Counted from the transfer of column 0 of an input row at edge ``T``, the
raw buffer reads word ``p`` of all four SRAMs at edge ``T + 3 + 2p`` and
writes it at ``T + 4 + 2p``. The chroma buffer follows the same pattern 13
edges later. The SRAM clock pins take the ungated ``clk_pix``.

Stage registers are named ``s<N>_<name>`` within their module, with ``N``
counted from the module's input, so that the per-stage slack table can group
timing endpoints by module and stage.

Planned size
------------

The requirements estimated the block at about 50,000 standard cells as
placed, beside the eight SRAMs. The first synthesis of the complete RTL gave
far fewer at every setting of ``NUM_DIRECTIONS`` (run record *Cell counts by
NUM_DIRECTIONS*):

==============  ============================
NUM_DIRECTIONS  Cells at the first synthesis
==============  ============================
2               12,492
3               14,740
4               17,599
5               18,715
6               20,197
==============  ============================

A direction costs about (20,197 - 12,492) / 4 = 1,926 cells. At six
directions, the largest setting allowed (*Direction estimator*), the frozen
RTL gives 20,491 cells at synthesis and 22,641 as placed, taps, fill and SRAMs
aside (whole sign-off run of commit ``8f830f5``). Repair, port and hold
buffers, register clones and the clock trees thus add about 10% (22,641 /
20,491 = 1.105). Reaching 50,000 placed cells would take about 45,000 at
synthesis, or some 19 directions at 1,926 cells each.

The planned size is therefore about 22,600 placed cells at
``NUM_DIRECTIONS`` = 6, and this plan replaces the requirements' estimate of
50,000 cells. It is the complete function at the largest accepted setting.
Every unit is present at full size, none is cut, and no logic is added to
reach the old figure. The sign-off size setting is 45,000 cells, twice the
plan.

Floorplan
---------

The block is one flat core. The eight SRAMs stand in a row along the north
edge, and the logic fills a band along the south edge, where the pins and
the clock entry are.

The routed figures of this chapter come from the whole sign-off run of
commit ``8f830f5``. The release run of commit ``ab36313`` rebuilt the same
synthesized netlist and final DEF, byte for byte, so they hold for release
1.0 unchanged.

Outline
^^^^^^^

The outline is a rectangle 1.3 times as wide as tall, sized so that the
standard cells and the SRAMs fill 53% of the core at the first floorplan.
The first synthesis at six directions gave 2,769.2 um2 of standard cells,
counted by their LEF outlines as placement counts them, and the SRAMs take
8 x 20.33 x 166.6 = 27,095.8 um2:

.. code-block:: text

   cells and SRAMs   2,769.2 + 27,095.8 = 29,865.0 um2
   core at 53%       29,865.0 / 0.53 = 56,349 um2
   die               core + 2 x 1.08 um each way, 1.3 times as wide as tall
                     so the core is about 271.0 x 207.9 um
   core height       771 rows of 0.270 um = 208.170 um, die 210.330 um
   core width        5,023 sites of 0.054 um = 271.242 um, die 273.402 um

The height is rounded up to whole rows, and the width is then the largest
whole number of sites that keeps the die at 1.3 times its height
(1.3 x 210.330 - 2.16 = 271.269 um). The die is 273.402 x 210.330 um
(57,504.6 um2, 1.2999:1) and the core 56,464.4 um2, 52.9% full at that
floorplan. The frozen RTL synthesizes to 2,840.4 um2, which fills
(2,840.4 + 27,095.8) / 56,464.4 = 53.02% of the core. The outline is frozen,
and the sign-off limits hold the die area to 57,600 um2 or less.

The core starts 1.08 um (four rows) inside the die on every side. The
margin keeps the ends of the supply straps off the die edge, where each
would become a supply pin, and leaves the supply pins on M9 alone.

SRAM banks
^^^^^^^^^^

The SRAM has its 92 signal pins on one long edge, on M4, 1.776 um apart.
From the south end they are the read data (``rd_out``, 0 to 67.6 um), the
write data (``wd_in``, 70.3 to 137.8 um), the address (140.6 to 158.4 um),
the write and chip enables, and the clock (164.7 um). In R0 that edge faces
west.

The raw row buffer's four SRAMs form the west bank and the chroma row
buffer's the east bank. Each bank holds two facing pairs, an MY macro on the
left and an R0 on the right, so both pin edges of a pair face the channel
between them and the pinless backs of neighbouring pairs abut. Both
orientations keep the read data at the south end, next to the logic. In
R180 or MX the read data would sit 151 to 217 um up the die, and the
registers that capture them would be too far from the clock entry for the
insertion cap (*Errai-RMSC design review*, R3).

==================  ===========  ============  ====================
SRAM (``g_sram``)   Orientation  x (um)        Pin edge faces
==================  ===========  ============  ====================
raw 0               MY           1.080         channel at 21.41
raw 1               R0           41.410        channel at 21.41
raw 2               MY           61.740        channel at 82.07
raw 3               R0           102.070       channel at 82.07
chroma 0            MY           151.002       channel at 171.33
chroma 1            R0           191.332       channel at 171.33
chroma 2            MY           211.662       channel at 231.99
chroma 3            R0           251.992       channel at 231.99
==================  ===========  ============  ====================

A pair shows 2 x 92 = 184 pins to its channel. Each pin is reached on M4,
straight out of the macro's edge. M4 is no limit, since the 1.776 um between
pins holds 37 of its 48 nm tracks. A net that runs along the channel to the
band turns onto M5, which is vertical with a 48 nm pitch. If all 184 nets of a
pair did so, the channel's mouth would need 184 x 0.048 = 8.8 um of M5, or 8.8
/ 0.75 = 11.8 um with the quarter of every layer that global routing keeps for
the detailed router. The channel is 20 um wide. The rest holds the M5 supply
straps that cross it and rows for the taps, the tie cells of unused SRAM
inputs, the clock spurs and the hold buffers of the SRAM inputs, with room for
up to five on each input. A channel under 14 um would get no taps in its rows,
and the floorplan check holds every channel to 14 um or more. The SRAM blocks
only M1 to M4, so the router may also take SRAM nets over the banks on M5 to
M7, and in the routed layout many of them go that way.

Read data leave a channel at its south mouth, less than 68 um from the band,
and are captured by the row buffer's read registers (``s3_word``,
``s3_odd``) beside the mouths. Write data enter 70 to 138 um up the channel,
and the address, the enables and the clock near its north end.

Each bank is 4 x 20.33 + 2 x 20 = 121.32 um wide. With the outer macros
flush with the core's west and east edges, the gap between the banks is
271.242 - 2 x 121.32 = 28.602 um (x = 122.40 to 151.00 um), between the
pinless backs of raw SRAM 3 and chroma SRAM 0. The gap is part of the logic
region. All eight SRAMs stand at y = 42.624 um, on the M4 pitch. Their pins
then lie on M4 tracks, and their tops are 26 nm below the core's north edge.
The north edge carries no pins, and pushing the macros against it leaves
one unbroken band for the logic along the south edge, next to every port
and the clock entry.

Logic band
^^^^^^^^^^

The band runs under the SRAMs from y = 1.08 to 42.624 um, 271.2 x 41.5 um
(153 rows). With the middle gap (28.6 x 166.6 = 4,765 um2) the logic region
is about 16,030 um2, for 3,387.7 um2 of placed cells, or 21% (whole sign-off
run of commit ``8f830f5``).

Pixels flow west to east through it. They enter at the west edge into the
input unit. The raw row buffer's bank stands over the west half, with its
read registers near the channel mouths. The raw window, the direction
estimator and the interpolator follow in the middle of the band, around the
foot of the middle gap. The chroma row buffer's bank stands over the east
half, and the chroma window, the alias detector and blend, and the output
unit follow toward the east edge, where the pixels leave. The ring node and
the configuration sync sit on the south side of the band, near the ring
pins.

.. figure:: images/placed.png
   :width: 100%

   The placed block, west on the left, from the placed database of the whole
   sign-off run of commit ``8f830f5``. The SRAMs are drawn light, the
   standard cells grey, and the pins as triangles on the edges.

Placement
^^^^^^^^^

The current placement is timing driven at a target density of 0.60, and its
cells are then legalized inside the band and the middle gap. The logic gathers
in the middle of the band, about 80 to 220 um from the west edge, and in the
lower half of the middle gap. The west and east fifths of the band hold about
360 cells. The address and write-enable registers of both row buffers stand at
the north end of the middle gap, level with the address pins, and reach them
over the banks on M6. In the final layout of the whole sign-off run of commit
``8f830f5``, 16,207 of the 22,641 placed cells lie in the band, 6,285 in the
middle gap and 149 in the channels.

We keep the middle gap open to logic. The band is only 41.6 um tall, and
with the gap closed the whole west-to-east flow has to cross from the
direction estimator into the interpolator within that height. In a trial
with a placement blockage over the gap, global routing overflowed 1,300
tracks at first and kept 5 edges over capacity after repair, all of them
horizontal edges at x = 94 to 106 um where the raw window's outputs enter
the interpolator. With the gap open, half of the interpolator stands above
the band and no edge is left over capacity. The SRAM paths keep more than
420 ps of setup slack either way, and the address and control registers in
the gap have more hold margin at the SRAM inputs than they had in the band.
The figures are in the run record of the placement along the data flow, and
``scripts/placed_units.py`` draws the placement coloured by unit
(``doc/images/placed_units.png``).

Pins
^^^^

Signal pins are on M4 on the west and east edges and on M5 on the south
edge, at the positions of the whole sign-off run of commit ``8f830f5``:

================  ======================================  =====  ===================  ================================================
Edge              Ports                                   Layer  Position (um)        Reason
================  ======================================  =====  ===================  ================================================
West              ``s_axis_*`` (19)                       M4     y = 2.0 to 40.6      Defect correction abuts on the west
East              ``m_axis_*`` (19)                       M4     y = 28.9 to 39.8     The CSI-2 packer lies across the die
South             ``clk_pix``                             M5     x = 1.98             The clock generator is at the southwest corner
South, west half  ``ring_*`` (24), ``clk_ring``,          M5     x = 4.0 to 136.6     The register ring passes south-west of the block
                  ``rst_*``, ``scan_*`` (17)
North             none                                                                The SRAMs line it
================  ======================================  =====  ===================  ================================================

The pixel pins stay within the band, from y = 2 um to 2 um below the SRAMs,
because the SRAMs fill the rest of the west and east edges. The resets, the
ring clock and the scan ports share the south edge's west half with the
ring, near the clock entry and the ring node. The supply pins are the M9
straps of the power grid.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V at the typical
corner. The rails alternate between the nets from row to row, and each
strap pitch below carries one ``VDD`` and one ``VSS`` strap, half a pitch
apart:

=====  ==========  ==========  ==========  ========================  =========================================
Layer  Direction   Width (um)  Pitch (um)  Where                     Purpose
=====  ==========  ==========  ==========  ========================  =========================================
M1     horizontal  0.018       0.27        every row                 Follow-pin rails of the cells
M2     horizontal  0.018       0.27        every row                 Doubles the M1 rails
M5     vertical    0.12        10.8        whole core                Ties the rails to M6
M5     vertical    0.12        4.32        over each SRAM            Ties the SRAM's M4 supply bars to M6
M6     horizontal  0.288       10.8        whole core                Crosses the core east to west
M7     vertical    0.544       21.6        whole core                Joins M6 to M8, which run the same way
M8     horizontal  1.6         21.6        whole core                Carries the supply across the core
M9     vertical    1.6         21.6        whole core                Carries the supply, and forms the pins
=====  ==========  ==========  ==========  ========================  =========================================

The straps cost little routing. Both nets together take
2 x 0.12 / 10.8 = 2.2% of M5 over the logic, 2 x 0.288 / 10.8 = 5.3% of M6,
2 x 0.544 / 21.6 = 5.0% of M7 and 2 x 0.12 / 4.32 = 5.6% of M5 over the
SRAMs, while M8 and M9 carry no signals. The SRAM has an M4 supply bar every
0.384 um along its height, alternating between the nets, and every M5 strap
over it crosses all the bars of its own net. The supply pins are 12 ``VDD``
and 13 ``VSS`` straps on M9, 1.6 um wide and 208.2 um long, and the die's
grid must land on each of them.

Static IR drop must stay within 3% of the supply on each rail (21 mV),
with every SRAM drawing 1.2 mW. Sign-off adds those 1.2 mW to what the
kit's SRAM model states, about 3.0 mW for each SRAM at the workload, and
counts 4.21 mW for each. The SRAMs then draw most of the power:

===========================  ===========  ======================================
Figure                       Limit        Whole sign-off run of commit 8f830f5
===========================  ===========  ======================================
Power, workload at TT                     49.4 mW
SRAMs, 4.21 mW each                       33.7 mW (68%)
Standard cells                            15.7 mW
Static drop on ``VDD``       21 mV (3%)   13.3 mV (1.90%)
Static drop on ``VSS``       21 mV (3%)   15.8 mV (2.26%)
===========================  ===========  ======================================

With 1.2 mW for each SRAM alone, the SRAMs would be 9.6 of 25.3 mW (38%).
The block draws 49.4 / 0.7 = 71 mA, about 6 mA for each ``VDD`` pin strap.
The drop is taken with an ideal supply at the M9 pins, and both power and
drop rest on the SRAM's power model, so they are estimates. The die's grid
adds its own drop to ours, and the block's share of the 3% is to be set
with the die's grid (*Errai-RMSC integration notes*, *Supply*).

Clock tree
----------

``clk_pix`` enters at the southwest corner, and most of its 3,635 sinks lie
80 to 230 um east of it. The tree has three parts.

The trunk is a BUFx24 beside the port that drives a wire with a non-default
rule (64 nm wide and 64 nm apart on M6 and M7, twice the usual) east along
the bottom of the band and north to a second BUFx24 in the middle of the
band, at x = 136.9 um and y = 21.1 um. It is about 150 um long. The tree
builder puts its own root buffer between the port and the trunk.

Below the trunk, the tree builder balances every ``clk_pix`` register, the
stage clock gates and the trees below them with BUFx12 buffers. It is given
40 ps of skew, half the block's budget. The trunk and the tree's upper
levels route on M6 and M7, the nets at the registers with the signals.
``clk_ring`` gets a tree of its own from its pin on the south edge for its
240 registers.

The SRAM clock pins are taken off the register tree and get a line of their
own from the port. It starts with a small BUFx4f beside the port, since the
port's driver also feeds the register tree and a large load there would
slow every register. BUFx16f buffers follow no more than 130 um apart,
north to 2 um below the SRAMs and then east under them. It ends one
channel width short of the last mouth, so that both SRAMs of a channel take
the same line net. Each SRAM clock pin is 164.7 um up its channel, and a
spur of three buffers climbs to it from the mouth. A spur that would arrive
more than 40 ps ahead of the mean register gets BUFx2 delay buffers at its
foot, and its buffers are then sized together to land as near 40 ps ahead as
they can, on placement estimates.

The 40 ps lead of the SRAM clocks comes from the SRAM's hold at the fast
corner. An SRAM input must hold 50 ps after the SRAM's clock, plus 10 ps of
hold uncertainty, and a band register launches about 45 ps after its own clock
(SDFH, clock to QN, at FF). Because the SRAM line and the register tree part
at the port, the 5% derates act on both whole clock paths, about 8.5 ps each
at the fast corner's mean arrival of about 170 ps. With no lead, each of the
336 SRAM inputs that switch would be short by

.. code-block:: text

   50 + 10 + 2 x 8.5 - 0.95 x 45 = 34 ps

and would need one or two hold buffers. A lead pays this back, and the read
path gains the same time. The skew budget sets the upper end, because the
SRAM clock pins are sinks of ``clk_pix``. The lead and the registers' spread
above the mean share the 80 ps. The tree builder's 40 ps allows about 20 ps
above the mean, and routing moves arrivals by about as much again, so
40 ps is the most we give the lead. The lead shrinks at FF, where buffer
delays shrink more than the tree's wires, and hold repair covers the rest.

=========================================  ==============  ===================================
Figure                                     Budget          Whole sign-off run of commit 8f830f5
=========================================  ==============  ===================================
Insertion, latest sink at SS               350 ps          290.4 ps
Skew over all 3,635 sinks at SS            80 ps           66.3 ps
Register tree skew, tree builder's share   40 ps           14.5 ps at the clock tree stage
SRAM lead on the mean register, SS         about 40 ps     26.2 to 60.9 ps
SRAM lead on the mean register, FF         not set         7.9 to 48.8 ps
Port registers from the mean, SS and FF    47 ps           6.1 ps and 2.1 ps
``clk_ring`` insertion and skew at SS      350 ps, 80 ps   89.5 ps, 1.9 ps
=========================================  ==============  ===================================

In the same run the insertion at SS (late arrivals, extracted wires) splits
as follows:

===============================  ===============
Point                            Arrival (ps)
===============================  ===============
Trunk's first buffer, input      38.7
Trunk's end buffer, output       124.7
Mean register                    285.0
Latest register                  290.4
SRAM line's last buffer, output  159.6
SRAM clock pins                  224.1 to 258.7
===============================  ===============

The entry and the trunk take 125 ps and the register tree about 160 ps,
which leaves 59.6 ps of the 350 ps cap.

The skew counts every sink, SRAM clock pins included, with late arrivals. The
earliest sink is an SRAM clock pin and the latest register is 5.4 ps after the
mean. Nearly all of the 66.3 ps is therefore SRAM lead. After routing the raw
bank's spurs arrive 55 to 61 ps ahead at SS and the chroma bank's 26 to 53 ps,
with its east pair last. The spurs are tuned on placement estimates, and
routing moves them. Hold repair put 42 buffers in front of SRAM inputs, at
most 3 on one input, and the worst hold slack at an SRAM input is +28.0 ps at
FF.

Every ``clk_pix`` port register must arrive within 5% of the period (47 ps at
941 ps, 41.7 ps in the 1.2 GHz grade) of the mean register arrival at SS and
FF, since the port budgets count from that mean. The input and output
registers therefore hang on balanced leaves of the tree and not on the trunk
near the entry.

Timing budgets
--------------

Setup and hold must be met in both modes at SS (0.63 V, 100 C) and FF, with
extracted wires:

=========================  ===========================================================
Item                       Value
=========================  ===========================================================
Setup uncertainty          28 ps on every clock, both modes
Hold uncertainty           10 ps on every clock, both modes
On-chip variation          5% early and late on cell and net delays
SRAM                       10% early and late on its own delays, since its view is
                           typical only
Input drivers              BUFx2_ASAP7_75t_R on every input
Output loads               10 fF on ``m_axis_*`` in the functional mode, 5 fF otherwise
=========================  ===========================================================

Port budgets count from the mean clock arrival at the domain's registers,
so the block's insertion delay cancels at the boundary:

===========================================  ========  ======  ======  =======================
Ports                                        Clock     Input   Output  Left inside the block
===========================================  ========  ======  ======  =======================
``s_axis_*``, ``scan_en``, ``scan_in[6:0]``  clk_pix   380 ps          941 - 380 - 28 = 533 ps
``m_axis_*``, ``scan_out[6:0]``              clk_pix           470 ps  941 - 470 - 28 = 443 ps
``ring_*``, ``ring_node_id``                 clk_ring  9 ns    9 ns    about 11 ns
``scan_in[7]``, ``scan_out[7]``              clk_ring  380 ps  470 ps  about 19 ns
Every port, shift mode                       either    2 ns    2 ns    about 8 ns
===========================================  ========  ======  ======  =======================

Minimum input and output delays are zero. The SRAM's read data appear
218 ps after its clock, 240 ps with its derate. Since the SRAM is clocked
about 40 ps early, a read has 941 + 40 - 240 - 28 = 713 ps, less the
register's setup, to reach its capture register in the band. Paths through
the SRAM rest on its typical-only view and are estimates. The periods in
these budgets are the 1.0625 GHz grade's, and *Speed grades* gives them at
833 ps.

Every exception in the constraints, with its reason:

===================================================  ===============================  =======================================================
Constraint                                           Paths                            Reason
===================================================  ===============================  =======================================================
``set_max_delay 941 -ignore_clock_latency``          ``clk_ring`` to ``clk_pix``      The clocks are asynchronous. The commit request enters
and ``set_false_path -hold``                                                          a synchronizer, and the staging registers and the
                                                                                      commit target hold still while it crosses. One pixel
                                                                                      period bounds the wire, and hold between unrelated
                                                                                      edges means nothing
The same two                                         ``clk_pix`` to ``clk_ring``      The acknowledge, the status flags, the Gray-coded frame
                                                                                      number and the pixel-reset flag each enter a
                                                                                      synchronizer
``set_input_delay 0``, ``set_max_delay 941`` and     ``rst_pix_n``, ``rst_ring_n``    Each pin is asynchronous and feeds only the first stage
``set_false_path -hold``                                                              of its reset synchronizer. The zero delay makes the path
                                                                                      timed at all, and the pin changes at no clock edge
``set_case_analysis 0``, functional mode             ``scan_en``                      Low in every functional cycle. It takes the scan muxes
                                                                                      and the clock gates' test pins out of functional paths
``set_false_path -from``, functional mode,           ``scan_en``                      Repair gives no buffer tree to a pin under case
layout flow only                                                                      analysis, and the scan paths need hold repair. The pin
                                                                                      never changes in this mode
``set_max_delay 10000``, shift mode                  ``scan_en`` to ``clk_ring``      The enable is timed as a ``clk_pix`` input on the shift
                                                                                      budget. Both clock ports carry the one shift clock, so
                                                                                      its loads in the ring domain get one shift period in
                                                                                      place of the functional crossing bound
===================================================  ===============================  =======================================================

The bound of 941 ps is one pixel period, which the constraints take from
``PIXEL_PERIOD``, so it is 833 ps in the 1.2 GHz grade.

In the whole sign-off run of commit ``8f830f5`` the worst setup slack at SS
was +67.2 ps in the functional mode and +327.7 ps in shift, and the worst
hold slack at FF +8.3 ps in both.

Speed grades
------------

From release 1.2 the block comes in two speed grades of one function. The
1.0625 GHz grade runs ``clk_pix`` at 941 ps. It is release 1.1, the CANCEL
ECO on release 1.0's routed layout (``signoff/rmsc_eco.toml``). The 1.2 GHz
grade runs ``clk_pix`` at 833 ps in the functional mode. It has release
1.1's RTL and the same SRAMs, outline, ports, pins and pin order, and it is
laid out afresh by the same flow (``signoff/rmsc_1200.toml`` with the locked
``signoff/rmsc_1200.limits.toml``). Every other target is shared, port
budgets in picoseconds included. Where another section gives a time that
follows the pixel period, it is the 1.0625 GHz grade's.

The grade is a parameter of the flow. ``make final GRADE=1200`` exports
``FLOW_GRADE=1200`` and builds the patched RTL in ``build/grade_1200``. The
stage scripts read the grade in ``flow/settings.tcl``, which sets the period,
the build folder and the threshold voltages allowed, and the synthesis
script reads it the same way. The constraints take the period from
``PIXEL_PERIOD`` (941 ps when unset), which the flow and the grade's
sign-off configuration set to 833.

Where the period bites
^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 leaves release 1.0's pixel domain as it was, so we timed release
1.0's placement (stage ``3_3_place`` of commit ``ab36313``) at 833 ps with
the grade's constraints, estimated wires, ideal clocks, scan flip-flops,
clock gates, 5% OCV and 28 ps of uncertainty. Setup fails in 13 of the 16
arithmetic stages, and the worst six are:

===============  ==========  =====  ==========  ==========  ======
Stage            Slack (ps)  Cells  Cells (ps)  Wires (ps)  Fanout
===============  ==========  =====  ==========  ==========  ======
blend s6         -79.1       17     743.8       1.0         10
blend s3         -53.8       21     735.1       20.0        34
interpolator s5  -46.4       21     674.1       64.5        16
blend s4         -41.4       14     712.9       27.3        3
estimator s2     -39.7       14     677.5       49.4        3
blend s1         -38.1       21     696.2       30.7        11
===============  ==========  =====  ==========  ==========  ======

The other seven lie between -29.6 ps (estimator s3) and -16.3 ps (blend
s2). Logic depth sets the limit. The worst paths of the 13 stages spend 641
to 744 ps in 11 to 25 cells and at most 64.5 ps in wires, and none passes an
SRAM. Every other datapath stage passes, the chroma buffer lowest at
+84.3 ps, and the SRAM and output stages keep 275.6 to 520.0 ps. At 941 ps
the routed release had its worst stage, the estimator's gradient stage
(estimator s2), at +56.7 ps, and the period loses 108 ps. The RTL and its
28 cycles are fixed, so the grade closes these stages with faster cells.

Threshold voltages
^^^^^^^^^^^^^^^^^^

The 1.0625 GHz grade has LVT and RVT cells only. The 1.2 GHz grade's
synthesis maps at 833 ps with LVT, RVT and SLVT cells, and the layout's
repairs may take SLVT too. SLVT may make up at most 32% of the cells, which
``make vt-share`` (``scripts/vt_share.py``) counts in the final DEF as SLVT
cells over logic cells.
Every standard cell but taps, fillers, decaps and end caps is a logic cell,
so flip-flops, clock, hold and tie cells count, and empty rows do not
dilute the share.

SLVT is picked by timing and belongs on the deep arithmetic stages above,
while the SRAM, port and control stages have the margin for LVT and RVT.
Flip-flops and clock-tree buffers must stay LVT or RVT. An SLVT flip-flop
launches earlier at FF and takes hold margin from every path it starts,
the SRAM inputs among them, whose 40 ps clock lead assumes an SDFH's 45 ps.
Buffers of different thresholds scale differently from SS to FF, so a tree
balanced at SS would lose its skew at FF. The clock scripts name LVT
buffers throughout.

SLVT costs hold, because data paths of SLVT cells are faster at FF too and
more short paths need hold buffers. It costs power, because SLVT leaks far
more, on top of a clock 941 / 833 = 1.13 times as fast. Sign-off measures
the grade's power and static drop on the same grid, where release 1.0 used
2.26% of the 3% on ``VSS``.

SLVT enters at synthesis. A trial that synthesized with LVT and RVT only and
left SLVT to repair ended at 33.5%, over the budget. The first trial layout
with SLVT from synthesis gave the figures below, routed ones by the router's
own extraction. The grade's sign-off run will replace them.

=======================================  ========================  ======
Figure                                   First trial               Limit
=======================================  ========================  ======
Cells at synthesis, SLVT among them      21,033, 5,878 (28%)
SLVT after layout, share of logic cells  24.9%                     32%
Setup at SS, routed, worst stage         +56.4 ps (estimator s2)   0
Hold at FF, routed                       +4.2 ps                   0
Arithmetic spread at SS, routed          96.0 ps                   150 ps
=======================================  ========================  ======

Clock tree and floorplan
^^^^^^^^^^^^^^^^^^^^^^^^

The clock tree keeps the structure of *Clock tree* and its caps of 350 ps
of insertion and 80 ps of skew. The 40 ps lead of the SRAM clocks rests on
hold at FF, not on the period, so ``flow/cts.tcl`` still aims each spur
40 ps ahead of the mean register, and a read has 833 + 40 - 240 - 28 =
605 ps, less setup. We add no useful skew by hand, and the tree builder may
spend skew on timing within its 40 ps as before. On the worst paths of the
routed trial, launch minus capture arrival lies between -2.2 and +7.0 ps in
every arithmetic stage, so the grade closes by its cells. Every ``clk_pix``
port register must arrive within 5% of the period of the mean register,
41.7 ps (the 1.0625 GHz layout stayed within 6.1 ps).

The floorplan does not change. The grade keeps the outline, the SRAM places
and orientations, the pins in their order and the power grid, so a die
takes either grade, and its sign-off holds ports, pins, pin order and
outline to release 1.1's final layout. The SRAMs would move only for a
reason that a run shows, and none has. The grade's own synthesis must fill
the core to 53.0% within 0.5, which allows 2,548 to 3,113 um2 of cells
(2,840.4 um2 in the 1.0625 GHz grade).

Port budgets
^^^^^^^^^^^^

The port budgets stay in picoseconds, because they are the neighbours' own
delays, and they take a larger share of the period:

===========================================  ======  ======  ====================  ====================
Ports                                        Input   Output  Left at 941 ps        Left at 833 ps
===========================================  ======  ======  ====================  ====================
``s_axis_*``, ``scan_en``, ``scan_in[6:0]``  380 ps          941 - 380 - 28 = 533  833 - 380 - 28 = 425
``m_axis_*``, ``scan_out[6:0]``                      470 ps  941 - 470 - 28 = 443  833 - 470 - 28 = 335
===========================================  ======  ======  ====================  ====================

The input delay grows from 40% to 46% of the period and the output delay
from 50% to 56%. In the placed timing at 833 ps every path into the input
unit keeps at least 114.8 ps. The ring ports and chain 7 (on ``clk_ring``)
and the shift mode keep the budgets of *Timing budgets*.

Crossings, resets and CANCEL
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every crossing between the clocks, and the path from each reset pin to its
synchronizer, is bounded by one pixel period from ``PIXEL_PERIOD``, 833 ps,
which is the ``Tp`` of each crossing in *Commit cancel*. The synchronizers
keep two stages. In the routed trial the pixel reset synchronizer had
674.1 ps of setup slack between its stages, and the worst paths of the
configuration and ring node stages, both of them crossings, had 249.1 ps and
672.6 ps. With ``Tr`` = 20 ns:

=================================================  ====================  ====================
Figure                                             941 ps                833 ps
=================================================  ====================  ====================
CANCEL window, ``2 Tr + 6 Tp``                     45.6 ns, 48.5 ``Tp``  45.0 ns, 54.0 ``Tp``
Shortest interval between starts, 47 cycles        44.2 ns               39.2 ns
Ring period limit, ``44 Tp``                       41.4 ns               36.7 ns
Ring clock of 20 ns                                21.3 ``Tp``           24.0 ``Tp``
Reset fall always seen, ``2 Tr + 4 Tp``            43.8 ns (44 ns)       43.3 ns
Reset fall never seen, under ``2 Tr + 2 Tp``       41.9 ns (42 ns)       41.7 ns
Pixel-reset flag after release, 64 cycles          60.2 ns, 3.0 ``Tr``   53.3 ns, 2.7 ``Tr``
=================================================  ====================  ====================

Starts of frame are still at least 47 cycles apart, so three span at least
94 cycles, the window of 54.0 pixel periods holds at most two, and the rule
``2 <= (TARGET - FRAME) mod 256 <= 128`` stands. The ring clock limit of
*Clocks* is 36.7 ns (27.3 MHz) in this grade, and the 20 ns ring clock meets
it.

A fall of ``rst_pix_n`` more than 43.3 ns before the settling edge is seen,
so the 44 ns of *Pixel reset and CANCEL* and of *Errai-RMSC interface*
bound the unseen window in both grades and the firmware rule stands. Frame
0 can start 3.3 to 4.2 ns after the pin falls and frame 1 over 4,000
cycles (3.3 us) after frame 0, so only frame 0 can apply the commit. The
pixel-reset flag now outlasts a release by 2.7 ring periods rather than
three. A request decoded during a pixel reset is refused as long as the
flag stays up for a ring period and the crossing bound after release
(20.8 ns), which 53.3 ns covers. The testbench's race sweep
(``run:protocol``) runs at 941 ps unless given ``+period_ns``, so until it
runs at 0.833 ns these figures rest on the derivation.

Line and frame timing
^^^^^^^^^^^^^^^^^^^^^

The stream is timed in cycles and does not change: rows of 4,096 pixels and
16 cycles of blanking, the flush rows, the frame end and ``L`` = 28 cycles.

=================================================  ====================  ====================
Figure                                             1.0625 GHz            1.2 GHz
=================================================  ====================  ====================
Line, 4,112 cycles                                 3.87 us               3.43 us
Frame at minimum blanking, 6,124 x 4,112 + 15      23.7 ms, 42.2 fps     21.0 ms, 47.7 fps
Frame-time goal, 4,112 x 6,125 cycles              23,704 us             20,980 us
=================================================  ====================  ====================

The grade's limits lock the frame time as ``bench_line_cycles * (6120 +
bench_vblank_lines) / 1200.5`` at most 33,333 us. The two instances carry
their segments side by side, so 30 frames per second need 33,333 us from
each, which lines of up to 6,533 cycles would still meet. The goal's
1,200.5 MHz is 1 / 833 ps (1,200.48 MHz) rounded, 0.3 us off the frame.

ECO readiness
-------------

From release 1.3 both grades carry spare cells and a REVISION register, so
that a fix found after the base layers are made needs new metal masks only.
Release 1.3 adds both to each grade's released routed database as an
all-layer ECO (stage ``8_spare``, sign-off configurations ``rmsc_spare``
and ``rmsc_1200_spare``). A later fix then uses the spares where they stand,
and only wires and vias change. Release 1.3 also rehearses such a
metal-only ECO in each grade (stage ``9_metal``, configurations
``rmsc_metal`` and ``rmsc_1200_metal``).

Spare clusters
^^^^^^^^^^^^^^

Spares come in clusters of 15 cells, every cluster with the same mix:

===================  =====  ==================================================
Cell                 Count  Serves
===================  =====  ==================================================
INVx2                2      Polarity, and the true output of a spare SDFH
BUFx2                2      Hold delay and long wires
NAND2x1, NOR2x1      1, 1   Two-input logic
AND2x2, OR2x2        1, 1   Two-input logic
AOI22x1, OAI22x1     1, 1   Two-level AND-OR and OR-AND logic
XOR2x1               1      Adders, compares and parity
SDFHx1               2      New state
TIELOx1              1      Ties the inverters, buffers and flip-flops
TIEHIx1              1      Ties the gates, and a constant 1 for an ECO
===================  =====  ==================================================

The mix follows the one change that the block has had after layout, release
1.1's CANCEL ECO. It added 80 cells (``eco_*`` in the DEF of ``7_eco``), 78
for CANCEL and two BUFx2 for ``scan_en``. We rewrote each of them in spare
types. An AND or OR of n inputs is a tree of n - 1 two-input gates, and so is
an AND-OR or OR-AND cell of n inputs. An XNOR is an XOR and an inverter. A
full adder (FAx1, both outputs used) is two XOR, an AOI22 for the inverted
carry and an inverter for the sum:

================================================  =====  =====================================
CANCEL ECO cells                                  Cells  Spare gates
================================================  =====  =====================================
INVx1                                             21     21 INV
AND2x2, OR2x2, NOR2x1                             7      7 two-input
AND3x1 to AND5x1, OR3x1 to OR5x1                  17     48 two-input
AO21x1 to AO332x1, OA21x2 to OA33x2               22     89 two-input
XOR2x2, XNOR2x2                                   4      4 XOR, 2 INV
FAx1                                              7      14 XOR, 6 AOI22, 7 INV
BUFx2 for ``scan_en``                             2      2 BUF
Total                                             80     144 two-input, 6 AOI22, 18 XOR,
                                                         30 INV, 2 BUF
================================================  =====  =====================================

Of the 198 logic gates, 73% are two-input AND and OR types, 15% inverters
and 9% XOR. A cluster's nine logic gates, buffers aside, split 6, 2 and 1
(67%, 22% and 11%), which follows CANCEL with a little more room for
polarity and adders. An AOI22 or OAI22 with an inverter can also stand in
for three two-input gates of an AND-OR cell. CANCEL needed no flip-flop, but
a fix that adds state does, and two in a cluster give a two-stage
synchronizer or two bits of state at one place.

The 28 clusters hold 112 two-input gates, 56 AOI22 and OAI22, 28 XOR, 56
inverters, 56 buffers and 56 flip-flops. A change of CANCEL's size would
just about fit in them, with every two-input gate, 11 AOI22 or OAI22 in
place of the other 32, and 18 of the 28 XOR. It would draw on clusters all
over the die, with wires as long as the die is wide, which only the 20 ns
ring clock could carry. Near one place the set carries far less. In
release 1.1, 1 to 8 cluster centres lie within 60 um of a logic cell (6 for
the median cell), and 6 within 60 um of the middle of CANCEL's cells (which
span x = 84 to 121 um and y = 2 to 19 um). Those six clusters hold 12
inverters, 24 two-input gates, 12 AOI22 or OAI22 and 6 XOR, which covers
about a quarter of CANCEL. A metal-only fix of about 20 cells of CANCEL's
kinds, or a few registers with their gates, therefore fits at one place. A
larger change is an all-layer ECO, as release 1.1 was.

Places
^^^^^^

The logic fills the band under the SRAMs (y = 0 to 42.624 um, the whole
273.402 um width), the middle gap between the banks (x = 122.40 to
151.00 um, above the band) and the four 20 um channels between the SRAMs of
a pair. The SRAMs stand from y = 42.624 to 209.224 um. Each cluster is
centred on a point of a grid laid over its region:

==============  ========  ==========================================  ==========================
Region          Clusters  Centre                                      Pitch (um)
==============  ========  ==========================================  ==========================
Band            16        x = (i + 1/2) x 273.402 / 8, i = 0 to 7     34.18 x 21.31
                          y = (j + 1/2) x 42.624 / 2, j = 0 and 1
Middle gap      4         x = 136.70, the middle of the gap           41.65
                          y = 42.624 + (k + 1/2) x 166.6 / 4,
                          k = 0 to 3
Each channel    2         x = the channel's centre line               83.3
                          y = 42.624 + 166.6 / 4 and
                          42.624 + 3 x 166.6 / 4
==============  ========  ==========================================  ==========================

The band's first cluster is therefore centred at (17.09, 10.66) um, and
the channels' clusters at a quarter and three quarters of the SRAM height.
The ECO stage places each cluster's cells on free sites nearest its centre.
In both released databases the fill and decap cells within 2 um of every
centre, each way, cover at least twice a cluster's 1.9 um2 (7.0 um of row),
and within 3 um at one centre of the 1.2 GHz grade, so a cluster lands
within about 3 um of its centre.

The 28 clusters hold 420 cells, 1.85% of release 1.1's 22,713 placed cells
and 1.76% of the 1.2 GHz grade's 23,887 (taps, fill and SRAMs aside), or
about 1.8% in either grade. The count follows from the places. The band
holds 72% of the logic cells in release 1.1 and 78% in the 1.2 GHz grade,
so it gets the finest grid. The channels hold only 149 logic cells in
release 1.1 and 280 in the 1.2 GHz grade (hold buffers at SRAM inputs and
the clock spurs), but they are 166.6 um tall and need two clusters each for
the reach below.

Reach
^^^^^

From the centre of every placed logic cell (fill, decap, taps, SRAMs and
spares aside) to the centre of the nearest spare of each kind, the
Manhattan distance must be 60 um or less. The worst point of each region
lies half a pitch from its cluster centres each way:

.. code-block:: text

   band        34.18 / 2 + 21.31 / 2                  27.7 um
   middle gap  28.60 / 2 + 41.65 / 2                  35.1 um
   channel     20.0 / 2 + 166.6 / 4                   51.7 um
   a cluster's cells, up to 3 um each way             + 6 um
   worst                                              57.7 um, bound 60 um

A channel cell level with the middle of its channel, or at its north end,
is the worst case. The placed logic cells of the released databases come
within these figures, measured to the nearest grid centre:

==============  =======================  =======================
Region          Release 1.1 (um)         1.2 GHz grade (um)
==============  =======================  =======================
Band            27.6                     27.5
Middle gap      33.5                     33.9
Channels        49.3                     49.9
==============  =======================  =======================

The bound holds while every spare is free. Once a fix has used a kind in a
cluster, the next spare of that kind is in a neighbouring cluster, one pitch
further.

A spare gate put between a driver and its load costs two wires, one from
the driver to the spare and one from the spare to the load, as well as the
spare's own delay and the driver's extra load. With the spare d away from
both, at the flow's 32.3 ohm and 0.173 fF per um, the added delay at SS is:

===========================  ==================  ==================
Distance d                   1.0625 GHz, LVT     1.2 GHz, SLVT
===========================  ==================  ==================
27.7 um (band, worst point)  about 70 to 100 ps  59 to 85 ps
60 um (the bound)            151 to 200 ps       127 to 171 ps
===========================  ==================  ==================

The ranges span the spare types. They are estimates from the library's SS
tables (NLDM) and not from a timed path. Even at the band's worst point the
cost exceeds the 1.2 GHz grade's worst setup slack, 52.0 ps at SS in the
spare stage's timing of its released layout. A metal fix on an arithmetic
stage of that grade therefore needs slack of this order on the path that it
joins. Release 1.3 keeps the pitch as it is. The rehearsal's paths through
its spares kept 194.4 ps of setup at 1.0625 GHz and 104.1 ps at 1.2 GHz
(stage report ``9_metal_summary``, the rehearsal run of commit ``0e7cac7``),
but they are
a control path and not an arithmetic stage.

Spare thresholds
^^^^^^^^^^^^^^^^

A spare may land on any path, and a fix usually goes on one that is short of
slack, so the spare gates take each grade's fastest logic flavour:

=======================  ==========  ==========
Spares                   1.0625 GHz  1.2 GHz
=======================  ==========  ==========
11 gates a cluster       LVT         SLVT
SDFHx1                   LVT         LVT
TIELOx1, TIEHIx1         RVT         RVT
=======================  ==========  ==========

The flip-flops stay LVT in both grades, because no flip-flop of this design
takes SLVT (*Speed grades*, *Threshold voltages*). The tie cells have no
timing, and RVT leaks least. The SLVT share counts the spares as logic
cells. The grade had 5,793 SLVT cells of 23,887 in release 1.2 (24.3%), and
release 1.3 adds 28 x 11 = 308 SLVT gates among 436 new cells and the
REVISION cone, so the share becomes (5,793 + 308) / (23,887 + 436) = 25.1%.
Each SLVT gate of the cone adds 0.003%. That stays under the flow's 28%
budget and the specification's 32%.

Ties and protection
^^^^^^^^^^^^^^^^^^^

Every input of a cluster's spares ties to one of the cluster's tie cells,
and every output stays open. The TIELO takes the inverters, buffers and
flip-flops (12 pins) and the TIEHI the two-input gates, AOI22, OAI22 and
XOR2 (18 pins), so neither comes near the tie cell's limit of 46 fF. The
spare flip-flops have CLK, D, SI and SE tied low and QN open. They take no clock
power and are no sinks, so the clock tree keeps its cells, sinks and skew,
and it stays frozen.

The spares and their tie cells carry ``dont_touch``. The release 1.3 stage
places them after the flow's repair and routing. It takes out the fill and
decap within 6 um of every new cell, places the new cells with every start
cell locked, puts back each fill cell that no new cell overlaps and fills
the gaps. It moves, resizes and removes no logic cell. Sign-off's frozen
placement and its ``cells_added`` figure are taken to count logic cells
only, as in release 1.1's run, whose ``cells_added`` read 80, the ECO's own
cells, with the fill redone the same way. The release 1.3 run (commit
``b5b30d9``) confirms this reading.

The router draws again every net that gained or lost a pin, and it may move
the wires of neighbouring nets as well. Sign-off's ``nets_rerouted`` figure
records the total in every spare and metal-only run.

A fix that uses a spare flip-flop clocks it from the clock net of the
nearest register that shares the new register's clock net in the new
netlist. The spare thus lands on a leaf of the same clock and the same
stage clock gate, and never on an SRAM's clock spur. This holds for
``clk_ring`` as for ``clk_pix``. The nearest leaf alone would not do,
because most leaves sit below a stage clock gate and the channel clusters
lie beside the SRAM spurs. The leaf's other sinks are then a little later,
by about 1 ps for a 10 um branch and about 15 ps for a 60 um one
(estimates), against 13.7 ps left in the 80 ps skew budget in release 1.1
and 14.6 ps in the 1.2 GHz grade. In the rehearsal run of commit
``0e7cac7`` the register that gave the clock stood 8.4 um (1.0625 GHz) and
9.2 um (1.2 GHz) from the used spare, and the clock check on ``9_metal``
judges the result.

SE and SI stay tied low, so a used spare flip-flop stays out of the chains
and the tester loses its coverage until the next base-layer revision.
Stitching it in by metal is possible, but it changes the length of a chain,
which the test patterns carry. The scan shift check on the release 1.3 and
metal-only netlists counts every spare flip-flop apart by name (56 in each
grade), used or not.

REVISION register
^^^^^^^^^^^^^^^^^

REVISION (address 0x09) is read-only. [7:4] BASE counts base-layer
revisions and [3:0] METAL the metal-only revisions on that base. The other
bits read 0, and the register map is in *Errai-RMSC interface*. A read
returns:

==========================================  ==========  ==============================
Release                                     Result      Data
==========================================  ==========  ==============================
Release 1.1 and 1.2                         BAD_ACCESS  Bytes 2 and 3 pass unchanged
Release 1.3, both grades                    OK          0x0010 (BASE 1, METAL 0)
Metal revision 1 of release 1.3 (1.6)       OK          0x0011 (BASE 1, METAL 1)
Metal-only rehearsal, not a release         OK          0x0011 (BASE 1, METAL 1)
==========================================  ==========  ==============================

Base 2 and the tall-outline derivative have their own values (*Spares and
REVISION*, *REVISION* of the derivative), which metal revision 1 raises by
one.

Before release 1.3 the ring node could read only the curve and the
addresses up to FRAME (0x07), so 0x09 was no register.

Each bit k comes from its own pair of tie cells,
``u_ring_node.g_revision[k].u_bit.u_high`` (TIEHIx1) and ``.u_low``
(TIELOx1), placed side by side. The bit's net leaves one of the two, and
the other's output stays open. A metal-only change of a bit moves its net
to the other cell of its pair, so any value can be set with metal alone.

Neither synthesis nor repair may fold the constant into the read logic. The
tie cells are kit cells instantiated in the RTL, which synthesis keeps as
instances and does not see through. In our synthesis of release 1.3's
sources (commit ``661edc7``, both grades) each bit's tie cell drives one
gate of the read multiplexer (AO221x1, AO32x1, AO332x1 or NAND2x1), and bit
4 alone takes its TIEHI. Synthesis drops the unloaded partner of each pair,
so the release 1.3 ECO stage adds it beside its twin and gives both
``dont_touch``.

Building release 1.3
^^^^^^^^^^^^^^^^^^^^

Release 1.3's sources are release 1.2's with the REVISION patch applied in
a copy of their own, so the released copies and databases stay as built.
The ECO stage (``make spare``) starts from each grade's released routed
database, ``7_eco`` for the 1.0625 GHz grade and the 1.2 GHz grade's
``6_final``. It copies the cones of the read registers that reach a
REVISION tie cell (``byte_data[32]`` to ``[39]`` and ``settle_result[1]`` of
the ring node) into the database, adds the eight tie partners and the 28
clusters, and routes the touched nets again. Every cone gate is built new
from the REVISION netlist, because the 1.0625 GHz grade's database carries
release 1.0's gate and net names with release 1.1's ECO on top, which no
synthesized netlist shares. Only registers, SRAMs and ports are found by
name.

The gates that fed the old next states stay in place, unloaded, since no
start cell may move or go. In the 1.0625 GHz grade they are 105 cells, and
the layout's unloaded cells rise from 338 in ``7_eco`` to 443 in
``8_spare``. The released databases still rebuild byte for byte.

The stage repairs hold on the REVISION cone and nowhere else. A changed
register whose data arrives within the grade's hold margin at the fast
corner, on placed estimates, gets a BUFx2 in front of its D pin. The margin
is the flow's own, 15 ps at 1.0625 GHz and 20 ps at 1.2 GHz.

Sign-off's frozen check holds the ports, pins, pin order, outline, clock
tree and placement to the start database, with these goals:

===============  ===========================  ==================================================
Figure           Bound                        Made up of
===============  ===========================  ==================================================
``cells_moved``  0                            No start cell moves
``cells_added``  428 + 2 x c                  The spares, the eight tie partners and the
                                              REVISION cone of c gates, its tie cells included
===============  ===========================  ==================================================

c is the number of gates in the stage's cone list, 271 at 1.0625 GHz and
267 at 1.2 GHz, so each configuration bounds ``cells_added`` at 970 and 962.
The cone is counted twice, as for release 1.1, to leave room for an inverter
at a register leaf that the database has only in the other polarity, and
for hold and leaf buffers. A start net whose slowest load would slew over
200 ps on the placement estimate after the patch gets a buffer for the new
loads alone, which happened once in each grade. The stage adds 694 cells at
1.0625 GHz and 690 at 1.2 GHz in the release 1.3 run of commit ``b5b30d9`` (run
record *Release 1.3 stage and metal-only rehearsal*). Each unused tie cell
of a pair drives a net of its own with no load, so that sign-off counts it
as a cell and a moved bit changes no count.

Metal-only ECO
^^^^^^^^^^^^^^

A metal-only ECO is a stage on a grade's routed release 1.3 database
(``make metal``):

1. The changed cone is synthesized to the grade's spare types alone.
2. Each gate takes the nearest free spare of its master from the mean place
   of the cells that it connects to. A spare is free while its outputs are
   open.
3. The spare's inputs leave the cluster's tie nets and the cone's nets are
   connected. A new register takes a spare flip-flop, clocked as in *Ties
   and protection*, with SE and SI still tied low. A changed output port
   keeps its own buffer, whose input moves to the cone.
4. Each changed REVISION bit moves its loads from one tie cell of its pair
   to the other.
5. Only the touched nets are routed again, by an incremental global route
   and a detailed route.

The stage adds, resizes and moves no cell, runs no repair and leaves the
fill alone, and it stops when the change needs a cell that no free spare
provides. Its report (``9_metal_summary``) lists each spare taken with its
distance, the clock net chosen and the worst setup and hold through the
used spares. Sign-off checks the result with the frozen check's
``base_layers`` (the same cells in the same places, fill included) against
the database that the stage started from, and with no cell added or moved.

Rehearsal
^^^^^^^^^

Release 1.3 rehearses a metal-only ECO in each grade with a change kept
outside the released function, in patches of its own. METAL becomes 1
(REVISION reads 0x0011), and ``m_axis_tdata[10]`` carries a frame parity.
The parity is a register with a synchronous reset that the first pixel of
each frame toggles. Bit 10 is the parity ANDed with TVALID, so TDATA stays
zero between beats as the interface requires. The rehearsal's own model and
testbench check bit 10 on valid beats and read REVISION as 0x0011. In the
rehearsal run of commit ``0e7cac7`` the change took nine spares in each grade,
the SDFHx1 and eight gates (NAND2, NOR2, OR2 and XOR2, with an AND2 as well at
1.2 GHz). ``m_axis_tdata[10]`` leaves through its own port buffer at the
east edge, whose input is tied low with the other five unused bits in
release 1.3, and the change moves that input to the cone.

The change is a fair test of the spares. It needs a flip-flop hooked onto
the pixel clock tree, so the leaf, the skew and hold at FF of a new sink are
judged. It uses gates of four or five types. Its output is a port with the
470 ps budget, which leaves 335 ps inside the block at 833 ps, the tightest
budget of the block. In the 1.2 GHz grade's recorded sign-off run (sources
of commit ``3528893``) the pixel outputs kept 151.3 to 183.9 ps of it at
SS. A missed clock hook-up or a slow spare therefore shows. The output
registers stand at x = 213 to 232 um, within 16 um of the band cluster at
x = 222 um, so the parity's wire to the pin is about 50 um long, like the
released bits'. The rehearsal thus tests the hook-up and the port timing,
but not the far end of the reach bound.

Metal revision 1
^^^^^^^^^^^^^^^^

Metal revision 1 (release 1.6) is the first metal-only change of the
delivered layouts: release 1.3 of both grades, base 2 of the 1.2 GHz grade
and the tall-outline derivative. Its RTL patch, ``eco/70_status_rtl.patch``,
makes STATUS keep to *Configuration* when an event falls in the cycle before
a start of frame that applies a commit. The input unit's LAST, GAP, DROP and
SOF events now reach the flags in the cycle in which stage 0 decides them,
which is the cycle of the clear, so an event of the cycle before the start
is cleared with it. FRAME_END keeps its register, because it is decoded a
cycle ahead of the frame end. METAL becomes 1 (``eco/72`` to ``74``), so
REVISION reads 0x0011 on release 1.3, 0x0021 on base 2 and 0x0111 on the
derivative.

The change needs no new logic. Each of the four event registers keeps its
place, its D logic and its scan link, and its D net holds the event one
cycle before its output does. The flag logic now reads the D net where it
read the register's QN through an inverter, and that inverter's output is
left open. Where synthesis folded the inversion into the flag's own gate,
as for GAP in base 2, the D net reaches that gate through the nearest free
spare inverter. The stage (``flow/metal_status.tcl``, ``make m1`` with the
configuration's GRADE, BASE or OUTLINE) starts from ``8_spare`` of release
1.3 and from ``6_final`` of base 2 and the derivative. It moves REVISION's
bit 0 to its tie-high as in *Metal-only ECO*, routes only the touched nets
again, and fails if it would add a cell or the router leaves a violation.
The four registers and their inverters stay in place. The registers still
shift in their chains, and their outputs feed nothing else.

=======================================  ===========  ===========  ======  ==========
Stage ``9_m1``                           1.3, 1.0625  1.3, 1.2     Base 2  Derivative
=======================================  ===========  ===========  ======  ==========
Spare inverters used                     0            0            1       0
Nets with changed wires or vias          10           10           12      10
Worst setup at a changed flag, SS (ps)   +291.4       +188.0       +77.9   +165.0
Worst hold at a changed flag, FF (ps)    +45.4        +49.3        +35.7   +42.6
=======================================  ===========  ===========  ======  ==========

The slacks are the stage's own, on the flow's extraction, from its report
(``9_m1_summary``) in the build of commit ``55a4af6``. The masks to remake
are M1 to M5 and the vias V12 to V45 in each configuration. The run record
*Metal revision 1* has the sign-off runs.

Power and area recovery
-----------------------

Release 1.4 lays the 1.2 GHz grade out again as its second base layer (base
2). It keeps release 1.3's function, outline, pins and SRAM places, and it
must reach at most 55.0 mW at TT on the sign-off workload, at most
3,540 um2 of standard cells, and a worst setup slack at SS of at least
40 ps. Release 1.3 stands at 55.56 mW, 3,588 um2 and +54 ps, so about
0.6 mW and 48 um2 must go while 14 ps of setup slack is spent at most.

Every figure in this section comes from release 1.3's sign-off run of
commit ``b5b30d9`` (``make signoff SIGNOFF_OPTIONS=--release`` on a clean
clone), read with the grade's spare-stage database (``8_spare``) by
``make power-breakdown``, ``make recovery-levers`` and ``make hold-margins``
(``GRADE=1200``) as of commit ``82dc3f7``. Each target takes the sign-off
folder and the stage as parameters (``RECOVERY_SIGNOFF``, ``RECOVERY_STAGE``
or ``RECOVERY_DEF``), so base 2 will be measured the same way.

Where the power and area go
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off lists each instance's internal, switching and leakage power at TT.
The list adds up to 45.96 mW, and sign-off's total puts the SRAMs' stated
power of 1.2 mW each on top. So 9.6 mW of the 55.56 mW is a fixed figure
that no layout changes, and another 27.10 mW is the SRAMs' own listed power.
``scripts/power_breakdown.py`` puts each instance of the DEF into exactly
one group and fails on an instance that fits none, on a buffer missing from
the hold buffer list and on a missing input. The list of buffers per class
comes from ``make hold-buffer-classes`` on the same stage. In
``make power-breakdown-bugs`` a list of two buffers left 1,632 buffers in no
group and a missing power list stopped the script, and both runs failed.
The groups' sums agree with sign-off's own split (clock 3.49 mW, sequential 8.19 mW,
combinational 7.18 mW with the hold buffers and spares).

==============================  ======  ==========  ========  ======
Group                           Cells   Area (um2)  mW        Share
==============================  ======  ==========  ========  ======
SRAMs, listed power             8                   27.10     48.8%
SRAMs, stated power             8                   9.60      17.3%
Flip-flops                      3,858   1,434.6     8.19      14.7%
Combinational logic             18,409  1,917.8     6.74      12.1%
Clock tree                      240     56.9        3.50      6.3%
Hold buffers                    1,634   125.1       0.43      0.8%
Spares                          420     53.1        0.004     0.0%
REVISION ties                   16      0.7         0.000     0.0%
Standard cells                  24,577  3,588.2     18.86     33.9%
Total                                               55.56
==============================  ======  ==========  ========  ======

The flip-flops take 7.04 of their 8.19 mW as internal power, most of it at
the clock pin, which toggles in every cycle whatever the data does. The
ring node and the configuration sync show no dynamic power because the
workload leaves the ring idle. Leakage is 1.09 mW, of which the SRAMs take
1.03 mW, the 6,101 SLVT cells 0.053 mW, the 5,462 LVT cells 0.007 mW and
the 13,014 RVT cells 0.002 mW.

==============================  ======  ==========  ========
Flip-flops                      Cells   Area (um2)  mW
==============================  ======  ==========  ========
x1 RVT                          2,328   848.6       4.24
x1 LVT                          303     110.4       0.66
x2 RVT                          522     197.9       1.23
x2 LVT                          462     175.1       1.25
x3 RVT and LVT                  124     48.8        0.27
x4 RVT and LVT                  119     53.8        0.53
==============================  ======  ==========  ========

Most combinational gates carry synthesis names with no unit in them. Each
takes the unit of the named cells (registers, SRAMs) that its outputs reach
first, which settles 18,051 gates, or else of those that drive it (93).
Gates that reach only ports, such as the constant TDATA bits, count as
ports.

==============================  ======  ==========  ========
Combinational logic             Cells   Area (um2)  mW
==============================  ======  ==========  ========
Interpolator                    7,868   865.5       3.24
Direction estimator             5,266   589.9       1.66
Raw window                      935     75.4        0.66
Alias detector and blend        1,234   134.9       0.48
Chroma row buffer               404     24.9        0.30
Chroma window                   492     45.0        0.19
Raw row buffer                  335     18.4        0.16
Input                           566     46.9        0.04
Ring node, configuration sync   1,219   111.0       0.00
Output, ports, gates, resets    90      5.6         0.02
==============================  ======  ==========  ========

The clock tree is traced from both clock ports through buffers, inverters
and clock gates to the register and SRAM clock pins. A tree cell whose
sinks are all SRAM clock pins belongs to the SRAM clock line.

==============================  ======  ==========  ========
Clock tree and hold buffers     Cells   Area (um2)  mW
==============================  ======  ==========  ========
Clock buffers                   200     47.1        3.01
SRAM clock line and spurs       34      7.7         0.46
Clock gates                     6       2.1         0.02
Hold, scan path                 1,423   107.7       0.350
Hold, SRAM input                129     10.7        0.066
Hold, datapath                  33      2.4         0.012
Hold, port register             26      2.0         0.006
Hold, ring and reset            23      2.3         0.000
==============================  ======  ==========  ========

Hold margin by path class
^^^^^^^^^^^^^^^^^^^^^^^^^

The flow repairs hold to 20 ps at FF on the router's estimate, one margin
for every endpoint. ``scripts/hold_margins.tcl`` measures what each class
of endpoint really needs. The router's view is release 1.3's database after
global routing and repair (``5_1_grt``), routed again with the flow's
settings and timed on the global routes with the functional constraints and
``scan_en`` free, as repair saw it. Sign-off's view is the spare-stage
database with sign-off's FF extraction and fast libraries, in each mode's
constraints, with ``scan_en`` held at 0 in the functional mode. This view
agrees with sign-off's own endpoint list to within 1 ps at every endpoint
below 30 ps (3,296 in the functional mode, 3,307 in shift). Far above the
margin the two pick other worst paths, up to 15.7 ps apart, which no margin
depends on.

For each endpoint the difference d is the router's slack less sign-off's.
An endpoint repaired to a margin m keeps m - d at sign-off, so a class
needs a margin of its largest d. Only endpoints with less than 40 ps in the
router's view are counted. The classes are those of the hold buffer report.
Note that sign-off times the scan inputs (SI) in both modes, because the
scan flip-flop's hold check at SI does not depend on ``scan_en``, and both
modes gave the same d on every class. The shift mode adds the 3,624
``scan_en`` pins, which the router's view leaves untimed. The report fails
on an unparsed endpoint list and on a missing section, and
``make hold-margins-bugs`` saw it fail on a router list with a line cut
short.

===============================  =========  ========  ========  ========
Class                            Endpoints  Median d  95% of d  Needed
===============================  =========  ========  ========  ========
Scan path                        3,776      0.3 ps    2.3 ps    17.4 ps
Scan path, hops from a register  3,768                2.3 ps    12.3 ps
SRAM input                       51         -0.8 ps   4.8 ps    6.0 ps
Window shift                     176        0.3 ps    1.8 ps    3.5 ps
Port register                    23         3.9 ps    15.2 ps   16.5 ps
Ring and reset                   82         -0.2 ps   1.0 ps    4.5 ps
Datapath                         946        0.2 ps    2.4 ps    4.9 ps
===============================  =========  ========  ========  ========

Every class but the paths from ports needs far less than the present 20 ps.
The large differences all start at a port (``s_axis`` into the input port
registers and ``scan_in`` into the first scan stage). Their cause was not
analysed.

The scan inputs hold 1,423 of the 1,634 hold buffers. Their bare slack (the
router's slack less the hold buffers' own delay, as the hold buffer report
takes it) gives the number of scan endpoints that each margin would buffer.
77 scan endpoints miss hold without buffers at any margin.

======  =========
Margin  Endpoints
======  =========
5 ps    177
8 ps    308
10 ps   400
12 ps   513
15 ps   793
20 ps   1,358
======  =========

A scan hop needs 12.3 ps at most and the eight scan inputs fed by ports
17.4 ps, so for the hops 15 ps is the smallest of these margins that
covers every hop. Today's 1,423 buffers serve 1,334 endpoints (1.07 per
endpoint), and 20 ps puts 1,358 scan endpoints below the margin. At 15 ps
565 endpoints fewer are below it, which at 1.07 buffers each and the class's
0.0757 um2 and 0.246 uW a buffer gives 603 buffers, 45.6 um2 and 0.148 mW.
At 12 ps it would be 901 buffers, 68.2 um2 and 0.222 mW, with one hop left
0.3 ps short. The eight inputs fed by ports keep 20 ps in either case.

Other levers
^^^^^^^^^^^^

The setup slack at SS comes from ``make recovery-levers``, which times the
database on sign-off's SS extraction (worst slack +54.0 ps, as sign-off)
and takes each cell's worst slack over its outputs. A cell is a candidate
when it keeps 55 ps, the goal of 40 ps and a step of 15 ps for the slower
cell.

Flip-flops above x1. Of the 1,227 flip-flops sized x2 to x4, 1,226 keep
55 ps at their outputs, and 1,177 keep over 100 ps. The power of each drive
is the mean of its flip-flops in the power list: an x2 LVT takes 2.71 uW
against 2.19 uW for an x1 LVT, an x2 RVT 2.36 uW against 1.82 uW, and an x4
4.35 to 4.61 uW. These means also carry the activity of the stages where
each drive sits, so the gain is an estimate.

Smaller drives for logic. 1,645 gates have a smaller drive of the same cell
and threshold that the flow may use, smaller in area, and keep 55 ps. The
gain takes internal power and leakage to scale with the cell's width and
leaves the switching power with the load. The largest groups are INVx2 SLVT
(496) and XOR2x2 RVT (221).

SLVT to LVT. The 5,793 SLVT logic cells leak 0.049 mW in all, and 5,782 of
them keep 55 ps. An LVT twin leaks 0.097 times as much (median over the 43
pairs that the design holds at least five of each), so the swap saves
0.044 mW. It matters for the SLVT share rather than for power.

Unloaded gates. Release 1.3's ECO left 93 gates of the old REVISION
next-state logic without a load (``_23049_`` to ``_23179_``, mostly
OA332x1 and OA22x2). They take 11.9 um2 and no power that the list shows.
A new base layer need not keep them.

Clock tree. The tree holds 201 BUFx12, 15 BUFx16f, the two BUFx24 of the
trunk and a few smaller buffers, in seven levels below the ports. 166
BUFx12 are leaves, driving only sinks, with 1.08 mW of internal and 1.36 mW
of switching power. Taking the internal power to scale with width, leaves
of BUFx8 would save 0.270 mW and 9.7 um2, BUFx6f 0.405 mW and 14.5 um2,
and BUFx4f 0.540 mW and 19.4 um2. One level fewer saves at most that level's
internal power, 0.234 mW for the 33 buffers of level 6.

Scan order and skew. Of the 3,850 scan hops timed in shift at FF, 1,900
have the capture clock later than the launch clock, by 0.2 ps (median),
4.1 ps (95%) and 11.5 ps at most. Only 75 are later by more than 5 ps and 5
by more than 10 ps. A chain order that follows the skew can therefore save
about the buffers of those 75 hops at most (5.7 um2, 0.018 mW). The
hops need buffers because their data path is short, not because of skew.

=========================================  ===========  =======  ==========
Lever                                      Cells        mW       Area (um2)
=========================================  ===========  =======  ==========
Scan hops repaired to 15 ps                603 buffers  0.148    45.6
Flip-flops above x1 to x1                  1,226        0.855    28.3
Logic one drive smaller                    1,645        0.073    29.0
Leaf clock buffers BUFx12 to BUFx8         166          0.270    9.7
Unloaded gates left out                    93           0.000    11.9
SLVT logic to LVT                          5,782        0.044    0
Sum                                                     1.390    124.5
=========================================  ===========  =======  ==========

The sum would take the grade to about 54.2 mW and 3,464 um2, against goals
of 55.0 mW and 3,540 um2. The gains do not simply add, because a smaller
cell changes its neighbours' loads and the hold repair.

What was not measured
^^^^^^^^^^^^^^^^^^^^^

No lever was tried in a layout, so every gain is an estimate from release
1.3's figures. The delay of a smaller flip-flop, gate or leaf buffer was not
timed, and the 15 ps step was not checked against each cell's load. Slew and
skew of a tree with smaller leaves were not measured. The router's view
routes the repaired database again rather than keeping the routes that
repair saw (its worst hold is 18.6 ps where repair aimed at 20 ps).
Counts at candidate margins were taken for the scan inputs only, and the
cause of the large difference on paths from ports was not analysed. Power
is sign-off's at TT on its one workload.

Spares and REVISION
^^^^^^^^^^^^^^^^^^^

Base 2 keeps release 1.3's spare mix and count (28 clusters of 15 cells,
420 in all) and the 60 um reach bound. A new base layer need not place the
clusters on the uniform grid, so they follow the logic. The sites in
``flow/spare_sites_base2.csv`` come from ``scripts/spare_sites.py``
(``make spare-sites``), an area-weighted k-medians over the placed logic
cells of release 1.3's grade with Manhattan distance, under the rule that
every logic cell keeps a site within 50 um. The other 10 um of the bound
are left for the spread of a cluster around its site and for base 2's own
placement. This puts 15 clusters in the band, 6 in the middle gap and 7 in
the channels (2, 1, 2 and 2 from the west).

Measured on release 1.3's placed logic (commit ``47f72f8``), with each
spare at its site:

==============================================  ===================  =============
Figure                                          Release 1.3 grid     Density sites
==============================================  ===================  =============
Median distance to a spare of each kind         13.3 to 14.1 um      9.3 um
95th percentile                                 23.7 to 24.5 um      15.7 um
Largest                                         49.3 to 50.4 um      49.9 um
Clusters within 60 um of the median cell        6                    9
Spares within 60 um of CANCEL's middle          10 inverters,        12 inverters,
                                                10 buffers,          12 buffers,
                                                11 flip-flops,       12 flip-flops,
                                                5 of each gate       6 of each gate
==============================================  ===================  =============

CANCEL's cells are the fan-in cones of the six registers that release 1.1's
ECO changed (``commit_request``, ``ring_out_data[2]`` and ``[3]``,
``settle_pixel`` and ``settle_result[0]`` and ``[1]``), traced back to
registers, ports, SRAMs and tie cells, and their middle is the median of
their centres at (91.3, 10.9) um. The gain there is small, because the ring
node sits at the western edge of the dense logic.

The clusters go in ahead of global placement, fixed and dont_touch at their
sites, so that the placer works around them and later repairs neither move
nor size them. Their flip-flops are clocked from the cluster's TIELO and
stay out of the scan chains.

REVISION reads 0x0020 in base 2 (BASE 2, METAL 0) and 0x0010 in the
1.0625 GHz grade. The bits come from the RTL's tie cells, which synthesis
keeps as instances. Synthesis ties two pins of one gate to the same bit in
two places (bits 0 and 5), and the placement stage's design repair then gave
one pin of each a tie cell of its own, which a metal-only change of that bit
would miss. The eight ties and their nets are therefore dont_touch from the
start. After placement each bit's other tie cell is placed beside it on a
net of its own with no load, as in release 1.3.

Plan for base 2
^^^^^^^^^^^^^^^

Base 2 is laid out by the grade's flow in ``build/base2``
(``make ... GRADE=1200 BASE=2``) from release 1.3's sources with BASE set to
2. The levers go in where the measurements above put them:

- Hold by class after global routing. The classes are taken before any
  repair. Every endpoint is repaired to 10 ps first, which covers the
  internal classes (SRAM inputs, window shift, ring and reset, datapath).
  Their endpoints are then set aside, the scan hops from a register go on
  to 15 ps, and what is left gets 22 ps: the paths from ports and the
  scan-enable pins. Measured on release 1.3 the internal classes needed
  6.0 ps at most, the hops 12.3 ps and the paths from ports 17.4 ps, and
  the first base 2 layout had 8 ps and 20 ps here. Measured again on that
  layout (run record *Base 2 of the 1.2 GHz grade*) the SRAM inputs needed
  8.2 ps and the scan inputs fed by ports 19.2 ps, so the margins were
  raised to 10 ps and 22 ps. On the release layout every class needs less
  than its margin, the SRAM inputs coming closest at 8.7 ps.
- Scan-enable hold. The flow used to make every path from ``scan_en``
  false, so the 3,624 scan-enable pins were never repaired for hold, which
  sign-off times in shift mode. In base 2 only the setup paths from
  ``scan_en`` are false in the flow (``flow_scan_en_hold``).
- Flip-flop recovery after setup repair and the SLVT budget. Each
  flip-flop takes the first of x1 RVT, x1 in its own flavour and its own
  master under which the setup slack at each of its own data pins (D, SI,
  SE and QN) stays at 45 ps or more, the goal and a step of 5 ps. The
  check reads the flip-flop's own pins only, and design repair runs after
  it, so the router's worst setup may end under 45 ps. Sign-off holds the
  result to the goal of 40 ps.
- Threshold recovery. A faster flavour draws more internal power in every
  transition as well as more leakage. Each logic cell off the clock nets
  then goes from SLVT to LVT, and from LVT to RVT, where the setup slack
  at its own pins stays at 45 ps.
- Clock leaves. The tree is built with BUFx12 as before, and its leaves,
  the buffers that drive only register clock pins, then go to BUFx8. All
  leaves change together, so the skew moves little. A tree builder given
  smaller buffers built more of them and drew more power.
- Power recovery and the SLVT budget stay as in the grade's flow.
- The unloaded gates of release 1.3's ECO are not part of base 2, whose
  REVISION logic comes from synthesis.
- The scan chain order is left as it is, since the skew explains at most
  75 buffers.

The run record *Base 2 of the 1.2 GHz grade* gives each trial and what each
lever gained. Of the estimated 1.390 mW and 124.5 um2 above, the levers
that base 2 uses account for 1.273 mW and 95.5 um2, and the trial that
became the release (trial 14) measured 1.42 mW and 114.0 um2 in all,
54.14 mW and 3,474.2 um2, with +49.4 ps of setup at SS.

Tall-outline derivative
-----------------------

Release 1.5 adds a derivative, ``rmsc_tall``, for a die slot 1.3 times as
tall as it is wide. It has release 1.3's function at 1.0625 GHz (the fixed
latency of 28 cycles included), the same eight SRAMs, clocks, modes and
ports, and each port on the same edge in the same order along it. The
outline, the pin positions, the SRAM places, the power grid, the clock tree
and the placement are new. Every physical target of the specification holds
at 941 ps, and two more are locked: a die of at most 57,600 um2 and at most
50.0 mW at TT on the workload (release 1.3 of the grade draws 49.4 mW).
The one flow lays it out in ``build/tall`` (``make ... OUTLINE=tall``), from
release 1.3's sources with the derivative's patches on top.

Outline
^^^^^^^

The derivative keeps the wide outline's core area and margins and turns
them on their side, so it fills the core as the wide part does:

.. code-block:: text

   cells and SRAMs   2,840.4 + 27,095.8 = 29,936.2 um2 (frozen RTL, as in Outline)
   core width        3,855 sites of 0.054 um = 208.170 um, die 210.330 um
   core height       1,005 rows of 0.270 um = 271.350 um, die 273.510 um
   ratio             273.510 / 210.330 = 1.3004
   die               57,527 um2 (at most 57,600)
   utilization       29,936.2 / 56,487 = 53.0%

The width is the wide core's height, a whole number of sites, and the height
is the smallest whole number of rows that keeps the die at 1.3 times its
width or more (1.3 x 210.330 - 2.16 = 271.269 um). One row less would give
1:1.2991.

SRAM places and channels
^^^^^^^^^^^^^^^^^^^^^^^^

The core is 208.170 um wide and the SRAMs take 8 x 20.33 = 162.64 um of
it, so the wide part's two banks with 20 um channels and a 28.6 um middle
gap no longer fit. All eight stand in one row flush with the north edge,
raw bank west and chroma bank east, each bank two facing pairs (MY, then
R0) as in *SRAM banks*. Of the 45.53 um left over, each of the four
channels takes 7.80 um and the middle gap between the banks the remaining
14.33 um. Each bank is 4 x 20.33 + 2 x 7.80 = 96.92 um wide, and the outer
macros are flush with the core's west and east edges.

==================  ===========  ==========  ============================
SRAM (``g_sram``)   Orientation  x (um)      Pin edge faces
==================  ===========  ==========  ============================
raw 0               MY           1.080       channel at 21.41 to 29.21
raw 1               R0           29.210      channel at 21.41 to 29.21
raw 2               MY           49.540      channel at 69.87 to 77.67
raw 3               R0           77.670      channel at 69.87 to 77.67
chroma 0            MY           112.330     channel at 132.66 to 140.46
chroma 1            R0           140.460     channel at 132.66 to 140.46
chroma 2            MY           160.790     channel at 181.12 to 188.92
chroma 3            R0           188.920     channel at 181.12 to 188.92
==================  ===========  ==========  ============================

All eight stand at y = 105.792 um, on the M4 pitch, 38 nm below the core's
north edge. The band below them is 208.2 x 104.7 um, 384 rows clear of
the macros' 1 um halo, and the middle gap (x = 98.00 to 112.33 um) runs
from the band to the north edge between the pinless backs of raw SRAM 3
and chroma SRAM 0. The gap is part of the logic region.

A channel's width comes from the 2 x 92 = 184 signal pins that its pair
shows it. The pins are reached on M4 straight out of each macro's edge, 37
tracks apart, and a net that runs down the channel to the band turns onto a
vertical layer. A 7.80 um channel offers 216 M3 tracks (36 nm), 162 M5
tracks (48 nm) and 121 M7 tracks (64 nm), and at most one pair of the core
grid's M5 straps (0.24 um, five tracks) crosses it. With a quarter of each
layer held back for the detailed router, M3 and M5 alone hold
(216 + 157) x 0.75 = 280 nets against 184. The SRAM blocks only M1 to M4,
so the router may also take nets over the banks on M5 to M7. The floorplan
check holds each channel to 7.5 um or more and the middle gap to 14 um or
more.

The channels keep their rows. A row piece in a channel is 5.80 um long
between the 1 um halos, and tap insertion puts a tap cell at each end of
every piece as its end cap, so every cell in a channel is within 5.8 um of
a tap. The channels hold what they held in the wide part: the SRAM clock
spurs, the tie cells of unused SRAM inputs and the hold buffers of the SRAM
inputs, which the soft blockage over each channel lets in while it keeps
placement out.

We chose this floorplan over the architecture's plan of four 11.38 um
channels with no gap after laying both out, and the two with their channel
rows cut, through placement and routing (run record *Floorplan of the tall
outline*). With the gap the global route was 2.1% shorter (200.0 against
204.3 mm) and the worst SRAM address path kept 599 ps of setup slack
against 421 ps. Both routed without a violation. The gap's registers make
the tree taller: the derivative's own layout has 295.9 ps of insertion at
SS. With the channels' rows cut, nothing can stand beside an SRAM clock pin
165 um up its channel. Each spur is then one buffer at the mouth driving
165 um of wire into the pin's 25 fF, which the flow's estimate put at
165 ps and extraction at 60 ps, so the spurs could not be tuned on
placement estimates. After routing the raw bank's SRAMs were clocked 62 to
88 ps ahead of the registers, and the skew broke the 80 ps cap.

Pins
^^^^

Every signal pin keeps release 1.3's layer, shape and edge, and the pins of
each edge keep their order. The south and west pins keep their places,
measured from the southwest corner, and the east pins move with the east
edge and keep their height:

================  ======================================  =====  ===================
Edge              Ports                                   Layer  Position (um)
================  ======================================  =====  ===================
West              ``s_axis_*`` (19)                       M4     y = 2.0 to 40.6
East              ``m_axis_*`` (19)                       M4     y = 28.9 to 39.8, x = 210.330
South             ``clk_pix``                             M5     x = 1.98
South             ``ring_*`` (24), ``clk_ring``,          M5     x = 4.0 to 136.6
                  ``rst_*``, ``scan_*`` (17)
North             none
================  ======================================  =====  ===================

The pixel pins stay in the band, which now reaches 104.7 um up the west and
east edges, and the south pins now reach 136.6 um of the south edge's
210.3 um. A die that takes the derivative finds the same pins in the same
order from the southwest corner, and the pixel-out pins at the same height
on the east edge.

Power grid
^^^^^^^^^^

The grid is the one in *Power grid*, laid over the new core: the same
layers, widths and pitches, with the M9 straps running north-south over the
taller core. There are 9 ``VDD`` and 10 ``VSS`` straps on M9, 1.6 um wide
and 271.4 um long, against 12 and 13 of 208.2 um in the wide part. The
block draws about the same 70 mA, 7.8 mA for each ``VDD`` strap. With the
supply ideal along the M9 straps, the drop is taken from them down to the
rails. It depends on the strap pitch and the local current density, which
do not change, so we expect about the wide part's 13 to 16 mV (1.9 to 2.3%),
with the SRAMs' bars the same and the logic spread over a taller band. The
die's own drop comes on top: each ``VDD`` strap carries 1.3 times the
wide part's current over a length 1.3 times as long, so the die's grid must
land on the straps at least as densely, along their length, as it does for
the wide part (*Errai-RMSC integration notes*, *Tall-outline derivative*).

The core grid's 10.8 um pitch crosses each 5.8 um row piece of a channel
with a strap of one net only, but the generated grid also carries a strap
of the other net through every channel. In the derivative's final layout
every channel has via columns from M5 to the rails of both nets (``VDD`` at x = 25.308, 73.280, 138.080 and 185.052 um, ``VSS``
at 24.680, 73.740, 136.572 and 186.680 um). Sign-off's grid check holds
every cell to both nets.

Clock plan
^^^^^^^^^^

``clk_pix`` still enters at the southwest corner. The trunk runs to a buffer
in the middle of the band's width and half its height, at x = 105.2 um
and y = 53.1 um, about 150 um from the port as in the wide part, and the tree
builder balances the registers from there. The farthest register in the
band sits about 157 um from the trunk's end, as in the wide part, but the
middle gap's registers reach 219 um (x = 105 um, y up to 272 um), against
203 um in the wide part, whose latest register arrived at 290.4 ps. Scaled
by that distance we expect about 300 to 315 ps at SS, under the 350 ps
cap.

The SRAM clock line has a new shape. It climbs 104 um from the port to 2 um
below the SRAMs and then runs east under all four channels on one buffer,
with the trunk's wide rule. In the wide part the line climbed 41 um and took
two BUFx16f buffers eastwards, and in a trial of the tall outline with a
buffer every 65 um the chroma bank's spurs arrived 12 to 40 ps after the
mean register: the line's delay is in its buffers more than in its wires.
Each spur climbs its channel as before, three buffers to the clock pin at
164.7 um. The farthest SRAM clock pin, chroma 3's, is about 6 + 104 + 183
+ 165 = 458 um of wire from the port. At the clock tree stage the spurs are
tuned to about 40 ps ahead of the mean register, so we expect them at 235
to 250 ps at SS and the skew over all sinks at 60 to 70 ps, under the
80 ps cap, with the insertion cap of 350 ps unchanged.

The port registers hang on balanced leaves of the tree as in the wide part,
and must arrive within 47 ps of the mean register at SS and FF.

Spare sites
^^^^^^^^^^^

The spares follow *ECO readiness* with the same mix, count and reach bound.
The derivative places its 28 clusters by its own logic density, as base 2
does, ahead of global placement. ``make OUTLINE=tall spare-sites`` measured
the density on the routed layout of the floorplan trial that became the
plan (run record *Floorplan of the tall outline*) and wrote the sites to
``flow/spare_sites_tall.csv``: 19 in the band, 4 in the middle gap and 5
in the channels (2, 1, 0 and 2 from the west). Every logic cell of that
layout was then within 50.0 um of a site, the design reach, and the median
distance to the nearest spare of each kind was 9.3 um.

REVISION
^^^^^^^^

REVISION (0x09) gains PART in [11:8], which names the outline. The
derivative reads 0x0110 (PART 1, BASE 1, METAL 0). The wide-outline parts
keep PART 0 without a change to their RTL or patches, so release 1.3 of
both grades still reads 0x0010 and base 2 reads 0x0020. PART is a plain
constant in the ring node's read multiplexer rather than four more tie
pairs. The outline is drawn in every base layer, so no metal-only change
can turn a die of one outline into the other, and pairs for PART would add
eight tie cells that no ECO could use. BASE and METAL keep their eight
pairs as in *ECO readiness*, so the layout stages, the pair check (0x10
from the pairs) and a later metal-only ECO treat the derivative like the
wide parts.

As built
^^^^^^^^

The derivative uses base 2's recovery steps where its own measurements
support them (run record *Tall-outline derivative*): hold repair by class,
with the internal endpoints and scan hops at 10 ps, since sign-off read at
most 5.2 ps and 6.5 ps less hold slack there than the router on the
derivative's own routed database, and the rest at 22 ps, since its paths
from ports needed 17.8 ps; flip-flops and LVT cells to RVT where their own
pins keep 45 ps; and the clock tree's leaves to BUFx8. The sign-off run
that recorded its figures (layout of commit ``b4ec384``) passed with
48.53 mW, +50.2 ps of setup at SS, +7.6 ps of hold at FF, 300.6 ps of
insertion and 62.4 ps of skew, every SRAM clock 38.7 to 52.0 ps ahead of
the mean register, and a static drop of 1.58%. Every logic cell has a
spare of each kind within 50.7 um, against the 60 um bound.

Scan
----

Every flip-flop is replaced by its scan version (SDFH or SDFL of the same
drive and threshold) after the floorplan, and eight chains are stitched by
location after global placement. Chain 7 holds the ``clk_ring`` domain and
chains 0 to 6 the ``clk_pix`` domain, so no chain crosses a clock. The two
stages of a synchronizer are stitched together, the first ahead of the
second, so no chain ends on a first stage. The scan ports exist in the RTL,
with ``scan_out`` tied low until stitching.

The seven ``clk_pix`` chains take stripes of equal flip-flop count from west
to east. Within its stripe a chain runs north through the west half in rows
5.4 um tall, turning at the end of each row, and back south through the
east half, so both of its ends lie near the scan pins on the south edge.
Each flip-flop's SI takes the QN of the one before, and every stage of a
chain inverts the data. In the whole sign-off run of commit ``8f830f5``:

=====  ========  ==========  ==============================================  ============
Chain  Clock     Flip-flops  Mostly                                          Output
=====  ========  ==========  ==============================================  ============
0      clk_pix   519         Raw row buffer, input unit, configuration sync  inverted
1      clk_pix   518         Direction estimator, raw window                 not inverted
2      clk_pix   518         Raw window, interpolator                        not inverted
3      clk_pix   518         Interpolator                                    not inverted
4      clk_pix   518         Interpolator, chroma row buffer                 not inverted
5      clk_pix   518         Interpolator, chroma window, alias blend        not inverted
6      clk_pix   518         Chroma row buffer, alias blend, chroma window   not inverted
7      clk_ring  240         Ring node                                       not inverted
=====  ========  ==========  ==============================================  ============

The output column also counts the inverters that repair left in a chain.
A full load takes 519 shift cycles, 5.19 us at 100 MHz. In shift mode
``scan_en`` is 1, both clock ports carry the 100 MHz shift clock, every stage
clock gate is open through its test enable, and the SRAMs' chip enables are
low, so shifting cannot write the arrays. The shift constraints time
``scan_en`` itself as a ``clk_pix`` input, from 0 to 2 ns after the mean
clock arrival, so its buffer tree to every scan multiplexer, clock-gate test
pin and SRAM chip enable is held to the shift period and to hold at FF.
