# Picture of the ECO's area, new cells highlighted
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)
source flow/picture_area.tcl

# Area around the new cells
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} { lappend boxes [$inst getBBox] }
}
if {![llength $boxes]} { error "no new cells in $::env(PICTURE_DEF)" }
set area [picture_area $boxes 4.0]

# Display
# The new cells are the first highlight group and the nets they drive the
# second.
picture_display
select -type Inst -name eco_* -highlight 0
select -type Net -name eco_net_* -highlight 1

set width [expr {[lindex $area 2] - [lindex $area 0]}]
save_image -area $area -resolution [expr {$width / 1000.0}] $::env(PICTURE_PNG)
puts [format "ECO area: %.2f %.2f %.2f %.2f um, %d new cells" {*}$area [llength $boxes]]
exit
