Errai-RMSC interface
====================

This document gives what an integrator and a testbench see of ``rmsc``: its
ports, the register ring's packet format, the register map, and the outcome
wherever two requests meet on one address or resource. The function and the
stream timing are in the specification (*Errai-RMSC specification*).

Ports
-----

==================  =====  =====  ===========  ===============================================
Port                Dir    Bits   Clock        Function
==================  =====  =====  ===========  ===============================================
clk_pix             in     1                   Pixel clock, 1.0625 GHz
clk_ring            in     1                   Register ring clock, 50 MHz
rst_pix_n           in     1      async        Pixel domain reset, active low
rst_ring_n          in     1      async        Ring domain reset, active low
s_axis_tdata        in     16     clk_pix      Raw pixel in [9:0]; [15:10] ignored
s_axis_tvalid       in     1      clk_pix      Pixel valid
s_axis_tuser        in     1      clk_pix      Start of frame, on pixel (0, 0)
s_axis_tlast        in     1      clk_pix      End of row, on column W-1
m_axis_tdata        out    16     clk_pix      Bayer pixel in [9:0]; [15:10] zero; all zero while not valid
m_axis_tvalid       out    1      clk_pix      Pixel valid
m_axis_tuser        out    1      clk_pix      Start of frame, on output pixel (0, 0)
m_axis_tlast        out    1      clk_pix      End of row, on column W-1
ring_in_valid       in     1      clk_ring     Ring byte valid
ring_in_sop         in     1      clk_ring     First byte of a packet
ring_in_data        in     8      clk_ring     Ring byte
ring_out_valid      out    1      clk_ring     Ring byte valid
ring_out_sop        out    1      clk_ring     First byte of a packet; low while not valid
ring_out_data       out    8      clk_ring     Ring byte; zero while not valid
ring_node_id        in     4      static       Node address on the ring (strap)
scan_en             in     1      static       Scan enable; 0 in functional mode
scan_in             in     8      clk_pix      Scan chain inputs (chain 7 on clk_ring)
scan_out            out    8      clk_pix      Scan chain outputs (chain 7 on clk_ring)
==================  =====  =====  ===========  ===============================================

``ring_node_id`` must be stable while ``rst_ring_n`` is high. ``scan_en`` is 0
in every functional cycle. The scan ports carry no function outside shift
mode, and ``scan_out`` is low in the RTL.

Ring packets
------------

The register ring is a byte-wide daisy chain on ``clk_ring``. A packet is four
bytes on four consecutive cycles with RING_IN_VALID high, RING_IN_SOP high on
the first byte only.

======  ===================================================================
Byte    Request
======  ===================================================================
0       [7:4] target node, [3:2] ignored, [1:0] command: 00 read, 01 write,
        10 reserved, 11 response
1       Register address
2       Write data [15:8] (any value for a read)
3       Write data [7:0] (any value for a read)
======  ===================================================================

Every byte that enters the node leaves it exactly 8 ``clk_ring`` cycles later:
a byte transferred in at edge ``n`` is transferred out at edge ``n + 8``, with
the same valid and SOP. Packets for other nodes, responses (command 11) and
malformed packets pass unchanged. A request whose target equals
``ring_node_id`` is carried out and replaced, in the same four slots, by its
response:

======  ===================================================================
Byte    Response
======  ===================================================================
0       [7:4] this node, [3:2] result, [1:0] 11
1       Register address, unchanged
2       Read data [15:8] for a read that succeeded, else byte 2 unchanged
3       Read data [7:0] for a read that succeeded, else byte 3 unchanged
======  ===================================================================

======  ===========  ==========================================================
Result  Name         Meaning
======  ===========  ==========================================================
00      OK           Carried out
01      REFUSED      Refused for the node's state (commit pending, pixel reset)
10      BAD_ACCESS   No such register, wrong direction, or value out of range
11      BAD_COMMAND  Command 10
======  ===========  ==========================================================

Checks apply in this order: command, address and direction, state, value.
The first that fails gives the result, and nothing is changed.

A packet is malformed when a byte with RING_IN_SOP arrives before the
previous packet's fourth byte, when RING_IN_VALID is low between the first and
fourth byte, or when a valid byte without RING_IN_SOP arrives outside a
packet. RING_IN_SOP is ignored while RING_IN_VALID is low. A malformed packet is forwarded unchanged and not carried out, even
if it targets this node, and it sets NODE_STATUS.MALFORMED one edge after
the edge at which it becomes malformed. A byte with SOP that ends a
malformed packet starts a new one.

A packet cut off by a ring reset is lost and does not set MALFORMED. Its
bytes that arrive after the release are a malformed packet of their own.

A request is decoded at the edge after its fourth byte is transferred in,
and a write to a staging register or to NODE_STATUS takes effect at that
edge. The result of a COMMIT or CANCEL write and of a STATUS or FRAME read is settled
three edges later, because it waits for the pixel-reset flag (*Errai-RMSC
specification*, *Pixel-reset flag*). A COMMIT that is carried out raises its
request at that edge, a CANCEL that is carried out drops it there, and the
read data of every read is sampled there too.
A read and a write that target the same register in two packets are carried
out in packet order.

Register map
------------

Registers are 16 bits wide. Bits not listed read as 0 and are ignored when
written. Staging registers live in the ``clk_ring`` domain and are copied
into the pixel domain's active registers by a commit (*Errai-RMSC
specification*, *Configuration*).

=========  ============  ======  ======  ===========  ==============================================================
Address    Name          Access  Reset   Domain       Bits
=========  ============  ======  ======  ===========  ==============================================================
0x00       ID            R       0x524D  constant     Block identifier
0x01       NODE_STATUS   R, W1C  0       clk_ring     [0] COMMIT_PENDING, [1] PIXEL_RESET, [2] MALFORMED (W1C)
0x02       COMMIT        W       \-      clk_ring     [8] AT_FRAME, [7:0] TARGET. A write requests a commit. A read returns OK and 0
0x03       STATUS        R       0       clk_pix      [0] LAST, [1] GAP, [2] DROP, [3] SOF, [4] FRAME_END, [5] LATE
0x04       WIDTH         RW      1024    staging      [10:0] W / 4, 4 to 1024 (W from 16 to 4,096)
0x05       HEIGHT        RW      1530    staging      [10:0] H / 4, 2 to 1530 (H from 8 to 6,120)
0x06       BLEND         RW      0x0031  staging      [0] ENABLE, [6:4] SHIFT
0x07       FRAME         R       0       clk_pix      [7:0] number that the next start of frame will carry
0x08       CANCEL        W       \-      clk_ring     A write withdraws a pending AT_FRAME commit. Data is ignored
0x09       REVISION      R       below   constant     [11:8] PART, [7:4] BASE, [3:0] METAL. From release 1.3
0x10-0x1F  CURVE[0-15]   RW      table   staging      [4:0] weight, 0 to 16
=========  ============  ======  ======  ===========  ==============================================================

The reset values of CURVE are the table in the specification (*Alias detector
and blend*). With every register at reset, the block runs the product's
segment (4,096 x 6,120) with no configuration.

STATUS flags are set by the input unit (*Input protocol and errors*),
FRAME_END when a frame ends after its flush rows, and LATE when a commit
with AT_FRAME is applied after its target frame (*Frame numbers*). They are sticky in the pixel
domain, read in the ring domain through one synchronizer each, and cleared
by a pixel reset or by the commit that is applied at a start of frame. A
STATUS read returns the flags that the first synchronizer stage took two ring
edges before its settling edge, as for FRAME, and a flag is set within three
pixel cycles of its event.

A write to CANCEL withdraws a pending commit with AT_FRAME high. Its data is
ignored. The CANCEL is carried out (OK) only if all of these hold at the
decoding edge and again at the settling edge:

- a commit request is raised and the acknowledge is not seen,
- the pending commit has AT_FRAME high,
- ``2 <= (TARGET - FRAME) mod 256 <= 128``, with FRAME the value that a
  FRAME read would return at that edge,
- the pixel-reset flag is not seen at the decoding edge or the three edges
  after it.

*Errai-RMSC specification*, *Commit cancel*, derives the margin and the
ring clock it needs. A CANCEL that is carried out drops the request at the
settling edge. The commit is never applied, COMMIT_PENDING reads 0 from the
next packet on, and staging writes and COMMIT are accepted again. The staging
registers, TARGET and AT_FRAME keep their values. Otherwise the CANCEL is
REFUSED and changes nothing. The pixel reset hazard and the procedure for a
pair of instances are in the same section.

REVISION says which part a block is and which masks it was made with. PART
names the outline, 0 for the wide outline and 1 for the tall-outline
derivative. BASE counts the revisions of the base layers and METAL the
metal-only revisions on top of that base. Each of the eight BASE and METAL
bits comes from its own pair of tie cells, a tie-high and a tie-low placed
side by side, and the bit's wire goes to one of them. A metal-only change
can therefore set any BASE and METAL value by moving wires alone. PART is a
constant of the RTL, because the outline changes only with new base layers.
A read returns:

====================================  =======  ====  ====  =====  ======
Part                                  Release  PART  BASE  METAL  Read
====================================  =======  ====  ====  =====  ======
1.0625 GHz grade                      1.3      0     1     0      0x0010
1.2 GHz grade                         1.3      0     1     0      0x0010
1.2 GHz grade, second base layer      1.4      0     2     0      0x0020
Tall-outline derivative (1.0625 GHz)  1.5      1     1     0      0x0110
1.0625 GHz grade, metal revision 1    1.6      0     1     1      0x0011
1.2 GHz grade, metal revision 1       1.6      0     1     1      0x0011
Second base layer, metal revision 1   1.6      0     2     1      0x0021
Derivative, metal revision 1          1.6      1     1     1      0x0111
====================================  =======  ====  ====  =====  ======

A write to REVISION is BAD_ACCESS, as for every read-only register. A read
is never refused, so it is carried out while a commit is pending and while
the pixel domain is in reset.

Releases 1.1 and 1.2 have no register at 0x09, in either speed grade. A read
of 0x09 there returns BAD_ACCESS with bytes 2 and 3 unchanged, like a read of
any unmapped address, where release 1.3 and later return OK with the
revision. Firmware can use this read to tell the base layers and metal
revisions apart, and PART tells the tall outline from the wide one. The
two speed grades of release 1.3 both read 0x0010, and both read 0x0011
with metal revision 1, so the read does not tell the grades apart. A part
that reads METAL 1 clears, at a start of frame that applies a commit, the
STATUS events of the cycle before it, as *Register map* gives. One that
reads METAL 0 keeps LAST, GAP, DROP or SOF of that cycle.

Outcomes where requests meet
----------------------------

=================================================  =================================================================
Case                                               Outcome
=================================================  =================================================================
Staging write while a commit is pending            REFUSED; the register is unchanged
COMMIT write while a commit is pending             REFUSED; the pending commit is unchanged
COMMIT write decoded while the pixel domain is in  REFUSED; no request is raised
reset
STATUS or FRAME read decoded while the pixel       REFUSED; bytes 2 and 3 pass unchanged
domain is in reset
Staging write while PIXEL_RESET is set             Carried out (the staging registers are in the ring domain)
Staging read while a commit is pending or          Carried out
PIXEL_RESET is set
MALFORMED write-1-to-clear while a commit is        Carried out; NODE_STATUS is never refused
pending
Commit request and a start of frame in one cycle   Applied to that frame if the synchronized request is high in
                                                   the frame's first cycle; a request that rises within the
                                                   synchronizer's two cycles of it may be applied to that frame
                                                   or to the next (order free)
A STATUS flag set and cleared in one cycle         The flag is set (set wins over the commit's clear)
MALFORMED detected and written 1 in one cycle      MALFORMED stays set
Read and write of one SRAM in one cycle            Never happens: each buffer reads its four SRAMs in one cycle of
                                                   a pair and writes one SRAM in the other
COMMIT write, STATUS or FRAME read decoded within  REFUSED or carried out (order free), because the flag may
three ring cycles before a pixel reset, or up to   be seen in the three edges that settle the result
64 pixel cycles plus three ring cycles after it
ends
COMMIT with AT_FRAME whose target frame has        Applied at the next start of frame, with STATUS.LATE set
already started
COMMIT with AT_FRAME and a target up to 128        Waits for the target frame; staging writes are refused until
frames ahead                                       then
Pixel reset while a commit is pending              The commit survives. It is applied at the first start of frame
                                                   after the reset ends, or with AT_FRAME as its TARGET gives,
                                                   counted from frame 0 after the reset
Ring reset while a commit is pending               The request drops, the staging registers return to reset one
                                                   ring cycle later, and the commit is lost unless the pixel domain
                                                   has already applied it. COMMIT_PENDING stays set until the
                                                   acknowledge is seen low, about three ring cycles
Pixel reset within a few pixel cycles after a       Order free: if the ring has seen the acknowledge, the handshake
commit was applied                                 ends and the reset returns the active registers to reset values;
                                                   otherwise the request is still high and the commit is applied
                                                   again as for a pixel reset while a commit is pending (with
                                                   AT_FRAME, at its TARGET counted from frame 0)
Two packets for this node back to back             Both are carried out, in order
CANCEL with no commit pending, or after the        REFUSED; nothing changes
acknowledge is seen
CANCEL of a commit with AT_FRAME low               REFUSED; the commit is applied at the next start of frame
CANCEL with ``(TARGET - FRAME) mod 256`` of 0, 1   REFUSED; the commit is applied as TARGET gives (at the next start
or 129 to 255 at either edge                       of frame, LATE set, when it is already due)
CANCEL with ``(TARGET - FRAME) mod 256`` from 2    OK; the commit is never applied, even when starts of frame
to 128 at both edges                               arrive at the shortest interval around the settling edge
CANCEL while FRAME changes between the decoding    Each edge judges the value it reads, and both must pass. A start
and the settling edge                              of frame that the ring node has not seen yet cannot apply the
                                                   commit when the CANCEL is OK
CANCEL with the pixel-reset flag seen at the       REFUSED; the commit survives the pixel reset as before
decoding edge or any of the three after it
CANCEL settling within 44 ns after ``rst_pix_n``   The reset may go unseen, and the rule is judged on the old FRAME.
falls                                              With TARGET 0 or 129 to 255 the commit may be applied at frame 0
                                                   although the CANCEL is OK (LATE set for TARGET 129 to 255), and
                                                   COMMIT_PENDING may read 1 for up to two ring cycles after the
                                                   settling edge. Firmware must not assert ``rst_pix_n`` while a
                                                   CANCEL is in flight
Ring reset with a CANCEL in flight                 The packet is lost; the request drops with the ring reset anyway
Staging write or COMMIT in the packet right after  Carried out: the request is already low at its decoding edge,
an OK CANCEL                                       and the pixel domain has seen it low before any staging register
                                                   changes
CANCEL in the packet right after a COMMIT          Judged on that commit; OK if it has AT_FRAME high and a TARGET
                                                   within the rule
CANCEL to both instances around a start of frame   Order free: one may be OK and the other REFUSED. Firmware then
                                                   writes COMMIT again to the node whose CANCEL was carried out
Read of CANCEL                                     BAD_ACCESS
=================================================  =================================================================

Integration
-----------

The two instances on the logic die share the ring, with different
``ring_node_id`` straps. Both take the same ``clk_pix`` and ``clk_ring``. The
second instance's segment starts at column 4,064, so both see the Quad-Bayer
phase of column 0. The packer receives each instance's rows ``4 x P + 28``
cycles after the matching input row, where ``P`` is the row period.
