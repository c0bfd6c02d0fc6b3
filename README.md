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
database of the run in `runs/placement_six_directions.rst`.

**Status: not signed off.** The block is placed; clock tree, routing, GDS
and a whole sign-off run are still to come. `signoff/pending` lists what is
open.

## Targets and results

Every figure below comes from the run named in its last column. Figures from
placement rest on ideal clocks and the SRAM's typical-only timing view, so
they are estimates until the routed design is extracted.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock at SS, 0.63 V, 100 C | 941 ps, setup slack >= 0 | +28.0 ps worst slack, 0 failing endpoints (placed, ideal clocks) | placement, NUM_DIRECTIONS = 6 |
| Hold at FF | slack >= 0 | not run (no clock tree yet) | |
| Ring clock | 20 ns | met (placed) | placement, NUM_DIRECTIONS = 6 |
| Input delay, west edge | 380 ps | in the SDC, checked by the early sign-off | CI |
| Output delay, east edge | 470 ps | in the SDC, checked by the early sign-off | CI |
| Insertion delay, skew | <= 350 ps, <= 80 ps | not run (no clock tree yet) | |
| Outline | 1.3:1, 53% at the first floorplan | die 273.402 x 210.330 um (1.2999:1), core 52.9% | floorplan |
| Signal layers | M1 to M7, M8 and M9 for power | set in the flow; not routed yet | |
| Static IR drop | <= 3% per rail | not run | |
| SLVT share | <= 32% of cells | 0% (LVT and RVT only) | placement, NUM_DIRECTIONS = 6 |
| Size | about 50,000 cells | 21,523 placed standard cells (taps not counted) | placement, NUM_DIRECTIONS = 6 |
| Latency | 4 lines + L, L <= 32 | L = 28 on every pixel | testbench, workload run |
| Frame time, two instances at 30 fps | <= 33,333 us | 4,112 x (6,120 + 5) / 1,062.5 = 23,704 us | testbench, workload run |
| Full-width rows in the workload | >= 4,096 pixels | 4,096 | testbench, workload run |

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
| `scripts/` | The floorplan and scan check that CI runs on the placed design |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `runs/` | The table of runs and a record of each run that decided something |

## Building and testing

The build needs the installed ASAP7 kit and flow scripts (`$FLOW_HOME`), the
tools listed in `tools/README.rst`, OpenROAD for pictures and checks, and
the sign-off command `signoff`. `build/` is the only output folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench and mutant checks, the four-state reset check, then synthesis to a stitched global placement, the equivalence check, the early sign-off and the floorplan check |
| `make reset-check` | The four-state simulation in which no output may be unknown after reset |
| `make bench` | Every testbench run in the simulator |
| `make synth` | Synthesis |
| `make place` | Layout through detailed placement |
| `make report picture` | Placed timing and the layout picture |

Sign-off is `signoff run signoff/rmsc.toml`; only `SIGNOFF PASS` signs the
block off.
