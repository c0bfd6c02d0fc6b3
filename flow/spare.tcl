# Release 1.3 on a grade's released routed database: REVISION and spare cells
source flow/settings.tcl
source flow/corners.tcl
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set ::clock_tree_built 1

# Start and spare flavours by grade
# The 1.0625 GHz grade is release 1.1's ECO, the 1.2 GHz grade its own
# final stage. Spare gates take the grade's fastest logic flavour, flip-flops
# stay LVT as the flow keeps them, and tie cells are RVT as REVISION's are.
switch -- $grade {
  1062 {
    set release_stage 7_eco
    set spare_gate_vt L
  }
  1200 {
    set release_stage 6_final
    set spare_gate_vt SL
  }
}
set spare_flop_vt L
set spare_tie_vt R

set spare_dir $grade_build/spare
set spare_reports $spare_dir/reports
file mkdir $spare_reports
load_stage_corners $release_stage

set block [ord::get_db_block]
set db [ord::get_db]
set summary [open $spare_reports/8_spare_summary.txt w]
source flow/eco_patch.tcl
source flow/spare_common.tcl

# Timing of the released layout
stage_parasitics $spare_dir/${release_stage}_before.spef
note [format "before: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# REVISION
# The cone list holds the read-data registers whose cones reach a REVISION
# tie cell, and those cells keep their RTL names. The old next-state gates
# stay where they are, unloaded, since no start cell may go, but their nets
# lose their wires.
read_cone_list $::env(SPARE_CONES)
set keep_name_pattern {u_ring_node.g_revision*}
set port_leaf_after_buffer 1
reconnect_registers
foreach net $old_data_nets { lappend touched_nets $net }

# Start cells left unloaded, back from the old next states
proc unloaded_drivers {net} {
  global unloaded
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $unloaded [[$iterm getInst] getName]]} return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $unloaded [$inst getName]] || [[$inst getMaster] isSequential]} continue
    set loaded 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && $output ne $iterm} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} { set loaded 1 }
        }
      }
    }
    if {$loaded} continue
    dict set unloaded [$inst getName] [[$inst getMaster] getName]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { unloaded_drivers [$input getNet] }
    }
  }
}
set unloaded {}
foreach net $old_data_nets { unloaded_drivers $net }
note "start cells left unloaded: [dict size $unloaded]"
dict for {name master} $unloaded { note "  unloaded [plain_name $name] ($master)" }
note "cone nets taken from the database: $reused_count"
note "REVISION cells added: [llength $new_cells]"
first_places $new_cells

# Leaf buffers
# The new cones hang on the registers and port buffers of the released
# layout. A net whose slowest load slews over 200 ps on the placement
# estimate after the patch gets a buffer beside its driver for the new
# loads alone, so that its released loads keep their slew. Without it one
# settle-address register of the 1.2 GHz grade reached 322 ps at SS in
# sign-off (308 ps on the estimate), over the 320 ps limit; the next net
# reads 162 ps.
estimate_parasitics -placement
set leaf_slew_limit 200.0
set leaf_loads {}
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [lsearch -exact $new_cells $driver] >= 0} continue
    dict lappend leaf_loads [$net getName] "[plain_name [$cell getName]]/[[$iterm getMTerm] getName]"
  }
}
set slow_nets {}
dict for {net_name pins} $leaf_loads {
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets [string map {[ \\[ ] \\]} [plain_name $net_name]]] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  note [format "leaf net %s: %d new loads, slowest load %.1f ps" [plain_name $net_name] [llength $pins] $slew]
  if {$slew > $leaf_slew_limit} { dict set slow_nets $net_name $pins }
}
set buffer_index 0
set leaf_buffers {}
dict for {net_name pins} $slow_nets {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  incr buffer_index
  set buffer [insert_buffer -load_pins [get_pins [lmap pin $pins { string map {[ \\[ ] \\]} $pin }]] \
    -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco_leaf_$buffer_index -net_name eco_leaf_net_$buffer_index]
  set buffer [$block findInst [get_full_name $buffer]]
  lassign [center $driver] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend leaf_buffers $buffer
  lappend new_nets [[$buffer findITerm Y] getNet]
}
set new_cells [concat $new_cells $leaf_buffers]
note "leaf buffers: [llength $leaf_buffers]"

estimate_parasitics -placement
repair_new_hold $reconnected [dict get $hold_repair -hold_margin]

# Each bit's tie cell gets the other kind beside it, on a net of its own
# with no load, so that a metal-only change can move the bit. Sign-off's
# cell count leaves out a cell with nothing connected, and would then count
# a moved bit as a cell added and one removed.
set tie_pairs {}
foreach cell $new_cells {
  set name [$cell getName]
  if {![regexp {^(.*u_bit\.u_)(high|low)$} $name -> stem kind]} continue
  set other [dict get {high low low high} $kind]
  set master [$db findMaster [dict get {high TIEHIx1 low TIELOx1} $other]_ASAP7_75t_$spare_tie_vt]
  set partner [odb::dbInst_create $block $master $stem$other]
  [$partner findITerm [dict get {high H low L} $other]] connect [odb::dbNet_create $block "eco_net_[clean_name [plain_name $stem$other]]"]
  lassign [$cell getLocation] x y
  $partner setLocation [expr {$x + [[$cell getMaster] getWidth]}] $y
  $partner setPlacementStatus PLACED
  lappend tie_pairs [list $cell $partner]
}
if {[llength $tie_pairs] != 8} { error "found [llength $tie_pairs] REVISION tie cells, not 8" }
foreach pair $tie_pairs { lappend new_cells [lindex $pair 1] }
note "REVISION tie pairs: [llength $tie_pairs]"

# Spare plan
set plan [read_spare_plan $spare_gate_vt $spare_flop_vt $spare_tie_vt]

# Cluster sites
# Sixteen sites on an 8 by 2 grid in the band under the SRAMs, four in a
# column in the middle gap between the banks, and two in each channel
# between SRAM pairs, at a quarter and three quarters of its height.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set sram_boxes [lsort -integer -index 0 $sram_boxes]
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [tcl::mathfunc::min {*}[lmap box $sram_boxes { lindex $box 1 }]]
set sram_top [tcl::mathfunc::max {*}[lmap box $sram_boxes { lindex $box 3 }]]
set sites {}
set band_width [expr {[$core xMax] - [$core xMin]}]
foreach row {0 1} {
  foreach column {0 1 2 3 4 5 6 7} {
    lappend sites [list [expr {[$core xMin] + ($column + 0.5) * $band_width / 8}] \
      [expr {$band_bottom + ($row + 0.5) * ($band_top - $band_bottom) / 2}]]
  }
}
set gaps {}
for {set index 1} {$index < [llength $sram_boxes]} {incr index} {
  set left [lindex $sram_boxes [expr {$index - 1}] 2]
  set right [lindex $sram_boxes $index 0]
  if {$right - $left > [ord::microns_to_dbu 1.0]} { lappend gaps [list $left $right] }
}
if {[llength $gaps] != 5} { error "found [llength $gaps] gaps between SRAMs, not four channels and the middle gap" }
set widest [lindex [lsort -integer -decreasing -index 1 [lmap gap $gaps { list $gap [expr {[lindex $gap 1] - [lindex $gap 0]}] }]] 0 0]
set column_height [expr {$sram_top - $band_top}]
foreach gap $gaps {
  set x [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
  set fractions [expr {$gap eq $widest ? {0.125 0.375 0.625 0.875} : {0.25 0.75}}]
  foreach fraction $fractions {
    lappend sites [list $x [expr {$band_top + $fraction * $column_height}]]
  }
}
note "spare clusters: [llength $sites]"

# Spare clusters
# Every cell of a cluster starts at its site and legalization spreads them
# into the nearest free rows. Inputs go to the cluster's tie cells and
# outputs stay open. Spares are dont_touch, so that no later repair takes
# or resizes them until a change connects them.
set spares {}
set cluster_index 0
foreach site $sites {
  set cluster [format c%02d $cluster_index]
  lassign $site x y
  set cluster_cells {}
  foreach entry $plan {
    lassign $entry kind master count tie
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
      $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend cluster_cells [list $inst $kind $tie]
      lappend spares [list $inst $kind $cluster]
      lappend new_cells $inst
    }
  }
  lappend new_nets {*}[dict values [tie_cluster $cluster $cluster_cells]]
  incr cluster_index
}
note "spare cells: [llength $spares]"

# Legal places
set fill_vts {R L}
if {"SLVT" in $vt_flavors} { lappend fill_vts SL }
set fill_cells [fill_cell_list $fill_vts]
note "new cells to place: [llength $new_cells]"
legalize_new_cells $new_cells $fill_cells

# Tie pairs
# Legalization does not keep a pair together, so each pair then moves to the
# nearest place in its row or the rows nearby where only fill stands over
# the width of both cells, and the fill closes the gaps again.
proc overlaps {box other} {
  expr {[$other xMin] < [lindex $box 2] && [$other xMax] > [lindex $box 0] \
    && [$other yMin] < [lindex $box 3] && [$other yMax] > [lindex $box 1]}
}
set reach [ord::microns_to_dbu 10.0]
foreach pair $tie_pairs {
  lassign $pair cell partner
  lassign [center $cell] cell_x cell_y
  set nearby {}
  foreach inst [$block getInsts] {
    if {$inst eq $cell || $inst eq $partner} continue
    lassign [center $inst] x y
    if {abs($x - $cell_x) <= 2 * $reach && abs($y - $cell_y) <= $reach} { lappend nearby $inst }
  }
  set width [expr {[[$cell getMaster] getWidth] + [[$partner getMaster] getWidth]}]
  set height [[$cell getMaster] getHeight]
  set candidates {}
  foreach inst $nearby {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend candidates [list [expr {abs([$box xMin] - $cell_x) + abs([$box yMin] - $cell_y)}] [$box xMin] [$box yMin] [$inst getOrient]]
  }
  set placed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate -> x y orient
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set fill {}
    set clear 1
    foreach inst $nearby {
      if {![overlaps $box [$inst getBBox]]} continue
      if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        set clear 0
        break
      }
      lappend fill $inst
    }
    if {!$clear} continue
    foreach inst $fill { odb::dbInst_destroy $inst }
    $cell setOrient $orient
    $cell setLocation $x $y
    $partner setOrient $orient
    $partner setLocation [expr {$x + [[$cell getMaster] getWidth]}] $y
    set placed 1
    break
  }
  if {!$placed} { error "no room near [$cell getName] for its pair" }
}
filler_placement $fill_cells
check_placement -verbose

foreach entry $spares {
  set_dont_touch [get_cells [[lindex $entry 0] getName]]
}
foreach pair $tie_pairs {
  foreach cell $pair { set_dont_touch [get_cells [string map {[ \\[ ] \\]} [plain_name [$cell getName]]]] }
}

reroute_nets [concat $touched_nets $new_nets] $spare_reports/8_spare_drc.rpt

# Timing of the patched layout
set missed [patched_timing $spare_dir/8_spare.spef]

set data_pins [lmap name $reconnected { get_pins "[string map {[ \\[ ] \\]} $name]/D" }]
report_checks -path_delay max -corner slow -to $data_pins -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $spare_reports/8_spare_setup_paths.txt
report_checks -path_delay min -corner fast -to $data_pins -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $spare_reports/8_spare_hold_paths.txt

# Spare list
write_spare_list $spares $spare_reports/spare_list.csv
close $summary
if {[llength $missed]} { error "new paths miss timing at [join $missed {, }]" }
if {[file size $spare_reports/8_spare_drc.rpt] > 0} { error "the router left violations, see $spare_reports/8_spare_drc.rpt" }

write_db $results/8_spare.odb
write_def $results/8_spare.def
write_verilog -remove_cells [list $tap_master *FILLER* DECAP*] $results/8_spare.v
