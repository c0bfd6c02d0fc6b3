# Well taps
source flow/settings.tcl
source flow/load.tcl
load_stage 2_3_pins

tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $results/2_4_taps.odb
write_def $results/2_4_taps.def
