# Synthesis of a metal-only change's cone to the spare cells alone, with gatesyn
# Words: output netlist, cone Verilog, speed grade, then the spare cells allowed

lassign $argv out_file cone_file grade
set spare_cells [lrange $argv 3 end]

switch -- $grade {
  1062 { set vt_flavors {LVT RVT} }
  1200 { set vt_flavors {LVT RVT SLVT} }
  default { error "unknown speed grade '$grade', not 1062 or 1200" }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vt_flavors {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Only the spare cells
set_dont_use *
unset_dont_use $spare_cells
set_port_buffer -none
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

read_rtl -top cone $cone_file
set_thread_count 1
synthesize -goal area
write_netlist $out_file
