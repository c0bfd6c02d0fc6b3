# Spare clusters of a new base layer, ahead of global placement
source flow/settings.tcl
source flow/load.tcl
source flow/spare_common.tcl
source flow/free_place.tcl
open_spare_stage 2_6_scan 2_7_spare

# Flavours as in release 1.3 of the grade: SLVT gates where the grade takes
# SLVT, LVT gates at 1.0625 GHz
set spare_gate_vt [expr {"SLVT" in $vt_flavors ? "SL" : "L"}]
set spare_flop_vt L

# REVISION ties
# Synthesis ties two pins of one gate to the same bit in places, and repair
# would then give one of them a tie cell of its own, which a metal-only
# change of that bit would miss. The eight ties and their nets are kept as
# synthesis left them.
set revision_ties 0
foreach inst [$block getInsts] {
  if {![regexp {^u_ring_node\.g_revision\\\[[0-9]\\\]\.u_bit\.u_(high|low)$} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
  }
  $inst setDoNotTouch 1
  incr revision_ties
}
if {$revision_ties != 8} { error "found $revision_ties REVISION tie cells, not 8" }

# Spare plan and sites
set plan [read_spare_plan $spare_gate_vt $spare_flop_vt R]

set sites {}
set site_file [open $spare_sites]
while {[gets $site_file line] >= 0} {
  if {[string match #* $line] || [string match cluster,* $line] || $line eq ""} continue
  lassign [split $line ,] cluster x y region
  lappend sites [list $cluster [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $region]
}
close $site_file
note "spare clusters: [llength $sites] from $spare_sites"

# Spare clusters
# Each cell of a cluster takes the nearest free room to its site, in the
# plan's order, so a cluster grows outwards from the site. Inputs go to the
# cluster's own tie cells and outputs stay open. Spares are fixed and
# dont_touch, so that no later step moves, sizes or removes them.
set spares {}
foreach site $sites {
  lassign $site cluster x y region
  set cluster_cells {}
  foreach entry $plan {
    lassign $entry kind master count tie
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
      lassign [free_place [expr {$x - [$master getWidth] / 2}] [expr {$y - $row_height / 2}] [$master getWidth] {}] left bottom orient
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      lappend cluster_cells [list $inst $kind $tie]
      lappend spares [list $inst $kind $cluster]
    }
  }
  set tie_nets [tie_cluster $cluster $cluster_cells]
  foreach entry $cluster_cells { [lindex $entry 0] setDoNotTouch 1 }
  foreach net [dict values $tie_nets] { $net setDoNotTouch 1 }
}
note "spare cells: [llength $spares]"

# Spare list
write_spare_list $spares $spare_reports/spare_list.csv
close $summary

write_db $results/2_7_spare.odb
write_def $results/2_7_spare.def
