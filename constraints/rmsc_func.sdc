# Errai-RMSC functional mode (ps, fF)

# clk_pix
# The period is the speed grade's: 941 ps, or 833 ps for the 1.2 GHz grade,
# whose flow and sign-off set PIXEL_PERIOD.
set pixel_period 941
if {[info exists ::env(PIXEL_PERIOD)]} { set pixel_period $::env(PIXEL_PERIOD) }
create_clock -name clk_pix -period $pixel_period [get_ports clk_pix]
set_clock_uncertainty -setup 28 [get_clocks clk_pix]
set_clock_uncertainty -hold 10 [get_clocks clk_pix]

# clk_ring
create_clock -name clk_ring -period 20000 [get_ports clk_ring]
set_clock_uncertainty -setup 28 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# scan_en is low in every functional cycle. Sign-off holds it there by case
# analysis, which takes the scan muxes and the clock gates' test pins out of
# the functional paths. The flow sets flow_scan_en_free to leave the pin free,
# because repair gives no buffer tree to a pin under case analysis and the
# scan paths need hold repair; the pin's own paths are then false, as it never
# changes in this mode. A flow that also sets flow_scan_en_hold keeps the
# pin's hold paths, so that the scan-enable pins get hold repair for shift
# mode, where sign-off times them.
if {[info exists flow_scan_en_free] && $flow_scan_en_free} {
  if {[info exists flow_scan_en_hold] && $flow_scan_en_hold} {
    set_false_path -setup -from [get_ports scan_en]
  } else {
    set_false_path -from [get_ports scan_en]
  }
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# Loads
set_load 10 [get_ports m_axis_*]
set_load 5 [get_ports {ring_out_* scan_out*}]

source constraints/rmsc_common.sdc

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk_pix]
set ring_clock [at_mean_arrival clk_ring]

# Pixel stream
set_input_delay {*}$pixel_clock -max 380 [get_ports s_axis_*]
set_input_delay {*}$pixel_clock -min 0 [get_ports s_axis_*]
set_output_delay {*}$pixel_clock -max 470 [get_ports m_axis_*]
set_output_delay {*}$pixel_clock -min 0 [get_ports m_axis_*]

# Register ring
set_input_delay {*}$ring_clock -max 9000 [get_ports {ring_in_* ring_node_id*}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_* ring_node_id*}]
set_output_delay {*}$ring_clock -max 9000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# Scan, chain 7 on clk_ring
set pixel_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel_clock -max 380 $pixel_scan_inputs
set_input_delay {*}$pixel_clock -min 0 $pixel_scan_inputs
set_output_delay {*}$pixel_clock -max 470 $pixel_scan_outputs
set_output_delay {*}$pixel_clock -min 0 $pixel_scan_outputs
set_input_delay {*}$ring_clock -max 380 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 470 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[7]}]
