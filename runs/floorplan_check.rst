Floorplan and scan check on bad inputs
======================================

``scripts/check_floorplan.tcl`` holds the placed design and the flow's
settings to the floorplan and scan targets. Before it went into CI it was run
on the stitched global placement of the full design and on three damaged
copies of it.

==========================================  ====  ==============================================================
Input                                       Exit  What it printed
==========================================  ====  ==============================================================
Stitched placement as built                 0     ``PASSED: 0 failed``
SRAM ``u_chroma_buffer.g_sram[0]`` in R0    1     ``FAIL u_chroma_buffer.g_sram\[0\].u_sram.u_macro is R0 (MY)``
``scan_in[3]`` cut from its first flop      1     ``FAIL chain 3: 0 flip-flops on clk_pix from scan_in[3] to scan_out[3]``
                                                  and ``FAIL 383 scan flip-flops in no chain``
DEF that does not exist                     1     the read error, and no verdict
==========================================  ====  ==============================================================

The first try of the chain damage removed ``( PIN scan_out[3] )`` from the
net in the DEF's NETS section, and the check still passed. That was right:
the pin keeps its net through the PINS section, so the copy was not damaged
at all. Cutting the net at ``scan_in[3]`` did break the chain.

An earlier version of the check also failed ``clk_pix`` on a sound layout,
because a pin's shape straddles the die edge; pins are now taken to be on an
edge when their shape reaches it.
