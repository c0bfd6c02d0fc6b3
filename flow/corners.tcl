# Slow and fast corners for the stages from the clock tree on
set fast_libs {}
foreach vt $vt_flavors {
  lappend fast_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

# The SRAM has one typical view, which serves both corners under its own derate.
lappend fast_libs $platform_dir/lib/NLDM/fakeram7_2048x39.lib

# Both corners, or only the one named, as sign-off times them
# Clock wires are estimated on M5, where the router puts them, rather than
# with the platform's default clock wire, which has nearly three times the
# resistance.
proc load_stage_corners {stage {corners {slow fast}}} {
  global slow_libs fast_libs results func_sdc platform_dir thread_count dont_use_cells
  set_thread_count $thread_count
  define_corners {*}$corners
  foreach corner $corners {
    switch -- $corner {
      slow    { set libs $slow_libs }
      fast    { set libs $fast_libs }
      default { error "unknown corner '$corner', not slow or fast" }
    }
    foreach lib $libs { read_liberty -corner $corner $lib }
  }
  read_db $results/$stage.odb
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
}

# Extracted wires where the design is routed, placement estimates elsewhere
# The extraction goes through a SPEF, which every timer reads, because some
# keep an extraction apart from timing until it is read back.
proc stage_parasitics {spef} {
  global platform_dir
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $spef
      read_spef $spef
      return extracted
    }
  }
  estimate_parasitics -placement
  return estimated
}
