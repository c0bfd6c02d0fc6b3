# Synthesis of rmsc with gatesyn at the slow corner
# Words: output folder, NUM_DIRECTIONS (empty for the RTL's default), threads,
# then the RTL files in order

lassign $argv out_dir num_directions threads
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# Speed grade
# The 1.2 GHz grade (FLOW_GRADE=1200) is built for 833 ps, which the
# constraints read from PIXEL_PERIOD, and may take SLVT cells.
set grade 1062
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} { set grade $::env(FLOW_GRADE) }
switch -- $grade {
  1062 { set vt_flavors {LVT RVT} }
  1200 {
    set vt_flavors {LVT RVT SLVT}
    set ::env(PIXEL_PERIOD) 833
  }
  default { error "unknown speed grade '$grade', not 1062 or 1200" }
}

# Libraries, slow corner; the SRAM goes last because the first file sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vt_flavors {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_2048x39.lib

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_2048x39.lef

# Flip-flops without a scan twin (DFFHQx4 has Q, the others a reset or are
# latches), the scan flip-flops, which come in later by swap, and the sub-unit
# drive strengths that crowd ASAP7's M1 pin access. Clock gates come only from
# the RTL, since synthesis infers none.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# SLVT serves the logic alone: flip-flops stay LVT or RVT, because their
# clock-to-output at FF sets the hold margin of every path they launch.
if {"SLVT" in $vt_flavors} {
  set_dont_use {DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
}

# Registers stay as written, never inverted, so the scan swap and the
# equivalence check can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options {}
if {$num_directions ne ""} {
  lappend rtl_options -parameter NUM_DIRECTIONS=$num_directions
}
read_rtl -top rmsc {*}$rtl_options {*}$rtl_files
set_thread_count $threads
read_sdc -read_dir /opt/signoff constraints/rmsc_func.sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/rmsc.v
