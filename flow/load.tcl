# Libraries, a saved stage and its timing
proc load_stage {stage} {
  global slow_libs results func_sdc platform_dir thread_count dont_use_cells
  set_thread_count $thread_count
  foreach lib $slow_libs { read_liberty $lib }
  read_db $results/$stage.odb
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}
