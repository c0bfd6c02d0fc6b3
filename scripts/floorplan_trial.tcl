# Placed figures of a floorplan trial at the slow corner
source flow/settings.tcl
source flow/load.tcl
load_stage 3_3_place
estimate_parasitics -placement
file mkdir $reports
set out [open $reports/floorplan_trial.txt w]
proc note {line} {
  puts $line
  puts $::out $line
}

# Worst setup, and the SRAM read and address paths
note [format "worst setup slack %.1f ps, total negative %.1f ps" [worst_slack -max] [total_negative_slack -max]]
set read_pins [get_pins *.u_macro/rd_out*]
set address_pins [get_pins {*.u_macro/addr_in* *.u_macro/ce_in *.u_macro/we_in}]
set data_pins [get_pins *.u_macro/wd_in*]
if {![llength $read_pins] || ![llength $address_pins] || ![llength $data_pins]} { error "no SRAM pins found" }
foreach {label pins kind} [list read $read_pins through address $address_pins to write $data_pins to] {
  set paths [find_timing_paths -path_delay max -$kind $pins -group_path_count 1]
  if {![llength $paths]} { error "no $label path of the SRAMs" }
  set path [lindex $paths 0]
  note [format "worst SRAM %s path %.1f ps, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -through $read_pins -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $reports/floorplan_read.txt
report_checks -path_delay max -to $address_pins -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $reports/floorplan_address.txt

# Wire length, as half the perimeter of each signal net's pins
set block [ord::get_db_block]
set length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} continue
  set length [expr {$length + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
note [format "signal wire length by half perimeter %.3f m" [expr {double($length) / [$block getDbUnitsPerMicron] * 1e-6}]]

# Congestion, from a global route of the placement
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_report_file $reports/floorplan_congestion.rpt -verbose
note "global route of the placement: see the router's overflow lines in the log"
close $out
