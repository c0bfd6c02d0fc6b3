# Hold buffers in front of the SRAM inputs and hold slack at those pins, at the fast corner
source flow/settings.tcl
source flow/corners.tcl
set stage $::env(HOLD_STAGE)
set mode $::env(HOLD_MODE)
set max_buffers 5
set thread_count 4

# load_stage_corners reads the SDC that func_sdc names, so the shift mode
# is loaded by pointing it at the shift constraints.
set func_sdc constraints/rmsc_$mode.sdc
if {![file exists $func_sdc]} { error "no constraints for mode '$mode'" }

# Stages before the clock tree are timed with ideal clocks
set ::clock_tree_built [expr {[string compare $stage 4_1_cts] >= 0}]
load_stage_corners $stage fast
set wires [stage_parasitics $results/${stage}_fast.spef]

# SRAM data and control inputs
set macros [get_cells * -filter "ref_name == $sram_master"]
if {[llength $macros] != 8} { error "[llength $macros] SRAMs in $stage, not 8" }
set pins [get_pins -of_objects $macros -filter "direction == input"]

# Walk back from each pin through buffers to the cell that drives it.
# Repair names the buffers that it inserts for hold hold<N>.
set pin_count 0
set buffered_pins 0
set buffer_cells {}
set hold_cells {}
set most_hold 0
set most_hold_pin ""
set worst_slack ""
set worst_pin ""
set constant_pins 0
set untimed {}
foreach pin $pins {
  set name [get_full_name $pin]
  if {[get_property $pin is_register_clock]} continue
  set net [get_nets -of_objects $pin]
  if {$net eq ""} { error "$name is unconnected" }
  set buffers 0
  set hold 0
  set cell ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      if {[llength [get_ports -of_objects $net]]} break
      error "net [get_full_name $net] into $name has [llength $drivers] drivers"
    }
    set cell [get_cells -of_objects $drivers]
    if {![string match BUF* [get_property $cell ref_name]]} break
    incr buffers
    dict set buffer_cells [get_full_name $cell] 1
    if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
      incr hold
      dict set hold_cells [get_full_name $cell] 1
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  if {$cell ne "" && [string match TIE* [get_property $cell ref_name]]} {
    incr constant_pins
    continue
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e6} {
    lappend untimed $name
    continue
  }
  incr pin_count
  if {$buffers} { incr buffered_pins }
  if {$hold > $most_hold} {
    set most_hold $hold
    set most_hold_pin $name
  }
  if {$worst_slack eq "" || $slack < $worst_slack} {
    set worst_slack $slack
    set worst_pin $name
  }
}

file mkdir $reports
set report [open $reports/hold_buffers_${stage}_$mode.txt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
say "$stage, $mode mode, fast corner, $wires wires"
say "SRAM inputs timed:              $pin_count (clock pins and $constant_pins tied pins aside)"
say "SRAM inputs without hold check: [llength $untimed][expr {[llength $untimed] ? " ([lrange $untimed 0 3])" : ""}]"
say "inputs behind buffers:          $buffered_pins"
say "buffers in front of the inputs: [dict size $buffer_cells]"
say "hold buffers among them:        [dict size $hold_cells] of [llength [get_cells hold*]] in the design"
say "most hold buffers on one input: $most_hold[expr {$most_hold ? " ($most_hold_pin)" : ""}]"
if {$pin_count} { say [format "worst hold slack at the inputs: %.1f ps (%s)" $worst_slack $worst_pin] }

# In shift mode scan_en holds the chip enables low, so they carry no check
set failures {}
if {!$pin_count} { lappend failures "no SRAM input is timed" }
if {$mode eq "func" && [llength $untimed]} { lappend failures "[llength $untimed] inputs without a hold check" }
if {$worst_slack < 0} { lappend failures [format "hold slack %.1f ps" $worst_slack] }
if {$most_hold > $max_buffers} { lappend failures "$most_hold hold buffers on one input, room for $max_buffers" }
say [expr {[llength $failures] ? "HOLD BUFFERS FAIL ($mode): [join $failures {, }]" : "HOLD BUFFERS PASS ($mode)"}]
close $report
if {[llength $failures]} { exit 1 }
