# Metal revision 1: STATUS takes LAST, GAP, DROP and SOF from stage 0
source flow/settings.tcl
source flow/corners.tcl
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set ::clock_tree_built 1

set start_stage $::env(M1_START)
set m1_dir $grade_build/m1
set m1_reports $m1_dir/reports
file mkdir $m1_reports
load_stage_corners $start_stage

set block [ord::get_db_block]
set db [ord::get_db]
set summary [open $m1_reports/9_m1_summary.txt w]
source flow/eco_patch.tcl
source flow/revision_ties.tcl
set cell_count [llength [$block getInsts]]

stage_parasitics $m1_dir/${start_stage}_before.spef
note [format "before: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# REVISION
set tie_file [open $::env(M1_TIES)]
set ties [split [string trim [read $tie_file]] "\n"]
close $tie_file
if {[llength $ties] != 8} { error "the tie list names [llength $ties] cells, not 8" }
move_revision_ties $ties

# Event registers
# The four registers keep their places, their D logic and their scan links.
# Their D nets hold the same events one cycle earlier. The flag logic that
# read QN through an inverter now reads the D net, and that inverter's output
# is left open like a spare's. A gate that read QN itself takes the D net
# through the nearest free spare inverter.
proc event_register {event} {
  foreach inst [$::block getInsts] {
    if {[string match "u_input.status_events\\\[$event\\\]*" [plain_name [$inst getName]]]} { return $inst }
  }
  error "no register u_input.status_events\[$event\] in the database"
}

# A scan link may pass hold buffers on its way to the next SI pin.
proc scan_link {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach load [$net getITerms] {
    if {[$load getInst] ne $inst && ![scan_link $load]} { return 0 }
  }
  return 1
}

# A spare is free while its output is open, and its input leaves the
# cluster's tie net, which a fresh layout keeps dont_touch, when it is taken.
set used_spares {}
proc take_spare_inverter {reader} {
  global block touched_nets used_spares
  lassign [center [$reader getInst]] x y
  set best ""
  foreach inst [$block getInsts] {
    if {![string match spare_c*_inverter_* [$inst getName]] || [[$inst findITerm Y] getNet] ne "NULL"} continue
    lassign [center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no free spare inverter" }
  release $best
  set input [$best findITerm A]
  set tie_net [$input getNet]
  set kept [$tie_net isDoNotTouch]
  $tie_net setDoNotTouch 0
  $input disconnect
  $tie_net setDoNotTouch $kept
  lappend touched_nets $tie_net
  lappend used_spares $best
  note [format "%s takes %s, %.1f um away" [plain_name [[$reader getInst] getName]] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
  return $best
}

foreach event {0 1 2 3} {
  set register [event_register $event]
  set name [plain_name [$register getName]]
  set d_net [[$register findITerm D] getNet]
  set qn_net [[$register findITerm QN] getNet]
  set readers {}
  foreach iterm [$qn_net getITerms] {
    if {[$iterm getInst] eq $register || [scan_link $iterm]} continue
    lappend readers $iterm
  }
  if {![llength $readers]} { error "$name/QN has no reader but its scan link" }
  foreach reader $readers {
    set inst [$reader getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      set flag_net [[$inst findITerm Y] getNet]
      foreach iterm [$flag_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $d_net
        note "$name: [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] from inverter [plain_name [$inst getName]] to D net [$d_net getName]"
      }
      [$inst findITerm Y] disconnect
      odb::dbNet_destroy $flag_net
    } else {
      set spare [take_spare_inverter $reader]
      $reader disconnect
      [$spare findITerm A] connect $d_net
      set spare_net [output_net [$spare findITerm Y]]
      $reader connect $spare_net
      lappend touched_nets $qn_net $spare_net
      note "$name: [plain_name [$inst getName]]/[[$reader getMTerm] getName] from QN to D net [$d_net getName] through [$spare getName]"
    }
  }
  lappend touched_nets $d_net
}

foreach inst $released { $inst setDoNotTouch 1 }
set added [expr {[llength [$block getInsts]] - $cell_count}]
note "cells added: $added"
if {$added != 0} { error "a metal-only change may not add cells" }

# Wires alone
reroute_nets $touched_nets $m1_reports/9_m1_drc.rpt

# Timing of the change
stage_parasitics $m1_dir/9_m1.spef
note [format "after: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
set flag_pins {}
foreach inst [$block getInsts] {
  if {[string match "u_config_sync.status_flags*" [plain_name [$inst getName]]]} {
    lappend flag_pins [get_pins "[string map {[ \\[ ] \\]} [plain_name [$inst getName]]]/D"]
  }
}
report_checks -path_delay max -corner slow -to $flag_pins -group_path_count 6 -format full_clock_expanded -digits 1 \
  > $m1_reports/9_m1_setup_paths.txt
report_checks -path_delay min -corner fast -to $flag_pins -group_path_count 6 -format full_clock_expanded -digits 1 \
  > $m1_reports/9_m1_hold_paths.txt
foreach pin $flag_pins {
  note [format "%s: setup slack %.1f ps at slow, hold slack %.1f ps at fast" [get_full_name $pin] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
set used_file [open $m1_reports/used_spares.txt w]
foreach spare $used_spares { puts $used_file [$spare getName] }
close $used_file
note "spares used: [llength $used_spares]"
close $summary
if {[file size $m1_reports/9_m1_drc.rpt] > 0} { error "the router left violations, see $m1_reports/9_m1_drc.rpt" }

write_db $results/9_m1.odb
write_def $results/9_m1.def
write_verilog -remove_cells [list $tap_master *FILLER* DECAP*] $results/9_m1.v
