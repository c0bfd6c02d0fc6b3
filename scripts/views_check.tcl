# Read-back of the hand-off views, one session for each view, corner and mode
source flow/settings.tcl
source flow/corners.tcl
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count
set views build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
set checks $views/check
file mkdir $checks
set session $::env(VIEWS_CHECK)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
switch -- $corner {
  slow    { set libs $slow_libs; set spef_name SS }
  fast    { set libs $fast_libs; set spef_name FF }
  default { error "unknown corner '$corner', not slow or fast" }
}
if {$mode ni {func shift}} {
  error "unknown mode '$mode', not func or shift"
}
set database $::env(VIEWS_DATABASE)
set signoff_spef $::env(VIEWS_SIGNOFF)/parasitics/$spef_name.spef
set suffix ${mode}_$corner
set problems {}

# Port clocks of each mode (ps, fF)
# Chain 7 of the scan ports runs on clk_ring, the other chains on clk_pix.
# The functional mode holds scan_en at 0, so the scan inputs have no arc
# there.
set pixel_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set ring_ports {ring_in_* ring_node_id* ring_out_* scan_in[7] scan_out[7]}
set port_clocks [dict get [list \
  func  [list clk_pix $pixel_period $pixel_ports clk_ring 20000 $ring_ports] \
  shift [list clk_pix 10000 [concat $pixel_ports scan_en] clk_ring 10000 [concat $ring_ports scan_en]]] $mode]

# Port timing against the clock pins
# Every data port gets a zero delay on its own clock and the loads of the
# mode's constraints, with no uncertainty, so that each figure is what a
# timing model's arc gives: setup and hold at an input, the latest and
# earliest clock-to-output at an output. The model has an arc from scan_en
# to each clock pin in shift mode, so here scan_en gets a delay on each
# clock, and the launch on the other clock is cut so that each arc can be
# read alone.
proc port_constraints {} {
  global port_clocks mode
  foreach {clock period ports} $port_clocks {
    create_clock -name $clock -period $period [get_ports $clock]
    set_propagated_clock [get_clocks $clock]
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    set_input_delay 0 -clock $clock -add_delay $inputs
    set_output_delay 0 -clock $clock $outputs
  }
  if {$mode eq "func"} {
    set_load 10 [get_ports m_axis_*]
    set_load 5 [get_ports {ring_out_* scan_out*}]
    set_case_analysis 0 [get_ports scan_en]
  } else {
    set_load 5 [get_ports {m_axis_* ring_out_* scan_out*}]
    set_false_path -from [get_clocks clk_pix] -through [get_ports scan_en] -to [get_clocks clk_ring]
    set_false_path -from [get_clocks clk_ring] -through [get_ports scan_en] -to [get_clocks clk_pix]
  }
}

proc port_figures {file} {
  global port_clocks
  set out [open $file w]
  puts $out "port\tclock\tdirection\tlate\tearly"
  foreach {clock period ports} $port_clocks {
    foreach port [get_ports $ports] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {$direction eq "input"} {
        set selection [list -from $port -to [get_clocks $clock]]
      } else {
        set selection [list -to $port]
      }
      set late [lindex [find_timing_paths {*}$selection -path_delay max] 0]
      set early [lindex [find_timing_paths {*}$selection -path_delay min] 0]
      if {$late eq "" && $early eq ""} continue
      if {$late eq "" || $early eq ""} {
        error "$name has only one side of its timing on $clock"
      }
      set late_slack [get_property $late slack]
      set early_slack [get_property $early slack]
      if {$direction eq "input"} {
        set figures [list [expr {$period - $late_slack}] [expr {-$early_slack}]]
      } else {
        set figures [list [expr {$period - $late_slack}] $early_slack]
      }
      puts $out [format "%s\t%s\t%s\t%.1f\t%.1f" $name $clock $direction {*}$figures]
    }
  }
  close $out
}

proc read_figures {file} {
  set figures {}
  set in [open $file]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line \t] port clock direction late early
    dict set figures [list $port $clock] [list $direction $late $early]
  }
  close $in
  return $figures
}

switch -- $session {

  layout {
    # The routed database at one corner on sign-off's parasitics, with the
    # derates of sign-off and no input driver
    define_corners $corner
    foreach lib $libs { read_liberty -corner $corner $lib }
    read_db $database.odb
    read_spef -corner $corner $signoff_spef
    set ::view_without_drivers 1
    port_constraints
    source constraints/rmsc_common.sdc
    port_figures $checks/ports_layout_$suffix.tsv

    # Least period of each clock, with the setup uncertainty of the
    # constraints, as the model states it
    set_clock_uncertainty -setup 28 [all_clocks]
    with_output_to_variable periods {report_clock_min_period}
    set out [open $checks/periods_layout_$suffix.tsv w]
    foreach {match clock period} [regexp -all -inline {(\S+) period_min = ([-0-9.]+)} $periods] {
      puts $out "$clock\t$period"
    }
    close $out

    # Clock arrival for the die to balance against: the mean over the
    # registers, which the port budgets count from, and the extremes
    set ::clock_tree_built 1
    source /opt/signoff/sdc.tcl
    set out [open $checks/clocks_layout_$suffix.tsv w]
    foreach clock {clk_pix clk_ring} {
      puts $out [format "%s\t%.1f" $clock [mean_clock_arrival $clock]]
    }
    close $out
    report_clock_latency -digits 1
    foreach clock {clk_pix clk_ring} {
      report_net -digits 3 $clock
    }
  }

  abstract {
    # Empty top over the abstract and the timing model of one mode
    set library rmsc_$suffix
    read_lef $tech_lef
    read_lef $views/rmsc.lef
    read_liberty $views/$library.lib
    read_verilog tests/cases/rmsc_empty_top.v
    link_design rmsc_empty_top

    # Outline against the floorplan (dbu)
    set master [[ord::get_db] findMaster rmsc]
    if {$master eq "NULL"} {
      error "the LEF has no macro rmsc"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die_width [expr {round(($core_width + 2 * $core_margin) * $dbu)}]
    set die_height [expr {round(($core_height + 2 * $core_margin) * $dbu)}]
    if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
      lappend problems "LEF outline [$master getWidth] x [$master getHeight], floorplan $die_width x $die_height"
    }

    # Pins of the abstract against the timing model and the top
    set instance [[ord::get_db_block] findInst u_rmsc]
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        if {[llength [$mterm getMPins]] == 0} {
          lappend problems "supply pin $name has no shape"
        }
        lappend supplies $name
        continue
      }
      set pin [get_pins -quiet u_rmsc/$name]
      if {$pin eq "" || [get_property $pin lib_pin_name] eq ""} {
        lappend problems "LEF pin $name is not in the timing model"
      } elseif {[[$instance findITerm $name] getNet] eq "NULL"} {
        lappend problems "LEF pin $name is not connected in the top"
      }
      if {[llength [$mterm getMPins]] == 0} {
        lappend problems "LEF pin $name has no shape"
      }
    }
    if {[lsort $supplies] ne {VDD VSS}} {
      lappend problems "LEF supply pins are '$supplies', not VDD and VSS"
    }
    set model_pins [get_lib_pins $library/rmsc/*]
    if {[llength $model_pins] == 0} {
      error "the model $library has no pins"
    }
    foreach pin $model_pins {
      set name [get_full_name $pin]
      if {[$master findMTerm $name] eq "NULL"} {
        lappend problems "timing model pin $name is not in the LEF"
      }
    }

    # Port timing of the model against the routed database
    # Both come from sign-off's extraction at one corner and agree to
    # rounding. The model's setup and hold arcs include the block's derates,
    # but its delay arcs are nominal, so the top derates these as sign-off
    # does.
    port_constraints
    port_figures $checks/ports_model_nominal_$suffix.tsv
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    port_figures $checks/ports_model_$suffix.tsv
    set tolerance 2.0
    set layout [read_figures $checks/ports_layout_$suffix.tsv]
    set model [read_figures $checks/ports_model_$suffix.tsv]
    if {[dict size $layout] == 0} {
      error "no port timing of the layout in $checks/ports_layout_$suffix.tsv"
    }
    foreach key [lsort -unique [concat [dict keys $layout] [dict keys $model]]] {
      lassign $key port clock
      if {![dict exists $model $key]} {
        lappend problems "$port is timed on $clock in the layout but has no arc in the model"
        continue
      }
      if {![dict exists $layout $key]} {
        lappend problems "$port has an arc on $clock in the model but no path in the layout"
        continue
      }
      lassign [dict get $layout $key] direction layout_late layout_early
      lassign [dict get $model $key] model_direction model_late model_early
      if {$model_direction ne $direction} {
        lappend problems "$port is $model_direction in the model, $direction in the layout"
      }
      foreach side {late early} {
        set difference [expr {[set model_$side] - [set layout_$side]}]
        if {abs($difference) > $tolerance} {
          lappend problems [format "%s %s on %s %.1f ps in the model, %.1f ps in the layout" \
            $port $side $clock [set model_$side] [set layout_$side]]
        }
      }
    }
    puts "port arcs compared: [dict size $layout]"

    # Least clock periods of the model against the routed database
    set file [open $views/$library.lib]
    set text [read $file]
    close $file
    set file [open $checks/periods_layout_$suffix.tsv]
    set periods [split [string trim [read $file]] \n]
    close $file
    if {[llength $periods] != 2} {
      error "the routed database gives [llength $periods] clock periods, not 2"
    }
    foreach line $periods {
      lassign [split $line \t] clock period
      set pattern "pin\\(\"$clock\"\\).*?timing_type : minimum_period;.*?values\\(\"(\[0-9.\]+)\"\\)"
      if {![regexp $pattern $text -> model_period]} {
        lappend problems "the model gives $clock no minimum_period"
      } elseif {abs($model_period - $period) > $tolerance} {
        lappend problems [format "%s least period %.1f ps in the model, %.1f ps in the layout" $clock $model_period $period]
      }
    }
  }

  netlist {
    # Netlist, parasitics and the constraints of one mode
    define_corners $corner
    foreach lib $libs { read_liberty -corner $corner $lib }
    read_verilog $views/rmsc.v
    if {![link_design -no_black_boxes rmsc]} {
      error "the netlist does not link against the libraries"
    }
    read_spef $views/rmsc_$corner.spef

    # Parasitics
    # Drivers without parasitics are allowed only where they drive nothing,
    # such as the SRAM bits that the row buffers leave unread.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      error "no count of unannotated drivers"
    }
    set listed 0
    foreach line [split $annotation \n] {
      if {![regexp {^ (\S+)$} $line -> name]} continue
      incr listed
      set driver [get_pins [string map {\\ {}} $name]]
      set net [get_nets -quiet -of_objects $driver]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend problems "$name drives loads but has no parasitics"
      }
    }
    if {$listed != $unannotated} {
      error "$unannotated unannotated drivers counted, $listed listed"
    }
    if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
      lappend problems "drivers with partial parasitics in the SPEF"
    }
    puts "drivers without parasitics: $unannotated, none with loads"

    # Constraints
    # The only endpoints left unconstrained may be the unread input bits of
    # the pixel stream, which the interface ignores.
    read_sdc $views/rmsc_$mode.sdc
    set file [open $views/rmsc_$mode.sdc]
    set text [read $file]
    close $file
    set named {}
    set pattern {\[get_(ports|pins|cells|nets|clocks|lib_cells) (?:\{([^\}]*)\}|([^\]\s]+))\]}
    foreach {match kind braced bare} [regexp -all -inline $pattern $text] {
      dict set named [list $kind "$braced$bare"] 1
    }
    foreach object [dict keys $named] {
      lassign $object kind name
      if {[llength [get_$kind -quiet $name]] == 0} {
        lappend problems "$kind $name in the constraints matches nothing"
      }
    }
    puts "objects named in the constraints: [dict size $named]"

    # Pixel period of the grade
    # The functional clk_pix and every crossing and reset bound carry it, in
    # both modes. Only the bound of scan_en in shift mode is a shift period.
    set bounds {}
    foreach line [split [string map [list "\\\n" " "] $text] \n] {
      if {[regexp {^set_max_delay } $line] && ![string match *scan_en* $line]} {
        regexp {([0-9.]+)\s*$} $line -> bound
        lappend bounds $bound
      }
    }
    if {[llength $bounds] == 0} {
      lappend problems "the constraints bound no crossing"
    }
    if {$mode eq "func"} {
      lappend bounds [get_property [get_clocks clk_pix] period]
    }
    foreach bound $bounds {
      if {abs($bound - $pixel_period) > 0.01} {
        lappend problems [format "the constraints carry %.1f ps where the grade's pixel period is %.1f ps" $bound $pixel_period]
      }
    }
    puts "pixel period in the constraints: [lsort -unique [lmap bound $bounds {format %.1f $bound}]] ps"

    set unread {s_axis_tdata[10] s_axis_tdata[11] s_axis_tdata[12] s_axis_tdata[13] s_axis_tdata[14] s_axis_tdata[15]}
    # Spare flip-flops have their clock tied off, so their clock pins are
    # the only unclocked ones allowed.
    with_output_to_variable gaps {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks -clock_gating}
    set kept {}
    set spare_clocks 0
    set section ""
    foreach line [split $gaps \n] {
      if {[string trim $line] eq ""} continue
      if {![regexp {^\s} $line]} {
        set section $line
        if {![regexp {unclocked register} $line]} { lappend kept $line }
      } elseif {[regexp {unclocked register} $section] && [regexp {^\s+spare_c\S*_flip_flop_\d+/CLK$} $line]} {
        incr spare_clocks
      } else {
        if {[regexp {unclocked register} $section] && $section ni $kept} { lappend kept $section }
        lappend kept $line
      }
    }
    puts "spare flip-flop clock pins left unclocked: $spare_clocks"
    if {[llength $kept]} {
      puts [join $kept \n]
      lappend problems "check_setup: [lindex $kept 0]"
    }
    with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints}
    foreach line [split $gaps \n] {
      if {[regexp {^  (\S+)$} $line -> name] && $name ni $unread} {
        lappend problems "unconstrained endpoint $name"
      } elseif {[string trim $line] ne "" && ![regexp {^  } $line] && ![regexp {unconstrained endpoints} $line]} {
        lappend problems "check_setup: $line"
      }
    }

    # Worst slack of the design and at each port group
    set out [open $checks/slack_${mode}_$corner.tsv w]
    puts $out "group\tsetup\thold"
    set groups {
      all      {}    {}
      s_axis   -from {s_axis_*}
      m_axis   -to   {m_axis_*}
      ring_in  -from {ring_in_* ring_node_id*}
      ring_out -to   {ring_out_*}
      scan_in  -from {scan_in*}
      scan_out -to   {scan_out*}
      scan_en  -from {scan_en}
    }
    foreach {group side ports} $groups {
      set selection [expr {$side eq "" ? {} : [list $side [get_ports $ports]]}]
      set row [list $group]
      foreach delay {max min} {
        set worst ""
        foreach end [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1] {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        lappend row [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
      }
      puts $out [join $row \t]
    }
    close $out
  }

  default {
    error "unknown session '$session'"
  }
}

# Result
set report $checks/${session}_${corner}_$mode.txt
set out [open $report w]
foreach problem $problems {
  puts $out $problem
}
puts $out [expr {[llength $problems] ? "VIEWS CHECK FAIL" : "VIEWS CHECK PASS"}]
close $out
foreach problem $problems {
  puts "problem: $problem"
}
exit [expr {[llength $problems] ? 1 : 0}]
