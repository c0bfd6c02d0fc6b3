# Hold slack at the fast corner as the router saw it and as sign-off sees it, endpoint by endpoint
set view $::env(HOLD_MARGIN_VIEW)
set work $::env(HOLD_MARGIN_DIR)
source scripts/hold_classes.tcl
file mkdir $work

# Worst hold path to every endpoint
# Each row holds the endpoint, its class, the slack, the slack less the hold
# buffers' own delay on the path, the startpoint, and for a scan input the
# clock arrivals at the launching and the capturing flip-flop (ps).
proc clock_arrival {instance_name} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet $instance_name] -filter "is_register_clock == 1"]
  if {![llength $pins]} { return "" }
  set arrival [get_property [lindex $pins 0] arrival_min_rise]
  if {$arrival eq ""} { return "" }
  format %.2f $arrival
}

proc write_endpoints {file_name} {
  set paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
  if {![llength $paths]} { error "no hold paths" }
  set out [open $file_name w]
  puts $out "endpoint\tclass\tslack\tbare\tstartpoint\tlaunch\tcapture"
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set buffer_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
      set point_name [get_full_name [get_property $point pin]]
      set point_arrival [get_property $point arrival]
      if {[regexp {^(hold[0-9]+)/Y$} $point_name -> cell] && [lindex $previous 0] eq "$cell/A"} {
        set buffer_delay [expr {$buffer_delay + $point_arrival - [lindex $previous 1]}]
      }
      set previous [list $point_name $point_arrival]
    }
    set launch ""
    set capture ""
    if {[string match */SI $endpoint] && [string first / $start] > 0} {
      set launch [clock_arrival [string range $start 0 [expr {[string last / $start] - 1}]]]
      set capture [clock_arrival [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]]
    }
    set class [endpoint_class [get_property $path endpoint]]
    if {$class eq ""} { set class other }
    puts $out [format "%s\t%s\t%.2f\t%.2f\t%s\t%s\t%s" $endpoint $class $slack [expr {$slack - $buffer_delay}] $start $launch $capture]
  }
  close $out
  puts "[llength $paths] hold endpoints written to $file_name"
}

# Report
proc read_endpoints {file_name} {
  if {![file exists $file_name]} { error "no endpoint list $file_name" }
  set handle [open $file_name]
  set header [gets $handle]
  if {$header ne "endpoint\tclass\tslack\tbare\tstartpoint\tlaunch\tcapture"} { error "$file_name: unexpected header '$header'" }
  set rows {}
  set number 1
  while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
      error "$file_name:$number: unparsed line '$line'"
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $handle
  if {![dict size $rows]} { error "$file_name: no endpoints" }
  return $rows
}

# Sign-off's own hold slacks, from its timing facts (ns)
proc read_signoff {file_name} {
  if {![file exists $file_name]} { error "no sign-off timing facts $file_name" }
  set handle [open $file_name]
  set slacks {}
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {![string match "slack\tmin\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
      error "$file_name:$number: unparsed line '$line'"
    }
    dict set slacks [lindex $fields 5] [expr {1000.0 * [lindex $fields 4]}]
  }
  close $handle
  if {![dict size $slacks]} { error "$file_name: no hold slacks" }
  return $slacks
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {!$count} { return "" }
  lindex $sorted [expr {max(0, int(ceil($fraction * $count)) - 1)}]
}

proc figure {value} {
  if {$value eq ""} { return "-" }
  format "%.1f" $value
}

proc write_report {work signoff repair_margin} {
  global class_order
  set report [open $work/hold_margins.txt w]
  set failures {}
  set say {apply {{report text} { puts $text; puts $report $text }}}
  set router [read_endpoints $work/router.tsv]
  set views [dict create router $router]
  foreach mode {func shift} { dict set views $mode [read_endpoints $work/$mode.tsv] }
  set classes [concat $class_order other]

  {*}$say $report "Hold at the fast corner: the router's view of the repaired database against sign-off's, repair margin $repair_margin ps"
  {*}$say $report ""
  {*}$say $report "== views"
  {*}$say $report [format "%-8s %10s %10s" view endpoints worst]
  dict for {name rows} $views {
    set worst 1e9
    dict for {endpoint row} $rows { set worst [expr {min($worst, [lindex $row 1])}] }
    {*}$say $report [format "%-8s %10d %10.1f" $name [dict size $rows] $worst]
  }
  {*}$say $report ""

  # Sign-off view against sign-off's own report
  # Endpoints within 10 ps of the repair margin must agree to 1 ps. Far from
  # it the two timers may pick other worst paths, which no margin depends on.
  set near_bound [expr {$repair_margin + 10.0}]
  {*}$say $report "== cross-check with sign-off"
  {*}$say $report [format "%-6s %9s %9s %9s %9s %9s %9s %9s" mode signoff matched "only one" near "near off" "all off" largest]
  foreach mode {func shift} {
    set reported [read_signoff $signoff/timing/$mode/FF/sta.tsv]
    set rows [dict get $views $mode]
    set matched 0
    set near 0
    set near_off 0
    set off 0
    set largest 0.0
    set single 0
    dict for {endpoint slack} $reported {
      if {![dict exists $rows $endpoint]} { incr single; continue }
      incr matched
      set difference [expr {abs([lindex [dict get $rows $endpoint] 1] - $slack)}]
      set largest [expr {max($largest, $difference)}]
      if {$difference > 1.0} { incr off }
      if {$slack < $near_bound} {
        incr near
        if {$difference > 1.0} { incr near_off }
      }
    }
    dict for {endpoint row} $rows {
      if {![dict exists $reported $endpoint]} { incr single }
    }
    {*}$say $report [format "%-6s %9d %9d %9d %9d %9d %9d %9.2f" $mode [dict size $reported] $matched $single $near $near_off $off $largest]
    if {$single || $near_off} { lappend failures "$mode view differs from sign-off's report" }
  }
  {*}$say $report "near: sign-off slack below [figure $near_bound] ps; off: more than 1 ps apart"
  {*}$say $report ""

  # Router less sign-off, by class
  # Only endpoints that repair works on or near count, those with less than
  # twice the margin in the router's view.
  set window [expr {2.0 * $repair_margin}]
  set need {}
  foreach mode {func shift} {
    {*}$say $report "== $mode: router less sign-off by class"
    {*}$say $report [format "%-16s %9s %9s %9s %9s %9s %9s %9s" class endpoints counted median p95 max "< 0" unmatched]
    set rows [dict get $views $mode]
    set unmatched_total 0
    foreach class $classes {
      set differences {}
      set below 0
      set unmatched 0
      set total 0
      dict for {endpoint row} $rows {
        if {[lindex $row 0] ne $class} continue
        incr total
        if {![dict exists $router $endpoint]} { incr unmatched; continue }
        if {[lindex [dict get $router $endpoint] 1] >= $window} continue
        set difference [expr {[lindex [dict get $router $endpoint] 1] - [lindex $row 1]}]
        lappend differences $difference
        set groups [list $class]
        if {$class eq "scan path" && [string first / [lindex $row 3]] > 0} { lappend groups "scan hop" }
        foreach group $groups {
          if {![dict exists $need $group $endpoint] || [dict get $need $group $endpoint] < $difference} {
            dict set need $group $endpoint $difference
          }
        }
        if {[lindex $row 1] < 0} { incr below }
      }
      incr unmatched_total $unmatched
      if {!$total} continue
      {*}$say $report [format "%-16s %9d %9d %9s %9s %9s %9d %9d" $class $total [llength $differences] \
        [figure [percentile $differences 0.5]] [figure [percentile $differences 0.95]] \
        [figure [percentile $differences 1.0]] $below $unmatched]
    }
    {*}$say $report "counted: router slack below [figure $window] ps; unmatched: not timed in the router's view"
    {*}$say $report ""
  }

  # The margin an endpoint repaired to in the router's view needs, so that it
  # keeps zero at sign-off in both modes: the largest difference, and the one
  # that covers 95% of the class. A scan hop is a scan input fed by a
  # flip-flop rather than a port.
  {*}$say $report "== margins by class"
  {*}$say $report [format "%-16s %9s %9s %9s %9s" class present "need p95" "need max" endpoints]
  foreach class [linsert $classes 1 "scan hop"] {
    if {![dict exists $need $class]} continue
    set differences [dict values [dict get $need $class]]
    {*}$say $report [format "%-16s %9s %9s %9s %9d" $class [figure $repair_margin] \
      [figure [expr {max(0.0, [percentile $differences 0.95])}]] [figure [expr {max(0.0, [percentile $differences 1.0])}]] \
      [llength $differences]]
  }
  {*}$say $report ""

  # Scan inputs that a margin would buffer, from the router's slack less the
  # hold buffers' own delay
  {*}$say $report "== scan endpoints below each margin"
  {*}$say $report [format "%-8s %10s %10s" margin endpoints "bare < 0"]
  set bare {}
  dict for {endpoint row} $router {
    if {[lindex $row 0] eq "scan path"} { lappend bare [lindex $row 2] }
  }
  foreach margin {5 8 10 12 15 20} {
    set count 0
    set negative 0
    foreach slack $bare {
      if {$slack < $margin} { incr count }
      if {$slack < 0} { incr negative }
    }
    {*}$say $report [format "%-8s %10d %10d" $margin $count $negative]
  }
  {*}$say $report "scan endpoints: [llength $bare]"
  {*}$say $report ""

  # Scan hops and clock skew in sign-off's shift view: capture clock arrival
  # less launch clock arrival, so a positive skew takes hold slack.
  {*}$say $report "== scan hops by clock skew"
  set skews {}
  dict for {endpoint row} [dict get $views shift] {
    lassign $row class slack bare start launch capture
    if {$launch eq "" || $capture eq ""} continue
    lappend skews [expr {$capture - $launch}]
  }
  set later [lmap skew $skews { if {$skew > 0} { set skew } else continue }]
  {*}$say $report [format "%-28s %8d" hops [llength $skews]]
  {*}$say $report [format "%-28s %8d" "capture later than launch" [llength $later]]
  foreach bound {5 10 15 20} {
    {*}$say $report [format "%-28s %8d" "  by more than $bound ps" [llength [lmap skew $later { if {$skew > $bound} { set skew } else continue }]]]
  }
  {*}$say $report [format "%-28s %8s %8s %8s" "later by (ps)" median p95 max]
  {*}$say $report [format "%-28s %8s %8s %8s" "" [figure [percentile $later 0.5]] [figure [percentile $later 0.95]] [figure [percentile $later 1.0]]]
  if {![llength $skews]} { lappend failures "no scan hops timed" }
  {*}$say $report ""

  {*}$say $report [expr {[llength $failures] ? "HOLD MARGINS FAIL: [join $failures {, }]" : "HOLD MARGINS PASS"}]
  close $report
  if {[llength $failures]} { exit 1 }
}

switch -- $view {
  router {
    # The router's view
    # Release 1.3's database after global routing and repair, routed again
    # with the flow's settings, timed on the global routes with the flow's
    # functional constraints (scan_en free), as repair saw it.
    source flow/settings.tcl
    source flow/corners.tcl
    set thread_count 4
    set ::clock_tree_built 1
    set database $::env(HOLD_MARGIN_ROUTED)
    if {![file exists $database]} { error "no database $database" }
    set results [file dirname $database]
    load_stage_corners [file rootname [file tail $database]] fast
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route
    estimate_parasitics -global_routing
    write_endpoints $work/router.tsv
  }
  func - shift {
    # Sign-off's view
    # The final database with sign-off's extraction at FF, the fast
    # libraries (sign-off's own edited copies where it made them), the mode's
    # constraints with scan_en under case analysis, propagated clocks and
    # on-chip variation.
    source flow/settings.tcl
    source flow/corners.tcl
    set database $::env(HOLD_MARGIN_FINAL)
    set signoff $::env(HOLD_MARGIN_SIGNOFF)
    set spef $signoff/parasitics/FF.spef
    foreach file [list $database $spef] {
      if {![file exists $file]} { error "no file $file" }
    }
    unset flow_scan_en_free
    set_thread_count 4
    foreach lib $fast_libs {
      if {[file exists $signoff/liberty$lib]} { set lib $signoff/liberty$lib }
      read_liberty $lib
    }
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc [expr {$view eq "func" ? $func_sdc : "constraints/rmsc_shift.sdc"}]

    # The SDC asks for clock arrivals to place the port budgets, and the
    # timer then keeps each net's reduced model, so the port loads that it
    # sets reach the wires only when the SPEF is read again.
    read_spef $spef
    set_operating_conditions -analysis_type on_chip_variation
    write_endpoints $work/$view.tsv
  }
  report {
    source flow/settings.tcl
    if {![regexp -- {-hold_margin ([0-9.]+)} $hold_repair -> repair_margin]} {
      error "no hold margin in the grade's repair options '$hold_repair'"
    }
    write_report $work $::env(HOLD_MARGIN_SIGNOFF) $repair_margin
  }
  default { error "unknown view '$view', not router, func, shift or report" }
}
