Runs
====

Every run below has 5% derates (10% on the SRAM) and 28 ps of setup
uncertainty. Up to detailed placement, slack is at the slow corner with ideal
clocks, and slack and area are of the placed design. From the clock tree on,
clocks are propagated, setup is at SS and hold at FF, and the DRC column
counts the router's violations (sign-off's DRC markers are in the record).
Each row names the record that tells its story.

==================================================  ===============  ========  ========  =======  ==========  =======  ==========  ========================
Run                                                 Stage reached    WNS (ps)  TNS (ps)  Hold     Overflow    DRC      Area (um2)  Record
==================================================  ===============  ========  ========  =======  ==========  =======  ==========  ========================
Die as core, soft channel blockages                 detailed place   +13.9     0         not run  not routed  not run  30,046      placement
Legalized in a region, no placement repairs         detailed place   -314.9    -13037.6  not run  not routed  not run  30,006      placement
Same, scan_en paths false in the flow               detailed place   -15.7     -119.3    not run  not routed  not run  30,006      placement
Placement repairs back, legalized in the region     detailed place   +20.7     0         not run  not routed  not run  30,044      placement
Clean rebuild, later RTL                            detailed place   +57.3     0         not run  not routed  not run  29,964      placement
Six directions, outline derived again               detailed place   +28.0     0         not run  not routed  not run  30,427      placement_six_directions
First route, timing without extracted wires         detailed route   +60.1     0         -42.8    2 edges     2        not read    clock_tree_route
SRAM clock line, route, hold margin 5 ps            detailed route   +31.0     0         +4.8     0           2        30,442      clock_tree_route
Scratch copy, clk_pix pin on the die, margin 5      detailed route   +33.8     0         -4.0     not kept    0        not read    clock_tree_route
Same copy, hold margin 15 ps                        detailed route   +33.2     0         +3.6     0           0        not read    clock_tree_route
Hold margin 15 ps                                   detailed route   +30.9     0         +7.6     0           2        30,451      clock_tree_route
Same layout, sign-off slack and clocks              detailed route   +38.2     0         +11.8    0           not run  30,451      clock_tree_route
Clock pin on the die edge, port buffers             GDS              +28.0     0         +10.8    0           0        not read    signoff_first
Whole sign-off run, commit d2f05fc                  sign-off         +39.3     0         +3.4     0           0        30,307      signoff_first
Arithmetic stages balanced, 141.7 ps spread         GDS              +25.2     0         +8.6     1 edge      0        30,602      stage_balance
SRAM cells left empty in the GDS                    sign-off, part   +37.1     0         +6.9     not read    0        not read    drc_sram_edges
Whole sign-off run, commit 5703542                  sign-off         +67.2     0         +8.3     0           0        30,483      signoff_final
Whole sign-off run, commit 1114959, recorded        sign-off         +67.2     0         +8.3     0           0        30,483      signoff_final
Whole run, commit 8f830f5, release bars             sign-off         +67.2     0         +8.3     0           0        30,483      signoff_release
Middle gap blocked in global placement, 8f830f5     global route     +60.8     0         +15.0    5 edges     not run  not read    placement_dataflow
Whole run, commit ab36313, recorded                 sign-off         +67.2     0         +8.3     0           0        30,483      signoff_release
Release run, commit ab36313, release bars           sign-off         +67.2     0         +8.3     0           0        30,483      signoff_release
1.0 layout, scan_en timed in shift, db7fbf4         sign-off, part   +67.2     0         -14.1    not read    not run  30,483      scan_enable_shift
Whole run of the 1.0 layout, shift timing, c8ec69d  sign-off         +67.2     0         -14.1    0           0        30,483      signoff_release_1_1
ECO stage, CANCEL cones only, 8281253               ECO route        +56.7     0         +9.7     0           0        not read    eco
ECO stage with the scan_en delay, ab0aa42           ECO route        +56.7     0         +9.7     0           0        30,491      eco
Whole run of the ECO, bc6e6f0 sources, recorded     sign-off         +67.2     0         +8.2     0           0        30,491      eco
Release 1.1 run, commit 0636ff2, release bars       sign-off         +67.2     0         +8.2     0           0        30,491      signoff_release_1_1
1.2 GHz plan, 1.0 placement at 833 ps               detailed place   -79.1     not read  not run  not routed  not run  not read    grade_1200
1.2 GHz trial 1, synthesis at 833 ps with SLVT      GDS              +56.4     0         +4.2     0           0        not read    grade_1200
Trial 1, whole sign-off run                         sign-off         +63.7     0         +2.4     0           0        not read    grade_1200
1.2 GHz trial 2, SLVT in repair only                GDS              +64.5     0         +6.9     0           0        not read    grade_1200
1.2 GHz trials 3 to 5, pins, flip-flops, budget     GDS              +51.7     0         +10.0    0           0        not read    grade_1200
1.2 GHz trial 6, hold to 25 ps                      GDS              +19.5     0         +17.6    0           0        not read    grade_1200
1.2 GHz trial 7, hold repair keeps setup            GDS              +52.1     0         +18.1    0           0        not read    grade_1200
1.2 GHz trial 8, hold to 20 ps, recorded            sign-off         +54.1     0         +13.1    0           0        30,605      grade_1200
Release 1.2 run, 7d29780, 1.0625 GHz grade          sign-off         +67.2     0         +8.2     0           0        30,491      signoff_release_1_2
Release 1.2 run, 7d29780, 1.2 GHz grade             sign-off         +54.1     0         +13.1    0           0        30,605      signoff_release_1_2
Release 1.3 stage, 1.0625 GHz, ed096ac              ECO route        +56.6     0         +9.7     not read    0        not read    release_1_3
Release 1.3 stage, 1.2 GHz, ed096ac                 ECO route        +52.0     0         +10.9    not read    0        not read    release_1_3
Metal-only rehearsal, 1.0625 GHz, ed096ac           metal route      +56.4     0         +9.7     not read    0        not read    release_1_3
Metal-only rehearsal, 1.2 GHz, ed096ac              metal route      +51.9     0         +10.9    not read    0        not read    release_1_3
Whole run of rmsc_spare, ed096ac, recorded          sign-off         +67.2     0         +8.1     not read    0        30,570      release_1_3
Whole run of rmsc_1200_spare, ed096ac, recorded     sign-off         +54.0     0         +13.1    not read    0        30,684      release_1_3
Release 1.3 stage, 1.0625 GHz, 739cb90              ECO route        +56.6     0         +9.7     not read    0        not read    release_1_3
Release 1.3 stage, 1.2 GHz, 739cb90                 ECO route        +52.0     0         +10.9    not read    0        not read    release_1_3
Metal-only rehearsal, 1.0625 GHz, 739cb90           metal route      +56.5     0         +9.7     not read    0        not read    release_1_3
Metal-only rehearsal, 1.2 GHz, 739cb90              metal route      +51.9     0         +10.9    not read    0        not read    release_1_3
Release 1.3 run, b5b30d9, 1.0625 GHz grade          sign-off         +67.2     0         +8.1     0           0        30,570      signoff_release_1_3
Release 1.3 run, b5b30d9, 1.2 GHz grade             sign-off         +54.0     0         +13.1    0           0        30,684      signoff_release_1_3
Rehearsal run, 0e7cac7, 1.0625 GHz grade            sign-off         +67.2     0         +8.3     0           0        30,570      release_1_3
Rehearsal run, 0e7cac7, 1.2 GHz grade               sign-off         +54.1     0         +13.1    0           0        30,684      release_1_3
Base 2 trial 0, release 1.3 settings, no spares     sign-off, part   +74.0     0         +12.6    not read    unread   30,566      base2_1200
Base 2 trial 3, flip-flops to x1, scan at 10 ps     sign-off, part   +61.5     0         +5.7     not read    unread   30,545      base2_1200
Base 2 trial 5, hold classes, x1 RVT first          sign-off, part   +55.1     0         +5.7     not read    unread   30,545      base2_1200
Base 2 trial 6, BUFx8 and BUFx12 in the tree        sign-off, part   +51.5     0         +4.3     not read    unread   30,526      base2_1200
Base 2 trial 8, ties kept, sites by density         sign-off, part   +54.1     0         +6.7     not read    unread   30,572      base2_1200
Base 2 trial 9, BUFx6f in the tree                  sign-off, part   +54.5     0         +4.4     not read    unread   30,559      base2_1200
Base 2 trial 10, scan-enable hold repaired          sign-off, part   +50.4     0         +8.1     not read    unread   30,557      base2_1200
Base 2 trial 11, threshold recovery                 sign-off, part   +44.8     0         +9.1     not read    unread   30,556      base2_1200
Base 2 trial 13, clock leaves to BUFx8              sign-off, part   +49.2     0         +9.4     not read    unread   30,567      base2_1200
Whole run of base 2, trial 13 (ad94058 layout)      sign-off         +49.2     0         +9.4     0           0        30,567      base2_1200
Base 2 trial 14, hold margins 10, 15 and 22 ps      sign-off, part   +49.4     0         +9.8     not read    unread   30,570      base2_1200
Whole run of base 2, 129d724 layout, recorded       sign-off         +49.4     0         +9.8     0           0        30,570      base2_1200
Release 1.4 run, 49d30f2, 1.0625 GHz grade          sign-off         +67.2     0         +8.1     0           0        30,570      signoff_release_1_4
Release 1.4 run, 49d30f2, 1.2 GHz grade base 2      sign-off         +49.4     0         +9.8     0           0        30,570      signoff_release_1_4
Stage-slack table against sign-off, base 2          sign-off, part   +49.4     0         +9.8     not read    not run  not read    stage_slack_timers
Derivative against release 1.3, proof, ba4243a      GDS              not read  not read  unread   not read    0        not read    equivalence_tall
Tall floorplan row_cut, no spares                   detailed route   +50.7     0         +15.0    0           0        not read    tall_floorplan
Tall floorplan gap_cut, no spares                   detailed route   +55.3     0         +15.0    0           0        not read    tall_floorplan
Tall floorplan row, no spares                       detailed route   +50.8     0         +15.1    0           0        not read    tall_floorplan
Tall floorplan gap, no spares                       detailed route   +51.9     0         +15.0    0           0        not read    tall_floorplan
Derivative trial 2, line on one buffer              sign-off, part   +67.6     0         -4.4     not read    unread   not read    tall
Derivative trial 3, line past the channels          sign-off, part   +68.8     0         +0.5     not read    unread   not read    tall
Derivative trial 4, gap floorplan, own sites        sign-off, part   +66.9     0         +3.7     not read    unread   30,523      tall
Derivative trial 6, recovery steps                  sign-off, part   +50.2     0         +7.6     not read    unread   30,505      tall
Whole run of the derivative, b4ec384, recorded      sign-off         +50.2     0         +7.6     0           0        30,505      tall
Release 1.5 run, 6dfc663, 1.0625 GHz grade          sign-off         +67.2     0         +8.1     0           0        30,570      signoff_release_1_5
Release 1.5 run, 6dfc663, 1.2 GHz grade base 2      sign-off         +49.4     0         +9.8     0           0        30,570      signoff_release_1_5
Release 1.5 run, 6dfc663, tall derivative           sign-off         +50.2     0         +7.6     0           0        30,505      signoff_release_1_5
Metal revision 1, 1.0625 GHz, 55a4af6, recorded     sign-off         +67.2     0         +8.1     0           0        30,570      metal_revision_1
Metal revision 1, 1.2 GHz, 55a4af6, recorded        sign-off         +54.0     0         +13.1    0           0        30,684      metal_revision_1
Metal revision 1, base 2, 55a4af6, recorded         sign-off         +49.4     0         +9.8     0           0        30,570      metal_revision_1
Metal revision 1, derivative, 55a4af6, recorded     sign-off         +50.2     0         +7.6     0           0        30,505      metal_revision_1
Release 1.6 run, 7078bce, 1.3 at 1.0625 GHz         sign-off         +67.2     0         +8.1     0           0        30,570      signoff_release_1_6
Release 1.6 run, 7078bce, 1.3 at 1.2 GHz            sign-off         +54.0     0         +13.1    0           0        30,684      signoff_release_1_6
Release 1.6 run, 7078bce, base 2                    sign-off         +49.4     0         +9.8     0           0        30,570      signoff_release_1_6
Release 1.6 run, 7078bce, derivative                sign-off         +50.2     0         +7.6     0           0        30,505      signoff_release_1_6
==================================================  ===============  ========  ========  =======  ==========  =======  ==========  ========================

Area is that of all cells and the SRAMs by the placement's own count. The CI
part (synthesis to the stitched global placement, the equivalence check, the
early sign-off and the floorplan check) passed from an empty build folder in
2 min 41 s and, in a second clean run, 2 min 3 s, on 8 threads. Detailed
placement, the report and the picture then took 9 s, and the second clean
run gave the same slack and cell count as the first.

The whole test command, ``make ci`` through ``.ci/run`` on a clean clone of
commit ``5fed7b4`` with an empty HOME, passed in 7 min 30 s: sign-off's lock,
design, bench and mutant checks (mutants open on survivor 31, as listed),
the four-state reset check, and the flow to the stitched placement with the
equivalence check, the early sign-off and the floorplan check.

The test command of release 1.4, with base 2's lock and design checks
added, passed through ``.ci/run`` on a clean clone of commit ``49d30f2``
with an empty HOME in 20 min 10 s (15 passed, 0 failed), beside the release
run on eight threads.

On commit ``5703542`` the test command, with coverage and the two-instance
bench added, passed through ``.ci/run`` on a clean clone with an empty HOME in
11 min 52 s (4 passed, 0 failed), on commit ``e4f57a5`` in 9 min 48 s, and on commit ``1114959`` in 9 min 47 s. The test command on
commit ``ab36313``, with the clock-gate check, its gate-open bugs and the
proof of the cloned netlist added, passed in 9 min 26 s.

The test command of release 1.2, with the 1.2 GHz grade's lock and design
checks, its flow to the stitched placement with the equivalence checks, the
early sign-off and the floorplan check, and the three CANCEL runs added,
passed through ``.ci/run`` on a clean clone of commit ``70f9b29`` with an
empty HOME in 20 min 54 s (10 passed, 0 failed), while a view run of four
threads shared the machine.

The test command of release 1.5, with the derivative's lock and design
checks added, passed through ``.ci/run`` on a clean clone of commit
``9694c85`` with an empty HOME in 29 min 23 s (16 passed, 0 failed), beside
the release run, and in 30 min 28 s on commit ``9266998`` beside the
derivative's record run. With its simulation and lock steps run beside its
layout steps, it passed on commit ``02221ab`` in 15 min 53 s (7 and 9
passed, 0 failed), beside the release run.

The test command of release 1.6, with metal revision 1's lock, design and
bench on release 1.3 and the lock and design of its other three parts
added, passed through ``.ci/run`` on a clean clone of commit ``a242bde``
with an empty HOME in 35 min 53 s (7 and 13 passed, 0 failed), beside the
release 1.6 run. Its simulation steps ended after 21 min and its layout
steps after 36 min, of which metal revision 1's bench took 18 min.
