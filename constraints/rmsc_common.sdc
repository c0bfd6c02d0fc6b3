# Drivers, derates, crossings and resets common to both modes (ps, fF)

# Drivers
# The hand-off timing views are written without the driver, which the block's
# user supplies (view_without_drivers).
if {![info exists view_without_drivers] || !$view_without_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# Clock domain crossings
# clk_ring and clk_pix are asynchronous. A signal from the ring domain either
# enters a two-stage synchronizer (the commit request) or is staging data that
# stays still while that request crosses, so each path is held to one
# functional pixel period of the speed grade, and the hold check, which means
# nothing between unrelated edges, is dropped.
set crossing_bound 941
if {[info exists ::env(PIXEL_PERIOD)]} { set crossing_bound $::env(PIXEL_PERIOD) }
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pix]

# The acknowledge, the status flags and the pixel-reset flag go the other way,
# each into a synchronizer, and get the same bound for the same reason.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ring]

# Resets
# Each reset pin is asynchronous and feeds only the first stage of its own
# reset synchronizer. The pin gets a zero input delay so that the path is
# timed at all, and the pin-to-flop wire is then bounded to one pixel period;
# hold is dropped because the pin changes at no clock edge.
set_input_delay 0 -clock clk_pix [get_ports rst_pix_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_pix_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_ring_n}]
