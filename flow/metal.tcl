# Metal-only ECO on a grade's release 1.3 database, from spare cells
source flow/settings.tcl
source flow/corners.tcl
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set ::clock_tree_built 1

set metal_dir $grade_build/metal
set metal_reports $metal_dir/reports
file mkdir $metal_reports
load_stage_corners 8_spare

set block [ord::get_db_block]
set db [ord::get_db]
set summary [open $metal_reports/9_metal_summary.txt w]
source flow/eco_patch.tcl
set port_leaf_after_buffer 1

# Timing of the release 1.3 layout
stage_parasitics $metal_dir/8_spare_before.spef
note [format "before: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

read_cone_list $::env(METAL_CONES)
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# REVISION
source flow/revision_ties.tcl
move_revision_ties $ties

# Spares
# A spare is free while its outputs are open. Its kind is the master, since
# each kind of the plan has one master in a grade.
set free_spares {}
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
  }
  if {!$used} { dict lappend free_spares [[$inst getMaster] getName] $inst }
}

# Places wanted
# Each gate of the cone wants the mean place of the placed cells and of the
# other gates that it connects to, as in first_places, and then takes the
# nearest free spare of its master. A new register does the same with a
# spare flip-flop.
set members {}
dict for {name gate} $gates { dict set members $name [dict get $gate pins] }
dict for {name register} $new_registers { dict set members $name [lindex $register 1] }

proc net_place {net} {
  global leaves outputs block
  if {[dict exists $leaves $net]} {
    set leaf [dict get $leaves $net]
    if {[lindex $leaf 0] eq "port"} {
      return [bterm_place [$block findBTerm [lindex $leaf 1]]]
    }
    set inst [$block findInst [lindex $leaf 1]]
    if {$inst ne "NULL"} { return [center $inst] }
    return ""
  }
  dict for {port port_net} $outputs {
    if {$port_net eq $net} { return [bterm_place [$block findBTerm $port]] }
  }
  return ""
}

proc bterm_place {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set wanted {}
for {set round 0} {$round < 8} {incr round} {
  dict for {name pins} $members {
    set xs {}
    set ys {}
    dict for {pin net} $pins {
      if {$net in {clk_pix clk_ring}} continue
      set place [net_place $net]
      if {$place ne ""} {
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
      dict for {other other_pins} $members {
        if {$other eq $name || ![dict exists $wanted $other]} continue
        if {$net ni [dict values $other_pins]} continue
        lappend xs [lindex [dict get $wanted $other] 0]
        lappend ys [lindex [dict get $wanted $other] 1]
      }
    }
    if {[llength $xs]} {
      dict set wanted $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# The spare flip-flop of the plan replaces a new register of any master
set flip_flop_master ""
foreach master [dict keys $free_spares] {
  if {[string match SDF* $master]} { set flip_flop_master $master }
}
set assigned {}
set used_spares {}
foreach name [lsort [dict keys $members]] {
  if {![dict exists $wanted $name]} { error "$name connects to nothing placed" }
  lassign [dict get $wanted $name] x y
  if {[dict exists $new_registers $name]} {
    set master $flip_flop_master
  } else {
    set master [dict get $gates $name master]
  }
  if {![dict exists $free_spares $master] || ![llength [dict get $free_spares $master]]} {
    error "no free spare $master for $name"
  }
  set best ""
  set best_distance 0
  foreach spare [dict get $free_spares $master] {
    lassign [center $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
  dict set assigned $name $best
  lappend used_spares $best
  release $best
  note [format "%s takes %s, %.1f um from its wanted place" $name [$best getName] [ord::dbu_to_microns $best_distance]]

  # Inputs leave the cluster's tie nets
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend touched_nets [$iterm getNet]
      $iterm disconnect
    }
  }
}

proc make_gate {gate master} {
  if {![dict exists $::assigned $gate]} { error "no spare for $gate" }
  return [dict get $::assigned $gate]
}

proc leaf_instance {name} {
  if {[dict exists $::assigned $name]} { return [dict get $::assigned $name] }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the database" }
  return $inst
}

# New registers
# The spare flip-flop takes D from the cone and its clock from the nearest
# register that shares the new register's clock in the new netlist, so it
# lands on a leaf of the same clock and gating. SE and SI stay tied low.
# The peer list serves one new register, or several on one clock.
set same_clock $::env(METAL_CLOCK_PEERS)
dict for {name register} $new_registers {
  lassign $register master pins
  set spare [dict get $assigned $name]
  set peers [split [string trim [read [set peer_file [open $same_clock]]]] "\n"]
  close $peer_file
  set best ""
  lassign [center $spare] x y
  foreach peer $peers {
    set inst [$block findInst [string map {[ \\[ ] \\]} $peer]]
    if {$inst eq "NULL" || $inst eq $spare} continue
    lassign [center $inst] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no register shares the clock of $name" }
  set clock_net [[$best findITerm CLK] getNet]
  [$spare findITerm CLK] connect $clock_net
  lappend touched_nets $clock_net
  note [format "%s clock: net %s of %s, %.1f um away" $name [$clock_net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  foreach pin {SE SI} {
    if {[[$spare findITerm $pin] getNet] eq "NULL"} {
      set tie_net [$block findNet [regsub {_flip_flop_\d+$} [$spare getName] _tie_low]]
      [$spare findITerm $pin] connect $tie_net
    }
  }
  [$spare findITerm D] connect [cone_net [dict get $pins D]]
}

# Changed ports
# The port keeps its own buffer, whose input moves to the cone's net.
dict for {port net} $outputs {
  set port_net [[$block findBTerm $port] getNet]
  set drivers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
    error "port $port is not driven by one buffer"
  }
  set input [[lindex $drivers 0] findITerm A]
  lappend touched_nets [$input getNet]
  $input disconnect
  $input connect [cone_net $net]
  note "port $port: buffer [[lindex $drivers 0] getName] now driven from the change"
}

if {[dict size $registers]} { reconnect_registers }
foreach inst $released { $inst setDoNotTouch 1 }
note "spares used: [llength $used_spares]"
note "cells added: [llength $new_cells]"
if {[llength $new_cells]} { error "a metal-only change may not add cells" }

# Wires alone
reroute_nets [concat $touched_nets $new_nets] $metal_reports/9_metal_drc.rpt

# Timing of the change
stage_parasitics $metal_dir/9_metal.spef
note [format "after: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
set spare_outputs [get_pins -of_objects [get_cells [lmap spare $used_spares { $spare getName }]] -filter "direction == output"]
report_checks -path_delay max -corner slow -through $spare_outputs -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $metal_reports/9_metal_setup_paths.txt
report_checks -path_delay min -corner fast -through $spare_outputs -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $metal_reports/9_metal_hold_paths.txt
set worst_setup 1e9
set worst_hold 1e9
foreach pin $spare_outputs {
  set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
  set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
}
note [format "paths through the used spares: setup %.1f ps at slow, hold %.1f ps at fast" $worst_setup $worst_hold]

set used_file [open $metal_reports/used_spares.txt w]
foreach spare $used_spares { puts $used_file [$spare getName] }
close $used_file
close $summary
if {[file size $metal_reports/9_metal_drc.rpt] > 0} { error "the router left violations, see $metal_reports/9_metal_drc.rpt" }

write_db $results/9_metal.odb
write_def $results/9_metal.def
write_verilog -remove_cells [list $tap_master *FILLER* DECAP*] $results/9_metal.v
