# Errai-RMSC

Errai-RMSC is a Quad-Bayer remosaic engine with false-color and moiré
suppression. It turns the raw stream of a 50-megapixel Quad-Bayer sensor
into a standard RGGB Bayer stream at one pixel per clock, with a fixed
latency of four line times plus 28 cycles, and is hardened as one flat
ASAP7 block (`rmsc`) with eight 2048 x 39 SRAMs. The sensor's logic die
carries two instances, each on a 4,096-column segment of every row.

![Routed layout](doc/images/routed.png)

The picture shows the routed block of release 1.1 (`make final-picture`
draws it from the ECO's DEF): the eight SRAMs stand flush with the north
edge in facing pairs, raw row buffer west and chroma row buffer east, and the
logic sits in the band below them and in the middle gap between the banks.

**Status: release 1.1, signed off at the block level.** Release 1.1 is the
release 1.0 layout with a functional ECO on its routed database. The ECO's
sign-off configuration (`signoff/rmsc_eco.toml`) ended in SIGNOFF PASS with
the release bars, and its project checks passed, in the whole run of commit
`0636ff2` (run record *Release 1.1 run*). The 1.0 layout, timed again
under the new shift-mode constraints, passes every check but one listed
item, the hold of `scan_en` in shift mode (-14.1 ps at FF), which the ECO
mends. The release bars allow no open item, so the 1.0 configuration's run
in the same `make signoff` ended in SIGNOFF FAIL on it alone.

## Release 1.1

Release 1.1 is commit `0636ff2`. Later commits change documents, and one
make variable (the cone proof's list of libraries, which now takes the same
files from the equivalence check's list). It makes four changes to release
1.0:

- **CANCEL (0x08).** A new write-only ring register withdraws a commit with
  AT_FRAME that is still waiting for its frame, provided that the target is
  2 to 128 frames ahead of FRAME (*Errai-RMSC interface*, register CANCEL,
  and *Errai-RMSC specification*, *Commit cancel*). The RTL and test
  changes are patches in `eco/`, which `make eco-src` applies to a copy of
  the frozen sources in `build/eco/src`.
- **The ECO.** `make eco` synthesizes the patched copy with the released
  script and runs `flow/eco.tcl` on the routed 1.0 database. It copies the
  fan-in cones of the six ring-node registers that the patch changes into
  the database, sweeps eight dead gates, places only the new cells with
  every other cell locked, routes incrementally and writes stage `7_eco`
  (run record *Release 1.1 ECO on the routed database*).
- **Scan enable timed in shift mode.** The shift constraints time `scan_en`
  as an input on the shift budget. The 1.0 layout misses hold there by
  14.1 ps at FF (run record *Scan enable in shift mode*), and the ECO adds
  two buffers after the port buffer of `scan_en`.
- **Views from sign-off's parasitics.** `make views` writes the Liberty
  models, one for each mode and corner, and the SPEF from the parasitics of
  the sign-off run of the same database (run record *Views on sign-off's
  parasitics*).

What stayed byte for byte: the locked sources rebuild the 1.0 database.
In the clean run of `0636ff2` the synthesized netlist, the final DEF and the
final netlist equal those of the release 1.0 run, and the GDS differs only
in the dates of its records. The ECO keeps the ports, pins and their order, the outline,
the clock tree and the place of every cell of 1.0 that it does not sweep
(sign-off's frozen check).
It adds 80 cells (78 for CANCEL, 2 on `scan_en`), removes 8, resizes and
moves none, and reroutes 191 nets.

![Area changed by the ECO](doc/images/eco_area.png)

The cells that the ECO added are green and the nets they drive yellow
(`make eco-picture`). Most of them sit in the ring node's area in the
southwest of the logic band, and the two `scan_en` buffers sit beside its
port buffer further east.

The test command (`make ci`, through `.ci/run` on a clean clone with an
empty HOME) passed in 14 min 24 s on the sources of this release.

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
  1.0 run and two reruns on its database left 95 of 12,066, and a clean run
  of `38a62cc` on another machine left 319 (run record *Release run*,
  section *Open compare points of the rtl check*). The runs of release 1.1
  give their own counts in run record *Release 1.1 run*.
- CI's proof of the cloned netlist against the global placement starts from
  all registers at zero and runs on open tools, since the equivalence check
  found no start for the clones (run record *Equivalence of the stitched
  netlist*).
- The clock-gate check runs on the RTL only. Mutant 30 of the draw changes
  no output, as a formal proof shows, so no test can catch it
  (run record *First mutant run*, section *Draw of commit 8f830f5*).
- The pair procedure for CANCEL on both instances is not covered by a run,
  and the pixel-reset hazard of CANCEL is stated as a firmware rule, not
  closed in the design (*Errai-RMSC design review*, R12 and R14).

The views are rebuilt with `make views` (GDS, LEF, Liberty of each mode at
SS and FF, SPEF at each corner, the netlist, SDC for the functional and the
scan shift mode, the stage-slack table and the clone list, in
`build/views/`) and read back with `make views-check`, of release 1.1 unless
`VIEWS_DATABASE` and `VIEWS_SIGNOFF` name the 1.0 pair. The integration
notes (*Errai-RMSC integration notes*) give what a die needs from them and
what changed for it.

## Release 1.0

Release 1.0 is commit `ab36313`, tagged `v1.0`. Its whole run with the
release bars ended in SIGNOFF PASS with nothing open (run record *Release
run*). Its RTL, model, testbenches, design list, synthesis script,
functional and common constraints and the layout stages through `6_final`
are locked, so `make` rebuilds its database exactly.

## RTL freeze

The RTL is frozen at commit `6222450`, with the fixed pipeline delay
L = 28 cycles (output pixel (x, r) leaves 28 cycles after input pixel
(x, r + 4)). A later change to the RTL needs a reason from a report, a
review or a failing test, named in its commit message.

## Targets and results

The release 1.1 column comes from the whole run of commit `0636ff2`
(`make signoff`, the ECO's configuration and the project's steps on stage
`7_eco`), and the release 1.0 column from the release run of commit
`ab36313`, whose shift constraints still held `scan_en`. "sign-off" marks
the sign-off command's checks, and the other names are the project's own
steps of `make signoff`. Timing through the SRAMs rests on their
typical-only view (derated by 10%), so those figures are estimates.

| Target | Specification | Release 1.1, `0636ff2` | Release 1.0, `ab36313` | Run |
|---|---|---|---|---|
| Pixel clock setup at SS, 0.63 V, 100 C | 941 ps, slack >= 0 | +67.2 ps (func), +303.8 ps (shift) | +67.2 ps (func), +327.7 ps (shift) | sign-off |
| Hold at FF | slack >= 0 | +8.3 ps (func), +8.2 ps (shift, `scan_en` timed) | +8.3 ps (both modes) | sign-off |
| Ring clock | 20 ns | met in both modes | met in both modes | sign-off |
| Input delay, west edge | 380 ps | met (from the mean clock arrival) | met | sign-off |
| Output delay, east edge | 470 ps | met (from the mean clock arrival) | met | sign-off |
| Insertion delay at SS | <= 350 ps | 290.4 ps over 3,635 sinks, SRAM pins included | 290.4 ps | check-clocks |
| Skew at SS | <= 80 ps | 66.3 ps over the same sinks | 66.3 ps | check-clocks |
| Port registers from the mean arrival | <= 47 ps | 6.1 ps at SS, 2.1 ps at FF | 6.1 ps, 2.1 ps | check-clocks |
| Outline | 1.3:1, 53% at the first floorplan | die 273.402 x 210.330 um (1.300:1), 53.02% | the same | utilization (1.0 also check-floorplan) |
| Die area (locked at RTL freeze) | <= 57,600 um2 | 57,504.6 um2 | 57,504.6 um2 | sign-off goals |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 signals, supply pins on M9 | the same | sign-off routing |
| DRC | no class beyond a stock block's | none beyond a stock block's | none beyond a stock block's | sign-off |
| Static IR drop | <= 3% per rail | 1.90% on VDD, 2.26% on VSS, at 49.4 mW (TT, workload) | 1.90%, 2.26%, at 49.4 mW | sign-off |
| SLVT share | <= 32% of cells | 0% (LVT and RVT only) | 0% | vt-share |
| Size | about 22,600 placed cells (corrected plan, below) | 20,410 cells at synthesis of the patched RTL, 22,713 placed | 20,491 and 22,641 | sign-off size, vt-share |
| Setup slack by pipeline stage at SS | every datapath stage positive, arithmetic stages within 150 ps | worst +56.7 ps, spread 141.9 ps | the same | stage-slack |
| Clone list | each clone with its source and fanout | 24 registers, 170 clones | the same | clone-list |
| Latency | 4 lines + L, L <= 32, frozen at 28 | L = 28 on every pixel, in every netlist (below) | the same | sign-off bench, gatesim and goals |
| Frame time, two instances at 30 fps | <= 33,333 us | 23,704 us | 23,704 us | sign-off goals |
| Full-width rows in the workload | >= 4,096 pixels | 4,096 | 4,096 | sign-off goals |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches, patched bench | 100%, 99.4% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20, drawn on the patched RTL; the survivors are 1.0's | 27 of 30, 18 of 20 | sign-off |
| ECO: start cells moved | none | 0 | | sign-off frozen and goals |
| ECO: cells added | at most twice the 153 gates of the changed cones at synthesis | 80 (8 removed, 0 resized) | | sign-off frozen and goals |
| ECO: nets rerouted | counted | 191 | | sign-off frozen and goals |

Timed again under the shift constraints of release 1.1, the 1.0 layout
misses hold in shift mode by 14.1 ps at FF (8.0 ps at SS), from `scan_en` to
six scan-enable pins. That item stands in `signoff/pending` for the 1.0
configuration only, and every other check of the 1.0 run passed (run record
*Release 1.1 run*).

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
| Measured, release 1.1 run of `0636ff2` | 20,410 cells at synthesis of the patched RTL, 22,713 placed in the ECO |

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
In the release 1.1 run of `0636ff2`, the same logs of the ECO's configuration
(`build/signoff/rmsc_eco/`) gave the same lines for the patched RTL, the
patched synthesis and the ECO's final netlist, and the goal passed there too.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rmsc.sv` is the top (release 1.0, locked) |
| `eco/` | Release 1.1's patches to the RTL, model and testbench, and the patched design list |
| `model/`, `tb/` | Reference model, the self-checking testbench and the project's own benches (reset, two instances, clock gates, scan shift) |
| `doc/` | Specification, interface, design review, integration notes |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Layout stages (OpenROAD commands) and their settings, the ECO stage (`eco.tcl`) among them |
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
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the same lock, design and bench checks of the ECO's configuration on the patched copy, the four-state reset check, the two-instance bench, the clock-gate check and its gate-open bugs, then synthesis to a stitched global placement, the equivalence checks, the early sign-off and the floorplan check |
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
| `make final-picture` | The routed layout picture of release 1.1 (`doc/images/routed.png`; `PICTURE_STAGE=6_final` draws 1.0) |
| `make final` | Clock tree, routing, the final DEF and the GDS of release 1.0 |
| `make eco-src` | The frozen RTL, model and testbenches copied to `build/eco/src` with the patches in `eco/` applied |
| `make eco-synth` | Synthesis of the patched copy with the released script |
| `make eco` | The ECO stage on the routed 1.0 database: stage `7_eco` (database, DEF, netlist and GDS) in `build/flow/` |
| `make eco-picture` | The ECO's area with the new cells marked (`doc/images/eco_area.png`) |
| `make views` | Hand-off views of release 1.1 in `build/views/`: GDS, LEF, Liberty of each mode and SPEF at SS and FF from sign-off's parasitics, SDC of both modes, netlist, the stage-slack table and the clone list |
| `make views-check` | Reads each view back in a session of its own and compares the port arcs with the database on sign-off's parasitics |
| `make scan-shift vt-share utilization hold-buffers clone-list` | The project's checks of the final layout: scan shift through every chain, Vt share, utilization, hold into the SRAMs, the clone list |
| `make check-clocks` | Insertion delay, skew and port-register arrival at SS and FF |
| `make stage-slack` | Worst setup slack of each pipeline stage of the routed design at SS |
| `make signoff` | The 1.0 layout to GDS and the ECO on it, then for each the sign-off command and the project's own checks (`SIGNOFF_OPTIONS=--release` applies the release bars, and `SIGNOFF_OPTIONS=--record` in a run of its own records the figures) |

Sign-off is `signoff run signoff/rmsc_eco.toml` for release 1.1 and
`signoff run signoff/rmsc.toml` for the 1.0 layout; only `SIGNOFF PASS`
signs a configuration off.
