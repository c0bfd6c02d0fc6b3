# Worst setup slack of each pipeline stage at the slow corner
source flow/settings.tcl
source flow/corners.tcl
set stage $::env(STAGE_SLACK_STAGE)

# Sign-off holds scan_en low in the functional mode, and so do we here, so
# that only functional paths are timed.
unset flow_scan_en_free
set ::clock_tree_built [expr {[string compare $stage 4_1_cts] >= 0}]

# Parasitics
# The flow's own extraction by default. STAGE_SLACK_SIGNOFF names a sign-off
# run of this database, and the table then reads that run's SS extraction and
# Liberty copies in sign-off's order: the SPEF goes ahead of the constraints,
# so that the port budgets take the same reference registers, and again after
# them, so that the port loads reach the wires. With the timer set as
# sign-off's (TIMER_SIGNOFF_SETTINGS), the worst stage reads sign-off's worst
# setup.
set signoff ""
if {[info exists ::env(STAGE_SLACK_SIGNOFF)]} { set signoff $::env(STAGE_SLACK_SIGNOFF) }
if {$signoff eq ""} {
  load_stage_corners $stage slow
  set wires [stage_parasitics $results/${stage}_slow.spef]
} else {
  set spef $signoff/parasitics/SS.spef
  if {![file exists $spef]} { error "no sign-off parasitics at $spef" }
  set_thread_count $thread_count
  define_corners slow
  foreach lib $slow_libs {
    if {[file exists $signoff/liberty$lib]} { set lib $signoff/liberty$lib }
    read_liberty -corner slow $lib
  }
  read_db $results/$stage.odb
  read_spef $spef
  read_sdc $func_sdc
  read_spef $spef
  source $::env(TIMER_SIGNOFF_SETTINGS)
  set wires "sign-off's extracted"
}

# Limits (ps)
# The environment may tighten the spread limit, to see the check fail, but
# never loosen it.
set spread_limit 150.0
if {[info exists ::env(STAGE_SPREAD_LIMIT)]} {
  set spread_limit [expr {min($spread_limit, $::env(STAGE_SPREAD_LIMIT))}]
}

# Stages in pipeline order
# Each stage is a name, a kind and a pattern on the endpoint's instance name,
# and a register takes the first stage that matches. Stage registers are
# named s<N>_<name> within their module, so the arithmetic units are split
# by N, while every other unit counts as one stage.
set stages {
  input            datapath {^u_input\.}
  {raw SRAM in}    datapath {^u_raw_buffer\..*\.u_macro$}
  {raw SRAM out}   datapath {^u_raw_buffer\..*\.s3_word\[}
  {raw buffer}     datapath {^u_raw_buffer\.}
  {raw window}     datapath {^u_raw_window\.}
}
foreach {unit name latency} {direction_estimator estimator 3 interpolator interpolator 7} {
  for {set n 1} {$n <= $latency} {incr n} {
    lappend stages "$name s$n" arithmetic "^u_${unit}\\.(.*\\.)?s${n}_"
  }
}
lappend stages \
  {chroma SRAM in}  datapath {^u_chroma_buffer\..*\.u_macro$} \
  {chroma SRAM out} datapath {^u_chroma_buffer\..*\.s3_word\[} \
  {chroma buffer}   datapath {^u_chroma_buffer\.} \
  {chroma window}   datapath {^u_chroma_window\.}
for {set n 1} {$n <= 6} {incr n} {
  lappend stages "blend s$n" arithmetic "^u_alias_blend\\.s${n}_"
}
lappend stages \
  output                datapath {^u_output\.} \
  configuration         control  {^u_config_sync\.} \
  {ring node}           control  {^u_ring_node\.} \
  {reset synchronizers} control  {^u_(pixel|ring)_reset\.} \
  {spare flip-flops}    spare    {^spare_c}

# Endpoints by stage
# The scan pins of the flip-flops carry no function here, and a data pin
# tied off (the unused SRAM bits) has no path, so neither is counted.
set ends {}
set unmatched {}
foreach cell [all_registers] {
  set cell_name [get_full_name $cell]
  set found ""
  foreach {name kind pattern} $stages {
    if {[regexp -- $pattern $cell_name]} {
      set found $name
      break
    }
  }
  if {$found eq ""} {
    lappend unmatched $cell_name
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] in {SI SE}} continue
    if {[get_property $pin is_register_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e6} continue
    dict lappend ends $found [list $slack $pin]
  }
}

# Parts of a path
# Cell and wire delays, the number of cells, the largest fanout driven and
# the clock skew between launch and capture (none with ideal clocks), which
# tell whether logic depth, wire, fanout, an SRAM's access or the tree limits
# the path.
proc path_parts {path} {
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set fanout 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      if {[get_property $previous_pin direction] eq "output"} {
        set wire_delay [expr {$wire_delay + $step}]
      } else {
        set cell_delay [expr {$cell_delay + $step}]
        incr cells
      }
    }
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -of_objects $pin]
      if {$net ne ""} {
        set fanout [expr {max($fanout, [llength [get_pins -of_objects $net -filter "direction==input"]])}]
      }
    }
    set previous [list $pin $arrival]
  }
  set start_pin [get_property $path startpoint]
  set start_cell [get_cells -of_objects $start_pin]
  set sram [expr {[get_property [get_lib_cells -of_objects $start_cell] name] eq "fakeram7_2048x39"}]
  set end_cell [get_cells -of_objects [get_property $path endpoint]]
  set skew 0.0
  set launch_clock [get_pins -quiet -of_objects $start_cell -filter "is_clock==1"]
  set capture_clock [get_pins -quiet -of_objects $end_cell -filter "is_clock==1"]
  if {$::clock_tree_built && [llength $launch_clock] == 1 && [llength $capture_clock] == 1} {
    set skew [expr {[get_property $launch_clock arrival_max_rise] - [get_property $capture_clock arrival_max_rise]}]
  }
  list $cells $cell_delay $wire_delay $fanout $sram $skew
}

# Worst path of each stage
set rows {}
set causes {}
set failures {}
set arithmetic {}
foreach {name kind pattern} $stages {
  if {![dict exists $ends $name]} {
    lappend rows [list $name $kind 0 "" "" ""]
    # Spare flip-flops have their clock tied off until a change uses one.
    if {$kind ne "spare"} { lappend failures "$name has no timed endpoint" }
    continue
  }
  set worst [lindex [lsort -real -index 0 [dict get $ends $name]] 0]
  lassign $worst slack pin
  set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} { error "no path to [get_full_name $pin]" }
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  lappend rows [list $name $kind [llength [dict get $ends $name]] $slack $start [get_full_name $pin]]
  lappend causes [list $name {*}[path_parts $path]]
  if {$kind ne "control" && $slack < 0} {
    lappend failures [format "%s is negative, %.1f ps" $name $slack]
  }
  if {$kind eq "arithmetic"} {
    lappend arithmetic [list $slack $name]
  }
}
foreach cell_name $unmatched {
  lappend failures "$cell_name falls into no stage"
}

# Spread of the arithmetic stages
set arithmetic [lsort -real -index 0 $arithmetic]
if {[llength $arithmetic]} {
  lassign [lindex $arithmetic 0] lowest lowest_name
  lassign [lindex $arithmetic end] highest highest_name
  set spread [expr {$highest - $lowest}]
  set spread_line [format "Arithmetic spread %.1f ps (%s %.1f ps to %s %.1f ps), limit %.1f ps" \
    $spread $lowest_name $lowest $highest_name $highest $spread_limit]
  if {$spread >= $spread_limit} {
    lappend failures [format "arithmetic spread %.1f ps is not under %.1f ps" $spread $spread_limit]
  }
} else {
  set spread_line "Arithmetic spread unknown, no arithmetic stage was timed"
  lappend failures "no arithmetic stage was timed"
}

# Table
set report_file $reports/stage_slack.txt
if {[info exists ::env(STAGE_SLACK_REPORT)]} { set report_file $::env(STAGE_SLACK_REPORT) }
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Setup slack by stage, $stage at the slow corner, $wires wires, functional mode"
if {$signoff ne ""} { puts $report "Parasitics and Liberty of the sign-off run in $signoff" }
puts $report ""
puts $report [format "%-20s %-10s %9s %10s  %s" Stage Kind Endpoints "Slack ps" "Worst path"]
foreach row $rows {
  lassign $row name kind count slack start end
  if {$slack eq ""} {
    puts $report [format "%-20s %-10s %9d %10s" $name $kind $count -]
  } else {
    puts $report [format "%-20s %-10s %9d %10.1f  %s -> %s" $name $kind $count $slack $start $end]
  }
}
puts $report ""
puts $report "Parts of each worst path (ps; skew is launch minus capture arrival)"
puts $report [format "%-20s %5s %10s %10s %7s %6s %7s" Stage Cells "Cell delay" "Wire delay" Fanout SRAM Skew]
foreach cause $causes {
  lassign $cause name cells cell_delay wire_delay fanout sram skew
  puts $report [format "%-20s %5d %10.1f %10.1f %7d %6s %7.1f" $name $cells $cell_delay $wire_delay $fanout \
    [expr {$sram ? "yes" : "no"}] $skew]
}
puts $report ""
puts $report "Arithmetic stages are those of the direction estimator, the interpolator and the blend."
puts $report $spread_line
puts $report "Every stage that is not control must be positive."
puts $report ""
if {[llength $failures]} {
  foreach failure $failures { puts $report "FAIL $failure" }
} else {
  puts $report "PASS"
}
close $report

if {[llength $failures]} { exit 1 }
