# Global route and repair on the routed estimates
source flow/settings.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_stage_corners 4_1_cts

# Routing settings
# Signals stay on M2 to M7, below the supply layers. The clock trunk and
# the trees' upper levels take M6 and M7, and the nets at the registers
# route with the signals.
# A quarter of each layer's tracks is held back for the detailed router.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
file mkdir $reports

global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "routed before repair: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Repair
# Cells that repair adds or moves are routed again at the end of the
# incremental session. Hold is repaired to 15 ps, because extraction after
# detailed routing has read up to 11 ps less hold slack at the fast corner
# than the global routes.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
puts [format "routed after repair: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

check_placement -verbose
write_guides $results/5_1_grt.guide
write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def
