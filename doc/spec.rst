Errai-RMSC specification
========================

Errai-RMSC converts a Quad-Bayer raw stream into a standard Bayer (RGGB)
stream at one pixel per clock and suppresses false color and moiré on the
way. The block is hardened once, as the flat ASAP7 block ``rmsc``, and the
sensor's logic die carries two instances. Each instance receives a
4,096-column segment of every row, and the two segments overlap by 32
columns, which gives each instance the context its windows need at the seam.

This document fixes the function bit for bit, the stream timing, the pipeline
delay, the error and reset behaviour, and the floorplan and clocking. The
ports and the register map are in the interface document (*Errai-RMSC
interface*). The reference model (``model/rmsc_model.sv``) follows this
document, and the RTL is checked against the model on every pixel.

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

``NUM_DIRECTIONS`` (2 to 6, default 4) candidate directions are evaluated,
in this order. Each has a step ``s = (sx, sy)`` and a weight ``w``:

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
``(0, 0)`` and TLAST on every pixel ``(W - 1, r)``. M_AXIS_TDATA is zero in
every cycle in which M_AXIS_TVALID is low. ``L`` is frozen at RTL freeze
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
second against the 30 that the sensor needs. Measured at the output, the
blanking between frames is 4 x 4,112 + 32 cycles, which rounds up to 5 line
periods.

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
end (vertical blanking too short)             whole, because its later rows have no TUSER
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
domain. While it is pending, writes to staging registers and to COMMIT are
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

Pixel-reset flag
^^^^^^^^^^^^^^^^

The pixel domain raises a flag while its synchronized reset is asserted and
holds it for 64 ``clk_pix`` cycles after release (60 ns, three ring
periods), so the ring domain sees even the shortest pixel reset. The flag
crosses through a synchronizer and is read as NODE_STATUS.PIXEL_RESET.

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

- From edge 3 of the assertion, RING_OUT_VALID and RING_OUT_SOP are low and
  RING_OUT_DATA is zero, bytes in flight are lost, and no ring byte is
  accepted.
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

The two clocks are asynchronous. Signals cross between them only through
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

Scan
----

Every flip-flop is replaced by its scan version after the floorplan, and
eight chains are stitched by location after global placement. Chain 7 holds
the ``clk_ring`` domain and chains 0 to 6 the ``clk_pix`` domain, so no chain
crosses a clock, and no chain ends on the first stage of a synchronizer. The
scan ports exist in the RTL, with ``scan_out`` tied low until stitching. In
shift mode ``scan_en`` is 1 and both clock ports carry the 100 MHz shift
clock.
