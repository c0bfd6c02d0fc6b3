# Power grid
source flow/settings.tcl
source flow/load.tcl
load_stage 2_4_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# Rails on M1 and M2 along the rows, sparse straps on M5 and M6, and wide
# straps on M8 and M9 that carry the supply; the M9 straps are the block's
# supply pins. M6 and M8 both run east-west, so a few M7 straps join them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $logic_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $logic_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $top_strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -pitch $top_strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -pitch $top_strap_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's spacing rules for V6 and V8 need wider cut pitches than pdngen
# picks by itself.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Denser M5 straps over each SRAM reach its M4 supply rails and join the M6
# straps of the core grid above.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch $sram_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# The taps and SRAMs must reach the grid; a cut-off supply stops the flow here
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_5_grid.odb
write_def $results/2_5_grid.def
