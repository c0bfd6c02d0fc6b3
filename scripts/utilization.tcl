# Standard-cell and SRAM area against the core, at the floorplan and the final layout
source flow/settings.tcl

set target 53.0
set tolerance 0.5

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef

proc um2 {width height} { expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]} }

# Areas of one layout by cell class
proc layout_areas {def} {
  read_def $def
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set areas [dict create die [um2 [$die dx] [$die dy]] core [um2 [$core dx] [$core dy]] \
    die_width [ord::dbu_to_microns [$die dx]] die_height [ord::dbu_to_microns [$die dy]] \
    logic 0.0 tap 0.0 fill 0.0 sram 0.0 logic_count 0 sram_count 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 [$master getWidth] [$master getHeight]]
    switch -glob -- [$master getType] {
      BLOCK*      { set group sram }
      CORE_WELLTAP { set group tap }
      CORE_SPACER { set group fill }
      CORE*       { set group logic }
      default     { error "[$inst getName] is a [$master getName] of class [$master getType]" }
    }
    if {$group eq "sram" && [$master getName] ne $::sram_master} {
      error "[$inst getName] is a [$master getName], not a $::sram_master"
    }
    dict set areas $group [expr {[dict get $areas $group] + $area}]
    if {$group in {logic sram}} { dict incr areas ${group}_count }
  }
  odb::dbChip_destroy [[ord::get_db] getChip]
  return $areas
}

set floorplan [layout_areas $::env(UTILIZATION_FLOORPLAN_DEF)]
set final [layout_areas $::env(UTILIZATION_FINAL_DEF)]

# Report
file mkdir $reports
set report [open $reports/utilization.txt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
proc row {label key {format %.1f}} {
  global floorplan final
  say [format "%-34s %14s %14s" $label [format $format [dict get $floorplan $key]] [format $format [dict get $final $key]]]
}
say [format "%-34s %14s %14s" "" floorplan final]
row "die area (um2)" die
row "core area (um2)" core
row "standard cells" logic_count %d
row "standard-cell area (um2)" logic
row "tap cell area (um2)" tap
row "filler and decap area (um2)" fill
row "SRAMs" sram_count %d
row "SRAM area (um2)" sram
foreach stage {floorplan final} {
  set areas [set $stage]
  dict set $stage utilization [expr {100.0 * ([dict get $areas logic] + [dict get $areas tap] + [dict get $areas sram]) / [dict get $areas core]}]
}
row "utilization, fillers aside (%)" utilization %.2f

# Starting utilization
# The floorplan holds the synthesized netlist alone, before taps and repair.
say [format "die %.3f x %.3f um, synthesized netlist %d standard cells of %.1f um2 and %d SRAMs of %.1f um2" \
  [dict get $floorplan die_width] [dict get $floorplan die_height] [dict get $floorplan logic_count] \
  [dict get $floorplan logic] [dict get $floorplan sram_count] [dict get $floorplan sram]]
set start [dict get $floorplan utilization]
set srams [dict get $floorplan sram_count]
set failed [expr {$srams != 8 || abs($start - $target) > $tolerance}]
say [format "UTILIZATION %s: %.2f%% at the floorplan with %d SRAMs, target %.1f%% within %.1f with 8" \
  [expr {$failed ? "FAIL" : "PASS"}] $start $srams $target $tolerance]
close $report
if {$failed} { exit 1 }
