Cell counts by NUM_DIRECTIONS
=============================

Each count is the first synthesis of the full RTL at the slow corner with
``make cell-counts``, before scan, repair and the clock tree. The RTL's
sources hashed to ``21fd1d1b`` (md5 of the per-file sums) at the time.

==============  ======  =========  ===================
NUM_DIRECTIONS  Cells   Registers  Area (um2, Liberty)
==============  ======  =========  ===================
2               12,492  2,537      28,621.9
3               14,740  2,748      28,896.5
4               17,599  2,959      29,234.5
5               18,715  3,140      29,398.1
6               20,197  3,321      29,595.1
==============  ======  =========  ===================

The area includes the eight SRAMs (27,095.8 um2). No setting comes near
50,000 cells. NUM_DIRECTIONS = 6 comes nearest, and the placed design of
NUM_DIRECTIONS = 4 had 18,049 cells after scan and repair (taps not counted),
so placement adds little on top of these counts.
