# Hand-off views of a routed database, one session for each model or mode
source flow/settings.tcl
source flow/corners.tcl
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count
set ::clock_tree_built 1
set views build/views
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
}
file mkdir $views

# Database and sign-off run
# The timing views read the parasitics that sign-off extracted from this
# database, so that they time the same wires as sign-off.
set database $::env(VIEW_DATABASE)
set parasitics $::env(VIEW_SIGNOFF)/parasitics
set spef_names {slow SS fast FF}
dict for {corner name} $spef_names {
  if {![file exists $parasitics/$name.spef]} {
    error "no sign-off parasitics at $parasitics/$name.spef"
  }
}

# Every view is written from the constraints without the input driving cell,
# because a timing model counts that cell into every arc. The die's own
# drivers take its place, in the constraints as in the model.
set ::view_without_drivers 1

# scan_en is held by case analysis in the functional mode, as sign-off holds
# it, and timed as an input in shift mode.
unset flow_scan_en_free

# Timing model of one mode at one corner
# Only this corner's libraries are loaded. With both loaded, the fast model
# gave clk_pix the slow corner's least period (884 ps for 490 ps), and a
# model that mixes corners can hide hold misses at the top.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set mode $::env(VIEW_MODE)
  define_corners $corner
  foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
  read_db $database.odb
  read_spef -corner $corner $parasitics/[dict get $spef_names $corner].spef
  read_sdc constraints/rmsc_$mode.sdc
  write_timing_model -corner $corner -library_name rmsc_${mode}_$corner $views/rmsc_${mode}_$corner.lib

  if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/rmsc.lef
    write_verilog -remove_cells [list $tap_master *FILLER* DECAP*] $views/rmsc.v
  }
  exit
}

# Constraints of one mode
# The parasitics are read ahead of the constraints, as sign-off reads them,
# and both corners are loaded, so that each port budget takes a reference
# register near the mean clock arrival at either corner.
set mode $::env(VIEW_MODE)
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $database.odb
dict for {corner name} $spef_names {
  read_spef -corner $corner $parasitics/$name.spef
}
read_sdc constraints/rmsc_$mode.sdc
write_sdc -map_hpins $views/rmsc_$mode.sdc
