# Hand-off views of the final layout, one session for each corner or mode
source flow/settings.tcl
source flow/corners.tcl
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set ::clock_tree_built 1
set views build/views
file mkdir $views

# Every view is written from the constraints without the input driving cell,
# because a timing model counts that cell into every arc. The die's own
# drivers take its place, in the constraints as in the model.
set ::view_without_drivers 1

# Timing model and parasitics at one corner
# Only this corner's libraries are loaded. With both loaded, the fast model
# gave clk_pix the slow corner's least period (884 ps for 490 ps), and a
# model that mixes corners can hide hold misses at the top. scan_en
# stays free, as in the flow, so that the model keeps the scan ports' arcs
# for both modes.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  load_stage_corners 6_final [list $corner]
  if {[stage_parasitics $views/rmsc_$corner.spef] ne "extracted"} {
    error "6_final has no routed wires"
  }
  write_timing_model -corner $corner -library_name rmsc_$corner $views/rmsc_$corner.lib

  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rmsc.lef
    write_verilog -remove_cells [list $tap_master *FILLER* DECAP*] $views/rmsc.v
  }
  exit
}

# Constraints of one mode
# The parasitics are read ahead of the constraints, as sign-off reads them,
# and both corners are loaded, so that each port budget takes a reference
# register near the mean clock arrival at either corner. scan_en is held by
# case analysis, as sign-off holds it, not left free as in the flow.
set mode $::env(VIEW_MODE)
unset flow_scan_en_free
set_thread_count $thread_count
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results/6_final.odb
read_spef -corner slow $views/rmsc_slow.spef
read_spef -corner fast $views/rmsc_fast.spef
read_sdc constraints/rmsc_$mode.sdc
write_sdc -map_hpins $views/rmsc_$mode.sdc
