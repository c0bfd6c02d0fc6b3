# A hold buffer in front of the blend clock gate's enable, an endpoint in no class
set block [ord::get_db_block]
set gate [$block findInst u_blend_gate.u_cell]
set enable [$gate findITerm ENA]
set input [$enable getNet]
set output [odb::dbNet_create $block hold_stray_net]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold999999]
set location [$gate getLocation]
$buffer setLocation [lindex $location 0] [lindex $location 1]
$buffer setPlacementStatus PLACED
$enable disconnect
$enable connect $output
[$buffer findITerm A] connect $input
[$buffer findITerm Y] connect $output
