# Cone patch on a routed database, shared by the ECO stages

proc note {line} {
  puts $line
  puts $::summary $line
}

# Cone list
proc read_cone_list {path} {
  global registers gates leaves existing driver_of db outputs new_registers ties
  set registers {}
  set gates {}
  set leaves {}
  set existing {}
  set outputs {}
  set new_registers {}
  set ties {}
  set cone_file [open $path]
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
      output { dict set outputs [lindex $line 1] [lindex $line 2] }
      newreg {
        lassign $line -> name master pins
        dict set new_registers $name [list $master $pins]
      }
      tie { lappend ties [lindex $line 1] }
      default { error "cone list: cannot read '$line'" }
    }
  }
  close $cone_file
  if {![dict size $registers] && ![dict size $outputs] && ![dict size $new_registers]} {
    error "cone list names no register or port"
  }

  # Driver of each gate output in the new netlist
  set driver_of {}
  dict for {name gate} $gates {
    dict for {pin net} [dict get $gate pins] {
      set mterm [[$db findMaster [dict get $gate master]] findMTerm $pin]
      if {$mterm eq "NULL"} { error "[dict get $gate master] has no pin $pin" }
      if {[$mterm getIoType] eq "OUTPUT"} { dict set driver_of $net [list $name $pin] }
    }
  }
}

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

# With port_leaf_after_buffer set, a port leaf is taken after the port's
# own input buffer, so that new gates do not load the port directly.
set port_leaf_after_buffer 0
proc port_buffer_output {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    error "port net [$net getName] does not drive one buffer alone"
  }
  foreach iterm [[lindex $loads 0] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "the buffer of port net [$net getName] has no output net"
}

# SDFH has QN alone and a plain flip-flop of the netlist may have Q, so a
# leaf whose pin the database lacks takes its complement through an inverter.
proc leaf_net {leaf} {
  global block db new_cells new_nets touched_nets
  if {[lindex $leaf 0] eq "port"} {
    set bterm [$block findBTerm [lindex $leaf 1]]
    if {$bterm eq "NULL"} { error "no port [lindex $leaf 1]" }
    set net [$bterm getNet]
    if {$::port_leaf_after_buffer} { set net [port_buffer_output $net] }
    lappend touched_nets $net
    return $net
  }
  lassign $leaf -> name pin
  set inst [leaf_instance $name]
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

# The instance of a leaf, and a new gate, by default found and built by name
proc leaf_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the database" }
  return $inst
}

proc make_gate {gate master} {
  set inst [odb::dbInst_create $::block $master [gate_name $gate]]
  if {$inst eq "NULL"} { error "cannot create [gate_name $gate]" }
  lappend ::new_cells $inst
  return $inst
}

# The database keeps bus brackets escaped in instance names.
proc plain_name {name} {
  string map {\\ {}} $name
}

proc clean_name {name} {
  string map {[ _ ] _ . _ $ _} [string trim $name _]
}

# Name of a gate built from the new netlist. Gates that match
# keep_name_pattern keep the netlist's name, with its brackets escaped as
# the database has them, so that later changes can find them.
set keep_name_pattern ""
proc gate_name {gate} {
  if {$::keep_name_pattern ne "" && [string match $::keep_name_pattern $gate]} {
    return [string map {[ \\[ ] \\]} $gate]
  }
  return "eco_[clean_name $gate]"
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
      set inst [make_gate $gate [$db findMaster [dict get $gates $gate master]]]
      dict set gate_of $gate $inst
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
proc reconnect_registers {} {
  global block registers old_data_nets reconnected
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
}

# First places
# Each new cell starts at the mean of the placed cells that it connects to,
# and cells that connect only to new cells follow their neighbours.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc first_places {cells} {
  set names [lmap cell $cells { $cell getName }]
  set location {}
  for {set round 0} {$round < 8} {incr round} {
    foreach cell $cells {
      set xs {}
      set ys {}
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $cell} continue
          if {[lsearch -exact $names [$inst getName]] >= 0} {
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
  foreach cell $cells {
    if {![dict exists $location [$cell getName]]} { error "[$cell getName] connects to nothing placed" }
    lassign [dict get $location [$cell getName]] x y
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
    $cell setPlacementStatus PLACED
  }
}

# Hold on the new paths
# With the placed estimates, a changed register whose data arrives within
# the hold margin at the fast corner gets a buffer in front of its D pin, of
# the kind that the flow's hold repair used. Only new cells are added, so no
# start cell moves.
proc repair_new_hold {names margin} {
  global block new_cells new_nets
  set buffer_index 0
  foreach name $names {
    set pin [get_pins "[string map {[ \\[ ] \\]} $name]/D"]
    set slack [get_property $pin slack_min]
    note [format "hold at %s/D after the patch, placed estimate: %.1f ps" $name $slack]
    if {$slack >= $margin} continue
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
}

# Legal places for the new cells alone
# Fill and decap cells near the new cells are taken out for detailed
# placement, every start cell is LOCKED so that only the new cells move, and
# each taken-out fill cell that overlaps no new cell goes back as it was.
proc legalize_new_cells {cells fill_cells} {
  global block
  set window [ord::microns_to_dbu 6.0]
  set centers [lmap cell $cells { center $cell }]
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
    if {[lsearch -exact $cells $inst] >= 0} continue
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
    foreach cell $cells {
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
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

# Fill and decap masters, largest first, in each flavour given
proc fill_cell_list {vts} {
  set cells {}
  foreach vt $vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend cells ${cell}_ASAP7_75t_$vt
    }
  }
  return $cells
}

# Incremental route
# Each net that gained or lost a pin loses its wires, so that the router
# draws it again from new guides. The new nets have none yet.
proc reroute_nets {nets drc_report} {
  set rerouted {}
  foreach net $nets {
    set name [$net getName]
    if {[dict exists $rerouted $name]} continue
    dict set rerouted $name 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  note "nets rerouted: [dict size $rerouted]"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}

# Timing of the patched layout
# The worst slacks after extraction and the slack at each changed
# register's D pin. The registers that miss setup or hold are returned.
proc patched_timing {spef} {
  global reconnected
  stage_parasitics $spef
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
  return $missed
}
