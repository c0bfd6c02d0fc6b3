# Errai-RMSC flow settings, by stage

# Kit and run
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/fakeram7_2048x39.lef]
set slow_libs {}
foreach vt {LVT RVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram7_2048x39.lib
set func_sdc constraints/rmsc_func.sdc
set netlist build/synth/rmsc.v
set results build/flow
set reports build/flow/reports
set thread_count 8

# Timing
# Repair may size the scan flip-flops but must not bring plain ones back, nor
# flip-flops without a scan twin. The flow leaves scan_en free, which the
# functional constraints explain; sign-off holds it by case analysis.
set dont_use_cells {DFF* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}
set flow_scan_en_free 1

# Floorplan
# The first synthesis of the full RTL at NUM_DIRECTIONS = 6 gave 2,769.2 um2
# of standard cells by their LEF outlines, and the eight SRAMs take
# 8 x 20.33 x 166.6 = 27,095.8 um2. At 53% the core needs 29,865.0 / 0.53 =
# 56,349 um2. A margin of 1.08 um (4 rows, 10 M1 tracks) keeps the supply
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
