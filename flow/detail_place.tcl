# Repair and detailed placement
source flow/settings.tcl
source flow/load.tcl
load_stage 3_2_stitch

estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_3_place.odb
write_def $results/3_3_place.def
