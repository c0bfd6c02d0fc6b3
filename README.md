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

**Status: not signed off.** The block is routed to GDS, and the first whole
sign-off run (commit `d2f05fc`) passed timing in both modes at every corner,
the clocks, electrical, constraint, placement, grid, routing, antenna and LVS
checks, but not DRC, and the final netlist could not be read back. That
netlist fault is fixed in commit `def605f`, where the netlist checks, power
and IR drop then passed (`runs/signoff_netlist.rst`). The DRC markers came
from the SRAM abstract streamed into the GDS. With the SRAM cells left empty,
DRC found no marker beyond a stock block's (`runs/drc_sram_edges.rst`).
`signoff/pending` lists every open item with its figure.

## RTL freeze

The RTL is frozen at commit `6222450`, with the fixed pipeline delay
L = 28 cycles (output pixel (x, r) leaves 28 cycles after input pixel
(x, r + 4)). A later change to the RTL needs a reason from a report, a
review or a failing test, named in its commit message.

## Targets and results

Figures marked "sign-off" come from the whole sign-off run of commit
`d2f05fc` (`runs/signoff_first.rst`); clock figures from `make check-clocks`
on the routed database of commit `def605f`. Timing through the SRAMs rests on
their typical-only view (derated by 10%), so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock setup at SS, 0.63 V, 100 C | 941 ps, slack >= 0 | +39.3 ps (func), +692 ps (shift) | sign-off |
| Hold at FF | slack >= 0 | +3.4 ps (both modes) | sign-off |
| Ring clock | 20 ns | met in both modes | sign-off |
| Input delay, west edge | 380 ps | met (from the mean clock arrival) | sign-off |
| Output delay, east edge | 470 ps | met (from the mean clock arrival) | sign-off |
| Insertion delay at SS | <= 350 ps | 278.5 ps over 3,034 sinks, SRAM pins included | check-clocks |
| Skew at SS | <= 80 ps | 51.9 ps (sign-off's register skew: 22.3 ps) | check-clocks, sign-off |
| Port registers from the mean arrival | <= 47 ps | 13.6 ps at SS, 8.2 ps at FF | check-clocks |
| Outline | 1.3:1, 53% at the first floorplan | die 273.402 x 210.330 um (1.300:1), 52.89% | floorplan check |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 signals, supply pins on M9 | sign-off routing, floorplan check |
| DRC | no class beyond a stock block's | none beyond a stock block's (124 of 616 windows) | sign-off, `runs/drc_sram_edges.rst` |
| Static IR drop | <= 3% per rail | 1.80% on VDD, 2.29% on VSS, at 48.1 mW (TT, workload) | netlist checks, `def605f` |
| SLVT share | <= 32% of cells | 0% (LVT and RVT only) | synthesis settings |
| Size | about 50,000 cells | 22,225 placed cells (taps not counted) | sign-off |
| Setup slack by pipeline stage at SS | every datapath stage positive, arithmetic stages within 150 ps | worst +25.2 ps, spread 141.7 ps | stage-slack (`runs/stage_balance.rst`) |
| Latency | 4 lines + L, L <= 32 | L = 28 on every pixel | testbench, workload run |
| Frame time, two instances at 30 fps | <= 33,333 us | 23,704 us | sign-off goals |
| Full-width rows in the workload | >= 4,096 pixels | 4,096 | sign-off goals |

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
| `scripts/` | The floorplan and scan check that CI runs on the placed design, and the per-stage slack table |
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
| `make check-clocks` | Insertion delay, skew and port-register arrival at SS and FF |
| `make stage-slack` | Worst setup slack of each pipeline stage of the routed design at SS |
| `make signoff` | Everything to GDS, then the sign-off command and the project's own checks |

Sign-off is `signoff run signoff/rmsc.toml`; only `SIGNOFF PASS` signs the
block off.
