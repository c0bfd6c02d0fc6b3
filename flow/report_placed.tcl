# Timing and size of the placed design at the slow corner
source flow/settings.tcl
source flow/load.tcl
load_stage 3_3_place

estimate_parasitics -placement
file mkdir $reports

# Worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/placed_paths.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $reports/placed_ends.txt

# Summary
set cells 0
set taps 0
set macros 0
set registers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
    if {[string match SDF* [$master getName]]} { incr registers }
  }
}
set summary [open $reports/placed_summary.txt w]
puts $summary "worst slack [format %.1f [worst_slack -max]] ps"
puts $summary "total negative slack [format %.1f [total_negative_slack -max]] ps"
puts $summary "failing endpoints [sta::endpoint_violation_count max]"
puts $summary "standard cells $cells, of them scan flip-flops $registers; taps $taps; SRAMs $macros"
close $summary
report_design_area >> $reports/placed_summary.txt
