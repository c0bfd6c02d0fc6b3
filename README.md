# Errai-RMSC

Errai-RMSC is a Quad-Bayer remosaic engine with false-color and moiré
suppression. It turns the raw stream of a 50-megapixel Quad-Bayer sensor
into a standard RGGB Bayer stream at one pixel per clock, with a fixed
latency of four line times plus 28 cycles, and is hardened as one flat
ASAP7 block (`rmsc`) with eight 2048 x 39 SRAMs. The sensor's logic die
carries two instances, each on a 4,096-column segment of every row.

![Routed layout](doc/images/routed.png)

The picture shows the routed block of commit `ab36313` (`make final-picture`
draws it from the final DEF): the eight SRAMs stand flush with the north
edge in facing pairs, raw row buffer west and chroma row buffer east, and the
logic sits in the band below them and in the middle gap between the banks.

**Status: release 1.0, signed off at the block level.** The whole sign-off
run of commit `ab36313` with the release bars (run record *Release run*)
ended in SIGNOFF PASS, with nothing open, and every one of the project's own
checks in `make signoff` passed in the same run.

## Release 1.0

Release 1.0 is commit `ab36313`. On a clean clone of it, `make signoff
SIGNOFF_OPTIONS=--release` rebuilt the block from the RTL to GDS, ran the
sign-off command over every check in both modes at every corner with the
release bars and then the project's own checks, and `make views` built the
hand-off views, which `make views-check` read back. The sign-off command takes `--record` only in a run of its
own, so a whole run with `--record` on the same commit wrote
`runs/signoff.csv` first. It came out equal to the committed file, and the
release run's record check compared against it. The run record *Release
run* gives the report lines.

Signed off: function (bench, coverage, mutants, the bench on the synthesized
and final netlists), logic (equivalence, the RTL against the final netlist,
structure, crossings), timing in both modes at SS and FF with extracted
parasitics, layout (placement, macros, grid, routing, power, static IR drop),
DRC and LVS as the kit allows, the locked goals, and the project's checks
listed below.

Not run or not judged:

- Timing through the SRAMs rests on their typical-only view, derated by 10%,
  so those figures are estimates.
- The kit has no antenna rules and no LVS deck. LVS traced the GDS to the
  cells' pins and extracted no device.
- DRC ran on the windows that the check draws, not on the whole die.
- The SRAM cells are empty in the GDS, and the die's merge must fill them.
- The rtl check proves most compare points and leaves the rest to 64
  random runs of 20,000 cycles. How many it leaves depends on the speed of
  the machine, because its second proof pass has two minutes. The release
  run and two reruns on its database left 95 of 12,066, and a clean run of
  `38a62cc` on another machine left 319 (run record *Release run*, section *Open
  compare points of the rtl check*).
- CI's proof of the cloned netlist against the global placement starts from
  all registers at zero and runs on open tools, since the equivalence check
  found no start for the clones (run record *Equivalence of the stitched
  netlist*).
- The clock-gate check runs on the RTL only. Mutant 30 of the draw changes
  no output, as a formal proof shows, so no test can catch it
  (run record *First mutant run*, section *Draw of commit 8f830f5*).

The views are rebuilt with `make views` (GDS, LEF, Liberty at SS and FF,
SPEF at each corner, the final netlist, SDC for the functional and the scan
shift mode, the stage-slack table and the clone list, in `build/views/`)
and read back with `make views-check`. The integration notes
(*Errai-RMSC integration notes*) give what a die needs from them.

## RTL freeze

The RTL is frozen at commit `6222450`, with the fixed pipeline delay
L = 28 cycles (output pixel (x, r) leaves 28 cycles after input pixel
(x, r + 4)). A later change to the RTL needs a reason from a report, a
review or a failing test, named in its commit message.

## Targets and results

Every figure comes from the whole sign-off run of commit `ab36313` with the
release bars. "sign-off" marks the sign-off command's checks, and the other
names are the project's own steps of `make signoff` in that run. Timing
through the SRAMs rests on their typical-only view (derated by 10%), so
those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock setup at SS, 0.63 V, 100 C | 941 ps, slack >= 0 | +67.2 ps (func), +327.7 ps (shift) | sign-off, `ab36313` |
| Hold at FF | slack >= 0 | +8.3 ps (both modes) | sign-off, `ab36313` |
| Ring clock | 20 ns | met in both modes | sign-off, `ab36313` |
| Input delay, west edge | 380 ps | met (from the mean clock arrival) | sign-off, `ab36313` |
| Output delay, east edge | 470 ps | met (from the mean clock arrival) | sign-off, `ab36313` |
| Insertion delay at SS | <= 350 ps | 290.4 ps over 3,635 sinks, SRAM pins included | check-clocks, `ab36313` |
| Skew at SS | <= 80 ps | 66.3 ps over the same sinks | check-clocks, `ab36313` |
| Port registers from the mean arrival | <= 47 ps | 6.1 ps at SS, 2.1 ps at FF | check-clocks, `ab36313` |
| Outline | 1.3:1, 53% at the first floorplan | die 273.402 x 210.330 um (1.300:1), 53.02% | check-floorplan, utilization, `ab36313` |
| Die area (locked at RTL freeze) | <= 57,600 um2 | 57,504.6 um2 | sign-off goals, `ab36313` |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 signals, supply pins on M9 | sign-off routing, check-floorplan, `ab36313` |
| DRC | no class beyond a stock block's | none beyond a stock block's (124 of 616 windows) | sign-off, `ab36313` |
| Static IR drop | <= 3% per rail | 1.90% on VDD, 2.26% on VSS, at 49.4 mW (TT, workload) | sign-off, `ab36313` |
| SLVT share | <= 32% of cells | 0% (LVT and RVT only) | vt-share, `ab36313` |
| Size | about 22,600 placed cells (corrected plan, below) | 20,491 cells at synthesis, 22,641 placed (taps, fill and SRAMs aside) | sign-off size, `ab36313` |
| Setup slack by pipeline stage at SS | every datapath stage positive, arithmetic stages within 150 ps | worst +56.7 ps, spread 141.9 ps | stage-slack, `ab36313` |
| Clone list | each clone with its source and fanout | 24 registers, 170 clones | clone-list, `ab36313` |
| Latency | 4 lines + L, L <= 32, frozen at 28 | L = 28 on every pixel, in every netlist (below) | sign-off bench, gatesim and goals, `ab36313` |
| Frame time, two instances at 30 fps | <= 33,333 us | 23,704 us | sign-off goals, `ab36313` |
| Full-width rows in the workload | >= 4,096 pixels | 4,096 | sign-off goals, `ab36313` |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | sign-off, `ab36313` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 in control; each survivor caught by the clock-gate check or proved equivalent | sign-off, `ab36313` |

### Size

The requirements estimated about 50,000 cells. That was an estimate made
before any synthesis, and the specification (*Errai-RMSC specification*,
Planned size) replaces it with a plan derived from the measured counts. The
complete function at the largest direction count the architects accept
(`NUM_DIRECTIONS` = 6) synthesizes to 20,491 cells and places at 22,641, and
two to six directions gave 12,492 to 20,197 cells at the first synthesis
(run record *Cell counts by NUM_DIRECTIONS*). No unit was cut or padded to move the count.

| Figure | Cells |
|---|---|
| Requirements' estimate | about 50,000 |
| Corrected plan (specification, at six directions) | about 22,600 placed |
| Sign-off's size setting (twice the plan) | 45,000 |
| Measured, run of `ab36313` | 20,491 cells at synthesis, 22,641 placed (taps, fill and SRAMs aside) |

### Latency in every netlist

The testbench measures the delay of every output pixel against its input
and fails unless it is four line times plus exactly 28 cycles. Sign-off runs
the testbench on the RTL and, from three random starts and from all ones, on
the synthesized and the final netlist. In the run of `ab36313` the workload's
log gave, for each:

| Netlist | Log of the run (`build/signoff/rmsc/`) | Report line |
|---|---|---|
| RTL | `bench/run.test=workload.log` | `FIGURE latency_cycles 28`, `BENCH PASS` |
| Synthesized | `gatesim/synth/run.test=workload.{seed1,seed2,seed3,ones}.log` | `FIGURE latency_cycles 28`, `BENCH PASS` in each |
| Final | `gatesim/final/run.test=workload.{seed1,seed2,seed3,ones}.log` | `FIGURE latency_cycles 28`, `BENCH PASS` in each |

The locked goal on `bench_latency_cycles` (28 exactly) passed in the same run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rmsc.sv` is the top |
| `model/`, `tb/` | Reference model, the self-checking testbench and the project's own benches (reset, two instances, clock gates, scan shift) |
| `doc/` | Specification, interface, design review, integration notes |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Layout stages (OpenROAD commands) and their settings |
| `tools/` | Everything that names a particular tool: synthesis script, make include, versions |
| `scripts/` | The project's own checks (floorplan and scan, scan chains, per-stage slack, Vt share, utilization, SRAM hold, the clone list, the views' read-back) and the placement picture coloured by unit |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `runs/` | The table of runs and a record of each run that decided something |

## Building and testing

The build needs the installed ASAP7 kit and flow scripts (`$FLOW_HOME`), the
tools listed in `tools/README.rst`, OpenROAD for pictures and checks, and
the sign-off command `signoff`. `build/` is the only output folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check, the two-instance bench, the clock-gate check and its gate-open bugs, then synthesis to a stitched global placement, the equivalence checks, the early sign-off and the floorplan check |
| `make reset-check` | The four-state simulation in which no output may be unknown after reset |
| `make bench` | Every testbench run in the simulator |
| `make bench-pair` | Two instances on one ring switching configuration at one start of frame |
| `make gate-check` | Each stage clock gate passes edges only inside its rows' enable windows and during reset |
| `make gate-check-bugs` | The gate check on copies of the RTL with a gate held open (`tests/cases/gate_open_*.patch`), each of which must fail |
| `make equiv` | The equivalence check of the RTL against the global placement |
| `make equiv-clones` | The proof of the cloned, stitched netlist against the global placement (`make equiv-clones-bugs` runs it on damaged copies, each of which must fail) |
| `make synth` | Synthesis |
| `make place` | Layout through detailed placement |
| `make report picture` | Placed timing and the placed layout picture |
| `make final-picture` | The routed layout picture (`doc/images/routed.png`) |
| `make final` | Clock tree, routing, the final DEF and the GDS |
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF at SS and FF, SDC of both modes, netlist, the stage-slack table and the clone list |
| `make views-check` | Reads each view back in a session of its own and compares the port arcs with the routed database |
| `make scan-shift vt-share utilization hold-buffers clone-list` | The project's checks of the final layout: scan shift through every chain, Vt share, utilization, hold into the SRAMs, the clone list |
| `make check-clocks` | Insertion delay, skew and port-register arrival at SS and FF |
| `make stage-slack` | Worst setup slack of each pipeline stage of the routed design at SS |
| `make signoff` | Everything to GDS, then the sign-off command and the project's own checks (`SIGNOFF_OPTIONS=--release` applies the release bars, and `SIGNOFF_OPTIONS=--record` in a run of its own records the figures) |

Sign-off is `signoff run signoff/rmsc.toml`; only `SIGNOFF PASS` signs the
block off.
