First placement of the full design
==================================

The first full pass ran the whole RTL (NUM_DIRECTIONS = 4) from synthesis
through detailed placement and the placed timing report at the slow corner,
with ideal clocks, 5% derates (10% on the SRAM), 28 ps of setup uncertainty
and scan flip-flops in place. The RTL was still changing during these runs,
so the rows below are comparable in cause, not to the picosecond.

Address registers in the channels
---------------------------------

The first floorplan took the die as the core and kept the channels with soft
blockages alone. Placement met timing (worst slack +13.9 ps), but the
floorplan check found 27 cells in the four channels, nearly all of them
``u_raw_buffer.s1_address`` and ``s1_write_enable`` registers pulled up to the
SRAMs' address pins, 140 to 160 um above the band. The plan keeps these
registers in the band. The same run also showed supply pins on M1, M2, M6 and
M8 wherever a strap met the die edge, and a starting utilization of 53.56%,
because the outline had been sized by the cells' Liberty area (2,176.6 um2)
while placement counts their LEF outlines (2,468.3 um2).

Two fixes went in together. The outline is now sized by the LEF area, and a
margin of 1.08 um between core and die keeps every strap off the die edge, so
the supply pins are on M9 only. For the channels, a hard blockage was tried
first; it stopped detailed placement, since the channel rows carry fixed taps
under it. Holding the cells to a placement region (the band plus the gap
between the two banks) during global placement alone still left 45 cells in
the channels, because the region only shapes the density. What works is
global placement as before, then legalization inside that region, after which
the region is removed so that later buffers may stand where they serve.

Scan enable in the flow's timing
--------------------------------

With the cells held in the band, the worst path ran from ``scan_en`` through
its buffer tree to the SRAMs' chip enables:

.. code-block:: text

     1    3.3   30.6   12.4  392.4 ^ scan_en (in)
    64   72.6  134.0  136.4  909.0 ^ load_slew4429/Y (BUFx10_ASAP7_75t_R)
     1   22.7  282.1  222.9 1131.9 v _19917_/Y (NOR2x1_ASAP7_75t_R)
               230.0   46.0 1177.9 v u_chroma_buffer.g_sram[3].u_sram.u_macro/ce_in (fakeram7_2048x39)
                            -314.9   slack (VIOLATED)

The flow leaves ``scan_en`` out of case analysis so that repair gives it a
buffer tree, and had timed it as a pixel input with 380 ps of input delay.
In the functional mode the pin never changes, so its paths are now false in
the flow (sign-off still holds it at 0 by case analysis). The last step gave
global placement its own repairs back, which the region had ruled out.

Results
-------

===================================================  =================  =========  ========  =================
Run                                                  Cells in channels  WNS (ps)   TNS (ps)  Failing endpoints
===================================================  =================  =========  ========  =================
Die as core, soft blockages                          27                 +13.9      0         0
Region in global placement, no placement repairs     45                 not run
Legalized in the region, no placement repairs        0                  -314.9     -13037.6  204
Same, scan_en paths false in the flow                0                  -15.7      -119.3    22
Placement repairs back, then legalized in region     0                  +20.7      0         0
Clean rebuild of the later RTL (``make place``)      0                  +57.3      0         0
===================================================  =================  =========  ========  =================

The clean rebuild placed 18,049 standard cells (2,976 of them scan
flip-flops), 7,235 taps and the eight SRAMs, at 54% utilization of the core.
Its worst paths at the slow corner, all in the pixel clock, are:

=================================================================  =================================================================  ==========
Start                                                              End                                                                Slack (ps)
=================================================================  =================================================================  ==========
``u_direction_estimator.g_direction[0].s1_difference[20]``         ``u_direction_estimator.g_direction[0].s2_gradient[14]``            57.3
``u_direction_estimator.g_direction[3].s1_difference[20]``         ``u_direction_estimator.g_direction[3].s2_gradient[12]``            58.3
``u_direction_estimator.g_direction[3].s1_difference[53]``         ``u_direction_estimator.g_direction[3].s2_gradient[11]``            59.6
``u_chroma_window.s4_window[48]``                                  ``u_alias_blend.s1_lowpass_half[0][11]``                            63.4
``u_chroma_window.s4_window[240]``                                 ``u_alias_blend.s1_energy_half[7]``                                 63.6
=================================================================  =================================================================  ==========

Not checked here: hold, clock skew and insertion, routing and congestion, and
the fast corner. These figures rest on ideal clocks and the SRAM's typical
view, so they are estimates.
