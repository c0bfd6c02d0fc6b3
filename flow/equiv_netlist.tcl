# Netlist for the equivalence check: the stitched design without its scan outputs
source flow/settings.tcl
read_db $results/3_2_stitch.odb

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells [list $tap_master] $::env(EQUIV_NETLIST)
