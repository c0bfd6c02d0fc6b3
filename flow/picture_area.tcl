# Area and display of a zoomed layout picture

# The boxes' bounding box grown by a margin, in um
proc picture_area {boxes margin_um} {
  set margin [ord::microns_to_dbu $margin_um]
  set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]
  return [lmap value [list $x0 $y0 $x1 $y1] { ord::dbu_to_microns $value }]
}

# Wiring and fill are hidden, and the scale bar shown. The GUI gives the
# display controls, so a picture script ends with exit.
proc picture_display {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
}
