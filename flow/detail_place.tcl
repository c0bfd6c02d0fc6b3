# Repair and detailed placement
source flow/settings.tcl
source flow/load.tcl
load_stage 3_2_stitch

# Port buffers
# Every port that switches gets a buffer of its own next to the pin, the scan
# ports included now that the chains are stitched, so that the block's
# timing at the boundary does not depend on how far inside the logic sits.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_3_place.odb
write_def $results/3_3_place.def
