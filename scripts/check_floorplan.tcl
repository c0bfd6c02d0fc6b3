# Floorplan and scan targets on a placed design (run by openroad)
source flow/settings.tcl
set failures 0

proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

proc um {dbu} { ord::dbu_to_microns $dbu }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }

# The tall outline turns the wide one on its side and keeps its die area as
# a bound. Its channels must hold the 184 signal pins of each facing pair on
# M3 and M5, which takes 7.5 um, and its middle gap must hold tapped rows.
set tall [expr {$outline eq "tall"}]
set die_area_max 57600.0
set tall_channel_min 7.5
set tall_gap_min 14.0
set tall_edge_tolerance 0.05

# Outline and starting utilization, from the first floorplan
read_def $::env(CHECK_FLOORPLAN_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {$tall} {
  verdict [expr {abs($height / $width - 1.3) < 0.005}] \
    "outline is [format %.3f $width] x [format %.3f $height] um, height to width [format %.3f [expr {$height / $width}]] (1.3)"
  verdict [expr {$width * $height <= $die_area_max}] \
    "die area [format %.1f [expr {$width * $height}]] um2 (at most [format %.0f $die_area_max])"
} else {
  verdict [expr {abs($width / $height - 1.3) < 0.005}] \
    "outline is [format %.3f $width] x [format %.3f $height] um, ratio [format %.3f [expr {$width / $height}]] (1.3)"
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
verdict [expr {abs($utilization - 53.0) <= 0.5}] "starting utilization [format %.2f $utilization]% (53%)"
odb::dbChip_destroy [[ord::get_db] getChip]

# Everything else, from the placed design
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set core [$block getCoreArea]

# SRAMs: four facing pairs flush with the north edge, raw bank west and
# chroma bank east, each pair MY then R0 across a channel of 14 um or more.
# In the tall outline the channels are narrower, the four SRAMs of each bank
# stand in index order, the pairs abut, and the banks stand either side of
# a middle gap.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend macros [list [[$inst getBBox] xMin] $inst] }
}
set macros [lmap entry [lsort -integer -index 0 $macros] { lindex $entry 1 }]
verdict [expr {[llength $macros] == 8}] "[llength $macros] SRAMs (8)"
set band_top [$core yMax]
set previous_right ""
set channels {}
foreach inst $macros index {0 1 2 3 4 5 6 7} {
  set name [$inst getName]
  set box [$inst getBBox]
  set band_top [expr {min($band_top, [$box yMin])}]
  set bank [expr {$index < 4 ? "raw_buffer" : "chroma_buffer"}]
  set orient [expr {$index % 2 ? "R0" : "MY"}]
  if {$tall} {
    set slot "u_$bank.u_row_buffer.g_sram\[[expr {$index % 4}]\]"
    verdict [expr {[string first $slot [string map {\\ {}} $name]] >= 0}] "$name stands at position $index ($slot)"
  } else {
    verdict [string match *${bank}* $name] "$name belongs to the bank at position $index ($bank)"
  }
  verdict [expr {[$inst getOrient] eq $orient}] "$name is [$inst getOrient] ($orient)"
  verdict [expr {[$core yMax] - [$box yMax] < [ord::microns_to_dbu 0.048]}] \
    "$name is [format %.3f [um [expr {[$core yMax] - [$box yMax]}]]] um below the core's north edge (under one M4 pitch)"
  if {$tall && $index > 0} {
    set first_bottom [[[lindex $macros 0] getBBox] yMin]
    verdict [expr {[$box yMin] == $first_bottom}] \
      "$name starts at y = [format %.3f [um [$box yMin]]] um, in one row with the first SRAM at [format %.3f [um $first_bottom]] um"
  }
  if {$previous_right ne ""} {
    set gap [um [expr {[$box xMin] - $previous_right}]]
    if {$index % 2} {
      if {$tall} {
        verdict [expr {$gap >= $tall_channel_min}] \
          "channel of [format %.2f $gap] um before $name ([format %.1f $tall_channel_min] um or more)"
      } else {
        verdict [expr {$gap >= 14.0}] "channel of [format %.2f $gap] um before $name (14 um or more)"
      }
      lappend channels [list $previous_right [$box yMin] [$box xMin] [$box yMax]]
    } elseif {$tall && $index == 4} {
      verdict [expr {$gap >= $tall_gap_min}] "middle gap of [format %.2f $gap] um before $name ([format %.1f $tall_gap_min] um or more)"
    } elseif {$tall} {
      verdict [expr {$gap == 0.0}] "gap of [format %.2f $gap] um before $name (none, the pairs abut)"
    } else {
      verdict [expr {$gap == 0.0 || $gap >= 14.0}] "gap of [format %.2f $gap] um before $name (none, or 14 um or more)"
    }
  }
  set previous_right [$box xMax]
}
if {$tall} {
  # The outer SRAMs stand within a few nanometres of the core's edges.
  set west_gap [um [expr {[[[lindex $macros 0] getBBox] xMin] - [$core xMin]}]]
  set east_gap [um [expr {[$core xMax] - [[[lindex $macros end] getBBox] xMax]}]]
  verdict [expr {$west_gap >= 0.0 && $west_gap <= $tall_edge_tolerance && $east_gap >= 0.0 && $east_gap <= $tall_edge_tolerance}] \
    "the outer SRAMs are [format %.3f $west_gap] and [format %.3f $east_gap] um inside the core's west and east edges (at most $tall_edge_tolerance um)"
} else {
  verdict [expr {[[[lindex $macros 0] getBBox] xMin] == [$core xMin] && [[[lindex $macros end] getBBox] xMax] == [$core xMax]}] \
    "the outer SRAMs are flush with the core's west and east edges"
}

# Keep-outs: a placement blockage closes each channel, which holds no logic
# but taps, the tie cells of the SRAMs' unused inputs and the buffers and
# inverters that repair may put there. A new base layer's spare clusters
# (CHECK_SPARES, a name pattern) may stand in a channel by plan, and are
# counted apart.
set spare_pattern ""
if {[info exists ::env(CHECK_SPARES)]} { set spare_pattern $::env(CHECK_SPARES) }
proc is_spare {inst} {
  expr {$::spare_pattern ne "" && [string match $::spare_pattern [$inst getName]]}
}
foreach channel $channels {
  lassign $channel x_min y_min x_max y_max
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x_min && [$box xMax] >= $x_max && [$box yMin] <= $y_min && [$box yMax] >= $y_max} {
      set covered 1
    }
  }
  verdict $covered "placement blockage over the channel at x = [format %.2f [um $x_min]] um"
  set intruders 0
  set spares 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[regexp {^(TAPCELL|TIE|BUF|INV)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      if {[is_spare $inst]} { incr spares } else { incr intruders }
    }
  }
  verdict [expr {$intruders == 0}] "$intruders logic cells in the channel at x = [format %.2f [um $x_min]] um[expr {$spares ? ", $spares spares beside them by plan" : ""}]"
}

# Pins: pixel in west and pixel out east, both in the logic band; ring,
# resets, scan and the ring clock on the west half of the south edge; the
# pixel clock at the southwest corner; nothing on the north edge. The tall
# outline keeps release 1.3's south pins at their distance from the corner,
# which reaches past the west half of its narrower die.
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} { return "" }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {$box eq ""} { lappend misplaced "$name (no pin)"; continue }
  lassign $box x_min y_min x_max y_max layer
  set west [expr {$x_min <= 0}]
  set east [expr {$x_max >= $die_width}]
  set south [expr {$y_min <= 0}]
  set north [expr {$y_max >= $die_height}]
  set in_band [expr {$y_max <= $band_top}]
  set west_half [expr {$x_max <= $die_width / 2}]
  switch -glob -- $name {
    s_axis_* { set ok [expr {$west && $in_band}] }
    m_axis_* { set ok [expr {$east && $in_band}] }
    clk_pix  { set ok [expr {($south && $x_max <= [ord::microns_to_dbu 5.0]) || ($west && $y_max <= [ord::microns_to_dbu 5.0])}] }
    default  { set ok [expr {$south && ($west_half || $tall)}] }
  }
  if {$north || !$ok} { lappend misplaced $name }
  if {[scan $layer M%d level] != 1 || $level > 7} { lappend misplaced "$name ($layer)" }
}
verdict [expr {![llength $misplaced]}] "every signal pin on its edge and layer[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

# Routing layers: signals and clocks on M1 to M7, the supply straps on M8 and
# M9, and the supply pins on M9
proc layer_range_ok {range} {
  lassign [split $range -] low high
  expr {[scan $low M%d bottom] == 1 && [scan $high M%d top] == 1 && $bottom >= 1 && $top <= 7 && $bottom <= $top}
}
verdict [layer_range_ok $signal_layers] "signal layers $signal_layers within M1-M7"
verdict [layer_range_ok $clock_layers] "clock layers $clock_layers within M1-M7"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
    }
  }
  verdict [expr {[dict exists $layers M8] && [dict exists $layers M9]}] "$supply has straps on M8 and M9"
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
    }
  }
  verdict [expr {[dict keys $pin_layers] eq {M9}}] "$supply pins on [dict keys $pin_layers] (M9)"
}

# Scan chains
# Follow each chain from scan_in[i] through SI and QN, past any buffers and
# inverters, to scan_out[i].
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[loads_through_buffers [$out getNet]] }
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] { lappend found [list port $bterm] }
  return $found
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Spare flip-flops stay out of the chains: a chain that reaches one fails as
# reaching a cell that is no chained scan flip-flop.
set scan_flops {}
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && [is_spare $inst]} {
    incr spare_flops
  } elseif {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] 0
  }
  if {[regexp {^(DFF|DHL|DLL)} $master]} { incr plain_flops }
}
verdict [expr {$plain_flops == 0}] "$plain_flops flip-flops or latches without scan"

for {set chain 0} {$chain < 8} {incr chain} {
  set domain [expr {$chain == 7 ? "clk_ring" : "clk_pix"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set problems {}
  set last ""
  while {1} {
    set loads [loads_through_buffers $net]
    set next {}
    set reached_out 0
    foreach load $loads {
      lassign $load kind term
      if {$kind eq "port"} {
        if {[$term getName] eq "scan_out\[$chain\]"} { set reached_out 1 }
      } elseif {[[$term getMTerm] getName] eq "SI"} {
        lappend next [$term getInst]
      }
    }
    if {$reached_out && ![llength $next]} break
    if {[llength $next] != 1} {
      lappend problems "[llength $next] scan inputs after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set flop [lindex $next 0]
    set name [$flop getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      lappend problems "$name is no scan flip-flop or is in a chain already"
      break
    }
    dict set scan_flops $name 1
    if {[clock_root [$flop findITerm CLK]] ne $domain} { lappend problems "$name is not on $domain" }
    if {$last ne "" && [regexp {^(.*)\.stage1(\$.*)?$} [$last getName] -> prefix suffix] && $name ne "$prefix.stage2$suffix"} {
      lappend problems "[$last getName] is followed by $name, not by its second stage"
    }
    set last $flop
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$last ne "" && [regexp {\.stage1(\$.*)?$} [$last getName]]} {
    lappend problems "ends on the synchronizer stage [$last getName]"
  }
  verdict [expr {![llength $problems] && $length > 0}] \
    "chain $chain: $length flip-flops on $domain from scan_in\[$chain\] to scan_out\[$chain\][expr {[llength $problems] ? ": [lrange $problems 0 4]" : ""}]"
}
set unchained [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
verdict [expr {$unchained == 0}] "$unchained scan flip-flops in no chain"
if {$spare_pattern ne ""} { puts "note $spare_flops spare flip-flops ($spare_pattern) are in no chain by plan" }

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failed"
if {$failures} { exit 1 }
