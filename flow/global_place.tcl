# Global placement
source flow/settings.tcl
source flow/load.tcl
load_stage $floorplan_stage

global_placement -timing_driven -density $place_density

# Logic region
# The placer takes the channels' soft blockages for a hint and still pulls
# some address registers up to the SRAMs' address pins. The cells are
# therefore legalized inside the band below the SRAMs and the gaps between
# facing pairs, where the macro on the left is an R0 and shows its pinless
# side. The region goes again afterwards, so the buffers of later repairs are
# free to stand where they serve.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [list [[$inst getBBox] xMin] $inst] }
}
set macros [lmap entry [lsort -integer -index 0 $macros] { lindex $entry 1 }]
set band_top [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]

set region [odb::dbRegion_create $block logic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $band_top
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  set gap_left [[$left getBBox] xMax]
  set gap_right [[$right getBBox] xMin]
  if {[$left getOrient] eq "R0" && $gap_right > $gap_left} {
    odb::dbBox_create $region $gap_left $band_top $gap_right [$core yMax]
  }
}
set group [odb::dbGroup_create $region logic]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  $group addInst $inst
}

detailed_placement

odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Every placed cell must reach the grid through its rails
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_1_global.odb
write_def $results/3_1_global.def
