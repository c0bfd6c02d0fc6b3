# Fill and detailed route
source flow/settings.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_stage_corners 5_1_grt
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $results/5_1_grt.guide

# Fill
# Decap and filler cells go in ahead of the router, because decaps that come
# after it can sit against wires on M1.
# SLVT cells sit on an implant of their own, so a grade that uses them needs
# SLVT fillers too.
set fill_vts {R L}
if {"SLVT" in $vt_flavors} { lappend fill_vts SL }
set fill_cells {}
foreach vt $fill_vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route
file mkdir $reports
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1

write_db $results/5_2_route.odb
write_def $results/5_2_route.def
