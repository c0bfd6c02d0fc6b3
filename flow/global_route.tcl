# Global route and repair on the routed estimates
source flow/settings.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_stage_corners 4_1_cts

# Routing settings
# Signals stay on M2 to M7, below the supply layers. The clock trunk and
# the trees' upper levels take M6 and M7, and the nets at the registers
# route with the signals.
# A quarter of each layer's tracks is held back for the detailed router.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
file mkdir $reports

global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "routed before repair: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Repair
# Cells that repair adds or moves are routed again at the end of the
# incremental session. Hold is repaired to the grade's margin, 15 ps at
# 1.0625 GHz, because extraction after detailed routing has read up to 11 ps
# less hold slack at the fast corner than the global routes. The 1.2 GHz
# grade's first layout kept only 2.4 ps at sign-off with 15 ps here, so it
# takes 20 ps, and its hold repair must leave 40 ps of setup slack: without
# that bound it put delay buffers on shared launch nets and took setup from
# +47.4 to +15.4 ps.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 40

# SLVT budget
# Setup repair takes SLVT cells freely, and the specification allows them on
# at most 32% of the logic cells. A grade with SLVT keeps to 28%, so that
# later steps and a changed netlist stay inside the limit: power recovery
# first gives spare slack back, and then the SLVT cells with the most setup
# slack go back to LVT, which has the same footprint, until the share is
# within the budget. Hold is repaired after this, on the slower cells.
if {"SLVT" in $vt_flavors} {
  set slvt_budget 28.0
  proc slvt_cells {} {
    set cells {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} continue
      incr count
      if {[string match *_ASAP7_75t_SL [$master getName]]} { lappend cells $inst }
    }
    list $count $cells
  }
  proc output_slack {inst} {
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin_slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
    }
    return $slack
  }

  repair_timing -recover_power 100 -setup_margin 40
  lassign [slvt_cells] count cells
  puts [format "SLVT after power recovery: %d of %d logic cells (%.1f%%)" [llength $cells] $count [expr {100.0 * [llength $cells] / $count}]]
  set excess [expr {[llength $cells] - int(floor($slvt_budget * $count / 100.0))}]
  if {$excess > 0} {
    set movable [lmap inst $cells { if {[$inst isDoNotTouch]} continue; set inst }]
    set ranked [lsort -real -decreasing -index 1 [lmap inst $movable { list $inst [output_slack $inst] }]]
    foreach entry [lrange $ranked 0 [expr {$excess - 1}]] {
      set inst [lindex $entry 0]
      set lvt [string map {_ASAP7_75t_SL _ASAP7_75t_L} [[$inst getMaster] getName]]
      $inst swapMaster [[ord::get_db] findMaster $lvt]
    }
    puts [format "SLVT budget: %d cells back to LVT, the least slack among them %.1f ps" $excess [lindex $ranked [expr {$excess - 1}] 1]]
  }
  lassign [slvt_cells] count cells
  puts [format "SLVT within the budget: %d of %d logic cells (%.1f%%), setup WNS %.1f ps at slow" \
    [llength $cells] $count [expr {100.0 * [llength $cells] / $count}] [worst_slack -max -corner slow]]
}

# Flip-flop recovery
# Setup repair sizes flip-flops up and swaps them to a faster flavour, and
# either draws more clock power in every cycle. Where a grade asks for it,
# each flip-flop takes the first of x1 RVT, x1 in its own flavour and its
# own master under which every path into and out of it keeps the setup
# margin and a step more.
proc data_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
    set pin_slack [get_property [get_pins "[string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]/[[$iterm getMTerm] getName]"] slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
  }
  return $slack
}
if {[info exists flop_recovery_margin]} {
  set recovered {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {^SDFHx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set master [$inst getMaster]
    foreach candidate [list SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_$vt] {
      if {$candidate eq [$master getName]} break
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      if {[data_slack $inst] >= $flop_recovery_margin} {
        dict incr recovered "[$master getName] to $candidate"
        break
      }
      $inst swapMaster $master
    }
  }
  repair_design
  dict for {change count} $recovered { puts "flip-flops $change: $count" }
  puts [format "after flip-flop recovery: setup WNS %.1f ps at slow" [worst_slack -max -corner slow]]
}

# Threshold recovery
# A faster flavour draws more internal power in every transition, not only
# more leakage. Where a grade asks for it, each logic cell off the clock
# nets goes from SLVT to LVT, and then from LVT to RVT, where every path
# through it keeps the same margin as the flip-flops.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
if {[info exists vt_recovery_margin]} {
  foreach {from to} {SL L L R} {
    set swapped 0
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$inst isDoNotTouch] || [$master isSequential] || [$master isBlock]} continue
      if {![regexp "^(.*)_ASAP7_75t_$from\$" [$master getName] -> cell] || [string match TAP* $cell]} continue
      if {[on_clock_net $inst]} continue
      set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_$to]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      if {[data_slack $inst] >= $vt_recovery_margin} {
        incr swapped
      } else {
        $inst swapMaster $master
        incr kept
      }
    }
    puts [format "threshold recovery %s to %s: %d cells swapped, %d kept, setup WNS %.1f ps at slow" \
      $from $to $swapped $kept [worst_slack -max -corner slow]]
  }
}

# Hold by endpoint class
# A grade may give classes of hold endpoint margins of their own. Every
# endpoint is repaired to the smallest margin first, then that class is set
# aside and the rest go on to the next, up to the grade's own margin for
# everything left. Internal data endpoints are the flip-flops' data pins
# and the SRAM inputs, less the port registers; scan hops are scan inputs
# driven by a flip-flop, so the chains' first inputs stay with the ports.
proc hold_class_pins {class} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst isDoNotTouch]} continue
    switch -- $class {
      internal {
        if {[string match SDF* $master]} {
          if {![regexp {^u_(input\.s0_|output\.)} $name]} { lappend pins [$inst findITerm D] }
        } elseif {$master eq $::sram_master} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
          }
        }
      }
      scan_hop {
        if {![string match SDF* $master]} continue
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend pins [$inst findITerm SI]
          }
        }
      }
      default { error "unknown hold class '$class'" }
    }
  }
  lmap iterm $pins { get_pins [string map {[ \\[ ] \\]} "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"] }
}
if {[info exists hold_class_margins]} {
  set class_pins {}
  foreach {class margin} $hold_class_margins { dict set class_pins $class [hold_class_pins $class] }
  foreach {class margin} $hold_class_margins {
    repair_timing -hold {*}[dict replace $hold_repair -hold_margin $margin]
    set pins [dict get $class_pins $class]
    set worst 1e9
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    puts [format "hold class %s: %d endpoints repaired to %d ps, worst %.1f ps at fast, then set aside" $class [llength $pins] $margin $worst]
    set_false_path -hold -to $pins
  }
}
repair_timing -hold {*}$hold_repair
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
puts [format "routed after repair: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

check_placement -verbose
write_guides $results/5_1_grt.guide
write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def
