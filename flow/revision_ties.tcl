# REVISION tie pairs in a metal-only change
# Each bit whose tie cell differs from the one that drives it now has every
# load moved to the other cell of its pair, whose net then has none. The
# tie cells and spares carry dont_touch, which the change lifts from the
# cells it uses and then sets again. A fresh layout also keeps the tie nets
# dont_touch, and the wire keeps that on its new net.
set released {}
proc release {inst} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::released $inst
  }
}

proc move_revision_ties {ties} {
  global block touched_nets
  set moved_bits 0
  foreach name $ties {
    set cell [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$cell eq "NULL"} { error "no tie cell $name in the database" }
    regexp {^(.*u_)(high|low)$} $name -> stem kind
    set partner [$block findInst [string map {[ \\[ ] \\]} $stem[dict get {high low low high} $kind]]]
    set pin [dict get {high H low L} $kind]
    set partner_pin [dict get {high L low H} $kind]
    set old_net [[$partner findITerm $partner_pin] getNet]
    if {$old_net eq "NULL" || [llength [$old_net getITerms]] < 2} continue
    release $cell
    release $partner
    set new_net [output_net [$cell findITerm $pin]]
    set kept [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $new_net setDoNotTouch 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm getInst] eq $partner} continue
      $iterm disconnect
      $iterm connect $new_net
    }
    $old_net setDoNotTouch $kept
    $new_net setDoNotTouch $kept
    lappend touched_nets $old_net $new_net
    incr moved_bits
    note "REVISION: [plain_name [$partner getName]] to [plain_name [$cell getName]]"
  }
  note "REVISION bits moved: $moved_bits"
}
