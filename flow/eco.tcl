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
proc note {line} {
  puts $line
  puts $::summary $line
}

# Timing of the released layout
stage_parasitics $eco_dir/6_final_before.spef
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
note [format "before: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $setup_before $hold_before]

# Cone list
set registers {}
set gates {}
set leaves {}
set existing {}
set cone_file [open $::env(ECO_CONES)]
while {[gets $cone_file line] >= 0} {
  switch -- [lindex $line 0] {
    register { dict set registers [lindex $line 1] [lindex $line 2] }
    gate {
      lassign $line -> name master pins
      foreach {pin net} $pins { dict set gates $name pins $pin $net }
      dict set gates $name master $master
    }
    leaf { dict set leaves [lindex $line 1] [lrange $line 2 end] }
    existing { dict set existing [lindex $line 1] [lindex $line 2] }
    default { error "cone list: cannot read '$line'" }
  }
}
close $cone_file
if {![dict size $registers]} { error "cone list names no register" }

# Driver of each gate output in the new netlist
set driver_of {}
dict for {name gate} $gates {
  dict for {pin net} [dict get $gate pins] {
    set mterm [[$db findMaster [dict get $gate master]] findMTerm $pin]
    if {$mterm eq "NULL"} { error "[dict get $gate master] has no pin $pin" }
    if {[$mterm getIoType] eq "OUTPUT"} { dict set driver_of $net [list $name $pin] }
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Patch
# A cone net comes from the database where it can: a leaf is the output of
# the register, macro or port of that name, and a net proved equal to one
# of the released netlist is that net if the database still has it. Only
# the rest of the cone is built from the new netlist's gates.
set new_cells {}
set new_nets {}
set touched_nets {}
set reused_count 0
set net_of {}
set gate_of {}

proc has_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return 1 }
  }
  return 0
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_net_[clean_name [plain_name [[$iterm getInst] getName]]]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# SDFH has QN alone and a plain flip-flop of the netlist may have Q, so a
# leaf whose pin the database lacks takes its complement through an inverter.
proc leaf_net {leaf} {
  global block db new_cells new_nets touched_nets
  if {[lindex $leaf 0] eq "port"} {
    set bterm [$block findBTerm [lindex $leaf 1]]
    if {$bterm eq "NULL"} { error "no port [lindex $leaf 1]" }
    set net [$bterm getNet]
    lappend touched_nets $net
    return $net
  }
  lassign $leaf -> name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the database" }
  set iterm [$inst findITerm $pin]
  if {$iterm ne "NULL"} {
    set net [output_net $iterm]
    lappend touched_nets $net
    return $net
  }
  set complement [dict get {Q QN QN Q} $pin]
  set iterm [$inst findITerm $complement]
  if {$iterm eq "NULL"} { error "$name has neither $pin nor $complement" }
  set source [output_net $iterm]
  lappend touched_nets $source
  set vt [string index [[$inst getMaster] getName] end]
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] "eco_[clean_name $name]_$pin"]
  set net [odb::dbNet_create $block "eco_net_[clean_name $name]_$pin"]
  [$inverter findITerm A] connect $source
  [$inverter findITerm Y] connect $net
  lappend new_cells $inverter
  lappend new_nets $net
  return $net
}

# The database keeps bus brackets escaped in instance names.
proc plain_name {name} {
  string map {\\ {}} $name
}

proc clean_name {name} {
  string map {[ _ ] _ . _ $ _} [string trim $name _]
}

proc cone_net {net} {
  global block db gates leaves existing driver_of net_of gate_of new_cells new_nets touched_nets reused_count
  if {[dict exists $net_of $net]} { return [dict get $net_of $net] }
  if {[dict exists $leaves $net]} {
    set db_net [leaf_net [dict get $leaves $net]]
  } elseif {[dict exists $existing $net] && [set db_net [$block findNet [dict get $existing $net]]] ne "NULL" \
      && [has_driver $db_net]} {
    lappend touched_nets $db_net
    incr reused_count
  } else {
    if {![dict exists $driver_of $net]} { error "net $net of the cone has no driver in the list" }
    # A gate with two outputs (FA, HA) is built once, for whichever is asked first.
    lassign [dict get $driver_of $net] gate output_pin
    set built [dict exists $gate_of $gate]
    if {$built} {
      set inst [dict get $gate_of $gate]
    } else {
      set master [$db findMaster [dict get $gates $gate master]]
      set inst [odb::dbInst_create $block $master "eco_[clean_name $gate]"]
      if {$inst eq "NULL"} { error "cannot create eco_[clean_name $gate]" }
      dict set gate_of $gate $inst
      lappend new_cells $inst
    }
    set db_net [odb::dbNet_create $block "eco_net_[clean_name $net]"]
    [$inst findITerm $output_pin] connect $db_net
    lappend new_nets $db_net
    dict set net_of $net $db_net
    if {!$built} {
      dict for {pin input} [dict get $gates $gate pins] {
        if {[dict exists $driver_of $input] && [lindex [dict get $driver_of $input] 0] eq $gate} continue
        [$inst findITerm $pin] connect [cone_net $input]
      }
    }
  }
  dict set net_of $net $db_net
  return $db_net
}

# New next state of each changed register and of its clones
set old_data_nets {}
set reconnected {}
dict for {name data} $registers {
  set register [$block findInst $name]
  if {$register eq "NULL"} { error "no register $name in the database" }
  set old_net [[$register findITerm D] getNet]
  set new_net [cone_net $data]
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    set inst_name [plain_name [$inst getName]]
    if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm D]} continue
    if {$inst_name ne $name && ![string match "${name}_clone*" $inst_name]} continue
    $iterm disconnect
    $iterm connect $new_net
    lappend reconnected $inst_name
  }
  if {[lsearch -exact $reconnected $name] < 0} { error "$name was not reconnected" }
  lappend old_data_nets $old_net
}
note "registers reconnected: [join $reconnected {, }]"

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

# First places
# Each new cell starts at the mean of the placed cells that it connects to,
# and cells that connect only to new cells follow their neighbours.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set new_names [lmap cell $new_cells { $cell getName }]
set location {}
for {set round 0} {$round < 8} {incr round} {
  foreach cell $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $cell} continue
        if {[lsearch -exact $new_names [$inst getName]] >= 0} {
          if {![dict exists $location [$inst getName]]} continue
          lassign [dict get $location [$inst getName]] x y
        } else {
          lassign [center $inst] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set location [$cell getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach cell $new_cells {
  if {![dict exists $location [$cell getName]]} { error "[$cell getName] connects to nothing placed" }
  lassign [dict get $location [$cell getName]] x y
  $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
  $cell setPlacementStatus PLACED
}

# Hold on the new paths
# With the placed estimates, a changed register whose data arrives within
# the flow's hold margin of 15 ps at the fast corner gets a buffer in front
# of its D pin, of the kind that the flow's hold repair used. Only new cells
# are added, so no start cell moves.
estimate_parasitics -placement
set hold_margin 15
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set hold_margin $::env(ECO_HOLD_MARGIN) }
set buffer_index 0
foreach name $reconnected {
  set pin [get_pins "[string map {[ \\[ ] \\]} $name]/D"]
  set slack [get_property $pin slack_min]
  note [format "hold at %s/D after the patch, placed estimate: %.1f ps" $name $slack]
  if {$slack >= $hold_margin} continue
  incr buffer_index
  set iterm [[$block findInst $name] findITerm D]
  set buffer [insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name eco_hold_$buffer_index -net_name eco_hold_net_$buffer_index]
  set buffer [$block findInst [get_full_name $buffer]]
  lassign [center [$iterm getInst]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  lappend new_nets [$iterm getNet]
  note "hold buffer [$buffer getName] in front of $name/D"
}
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

# Legal places for the new cells alone
# Fill and decap cells near the new cells are taken out for detailed
# placement, every start cell is LOCKED so that only the new cells move, and
# each taken-out fill cell that overlaps no new cell goes back as it was.
set window [ord::microns_to_dbu 6.0]
set centers [lmap cell $new_cells { center $cell }]
set taken_fill {}
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  lassign [center $inst] fill_x fill_y
  foreach point $centers {
    lassign $point x y
    if {abs($fill_x - $x) <= $window && abs($fill_y - $y) <= $window} {
      lappend taken_fill [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set restored 0
foreach fill $taken_fill {
  lassign $fill name master x y orient
  set width [$master getWidth]
  set height [$master getHeight]
  set clear 1
  foreach cell $new_cells {
    set box [$cell getBBox]
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
      set clear 0
      break
    }
  }
  if {!$clear} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
note "fill cells taken out: [llength $taken_fill], put back: $restored"

# Gaps left by new and removed cells
set fill_cells {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Incremental route
# Each net that gained or lost a pin loses its wires, so that the router
# draws it again from new guides. The new nets have none yet.
set rerouted {}
foreach net [concat $touched_nets $new_nets] {
  set name [$net getName]
  if {[dict exists $rerouted $name]} continue
  dict set rerouted $name 1
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
note "nets rerouted: [dict size $rerouted]"
global_route -end_incremental
detailed_route -output_drc $eco_reports/7_eco_drc.rpt -verbose 1

# Timing of the patched layout
stage_parasitics $eco_dir/7_eco.spef
note [format "after: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
set missed {}
foreach name $reconnected {
  set pin [get_pins "[string map {[ \\[ ] \\]} $name]/D"]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  note [format "%s/D: setup slack %.1f ps at slow, hold slack %.1f ps at fast" $name $setup $hold]
  if {$setup < 0 || $hold < 0} { lappend missed $name }
}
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
