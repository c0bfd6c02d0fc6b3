# Clock insertion, skew and port-register arrival of a saved stage, at one corner
source flow/settings.tcl
source flow/corners.tcl
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set ::clock_tree_built 1
load_stage_corners $stage $corner
set wires [stage_parasitics $results/${stage}_$corner.spef]

# Limits (ps)
# Insertion and skew are judged at the slow corner, the port registers at
# both. The environment may tighten a limit, to see the check fail, but
# never loosen one.
set max_insertion 350.0
set max_skew 80.0
# Port registers may sit 5% of the pixel period off the mean register.
set port_window [expr {0.05 * $pixel_period}]
foreach {name variable} {CLOCK_MAX_INSERTION max_insertion CLOCK_MAX_SKEW max_skew CLOCK_PORT_WINDOW port_window} {
  if {[info exists ::env($name)]} { set $variable [expr {min([set $variable], $::env($name))}] }
}

# Sinks by clock
# Every register clock pin and every SRAM clock pin is a sink. Insertion and
# skew use the late arrival of the rising edge, and so does the SRAM lead
# over the mean register. The port check uses the midpoint of early and late,
# against the mean over the clock's registers, as the port budgets do.
set late {}
set middle {}
set register_late {}
set macros {}
# Spare flip-flops have their clock tied off until a change uses one.
set spare_flops 0
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks] && [string match spare_c* [get_full_name $pin]]} {
    incr spare_flops
    continue
  }
  if {[llength $clocks] != 1} { error "[get_full_name $pin] has [llength $clocks] clocks" }
  set clock [get_name $clocks]
  set rise_late [get_property $pin arrival_max_rise]
  set rise_early [get_property $pin arrival_min_rise]
  if {$rise_late eq "" || $rise_late > 1e6} { error "[get_full_name $pin] has no clock arrival" }
  dict set late $clock [get_full_name $pin] $rise_late
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
    dict set macros [get_full_name $pin] $rise_late
  } else {
    dict set middle $clock [get_full_name $pin] [expr {($rise_early + $rise_late) / 2}]
    dict set register_late $clock [get_full_name $pin] $rise_late
  }
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# Port registers of clk_pix
set port_pins {}
set inputs [get_ports {s_axis_* rst_pix_n}]
set outputs [get_ports {m_axis_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ends [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]]
foreach pin $ends {
  if {[get_property $pin is_port]} continue
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"] {
    dict set port_pins [get_full_name $clock_pin] 1
  }
}
if {![dict size $port_pins]} { error "no port registers found on clk_pix" }

# Report
file mkdir $reports
set report [open $reports/clock_${stage}_$corner.txt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
if {$spare_flops} { say "spare flip-flops with their clock tied off, left out: $spare_flops" }
set failures 0
proc judge {ok text} {
  global failures
  if {!$ok} { incr failures }
  say "[expr {$ok ? {pass} : {FAIL}}]  $text"
}

say "Clock tree of $stage at the $corner corner, $wires wires"
say [format "%-10s %6s %12s %12s %10s" clock sinks "first (ps)" "last (ps)" "skew (ps)"]
dict for {clock pins} $late {
  set times [dict values $pins]
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  say [format "%-10s %6d %12.1f %12.1f %10.1f" $clock [llength $times] $first $last [expr {$last - $first}]]
}
set late_mean [mean [dict values [dict get $register_late clk_pix]]]
dict for {pin time} $macros {
  set lead [expr {$late_mean - $time}]
  say [format "SRAM clock %-52s %8.1f ps, %6.1f ps ahead of the mean register" $pin $time $lead]
}

if {$corner eq "slow"} {
  dict for {clock pins} $late {
    set times [dict values $pins]
    set last [tcl::mathfunc::max {*}$times]
    set skew [expr {$last - [tcl::mathfunc::min {*}$times]}]
    judge [expr {$last <= $max_insertion}] [format "%s insertion %.1f ps, limit %.1f" $clock $last $max_insertion]
    judge [expr {$skew <= $max_skew}] [format "%s skew %.1f ps over %d sinks, limit %.1f" $clock $skew [llength $times] $max_skew]
  }
}

set register_mean [mean [dict values [dict get $middle clk_pix]]]
set worst_pin ""
set worst_gap 0.0
dict for {pin unused} $port_pins {
  set gap [expr {abs([dict get $middle clk_pix $pin] - $register_mean)}]
  if {$worst_pin eq "" || $gap > $worst_gap} {
    set worst_pin $pin
    set worst_gap $gap
  }
}
judge [expr {$worst_gap <= $port_window}] [format "clk_pix port registers: %d, mean register %.1f ps, farthest %s %.1f ps off, limit %.1f" \
  [dict size $port_pins] $register_mean $worst_pin $worst_gap $port_window]

say [expr {$failures ? "CLOCK CHECK FAILED: $failures item(s)" : "CLOCK CHECK PASSED"}]
close $report
if {$failures} { exit 1 }
