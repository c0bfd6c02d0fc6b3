# Setup slack at SS at every cell's outputs, on sign-off's extraction
source flow/settings.tcl
set database $::env(RECOVERY_DATABASE)
set signoff $::env(RECOVERY_SIGNOFF)
set slack_file $::env(RECOVERY_SLACK)
set spef $signoff/parasitics/SS.spef
foreach file [list $database $spef] {
  if {![file exists $file]} { error "no file $file" }
}

# Sign-off's view at SS
# The slow libraries (sign-off's own edited copies where it made them), the
# functional constraints with scan_en under case analysis, propagated clocks
# and on-chip variation. The SPEF is read again after the SDC, which asks
# for clock arrivals and so fixes each net's reduced model before the port
# loads are set.
unset flow_scan_en_free
set_thread_count 4
foreach lib $slow_libs {
  if {[file exists $signoff/liberty$lib]} { set lib $signoff/liberty$lib }
  read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
puts [format "setup WNS %.1f ps" [worst_slack -max]]

# Worst setup slack over each cell's output pins (ps)
set out [open $slack_file w]
puts $out "instance\tmaster\tslack"
set count 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  set slack ""
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack eq "" || abs($pin_slack) > 1e6} continue
    if {$slack eq "" || $pin_slack < $slack} { set slack $pin_slack }
  }
  puts $out [format "%s\t%s\t%s" [get_full_name $cell] $master [expr {$slack eq "" ? "-" : [format %.2f $slack]}]]
  incr count
}
close $out
puts "$count cells written to $slack_file"
