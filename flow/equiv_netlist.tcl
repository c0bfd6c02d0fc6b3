# Netlist of one stage for the equivalence check, without its scan outputs
source flow/settings.tcl
read_db $results/$::env(EQUIV_STAGE).odb
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

# Before stitching, SI is open on every scan flip-flop and the check refuses
# an open input. Those pins take scan_in[0], a free input, so that a scan
# path that still mattered with scan_en low would show as a difference.
set scan_in [$block findBTerm "scan_in\[0\]"]
set scan_net [$scan_in getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block "scan_in\[0\]"]
  $scan_in connect $scan_net
}
foreach inst [$block getInsts] {
  set scan_pin [$inst findITerm SI]
  if {$scan_pin ne "NULL" && [$scan_pin getNet] eq "NULL"} { $scan_pin connect $scan_net }
}

write_verilog -remove_cells [list $tap_master] $::env(EQUIV_NETLIST)
