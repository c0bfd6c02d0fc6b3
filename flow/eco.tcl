# Functional ECO of release 1.1 on the routed database of release 1.0
source flow/settings.tcl
source flow/corners.tcl
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set ::clock_tree_built 1
set eco_dir build/eco
set eco_reports $eco_dir/reports
file mkdir $eco_reports
load_stage_corners 6_final

set block [ord::get_db_block]
set db [ord::get_db]
set summary [open $eco_reports/7_eco_summary.txt w]
source flow/eco_patch.tcl

# Timing of the released layout
stage_parasitics $eco_dir/6_final_before.spef
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
note [format "before: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $setup_before $hold_before]

read_cone_list $::env(ECO_CONES)

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

reconnect_registers

# Dead gates
# Whatever drove the old next state and now drives nothing goes, back to the
# first cell that still has another load. Registers, macros and clock gates
# stay.
set removed_cells {}
proc sweep {net} {
  global removed_cells touched_nets
  if {[$net isSpecial] || [llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend touched_nets $net
      return
    }
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(SDF|DFF|ICG|TAP)} [$master getName]]} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend removed_cells "[$driver getName] ([$master getName])"
  odb::dbInst_destroy $driver
  foreach input [lsort -unique $inputs] { sweep $input }
}
foreach net $old_data_nets { sweep $net }
note "cone nets taken from the database: $reused_count"
note "cells added: [llength $new_cells]"
note "cells removed: [llength $removed_cells]"
foreach cell $removed_cells { note "  removed $cell" }

first_places $new_cells

estimate_parasitics -placement
set hold_margin 15
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set hold_margin $::env(ECO_HOLD_MARGIN) }
repair_new_hold $reconnected $hold_margin
# Scan enable delay for shift mode
# The 1.0 flow left scan_en's paths false, so its hold repair never saw them,
# and in shift mode the enable reached six scan-enable pins beside its port
# buffer 14 ps too early at FF. Two buffers after the port buffer, ahead of
# the whole enable tree, add about 25 ps to every branch, where setup has
# 6 ns to spare. One buffer left the worst branch 1.6 ps short.
set enable_port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $enable_port_loads] != 1} { error "scan_en drives [llength $enable_port_loads] pins, not its port buffer alone" }
set enable_buffer [[lindex $enable_port_loads 0] getInst]
foreach iterm [$enable_buffer getITerms] {
  if {[$iterm isOutputSignal]} { set enable_net [$iterm getNet] }
}
set enable_loads [get_pins -of_objects [get_nets [$enable_net getName]] -filter "direction == input"]
note "scan_en port buffer [$enable_buffer getName] drives [llength $enable_loads] pins"
lappend new_nets $enable_net
foreach step {1 2} {
  set buffer [insert_buffer -load_pins $enable_loads -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name eco_scan_enable_$step -net_name eco_scan_enable_net_$step]
  set buffer [$block findInst [get_full_name $buffer]]
  lassign [center $enable_buffer] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  lappend new_nets [[$buffer findITerm Y] getNet]
  set enable_loads [get_pins [get_full_name [get_cells [$buffer getName]]]/A]
  note "scan enable buffer [$buffer getName] after [$enable_buffer getName]"
}

note "new cells to place: [llength $new_cells]"

legalize_new_cells $new_cells [fill_cell_list {R L}]

reroute_nets [concat $touched_nets $new_nets] $eco_reports/7_eco_drc.rpt

# Timing of the patched layout
set missed [patched_timing $eco_dir/7_eco.spef]
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells eco_*] -filter "direction == output"] \
  -format full_clock_expanded -digits 1 > $eco_reports/7_eco_setup_paths.txt
report_checks -path_delay min -corner fast -through [get_pins -of_objects [get_cells eco_*] -filter "direction == output"] \
  -format full_clock_expanded -digits 1 > $eco_reports/7_eco_hold_paths.txt
close $summary
if {[llength $missed]} { error "new paths miss timing at [join $missed {, }]" }
if {[file size $eco_reports/7_eco_drc.rpt] > 0} { error "the router left violations, see $eco_reports/7_eco_drc.rpt" }

write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog -remove_cells [list $tap_master *FILLER* DECAP*] $results/7_eco.v
