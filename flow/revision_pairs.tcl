# REVISION tie pairs of a new base layer, after placement
source flow/settings.tcl
source flow/load.tcl
source flow/spare_common.tcl
source flow/free_place.tcl
open_spare_stage 3_3_place 3_4_pairs

# REVISION pairs
# Synthesis keeps only the tie cell that each bit reads. The other kind goes
# beside it on a net of its own with no load, so that a metal-only change can
# move the bit, and both stand fixed from here on.
set pairs {}
foreach inst [$block getInsts] {
  if {![regexp {^(u_ring_node\.g_revision\\\[[0-9]\\\]\.u_bit\.u_)(high|low)$} [$inst getName] -> stem kind]} continue
  set other [dict get {high low low high} $kind]
  set master [$db findMaster [dict get {high TIEHIx1 low TIELOx1} $other]_ASAP7_75t_R]
  set partner [odb::dbInst_create $block $master $stem$other]
  set net_name "revision_[string map {\\ {} [ _ ] _ . _} $stem$other]"
  [$partner findITerm [dict get {high H low L} $other]] connect [odb::dbNet_create $block $net_name]
  lappend pairs [list $inst $partner]
}
if {[llength $pairs] != 8} { error "found [llength $pairs] REVISION tie cells, not 8" }
foreach pair $pairs {
  lassign $pair cell partner
  set width [expr {[[$cell getMaster] getWidth] + [[$partner getMaster] getWidth]}]
  lassign [$cell getLocation] x y
  lassign [free_place $x $y $width $pair] x y orient
  foreach inst $pair {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
  }
  note "REVISION pair [$cell getName]: ([format %.3f [ord::dbu_to_microns [lindex [$cell getLocation] 0]]], [format %.3f [ord::dbu_to_microns [lindex [$cell getLocation] 1]]])"
}

check_placement -verbose
close $summary

write_db $results/3_4_pairs.odb
write_def $results/3_4_pairs.def
