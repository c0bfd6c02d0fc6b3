# Scan flip-flops
source flow/settings.tcl
source flow/load.tcl
load_stage 2_5_grid

# Every flip-flop becomes the scan flip-flop of the same drive and threshold
# (DFFHQN to SDFH, DFFLQN to SDFL). SI stays open until the chains are
# stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
      error "$name is a $master, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no scan twin for $master" }

  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm QN] connect $output_net
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan swap: $swapped flip-flops"

write_db $results/2_6_scan.odb
write_def $results/2_6_scan.def
