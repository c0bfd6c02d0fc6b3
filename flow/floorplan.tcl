# Outline, rows and tracks
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design rmsc
read_sdc $func_sdc

set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $results
write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
