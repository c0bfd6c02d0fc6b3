# Errai-RMSC

Errai-RMSC is a Quad-Bayer remosaic engine with false-color and moiré
suppression. It turns the raw stream of a 50-megapixel Quad-Bayer sensor
into a standard RGGB Bayer stream at one pixel per clock, with a fixed
latency of four line times plus 28 cycles, and is hardened as one flat
ASAP7 block (`rmsc`) with eight 2048 x 39 SRAMs. The sensor's logic die
carries two instances, each on a 4,096-column segment of every row.

![The tall-outline derivative with the spare clusters marked](doc/images/tall.png)

The picture shows the tall-outline derivative of release 1.5, whose cells
release 1.6 leaves as they are (`make spare-picture OUTLINE=tall` draws it; `doc/images/base2_1200.png` is base 2
of the 1.2 GHz grade and `doc/images/spare.png` release 1.3 of the 1.0625 GHz
grade): the eight SRAMs stand flush with the north edge in one row of facing
pairs, raw row buffer west and chroma row buffer east, with the middle gap
between the banks, and the logic sits in the band below them and in the gap.
The green dots are the 28 spare clusters, placed by the logic's density, 19
in the band, 4 in the middle gap and 5 in the channels, and the yellow cells
near the ring node are REVISION's tie pairs. Fill and wiring are left out.

**Status: release 1.6, every delivered configuration signed off at the
block level.** Release 1.6 is metal revision 1 of release 1.3 of both
grades, of base 2 of the 1.2 GHz grade and of the tall-outline derivative.
All four ended in SIGNOFF PASS with the release bars in one `make signoff`
of commit `7078bce` on a clean clone, and every step of that run passed
(run record *Release 1.6 run*). Later commits change documents and the
picture scripts only.
Releases 1.3 to 1.5 were signed off by their own release runs (`make
signoff-1.5`, `signoff-1.4` and `signoff-1.3`), which were not run again
for this release. Release 1.0's own configuration still ends in SIGNOFF
FAIL on its one listed miss, which release 1.1's ECO mends (below).

## Release 1.6: metal revision 1

Release 1.6 mends STATUS on every delivered layout in metal and vias alone.
An input event (LAST, GAP, DROP or SOF) in the cycle before a start of
frame that applies a commit used to survive the start's clear of STATUS.
It is now cleared, as *Errai-RMSC specification*, *Configuration* requires,
and an event in the start's own cycle still sets its flag. The RTL change
is `eco/70_status_rtl.patch`, the testbench task that shows the fault and
its mend is `eco/71_status_tests.patch`, and REVISION's METAL reads 1
(`eco/72` to `74`).

Each layout already carried the signals that the mended RTL needs: the D
nets of the four event registers hold each event in the cycle of the
clear. The stage `make m1` (`flow/metal_status.tcl`, with `GRADE=1200`,
`GRADE=1200 BASE=2` or `OUTLINE=tall` for the other parts) connects the
flag logic to those nets, moves REVISION's bit 0 to its tie-high and routes
only the touched nets again. The registers stay in place and in their scan
chains. Base 2's GAP flag gate had taken the register's QN itself, so it
takes the D net through one spare inverter, shown in cyan below with the
event registers in green, the flag registers in yellow and the D nets in
red (`make m1-picture GRADE=1200 BASE=2`).

![Metal revision 1 in base 2](doc/images/m1_base2.png)

| Figure | Release 1.3, 1.0625 GHz | Release 1.3, 1.2 GHz | Base 2, 1.2 GHz | Derivative |
|---|---|---|---|---|
| Layout, sign-off configuration | `build/flow/9_m1`, `signoff/rmsc_spare_m1.toml` | `build/grade_1200/flow/9_m1`, `signoff/rmsc_1200_spare_m1.toml` | `build/base2/flow/9_m1`, `signoff/rmsc_1200_base2_m1.toml` | `build/tall/flow/9_m1`, `signoff/rmsc_tall_m1.toml` |
| REVISION (0x09) | 0x0011 | 0x0011 | 0x0021 | 0x0111 |
| Cells added or moved, spares used | 0, 0 | 0, 0 | 0, 1 inverter | 0, 0 |
| Nets with changed wires or vias (M1 to M5, V12 to V45) | 10 | 10 | 12 | 10 |
| Changed flags' setup at SS, hold at FF (stage) | +291.4 ps, +45.4 ps | +188.0 ps, +49.3 ps | +77.9 ps, +35.7 ps | +165.0 ps, +42.6 ps |
| Setup at SS, func and shift | +67.2 ps, +281.1 ps | +54.0 ps, +204.3 ps | +49.4 ps, +93.0 ps | +50.2 ps, +160.5 ps |
| Hold at FF, both modes | +8.1 ps | +13.1 ps | +9.8 ps | +7.6 ps |
| Power at TT on the workload | 49.40 mW | 55.56 mW | 54.14 mW | 48.53 mW |
| Static drop, worst rail | 2.26% | 2.23% | 2.31% | 1.58% |
| Mutants, lines, branches | 27 of 30 and 18 of 20, 100%, 99.4% | the same | the same | the same |

The figures come from the four sign-off runs that recorded metal revision 1
(`signoff run signoff/NAME.toml --record`, SIGNOFF PASS with 29 checks
each, layouts of commit `55a4af6`) and from the stage's reports. The
release 1.6 run built the same four layouts again byte for byte. Setup,
hold and power equal those of the delivered layouts to 0.1 ps and
0.01 mW, and sign-off's frozen check found each part's base layers
unchanged. On release 1.3 without `eco/70`, the protocol run fails six
checks of the STATUS task (STATUS 0x0004, 0x000C and 0x0014 where 0x0000,
0x0000 and 0x0010 are due), and with it the task passes on all three
sources. The run record *Metal revision 1* has the cause, the stage report
and the tests, and *Errai-RMSC integration notes*, *Release 1.6*, what a
die sees as different. `make m1-views` writes each part's hand-off views
from its metal revision 1 database, and reading them back passed in all
four parts.

## Release 1.5: the tall-outline derivative

Release 1.5 adds `rmsc_tall`, a derivative for a die slot 1.3 times as tall
as wide. It has release 1.3's function at 1.0625 GHz, the same eight SRAMs,
ports and port edges, and every pin keeps its edge and its order along it.
The outline, the pin positions, the SRAM places, the power grid, the clock
tree and the placement are new, laid out afresh by the one flow in
`build/tall` (`make OUTLINE=tall final`). REVISION reads 0x0110 (PART 1,
BASE 1, METAL 0), and the wide parts keep PART 0. The plan is the
specification's section *Tall-outline derivative*, its review the release
1.5 part of *Errai-RMSC design review*, and the runs are in the run records
*Floorplan of the tall outline*, *Tall-outline derivative* and *Equivalence
of the tall-outline derivative with release 1.3*.

The SRAMs stand in one row flush with the north edge, raw bank west and
chroma bank east, in facing pairs with 7.80 um channels and a 14.33 um
middle gap between the banks. The logic fills a band 104.7 um tall along the
south edge and the middle gap. The channels keep rows for the SRAM clock
spurs and hold buffers, tapped at both ends of every row piece. The SRAM
clock line climbs the west edge and runs under all four channels on one
buffer with the trunk's wide rule.

The release 1.3 column comes from release 1.3's layout of the 1.0625 GHz
grade (`build/flow/8_spare`, which the rebuild check holds byte for byte),
with `signoff run signoff/rmsc_spare.toml --only
power,slack,clocks,parasitics` and the project's checks run on it at commit
`15b3183`, and the derivative's column
from the sign-off run that recorded its figures (`signoff run
signoff/rmsc_tall.toml --record`, SIGNOFF PASS with 29 checks, layout of
commit `b4ec384`) with the project's checks on that layout. The release 1.5
run of commit `6dfc663` built the same final DEF and netlist again, byte for
byte, and gave the same sign-off figures. The stage-slack
rows time sign-off's own parasitics (`STAGE_SLACK_SIGNOFF`, run record
*Stage-slack table against sign-off*). SRAM timing rests on the SRAM's
typical view, so those figures are estimates.

| Figure | Goal | Release 1.3, 1.0625 GHz | Release 1.5, tall outline | Run |
|---|---|---|---|---|
| Outline | 1:1.3 tall, 53% at the first floorplan, die <= 57,600 um2 | 273.402 x 210.330 um (1.3:1 wide), 53.02%, 57,504.6 um2 | 210.330 x 273.510 um (1:1.3004), 53.01%, 57,527.4 um2 | check-floorplan, utilization |
| Pins | release 1.3's ports, edges and order along each edge | | kept (sign-off frozen ports and pin order), 83 pins on their edges in order | sign-off frozen, pin-order |
| Setup at SS, func and shift | >= 0 | +67.2 ps, +281.1 ps | +50.2 ps, +160.5 ps | sign-off |
| Hold at FF, func and shift | >= 0 | +8.1 ps, +8.1 ps | +7.6 ps, +7.6 ps | sign-off |
| Worst SRAM read path at SS (read data to its register) | | +626.6 ps (chroma) | +629.1 ps (chroma) | stage-slack on sign-off's parasitics |
| Worst SRAM input path at SS (address, enables, write data) | | +400.4 ps (chroma) | +473.0 ps (chroma) | stage-slack on sign-off's parasitics |
| Insertion and skew at SS | <= 350 ps, <= 80 ps | 290.4 ps, 66.3 ps | 300.6 ps, 62.4 ps | check-clocks |
| Port registers from the mean arrival, SS and FF | <= 47 ps | 6.1 ps, 2.1 ps | 10.0 ps, 6.0 ps | check-clocks |
| `clk_pix` mean arrival at SS | | 272.4 ps | 270.1 ps | sign-off |
| Stage slack: worst arithmetic stage, spread | every datapath stage positive, spread < 150 ps | +67.1 ps, 140.4 ps | +50.3 ps, 123.6 ps | stage-slack on sign-off's parasitics |
| Signal wire length | | 174,838 um | 162,810 um | sign-off |
| Power at TT on the workload | <= 50.0 mW | 49.40 mW | 48.53 mW | sign-off |
| SRAMs, with 1.2 mW each added | | 33.71 mW | 33.71 mW | sign-off |
| Flip-flops, logic, clock tree | | 7.08 mW, 5.70 mW, 2.92 mW | 6.93 mW, 5.45 mW, 2.44 mW | sign-off |
| Internal, switching, leakage | | 32.38 mW, 6.37 mW, 1.04 mW | 31.77 mW, 6.12 mW, 1.04 mW | sign-off |
| Static drop, worst rail | <= 3% | 2.26% | 1.58% | sign-off |
| Placed cells, standard-cell area | | 23,407, 3,474.4 um2 | 23,174, 3,409.2 um2 | sign-off size, power-breakdown |
| Hold buffers (scan paths, SRAM inputs, port registers, ring and reset, datapath) | | 677 (480, 131, 25, 22, 19) | 521 (413, 67, 21, 17, 3) | hold-buffer-classes |
| SLVT share | <= 32% | 0% | 0% | vt-share |
| Clones | each with its source and fanout | 24 registers, 170 clones | 17 registers, 162 clones | clone-list |
| Spare reach, worst kind | <= 60 um | 50.1 um | 50.7 um | spare-reach |
| REVISION (0x09) | 0x0110 in the derivative | 0x0010 | 0x0110, 12 of 12 one-bit mutants caught | bench-revision-bugs |

What the outline cost or gained:
- Wire and power. The taller band lets the logic gather in two dimensions
  instead of along a 41.6 um strip, and the signal wires came out 6.9%
  shorter (162.8 against 174.8 mm). With base 2's recovery steps, which
  release 1.3 of this grade never had, the block draws 0.87 mW less: the
  clock tree 0.48 mW (its leaves to BUFx8), the flip-flops 0.15 mW and the
  logic 0.24 mW. The SRAMs draw the same.
- Setup. The derivative keeps +50.2 ps at SS against +67.2 ps. The
  threshold and flip-flop recovery spend slack down to a 45 ps margin at the
  cells' own pins, which the grade's limits allow. Release 1.3 has no such
  recovery.
- Clock. The middle gap's registers reach 219 um from the trunk's end, so
  the insertion grows by 10 ps to 300.6 ps, 49 ps under the cap, and the
  port registers sit 10.0 ps from the mean against 6.1 ps. The SRAM clock
  line climbs 104 um before it turns east, and it needed the trunk's wide
  rule and one buffer along the channels to keep the SRAMs 39 to 52 ps
  ahead of the registers (run record *Floorplan of the tall outline*).
- SRAM paths. The inputs gained 73 ps of setup margin and the reads stayed
  where they were, since the read data still leave at the macros' south
  ends beside the band.
- Drop. The static drop fell from 2.26% to 1.58%, with the logic spread
  over a taller band and the same strap pitch. The die's own grid carries
  more current per M9 strap (integration notes, *Tall-outline derivative*).
- Hold. 521 hold buffers against 677, from the class margins measured on
  the derivative's own routed database and sign-off run.

## Release 1.4: base 2 of the 1.2 GHz grade

Release 1.4 lays the 1.2 GHz grade out again as its second base layer, to
recover power and area. The function is release 1.3's, and REVISION reads
0x0020 (BASE 2, METAL 0) in this grade. The 1.0625 GHz grade stays at
release 1.3 and still reads 0x0010. The plan, with the measurements of
release 1.3 that it rests on, is the specification's section *Power and
area recovery*, its review is the release 1.4 part of *Errai-RMSC design
review*, and the trials are in the run record *Base 2 of the 1.2 GHz grade*.

| Figure | Goal | Release 1.3, 1.2 GHz | Release 1.4, base 2 | Lever that moved it |
|---|---|---|---|---|
| Power, TT, workload at 833 ps | <= 55.0 mW | 55.56 mW | 54.14 mW | all below |
| Flip-flops | | 8.19 mW, 1,434.6 um2 | 7.83 mW, 1,410.9 um2 | flip-flops to x1 RVT where their pins keep 45 ps |
| Combinational logic | | 6.74 mW, 1,917.8 um2 | 6.63 mW, 1,917.9 um2 | threshold recovery (SLVT to LVT to RVT at 45 ps) |
| Clock tree | | 3.50 mW, 56.9 um2 | 2.82 mW, 39.5 um2 | 129 leaves to BUFx8 after the BUFx12 tree |
| Hold buffers | | 1,634, 0.43 mW, 125.1 um2 | 654, 0.17 mW, 52.1 um2 | hold margins by class (10, 15 and 22 ps) |
| Hold buffers at scan inputs | | 1,423 | 513 | scan hops at 15 ps |
| Leakage | | 1.09 mW (1.03 mW SRAMs) | 1.06 mW (1.03 mW SRAMs) | threshold recovery |
| Standard-cell area | <= 3,540 um2 | 3,588.2 um2 | 3,474.2 um2 | |
| SLVT share | <= 32% | 24.8% | 9.9% | threshold recovery |
| Setup at SS, func and shift | >= +40 ps (func) | +54.0 ps, +204.3 ps | +49.4 ps, +93.0 ps | spent by the recovery |
| Hold at FF, func and shift | >= 0 | +13.1 ps, +13.1 ps | +9.8 ps, +9.8 ps | |
| Insertion and skew at SS (check-clocks) | <= 350 ps, <= 80 ps | 295.5 ps, 65.3 ps | 310.4 ps, 65.0 ps | |
| Stage-slack spread | < 150 ps | 108.7 ps (worst stage +52.0 ps) | 53.4 ps (worst stage +36.2 ps) | |

The power figures come from sign-off's power check and `make
power-breakdown`. Of the specification's estimated 1.39 mW, the hold
classes gave 0.26 mW, the flip-flops 0.36 mW, the clock leaves 0.68 mW and
the rest came from the threshold recovery and the new placement. The run
record gives each trial, including the scatter of about 0.8 mW from one
layout to the next that the threshold recovery took away.

The flow builds base 2 with `make GRADE=1200 BASE=2 final`, in
`build/base2`, from release 1.3's sources with the base 2 patches
(`eco/50_base2_rtl.patch`, `eco/51_base2_tests.patch`). The spare clusters
go in ahead of global placement at sites that follow the logic
(`flow/spare_sites_base2.csv`, from `make spare-sites`), fixed and
`dont_touch`, and each REVISION bit's other tie cell goes beside it after
placement. Base 2 keeps release 1.3's ports, pins, pin order and outline
(sign-off's frozen check against release 1.3's routed grade) and its SRAM
places (`make sram-places`), and its final netlist is proved equal to
release 1.3's with `scan_en` low and REVISION's eight bits as free inputs
(`make base2-equiv`, run record *Equivalence of base 2 with release 1.3*). The release 1.3
databases of both grades still rebuild byte for byte (`make rebuild-check`,
now over 15 files). What a die sees as different is in *Errai-RMSC
integration notes*, release 1.4.

## Release 1.3: spare cells and REVISION

Release 1.3 makes both grades ready for a fix in metal alone. Each gets 28
clusters of 15 spare cells (two inverters, two buffers, a NAND2, NOR2,
AND2, OR2, AOI22, OAI22 and XOR2, two scan flip-flops, and a tie-low and
tie-high cell that tie their inputs), 420 in all or 1.8% of the placed
cells, and the REVISION register at ring address 0x09. REVISION reads
0x0010 (BASE 1, METAL 0) in both grades, and each of its eight low bits
comes from its own pair of tie cells, so that a change in metal can set any
value. Releases 1.1 and 1.2 answer a read of 0x09 with BAD_ACCESS. The plan
is the specification's section *ECO readiness*, and the review of it is the
release 1.3 part of *Errai-RMSC design review*.

Both grades take release 1.3 as an all-layer ECO on their released routed
databases, so that no start cell moves or goes and the released databases
still rebuild byte for byte (`make rebuild-check`, now over both grades).

| Grade | Start | Release 1.3 layout | Sign-off configuration |
|---|---|---|---|
| 1.0625 GHz | release 1.1's ECO (`build/flow/7_eco`) | `build/flow/8_spare` | `signoff/rmsc_spare.toml` |
| 1.2 GHz | release 1.2's grade (`build/grade_1200/flow/6_final`) | `build/grade_1200/flow/8_spare` | `signoff/rmsc_1200_spare.toml` |

The stage (`make spare`, with `GRADE=1200` for the 1.2 GHz grade) builds
REVISION's read cones from the synthesized release 1.3 netlist with each
bit's tie cell under its RTL name and the other cell of the pair beside it,
places the clusters with tied inputs and `dont_touch`, and routes the
touched nets again. The project's own checks hold the spares to the plan:
count by kind and cluster, master and place against the spare list, inputs
tied and outputs open, none in a scan chain (`spare-check`), every logic
cell within 60 um of a spare of each kind (`spare-reach`, worst 50.1 um and
50.4 um), and the eight pairs side by side setting 0x10
(`revision-pairs`); `make spare-check-bugs` shows each failing on 19
damaged layouts. The views of each grade carry the spare list.

The rehearsal of a metal-only ECO (`make rehearsal`) sets METAL to 1 and
puts a frame parity on `m_axis_tdata[10]`, a change kept in `rehearsal/`
outside the released function. Its stage (`make metal`) synthesizes the
changed cone to the spare cells alone, gives each gate the nearest free
spare of its kind, clocks the new flip-flop from the leaf of its nearest
same-clock register, moves REVISION's bit 0 to its other tie cell and
routes only the touched nets. In both grades it took nine spares (one
flip-flop and gates of four or five kinds), added and moved no cell and
changed only wires and vias on M1 to M7, with the paths through the spares
at +194.4 ps setup and +56.3 ps hold in the 1.0625 GHz grade and +104.1 ps
and +28.0 ps in the 1.2 GHz grade (run record *Release 1.3 stage and
metal-only rehearsal*). `make rehearsal` on a clean clone of commit
`0e7cac7` passed its 16 steps, and sign-off's frozen check found the base
layers of both grades unchanged.

## Release 1.2: two speed grades

Release 1.2 is one function, release 1.1's RTL with CANCEL, in two speed
grades that a die can take without a change to its floorplan. They share
the outline, the SRAMs and their places, and every pin and its order.

| Grade | Pixel clock | Layout | Sign-off configuration |
|---|---|---|---|
| 1.0625 GHz | 941 ps | release 1.0's layout with the ECO of release 1.1 (`build/flow/7_eco`) | `signoff/rmsc_eco.toml` |
| 1.2 GHz | 833 ps | laid out afresh by the same flow (`build/grade_1200/flow/6_final`) | `signoff/rmsc_1200.toml` |

One flow serves both. `GRADE=1200` on make's command line selects the
1.2 GHz grade for every step, and the stage scripts read it in
`flow/settings.tcl`. The grade synthesizes the patched RTL for 833 ps with
SLVT cells beside LVT and RVT, keeps flip-flops and clock gates out of
SLVT, copies every pin of the 1.0625 GHz layout, holds SLVT to 28% of the
logic cells after setup repair, and repairs hold to 20 ps at global route
without giving up 40 ps of setup slack (*Errai-RMSC specification*, *Speed
grades*, and run record *1.2 GHz grade*). The released databases still
rebuild byte for byte: `make rebuild-check` compares the synthesized
netlist, final DEF and final netlist of release 1.0, of release 1.1 and of
the 1.2 GHz grade with digests taken from a clean build of release 1.2
(`runs/release_digests.sha256`, written by `make release-digests`).

Each grade has its own hand-off views. In release 1.2, on that release
run's databases and parasitics, `make views-check` passed its 17 steps for
the 1.0625 GHz grade and `make views-check GRADE=1200` its 22 for the
1.2 GHz grade, among them a LEF equal to release 1.1's in size, pins and
pin shapes (run record *Views on sign-off's parasitics*). The views of
release 1.3, with the spare list, passed the same 17 and 22 steps on the
release 1.3 run's databases and parasitics (`make views views-check`, with
and without `GRADE=1200`, in the clone of that run). The integration notes (*Errai-RMSC
integration notes*, *The 1.2 GHz grade*) give what differs for a die
between the grades.

In the release 1.2 run, the 1.2 GHz grade's stage-slack table at SS
(`make stage-slack GRADE=1200`, extracted wires) reads, in part:

```
Stage                Kind       Endpoints   Slack ps
estimator s2         arithmetic        88       76.6
interpolator s1      arithmetic       475       70.1
interpolator s5      arithmetic       144       75.9
blend s1             arithmetic        68       52.0
blend s5             arithmetic        23      160.7
chroma SRAM out      datapath         152      517.5
Arithmetic spread 108.7 ps (blend s1 52.0 ps to blend s5 160.7 ps), limit 150.0 ps
PASS
```

| Figure | 1.2 GHz grade | Run |
|---|---|---|
| SLVT share | 5,793 of 23,887 logic cells, 24.3% (limit 32%); no flip-flop or clock gate in SLVT | vt-share |
| Hold buffers | 1,634 in the design, 36 of them in front of SRAM inputs, at most 3 on one input, worst SRAM input hold +24.3 ps at FF | hold-buffers |
| Power, TT, workload at 833 ps | 55.6 mW (36.7 mW SRAM, 3.5 mW clock, 1.1 mW leakage) | sign-off power |
| Static IR drop | 2.23% on VDD (15.6 mV), 2.22% on VSS (15.5 mV) | sign-off ir |

## Targets and results

Release 1.6 changes wires and vias alone on the layouts of the release 1.5,
1.4 and 1.3 columns below, and the sign-off figures that it records equal
theirs to 0.1 ps and 0.01 mW (section *Release 1.6* above), so the columns
stand for release 1.6's parts too, but for REVISION's METAL, which reads 1.

The release 1.5 column comes from the release 1.5 run of commit `6dfc663`
(`make signoff SIGNOFF_OPTIONS=--release`, run record *Release 1.5 run*),
which built the derivative's recorded layout again byte for byte, the
release 1.4 column from the release 1.4 run of commit
`49d30f2` (`make signoff SIGNOFF_OPTIONS=--release`, run record *Release 1.4
run*), the release 1.3 columns from the release 1.3 run of commit
`b5b30d9` (run record *Release 1.3 run*), the 1.2 GHz grade's release 1.2 column from the release 1.2 run of
commit `7d29780`, and the release 1.1 column from the release 1.1 run of
commit `0636ff2` (the layouts of releases 1.1 and 1.2 rebuild byte for byte
and were passed again in the release 1.2 run). Release 1.0's figures equal
release 1.1's but for shift mode (run record *Release run*). "sign-off"
marks the sign-off command's checks, and the other names are the project's
own steps of `make signoff`. Timing through the SRAMs rests on their
typical-only view (derated by 10%), so those figures are estimates.

| Target | Specification | Release 1.5, tall outline, 1.0625 GHz | Release 1.3, 1.0625 GHz | Release 1.4, 1.2 GHz (base 2) | Release 1.3, 1.2 GHz | Release 1.2, 1.2 GHz grade, `7d29780` | Release 1.1, `0636ff2` | Run |
|---|---|---|---|---|---|---|---|---|
| Pixel clock setup at SS, 0.63 V, 100 C | 833 ps (1.2 GHz grade) or 941 ps, slack >= 0 | +50.2 ps (func), +160.5 ps (shift) at 941 ps | +67.2 ps (func), +281.1 ps (shift) at 941 ps | +49.4 ps (func), +93.0 ps (shift) at 833 ps | +54.0 ps (func), +204.3 ps (shift) at 833 ps | +54.1 ps (func), +219.2 ps (shift) at 833 ps | +67.2 ps (func), +303.8 ps (shift) at 941 ps | sign-off |
| Hold at FF | slack >= 0 | +7.6 ps (both modes) | +8.2 ps (func), +8.1 ps (shift) | +9.8 ps (both modes) | +13.1 ps (both modes) | +13.1 ps (both modes) | +8.3 ps (func), +8.2 ps (shift) | sign-off |
| Ring clock | 20 ns | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | sign-off |
| Input delay, west edge | 380 ps | met | met | met | met | met (from the mean clock arrival) | met | sign-off |
| Output delay, east edge | 470 ps | met | met | met | met | met (from the mean clock arrival) | met | sign-off |
| Insertion delay at SS | <= 350 ps | 300.6 ps over 3,627 sinks | 290.4 ps over 3,635 sinks | 310.4 ps over 3,637 sinks | 295.5 ps over 3,626 sinks | 295.5 ps over 3,626 sinks, SRAM pins included | 290.4 ps over 3,635 sinks | check-clocks |
| Skew at SS | <= 80 ps | 62.4 ps | 66.3 ps | 65.0 ps | 65.3 ps | 65.4 ps over the same sinks | 66.3 ps | check-clocks |
| Port registers from the mean arrival | <= 5% of the period (41.7 ps or 47 ps) | 10.0 ps at SS, 6.0 ps at FF | 6.1 ps at SS, 2.1 ps at FF | 8.1 ps at SS, 3.3 ps at FF | 8.4 ps at SS, 1.8 ps at FF | 8.4 ps at SS, 1.8 ps at FF | 6.1 ps at SS, 2.1 ps at FF | check-clocks |
| Outline | 1.3:1, 53% at the first floorplan | die 210.330 x 273.510 um (1:1.3004 tall), 53.01% | die 273.402 x 210.330 um, 53.02% | die 273.402 x 210.330 um, 53.05% | die 273.402 x 210.330 um, 53.04% | die 273.402 x 210.330 um (1.300:1), 53.04% | die 273.402 x 210.330 um, 53.02% | utilization, check-floorplan |
| Drop-in | release 1.1's ports, pins, pin order and outline | ports kept against release 1.3, and every pin on its edge in release 1.3's order (sign-off frozen, pin-order) | kept (ports, pins, pin order, outline, placement, clock tree) | kept against release 1.3 (ports, pins, pin order, outline), SRAM places kept, LEF equal in size, pins and pin shapes | kept (the same keeps, against release 1.2) | kept |  | sign-off frozen |
| Die area (locked at RTL freeze) | <= 57,600 um2 | 57,527.4 um2 | 57,504.6 um2 | 57,504.6 um2 | 57,504.6 um2 | 57,504.6 um2 | 57,504.6 um2 | sign-off goals |
| Signal layers | M1 to M7, M8 and M9 for power | the same | the same | the same | the same | M2 to M7 signals, supply pins on M9 | the same | sign-off routing |
| DRC | no class beyond a stock block's | none beyond a stock block's | none beyond a stock block's | none beyond a stock block's | none beyond a stock block's | none beyond a stock block's | the same | sign-off |
| Static IR drop | <= 3% per rail | 1.58% on VDD, 1.48% on VSS, at 48.5 mW | 2.26% worst rail, at 49.4 mW | 2.31% worst rail, at 54.1 mW | 2.23% worst rail, at 55.6 mW | 2.23% on VDD, 2.22% on VSS, at 55.6 mW (TT, workload at 833 ps) | 1.90%, 2.26%, at 49.4 mW | sign-off |
| SLVT share | <= 32% of cells | 0% | 0% | 9.9% of logic cells, spares counted | 24.8% of logic cells, spares counted | 24.3% of logic cells | 0% (LVT and RVT only) | vt-share |
| Size | about 22,600 placed cells | 20,640 cells at synthesis, 23,174 placed | 21,445 cells at synthesis, 23,407 placed | 20,813 and 23,457 | 20,594 and 24,577 | 20,677 cells at synthesis, 23,887 placed | 20,410 and 22,713 | sign-off size, vt-share |
| Setup slack by pipeline stage at SS | every datapath stage positive, arithmetic stages within 150 ps | worst +38.9 ps, spread 129.7 ps (+50.3 ps and 123.6 ps on sign-off's parasitics) | worst +56.6 ps, spread 142.1 ps | worst +36.2 ps, spread 53.4 ps | worst +52.0 ps, spread 108.7 ps | worst +52.0 ps, spread 108.7 ps | worst +56.7 ps, spread 141.9 ps | stage-slack |
| Clone list | each clone with its source and fanout | 17 registers, 162 clones | 24 registers, 170 clones | 29 registers, 172 clones | 22 registers, 161 clones | 22 registers, 161 clones | 24 registers, 170 clones | clone-list |
| Latency | 4 lines + L, L <= 32, frozen at 28 | the same | L = 28 on every pixel, in every netlist | the same | the same | L = 28 on every pixel, in every netlist | the same | sign-off bench, gatesim and goals |
| Frame time, two instances at 30 fps | <= 33,333 us | 23,704 us | 23,704 us | 20,980 us | 20,980 us | 20,980 us | 23,704 us | sign-off goals |
| Full-width rows in the workload | >= 4,096 pixels | 4,096 | 4,096 | 4,096 | 4,096 | 4,096 | 4,096 | sign-off goals |
| Coverage | 90% of lines and branches | passed (3 of 3) | passed (3 of 3) | 100% of lines, 99.4% of branches | passed (3 of 3) | 100% of lines, 99.4% of branches | 100%, 99.4% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | 27 of 30 (90%) | 27 of 30, 18 of 20 | 27 of 30 (90%) | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | sign-off |
| ECO: start cells moved, cells added, nets rerouted | none, at most 306 (1.1); none, at most 428 + 2 x cone (1.3: 970 and 962), counted | laid out anew | 0, 694, 550 | laid out anew | 0, 690, 568 | | 0, 80, 191 | sign-off frozen and goals |
| Spare cells | 1.5 to 2% of the logic cells, plan of 28 clusters of 15 | 420 in 28 clusters by logic density, reach 50.7 um | 420 in 28 clusters, reach 50.1 um (at most 60) | 420 in 28 clusters by logic density, reach 58.6 um | 420 in 28 clusters, reach 50.4 um | | | spare-check, spare-reach |
| REVISION (0x09) | 0x0010, eight tie pairs side by side | 0x10 from the pairs, 0x0110 read in the bench, 12 of 12 one-bit mutants of PART, BASE and METAL caught | 0x10 from the pairs, 0x0010 read in the bench, 8 of 8 one-bit mutants caught | 0x0020 from the pairs, read in the bench, 8 of 8 one-bit mutants caught | the same | BAD_ACCESS | BAD_ACCESS | revision-pairs, sign-off bench, bench-revision-bugs |

The latency is checked on every output pixel by the testbench, which
sign-off runs on the RTL and, from three random starts and from all ones,
on the synthesized and the final netlist of each configuration; each log
of the workload gives `FIGURE latency_cycles 28` and `BENCH PASS`, and the
locked goal on `bench_latency_cycles` (28 exactly) passed.

## Releases 1.1 and 1.0

Release 1.1 (commit `0636ff2`) is the release 1.0 layout with a functional
ECO on its routed database: the CANCEL register (0x08), two buffers that
mend the hold of `scan_en` in shift mode, and views from sign-off's
parasitics (run records *Release 1.1 ECO on the routed database* and
*Release 1.1 run*). Release 1.0 is commit `ab36313`, tagged `v1.0`. Its RTL,
model, testbenches, design list and the release 1.1 patches and design list
are locked.

Release 1.0's own configuration, `signoff/rmsc.toml`, runs with its project
checks in `make signoff-1.0`. Timed under the shift constraints of release
1.1, the frozen 1.0 layout misses hold in shift mode by 14.1 ps at FF, from
`scan_en` to six scan-enable pins. That item stands in `signoff/pending`
for the 1.0 configuration only, and the ECO mends it, so with the release
bars `make signoff-1.0` ends in SIGNOFF FAIL on that item alone (run record
*Release 1.1 run*).

The RTL is frozen at commit `6222450`, with the fixed pipeline delay
L = 28 cycles (output pixel (x, r) leaves 28 cycles after input pixel
(x, r + 4)). The requirements estimated about 50,000 cells. The
specification (*Errai-RMSC specification*, Planned size) replaces that
estimate with a plan derived from the measured counts: about 22,600 placed
cells at `NUM_DIRECTIONS` = 6, the largest setting the architects accept
(run record *Cell counts by NUM_DIRECTIONS*). No unit was cut or padded.

## Not run or not judged

- Timing through the SRAMs rests on their typical-only view, derated by 10%,
  and so do power and IR drop, so those figures are estimates.
- The kit has no antenna rules and no LVS deck. LVS traced the GDS to the
  cells' pins and extracted no device. DRC ran on the windows that the
  check draws, not on the whole die. The SRAM cells are empty in the GDS.
- The rtl check proves most compare points and leaves the rest to random
  runs, and how many it leaves depends on the machine's speed (run record
  *Release run*, section *Open compare points of the rtl check*).
- CI's proof of the cloned netlist against the global placement starts from
  all registers at zero and runs on open tools (run record *Equivalence of
  the stitched netlist*).
- The clock-gate check runs on the RTL only. Mutant 30 of the draw changes
  no output, as a formal proof shows (run record *First mutant run*).
- The pixel-reset hazard of CANCEL is a firmware rule, not closed in the
  design (*Errai-RMSC design review*, R12).
- Release 1.3 leaves the old next-state gates of the nine REVISION read
  registers in place, unloaded (105 cells at 1.0625 GHz, 93 at 1.2 GHz),
  since no start cell may go.
- A spare flip-flop that a metal-only change uses stays out of the scan
  chains (SE and SI tied low), so the tester loses its coverage. The
  rehearsal's parity register is such a flip-flop.
- The delay that a fix at the reach bound costs (driver to spare to load)
  is an estimate from the library tables, not a timed path
  (*Errai-RMSC specification*, *ECO readiness*).
- Base 2's recovery was judged on one layout of each setting. Two layouts
  that differed only in the REVISION ties and the spare sites read 54.20
  and 55.02 mW before the threshold recovery went in (run record *Base 2 of
  the 1.2 GHz grade*), so a gain below about 0.5 mW is not resolved.
- The flip-flop and threshold recovery steps read the setup slack at the
  swapped cell's own pins only. Sign-off's setup goal (+40 ps) holds the
  result, and the release layout keeps +49.4 ps.
- Base 2's hold margins by class rest on the router's and sign-off's hold
  at FF in both modes, measured on the release layout, where the SRAM
  inputs come within 1.3 ps of their margin. SS and TT were not measured
  by class.
- Base 2's equivalence proof folds each register clone onto its source
  after a structural check, and holds REVISION's eight bits as free inputs
  (run record *Equivalence of base 2 with release 1.3*).
- The derivative's floorplans and settings were each laid out once, at
  one thread count, so their figures carry the flow's scatter. Only the
  chosen floorplan was run through sign-off with spares.
- The derivative's SRAM inputs read 14 to 27 ps less hold slack at sign-off
  than in the router, more than any class margin. The router puts every one
  of them at 32 ps or more, because their clocks lead, so none is repaired
  and sign-off's worst keeps 13.4 ps. A layout whose SRAM clocks lead less
  would need a class margin of its own for them (run record *Tall-outline
  derivative*).
- The derivative's equivalence proof sets REVISION's PART bit 0 (read data
  bit 8) aside and proves that bit's register apart, with registers paired
  by name, over every state, reachable or not (run record *Equivalence of
  the tall-outline derivative with release 1.3*).
- The derivative's stage-slack difference between the flow's extraction
  and sign-off (11.4 ps) was measured but not traced path by path.
- CI runs the derivative's lock and design checks only, not its bench and
  not its flow to global placement, which `make signoff` covers.
- Releases 1.5, 1.4 and 1.3 were not signed off again as such (`make
  signoff-1.5`, `make signoff-1.4`, `make signoff-1.3`), and neither were
  releases 1.2 and 1.0 (`make signoff-1.2`, `make signoff-1.0`).
- Metal revision 1 leaves the four event registers of the input unit in
  their scan chains with no functional load. The tester still shifts them,
  and no test pattern was regenerated.
- CI runs metal revision 1's bench on release 1.3 only, and the lock and
  design checks of its other three parts.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rmsc.sv` is the top (release 1.0, locked) |
| `eco/` | Release 1.1's patches to the RTL, model and testbench, the later test patches, release 1.3's REVISION patches, base 2's BASE patches, the derivative's PART patches, metal revision 1's STATUS and METAL patches, and the patched design lists of each configuration |
| `rehearsal/` | The metal-only rehearsal's RTL and test patches and its design lists, outside the released function |
| `model/`, `tb/` | Reference model, the self-checking testbench and the project's own benches (reset, two instances, clock gates, scan shift) |
| `doc/` | Specification, interface, design review, integration notes |
| `constraints/` | SDC for the functional and scan shift modes; the pixel period comes from `PIXEL_PERIOD` |
| `flow/` | Layout stages (OpenROAD commands) and their settings by grade and base layer, the ECO stages (`eco.tcl`, `spare.tcl`, `metal.tcl` and metal revision 1's `metal_status.tcl`, sharing `eco_patch.tcl`, the last two also `revision_ties.tcl`), base 2's spare and REVISION stages (`spare_clusters.tcl`, `revision_pairs.tcl`, which share `spare_common.tcl` with `spare.tcl`), the spare plan (`spare_plan.csv`) and base 2's sites (`spare_sites_base2.csv`) among them |
| `tools/` | Everything that names a particular tool: synthesis script, make include, versions (`tools/README.rst`) |
| `scripts/` | The project's own checks (floorplan and scan, scan chains, per-stage slack, Vt share, utilization, SRAM hold, the clone list, the views' read-back, spares, reach, REVISION pairs, layer changes) and the ECO cone finder |
| `signoff/` | Sign-off configurations, the locked limits and the open items |
| `runs/` | The table of runs, a record of each run that decided something, and the release digests |

## Building and testing

The build needs the installed ASAP7 kit and flow scripts (`$FLOW_HOME`), the
tools listed in `tools/README.rst`, OpenROAD for pictures and checks, and
the sign-off command `signoff`. `build/` is the only output folder.
Every layout target below takes `GRADE=1200` for the 1.2 GHz grade.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the same lock, design and bench checks of the ECO's configuration on the patched copy, the four-state reset check, the two-instance benches, the CANCEL runs, the clock-gate check and its gate-open bugs, synthesis to a stitched global placement with the equivalence checks, the early sign-off and the floorplan check, then the 1.2 GHz grade's lock and design checks and the same flow steps for the grade, then release 1.3's lock, design and bench and the lock and design of its other three configurations, then base 2's and the derivative's lock and design, then metal revision 1's lock, design and bench on release 1.3 and the lock and design of its other three parts |
| `make signoff` | Release 1.6: the four metal revision 1 layouts built side by side, the rebuild check, then one list for each part side by side: the reset, clock-gate and REVISION-mutant runs on each patched copy (and the CANCEL runs on release 1.3's), the sign-off command and the project's own checks (clocks, stage slack on sign-off's parasitics, scan shift, Vt share, hold buffers, clones, spares with the used list, REVISION pairs, layer changes). It exits 0 only when all four configurations end in SIGNOFF PASS and every step passes (`SIGNOFF_OPTIONS=--release` applies the release bars, `SIGNOFF_OPTIONS=--record` in a run of its own records the figures; `SIGNOFF_THREADS` sets each sign-off run's threads, 4 by default) |
| `make signoff-1.5` | Release 1.5 as it was signed off: release 1.3 of the 1.0625 GHz grade, base 2 of the 1.2 GHz grade and the tall-outline derivative |
| `make signoff-1.4` | Release 1.4 as it was signed off: release 1.3 of the 1.0625 GHz grade and base 2 of the 1.2 GHz grade |
| `make signoff-1.3` | Release 1.3 of both grades with their project checks |
| `make signoff-1.2` | Release 1.2's two configurations (`rmsc_eco`, `rmsc_1200`) with their project checks |
| `make rehearsal` | The metal-only rehearsal in both grades: stage `9_metal`, sign-off of `rmsc_metal` and `rmsc_1200_metal`, the spare checks with the spares it used, REVISION at 0x11 and the layers that changed |
| `make spare`, `make metal` | The release 1.3 stage `8_spare` on the grade's released database, and the rehearsal's metal-only stage `9_metal` on it |
| `make m1`, `make m1-views`, `make m1-picture` | Metal revision 1's stage `9_m1` on a delivered layout (release 1.3 of either grade, or with `GRADE=1200 BASE=2` or `OUTLINE=tall` base 2 or the derivative), its hand-off views with their read-back, and the picture of its area |
| `make spare-check spare-reach revision-pairs spare-check-bugs` | The spares against the plan and the spare list, their reach, REVISION's tie pairs, and 20 damaged layouts that each must fail |
| `make bench-revision-bugs`, `make layer-changes`, `make hold-buffer-classes` | The eight one-bit REVISION mutants, the wires and vias by layer that the rehearsal changed, the hold buffers by endpoint class |
| `make spare-picture`, `make metal-picture` | Release 1.3 with the spare clusters marked, and the rehearsal with the spares it took |
| `make signoff-1.0` | Release 1.0's configuration on the frozen 1.0 layout with its project checks (ends in SIGNOFF FAIL with the release bars, on the listed shift-hold miss) |
| `make rebuild-check` | The released databases against `runs/release_digests.sha256` (releases 1.0 to 1.2), `runs/release_1_3_digests.sha256` (release 1.3's REVISION netlists and spare stages), `runs/release_1_4_digests.sha256` (base 2's final database, DEF and GDS) and `runs/release_1_5_digests.sha256` (the derivative's) |
| `make OUTLINE=tall final` | The tall-outline derivative in `build/tall`, with its spare and REVISION stages and the recovery steps (`TALL_FLOORPLAN` and `FLOOR_TRIAL=1` lay out the trial floorplans of the run record *Floorplan of the tall outline*) |
| `make OUTLINE=tall tall-equiv`, `make OUTLINE=tall pin-order`, `make OUTLINE=tall check-floorplan-bugs` | The derivative's final netlist against release 1.3's, every pin on release 1.3's edge in its order, and the damaged floorplans that the tall outline's floorplan check must fail (`tall-equiv-bugs` and `pin-order-bugs` likewise) |
| `make GRADE=1200 BASE=2 final` | Base 2 of the 1.2 GHz grade in `build/base2`, with its spare and REVISION stages and the recovery steps |
| `make power-breakdown`, `make recovery-levers`, `make hold-margins` | Power and area by group from a sign-off run, the recovery levers priced on a layout, and the hold margin that each endpoint class needs (`RECOVERY_SIGNOFF`, `RECOVERY_STAGE`; with `BASE=2` base 2's, which `make signoff` runs after base 2's sign-off, and with `OUTLINE=tall` the derivative's) |
| `make base2-equiv`, `make sram-places`, `make spare-sites` | Base 2's final netlist against release 1.3's, the SRAM places against release 1.3's, and the spare sites from a placed layout |
| `make grade-plan` | Release 1.0's placement timed at 833 ps, stage by stage, with what limits each worst path |
| `make synth`, `make place`, `make final` | Synthesis, layout through detailed placement, and routing to the final DEF and GDS |
| `make eco-src`, `make eco-synth`, `make eco` | The patched copy of the frozen sources, its synthesis, and the ECO stage `7_eco` on the routed 1.0 database |
| `make views`, `make views-check` | Hand-off views of release 1.3 (GDS, LEF, Liberty of each mode at SS and FF, SPEF, SDC of both modes, netlist, stage-slack table, clone list, spare list) and their read-back; with `GRADE=1200` the grade's, whose LEF is also held to the 1.0625 GHz grade's footprint and pins, with `GRADE=1200 BASE=2` base 2's and with `OUTLINE=tall` the derivative's |
| `make check-clocks`, `make stage-slack`, `make timing` | Insertion, skew and port-register arrival; worst setup slack of each pipeline stage at SS, on the flow's own extraction or, with `STAGE_SLACK_SIGNOFF` naming a sign-off run of the same layout, on that run's as sign-off times it (run record *Stage-slack table against sign-off*); setup and hold |
| `make scan-shift vt-share utilization hold-buffers clone-list` | Scan shift through every chain, Vt share, utilization, hold into the SRAMs, the clone list |
| `make bench`, `make bench-pair`, `make reset-check`, `make gate-check` | Testbench runs, two instances on one ring, the four-state reset check, the clock-gate check |
| `make bench-pair-cancel`, `make bench-cancel-sweep`, `make bench-cancel-hazard` | CANCEL on the patched copy: the pair procedure on two instances, the pixel reset's fall swept across the edge of the unseen window, and one run inside the window that the firmware rule forbids |
| `make final-picture` | The routed picture (release 1.1, or the grade with `GRADE=1200`) |

The test command (`make ci`, through `.ci/run` on a clean clone with an
empty HOME) runs its simulation and lock steps beside its layout steps. It
passed all 20 steps (7 and 13) on commit `a242bde` in 35 min 53 s, beside
the release 1.6 run's four sign-off runs. Metal revision 1's bench, added
in this release, took 18 min of that. Without it, the 16 steps of commit
`02221ab` passed in 15 min 53 s beside the release 1.5 run.

Sign-off is `signoff run signoff/NAME.toml`: for release 1.6 `rmsc_spare_m1`,
`rmsc_1200_spare_m1`, `rmsc_1200_base2_m1` and `rmsc_tall_m1`, and for the
layouts they stand on `rmsc_spare`, `rmsc_1200_spare`, `rmsc_1200_base2`
and `rmsc_tall` (release 1.2's are `rmsc_eco` and `rmsc_1200`, the
rehearsal's `rmsc_metal` and `rmsc_1200_metal`). Only `SIGNOFF PASS` signs a
configuration off.
