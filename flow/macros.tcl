# SRAM placement
source flow/settings.tcl
source flow/load.tcl
load_stage 2_1_floorplan

# The raw bank takes the west half and the chroma bank the east half. Each bank
# holds two facing pairs, MY on the left and R0 on the right, so that both pin
# edges face the channel between them. The outer macros of each bank are flush
# with the core edge and all eight with the north edge.
set block [ord::get_db_block]
set raw_macros {}
set chroma_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  switch -regexp -- [$inst getName] {
    raw_buffer    { lappend raw_macros [$inst getName] }
    chroma_buffer { lappend chroma_macros [$inst getName] }
    default       { error "SRAM [$inst getName] belongs to neither row buffer" }
  }
}
if {[llength $raw_macros] != 4 || [llength $chroma_macros] != 4} {
  error "expected four SRAMs in each row buffer, found [llength $raw_macros] and [llength $chroma_macros]"
}

# The core height is a whole number of rows, so the SRAMs start on the M4
# pitch just below the top, which puts their pins on tracks.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set macro_y [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]
set bank_width [expr {4 * $sram_width + 2 * $channel_width}]
set middle_gap [expr {$core_right - $core_left - 2 * $bank_width}]
if {$middle_gap < $middle_gap_min - 0.005} {
  error "the gap between the banks is [format %.2f $middle_gap] um, under the plan's [format %.2f $middle_gap_min] um"
}

# Banks with no gap between them abut, since a sliver between their backs
# would break the macros' own spacing on M1 to M4.
set chroma_x [expr {$core_right - $bank_width}]
if {$middle_gap < 1.0} { set chroma_x [expr {$core_left + $bank_width}] }
set banks [list $core_left [lsort -dictionary $raw_macros] $chroma_x [lsort -dictionary $chroma_macros]]
foreach {bank_x names} $banks {
  set x $bank_x
  foreach {left right} $names {
    place_macro -macro_name $left -location [list $x $macro_y] -orientation MY -exact
    set x [expr {$x + $sram_width + $channel_width}]
    place_macro -macro_name $right -location [list $x $macro_y] -orientation R0 -exact
    set x [expr {$x + $sram_width}]
  }
}

# Channels
# A soft blockage keeps placement out of each channel but lets repair in, so
# the channel keeps its tracks for the SRAM pins and its rows for the hold
# buffers of the SRAM inputs. A channel too narrow for tapped rows loses its
# rows when the taps go in, and then holds no cells at all.
foreach {bank_x names} $banks {
  foreach pair {0 1} {
    set left [expr {$bank_x + $pair * (2 * $sram_width + $channel_width) + $sram_width}]
    set blockage [odb::dbBlockage_create $block \
      [ord::microns_to_dbu $left] [ord::microns_to_dbu $macro_y] \
      [ord::microns_to_dbu [expr {$left + $channel_width}]] [ord::microns_to_dbu [expr {$macro_y + $sram_height}]]]
    $blockage setSoft
  }
}

write_db $results/2_2_macros.odb
write_def $results/2_2_macros.def
