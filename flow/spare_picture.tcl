# Picture of a layout with the spare clusters marked
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set spares [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] spare_c*]]
if {!$spares} { error "no spare cells in $::env(PICTURE_DEF)" }

# Display
# The GUI gives the display controls, so the script ends with exit. Wiring
# and fill are hidden, the spares are the first highlight group, the
# REVISION tie pairs the second, and with PICTURE_USED the spares that a
# metal-only change took the third.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name spare_c* -highlight 0
select -type Inst -name u_ring_node.g_revision* -highlight 1
if {[info exists ::env(PICTURE_USED)]} {
  set used_file [open $::env(PICTURE_USED)]
  foreach name [split [string trim [read $used_file]] "\n"] { select -type Inst -name $name -highlight 2 }
  close $used_file
}

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution 0.25 $::env(PICTURE_PNG)
puts "spare cells marked: $spares"
exit
