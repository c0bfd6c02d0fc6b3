# Free room in the rows
# The search walks out from the wanted place over the rows within 15 um, and
# takes the nearest gap on the site grid that no cell other than the ones
# being moved covers. SRAMs count with their halo.
proc free_place {x y width skip} {
  global block site_width row_height sram_master macro_halo
  set reach [ord::microns_to_dbu 15.0]
  set halo [ord::microns_to_dbu $macro_halo]
  set blocked {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] getName] eq $sram_master ? $halo : 0}]
    if {[$box xMax] + $margin < $x - $reach || [$box xMin] - $margin > $x + $reach + $width} continue
    if {[$box yMax] + $margin < $y - $reach || [$box yMin] - $margin > $y + $reach + $row_height} continue
    if {![$inst isPlaced] || [lsearch -exact $skip $inst] >= 0} continue
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $y) > $reach} continue
    set origin [$row_box xMin]
    set intervals {}
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$y0 < $row_y + $row_height && $y1 > $row_y} { lappend intervals [list $x0 $x1] }
    }
    lappend intervals [list [$row_box xMax] [expr {[$row_box xMax] + 1}]]
    set free_from $origin
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval x0 x1
      set gap_left [expr {$origin + (($free_from - $origin + $site_width - 1) / $site_width) * $site_width}]
      set gap_right [expr {$x0 - $width}]
      if {$gap_right >= $gap_left} {
        set left [expr {max($gap_left, min($gap_right, $x))}]
        set left [expr {$origin + (($left - $origin) / $site_width) * $site_width}]
        if {$left < $gap_left} { incr left $site_width }
        if {$left <= $gap_right} {
          set cost [expr {abs($left - $x) + abs($row_y - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $left $row_y [$row getOrient]] }
        }
      }
      set free_from [expr {max($free_from, $x1)}]
    }
  }
  if {$best eq ""} { error "no free room of [ord::dbu_to_microns $width] um near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])" }
  lrange $best 1 end
}
