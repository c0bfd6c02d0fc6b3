# Errai-RMSC

Errai-RMSC is a Quad-Bayer remosaic engine with false-color and moiré
suppression. It turns the raw stream of a 50-megapixel Quad-Bayer sensor
into a standard RGGB Bayer stream at one pixel per clock, with a fixed
latency of four line times plus 28 cycles, and is hardened as one flat
ASAP7 block (`rmsc`) with eight 2048 x 39 SRAMs. The sensor's logic die
carries two instances, each on a 4,096-column segment of every row.

![Placed layout](doc/images/placed.png)

The picture shows the placed block: the eight SRAMs stand flush with the
north edge in facing pairs (raw row buffer west, chroma row buffer east),
and the logic sits in the band below them. It is drawn from the placed
database of commit `1114959`.

**Status: signed off at the block level, one target open.** The whole
sign-off run of commit `1114959` (`runs/signoff_final.rst`) ended in
SIGNOFF PASS: every check passed in both modes at every corner, and its
figures are recorded in `runs/signoff.csv`. The project's own checks in
`make signoff` (clock insertion and skew, per-stage slack, four-state reset,
floorplan and scan, scan shift, Vt share, utilization, SRAM hold and the
clone list) all passed in the same run. The size target of about 50,000
cells is not met by any setting the architecture allows, and stands in
`signoff/pending`.

## RTL freeze

The RTL is frozen at commit `6222450`, with the fixed pipeline delay
L = 28 cycles (output pixel (x, r) leaves 28 cycles after input pixel
(x, r + 4)). A later change to the RTL needs a reason from a report, a
review or a failing test, named in its commit message.

## Targets and results

Every figure comes from the whole sign-off run of commit `1114959`: "sign-off"
marks the sign-off command's checks, and the other names are the project's
own steps of `make signoff` in that run. Timing through the SRAMs rests on
their typical-only view (derated by 10%), so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock setup at SS, 0.63 V, 100 C | 941 ps, slack >= 0 | +67.2 ps (func), +327.7 ps (shift) | sign-off |
| Hold at FF | slack >= 0 | +8.3 ps (both modes) | sign-off |
| Ring clock | 20 ns | met in both modes | sign-off |
| Input delay, west edge | 380 ps | met (from the mean clock arrival) | sign-off |
| Output delay, east edge | 470 ps | met (from the mean clock arrival) | sign-off |
| Insertion delay at SS | <= 350 ps | 290.4 ps over 3,635 sinks, SRAM pins included | check-clocks |
| Skew at SS | <= 80 ps | 66.3 ps over the same sinks | check-clocks |
| Port registers from the mean arrival | <= 47 ps | 6.1 ps at SS, 2.1 ps at FF | check-clocks, sign-off |
| Outline | 1.3:1, 53% at the first floorplan | die 273.402 x 210.330 um (1.300:1), 53.02% | check-floorplan, utilization |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 signals, supply pins on M9 | sign-off routing, check-floorplan |
| DRC | no class beyond a stock block's | none beyond a stock block's (124 of 616 windows) | sign-off |
| Static IR drop | <= 3% per rail | 1.90% on VDD, 2.26% on VSS, at 49.4 mW (TT, workload) | sign-off |
| SLVT share | <= 32% of cells | 0% (LVT and RVT only) | vt-share |
| Size | about 50,000 cells | 20,491 cells at synthesis, 22,641 placed (taps, fill and SRAMs aside) | sign-off size, open |
| Setup slack by pipeline stage at SS | every datapath stage positive, arithmetic stages within 150 ps | worst +56.7 ps, spread 141.9 ps | stage-slack |
| Clone list | each clone with its source and fanout | 24 registers, 170 clones | clone-list |
| Latency | 4 lines + L, L <= 32 | L = 28 on every pixel | testbench, workload run |
| Frame time, two instances at 30 fps | <= 33,333 us | 23,704 us | sign-off goals |
| Full-width rows in the workload | >= 4,096 pixels | 4,096 | sign-off goals |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | sign-off |

The size target is not met by any setting of `NUM_DIRECTIONS`: two to six
directions gave 12,492 to 20,197 cells at the first synthesis
(`runs/cell_counts.rst`). Six comes nearest, so it is the product's setting.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rmsc.sv` is the top |
| `model/`, `tb/` | Reference model and the self-checking testbench |
| `doc/` | Specification, interface, design review, integration notes |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Layout stages (OpenROAD commands) and their settings |
| `tools/` | Everything that names a particular tool: synthesis script, make include, versions |
| `scripts/` | The project's own checks: floorplan and scan, scan chains, per-stage slack, Vt share, utilization, SRAM hold and the clone list |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `runs/` | The table of runs and a record of each run that decided something |

## Building and testing

The build needs the installed ASAP7 kit and flow scripts (`$FLOW_HOME`), the
tools listed in `tools/README.rst`, OpenROAD for pictures and checks, and
the sign-off command `signoff`. `build/` is the only output folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check, the two-instance bench, then synthesis to a stitched global placement, the equivalence check, the early sign-off and the floorplan check |
| `make reset-check` | The four-state simulation in which no output may be unknown after reset |
| `make bench` | Every testbench run in the simulator |
| `make bench-pair` | Two instances on one ring switching configuration at one start of frame |
| `make synth` | Synthesis |
| `make place` | Layout through detailed placement |
| `make report picture` | Placed timing and the layout picture |
| `make final` | Clock tree, routing, the final DEF and the GDS |
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF at SS and FF, SDC, netlist, the stage-slack table and the clone list |
| `make scan-shift vt-share utilization hold-buffers clone-list` | The project's checks of the final layout: scan shift through every chain, Vt share, utilization, hold into the SRAMs, the clone list |
| `make check-clocks` | Insertion delay, skew and port-register arrival at SS and FF |
| `make stage-slack` | Worst setup slack of each pipeline stage of the routed design at SS |
| `make signoff` | Everything to GDS, then the sign-off command and the project's own checks (`SIGNOFF_OPTIONS=--record` records the figures) |

Sign-off is `signoff run signoff/rmsc.toml`; only `SIGNOFF PASS` signs the
block off.
