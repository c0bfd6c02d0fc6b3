# Pin placement
source flow/settings.tcl
source flow/load.tcl
load_stage 2_2_macros

# The logic band is the strip below the SRAMs
set block [ord::get_db_block]
set band_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set band_top [expr {min($band_top, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
set half_width [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2}]

# The clock enters at the southwest corner, beside the sensor's clock generator
place_pin -pin_name clk_pix -layer $pin_layer_vertical -location [list $clock_pin_offset 0] -force_to_die_boundary

# Pixel in on the west edge and pixel out on the east edge, both in the band
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:2-[expr {$band_top - 2}]
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:2-[expr {$band_top - 2}]

# Ring, resets, scan and the ring clock on the west half of the south edge
set south_ports [get_ports {clk_ring rst_* ring_* scan_*}]
set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$clock_pin_offset + 2}]-$half_width

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -exclude top:*

write_db $results/2_3_pins.odb
write_def $results/2_3_pins.def
