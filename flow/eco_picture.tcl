# Picture of the ECO's area, new cells highlighted
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Area around the new cells
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} { lappend boxes [$inst getBBox] }
}
if {![llength $boxes]} { error "no new cells in $::env(PICTURE_DEF)" }
set margin [ord::microns_to_dbu 4.0]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]
set area [lmap value [list $x0 $y0 $x1 $y1] { ord::dbu_to_microns $value }]

# Display
# The picture needs the GUI for its display controls, so the script ends
# with exit. Wiring and fill are hidden, the new cells are the first
# highlight group and the nets they drive the second.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name eco_* -highlight 0
select -type Net -name eco_net_* -highlight 1

set width [expr {[lindex $area 2] - [lindex $area 0]}]
save_image -area $area -resolution [expr {$width / 1000.0}] $::env(PICTURE_PNG)
puts [format "ECO area: %.2f %.2f %.2f %.2f um, %d new cells" {*}$area [llength $boxes]]
exit
