# Register clones from the first global placement
source flow/settings.tcl
source flow/load.tcl
load_stage 3_1_global

set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -placement
set slack_before [worst_slack -max]

# Candidates
# The raw window's output stage (pixels and color phase), the selected
# direction and the blend weight. A register's fanout counts the logic pins
# it reaches through buffers and inverters, since synthesis has already built
# trees on the large nets.
set clone_patterns {u_raw_window.*s4_* u_direction_estimator.s3_direction* u_alias_blend.s3_weight*}

# A load in the logic band costs about 1.3 fF (0.6 fF of gate pin and 4 um of
# wire at 0.17 fF/um), and each fF adds about 1.3 ps to an SDFHx4's
# clock-to-QN at SS. Beyond 16 loads (21 fF, 27 ps) a register loses more
# than a BUFx4f stage costs, so it is cloned and no copy keeps more than 16.
set fanout_limit 16

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Logic loads of a net, each as {iterm parity x y}, and the buffers and
# inverters passed on the way
proc tree_loads {net parity} {
  global tree_cells
  set loads {}
  if {[llength [$net getBTerms]]} { error "[$net getName] reaches a port" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      lappend loads [list $iterm $parity {*}[location $inst]]
      continue
    }
    lappend tree_cells $inst
    set next_parity [expr {[string match INV* $master] ? 1 - $parity : $parity}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend loads {*}[tree_loads [$output getNet] $next_parity]
      }
    }
  }
  return $loads
}

# Clusters of nearly equal size, cut across the longer side of each part
proc split_loads {loads count} {
  if {$count <= 1} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 2 }]
  set ys [lmap load $loads { lindex $load 3 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 2 : 3}] $loads]
  set first_count [expr {$count / 2}]
  set cut [expr {[llength $loads] * $first_count / $count}]
  concat [split_loads [lrange $sorted 0 $cut-1] $first_count] \
    [split_loads [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

proc centroid {loads} {
  set count [llength $loads]
  list [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 3 }]] / $count}]
}

proc place_at {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
    [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Registers to clone
set sources {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set matched 0
  foreach pattern $clone_patterns {
    if {[string match $pattern [string map {\\ {}} $name]]} { set matched 1 }
  }
  if {!$matched} continue
  set tree_cells {}
  set loads [tree_loads [[$inst findITerm QN] getNet] 0]
  puts [format "candidate %s: %d loads, slack %.1f ps" $name [llength $loads] \
    [get_property [get_pins $name/QN] slack_max]]
  if {[llength $loads] > $fanout_limit} {
    lappend sources [list $inst $loads $tree_cells]
  }
}

# Clones
# The old tree goes, each cluster gets its own driver, and loads that the
# tree inverted get one inverter per cluster. SDFH has QN only, so the
# inverted loads are those that see the register's true value. SI stays open
# for the chains.
file mkdir $reports
set clone_list [open $reports/clone_list.csv w]
puts $clone_list "register,clone,fanout"
set clone_count 0
set removed_count 0
foreach source $sources {
  lassign $source register loads tree_cells
  set name [$register getName]
  set output_net [[$register findITerm QN] getNet]
  regexp {_([A-Z]+)$} [[$register getMaster] getName] -> vt

  foreach load $loads { [lindex $load 0] disconnect }
  foreach cell $tree_cells {
    set nets [lmap iterm [$cell getITerms] { $iterm getNet }]
    odb::dbInst_destroy $cell
    foreach net $nets {
      if {$net ne "NULL" && $net ne $output_net && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    }
  }
  incr removed_count [llength $tree_cells]

  set clusters [split_loads $loads [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]]
  lassign [location $register] register_x register_y
  set nearest 0
  set nearest_distance ""
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [centroid [lindex $clusters $index]] x y
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }

  set clone_index 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    if {$index == $nearest} {
      set driver $register
      set net $output_net
    } else {
      incr clone_index
      set driver [odb::dbInst_create $block [$register getMaster] "${name}_clone$clone_index"]
      foreach pin {CLK D SE} { [$driver findITerm $pin] connect [[$register findITerm $pin] getNet] }
      set net [odb::dbNet_create $block "[$driver getName]_out"]
      [$driver findITerm QN] connect $net
      place_at $driver [centroid $cluster]
      incr clone_count
    }

    # One unit of inverter drive for every two loads
    set inverted [lsearch -all -inline -exact -index 1 $cluster 1]
    if {[llength $inverted]} {
      foreach drive {2 3 4 5 6 8} {
        if {2 * $drive >= [llength $inverted]} break
      }
      set inverter [odb::dbInst_create $block [$db findMaster INVx${drive}_ASAP7_75t_$vt] "[$driver getName]_true"]
      set true_net [odb::dbNet_create $block "[$driver getName]_true_out"]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $true_net
      place_at $inverter [centroid $inverted]
    }
    foreach load $cluster {
      [lindex $load 0] connect [expr {[lindex $load 1] ? $true_net : $net}]
    }
    puts $clone_list "[string map {\\ {}} $name],[string map {\\ {}} [$driver getName]],[llength $cluster]"
  }
  puts "cloned $name: [llength $loads] loads in [llength $clusters] clusters, [llength $tree_cells] tree cells removed"
}
close $clone_list
global_connect

# Legal places for the clones and their inverters
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "clones: %d registers, %d clones, %d buffers and inverters removed; worst slack %.1f ps before, %.1f ps after" \
  [llength $sources] $clone_count $removed_count $slack_before [worst_slack -max]]

write_db $results/3_1_clone.odb
write_def $results/3_1_clone.def
