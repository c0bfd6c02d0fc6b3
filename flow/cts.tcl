# Clock trees, SRAM clock spurs, and repair against the built trees
source flow/settings.tcl
source flow/corners.tcl
load_stage_corners $placed_stage

set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own and clock
# them far ahead of the registers. Their pins are taken off clk_pix here and
# get a clock line of their own once the register tree stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set iterm [$inst findITerm clk]
  if {[[$iterm getNet] getName] ne "clk_pix"} {
    error "[$inst getName] is clocked from [[$iterm getNet] getName], not from clk_pix"
  }
  $iterm disconnect
  lappend sram_clock_pins $iterm
}

# Mean register arrival of clk_pix
proc clock_arrival {pin} {
  get_property $pin arrival_max_rise
}
proc register_mean {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK -filter "is_register_clock==1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_pix"} continue
    lappend arrivals [clock_arrival $pin]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
proc add_buffer {name master x y input output} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}
proc add_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Clock trunk
# clk_pix enters at the southwest corner, far from most of its registers. A
# root buffer beside the port drives a trunk with a wide rule to a buffer in
# the middle of the logic band, and the tree builder balances the registers
# from there. The trunk and the tree's upper levels route on M6 and M7.
set port_net [[$block findBTerm clk_pix] getNet]
set port_box [[$block findBTerm clk_pix] getBBox]
set core [$block getCoreArea]
set trunk_root_x [expr {[$port_box xMax] + [ord::microns_to_dbu 4.0]}]
set trunk_root_y [expr {[$core yMin] + [ord::microns_to_dbu 1.0]}]
set trunk_end_x [expr {([$core xMin] + [$core xMax]) / 2}]
set trunk_end_y [expr {[$core yMin] + [ord::microns_to_dbu $clock_trunk_end_height]}]
set clock_buffer BUFx12_ASAP7_75t_L
set trunk_buffer BUFx24_ASAP7_75t_L

set trunk_sinks [$port_net getITerms]
set trunk_net [add_clock_net clock_trunk_net]
set tree_net [add_clock_net clock_tree_net]
add_buffer clock_trunk_root $trunk_buffer $trunk_root_x $trunk_root_y $port_net $trunk_net
add_buffer clock_trunk_end $trunk_buffer $trunk_end_x $trunk_end_y $trunk_net $tree_net
foreach iterm $trunk_sinks {
  $iterm disconnect
  $iterm connect $tree_net
}
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
assign_ndr -ndr clock_trunk -net clock_trunk_net
set_dont_touch [get_cells {clock_trunk_root clock_trunk_end}]
detailed_placement

# Register trees
# Options that only some tree builders take come from the environment.
set tree_options {}
if {[info exists ::env(CLOCK_TREE_OPTIONS)]} { set tree_options $::env(CLOCK_TREE_OPTIONS) }
estimate_parasitics -placement
if {![info exists tree_buffers]} { set tree_buffers $clock_buffer }
clock_tree_synthesis -root_buf $clock_buffer -buf_list $tree_buffers -apply_ndr root_only {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf buffers
# A grade may size the tree's leaves down, the buffers that drive only
# register clock pins, which saves internal power in every cycle. All of
# them change together, so the skew moves little.
if {[info exists leaf_buffer]} {
  set leaves 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_buffer} continue
    set output [[$inst findITerm Y] getNet]
    set leaf 1
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} { set leaf 0 }
    }
    if {!$leaf} continue
    $inst swapMaster [[ord::get_db] findMaster $leaf_buffer]
    incr leaves
  }
  estimate_parasitics -placement
  puts "leaf buffers to $leaf_buffer: $leaves"
  report_clock_skew
}

# SRAM clock line
# The line leaves the clock port beside the register tree's root, so it adds
# no load to that tree. It runs north to the top of the band and then east
# under the SRAMs, with a buffer at least every line pitch. It ends
# a channel width short of the last mouth, so that both spurs of a channel
# take the same line net.
set line_x [expr {[$port_box xMax] + [ord::microns_to_dbu 1.0]}]
set line_bottom [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 1.0]}]
set line_y [expr {[tcl::mathfunc::min {*}[lmap iterm $sram_clock_pins { [[$iterm getInst] getBBox] yMin }]] - [ord::microns_to_dbu 2.0]}]
set mouths [lmap iterm $sram_clock_pins {
  set box [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set step [expr {[$box xMin] <= [$macro xMin] ? -1 : 1}]
  expr {([$box xMin] + [$box xMax]) / 2 + $step * [ord::microns_to_dbu 2.0]}
}]
set line_east [expr {[tcl::mathfunc::max {*}$mouths] - [ord::microns_to_dbu $channel_width]}]
if {[info exists sram_line_through]} { set line_east [expr {[tcl::mathfunc::max {*}$mouths] + [ord::microns_to_dbu 1.0]}] }
set pitch [ord::microns_to_dbu $sram_line_pitch]

set line_points [list [list $line_x $line_bottom]]
set vertical_count [expr {int(ceil(double($line_y - $line_bottom) / $pitch))}]
for {set index 1} {$index <= $vertical_count} {incr index} {
  lappend line_points [list $line_x [expr {$line_bottom + $index * ($line_y - $line_bottom) / $vertical_count}]]
}
set horizontal_count [expr {int(ceil(double($line_east - $line_x) / $pitch))}]
for {set index 1} {$index <= $horizontal_count} {incr index} {
  lappend line_points [list [expr {$line_x + $index * ($line_east - $line_x) / $horizontal_count}] $line_y]
}

# The first buffer is a small one, because the port's driver also feeds the
# register tree's root and a large input here slows every register.
set line_buffer BUFx16f_ASAP7_75t_L
set line_entry_buffer BUFx4f_ASAP7_75t_L
set net [[$block findBTerm clk_pix] getNet]
set line_nets {}
set index 0
foreach point $line_points {
  set output [add_clock_net sram_clock_line$index]
  add_buffer sram_clock_line_buffer$index [expr {$index ? $line_buffer : $line_entry_buffer}] {*}$point $net $output
  lappend line_nets [list [lindex $point 0] [lindex $point 1] $output]
  if {[info exists sram_line_ndr]} { assign_ndr -ndr clock_trunk -net [$output getName] }
  set net $output
  incr index
}

# SRAM clock spurs
# Each SRAM clock pin sits near the macro's north end, 165 um up its channel,
# so a chain of buffers climbs the channel from the line. A spur takes the
# line net of the last buffer west of its channel's mouth.
proc line_net_at {x} {
  global line_nets line_y
  set found [lindex $line_nets 0 2]
  foreach entry $line_nets {
    lassign $entry entry_x entry_y net
    if {$entry_y == $line_y && $entry_x <= $x} { set found $net }
  }
  return $found
}
set spur_buffer_pitch 85.0
set spurs {}
foreach iterm $sram_clock_pins mouth_x $mouths {
  set inst [$iterm getInst]
  set name [string map {\\\[ _ \\\] _ \[ _ \] _ . _} [$inst getName]]
  set pin_box [$iterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set bottom [[$inst getBBox] yMin]
  set count [expr {int(ceil(double($pin_y - $bottom) / [ord::microns_to_dbu $spur_buffer_pitch])) + 1}]
  if {[info exists spur_at_foot]} { set count 1 }

  set net [add_clock_net ${name}_clock]
  $iterm connect $net
  set buffers {}
  for {set index $count} {$index > 0} {incr index -1} {
    set input [expr {$index > 1 ? [add_clock_net ${name}_clock_spur${index}_net] : [line_net_at $mouth_x]}]
    if {$count > 1} {
      set y [expr {$bottom + ($index - 1) * ($pin_y - $bottom) / ($count - 1)}]
    } else {
      set y [expr {$bottom - [ord::microns_to_dbu 2.0]}]
    }
    lappend buffers [add_buffer ${name}_clock_spur$index $clock_buffer $mouth_x $y $input $net]
    set net $input
  }
  lappend spurs [list $iterm $buffers $mouth_x $bottom]
}

# A line that runs past the last mouth ends in a buffer that drives nothing
if {[info exists sram_line_through]} {
  set last [$block findInst sram_clock_line_buffer[expr {[llength $line_nets] - 1}]]
  set output [[$last findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
  }
}

# Spur delays
# Each SRAM clock is aimed 40 ps ahead of the mean register, for the SRAM's
# hold at the fast corner. A spur that arrives too early gets delay buffers
# at its foot, one for each step short of the target, and its own buffers
# are then sized together to trim what is left. The step is measured once,
# on the first spur.
estimate_parasitics -placement
set register_mean [register_mean]
set sram_target [expr {$register_mean - 40.0}]
set spur_delay_buffer BUFx2_ASAP7_75t_L
set delay_step 0
set delay_counts {}
foreach spur $spurs {
  lassign $spur iterm buffers x y
  set pin [get_pins [[$iterm getInst] getName]/clk]
  set foot [lindex $buffers end]
  if {$delay_step == 0} {
    set before [clock_arrival $pin]
    set input [[$foot findITerm A] getNet]
    set probe_net [add_clock_net sram_clock_probe_net]
    set probe [add_buffer sram_clock_probe $spur_delay_buffer $x $y $input $probe_net]
    [$foot findITerm A] connect $probe_net
    estimate_parasitics -placement
    set delay_step [expr {[clock_arrival $pin] - $before}]
    [$foot findITerm A] connect $input
    odb::dbInst_destroy $probe
    odb::dbNet_destroy $probe_net
    estimate_parasitics -placement
  }
  set count [expr {max(0, int(round(($sram_target - [clock_arrival $pin]) / $delay_step)))}]
  set name [string map {_spur1 {}} [$foot getName]]
  for {set index 1} {$index <= $count} {incr index} {
    set input [[$foot findITerm A] getNet]
    set delayed [add_clock_net ${name}_delay${index}_net]
    add_buffer ${name}_delay$index $spur_delay_buffer $x $y $input $delayed
    [$foot findITerm A] connect $delayed
  }
  dict set delay_counts $iterm $count
}
estimate_parasitics -placement

# Spur sizes
# Sizes load the line, so a second round follows the first.
set spur_buffer_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
foreach round {1 2} {
  foreach spur $spurs {
    lassign $spur iterm buffers
    set pin [get_pins [[$iterm getInst] getName]/clk]
    set best ""
    foreach master $spur_buffer_sizes {
      foreach buffer $buffers { $buffer swapMaster [[ord::get_db] findMaster $master] }
      estimate_parasitics -placement
      set error [expr {abs([clock_arrival $pin] - $sram_target)}]
      if {$best eq "" || $error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    foreach buffer $buffers { $buffer swapMaster [[ord::get_db] findMaster $best] }
    estimate_parasitics -placement
  }
}
foreach spur $spurs {
  lassign $spur iterm buffers
  set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/clk]]
  puts "[[$iterm getInst] getName]: [llength $buffers] x [[[lindex $buffers 0] getMaster] getName], [dict get $delay_counts $iterm] delay buffers, arrival [format %.1f $arrival] ps, [format %.1f [expr {$register_mean - $arrival}]] ps ahead of the mean register"
}
puts "clk_pix mean register arrival [format %.1f [register_mean]] ps after the spurs, delay step [format %.1f $delay_step] ps"

# Hand-placed clock cells stay as they are through the repairs
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]] || [string match *_clock_spur* [$inst getName]] || [string match *_clock_delay* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement

# Timing against the built trees
# The SDC is read again so that the port budgets follow the tree.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

write_db $results/4_1_cts.odb
write_def $results/4_1_cts.def
