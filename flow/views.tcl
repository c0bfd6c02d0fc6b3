# Hand-off views of the final layout at one corner
source flow/settings.tcl
source flow/corners.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set views build/views
file mkdir $views

# A timing model counts the input driving cell into every arc, so the views
# are written from the constraints without it. Each corner gets a session of
# its own, because with both loaded the fast model takes the slow delays.
set ::view_without_drivers 1
load_stage_corners 6_final [list $corner]
stage_parasitics $views/rmsc_$corner.spef
write_timing_model -corner $corner -library_name rmsc_$corner $views/rmsc_$corner.lib

# Abstract, constraints and netlist
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rmsc.lef
  write_sdc -map_hpins $views/rmsc_func.sdc
  write_verilog -remove_cells [list $tap_master *FILLER* DECAP*] $views/rmsc.v
}
