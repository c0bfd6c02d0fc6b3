# Pin placement
source flow/settings.tcl
source flow/load.tcl
load_stage 2_2_macros

# The logic band is the strip below the SRAMs
set block [ord::get_db_block]
set band_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set band_top [expr {min($band_top, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
set half_width [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2}]

# Drop-in pins
# The 1.2 GHz grade takes every pin of the 1.0625 GHz grade's layout exactly,
# shape, layer and status, so that a die can take either grade without a
# change to its floorplan. The tall outline takes release 1.3's pins too,
# each on its own edge: south and west pins keep their places from the
# southwest corner, and east pins move with the east edge and keep their
# height, so every edge keeps its order.
if {[info exists pin_order_reference]} { set pin_reference $pin_order_reference }
if {$pin_reference ne ""} {
  set reference [open $pin_reference]
  set text [read $reference]
  close $reference
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> reference_units]} { error "$pin_reference has no units" }
  if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pin_text]} { error "$pin_reference has no pins" }
  if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> reference_right reference_top]} { error "$pin_reference has no die area" }
  set die_right [[$block getDieArea] xMax]
  set copied 0
  foreach entry [lrange [split [string map [list "\n    - " "\x01"] "\n$pin_text"] "\x01"] 1 end] {
    if {![regexp {^(\S+) } $entry -> name]
        || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
        || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> status x y]} {
      error "unread pin in $pin_reference: $entry"
    }
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} { error "$pin_reference places $name, which rmsc does not have" }
    set scale [expr {double([$block getDbUnitsPerMicron]) / $reference_units}]
    if {$x + $x2 == $reference_right} { set x [expr {$x + round($die_right / $scale) - $reference_right}] }
    if {$y + $y2 == $reference_top && $y + $y1 > 0} { error "$name sits on the north edge of $pin_reference, which has no pins" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
      [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr copied
  }
  foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} { error "[$bterm getName] has no pin in $pin_reference" }
  }
  puts "pins copied from $pin_reference: $copied"
  write_db $results/2_3_pins.odb
  write_def $results/2_3_pins.def
  exit
}

# The clock enters at the southwest corner, beside the sensor's clock generator
place_pin -pin_name clk_pix -layer $pin_layer_vertical -location [list $clock_pin_offset 0] -force_to_die_boundary

# Pixel in on the west edge and pixel out on the east edge, both in the band
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:2-[expr {$band_top - 2}]
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:2-[expr {$band_top - 2}]

# Ring, resets, scan and the ring clock on the west half of the south edge
set south_ports [get_ports {clk_ring rst_* ring_* scan_*}]
set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$clock_pin_offset + 2}]-$half_width

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -exclude top:*

write_db $results/2_3_pins.odb
write_def $results/2_3_pins.def
