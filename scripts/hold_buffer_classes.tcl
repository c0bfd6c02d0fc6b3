# Hold buffers by endpoint class, and the slack and clock skew behind them, at the fast corner
source flow/settings.tcl
source flow/corners.tcl
set stage $::env(HOLD_CLASS_STAGE)
set report_file $::env(HOLD_CLASS_REPORT)
set thread_count 4

# Mode
# The functional view is the flow's own, with scan_en left free, so the scan
# paths are timed as repair saw them. The shift view reads the shift
# constraints at the grade's pixel period, under which sign-off judges the
# scan hops.
set mode func
if {[info exists ::env(HOLD_CLASS_MODE)] && $::env(HOLD_CLASS_MODE) ne ""} { set mode $::env(HOLD_CLASS_MODE) }
switch -- $mode {
  func { set view "func constraints with scan_en free" }
  shift {
    set func_sdc constraints/rmsc_shift.sdc
    set view "shift constraints, PIXEL_PERIOD $::env(PIXEL_PERIOD)"
  }
  default { error "unknown mode '$mode', not func or shift" }
}
set ::clock_tree_built 1
load_stage_corners $stage fast
set block [ord::get_db_block]

# Repair target of the grade
if {![regexp -- {-hold_margin ([0-9.]+)} $hold_repair -> repair_margin]} {
  error "no hold margin in the grade's repair options '$hold_repair'"
}

source scripts/hold_classes.tcl

# Wires
# The stage's wires are extracted as sign-off extracts them, and the SPEF is
# read back, because some timers keep an extraction apart until then.
file mkdir [file dirname $report_file]
set spef [file rootname $report_file]_fast.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef

# A damage case edits the database in memory, to see the check fail. It
# comes after the extraction, which refuses a cell dropped onto routed metal.
if {[info exists ::env(HOLD_CLASS_DAMAGE)] && $::env(HOLD_CLASS_DAMAGE) ne ""} {
  source $::env(HOLD_CLASS_DAMAGE)
}

# Mode figures, with the buffers in place
# The clock periods show which constraints are in force, and scan_en is
# timed in shift mode only, since the functional view leaves it false.
proc worst_hold {args} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -group_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  if {$worst eq ""} { return "not timed" }
  format "%.1f ps at %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]
}
set clock_periods [lmap clock [all_clocks] { format "%s %.0f ps" [get_full_name $clock] [get_property $clock period] }]
set worst_hold_all [worst_hold]
set worst_hold_scan_enable [worst_hold -from [get_ports scan_en]]

# Hold buffers
# Repair names every buffer that it inserts for hold hold<N>.
set hold_buffers {}
set buffer_master {}
set logic_cells 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} continue
  incr logic_cells
  if {[string match SDF* [$master getName]]} { incr scan_flops }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers $inst
    dict set buffer_master [$inst getName] [$master getName]
  }
}
if {![llength $hold_buffers]} { error "no hold buffers in $stage" }

# Endpoint of each buffer
# A buffer serves the endpoint of the worst hold path through its output.
set buffer_endpoint {}
set buffer_class {}
set unclassified {}
set endpoint_buffers {}
foreach inst $hold_buffers {
  set name [$inst getName]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set path [find_timing_paths -path_delay min -through $output -group_path_count 1]
  if {![llength $path]} {
    lappend unclassified "$name (no timed path through it)"
    continue
  }
  set endpoint [get_property $path endpoint]
  set endpoint_name [get_full_name $endpoint]
  set class [endpoint_class $endpoint]
  if {$class eq ""} {
    lappend unclassified "$name (endpoint $endpoint_name)"
    continue
  }
  dict set buffer_endpoint $name $endpoint_name
  dict set buffer_class $name $class
  dict lappend endpoint_buffers $endpoint_name $name
}

# Terms of the worst hold path to an endpoint, in ps: slack, clock skew,
# data delay from the launch clock, the hold buffers' own delay on the path,
# and the startpoint. The skew is the capture clock's arrival, after the
# common-path credit, less the launch clock's, so a positive skew eats hold
# slack. A port starts at its own arrival, which is the input delay from the
# port registers' mean clock arrival.
proc hold_terms {endpoint_name} {
  set pin [get_pins -quiet $endpoint_name]
  if {![llength $pin]} { set pin [get_ports $endpoint_name] }
  set path [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $path]} { return {} }
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set points [get_property $path points]
  if {[string first / [get_full_name $start]] < 0} {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set clock_pins [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
    if {![llength $clock_pins]} { set clock_pins [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/clk] }
    if {![llength $clock_pins]} { return {} }
    set launch [get_property [lindex $clock_pins 0] arrival_min_rise]
  }
  set capture [expr {1e12 * ([$path target_clk_delay] + [$path check_crpr])}]
  set arrival [expr {1e12 * [$path data_arrival_time]}]
  set buffer_delay 0.0
  set previous ""
  foreach point $points {
    set point_name [get_full_name [get_property $point pin]]
    set point_arrival [get_property $point arrival]
    if {[regexp {^(hold[0-9]+)/Y$} $point_name -> cell] && [lindex $previous 0] eq "$cell/A"} {
      set buffer_delay [expr {$buffer_delay + $point_arrival - [lindex $previous 1]}]
    }
    set previous [list $point_name $point_arrival]
  }
  list $slack [expr {$capture - $launch}] [expr {$arrival - $launch}] $buffer_delay [get_full_name $start]
}

# Class of each buffer, one a line, for the power breakdown
set buffer_list [file rootname $report_file].csv
set list_file [open $buffer_list w]
puts $list_file "instance,class,endpoint"
foreach name [lsort -dictionary [dict keys $buffer_class]] {
  puts $list_file "$name,[dict get $buffer_class $name],[dict get $buffer_endpoint $name]"
}
close $list_file

set buffered {}
set untimed {}
foreach endpoint_name [dict keys $endpoint_buffers] {
  set terms [hold_terms $endpoint_name]
  if {![llength $terms]} {
    lappend untimed $endpoint_name
    continue
  }
  dict set buffered $endpoint_name $terms
}

# Without the buffers
# The bare slack is the extracted slack less the buffers' delay on the path.
# As a cross-check the buffers are also taken out in memory, each buffer's
# loads going back onto its input net, and every endpoint is timed again on
# placement estimates, since the merged nets have no extracted wires.
foreach inst $hold_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
estimate_parasitics -placement
set retimed {}
foreach endpoint_name [dict keys $buffered] {
  set terms [hold_terms $endpoint_name]
  if {![llength $terms]} {
    lappend untimed $endpoint_name
    continue
  }
  dict set retimed $endpoint_name $terms
}

# Cause of each endpoint
# The deficit is what repair had to add: the repair margin less the bare
# slack. Skew explains the endpoint when it covers the whole deficit, that
# is, with the clocks aligned the bare path would have met the margin. A path
# whose capture clock comes no later than its launch clock is short on its
# own, and anything between takes both.
proc median {values} {
  if {![llength $values]} { return "" }
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}
set bare {}
set endpoint_cause {}
foreach endpoint_name [dict keys $buffered] {
  lassign [dict get $buffered $endpoint_name] slack skew delay buffer_delay
  set bare_slack [expr {$slack - $buffer_delay}]
  dict set bare $endpoint_name $bare_slack
  set deficit [expr {$repair_margin - $bare_slack}]
  if {$deficit <= 0} {
    set cause {no deficit}
  } elseif {$skew >= $deficit} {
    set cause skew
  } elseif {$skew <= 0} {
    set cause short
  } else {
    set cause both
  }
  dict set endpoint_cause $endpoint_name $cause
}

# Report
set report [open $report_file w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
proc share {part whole} {
  if {!$whole} { return "-" }
  format "%.1f%%" [expr {100.0 * $part / $whole}]
}
proc figure {value} {
  if {$value eq ""} { return "-" }
  format "%.1f" $value
}
proc class_endpoints {class} {
  global endpoint_buffers buffer_class buffered
  set names {}
  foreach endpoint_name [dict keys $buffered] {
    if {[dict get $buffer_class [lindex [dict get $endpoint_buffers $endpoint_name] 0]] eq $class} { lappend names $endpoint_name }
  }
  return $names
}

say "$stage, grade $grade, fast corner, $view, extracted wires"
say "hold buffers: [llength $hold_buffers] of $logic_cells logic cells ([share [llength $hold_buffers] $logic_cells]), repair margin $repair_margin ps"
say "scan flip-flops: $scan_flops"
say ""
say "== mode"
say "mode: $mode"
say "clocks: [join $clock_periods {, }]"
say "worst hold slack: $worst_hold_all"
say "worst hold slack from scan_en: $worst_hold_scan_enable"
say ""
say "== classes"
foreach {class pin_pattern pattern} $classes {
  say [format "%-16s pin %-6s name %s" $class [expr {$pin_pattern eq "" ? "(port)" : $pin_pattern}] $pattern]
}
say ""

say "== buffers by class"
say [format "%-16s %8s %8s %10s %8s %8s %9s" class buffers share endpoints BUFx2 BUFx4 most/end]
foreach class $class_order {
  set names [dict keys [dict filter $buffer_class value $class]]
  set ends {}
  set small 0
  set most 0
  foreach name $names {
    dict set ends [dict get $buffer_endpoint $name] 1
    if {[string match BUFx2_* [dict get $buffer_master $name]]} { incr small }
  }
  foreach endpoint_name [dict keys $ends] {
    set most [expr {max($most, [llength [dict get $endpoint_buffers $endpoint_name]])}]
  }
  say [format "%-16s %8d %8s %10d %8d %8d %9d" $class [llength $names] [share [llength $names] [llength $hold_buffers]] \
    [dict size $ends] $small [expr {[llength $names] - $small}] $most]
}
say [format "%-16s %8d" unclassified [llength $unclassified]]
foreach line [lrange $unclassified 0 9] { say "  unclassified: $line" }
say ""

say "== scan-path buffers by unit"
set units {}
foreach name [dict keys [dict filter $buffer_class value {scan path}]] {
  dict incr units [lindex [split [dict get $buffer_endpoint $name] ./] 0]
}
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  say [format "%-24s %6d" $unit $count]
}
say ""

say "== bare slack by class"
say [format "%-16s %9s %9s %9s %9s %9s %9s %9s %9s" class endpoints "< 0" "0 to m" ">= m" bare aligned buffers retimed]
foreach class $class_order {
  set below 0
  set margin_only 0
  set above 0
  set slacks {}
  set aligned {}
  set retimed_slacks {}
  set delays {}
  foreach endpoint_name [class_endpoints $class] {
    set slack [dict get $bare $endpoint_name]
    lappend slacks $slack
    lappend aligned [expr {$slack + [lindex [dict get $buffered $endpoint_name] 1]}]
    lappend delays [lindex [dict get $buffered $endpoint_name] 3]
    if {[dict exists $retimed $endpoint_name]} { lappend retimed_slacks [lindex [dict get $retimed $endpoint_name] 0] }
    if {$slack < 0} { incr below } elseif {$slack < $repair_margin} { incr margin_only } else { incr above }
  }
  say [format "%-16s %9d %9d %9d %9d %9s %9s %9s %9s" $class [llength $slacks] $below $margin_only $above \
    [figure [median $slacks]] [figure [median $aligned]] [figure [median $delays]] [figure [median $retimed_slacks]]]
}
say "endpoints not timed in both states: [llength $untimed][expr {[llength $untimed] ? " ([lrange $untimed 0 3])" : ""}]"
say ""

say "== cause by class"
say [format "%-16s %9s %9s %9s %9s %9s %9s %9s" class endpoints skew both short "no need" skew data]
foreach class $class_order {
  set counts [dict create skew 0 both 0 short 0 {no deficit} 0]
  set buffer_counts [dict create skew 0 both 0 short 0 {no deficit} 0]
  set skews {}
  set delays {}
  set names [class_endpoints $class]
  foreach endpoint_name $names {
    set cause [dict get $endpoint_cause $endpoint_name]
    dict incr counts $cause
    dict incr buffer_counts $cause [llength [dict get $endpoint_buffers $endpoint_name]]
    lassign [dict get $buffered $endpoint_name] slack skew delay buffer_delay
    lappend skews $skew
    lappend delays [expr {$delay - $buffer_delay}]
  }
  say [format "%-16s %9d %9d %9d %9d %9d %9s %9s" $class [llength $names] \
    [dict get $counts skew] [dict get $counts both] [dict get $counts short] [dict get $counts {no deficit}] \
    [figure [median $skews]] [figure [median $delays]]]
  say [format "%-16s %9s %9d %9d %9d %9d" "  buffers" "" \
    [dict get $buffer_counts skew] [dict get $buffer_counts both] [dict get $buffer_counts short] [dict get $buffer_counts {no deficit}]]
}
say ""

say "== worst endpoints without buffers"
say [format "%-16s %7s %7s %7s %7s %7s  %s" class buffers bare skew data slack "endpoint <- startpoint"]
foreach class $class_order {
  set rows {}
  foreach endpoint_name [class_endpoints $class] {
    lappend rows [list $endpoint_name [dict get $bare $endpoint_name]]
  }
  foreach row [lrange [lsort -real -index 1 $rows] 0 2] {
    lassign $row endpoint_name bare_slack
    lassign [dict get $buffered $endpoint_name] slack skew delay buffer_delay start
    say [format "%-16s %7d %7.1f %7.1f %7.1f %7.1f  %s <- %s" $class [llength [dict get $endpoint_buffers $endpoint_name]] \
      $bare_slack $skew [expr {$delay - $buffer_delay}] $slack $endpoint_name $start]
  }
}
say ""

set failures {}
if {[llength $unclassified]} { lappend failures "[llength $unclassified] buffers unclassified" }
if {[llength $untimed]} { lappend failures "[llength $untimed] endpoints not timed" }
say [expr {[llength $failures] ? "HOLD BUFFER CLASSES FAIL: [join $failures {, }]" : "HOLD BUFFER CLASSES PASS"}]
close $report
if {[llength $failures]} { exit 1 }
