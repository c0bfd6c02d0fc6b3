# Picture of metal revision 1's area
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)
source flow/picture_area.tcl

# Event and flag registers, and the spares that the change took
set block [ord::get_db_block]
set boxes {}
set event_nets {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_input.status_events\[[0-3]\]*} $name]} {
    lappend event_nets [[[$inst findITerm D] getNet] getName]
    lappend boxes [$inst getBBox]
  } elseif {[string match u_config_sync.status_flags* $name]} {
    lappend boxes [$inst getBBox]
  }
}
set used_file [open $::env(PICTURE_USED)]
set used [split [string trim [read $used_file]] "\n"]
close $used_file
foreach name $used { lappend boxes [[$block findInst $name] getBBox] }
if {[llength $event_nets] != 4} { error "found [llength $event_nets] event registers, not 4" }
set area [picture_area $boxes 4.0]

# Display
# The event registers are the first highlight group, the flag registers the
# second, the used spares the third and the event registers' D nets, which
# the flags now read, the fourth.
picture_display
select -type Inst -name u_input.status_events* -highlight 0
select -type Inst -name u_config_sync.status_flags* -highlight 1
foreach name $used { select -type Inst -name $name -highlight 2 }
foreach net $event_nets { select -type Net -name $net -highlight 3 }

set width [expr {[lindex $area 2] - [lindex $area 0]}]
save_image -area $area -resolution [expr {$width / 600.0}] $::env(PICTURE_PNG)
puts [format "metal revision 1 area: %.2f %.2f %.2f %.2f um, %d spares used" {*}$area [llength $used]]
exit
