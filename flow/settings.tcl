# Errai-RMSC flow settings, by stage

# Speed grade
# One flow lays out both grades. The 1.0625 GHz grade (1062, the default) is
# release 1.0's layout, which the ECO of release 1.1 takes on. The 1.2 GHz
# grade (1200) is laid out afresh from the patched RTL at 833 ps in a build
# folder of its own, and its repairs may also take SLVT cells.
set grade 1062
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} { set grade $::env(FLOW_GRADE) }
switch -- $grade {
  1062 {
    set grade_build build
    set pixel_period 941
    set vt_flavors {LVT RVT}
    set pin_reference ""
    set hold_repair {-hold_margin 15}
  }
  1200 {
    set grade_build build/grade_1200
    set pixel_period 833
    set vt_flavors {LVT RVT SLVT}
    set pin_reference build/flow/2_3_pins.def
    set hold_repair {-hold_margin 20 -setup_margin 40}
  }
  default { error "unknown speed grade '$grade', not 1062 or 1200" }
}

# Base layer
# Release 1.4 lays the 1.2 GHz grade out again as its second base layer, in
# build/base2, with the recovery settings below. Base 1 is the released
# layout and keeps every setting as it was.
set base 1
set floorplan_stage 2_6_scan
set placed_stage 3_3_place
if {[info exists ::env(FLOW_BASE)] && $::env(FLOW_BASE) ne ""} { set base $::env(FLOW_BASE) }
switch -- $grade/$base {
  1062/1 - 1200/1 {}
  1200/2 {
    set grade_build build/base2
    set spare_sites flow/spare_sites_base2.csv
    set floorplan_stage 2_7_spare
    set placed_stage 3_4_pairs
    set hold_class_margins {internal 10 scan_hop 15}
    set hold_repair {-hold_margin 22 -setup_margin 40}
    set flop_recovery_margin 45.0
    set vt_recovery_margin 45.0
    set leaf_buffer BUFx8_ASAP7_75t_L
    set flow_scan_en_hold 1
  }
  default { error "unknown base layer $base of speed grade $grade" }
}
if {[info exists ::env(FLOW_GRADE_BUILD)] && $::env(FLOW_GRADE_BUILD) ne ""} { set grade_build $::env(FLOW_GRADE_BUILD) }
set ::env(PIXEL_PERIOD) $pixel_period

# Kit and run
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_lef_names {LVT L RVT R SLVT SL}
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_lef_names $vt]_1x_220121a.lef
}
lappend cell_lefs $platform_dir/lef/fakeram7_2048x39.lef
set slow_libs {}
foreach vt $vt_flavors {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram7_2048x39.lib
set func_sdc constraints/rmsc_func.sdc
set netlist $grade_build/synth/rmsc.v
set results $grade_build/flow
set reports $grade_build/flow/reports
set thread_count 8

# Timing
# Repair may size the scan flip-flops but must not bring plain ones back, nor
# flip-flops without a scan twin. The flow leaves scan_en free, which the
# functional constraints explain; sign-off holds it by case analysis.
set dont_use_cells {DFF* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}
if {"SLVT" in $vt_flavors} {
  lappend dont_use_cells SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}
set flow_scan_en_free 1

# Floorplan
# The first synthesis of the full RTL at NUM_DIRECTIONS = 6 gave 2,769.2 um2
# of standard cells by their LEF outlines, and the eight SRAMs take
# 8 x 20.33 x 166.6 = 27,095.8 um2. At 53% the core needs 29,865.0 / 0.53 =
# 56,349 um2. A margin of 1.08 um (4 rows, 30 M1 tracks) keeps the supply
# straps off the die edge, so the die is 2.16 um wider and taller than the
# core, and a die of 1.3:1 then asks for a core of 271.0 x 207.9 um. Rounded
# up to 5,023 sites of 0.054 um and 771 rows of 0.27 um, the core is
# 271.242 x 208.170 um (56,464 um2, 52.9%) and the die 273.402 x 210.330 um
# (1.2999:1). The SRAMs leave a logic band of 41.6 um below them.
set core_margin 1.08
set core_width 271.242
set core_height 208.170
set site asap7sc7p5t
set sram_master fakeram7_2048x39
set sram_width 20.33
set sram_height 166.6
set channel_width 20.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_offset 2.0

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.0

# Power grid
set rail_width 0.018
set logic_strap_pitch 10.8
set sram_strap_pitch 4.32
set top_strap_width 1.6
set top_strap_pitch 21.6

# Routing
set signal_layers M2-M7
set clock_layers M6-M7

# Placement
set place_density 0.60
