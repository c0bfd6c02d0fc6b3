# Setup at the slow corner and hold at the fast one, of a saved stage
source flow/settings.tcl
source flow/corners.tcl
set stage $::env(TIMING_STAGE)
set ::clock_tree_built 1
load_stage_corners $stage
set wires [stage_parasitics $results/$stage.spef]

file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_paths.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 > $reports/${stage}_electrical.txt

set summary [open $reports/${stage}_timing.txt w]
foreach line [list \
  "$stage, $wires wires" \
  [format "setup at slow: WNS %.1f ps, TNS %.1f ps" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]] \
  [format "hold at fast: WNS %.1f ps, TNS %.1f ps" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]] \
  [format "hold at slow: WNS %.1f ps" [worst_slack -min -corner slow]] \
  [format "setup at fast: WNS %.1f ps" [worst_slack -max -corner fast]]] {
  puts $line
  puts $summary $line
}
close $summary
