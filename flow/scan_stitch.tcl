# Scan chains, stitched by location
source flow/settings.tcl
source flow/load.tcl
load_stage 3_1_clone

set block [ord::get_db_block]

# Clock root of a register: walk back from its clock pin through clock gates
# and buffers to the clock port.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$cell findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flip-flops by clock domain
set domain_of {}
dict set domain_of clk_pix {}
dict set domain_of clk_ring {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domain_of $root]} { error "[$inst getName] is clocked from '$root', not from a clock port" }
  dict lappend domain_of $root $inst
}

# Synchronizers stay together as one link, first stage ahead of the second,
# so that the first stage feeds only the second and no chain ends on it. The
# wrappers name their stages stage1 and stage2.
proc chain_links {insts} {
  set by_name {}
  foreach inst $insts { dict set by_name [$inst getName] $inst }
  set links {}
  dict for {name inst} $by_name {
    if {[regexp {^(.*)\.stage2(\$.*)?$} $name]} continue
    if {[regexp {^(.*)\.stage1(\$.*)?$} $name -> prefix suffix]} {
      set second_name "$prefix.stage2$suffix"
      if {![dict exists $by_name $second_name]} { error "$name has no second stage in its domain" }
      lappend links [list [location $inst] [list $inst [dict get $by_name $second_name]]]
    } else {
      lappend links [list [location $inst] [list $inst]]
    }
  }
  return $links
}

# Order of a chain: up the west half of its area in rows of bins and down the
# east half, so both ends are near the south edge where the scan ports are.
set bin_height [ord::microns_to_dbu 5.4]
proc chain_order {links} {
  global bin_height
  if {![llength $links]} { return {} }
  set xs [lsort -integer [lmap link $links { lindex $link 0 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach link $links {
    lassign [lindex $link 0] x y
    set bin [expr {$y / $bin_height}]
    if {$x < $middle} {
      set key [expr {$bin % 2 ? -$x : $x}]
      lappend up [list $bin $key $link]
    } else {
      set key [expr {$bin % 2 ? $x : -$x}]
      lappend down [list [expr {-$bin}] $key $link]
    }
  }
  set ordered {}
  foreach part [list $up $down] {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $part]] {
      lappend ordered {*}[lindex $entry 2 1]
    }
  }
  return $ordered
}

# Seven chains split clk_pix into stripes of equal flop count from west to
# east; chain 7 takes clk_ring.
set pixel_links [lsort -integer -index {0 0} [chain_links [dict get $domain_of clk_pix]]]
set pixel_count [llength [dict get $domain_of clk_pix]]
set chains {}
set stripe {}
set filled 0
foreach link $pixel_links {
  lappend stripe $link
  incr filled [llength [lindex $link 1]]
  if {$filled >= ([llength $chains] + 1) * $pixel_count / 7.0 && [llength $chains] < 6} {
    lappend chains [chain_order $stripe]
    set stripe {}
  }
}
lappend chains [chain_order $stripe]
lappend chains [chain_order [chain_links [dict get $domain_of clk_ring]]]

# Tie cells, buffers and inverters left driving nothing once scan_out is
# taken off its constant
proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs { remove_unread $input }
}

# Stitching
# Each flip-flop's SI takes the QN of the one before, so the chains invert.
# scan_out loses the constant that the RTL drives until now.
file mkdir $reports
set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  remove_unread $old
  $scan_out connect $net

  puts $report "chain $chain: [llength $flops] flip-flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $report

write_db $results/3_2_stitch.odb
write_def $results/3_2_stitch.def
