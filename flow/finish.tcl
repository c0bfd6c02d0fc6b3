# Final database, DEF and netlist
source flow/settings.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_stage_corners 5_2_route

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [list $tap_master *FILLER* DECAP*] $results/6_final.v
