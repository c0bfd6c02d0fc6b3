# Well taps
source flow/settings.tcl
source flow/load.tcl
load_stage 2_3_pins

set row_options {}
if {[info exists row_min_width]} { set row_options [list -row_min_width $row_min_width] }
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo {*}$row_options

write_db $results/2_4_taps.odb
write_def $results/2_4_taps.def
