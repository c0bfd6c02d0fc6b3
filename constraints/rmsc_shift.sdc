# Errai-RMSC scan shift mode (ps, fF)

# Both clock ports carry the 100 MHz shift clock
create_clock -name clk_pix -period 10000 [get_ports clk_pix]
set_clock_uncertainty -setup 28 [get_clocks clk_pix]
set_clock_uncertainty -hold 10 [get_clocks clk_pix]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 28 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Loads
set_load 5 [get_ports {m_axis_* ring_out_* scan_out*}]

source constraints/rmsc_common.sdc

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk_pix]
set ring_clock [at_mean_arrival clk_ring]

# Ports on clk_pix, scan chains 0 to 6 among them
set pixel_inputs [get_ports {s_axis_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_outputs [get_ports {m_axis_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel_clock -max 2000 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0 $pixel_inputs
set_output_delay {*}$pixel_clock -max 2000 $pixel_outputs
set_output_delay {*}$pixel_clock -min 0 $pixel_outputs

# Ports on clk_ring, scan chain 7 among them
set ring_inputs [get_ports {ring_in_* ring_node_id* scan_in[7]}]
set ring_outputs [get_ports {ring_out_* scan_out[7]}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan enable
# scan_en is timed with the clk_pix inputs, on the shift budget. Both clock
# ports carry the one shift clock, so its paths into the ring domain get one
# shift period in place of the functional crossing bound (one pixel period), which
# they would miss by 2.4 ns after the input delay. Their hold check stays
# dropped, as for every crossing from clk_pix.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_ring]
