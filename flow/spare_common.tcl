# Spare plan, cluster ties, spare list and the start of a new base layer's spare and REVISION stages

proc note {line} {
  puts $line
  puts $::summary $line
}

# Stage start
# The stage before is loaded, the stage's summary opens beside the spare
# list, and the row site's size is kept for free_place.
proc open_spare_stage {input_stage stage} {
  global block db grade_build spare_reports summary site_width row_height
  load_stage $input_stage
  set block [ord::get_db_block]
  set db [ord::get_db]
  set spare_reports $grade_build/spare/reports
  file mkdir $spare_reports
  set summary [open $spare_reports/${stage}_summary.txt w]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
}

# Spare plan
# Each kind of the plan with its master, whose flavour is chosen by class:
# flip-flops, tie cells and the other gates.
proc read_spare_plan {gate_vt flop_vt tie_vt} {
  set db [ord::get_db]
  set plan {}
  set plan_file [open flow/spare_plan.csv]
  gets $plan_file
  while {[gets $plan_file line] >= 0} {
    lassign [split $line ,] kind cell count tie
    switch -- $kind {
      flip_flop { set vt $flop_vt }
      tie_low - tie_high { set vt $tie_vt }
      default { set vt $gate_vt }
    }
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { error "no master ${cell}_ASAP7_75t_$vt" }
    lappend plan [list $kind $master $count $tie]
  }
  close $plan_file
  return $plan
}

# Cluster ties
# The cluster's TIELO and TIEHI each drive a net of their own, and every
# input of the cluster's other cells goes to the net that the plan names.
# Outputs stay open. The two nets are returned by tie level.
proc tie_cluster {cluster cluster_cells} {
  global block
  set tie_nets {}
  foreach kind {tie_low tie_high} pin {L H} {
    set tie_inst [lindex [lsearch -inline -index 1 $cluster_cells $kind] 0]
    set net [odb::dbNet_create $block spare_${cluster}_$kind]
    [$tie_inst findITerm $pin] connect $net
    dict set tie_nets [string range $kind 4 end] $net
  }
  foreach entry $cluster_cells {
    lassign $entry inst kind tie
    if {$tie eq ""} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect [dict get $tie_nets $tie] }
    }
  }
  return $tie_nets
}

# Spare list
# One line a spare: instance, master, kind, cluster and its place in um
proc write_spare_list {spares path} {
  set list_file [open $path w]
  puts $list_file "instance,master,kind,cluster,x_um,y_um"
  foreach entry $spares {
    lassign $entry inst kind cluster
    lassign [$inst getLocation] x y
    puts $list_file [format "%s,%s,%s,%s,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] $kind $cluster \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  close $list_file
}
