# Layout picture, drawn by OpenROAD from a saved DEF
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Display controls need the GUI, which fails to write images here, so the
# supply wiring and pins are dropped from this session instead, to keep them
# from hiding the cells, SRAMs and signal pins.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  foreach bterm [$net getBTerms] { odb::dbBTerm_destroy $bterm }
}

set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution $::env(PICTURE_PNG)
