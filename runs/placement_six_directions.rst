Placement at six directions
===========================

Two to six directions all fell well short of the planned 50,000 cells at
the first synthesis (``cell_counts``), so ``NUM_DIRECTIONS`` was set to 6,
the nearest. The outline was derived again from that synthesis (2,769.2 um2
of cells by their LEF outlines plus 27,095.8 um2 of SRAM, at 53%), which
gives a core of 271.242 x 208.170 um and a die of 273.402 x 210.330 um.
``make place report picture`` then ran from the stored synthesis on eight
threads in 21 s, at the slow corner with ideal clocks, 5% derates (10% on
the SRAM) and 28 ps of setup uncertainty.

.. code-block:: text

   worst slack 28.0 ps
   total negative slack 0.0 ps
   failing endpoints 0
   standard cells 21523, of them scan flip-flops 3338; taps 7581; SRAMs 8
   Design area 30427 um^2 54% utilization.

The worst paths now start at the raw window's phase registers and end in
the interpolator's first stage, where the phase selects the color masks
ahead of the masked sums:

==========================================================  ============================================================  ==========
Start                                                       End                                                           Slack (ps)
==========================================================  ============================================================  ==========
``u_raw_window.s4_phase_y[1]``                              ``u_interpolator.s1_green_half[29]``                          28.0
``u_raw_window.s4_phase_y[1]``                              ``u_interpolator.s1_green_half[32]``                          37.8
``u_raw_window.s4_phase_y[1]``                              ``u_interpolator.s1_green_half[31]``                          40.9
``u_chroma_window.s4_window[11]``                           ``u_alias_blend.s1_lowpass_half[0][10]``                      42.7
``u_direction_estimator.g_direction[3].s1_difference[30]``  ``u_direction_estimator.g_direction[3].s2_gradient[13]``      43.1
==========================================================  ============================================================  ==========

The phase path spends 190 ps fanning the phase out to the mask logic before
the adders start, so it is the first candidate for a duplicated phase
register if the clock tree and routing take the margin. Eight chains were
stitched, seven of 451 or 452 flops on ``clk_pix`` and one of 177 on
``clk_ring``.

========================  ==================  ==================
Figure                    Four directions     Six directions
========================  ==================  ==================
Cells at synthesis        17,599              20,292
Placed standard cells     18,049              21,523
Scan flip-flops           2,976               3,338
Core (um)                 269.622 x 206.820   271.242 x 208.170
Worst slack at SS (ps)    +57.3               +28.0
========================  ==================  ==================

Not run: the clock tree, hold at the fast corner, routing and extraction.
