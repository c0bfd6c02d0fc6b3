Netlist checks after the naming fix
===================================

After the clock-tree stage named its spur and delay nets apart from their
buffers (commit ``def605f``), the layout was rebuilt with ``make final`` and
the checks that the first whole run could not reach were run alone:
``signoff run signoff/rmsc.toml --only gatesim,equiv,rtl,structure,crossings,parasitics,power,ir``.
Every real item passed. Each check still reported a failure, because its
row in ``signoff/pending`` from the first whole run had nothing left under
it, so those rows are gone.

=============  ==========================================================
Check          Result
=============  ==========================================================
gatesim        22 of 22 real items passed, 294 s
equiv          6 of 6, compared with scan_en = 0, scan outputs left out
rtl            7 of 7, 316 s
crossings      6 of 6; shift mode only shifts the chains and was not searched
parasitics     3 of 3 corners, every loaded net annotated
power          48.14 mW at TT on the workload run, 100% of 84,877 pins annotated
ir             1.80% on VDD (12.6 mV), 2.29% on VSS (16.0 mV), limit 3%
structure      two items failed: the six upper TDATA bits of each stream
=============  ==========================================================

The structure check found six constant outputs (``m_axis_tdata[15:10]``)
and six unread inputs (``s_axis_tdata[15:10]``). Both are what the
interface asks for, so they are listed under ``[[allow]]`` with that
reason, and ``--only structure`` then passed every real item.

Of the power, 33.7 mW is the eight SRAMs at the locked 1.2 mW each plus
their own switching, 5.8 mW the flip-flops and 2.6 mW the clock network.
Not run here: DRC, whose 78 markers from the first whole run are still
open, and a new whole run of this commit.
