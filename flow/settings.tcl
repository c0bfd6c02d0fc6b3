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
# Outline
# Release 1.5 lays release 1.3 of the 1.0625 GHz grade out again in a tall
# outline, in build/tall, as a new base layer with its own spares.
set outline wide
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ne ""} { set outline $::env(FLOW_OUTLINE) }
switch -- $grade/$base/$outline {
  1062/1/wide - 1200/1/wide - 1200/2/wide {}
  1062/1/tall {
    set grade_build build/tall
    set spare_sites flow/spare_sites_tall.csv
    set floorplan_stage 2_7_spare
    set placed_stage 3_4_pairs
    set pin_order_reference build/flow/2_3_pins.def
    set flow_scan_en_hold 1
    set hold_class_margins {internal 10 scan_hop 10}
    set hold_repair {-hold_margin 22 -setup_margin 40}
    set flop_recovery_margin 45.0
    set vt_recovery_margin 45.0
    set leaf_buffer BUFx8_ASAP7_75t_L
  }
  default { error "unknown outline $outline of speed grade $grade, base $base" }
}
if {[info exists ::env(FLOW_FLOOR_TRIAL)] && $::env(FLOW_FLOOR_TRIAL) ne ""} {
  set floorplan_stage 2_6_scan
  set placed_stage 3_3_place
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
set middle_gap_min 14.0

# The tall outline turns the wide one on its side: the same core area at
# 1:1.3 is 3,855 sites by 1,005 rows, 208.170 x 271.350 um (56,487 um2,
# 53.0% filled by the same 29,936.2 um2), and the die is 210.330 x
# 273.510 um (57,527 um2, 1:1.3004). The eight SRAMs take 162.64 um of the
# 208.170 um and stand in one row of facing pairs, with 7.80 um channels and
# a 14.33 um middle gap between the banks, which is part of the logic region. Each row piece in a channel is tapped by its two end caps,
# so the channels hold the SRAM clock spurs and the hold buffers of the SRAM
# inputs, as in the wide outline. The trial floorplans row (11.38 um
# channels, no gap) and row_cut and gap_cut (channels without rows) are kept
# for the run record of the floorplan.
set tall_floorplan gap
if {[info exists ::env(FLOW_TALL_FLOORPLAN)] && $::env(FLOW_TALL_FLOORPLAN) ne ""} {
  set tall_floorplan $::env(FLOW_TALL_FLOORPLAN)
}
if {$outline eq "tall"} {
  set core_width 208.170
  set core_height 271.350
  switch -- $tall_floorplan {
    row - row_cut {
      set channel_width 11.38
      set middle_gap_min 0.0
    }
    gap - gap_cut {
      set channel_width 7.80
      set middle_gap_min 14.0
    }
    default { error "unknown tall floorplan '$tall_floorplan', not row, gap, row_cut or gap_cut" }
  }
  if {[string match *_cut $tall_floorplan]} {
    set row_min_width 11.0
    set spur_at_foot 1
  }
}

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

# Clock tree
# The trunk ends in the middle of the band's width, this far above the core's
# south edge. The SRAM clock line has a buffer at least every line pitch. The
# tall outline's line climbs 104 um before it turns east, and its buffers
# rather than its wires set its delay, so it takes the trunk's wide rule and
# runs past the last channel on one buffer, to keep the chroma bank's SRAMs
# ahead of the registers.
set clock_trunk_end_height 20.0
set sram_line_pitch 130.0
if {$outline eq "tall"} {
  set clock_trunk_end_height 52.0
  set sram_line_pitch 210.0
  set sram_line_ndr 1
  set sram_line_through 1
}

# Routing
set signal_layers M2-M7
set clock_layers M6-M7

# Placement
set place_density 0.60
