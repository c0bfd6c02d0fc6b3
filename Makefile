# Errai-RMSC build: synthesis, layout through placement, and the CI checks

SHELL := /bin/bash
.DEFAULT_GOAL := place
export FLOW_HOME ?= /opt/orfs/flow

RTL = rtl/rmsc_pkg.sv $(filter-out rtl/rmsc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC = $(sort $(wildcard constraints/*.sdc))
# Synthesis and layout read only the functional constraints, so a change to
# the shift constraints leaves their stages as built.
FLOW_SDC = constraints/rmsc_common.sdc constraints/rmsc_func.sdc
NUM_DIRECTIONS ?=
FLOW_THREADS ?= 8

# Speed grade
# Without GRADE, make builds the 1.0625 GHz grade: release 1.0's layout in
# build/, on which the ECO of release 1.1 stands. GRADE=1200 lays out the
# 1.2 GHz grade afresh from the patched RTL in build/grade_1200, with the same
# stage scripts, which read the grade from FLOW_GRADE. GRADE_BUILD names
# another folder for a trial.
GRADE ?=
ECO_SRC = build/eco/src
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
# Release 1.3's sources and the rehearsal's, each in a patched copy
SPARE_SRC = build/spare/src
SPARE_PATCHES = $(sort $(wildcard eco/[1-4][0-9]_*.patch))
SPARE_RTL = $(addprefix $(SPARE_SRC)/,$(RTL) rtl/rmsc_revision_bit.sv)
METAL_SRC = build/metal/src
METAL_PATCHES = $(sort $(wildcard rehearsal/*.patch))
METAL_RTL = $(addprefix $(METAL_SRC)/,$(RTL) rtl/rmsc_revision_bit.sv)
# Release 1.4, the 1.2 GHz grade's second base layer (BASE=2)
BASE2_SRC = build/base2/src
BASE2_PATCHES = $(SPARE_PATCHES) $(sort $(wildcard eco/5[0-9]_*.patch))
BASE2_RTL = $(addprefix $(BASE2_SRC)/,$(RTL) rtl/rmsc_revision_bit.sv)
BASE ?=
# Release 1.5, the tall-outline derivative of release 1.3 at 1.0625 GHz
# (OUTLINE=tall), laid out afresh in build/tall
TALL_SRC = build/tall/src
TALL_PATCHES = $(SPARE_PATCHES) $(sort $(wildcard eco/6[0-9]_*.patch))
TALL_RTL = $(addprefix $(TALL_SRC)/,$(RTL) rtl/rmsc_revision_bit.sv)
OUTLINE ?=
# A fresh layout (base 2 or the derivative) places its own spares and
# REVISION pairs and ends at 6_final.
FRESH = $(or $(BASE),$(OUTLINE))
SPARE_SITES ?= $(if $(OUTLINE),flow/spare_sites_tall.csv,$(if $(BASE),flow/spare_sites_base2.csv))
ifneq ($(OUTLINE),)
ifneq ($(OUTLINE)/$(GRADE)/$(BASE),tall//)
$(error unknown outline OUTLINE=$(OUTLINE) GRADE=$(GRADE) BASE=$(BASE), only OUTLINE=tall alone)
endif
GRADE_BUILD ?= build/tall
SYNTH_RTL = $(TALL_RTL)
SIGNOFF_CONFIG = signoff/rmsc_tall.toml
FRESH_SIGNOFF = build/signoff/rmsc_tall
else ifneq ($(BASE),)
ifneq ($(GRADE)/$(BASE),1200/2)
$(error unknown base layer GRADE=$(GRADE) BASE=$(BASE), only GRADE=1200 BASE=2)
endif
GRADE_BUILD ?= build/base2
SYNTH_RTL = $(BASE2_RTL)
SIGNOFF_CONFIG = signoff/rmsc_1200_base2.toml
FRESH_SIGNOFF = build/signoff/rmsc_1200_base2
else ifeq ($(GRADE),)
GRADE_BUILD ?= build
SYNTH_RTL = $(RTL)
SIGNOFF_CONFIG = signoff/rmsc.toml
else ifeq ($(GRADE),1200)
GRADE_BUILD ?= build/grade_1200
SYNTH_RTL = $(ECO_RTL)
SIGNOFF_CONFIG = signoff/rmsc_1200.toml
else
$(error unknown GRADE '$(GRADE)', not empty or 1200)
endif
SYNTH_DIR = $(GRADE_BUILD)/synth
FLOW_DIR = $(GRADE_BUILD)/flow
export FLOW_GRADE = $(GRADE)
export FLOW_BASE = $(BASE)
export FLOW_OUTLINE = $(OUTLINE)
# TALL_FLOORPLAN names one of the tall outline's trial floorplans (row,
# row_cut or gap_cut), for the run record of its floorplan.
TALL_FLOORPLAN ?=
export FLOW_TALL_FLOORPLAN = $(TALL_FLOORPLAN)
export FLOW_GRADE_BUILD = $(GRADE_BUILD)

include tools/flow.mk
include tools/sim.mk

.PHONY: synth floorplan place report picture cell-counts ci ci-flow equiv equiv-clones equiv-clones-bugs early check-floorplan FORCE

# Stage keys
# A key is a hash of everything that its stage reads, the key of the stage
# before included. It is rewritten only when that hash changes, and stages
# depend on keys rather than on their inputs' dates, so a stage reruns when
# the content of an input changes and not when a checkout touches a file.
# Makes that run side by side may write one key at once, so each writes a
# file of its own first.
define write_key
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(1)'; for file in $(filter-out FORCE,$^); do echo "$$file"; cat "$$file"; done; } \
	  | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

# Step lists
# Each step runs even when one before it failed, and the last line counts
# them; the list fails if any step failed.
define run_steps
passed=0; failed=0; \
	for step in $(1); do \
	  echo "== $$step"; \
	  if eval "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Synthesis
synth: $(SYNTH_DIR)/rmsc.v

$(SYNTH_DIR)/rmsc.key: $(SYNTH_RTL) $(FLOW_SDC) tools/synth.tcl FORCE
	$(call write_key,NUM_DIRECTIONS=$(NUM_DIRECTIONS)$(if $(GRADE), GRADE=$(GRADE))$(if $(BASE), BASE=$(BASE))$(if $(OUTLINE), OUTLINE=$(OUTLINE)))

$(SYNTH_DIR)/rmsc.v: $(SYNTH_DIR)/rmsc.key
	$(SYNTHESIS) $(SYNTH_DIR) "$(NUM_DIRECTIONS)" $(FLOW_THREADS) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }

# Layout stages, each from the database of the one before
FLOW_COMMON = flow/settings.tcl flow/load.tcl $(FLOW_SDC)

$(FLOW_DIR)/2_1_floorplan.key: $(SYNTH_DIR)/rmsc.key flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call write_key,$(FLOOR_TRIAL)$(if $(TALL_FLOORPLAN), TALL_FLOORPLAN=$(TALL_FLOORPLAN)))

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/2_1_floorplan.key | $(SYNTH_DIR)/rmsc.v
	$(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/2_1_floorplan.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/2_1_floorplan.log; exit 1; }

define layout_stage
$(FLOW_DIR)/$(1).key: $(FLOW_DIR)/$(3).key flow/$(2).tcl $(FLOW_COMMON) FORCE
	$$(call write_key)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).key | $(FLOW_DIR)/$(3).odb
	$$(LAYOUT) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,2_2_macros,macros,2_1_floorplan))
$(eval $(call layout_stage,2_3_pins,pins,2_2_macros))
$(eval $(call layout_stage,2_4_taps,taps,2_3_pins))
$(eval $(call layout_stage,2_5_grid,power_grid,2_4_taps))
$(eval $(call layout_stage,2_6_scan,scan_swap,2_5_grid))

# A new base layer places its spare clusters ahead of global placement, and
# its REVISION pairs after placement.
# FLOOR_TRIAL=1 places a fresh layout without them, for judging a floorplan
# before its spare sites exist.
FLOOR_TRIAL ?=
export FLOW_FLOOR_TRIAL = $(FLOOR_TRIAL)
ifeq ($(if $(FLOOR_TRIAL),,$(FRESH)),)
GLOBAL_INPUT = 2_6_scan
CTS_INPUT = 3_3_place
else
GLOBAL_INPUT = 2_7_spare
CTS_INPUT = 3_4_pairs
$(eval $(call layout_stage,2_7_spare,spare_clusters,2_6_scan))
$(eval $(call layout_stage,3_4_pairs,revision_pairs,3_3_place))
$(FLOW_DIR)/2_7_spare.key: flow/spare_common.tcl flow/free_place.tcl flow/spare_plan.csv $(SPARE_SITES)
$(FLOW_DIR)/3_4_pairs.key: flow/spare_common.tcl flow/free_place.tcl
endif

$(eval $(call layout_stage,3_1_global,global_place,$(GLOBAL_INPUT)))
$(eval $(call layout_stage,3_1_clone,clone_registers,3_1_global))
$(eval $(call layout_stage,3_2_stitch,scan_stitch,3_1_clone))
$(eval $(call layout_stage,3_3_place,detail_place,3_2_stitch))


# The 1.2 GHz grade and the tall outline copy their pins from the 1.0625 GHz
# grade's layout. BASE and OUTLINE go empty too, because a variable of the
# command line reaches the inner make, which would otherwise refuse them
# without the grade.
ifneq ($(GRADE)$(OUTLINE),)
$(FLOW_DIR)/2_3_pins.key: build/flow/2_3_pins.def

build/flow/2_3_pins.def:
	$(MAKE) --no-print-directory GRADE= BASE= OUTLINE= build/flow/2_3_pins.odb

build/flow/2_1_floorplan.def:
	$(MAKE) --no-print-directory GRADE= BASE= OUTLINE= build/flow/2_1_floorplan.odb
endif

floorplan: $(FLOW_DIR)/2_6_scan.odb
place: $(FLOW_DIR)/3_3_place.odb

# Placed timing and the layout picture
report: $(FLOW_DIR)/reports/placed_summary.txt

$(FLOW_DIR)/reports/placed_summary.txt: $(FLOW_DIR)/3_3_place.odb flow/report_placed.tcl
	$(LAYOUT) flow/report_placed.tcl > $(FLOW_DIR)/report_placed.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/report_placed.log; exit 1; }

picture: $(FLOW_DIR)/reports/placed.png

$(FLOW_DIR)/reports/placed.png: $(FLOW_DIR)/3_3_place.odb flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(FLOW_DIR)/3_3_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }

# Routed layout picture of release 1.1 (doc/images/routed.png), or with
# GRADE=1200 of the 1.2 GHz grade (doc/images/routed_1200.png);
# PICTURE_STAGE=6_final without a grade draws release 1.0
.PHONY: final-picture
PICTURE_STAGE ?= $(if $(GRADE),6_final,7_eco)
final-picture: $(FLOW_DIR)/reports/routed.png

$(FLOW_DIR)/reports/routed.png: $(FLOW_DIR)/$(PICTURE_STAGE).odb flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(FLOW_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture_final.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/picture_final.log; exit 1; }

# Cell counts of the first synthesis for each NUM_DIRECTIONS
cell-counts:
	@mkdir -p $(SYNTH_DIR)
	@for directions in 2 3 4 5 6; do \
	  $(SYNTHESIS) $(SYNTH_DIR)/directions_$$directions $$directions $(FLOW_THREADS) $(RTL) \
	    > $(SYNTH_DIR)/directions_$$directions.log 2>&1 || exit 1; \
	  echo "NUM_DIRECTIONS=$$directions $$(grep -h '^cells\|^registers\|^area' $(SYNTH_DIR)/directions_$$directions/results.txt | tr '\n' ' ')"; \
	done

# CI: the sign-off's source checks with coverage, the lock and design checks
# of the ECO's patched copy, the reset check, the
# two-instance benches, the CANCEL runs of the patched copy (pair procedure,
# reset sweep and the forbidden window) and the stage clock-gate check with
# its gate-open bugs,
# then synthesis to a stitched global placement, equivalence, the early
# sign-off on the placed DEF, and the floorplan and scan targets, for the
# 1.0 layout and again for the 1.2 GHz grade with its lock and design checks,
# then the lock, design and bench of release 1.3, whose patched copy holds
# release 1.1's CANCEL too, and of metal revision 1 on it, and the lock and
# design of the other configurations
# Each step runs even when one before it failed, and the last line counts them
CI_STEPS = $(CI_SIMULATION_STEPS) $(CI_LAYOUT_STEPS)
CI_SIMULATION_STEPS = \
  "signoff run signoff/rmsc.toml --only lock,design,bench,coverage,mutants -j $(FLOW_THREADS) --out build/signoff/ci" \
  "$(MAKE) --no-print-directory reset-check" \
  "$(MAKE) --no-print-directory bench-pair" \
  "$(MAKE) --no-print-directory gate-check" \
  "$(MAKE) --no-print-directory gate-check-bugs" \
  "$(MAKE) --no-print-directory spare-src && signoff run signoff/rmsc_spare.toml --only lock,design,bench -j $(FLOW_THREADS) --out build/signoff/ci_spare" \
  "signoff run signoff/rmsc_1200_spare.toml --only lock,design -j $(FLOW_THREADS) --out build/signoff/ci_1200_spare"
CI_LAYOUT_STEPS = \
  "$(MAKE) --no-print-directory eco-src && signoff run signoff/rmsc_eco.toml --only lock,design -j $(FLOW_THREADS) --out build/signoff/ci_eco" \
  "$(MAKE) --no-print-directory bench-pair-cancel bench-cancel-sweep bench-cancel-hazard" \
  "$(MAKE) --no-print-directory ci-flow" \
  "signoff run signoff/rmsc_1200.toml --only lock,design -j $(FLOW_THREADS) --out build/signoff/ci_1200" \
  "$(MAKE) --no-print-directory ci-flow GRADE=1200" \
  "$(MAKE) --no-print-directory metal-src && signoff run signoff/rmsc_metal.toml --only lock,design -j $(FLOW_THREADS) --out build/signoff/ci_metal" \
  "signoff run signoff/rmsc_1200_metal.toml --only lock,design -j $(FLOW_THREADS) --out build/signoff/ci_1200_metal" \
  "$(MAKE) --no-print-directory base2-src && signoff run signoff/rmsc_1200_base2.toml --only lock,design -j $(FLOW_THREADS) --out build/signoff/ci_1200_base2" \
  "$(MAKE) --no-print-directory tall-src && signoff run signoff/rmsc_tall.toml --only lock,design -j $(FLOW_THREADS) --out build/signoff/ci_tall" \
  "$(MAKE) --no-print-directory m1-src && signoff run signoff/rmsc_spare_m1.toml --only lock,design,bench -j $(FLOW_THREADS) --out build/signoff/ci_spare_m1" \
  "signoff run signoff/rmsc_1200_spare_m1.toml --only lock,design -j $(FLOW_THREADS) --out build/signoff/ci_1200_spare_m1" \
  "$(BASE2) m1-src && signoff run signoff/rmsc_1200_base2_m1.toml --only lock,design -j $(FLOW_THREADS) --out build/signoff/ci_1200_base2_m1" \
  "$(TALL) m1-src && signoff run signoff/rmsc_tall_m1.toml --only lock,design -j $(FLOW_THREADS) --out build/signoff/ci_tall_m1"

# The two lists share no build folder, so they run side by side: release
# 1.3's patched copy is made and read in the first, and the ECO's copy,
# which the CANCEL runs and the 1.2 GHz grade's flow read, in the second,
# with the rehearsal's, base 2's, the derivative's and metal revision 1's. Each log is printed
# when both have ended.
ci:
	@mkdir -p build/ci
	@( $(call run_steps,$(CI_SIMULATION_STEPS)) ) > build/ci/simulation.log 2>&1 & simulation=$$!; \
	( $(call run_steps,$(CI_LAYOUT_STEPS)) ) > build/ci/layout.log 2>&1 & layout=$$!; \
	wait $$simulation; simulation_status=$$?; \
	wait $$layout; layout_status=$$?; \
	echo "== simulation and lock steps"; cat build/ci/simulation.log; \
	echo "== layout steps"; cat build/ci/layout.log; \
	test $$simulation_status -eq 0 -a $$layout_status -eq 0

ci-flow: $(FLOW_DIR)/3_2_stitch.odb
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory equiv-clones
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan

# Equivalence of the cloned, stitched netlist with the global placement.
# The equivalence check gave no answer on this pair in any setup (clones
# have no reset), so an open-tool proof from all registers at zero stands in
# for it. EQUIV_CLONES_DAMAGE=N applies case N of the damage cases to a copy
# of the cloned netlist first.
EQUIV_CLONES_CASES = tests/cases/equiv_clone_damage.txt
EQUIV_CLONES_DIR = build/equiv_clones
EQUIV_CLONES_TIMEOUT_S ?= 900
EQUIV_CLONES_DAMAGE ?=

equiv-clones: $(FLOW_DIR)/3_2_stitch.odb scripts/equiv_clones.py flow/equiv_netlist.tcl tb/models/ICGx1_ASAP7_75t_R.sv
	@mkdir -p $(EQUIV_CLONES_DIR)
	@for stage in 3_1_global 3_2_stitch; do \
	  EQUIV_STAGE=$$stage EQUIV_NETLIST=$(EQUIV_CLONES_DIR)/$$stage.v $(LAYOUT) flow/equiv_netlist.tcl \
	    > $(EQUIV_CLONES_DIR)/$$stage.log 2>&1 || { tail -n 20 $(EQUIV_CLONES_DIR)/$$stage.log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/equiv_clones.py --gold $(EQUIV_CLONES_DIR)/3_1_global.v --gate $(EQUIV_CLONES_DIR)/3_2_stitch.v \
	  --work $(EQUIV_CLONES_DIR)/$(if $(EQUIV_CLONES_DAMAGE),damaged,proof) --model tb/models/ICGx1_ASAP7_75t_R.sv \
	  --macro-lib $(filter %fakeram7_2048x39.lib,$(EQUIV_LIBS)) \
	  $(addprefix --lib ,$(filter-out %fakeram7_2048x39.lib,$(EQUIV_LIBS))) \
	  --yosys $(YOSYS) --abc $(ABC) --timeout $(EQUIV_CLONES_TIMEOUT_S) $(if $(EQUIV_CLONES_DAMAGE),--damage-file $(EQUIV_CLONES_CASES) --damage $(EQUIV_CLONES_DAMAGE))

# Each damage case must fail the proof
equiv-clones-bugs: $(EQUIV_CLONES_CASES)
	@cases=$$(grep -cv '^#\|^$$' $(EQUIV_CLONES_CASES)); missed=0; \
	test $$cases -gt 0 || { echo "no damage cases"; exit 1; }; \
	for case in $$(seq 1 $$cases); do \
	  if $(MAKE) --no-print-directory equiv-clones EQUIV_CLONES_DAMAGE=$$case; then \
	    echo "damage case $$case: missed"; missed=$$((missed + 1)); \
	  else echo "damage case $$case: caught"; fi; \
	done; \
	echo "$$missed of $$cases damaged netlists missed"; \
	test $$missed -eq 0

# Each damaged gate must end its netlist proof in a difference, not in a
# missing answer. The undamaged netlist must pass first, or a difference says
# nothing about the damage. Arguments: proof target, result name (also the
# start of its variables), folder, case file.
define equiv_bugs
	@$(MAKE) --no-print-directory $(1) > $(3)_undamaged.log 2>&1; \
	grep '^$(2) EQUIV' $(3)_undamaged.log || tail -n 5 $(3)_undamaged.log; \
	grep -q '^$(2) EQUIV PASS' $(3)_undamaged.log || { echo "undamaged netlist not proved, no case run"; exit 1; }
	@cases=0; missed=0; \
	while read -r instance old new; do \
	  case "$$instance" in ''|'#'*) continue;; esac; \
	  cases=$$((cases + 1)); \
	  $(MAKE) --no-print-directory $(1) $(2)_EQUIV_DAMAGE="$$instance $$old $$new" \
	    $(2)_EQUIV_DIR=$(3)_damage_$$cases > $(3)_damage_$$cases.log 2>&1; \
	  if grep -q '^$(2) EQUIV FAIL: not equivalent' $(3)_damage_$$cases.log; then \
	    echo "damage case $$cases ($$instance $$old to $$new): caught"; \
	  else \
	    echo "damage case $$cases ($$instance $$old to $$new): missed"; missed=$$((missed + 1)); \
	  fi; \
	  grep '^damaged:\|^$(2) EQUIV' $(3)_damage_$$cases.log; \
	done < $(4); \
	echo "$$missed of $$cases damaged netlists missed"; \
	test $$cases -gt 0 && test $$missed -eq 0
endef

BASE2_EQUIV_CASES = tests/cases/equiv_base2_damage.txt
TALL_EQUIV_CASES = tests/cases/equiv_tall_damage.txt

.PHONY: base2-equiv-bugs tall-equiv-bugs
base2-equiv-bugs: $(BASE2_EQUIV_CASES)
	$(call equiv_bugs,base2-equiv,BASE2,$(BASE2_EQUIV_DIR),$(BASE2_EQUIV_CASES))

tall-equiv-bugs: $(TALL_EQUIV_CASES)
	$(call equiv_bugs,tall-equiv,TALL,$(TALL_EQUIV_DIR),$(TALL_EQUIV_CASES))

early: $(FLOW_DIR)/3_2_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_2_stitch.def

# FLOORPLAN_CHECK_FIRST names another first floorplan, FLOORPLAN_CHECK_PLACED
# another placed design.
FLOORPLAN_CHECK_FIRST ?= $(FLOW_DIR)/2_1_floorplan.def
FLOORPLAN_CHECK_PLACED ?= $(FLOW_DIR)/3_2_stitch.def

check-floorplan: $(FLOW_DIR)/3_2_stitch.odb scripts/check_floorplan.tcl
	CHECK_FLOORPLAN_DEF=$(FLOORPLAN_CHECK_FIRST) CHECK_DEF=$(FLOORPLAN_CHECK_PLACED) $(if $(FRESH),CHECK_SPARES='spare_c*') \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# Floorplan cases of the tall outline: release 1.3's wide floorplan, a die
# stretched past the area bound, and a channel narrowed by one SRAM's move.
# The undamaged layout must pass first, and each case must fail with its
# own FAIL line.
.PHONY: check-floorplan-bugs
FLOORPLAN_DAMAGE = tests/cases/floorplan_damage.py
FLOORPLAN_BUGS_DIR = $(GRADE_BUILD)/checks/floorplan_bugs

check-floorplan-bugs: $(FLOW_DIR)/3_2_stitch.odb build/flow/2_1_floorplan.def $(FLOORPLAN_DAMAGE) scripts/check_floorplan.tcl
	@test "$(OUTLINE)" = tall || { echo "the floorplan cases are of the tall outline: make OUTLINE=tall check-floorplan-bugs"; exit 1; }
	@mkdir -p $(FLOORPLAN_BUGS_DIR)
	@$(MAKE) --no-print-directory check-floorplan > $(FLOORPLAN_BUGS_DIR)/undamaged.log 2>&1 \
	  && echo "undamaged layout: passed" \
	  || { grep '^FAIL\|^FAILED' $(FLOORPLAN_BUGS_DIR)/undamaged.log || tail -n 5 $(FLOORPLAN_BUGS_DIR)/undamaged.log; \
	       echo "undamaged layout failed, no case run"; exit 1; }
	@cases=$$($(PYTHON_EXE) $(FLOORPLAN_DAMAGE) --cases) || exit 1; \
	missed=0; count=0; \
	while read -r name input; do \
	  count=$$((count + 1)); \
	  damaged=$(FLOORPLAN_BUGS_DIR)/$$name.def; \
	  rm -f $$damaged; \
	  if ! $(PYTHON_EXE) $(FLOORPLAN_DAMAGE) --case $$name --first $(FLOW_DIR)/2_1_floorplan.def \
	      --placed $(FLOW_DIR)/3_2_stitch.def --release-first build/flow/2_1_floorplan.def --out $$damaged; then \
	    echo "damage case $$name: not applied"; missed=$$((missed + 1)); \
	  elif $(MAKE) --no-print-directory check-floorplan \
	      $$(test $$input = first && echo FLOORPLAN_CHECK_FIRST || echo FLOORPLAN_CHECK_PLACED)=$$damaged \
	      > $(FLOORPLAN_BUGS_DIR)/$$name.log 2>&1; then \
	    echo "damage case $$name: missed, check-floorplan passed"; missed=$$((missed + 1)); \
	  elif ! $(PYTHON_EXE) $(FLOORPLAN_DAMAGE) --case $$name --expect $(FLOORPLAN_BUGS_DIR)/$$name.log; then \
	    missed=$$((missed + 1)); \
	  fi; \
	done <<< "$$cases"; \
	echo "$$missed of $$count damage cases missed"; \
	test $$count -gt 0 && test $$missed -eq 0

FORCE:

# Clock tree, routing and the final views, at the slow and fast corners
.PHONY: cts route final check-clocks timing

define corner_stage
$(FLOW_DIR)/$(1).key: $(FLOW_DIR)/$(3).key flow/$(2).tcl flow/corners.tcl $(FLOW_COMMON) FORCE
	$$(call write_key,$(CLOCK_TREE_OPTIONS))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).key | $(FLOW_DIR)/$(3).odb
	$$(LAYOUT) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(eval $(call corner_stage,4_1_cts,cts,$(CTS_INPUT)))
$(eval $(call corner_stage,5_1_grt,global_route,4_1_cts))
$(eval $(call corner_stage,5_2_route,detailed_route,5_1_grt))
$(eval $(call corner_stage,6_final,finish,5_2_route))

cts: $(FLOW_DIR)/4_1_cts.odb
route: $(FLOW_DIR)/5_2_route.odb
final: $(FLOW_DIR)/6_final.gds

PYTHON_EXE ?= python3

$(FLOW_DIR)/6_final_gds.key: $(FLOW_DIR)/6_final.key flow/write_gds.py FORCE
	$(call write_key)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final_gds.key | $(FLOW_DIR)/6_final.odb
	$(PYTHON_EXE) flow/write_gds.py $(FLOW_DIR)/6_final.def $@ > $(FLOW_DIR)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/6_final_gds.log; exit 1; }

# Hand-off views: GDS, LEF, netlist, Liberty of each mode at each corner,
# parasitics at each corner, the constraints of both modes, the stage-slack
# table and the clone list. The timing views are written from the parasitics
# that a sign-off run extracted from the same database. They are those of
# release 1.3 (the spare stage) by default, of the 1.0625 GHz grade, or with
# GRADE=1200 of the 1.2 GHz grade in its own build folder, and they then
# include the spare list. VIEWS_DATABASE and VIEWS_SIGNOFF name another
# pair, such as build/flow/7_eco with build/signoff/rmsc_eco.
.PHONY: views
ifneq ($(FRESH),)
VIEWS_DATABASE ?= $(FLOW_DIR)/6_final
VIEWS_SIGNOFF ?= $(FRESH_SIGNOFF)
VIEWS_BUILD ?= $(GRADE_BUILD)/views
else ifeq ($(GRADE),)
VIEWS_DATABASE ?= build/flow/8_spare
VIEWS_SIGNOFF ?= build/signoff/rmsc_spare
VIEWS_BUILD ?= build/views
else
VIEWS_DATABASE ?= $(FLOW_DIR)/8_spare
VIEWS_SIGNOFF ?= build/signoff/rmsc_$(GRADE)_spare
VIEWS_BUILD ?= $(GRADE_BUILD)/views
endif
VIEWS_SPARE_LIST = $(if $(or $(FRESH),$(filter %/8_spare %/9_m1,$(VIEWS_DATABASE))),$(GRADE_BUILD)/spare/reports/spare_list.csv)
VIEWS_PARASITICS = $(VIEWS_SIGNOFF)/parasitics
# The released views keep the stage-slack table on the flow's own
# extraction, so that they rebuild as they were handed off. The derivative's
# table reads the sign-off run's parasitics, as its timing views do, and its
# worst stage is then sign-off's worst setup (run record *Stage-slack table
# against sign-off*).
VIEWS_STAGE_SLACK_SIGNOFF ?= $(if $(OUTLINE),$(VIEWS_SIGNOFF))
VIEWS_ENV = VIEW_DATABASE=$(VIEWS_DATABASE) VIEW_SIGNOFF=$(VIEWS_SIGNOFF) VIEW_DIR=$(VIEWS_BUILD) FLOW_THREADS=$(FLOW_THREADS)

views: $(VIEWS_BUILD)/rmsc.gds

$(VIEWS_BUILD)/views.key: $(VIEWS_DATABASE).odb $(VIEWS_DATABASE).def $(VIEWS_DATABASE).gds \
  $(VIEWS_PARASITICS)/SS.spef $(VIEWS_PARASITICS)/FF.spef \
  flow/views.tcl flow/corners.tcl flow/settings.tcl $(SDC) scripts/stage_slack.tcl FORCE
	$(call write_key,$(VIEWS_DATABASE) $(VIEWS_SIGNOFF)$(if $(GRADE), GRADE=$(GRADE))$(if $(VIEWS_STAGE_SLACK_SIGNOFF), STAGE_SLACK_SIGNOFF=$(VIEWS_STAGE_SLACK_SIGNOFF)))

$(VIEWS_BUILD)/rmsc.gds: $(VIEWS_BUILD)/views.key
	mkdir -p $(@D)
	rm -f $(@D)/*.lib $(@D)/*.spef $(@D)/*.sdc
	@for corner in slow fast; do \
	  for mode in func shift; do \
	    $(VIEWS_ENV) VIEW_CORNER=$$corner VIEW_MODE=$$mode $(LAYOUT) flow/views.tcl > $(@D)/views_$${mode}_$$corner.log 2>&1 \
	      || { tail -n 20 $(@D)/views_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	@for mode in func shift; do \
	  $(VIEWS_ENV) VIEW_MODE=$$mode $(LAYOUT) flow/views.tcl > $(@D)/views_$$mode.log 2>&1 \
	    || { tail -n 20 $(@D)/views_$$mode.log; exit 1; }; \
	done
	cp $(VIEWS_PARASITICS)/SS.spef $(@D)/rmsc_slow.spef
	cp $(VIEWS_PARASITICS)/FF.spef $(@D)/rmsc_fast.spef
	@# The stage-slack table reads the database through a link in a work
	@# folder of the views, which takes the extraction that the script writes
	@# beside its database, so the stage's own folders are left as they are.
	rm -rf $(@D)/stage_slack
	mkdir -p $(@D)/stage_slack/flow
	$(if $(VIEWS_STAGE_SLACK_SIGNOFF),$(call stage_slack_same_layout,$(VIEWS_STAGE_SLACK_SIGNOFF),$(VIEWS_DATABASE).def))
	ln -s $(abspath $(VIEWS_DATABASE)).odb $(@D)/stage_slack/flow/$(notdir $(VIEWS_DATABASE)).odb
	FLOW_GRADE_BUILD=$(@D)/stage_slack STAGE_SLACK_STAGE=$(notdir $(VIEWS_DATABASE)) STAGE_SLACK_REPORT=$(@D)/stage_slack.txt \
	  STAGE_SLACK_SIGNOFF=$(VIEWS_STAGE_SLACK_SIGNOFF) \
	  $(LAYOUT) scripts/stage_slack.tcl > $(@D)/stage_slack.log 2>&1 \
	  || { tail -n 20 $(@D)/stage_slack.log; exit 1; }
	rm -rf $(@D)/stage_slack
	cp $(FLOW_DIR)/reports/clone_list.csv $(@D)/
	timeout 300 $(PYTHON_EXE) scripts/clone_list.py --list $(@D)/clone_list.csv --def $(VIEWS_DATABASE).def > $(@D)/clone_list.log 2>&1 \
	  || { tail -n 5 $(@D)/clone_list.log; exit 1; }
	$(if $(VIEWS_SPARE_LIST),cp $(VIEWS_SPARE_LIST) $(@D)/spare_list.csv)
	cp $(VIEWS_DATABASE).gds $@

# Read-back of the views, each in a session of its own: the timing model of
# each mode under an empty top against the database's own port timing on
# sign-off's parasitics at each corner, the abstract, and the netlist with
# the parasitics and each mode's constraints. VIEWS_DIR names another set of
# views to read. A grade's abstract must also be a drop-in for release 1.1's
# (VIEWS_LEF_RELEASE, written by make views without GRADE): the same size and
# the same pins with the same shapes, obstructions aside.
.PHONY: views-check
VIEWS_DIR ?= $(VIEWS_BUILD)
VIEWS_LEF_RELEASE ?= $(if $(GRADE),build/views/rmsc.lef)
VIEWS_FILES = rmsc.gds rmsc.lef rmsc.v rmsc_func_slow.lib rmsc_func_fast.lib rmsc_shift_slow.lib rmsc_shift_fast.lib \
  rmsc_slow.spef rmsc_fast.spef rmsc_func.sdc rmsc_shift.sdc stage_slack.txt clone_list.csv \
  $(if $(VIEWS_SPARE_LIST),spare_list.csv)
VIEWS_SESSIONS = $(foreach check,layout abstract netlist,$(foreach corner,slow fast,$(foreach mode,func shift,$(check):$(corner):$(mode))))

views-check: $(VIEWS_DIR)/rmsc.gds $(VIEWS_DATABASE).odb scripts/views_check.tcl tests/cases/rmsc_empty_top.v \
  $(if $(VIEWS_LEF_RELEASE),scripts/lef_dropin.py)
	@mkdir -p $(VIEWS_DIR)/check
	@failed=0; \
	for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "FAIL  $$file is missing"; failed=$$((failed + 1)); }; \
	done; \
	cmp -s $(VIEWS_DIR)/rmsc.gds $(VIEWS_DATABASE).gds \
	  && echo "PASS  GDS equals the database's" \
	  || { echo "FAIL  GDS differs from the database's"; failed=$$((failed + 1)); }; \
	for corner in slow:SS fast:FF; do \
	  cmp -s $(VIEWS_DIR)/rmsc_$${corner%:*}.spef $(VIEWS_PARASITICS)/$${corner#*:}.spef \
	    && echo "PASS  SPEF at $${corner#*:} equals sign-off's" \
	    || { echo "FAIL  SPEF at $${corner#*:} differs from sign-off's"; failed=$$((failed + 1)); }; \
	done; \
	tail -n 1 $(VIEWS_DIR)/stage_slack.txt | grep -qx PASS \
	  && echo "PASS  stage-slack table" \
	  || { echo "FAIL  stage-slack table does not end in PASS"; failed=$$((failed + 1)); }; \
	timeout $(CHECK_TIMEOUT_S) $(PYTHON_EXE) scripts/clone_list.py --list $(VIEWS_DIR)/clone_list.csv --def $(VIEWS_DATABASE).def \
	  > $(VIEWS_DIR)/check/clone_list.log 2>&1 \
	  && echo "PASS  clone list against the database" \
	  || { echo "FAIL  clone list"; tail -n 5 $(VIEWS_DIR)/check/clone_list.log; failed=$$((failed + 1)); }; \
	if [ -n "$(VIEWS_LEF_RELEASE)" ]; then \
	  timeout $(CHECK_TIMEOUT_S) $(PYTHON_EXE) scripts/lef_dropin.py --release $(VIEWS_LEF_RELEASE) --lef $(VIEWS_DIR)/rmsc.lef \
	    || failed=$$((failed + 1)); \
	fi; \
	for session in $(VIEWS_SESSIONS); do \
	  IFS=: read check corner mode <<< "$$session"; \
	  name=$(VIEWS_DIR)/check/$${check}_$${corner}_$$mode; \
	  rm -f $$name.txt; \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) \
	  VIEWS_CHECK=$$check VIEWS_CORNER=$$corner VIEWS_MODE=$$mode FLOW_THREADS=$(FLOW_THREADS) \
	    timeout $(CHECK_TIMEOUT_S) $(LAYOUT) scripts/views_check.tcl > $$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'VIEWS CHECK PASS' $$name.txt; then \
	    echo "PASS  $$session"; \
	  else \
	    echo "FAIL  $$session"; failed=$$((failed + 1)); \
	    if grep -q '^problem' $$name.log; then grep -h '^problem' $$name.log | head -n 10; else tail -n 3 $$name.log; fi; \
	  fi; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# Insertion, skew and port-register arrival of a stage at both corners
# (CLOCK_MAX_INSERTION, CLOCK_MAX_SKEW and CLOCK_PORT_WINDOW tighten a limit)
STAGE ?= 6_final

check-clocks: $(FLOW_DIR)/$(STAGE).odb flow/clock_report.tcl
	@for corner in slow fast; do \
	  rm -f $(FLOW_DIR)/reports/clock_$(STAGE)_$$corner.txt; \
	  CLOCK_STAGE=$(STAGE) CLOCK_CORNER=$$corner $(LAYOUT) flow/clock_report.tcl > $(FLOW_DIR)/clock_$(STAGE)_$$corner.log 2>&1; \
	  status=$$?; \
	  cat $(FLOW_DIR)/reports/clock_$(STAGE)_$$corner.txt 2>/dev/null || tail -n 20 $(FLOW_DIR)/clock_$(STAGE)_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Setup at the slow corner and hold at the fast one
timing: $(FLOW_DIR)/$(STAGE).odb flow/report_timing.tcl
	TIMING_STAGE=$(STAGE) $(LAYOUT) flow/report_timing.tcl > $(FLOW_DIR)/timing_$(STAGE).log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/timing_$(STAGE).log; exit 1; }
	cat $(FLOW_DIR)/reports/$(STAGE)_timing.txt

# Worst setup slack of each pipeline stage at the slow corner
# (STAGE_SPREAD_LIMIT tightens the limit on the arithmetic stages' spread).
# STAGE_SLACK_SIGNOFF names a sign-off run of the same stage, whose
# parasitics the table then times in place of the flow's own extraction, as
# sign-off times them, so that the worst stage reads sign-off's worst setup.
.PHONY: stage-slack stage-slack-bugs
STAGE_SLACK_SIGNOFF ?=

# A run of another layout still gives a table (release 1.3's run of the
# 1.2 GHz grade on base 2 read -1,040 ps at interpolator s6), so the run's
# layout must be the stage's DEF byte for byte.
define stage_slack_same_layout
	@cmp -s $(1)/layout/final.def $(2) \
	  || { echo "STAGE SLACK FAIL: the sign-off run in $(1) did not time $(2)"; exit 1; }
endef

stage-slack: $(FLOW_DIR)/$(STAGE).odb scripts/stage_slack.tcl $(if $(STAGE_SLACK_SIGNOFF),$(STAGE_SLACK_SIGNOFF)/parasitics/SS.spef)
	$(if $(STAGE_SLACK_SIGNOFF),$(call stage_slack_same_layout,$(STAGE_SLACK_SIGNOFF),$(FLOW_DIR)/$(STAGE).def))
	@rm -f $(FLOW_DIR)/reports/stage_slack.txt
	@STAGE_SLACK_STAGE=$(STAGE) STAGE_SLACK_SIGNOFF=$(STAGE_SLACK_SIGNOFF) $(LAYOUT) scripts/stage_slack.tcl > $(FLOW_DIR)/stage_slack_$(STAGE).log 2>&1; \
	  status=$$?; \
	  cat $(FLOW_DIR)/reports/stage_slack.txt 2>/dev/null || tail -n 20 $(FLOW_DIR)/stage_slack_$(STAGE).log; \
	  exit $$status

# The table must refuse a sign-off run whose layout has one SRAM moved by a
# site (the SRAM place check's damage case), with the run's own parasitics.
STAGE_SLACK_BUGS_DIR = $(GRADE_BUILD)/stage_slack_bugs

stage-slack-bugs: $(FLOW_DIR)/$(STAGE).def tests/cases/sram_damage.py
	@test -n "$(STAGE_SLACK_SIGNOFF)" || { echo "stage-slack-bugs: STAGE_SLACK_SIGNOFF names no sign-off run"; exit 1; }
	@rm -rf $(STAGE_SLACK_BUGS_DIR)
	@mkdir -p $(STAGE_SLACK_BUGS_DIR)/run/layout
	@ln -s $(abspath $(STAGE_SLACK_SIGNOFF))/parasitics $(abspath $(STAGE_SLACK_SIGNOFF))/liberty $(STAGE_SLACK_BUGS_DIR)/run/
	@$(PYTHON_EXE) tests/cases/sram_damage.py --case sram_moved --def $(FLOW_DIR)/$(STAGE).def --out $(STAGE_SLACK_BUGS_DIR)/run/layout/final.def
	@if $(MAKE) --no-print-directory stage-slack STAGE_SLACK_SIGNOFF=$(STAGE_SLACK_BUGS_DIR)/run > $(STAGE_SLACK_BUGS_DIR)/make.log 2>&1; then \
	  echo "moved SRAM: missed, the table came out"; exit 1; \
	elif grep -q 'did not time' $(STAGE_SLACK_BUGS_DIR)/make.log; then \
	  echo "moved SRAM: caught, $$(grep -m 1 -o 'STAGE SLACK FAIL.*' $(STAGE_SLACK_BUGS_DIR)/make.log)"; \
	else echo "moved SRAM: failed for another reason"; tail -n 5 $(STAGE_SLACK_BUGS_DIR)/make.log; exit 1; fi

# Plan of the 1.2 GHz grade: release 1.0's placement, whose pixel domain
# release 1.1 leaves as it is, timed at the grade's period with its
# libraries, ideal clocks, scan flip-flops, clock gates, derates and
# uncertainty. The table is expected to show negative stages, so only a run
# that writes no table fails.
.PHONY: grade-plan
grade-plan: build/flow/3_3_place.odb scripts/stage_slack.tcl
	@mkdir -p build/grade_plan
	@rm -f build/grade_plan/stage_slack.txt
	@FLOW_GRADE=1200 FLOW_GRADE_BUILD=build STAGE_SLACK_STAGE=3_3_place STAGE_SLACK_REPORT=build/grade_plan/stage_slack.txt STAGE_SLACK_SIGNOFF= \
	  $(LAYOUT) scripts/stage_slack.tcl > build/grade_plan/stage_slack.log 2>&1; \
	cat build/grade_plan/stage_slack.txt 2>/dev/null || { tail -n 20 build/grade_plan/stage_slack.log; exit 1; }

# Clone list of a final layout: source, copies and the fanout of each
CLONE_LIST_DEF ?= $(FLOW_DIR)/6_final.def

.PHONY: clone-list
clone-list: $(CLONE_LIST_DEF) scripts/clone_list.py
	timeout 300 $(PYTHON_EXE) scripts/clone_list.py --list $(FLOW_DIR)/reports/clone_list.csv --def $(CLONE_LIST_DEF)

# Whole sign-off of the current release, 1.6, from the sources: the check
# that the released databases still rebuild, then metal revision 1 on
# release 1.3 of both grades, on base 2 of the 1.2 GHz grade and on the
# tall-outline derivative, each with the sign-off command and the project's
# own checks. Each step runs even when one before it failed, and make exits
# 0 only when every step passed. Release 1.5 is signed off by make
# signoff-1.5, release 1.4 by make signoff-1.4, and release 1.3 of both
# grades by make signoff-1.3.
# The block is flat, so there is no join of partition timing to check.
# SIGNOFF_OPTIONS=--release applies the release bars, and --record, in a run
# of its own, writes the run's figures to runs/signoff.csv.
SIGNOFF_OPTIONS ?=
GRADE_1200 = $(MAKE) --no-print-directory GRADE=1200
SPARE_FLOPS = spare_c*_flip_flop_*
SPARE_STEPS = \
  "$(1) check-clocks STAGE=8_spare" \
  "$(1) stage-slack STAGE=8_spare" \
  "$(1) scan-shift SCAN_NETLIST=$(2)/flow/8_spare.v SCAN_UNCHAINED='$(SPARE_FLOPS)'" \
  "$(1) vt-share VT_SHARE_DEF=$(2)/flow/8_spare.def" \
  "$(1) utilization UTILIZATION_FINAL_DEF=$(2)/flow/8_spare.def" \
  "$(1) hold-buffers STAGE=8_spare" \
  "$(1) clone-list CLONE_LIST_DEF=$(2)/flow/8_spare.def" \
  "$(1) spare-check" \
  "$(1) spare-reach" \
  "$(1) revision-pairs"
SPARE_MODELS = $(addprefix $(SPARE_SRC)/,$(sort $(wildcard tb/models/*.sv)) tb/models/TIEHIx1_ASAP7_75t_R.sv tb/models/TIELOx1_ASAP7_75t_R.sv)
SIGNOFF_1_3_STEPS = \
  "$(MAKE) --no-print-directory rebuild-check" \
  "$(MAKE) --no-print-directory reset-check BENCH_RTL='$(SPARE_RTL)' SIM_MODELS='$(SPARE_MODELS)'" \
  "$(MAKE) --no-print-directory gate-check GATE_RTL=$(SPARE_SRC)/rtl SIM_MODELS='$(SPARE_MODELS)'" \
  "$(MAKE) --no-print-directory bench-pair-cancel bench-cancel-sweep bench-cancel-hazard CANCEL_SRC=$(SPARE_SRC) CANCEL_DIR=build/sim/cancel_spare" \
  "$(MAKE) --no-print-directory bench-revision-bugs" \
  "signoff run signoff/rmsc_spare.toml -j $(FLOW_THREADS) $(SIGNOFF_OPTIONS)" \
  $(call SPARE_STEPS,$(MAKE) --no-print-directory,build) \
  "signoff run signoff/rmsc_1200_spare.toml -j $(FLOW_THREADS) $(SIGNOFF_OPTIONS)" \
  $(call SPARE_STEPS,$(GRADE_1200),build/grade_1200) \
  "$(GRADE_1200) check-floorplan"

BASE2 = $(MAKE) --no-print-directory GRADE=1200 BASE=2
BASE2_STEPS = \
  "$(BASE2) bench-revision-bugs" \
  "$(BASE2) base2-equiv" \
  "signoff run signoff/rmsc_1200_base2.toml -j $(FLOW_THREADS) $(SIGNOFF_OPTIONS)" \
  "$(BASE2) check-clocks" \
  "$(BASE2) stage-slack" \
  "$(BASE2) scan-shift SCAN_UNCHAINED='$(SPARE_FLOPS)'" \
  "$(BASE2) vt-share" \
  "$(BASE2) utilization" \
  "$(BASE2) hold-buffers" \
  "$(BASE2) hold-buffer-classes" \
  "$(BASE2) hold-buffer-classes HOLD_CLASS_MODE=shift" \
  "$(BASE2) hold-margins" \
  "$(BASE2) power-breakdown" \
  "$(BASE2) clone-list" \
  "$(BASE2) spare-check" \
  "$(BASE2) spare-reach" \
  "$(BASE2) revision-pairs" \
  "$(BASE2) sram-places" \
  "$(BASE2) check-floorplan"
# Project checks of the tall-outline derivative, release 1.5
TALL = $(MAKE) --no-print-directory OUTLINE=tall
TALL_CHECK_STEPS = \
  "$(TALL) check-clocks" \
  "$(TALL) stage-slack" \
  "$(TALL) scan-shift SCAN_UNCHAINED='$(SPARE_FLOPS)'" \
  "$(TALL) vt-share" \
  "$(TALL) utilization" \
  "$(TALL) hold-buffers" \
  "$(TALL) hold-buffer-classes" \
  "$(TALL) hold-buffer-classes HOLD_CLASS_MODE=shift" \
  "$(TALL) power-breakdown" \
  "$(TALL) clone-list" \
  "$(TALL) spare-check" \
  "$(TALL) spare-reach" \
  "$(TALL) revision-pairs" \
  "$(TALL) sram-places" \
  "$(TALL) check-floorplan" \
  "$(TALL) pin-order"

# Release 1.5's derivative, with the sign-off command and the project's own
# checks. The checks after the sign-off run read that run
# (build/signoff/rmsc_tall).
TALL_STEPS = \
  "$(TALL) bench-revision-bugs" \
  "$(TALL) tall-equiv" \
  "signoff run signoff/rmsc_tall.toml -j $(FLOW_THREADS) $(SIGNOFF_OPTIONS)" \
  "$(TALL) hold-margins" \
  $(TALL_CHECK_STEPS)

# Release 1.4 as it was signed off
SIGNOFF_1_4_STEPS = \
  "$(MAKE) --no-print-directory rebuild-check" \
  "$(MAKE) --no-print-directory reset-check BENCH_RTL='$(SPARE_RTL)' SIM_MODELS='$(SPARE_MODELS)'" \
  "$(MAKE) --no-print-directory gate-check GATE_RTL=$(SPARE_SRC)/rtl SIM_MODELS='$(SPARE_MODELS)'" \
  "$(MAKE) --no-print-directory bench-pair-cancel bench-cancel-sweep bench-cancel-hazard CANCEL_SRC=$(SPARE_SRC) CANCEL_DIR=build/sim/cancel_spare" \
  "$(MAKE) --no-print-directory bench-revision-bugs" \
  "signoff run signoff/rmsc_spare.toml -j $(FLOW_THREADS) $(SIGNOFF_OPTIONS)" \
  $(call SPARE_STEPS,$(MAKE) --no-print-directory,build) \
  $(filter-out "$(BASE2) hold-margins",$(BASE2_STEPS))

SIGNOFF_1_5_STEPS = \
  "$(MAKE) --no-print-directory rebuild-check" \
  "$(MAKE) --no-print-directory reset-check BENCH_RTL='$(SPARE_RTL)' SIM_MODELS='$(SPARE_MODELS)'" \
  "$(MAKE) --no-print-directory gate-check GATE_RTL=$(SPARE_SRC)/rtl SIM_MODELS='$(SPARE_MODELS)'" \
  "$(MAKE) --no-print-directory bench-pair-cancel bench-cancel-sweep bench-cancel-hazard CANCEL_SRC=$(SPARE_SRC) CANCEL_DIR=build/sim/cancel_spare" \
  "$(MAKE) --no-print-directory bench-revision-bugs" \
  "signoff run signoff/rmsc_spare.toml -j $(FLOW_THREADS) $(SIGNOFF_OPTIONS)" \
  $(call SPARE_STEPS,$(MAKE) --no-print-directory,build) \
  $(BASE2_STEPS) \
  $(TALL_STEPS)

# Release 1.6: metal revision 1 of every delivered layout
# Arguments of M1_STEPS: the make command of the configuration, its sign-off
# configuration, its build folder, REVISION's BASE and METAL bits and the
# stage that the change stands on. The checks after the sign-off run read
# that run.
SIGNOFF_THREADS ?= 4
M1_STEPS = \
  "signoff run signoff/$(2).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS)" \
  "$(1) check-clocks STAGE=9_m1" \
  "$(1) stage-slack STAGE=9_m1 STAGE_SLACK_SIGNOFF=build/signoff/$(2)" \
  "$(1) scan-shift SCAN_NETLIST=$(3)/flow/9_m1.v SCAN_UNCHAINED='$(SPARE_FLOPS)'" \
  "$(1) vt-share VT_SHARE_DEF=$(3)/flow/9_m1.def" \
  "$(1) hold-buffers STAGE=9_m1" \
  "$(1) clone-list CLONE_LIST_DEF=$(3)/flow/9_m1.def" \
  "$(1) spare-check SPARE_CHECK_DEF=$(3)/flow/9_m1.def SPARE_USED=$(3)/m1/reports/used_spares.txt" \
  "$(1) spare-reach SPARE_CHECK_DEF=$(3)/flow/9_m1.def" \
  "$(1) revision-pairs SPARE_CHECK_DEF=$(3)/flow/9_m1.def REVISION_BITS=$(4)" \
  "$(1) layer-changes LAYER_BEFORE=$(3)/flow/$(5).def LAYER_AFTER=$(3)/flow/9_m1.def LAYER_REPORTS=$(3)/m1/reports"

# Checks of a patched copy's RTL: the reset check, the stage clock gates and
# the REVISION bugs (arguments: the make command, the copy's folder and a
# name for the bugs' folder)
m1_models = $(addprefix $(1)/,$(sort $(wildcard tb/models/*.sv)) tb/models/TIEHIx1_ASAP7_75t_R.sv tb/models/TIELOx1_ASAP7_75t_R.sv)
M1_SOURCE_STEPS = \
  "$(1) reset-check BENCH_RTL='$(addprefix $(2)/,$(RTL) rtl/rmsc_revision_bit.sv)' SIM_MODELS='$(call m1_models,$(2))'" \
  "$(1) gate-check GATE_RTL=$(2)/rtl SIM_MODELS='$(call m1_models,$(2))'" \
  "$(1) bench-revision-bugs REVISION_SRC=$(2) REVISION_BUGS_DIR=build/sim/revision_bugs_$(3)"

# Four lists run side by side, one for each configuration, since each
# sign-off run spends most of its time in single-threaded compiles. Each
# list's simulations run in a folder of its own.
SIGNOFF_LISTS = spare grade_1200 base2 tall
SIGNOFF_MAKE_spare = $(MAKE) --no-print-directory SIM_DIR=build/sim/list_spare
SIGNOFF_MAKE_grade_1200 = $(GRADE_1200) SIM_DIR=build/sim/list_grade_1200
SIGNOFF_MAKE_base2 = $(BASE2) SIM_DIR=build/sim/list_base2
SIGNOFF_MAKE_tall = $(TALL) SIM_DIR=build/sim/list_tall
SIGNOFF_spare_STEPS = \
  $(call M1_SOURCE_STEPS,$(SIGNOFF_MAKE_spare),build/m1/src,m1) \
  "$(SIGNOFF_MAKE_spare) bench-pair-cancel bench-cancel-sweep bench-cancel-hazard CANCEL_SRC=build/m1/src CANCEL_DIR=build/sim/cancel_m1" \
  $(call M1_STEPS,$(SIGNOFF_MAKE_spare),rmsc_spare_m1,build,0x11,8_spare)
SIGNOFF_grade_1200_STEPS = \
  $(call M1_STEPS,$(SIGNOFF_MAKE_grade_1200),rmsc_1200_spare_m1,build/grade_1200,0x11,8_spare)
SIGNOFF_base2_STEPS = \
  $(call M1_SOURCE_STEPS,$(SIGNOFF_MAKE_base2),build/base2/m1/src,base2_m1) \
  $(call M1_STEPS,$(SIGNOFF_MAKE_base2),rmsc_1200_base2_m1,build/base2,0x21,6_final)
SIGNOFF_tall_STEPS = \
  $(call M1_SOURCE_STEPS,$(SIGNOFF_MAKE_tall),build/tall/m1/src,tall_m1) \
  $(call M1_STEPS,$(SIGNOFF_MAKE_tall),rmsc_tall_m1,build/tall,0x11,6_final)

# The 1.0625 GHz grade's floorplan, whose pins the others copy, and the
# patched copies that two lists share are made first. The four layouts are
# then built side by side. Once all are built, the rebuild check holds the
# layouts that the change stands on to their released digests, and the four
# lists run side by side. The logs are printed when all have ended.
.PHONY: signoff signoff-1.5 signoff-1.4 signoff-1.3 signoff-1.2 signoff-1.0 grade-1200 rehearsal
signoff: build/flow/2_3_pins.odb build/flow/2_1_floorplan.odb $(ECO_SRC)/applied $(SPARE_SRC)/applied build/m1/src/applied
	@mkdir -p build/signoff_lists
	@pids=""; \
	$(foreach list,$(SIGNOFF_LISTS),$(SIGNOFF_MAKE_$(list)) m1 > build/signoff_lists/$(list)_build.log 2>&1 & pids="$$pids $$!";) \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	for list in $(SIGNOFF_LISTS); do echo "== build of $$list"; tail -n 5 build/signoff_lists/$${list}_build.log; done; \
	test $$failed -eq 0 || { echo "$$failed of $(words $(SIGNOFF_LISTS)) builds failed"; exit 1; }
	@echo "== rebuild-check"; $(MAKE) --no-print-directory rebuild-check; echo $$? > build/signoff_lists/rebuild.status
	@pids=""; \
	$(foreach list,$(SIGNOFF_LISTS),( $(call run_steps,$(SIGNOFF_$(list)_STEPS)) ) > build/signoff_lists/$(list).log 2>&1 & pids="$$pids $$!";) \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	for list in $(SIGNOFF_LISTS); do echo "== $$list"; cat build/signoff_lists/$$list.log; done; \
	echo "$$failed of $(words $(SIGNOFF_LISTS)) lists failed"; \
	test $$failed -eq 0 -a "$$(cat build/signoff_lists/rebuild.status)" = 0 \
	  || { echo "make signoff failed: $$failed lists, rebuild-check exit $$(cat build/signoff_lists/rebuild.status)"; exit 1; }

# Release 1.5: release 1.3 of the 1.0625 GHz grade, base 2 of the 1.2 GHz
# grade and the tall-outline derivative, before metal revision 1
signoff-1.5: build/flow/8_spare.gds $(SPARE_SRC)/applied
	$(GRADE_1200) spare
	$(BASE2) final
	$(TALL) final
	@$(call run_steps,$(SIGNOFF_1_5_STEPS))

# Release 1.4: release 1.3 of the 1.0625 GHz grade and base 2 of the 1.2 GHz
# grade
signoff-1.4: build/flow/8_spare.gds $(SPARE_SRC)/applied
	$(GRADE_1200) spare
	$(BASE2) final
	@$(call run_steps,$(SIGNOFF_1_4_STEPS))

# Release 1.3: the spare and REVISION stage on each grade's released database
signoff-1.3: build/flow/8_spare.gds $(SPARE_SRC)/applied
	$(GRADE_1200) spare
	@$(call run_steps,$(SIGNOFF_1_3_STEPS))

grade-1200:
	$(GRADE_1200) final

# Release 1.2: the 1.0625 GHz grade as release 1.1's ECO on the 1.0 layout,
# and the 1.2 GHz grade's own layout
SIGNOFF_1_2_STEPS = \
  "$(MAKE) --no-print-directory rebuild-check" \
  "signoff run signoff/rmsc_eco.toml -j $(FLOW_THREADS) $(SIGNOFF_OPTIONS)" \
  "$(MAKE) --no-print-directory check-clocks STAGE=7_eco" \
  "$(MAKE) --no-print-directory stage-slack STAGE=7_eco" \
  "$(MAKE) --no-print-directory reset-check BENCH_RTL='$(ECO_RTL)'" \
  "$(MAKE) --no-print-directory gate-check GATE_RTL=$(ECO_SRC)/rtl" \
  "$(MAKE) --no-print-directory bench-pair-cancel bench-cancel-sweep bench-cancel-hazard" \
  "$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/flow/7_eco.v" \
  "$(MAKE) --no-print-directory vt-share VT_SHARE_DEF=build/flow/7_eco.def" \
  "$(MAKE) --no-print-directory utilization UTILIZATION_FINAL_DEF=build/flow/7_eco.def" \
  "$(MAKE) --no-print-directory hold-buffers STAGE=7_eco" \
  "$(MAKE) --no-print-directory clone-list CLONE_LIST_DEF=build/flow/7_eco.def" \
  "signoff run signoff/rmsc_1200.toml -j $(FLOW_THREADS) $(SIGNOFF_OPTIONS)" \
  "$(GRADE_1200) check-clocks" \
  "$(GRADE_1200) stage-slack" \
  "$(GRADE_1200) check-floorplan" \
  "$(GRADE_1200) scan-shift" \
  "$(GRADE_1200) vt-share" \
  "$(GRADE_1200) utilization" \
  "$(GRADE_1200) hold-buffers" \
  "$(GRADE_1200) clone-list"

signoff-1.2: build/flow/6_final.gds build/flow/7_eco.gds build/eco/src/applied grade-1200
	@$(call run_steps,$(SIGNOFF_1_2_STEPS))

# Rehearsal of a metal-only ECO on each grade's release 1.3 layout, with
# sign-off and the spare checks, in which the spares that the change used
# may connect and REVISION reads 0x11
METAL_STEPS = \
  "$(1) check-clocks STAGE=9_metal" \
  "$(1) stage-slack STAGE=9_metal" \
  "$(1) scan-shift SCAN_NETLIST=$(2)/flow/9_metal.v SCAN_UNCHAINED='$(SPARE_FLOPS)'" \
  "$(1) vt-share VT_SHARE_DEF=$(2)/flow/9_metal.def" \
  "$(1) spare-check SPARE_CHECK_DEF=$(2)/flow/9_metal.def SPARE_USED=$(2)/metal/reports/used_spares.txt" \
  "$(1) revision-pairs SPARE_CHECK_DEF=$(2)/flow/9_metal.def REVISION_BITS=0x11" \
  "$(1) layer-changes"
REHEARSAL_STEPS = \
  "signoff run signoff/rmsc_metal.toml -j $(FLOW_THREADS) $(SIGNOFF_OPTIONS)" \
  $(call METAL_STEPS,$(MAKE) --no-print-directory,build) \
  "signoff run signoff/rmsc_1200_metal.toml -j $(FLOW_THREADS) $(SIGNOFF_OPTIONS)" \
  $(call METAL_STEPS,$(GRADE_1200),build/grade_1200)

rehearsal: build/flow/9_metal.gds $(METAL_SRC)/applied
	$(GRADE_1200) metal
	@$(call run_steps,$(REHEARSAL_STEPS))

# Release 1.0's own configuration, on the frozen 1.0 layout. Timed under the
# shift constraints of release 1.1 it misses the hold of scan_en, which is
# listed in signoff/pending and mended by the ECO, so with the release bars
# this target ends in SIGNOFF FAIL on that item.
SIGNOFF_1_0_STEPS = \
  "signoff run signoff/rmsc.toml -j $(FLOW_THREADS) $(SIGNOFF_OPTIONS)" \
  "$(MAKE) --no-print-directory check-clocks STAGE=6_final" \
  "$(MAKE) --no-print-directory stage-slack STAGE=6_final" \
  "$(MAKE) --no-print-directory reset-check" \
  "$(MAKE) --no-print-directory gate-check" \
  "$(MAKE) --no-print-directory check-floorplan" \
  "$(MAKE) --no-print-directory scan-shift" \
  "$(MAKE) --no-print-directory vt-share" \
  "$(MAKE) --no-print-directory utilization" \
  "$(MAKE) --no-print-directory hold-buffers STAGE=6_final" \
  "$(MAKE) --no-print-directory clone-list"

signoff-1.0: build/flow/6_final.gds
	@$(call run_steps,$(SIGNOFF_1_0_STEPS))

# Released databases
# The digests were taken by make release-digests from a clean build of
# release 1.2 (commit 7d29780), and rebuild-check holds today's build of
# both grades to them, file for file: release 1.0 and release 1.1's ECO in
# the 1.0625 GHz grade, and the 1.2 GHz grade. The stage scripts serve both
# grades and every release, so this is what shows that the released
# databases, on which release 1.3 stands, are untouched.
RELEASE_FILES = build/synth/rmsc.v build/flow/6_final.def build/flow/6_final.v \
  build/eco/synth/rmsc.v build/flow/7_eco.def build/flow/7_eco.v \
  build/grade_1200/synth/rmsc.v build/grade_1200/flow/6_final.def build/grade_1200/flow/6_final.v
RELEASE_DIGESTS = runs/release_digests.sha256
# Release 1.3's REVISION netlists and spare stages of both grades, on which
# the rehearsal stands and against which base 2 is held, from the clean
# build that release 1.3's release run made
RELEASE_1_3_FILES = build/spare/synth/rmsc.v build/flow/8_spare.def build/flow/8_spare.v \
  build/grade_1200/spare/synth/rmsc.v build/grade_1200/flow/8_spare.def build/grade_1200/flow/8_spare.v
RELEASE_1_3_DIGESTS = runs/release_1_3_digests.sha256
# Release 1.4, base 2 of the 1.2 GHz grade: its final database, DEF and GDS
# (the GDS carries no write time, so it rebuilds byte for byte too)
RELEASE_1_4_FILES = build/base2/flow/6_final.odb build/base2/flow/6_final.def build/base2/flow/6_final.gds
RELEASE_1_4_DIGESTS = runs/release_1_4_digests.sha256
# Release 1.5, the tall-outline derivative: its final database, DEF and GDS
RELEASE_1_5_FILES = build/tall/flow/6_final.odb build/tall/flow/6_final.def build/tall/flow/6_final.gds
RELEASE_1_5_DIGESTS = runs/release_1_5_digests.sha256
REBUILD_FOLDER ?= .
# The DEF and the netlist come with the stage's database, which has the rule.
RELEASE_STAGES = build/synth/rmsc.v build/flow/6_final.odb build/eco/synth/rmsc.v build/flow/7_eco.odb \
  build/flow/8_spare.odb release-grade-1200 release-base2 release-tall

.PHONY: release-digests release-1.3-digests release-1.4-digests release-1.5-digests rebuild-check \
  release-grade-1200 release-base2 release-tall
release-grade-1200:
	$(GRADE_1200) build/grade_1200/synth/rmsc.v build/grade_1200/flow/6_final.odb build/grade_1200/flow/8_spare.odb

release-base2:
	$(BASE2) build/base2/flow/6_final.gds

release-tall:
	$(TALL) build/tall/flow/6_final.gds

# REBUILD_FOLDER names the checkout whose build/ the digests are taken from
# or compared with.
release-digests: $(if $(filter .,$(REBUILD_FOLDER)),$(RELEASE_STAGES))
	{ echo "# Written by make release-digests from a clean build of release 1.2 (commit 7d29780), 4 threads"; \
	  cd $(REBUILD_FOLDER) && sha256sum $(RELEASE_FILES); } > $(RELEASE_DIGESTS).new
	mv $(RELEASE_DIGESTS).new $(RELEASE_DIGESTS)

release-1.3-digests: $(if $(filter .,$(REBUILD_FOLDER)),$(RELEASE_STAGES))
	{ echo "# Written by make release-1.3-digests from the clean build of release 1.3's release run (commit b5b30d9), 8 threads"; \
	  cd $(REBUILD_FOLDER) && sha256sum $(RELEASE_1_3_FILES); } > $(RELEASE_1_3_DIGESTS).new
	mv $(RELEASE_1_3_DIGESTS).new $(RELEASE_1_3_DIGESTS)

# The header names the commit of the checkout whose build is taken.
release-1.4-digests: $(if $(filter .,$(REBUILD_FOLDER)),release-base2)
	{ echo "# Written by make release-1.4-digests from a clean build of base 2 at commit $$(git -C $(REBUILD_FOLDER) describe --always --dirty --abbrev=7), $(FLOW_THREADS) threads"; \
	  cd $(REBUILD_FOLDER) && sha256sum $(RELEASE_1_4_FILES); } > $(RELEASE_1_4_DIGESTS).new
	mv $(RELEASE_1_4_DIGESTS).new $(RELEASE_1_4_DIGESTS)

release-1.5-digests: $(if $(filter .,$(REBUILD_FOLDER)),release-tall)
	{ echo "# Written by make release-1.5-digests from a clean build of the derivative at commit $$(git -C $(REBUILD_FOLDER) describe --always --dirty --abbrev=7), $(FLOW_THREADS) threads"; \
	  cd $(REBUILD_FOLDER) && sha256sum $(RELEASE_1_5_FILES); } > $(RELEASE_1_5_DIGESTS).new
	mv $(RELEASE_1_5_DIGESTS).new $(RELEASE_1_5_DIGESTS)

rebuild-check: $(if $(filter .,$(REBUILD_FOLDER)),$(RELEASE_STAGES)) $(RELEASE_DIGESTS) $(RELEASE_1_3_DIGESTS) $(RELEASE_1_4_DIGESTS) \
  $(RELEASE_1_5_DIGESTS)
	@test $$(grep -vc '^#' $(RELEASE_DIGESTS)) -eq $(words $(RELEASE_FILES)) \
	  || { echo "REBUILD CHECK FAIL: $(RELEASE_DIGESTS) does not list the $(words $(RELEASE_FILES)) files"; exit 1; }
	@test $$(grep -vc '^#' $(RELEASE_1_3_DIGESTS)) -eq $(words $(RELEASE_1_3_FILES)) \
	  || { echo "REBUILD CHECK FAIL: $(RELEASE_1_3_DIGESTS) does not list the $(words $(RELEASE_1_3_FILES)) files"; exit 1; }
	@test $$(grep -vc '^#' $(RELEASE_1_4_DIGESTS)) -eq $(words $(RELEASE_1_4_FILES)) \
	  || { echo "REBUILD CHECK FAIL: $(RELEASE_1_4_DIGESTS) does not list the $(words $(RELEASE_1_4_FILES)) files"; exit 1; }
	@test $$(grep -vc '^#' $(RELEASE_1_5_DIGESTS)) -eq $(words $(RELEASE_1_5_FILES)) \
	  || { echo "REBUILD CHECK FAIL: $(RELEASE_1_5_DIGESTS) does not list the $(words $(RELEASE_1_5_FILES)) files"; exit 1; }
	@failed=0; \
	while read -r digest file; do \
	  case "$$digest" in '#'*|'') continue;; esac; \
	  built=$$(sha256sum < $(REBUILD_FOLDER)/$$file 2>/dev/null | cut -d ' ' -f 1); \
	  if [ "$$built" = "$$digest" ]; then echo "equal    $$file"; \
	  else echo "DIFFERS  $$file"; failed=$$((failed + 1)); fi; \
	done < <(cat $(RELEASE_DIGESTS) $(RELEASE_1_3_DIGESTS) $(RELEASE_1_4_DIGESTS) $(RELEASE_1_5_DIGESTS)); \
	if [ $$failed -eq 0 ]; then echo "REBUILD CHECK PASS"; else echo "REBUILD CHECK FAIL: $$failed files differ"; exit 1; fi

# Threshold mix, utilization and hold into the SRAMs
# Each prints its figures and ends on a PASS or FAIL line. A script that
# crashes, times out or stops before that line fails.
.PHONY: vt-share utilization hold-buffers

CHECK_TIMEOUT_S ?= 900
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef

VT_SHARE_DEF ?= $(FLOW_DIR)/6_final.def

vt-share: $(VT_SHARE_DEF) scripts/vt_share.py
	timeout $(CHECK_TIMEOUT_S) $(PYTHON_EXE) scripts/vt_share.py --def $(VT_SHARE_DEF) \
	  $(foreach vt,SL L R,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_LEF)/fakeram7_2048x39.lef

UTILIZATION_FLOORPLAN_DEF ?= $(FLOW_DIR)/2_1_floorplan.def
UTILIZATION_FINAL_DEF ?= $(FLOW_DIR)/6_final.def

utilization: $(UTILIZATION_FLOORPLAN_DEF) $(UTILIZATION_FINAL_DEF) scripts/utilization.tcl
	@rm -f $(FLOW_DIR)/reports/utilization.txt
	@UTILIZATION_FLOORPLAN_DEF=$(UTILIZATION_FLOORPLAN_DEF) UTILIZATION_FINAL_DEF=$(UTILIZATION_FINAL_DEF) \
	  timeout $(CHECK_TIMEOUT_S) $(LAYOUT) scripts/utilization.tcl > $(FLOW_DIR)/utilization.log 2>&1; \
	status=$$?; \
	cat $(FLOW_DIR)/reports/utilization.txt 2>/dev/null || tail -n 20 $(FLOW_DIR)/utilization.log; \
	test $$status -eq 0 && grep -q '^UTILIZATION PASS' $(FLOW_DIR)/reports/utilization.txt

# Spare cells and REVISION pairs of release 1.3
# Each reads the spare stage's DEF of the grade and the stage's spare list,
# prints its figures and ends on a PASS or FAIL line. SPARE_USED names a file
# of the spares that a metal-only change has taken, one instance a line:
# they may be wired, but keep their master and place. The rehearsal passes
# REVISION_BITS=0x11. Base 2 places its clusters in its own final stage at
# the sites of SPARE_SITES, and spare-check then also holds every spare to
# within SPARE_SITE_RADIUS_UM of its cluster's site.
.PHONY: spare-check spare-reach revision-pairs spare-check-bugs

SPARE_CHECK_DEF ?= $(FLOW_DIR)/$(if $(FRESH),6_final,8_spare).def
SPARE_CHECK_LIST ?= $(GRADE_BUILD)/spare/reports/spare_list.csv
SPARE_USED ?=
SPARE_REACH_UM ?= 60
REVISION_BITS ?= $(if $(OUTLINE),0x10,$(if $(BASE),0x20,0x10))
SPARE_SITE_RADIUS_UM ?= 10
SPARE_PLAN = flow/spare_plan.csv
SPARE_CHECK_DIR = $(GRADE_BUILD)/spare/checks
SPARE_CHECK_LEFS = $(foreach vt,SL L R,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_LEF)/fakeram7_2048x39.lef
SPARE_CHECK_COMMON = scripts/def_layout.py $(SPARE_PLAN)
# Spare gates are LVT in the 1.0625 GHz grade and SLVT in the 1.2 GHz grade.
SPARE_GATE_VT = $(if $(GRADE),SL,L)

# A check passes on exit 0 with its PASS line last
define spare_check_run
	@mkdir -p $(SPARE_CHECK_DIR)
	@timeout $(CHECK_TIMEOUT_S) $(PYTHON_EXE) $(2) > $(SPARE_CHECK_DIR)/$(1).log 2>&1; \
	status=$$?; \
	cat $(SPARE_CHECK_DIR)/$(1).log; \
	test $$status -eq 0 && tail -n 1 $(SPARE_CHECK_DIR)/$(1).log | grep -q '^$(3) PASS'
endef

spare-check: $(SPARE_CHECK_DEF) $(SPARE_CHECK_LIST) $(SPARE_USED) $(SPARE_SITES) scripts/spare_check.py $(SPARE_CHECK_COMMON)
	$(call spare_check_run,spare_check,scripts/spare_check.py --def $(SPARE_CHECK_DEF) --list $(SPARE_CHECK_LIST) \
	  --plan $(SPARE_PLAN) --gate-vt $(SPARE_GATE_VT) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  $(if $(SPARE_SITES),--sites $(SPARE_SITES) --site-radius-um $(SPARE_SITE_RADIUS_UM)) $(SPARE_CHECK_LEFS),SPARE CHECK)

spare-reach: $(SPARE_CHECK_DEF) scripts/spare_reach.py $(SPARE_CHECK_COMMON)
	$(call spare_check_run,spare_reach,scripts/spare_reach.py --def $(SPARE_CHECK_DEF) --plan $(SPARE_PLAN) \
	  --limit-um $(SPARE_REACH_UM) $(SPARE_CHECK_LEFS),SPARE REACH)

revision-pairs: $(SPARE_CHECK_DEF) scripts/revision_pairs.py scripts/def_layout.py
	$(call spare_check_run,revision_pairs,scripts/revision_pairs.py --def $(SPARE_CHECK_DEF) --bits $(REVISION_BITS) \
	  $(SPARE_CHECK_LEFS),REVISION PAIRS)

# Each damage case is applied to a copy of the DEF and the list, and must
# fail its check with the error that the case names.
SPARE_DAMAGE = tests/cases/spare_damage.py
SPARE_BUGS_DIR = $(GRADE_BUILD)/spare/bugs

spare-check-bugs: $(SPARE_CHECK_DEF) $(SPARE_CHECK_LIST) $(SPARE_DAMAGE)
	@mkdir -p $(SPARE_BUGS_DIR)
	@$(PYTHON_EXE) $(SPARE_DAMAGE) --cases --out $(SPARE_BUGS_DIR) > $(SPARE_BUGS_DIR)/cases.txt || exit 1; \
	cases=$$(grep -c . $(SPARE_BUGS_DIR)/cases.txt); missed=0; \
	test $$cases -gt 0 || { echo "no damage cases"; exit 1; }; \
	while read -r name target options; do \
	  rm -f $(SPARE_BUGS_DIR)/damaged.def $(SPARE_BUGS_DIR)/damaged.csv $(SPARE_BUGS_DIR)/used.txt; \
	  if ! $(PYTHON_EXE) $(SPARE_DAMAGE) --case $$name --def $(SPARE_CHECK_DEF) --list $(SPARE_CHECK_LIST) \
	      --out $(SPARE_BUGS_DIR) < /dev/null; then \
	    echo "damage case $$name: not applied"; missed=$$((missed + 1)); \
	  elif $(MAKE) --no-print-directory $$target SPARE_CHECK_DEF=$(SPARE_BUGS_DIR)/damaged.def \
	      SPARE_CHECK_LIST=$(SPARE_BUGS_DIR)/damaged.csv SPARE_CHECK_DIR=$(SPARE_BUGS_DIR)/checks $$options \
	      < /dev/null > $(SPARE_BUGS_DIR)/$$name.log 2>&1; then \
	    echo "damage case $$name: missed, $$target passed"; missed=$$((missed + 1)); \
	  elif ! $(PYTHON_EXE) $(SPARE_DAMAGE) --case $$name --expect $(SPARE_BUGS_DIR)/$$name.log --out $(SPARE_BUGS_DIR); then \
	    missed=$$((missed + 1)); \
	  fi; \
	done < $(SPARE_BUGS_DIR)/cases.txt; \
	echo "$$missed of $$cases damage cases missed"; \
	test $$missed -eq 0

# Spare cluster sites of base 2 by logic density
# The committed site file is written from release 1.3's spare stage of the
# 1.2 GHz grade. SPARE_SITES_DEF names another placed layout, such as base
# 2's own placement, and SPARE_SITES_OUT another file. SPARE_SITES_MEASURE
# names a site file to measure on that layout in place of new sites. The
# report also
# counts the spares within reach of release 1.1's CANCEL: the registers
# whose next state it changed, as its ECO's cone list names them, and the
# gates of their cones.
.PHONY: spare-sites
# The derivative's sites (OUTLINE=tall) came from its routed floorplan trial
# without spares, make OUTLINE=tall FLOOR_TRIAL=1 GRADE_BUILD=build/tall_trial
# final, as the flow stood at commit 70a3a3d.
SPARE_SITES_DEF ?= $(if $(OUTLINE),build/tall_trial/flow/6_final.def,build/grade_1200/flow/8_spare.def)
SPARE_SITES_OUT ?= $(if $(OUTLINE),flow/spare_sites_tall.csv,flow/spare_sites_base2.csv)
SPARE_SITES_MEASURE ?=
SPARE_SITES_DIR = build/spare_sites
CANCEL_REGISTERS = u_ring_node.commit_request u_ring_node.ring_out_data[2] u_ring_node.ring_out_data[3] \
  u_ring_node.settle_pixel u_ring_node.settle_result[0] u_ring_node.settle_result[1]

spare-sites: $(SPARE_SITES_DEF) scripts/spare_sites.py $(SPARE_CHECK_COMMON)
	@mkdir -p $(SPARE_SITES_DIR)
	@report=$(SPARE_SITES_DIR)/$(if $(SPARE_SITES_MEASURE),measured_$(notdir $(basename $(SPARE_SITES_DEF))),$(notdir $(basename $(SPARE_SITES_OUT)))).txt; \
	timeout $(CHECK_TIMEOUT_S) $(PYTHON_EXE) scripts/spare_sites.py --def $(SPARE_SITES_DEF) --plan $(SPARE_PLAN) \
	  $(if $(SPARE_SITES_MEASURE),--sites $(SPARE_SITES_MEASURE),--out $(SPARE_SITES_OUT)) \
	  --reach-um $(SPARE_REACH_UM) --margin-um $(SPARE_SITE_RADIUS_UM) \
	  $(foreach register,$(CANCEL_REGISTERS),--focus '$(register)') $(SPARE_CHECK_LEFS) > $$report 2>&1; \
	status=$$?; \
	cat $$report; \
	test $$status -eq 0 && tail -n 1 $$report | grep -q '^SPARE SITES PASS'

# SRAM places of base 2 against release 1.3 of the 1.2 GHz grade: names,
# places and orientations must all be equal. The tall outline has no earlier
# layout, so its SRAMs are held to the specification's table of places
# (SRAM_PLACES_TABLE, typed in from that table) and to the core's edges.
.PHONY: sram-places sram-places-bugs
ifneq ($(OUTLINE),)
SRAM_PLACES_DEF ?= $(FLOW_DIR)/6_final.def
SRAM_PLACES_TABLE ?= tests/cases/sram_places_tall.csv
SRAM_PLACES_DIR ?= $(GRADE_BUILD)/checks
else
SRAM_PLACES_DEF ?= build/base2/flow/6_final.def
SRAM_PLACES_REFERENCE ?= build/grade_1200/flow/8_spare.def
SRAM_PLACES_DIR ?= build/base2/checks
endif
SRAM_DAMAGE = tests/cases/sram_damage.py

sram-places: $(SRAM_PLACES_DEF) $(SRAM_PLACES_REFERENCE) $(SRAM_PLACES_TABLE) scripts/sram_places.py scripts/def_layout.py
	@mkdir -p $(SRAM_PLACES_DIR)
	@timeout $(CHECK_TIMEOUT_S) $(PYTHON_EXE) scripts/sram_places.py --def $(SRAM_PLACES_DEF) \
	  $(if $(SRAM_PLACES_TABLE),--table $(SRAM_PLACES_TABLE),--reference $(SRAM_PLACES_REFERENCE)) \
	  $(SPARE_CHECK_LEFS) > $(SRAM_PLACES_DIR)/sram_places.log 2>&1; \
	status=$$?; \
	cat $(SRAM_PLACES_DIR)/sram_places.log; \
	test $$status -eq 0 && tail -n 1 $(SRAM_PLACES_DIR)/sram_places.log | grep -q '^SRAM PLACES PASS'

# The undamaged DEF must pass first. Each damage case writes a copy of the
# DEF, which must fail with its error.
sram-places-bugs: $(SRAM_PLACES_DEF) $(SRAM_DAMAGE)
	@mkdir -p $(SRAM_PLACES_DIR)/bugs
	@$(MAKE) --no-print-directory sram-places SRAM_PLACES_DIR=$(SRAM_PLACES_DIR)/bugs/undamaged \
	  > $(SRAM_PLACES_DIR)/bugs/undamaged.log 2>&1 \
	  && echo "undamaged DEF: passed" \
	  || { tail -n 5 $(SRAM_PLACES_DIR)/bugs/undamaged.log; echo "undamaged DEF failed, no case run"; exit 1; }
	@cases=$$($(PYTHON_EXE) $(SRAM_DAMAGE) --cases) || exit 1; \
	missed=0; \
	for name in $$cases; do \
	  rm -f $(SRAM_PLACES_DIR)/bugs/damaged.def; \
	  if ! $(PYTHON_EXE) $(SRAM_DAMAGE) --case $$name --def $(SRAM_PLACES_DEF) --out $(SRAM_PLACES_DIR)/bugs/damaged.def; then \
	    echo "damage case $$name: not applied"; missed=$$((missed + 1)); \
	  elif $(MAKE) --no-print-directory sram-places SRAM_PLACES_DEF=$(SRAM_PLACES_DIR)/bugs/damaged.def \
	      SRAM_PLACES_DIR=$(SRAM_PLACES_DIR)/bugs/checks > $(SRAM_PLACES_DIR)/bugs/$$name.log 2>&1; then \
	    echo "damage case $$name: missed, sram-places passed"; missed=$$((missed + 1)); \
	  elif ! $(PYTHON_EXE) $(SRAM_DAMAGE) --case $$name --expect $(SRAM_PLACES_DIR)/bugs/$$name.log; then \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$$missed of $$(echo $$cases | wc -w) damage cases missed"; \
	test $$missed -eq 0

# Pins of the tall outline against release 1.3 of the 1.0625 GHz grade:
# every signal pin on its reference edge, and the pins of each edge in the
# reference's order along it
.PHONY: pin-order pin-order-bugs
PIN_ORDER_DEF ?= $(FLOW_DIR)/6_final.def
PIN_ORDER_REFERENCE ?= build/flow/8_spare.def
PIN_ORDER_DIR ?= $(GRADE_BUILD)/checks
PIN_DAMAGE = tests/cases/pin_damage.py

pin-order: $(PIN_ORDER_DEF) $(PIN_ORDER_REFERENCE) scripts/pin_order.py scripts/def_layout.py
	@mkdir -p $(PIN_ORDER_DIR)
	@timeout $(CHECK_TIMEOUT_S) $(PYTHON_EXE) scripts/pin_order.py --def $(PIN_ORDER_DEF) --reference $(PIN_ORDER_REFERENCE) \
	  > $(PIN_ORDER_DIR)/pin_order.log 2>&1; \
	status=$$?; \
	cat $(PIN_ORDER_DIR)/pin_order.log; \
	test $$status -eq 0 && tail -n 1 $(PIN_ORDER_DIR)/pin_order.log | grep -q '^PIN ORDER PASS'

# The undamaged DEF must pass first. Each damage case writes a copy of the
# DEF, which must fail with its error.
pin-order-bugs: $(PIN_ORDER_DEF) $(PIN_ORDER_REFERENCE) $(PIN_DAMAGE)
	@mkdir -p $(PIN_ORDER_DIR)/pin_bugs
	@$(MAKE) --no-print-directory pin-order PIN_ORDER_DIR=$(PIN_ORDER_DIR)/pin_bugs/undamaged \
	  > $(PIN_ORDER_DIR)/pin_bugs/undamaged.log 2>&1 \
	  && echo "undamaged DEF: passed" \
	  || { tail -n 5 $(PIN_ORDER_DIR)/pin_bugs/undamaged.log; echo "undamaged DEF failed, no case run"; exit 1; }
	@cases=$$($(PYTHON_EXE) $(PIN_DAMAGE) --cases) || exit 1; \
	missed=0; \
	for name in $$cases; do \
	  rm -f $(PIN_ORDER_DIR)/pin_bugs/damaged.def; \
	  if ! $(PYTHON_EXE) $(PIN_DAMAGE) --case $$name --def $(PIN_ORDER_DEF) --out $(PIN_ORDER_DIR)/pin_bugs/damaged.def; then \
	    echo "damage case $$name: not applied"; missed=$$((missed + 1)); \
	  elif $(MAKE) --no-print-directory pin-order PIN_ORDER_DEF=$(PIN_ORDER_DIR)/pin_bugs/damaged.def \
	      PIN_ORDER_DIR=$(PIN_ORDER_DIR)/pin_bugs/checks > $(PIN_ORDER_DIR)/pin_bugs/$$name.log 2>&1; then \
	    echo "damage case $$name: missed, pin-order passed"; missed=$$((missed + 1)); \
	  elif ! $(PYTHON_EXE) $(PIN_DAMAGE) --case $$name --expect $(PIN_ORDER_DIR)/pin_bugs/$$name.log; then \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$$missed of $$(echo $$cases | wc -w) damage cases missed"; \
	test $$missed -eq 0

# Hold buffers in front of the SRAM inputs, in both modes at the fast corner
hold-buffers: $(FLOW_DIR)/$(STAGE).odb scripts/hold_buffers.tcl
	@for mode in func shift; do \
	  report=$(FLOW_DIR)/reports/hold_buffers_$(STAGE)_$$mode.txt; \
	  rm -f $$report; \
	  HOLD_STAGE=$(STAGE) HOLD_MODE=$$mode timeout $(CHECK_TIMEOUT_S) $(LAYOUT) scripts/hold_buffers.tcl \
	    > $(FLOW_DIR)/hold_buffers_$(STAGE)_$$mode.log 2>&1; \
	  status=$$?; \
	  cat $$report 2>/dev/null || tail -n 20 $(FLOW_DIR)/hold_buffers_$(STAGE)_$$mode.log; \
	  [ $$status -eq 0 ] && grep -q '^HOLD BUFFERS PASS' $$report || exit 1; \
	done

# Hold buffers by endpoint class at the fast corner, with the slack that
# each endpoint would have without them and the clock skew of its path. The
# check fails on a buffer in no class and on a missing report section.
# HOLD_CLASS_MODE=shift times the shift constraints in place of the flow's
# functional view, into a report of its own. HOLD_CLASS_DAMAGE names a case
# that edits the database in memory first.
.PHONY: hold-buffer-classes
HOLD_CLASS_MODE ?= func
HOLD_CLASS_DAMAGE ?=
HOLD_CLASS_NAME = hold_buffer_classes_$(STAGE)$(if $(filter-out func,$(HOLD_CLASS_MODE)),_$(HOLD_CLASS_MODE))$(if $(HOLD_CLASS_DAMAGE),_damaged)
HOLD_CLASS_SECTIONS = mode classes "buffers by class" "scan-path buffers by unit" "bare slack by class" \
  "cause by class" "worst endpoints without buffers"

hold-buffer-classes: $(FLOW_DIR)/$(STAGE).odb scripts/hold_buffer_classes.tcl scripts/hold_classes.tcl $(HOLD_CLASS_DAMAGE)
	@report=$(FLOW_DIR)/reports/$(HOLD_CLASS_NAME).txt; \
	rm -f $$report; \
	HOLD_CLASS_STAGE=$(STAGE) HOLD_CLASS_MODE=$(HOLD_CLASS_MODE) HOLD_CLASS_REPORT=$$report HOLD_CLASS_DAMAGE=$(HOLD_CLASS_DAMAGE) \
	  timeout $(CHECK_TIMEOUT_S) $(LAYOUT) scripts/hold_buffer_classes.tcl > $(FLOW_DIR)/$(HOLD_CLASS_NAME).log 2>&1; \
	status=$$?; \
	cat $$report 2>/dev/null || tail -n 20 $(FLOW_DIR)/$(HOLD_CLASS_NAME).log; \
	for section in $(HOLD_CLASS_SECTIONS); do \
	  grep -qx "== $$section" $$report 2>/dev/null || { echo "section missing: $$section"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && grep -qx 'HOLD BUFFER CLASSES PASS' $$report

# Power and area recovery of the 1.2 GHz grade
# Each reads a sign-off run's folder and the database or DEF that it signed
# off, release 1.3's spare stage by default, so that base 2 can be measured
# the same way: RECOVERY_SIGNOFF names the run, RECOVERY_STAGE the stage.
# The hold buffer list comes from hold-buffer-classes on the same stage.
.PHONY: power-breakdown power-breakdown-bugs recovery-levers hold-margins hold-margins-bugs

RECOVERY_STAGE ?= $(if $(FRESH),6_final,8_spare)
RECOVERY_SIGNOFF ?= $(if $(FRESH),$(FRESH_SIGNOFF),build/signoff/rmsc$(if $(GRADE),_$(GRADE))_spare)
RECOVERY_DEF ?= $(FLOW_DIR)/$(RECOVERY_STAGE).def
RECOVERY_HOLD_LIST ?= $(FLOW_DIR)/reports/hold_buffer_classes_$(RECOVERY_STAGE).csv
RECOVERY_DIR ?= $(GRADE_BUILD)/recovery
RECOVERY_LEFS = $(foreach vt,SL L R,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_LEF)/fakeram7_2048x39.lef

# A run passes on exit 0 with its PASS line last
define recovery_run
	@mkdir -p $(RECOVERY_DIR)
	@timeout $(CHECK_TIMEOUT_S) $(PYTHON_EXE) $(2) > $(RECOVERY_DIR)/$(1).txt 2>&1; \
	status=$$?; \
	cat $(RECOVERY_DIR)/$(1).txt; \
	test $$status -eq 0 && tail -n 1 $(RECOVERY_DIR)/$(1).txt | grep -q '^$(3) PASS'
endef

power-breakdown: $(RECOVERY_DEF) scripts/power_breakdown.py scripts/def_layout.py
	$(call recovery_run,power_breakdown,scripts/power_breakdown.py --power $(RECOVERY_SIGNOFF)/power/instances.tsv \
	  --def $(RECOVERY_DEF) --hold-classes $(RECOVERY_HOLD_LIST) $(RECOVERY_LEFS),POWER BREAKDOWN)

# Each case must fail: a hold buffer list that leaves buffers in no class,
# and a power list that is not there
POWER_BUGS = \
  "--hold-classes tests/cases/power_hold_classes_short.csv --power $(RECOVERY_SIGNOFF)/power/instances.tsv" \
  "--hold-classes $(RECOVERY_HOLD_LIST) --power $(RECOVERY_DIR)/no_such_power.tsv"

power-breakdown-bugs: $(RECOVERY_DEF) scripts/power_breakdown.py tests/cases/power_hold_classes_short.csv
	@mkdir -p $(RECOVERY_DIR)/bugs
	@missed=0; number=0; \
	for case in $(POWER_BUGS); do \
	  number=$$((number + 1)); \
	  if timeout $(CHECK_TIMEOUT_S) $(PYTHON_EXE) scripts/power_breakdown.py $$case --def $(RECOVERY_DEF) $(RECOVERY_LEFS) \
	      > $(RECOVERY_DIR)/bugs/power_$$number.txt 2>&1; then \
	    echo "power case $$number: missed"; missed=$$((missed + 1)); \
	  else echo "power case $$number: caught, $$(tail -n 1 $(RECOVERY_DIR)/bugs/power_$$number.txt)"; fi; \
	done; \
	echo "$$missed of $$number power cases missed"; \
	test $$missed -eq 0

# Setup slack at SS at every cell's outputs, then the levers priced from it
recovery-levers: $(RECOVERY_DEF) scripts/recovery_slack.tcl scripts/recovery_levers.py scripts/power_breakdown.py
	@mkdir -p $(RECOVERY_DIR)
	RECOVERY_DATABASE=$(basename $(RECOVERY_DEF)).odb RECOVERY_SIGNOFF=$(RECOVERY_SIGNOFF) RECOVERY_SLACK=$(RECOVERY_DIR)/slack.tsv \
	  timeout $(CHECK_TIMEOUT_S) $(LAYOUT) scripts/recovery_slack.tcl > $(RECOVERY_DIR)/slack.log 2>&1 \
	  || { tail -n 20 $(RECOVERY_DIR)/slack.log; exit 1; }
	$(call recovery_run,levers,scripts/recovery_levers.py --power $(RECOVERY_SIGNOFF)/power/instances.tsv \
	  --def $(RECOVERY_DEF) --slack $(RECOVERY_DIR)/slack.tsv $(RECOVERY_LEFS),RECOVERY LEVERS)

# Hold slack at the fast corner in the router's view of the database after
# global routing (HOLD_MARGIN_ROUTED) against sign-off's view of the signed
# database in both modes, by endpoint class. The report fails on an unparsed
# endpoint list and on a missing section.
HOLD_MARGIN_ROUTED ?= $(FLOW_DIR)/5_1_grt.odb
HOLD_MARGIN_FINAL ?= $(basename $(RECOVERY_DEF)).odb
HOLD_MARGIN_DIR ?= $(GRADE_BUILD)/hold_margins
HOLD_MARGIN_SECTIONS = views "cross-check with sign-off" "func: router less sign-off by class" \
  "shift: router less sign-off by class" "margins by class" "scan endpoints below each margin" "scan hops by clock skew"
HOLD_MARGIN_ENV = HOLD_MARGIN_ROUTED=$(HOLD_MARGIN_ROUTED) HOLD_MARGIN_FINAL=$(HOLD_MARGIN_FINAL) \
  HOLD_MARGIN_SIGNOFF=$(RECOVERY_SIGNOFF) HOLD_MARGIN_DIR=$(HOLD_MARGIN_DIR)

define hold_margin_report
	@report=$(1)/hold_margins.txt; \
	rm -f $$report; \
	HOLD_MARGIN_VIEW=report $(HOLD_MARGIN_ENV) HOLD_MARGIN_DIR=$(1) timeout $(CHECK_TIMEOUT_S) tclsh scripts/hold_margins.tcl \
	  > $(1)/report.log 2>&1; \
	status=$$?; \
	cat $$report 2>/dev/null || tail -n 5 $(1)/report.log; \
	for section in $(HOLD_MARGIN_SECTIONS); do \
	  grep -qx "== $$section" $$report 2>/dev/null || { echo "section missing: $$section"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && grep -qx 'HOLD MARGINS PASS' $$report
endef

hold-margins: $(HOLD_MARGIN_ROUTED) $(HOLD_MARGIN_FINAL) scripts/hold_margins.tcl scripts/hold_classes.tcl
	@mkdir -p $(HOLD_MARGIN_DIR)
	@for view in router func shift; do \
	  HOLD_MARGIN_VIEW=$$view $(HOLD_MARGIN_ENV) timeout $(CHECK_TIMEOUT_S) $(LAYOUT) scripts/hold_margins.tcl \
	    > $(HOLD_MARGIN_DIR)/$$view.log 2>&1 || { tail -n 20 $(HOLD_MARGIN_DIR)/$$view.log; exit 1; }; \
	done
	$(call hold_margin_report,$(HOLD_MARGIN_DIR))

# The report of a copy whose router list holds a line cut short must fail.
hold-margins-bugs: scripts/hold_margins.tcl tests/cases/hold_margins_router_cut.tsv
	@rm -rf $(HOLD_MARGIN_DIR)/bugs
	@mkdir -p $(HOLD_MARGIN_DIR)/bugs
	cp $(HOLD_MARGIN_DIR)/func.tsv $(HOLD_MARGIN_DIR)/shift.tsv $(HOLD_MARGIN_DIR)/bugs/
	cp tests/cases/hold_margins_router_cut.tsv $(HOLD_MARGIN_DIR)/bugs/router.tsv
	@if $(MAKE) --no-print-directory hold-margins-report HOLD_MARGIN_REPORT_DIR=$(HOLD_MARGIN_DIR)/bugs \
	    > $(HOLD_MARGIN_DIR)/bugs/make.log 2>&1; then \
	  echo "cut router list: missed"; exit 1; \
	else echo "cut router list: caught, $$(grep -m 1 -h 'unparsed\|missing' $(HOLD_MARGIN_DIR)/bugs/report.log $(HOLD_MARGIN_DIR)/bugs/make.log)"; fi

.PHONY: hold-margins-report
HOLD_MARGIN_REPORT_DIR ?= $(HOLD_MARGIN_DIR)
hold-margins-report:
	$(call hold_margin_report,$(HOLD_MARGIN_REPORT_DIR))

# Release 1.1 ECO sources
# The frozen RTL, model and testbenches are copied into build/eco/src and the
# patches in eco/ are applied there in name order, so the released sources
# stay as they are and make still rebuilds the 1.0 database from them.
ECO_PATCHES = eco/10_cancel_rtl.patch eco/20_cancel_tests.patch eco/30_cancel_pair_tests.patch
ECO_BASE = $(RTL) $(sort $(wildcard model/*.sv tb/*.sv tb/*.tcl tb/models/*.sv)) design.json

define apply_patches
	@for patch in $(2); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -d $(1) --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	touch $(1)/applied
endef

# Patched copies
# Arguments: the name of the NAME-src target, the copy's folder (its key sits
# beside it), the patches in order and the RTL files taken from the copy.
# The RTL comes from the copy and only its content keys the synthesis, so a
# patch that changes tests alone leaves the netlist as built.
define patched_sources
.PHONY: $(1)-src
$(1)-src: $(2)/applied
$(4): $(2)/applied ;

$(2).key: $$(ECO_BASE) $(3) FORCE
	$$(call write_key)

$(2)/applied: $(2).key
	rm -rf $(2)
	mkdir -p $(2)
	cp -r rtl model tb design.json $(2)/
	$$(call apply_patches,$(2),$(3))
endef

$(eval $(call patched_sources,eco,$(ECO_SRC),$(ECO_PATCHES),$(ECO_RTL)))

# Release 1.1 ECO on the routed database
# The patched copy is synthesized with the released script, and the ECO
# stage copies the changed registers' cones from that netlist into the final
# database of release 1.0.
.PHONY: eco-synth eco
eco-synth: build/eco/synth/rmsc.v

build/eco/synth/rmsc.key: $(ECO_RTL) $(FLOW_SDC) tools/synth.tcl FORCE
	$(call write_key,NUM_DIRECTIONS=$(NUM_DIRECTIONS))

build/eco/synth/rmsc.v: build/eco/synth/rmsc.key | $(ECO_SRC)/applied
	$(SYNTHESIS) build/eco/synth "$(NUM_DIRECTIONS)" $(FLOW_THREADS) $(ECO_RTL) > build/eco/synth/synth.log 2>&1 \
	  || { tail -n 20 build/eco/synth/synth.log; exit 1; }

# The changed registers and their cones, proved against the released netlist
# by ABC, then the patch, placement of the new cells and the incremental route
ECO_LIBS = $(filter-out %fakeram7_2048x39.lib,$(EQUIV_LIBS))
ECO_LEFS = $(foreach vt,L R,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_LEF)/fakeram7_2048x39.lef

eco: build/flow/7_eco.gds

build/flow/7_eco.key: build/flow/6_final.key build/eco/synth/rmsc.key flow/eco.tcl flow/eco_patch.tcl scripts/eco_cones.py flow/corners.tcl $(FLOW_COMMON) FORCE
	$(call write_key)

build/flow/7_eco.odb: build/flow/7_eco.key | build/flow/6_final.odb build/eco/synth/rmsc.v
	$(PYTHON_EXE) scripts/eco_cones.py --old build/synth/rmsc.v --new build/eco/synth/rmsc.v \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --lib ,$(ECO_LIBS)) --abc $(ABC) --out build/eco/cones.txt > build/eco/cones.log 2>&1 \
	  || { tail -n 20 build/eco/cones.log; exit 1; }
	cat build/eco/cones.log
	ECO_CONES=build/eco/cones.txt FLOW_THREADS=$(FLOW_THREADS) $(LAYOUT) flow/eco.tcl > build/eco/7_eco.log 2>&1 \
	  || { tail -n 20 build/eco/7_eco.log; exit 1; }
	cat build/eco/reports/7_eco_summary.txt

build/flow/7_eco_gds.key: build/flow/7_eco.key flow/write_gds.py FORCE
	$(call write_key)

build/flow/7_eco.gds: build/flow/7_eco_gds.key | build/flow/7_eco.odb
	$(PYTHON_EXE) flow/write_gds.py build/flow/7_eco.def $@ > build/eco/7_eco_gds.log 2>&1 \
	  || { tail -n 20 build/eco/7_eco_gds.log; exit 1; }

# Picture of the ECO's area, doc/images/eco_area.png
.PHONY: eco-picture
eco-picture: build/eco/reports/eco_area.png

build/eco/reports/eco_area.png: build/flow/7_eco.odb flow/eco_picture.tcl flow/picture_area.tcl
	mkdir -p $(@D)
	PICTURE_DEF=build/flow/7_eco.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init flow/eco_picture.tcl > build/eco/picture.log 2>&1 \
	  || { tail -n 20 build/eco/picture.log; exit 1; }

# Release 1.3 sources
# Release 1.3 adds the REVISION register by the patches after those of
# release 1.1 and 1.2, in a copy of its own, so that build/eco/src and the
# released databases stay as they were. The rehearsal of a metal-only ECO
# applies its own patches from rehearsal/ on top, in a third copy.

$(eval $(call patched_sources,spare,$(SPARE_SRC),$(SPARE_PATCHES),$(SPARE_RTL)))
$(eval $(call patched_sources,metal,$(METAL_SRC),$(SPARE_PATCHES) $(METAL_PATCHES),$(METAL_RTL)))

# Release 1.4 sources, release 1.3's with the base 2 patches on top
$(eval $(call patched_sources,base2,$(BASE2_SRC),$(BASE2_PATCHES),$(BASE2_RTL)))

# Release 1.5 sources, release 1.3's with the derivative's patches on top
$(eval $(call patched_sources,tall,$(TALL_SRC),$(TALL_PATCHES),$(TALL_RTL)))

# Release 1.3 on each grade's released database
# The REVISION RTL is synthesized for the grade, the read-data cones that
# reach a REVISION tie cell are copied into the released routed database,
# and the spare clusters go in beside them, with an incremental route.
ifeq ($(GRADE),)
RELEASE_STAGE = 7_eco
RELEASE_SYNTH = build/eco/synth/rmsc.v
else
RELEASE_STAGE = 6_final
RELEASE_SYNTH = $(SYNTH_DIR)/rmsc.v
endif
SPARE_DIR = $(GRADE_BUILD)/spare
GRADE_LEFS = $(foreach vt,L R $(if $(GRADE),SL),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_LEF)/fakeram7_2048x39.lef
GRADE_LIBS = $(filter-out %fakeram7_2048x39.lib,$(EQUIV_LIBS))
# ABC's default conflict limit left a datapath register of the interpolator
# unproved against the REVISION netlist, which would copy its whole cone.
# The 1.0625 GHz grade's database holds release 1.0's gates and nets with
# release 1.1's ECO on top, so no synthesized netlist has its names, and
# every cone gate is built new; only registers, SRAMs and ports are found
# by name. The 1.2 GHz grade does the same, to keep one procedure.
SPARE_CONE_OPTIONS = --conflicts 100000 --no-reuse --force 'u_ring_node.g_revision*'

.PHONY: spare-synth spare
spare-synth: $(SPARE_DIR)/synth/rmsc.v
spare: $(FLOW_DIR)/8_spare.gds

$(SPARE_DIR)/synth/rmsc.key: $(SPARE_RTL) $(FLOW_SDC) tools/synth.tcl FORCE
	$(call write_key,NUM_DIRECTIONS=$(NUM_DIRECTIONS)$(if $(GRADE), GRADE=$(GRADE)))

$(SPARE_DIR)/synth/rmsc.v: $(SPARE_DIR)/synth/rmsc.key | $(SPARE_SRC)/applied
	$(SYNTHESIS) $(SPARE_DIR)/synth "$(NUM_DIRECTIONS)" $(FLOW_THREADS) $(SPARE_RTL) > $(SPARE_DIR)/synth/synth.log 2>&1 \
	  || { tail -n 20 $(SPARE_DIR)/synth/synth.log; exit 1; }

ifeq ($(FRESH),)
$(FLOW_DIR)/8_spare.key: $(FLOW_DIR)/$(RELEASE_STAGE).key $(SPARE_DIR)/synth/rmsc.key flow/spare.tcl flow/eco_patch.tcl \
  flow/spare_common.tcl flow/spare_plan.csv scripts/eco_cones.py flow/corners.tcl $(FLOW_COMMON) FORCE
	$(call write_key,$(SPARE_CONE_OPTIONS))
else
$(FLOW_DIR)/8_spare.key:
	@echo "a new base layer places its spares and REVISION in its own stages and takes no release 1.3 ECO"; exit 1
endif

$(FLOW_DIR)/8_spare.odb: $(FLOW_DIR)/8_spare.key | $(FLOW_DIR)/$(RELEASE_STAGE).odb $(SPARE_DIR)/synth/rmsc.v
	$(PYTHON_EXE) scripts/eco_cones.py --old $(RELEASE_SYNTH) --new $(SPARE_DIR)/synth/rmsc.v $(SPARE_CONE_OPTIONS) \
	  $(addprefix --lef ,$(GRADE_LEFS)) $(addprefix --lib ,$(GRADE_LIBS)) --abc $(ABC) --out $(SPARE_DIR)/cones.txt \
	  > $(SPARE_DIR)/cones.log 2>&1 || { tail -n 20 $(SPARE_DIR)/cones.log; exit 1; }
	cat $(SPARE_DIR)/cones.log
	SPARE_CONES=$(SPARE_DIR)/cones.txt FLOW_THREADS=$(FLOW_THREADS) $(LAYOUT) flow/spare.tcl > $(SPARE_DIR)/8_spare.log 2>&1 \
	  || { tail -n 20 $(SPARE_DIR)/8_spare.log; exit 1; }
	cat $(SPARE_DIR)/reports/8_spare_summary.txt

$(FLOW_DIR)/8_spare_gds.key: $(FLOW_DIR)/8_spare.key flow/write_gds.py FORCE
	$(call write_key)

$(FLOW_DIR)/8_spare.gds: $(FLOW_DIR)/8_spare_gds.key | $(FLOW_DIR)/8_spare.odb
	$(PYTHON_EXE) flow/write_gds.py $(FLOW_DIR)/8_spare.def $@ > $(SPARE_DIR)/8_spare_gds.log 2>&1 \
	  || { tail -n 20 $(SPARE_DIR)/8_spare_gds.log; exit 1; }

# Rehearsal of a metal-only ECO on release 1.3
METAL_DIR = $(GRADE_BUILD)/metal

.PHONY: metal-synth
metal-synth: $(METAL_DIR)/synth/rmsc.v

$(METAL_DIR)/synth/rmsc.key: $(METAL_RTL) $(FLOW_SDC) tools/synth.tcl FORCE
	$(call write_key,NUM_DIRECTIONS=$(NUM_DIRECTIONS)$(if $(GRADE), GRADE=$(GRADE)))

$(METAL_DIR)/synth/rmsc.v: $(METAL_DIR)/synth/rmsc.key | $(METAL_SRC)/applied
	$(SYNTHESIS) $(METAL_DIR)/synth "$(NUM_DIRECTIONS)" $(FLOW_THREADS) $(METAL_RTL) > $(METAL_DIR)/synth/synth.log 2>&1 \
	  || { tail -n 20 $(METAL_DIR)/synth/synth.log; exit 1; }

# The REVISION netlist is the old one, and the rehearsal's the new. Every
# new gate of the cone is synthesized again from the spare cells of the
# grade alone, then given the nearest free spare of its master, and only
# the touched nets are routed again.
METAL_SPARE_VT = $(if $(GRADE),SL,L)
METAL_SPARE_CELLS = $(foreach cell,INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI22x1 OAI22x1 XOR2x1,$(cell)_ASAP7_75t_$(METAL_SPARE_VT)) \
  TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
METAL_CONE_OPTIONS = --conflicts 100000 --no-reuse --pair-ties 'u_ring_node.g_revision*' --new-registers

.PHONY: metal
metal: $(FLOW_DIR)/9_metal.gds

ifeq ($(FRESH),)
$(FLOW_DIR)/9_metal.key: $(FLOW_DIR)/8_spare.key $(METAL_DIR)/synth/rmsc.key flow/metal.tcl flow/revision_ties.tcl flow/eco_patch.tcl \
  scripts/eco_cones.py scripts/spare_cone.py tools/spare_synth.tcl flow/corners.tcl $(FLOW_COMMON) FORCE
	$(call write_key,$(METAL_CONE_OPTIONS) $(METAL_SPARE_CELLS))
else
$(FLOW_DIR)/9_metal.key:
	@echo "the rehearsal of a metal-only change stands on release 1.3, not on a new base layer"; exit 1
endif

$(FLOW_DIR)/9_metal.odb: $(FLOW_DIR)/9_metal.key | $(FLOW_DIR)/8_spare.odb $(METAL_DIR)/synth/rmsc.v
	$(PYTHON_EXE) scripts/eco_cones.py --old $(SPARE_DIR)/synth/rmsc.v --new $(METAL_DIR)/synth/rmsc.v $(METAL_CONE_OPTIONS) \
	  $(addprefix --lef ,$(GRADE_LEFS)) $(addprefix --lib ,$(GRADE_LIBS)) --abc $(ABC) --out $(METAL_DIR)/cones.txt \
	  --cone-verilog $(METAL_DIR)/cone.v --clock-peers $(METAL_DIR)/clock_peers.txt \
	  > $(METAL_DIR)/cones.log 2>&1 || { tail -n 20 $(METAL_DIR)/cones.log; exit 1; }
	cat $(METAL_DIR)/cones.log
	$(SPARE_SYNTHESIS) $(METAL_DIR)/cone_spare.v $(METAL_DIR)/cone.v $(or $(GRADE),1062) $(METAL_SPARE_CELLS) \
	  > $(METAL_DIR)/cone_spare.log 2>&1 || { tail -n 20 $(METAL_DIR)/cone_spare.log; exit 1; }
	$(PYTHON_EXE) scripts/spare_cone.py --cones $(METAL_DIR)/cones.txt --nets $(METAL_DIR)/cone.v.nets \
	  --mapped $(METAL_DIR)/cone_spare.v $(addprefix --lef ,$(GRADE_LEFS)) --spare-cells $(METAL_SPARE_CELLS) \
	  --out $(METAL_DIR)/spare_cones.txt
	METAL_CONES=$(METAL_DIR)/spare_cones.txt METAL_CLOCK_PEERS=$(METAL_DIR)/clock_peers.txt FLOW_THREADS=$(FLOW_THREADS) \
	  $(LAYOUT) flow/metal.tcl > $(METAL_DIR)/9_metal.log 2>&1 || { tail -n 20 $(METAL_DIR)/9_metal.log; exit 1; }
	cat $(METAL_DIR)/reports/9_metal_summary.txt

$(FLOW_DIR)/9_metal_gds.key: $(FLOW_DIR)/9_metal.key flow/write_gds.py FORCE
	$(call write_key)

$(FLOW_DIR)/9_metal.gds: $(FLOW_DIR)/9_metal_gds.key | $(FLOW_DIR)/9_metal.odb
	$(PYTHON_EXE) flow/write_gds.py $(FLOW_DIR)/9_metal.def $@ > $(METAL_DIR)/9_metal_gds.log 2>&1 \
	  || { tail -n 20 $(METAL_DIR)/9_metal_gds.log; exit 1; }

# Metal revision 1 of every delivered layout
# STATUS takes LAST, GAP, DROP and SOF from stage 0 (eco/70 and 71), and
# REVISION's METAL reads 1 (eco/72 for release 1.3 of both grades, 73 for
# base 2, 74 for the derivative). The change stands on release 1.3's
# 8_spare in either grade and on the 6_final of base 2 and the derivative,
# and moves wires and vias alone.
M1_PATCHES = $(sort $(wildcard eco/7[01]_*.patch))
ifneq ($(OUTLINE),)
M1_SRC = build/tall/m1/src
M1_SOURCE_PATCHES = $(TALL_PATCHES) $(M1_PATCHES) eco/74_metal_tall.patch
else ifneq ($(BASE),)
M1_SRC = build/base2/m1/src
M1_SOURCE_PATCHES = $(BASE2_PATCHES) $(M1_PATCHES) eco/73_metal_base2.patch
else
M1_SRC = build/m1/src
M1_SOURCE_PATCHES = $(SPARE_PATCHES) $(M1_PATCHES) eco/72_metal_release_1_3.patch
endif
M1_SIGNOFF = build/signoff/$(if $(FRESH),$(notdir $(FRESH_SIGNOFF)),rmsc$(if $(GRADE),_1200)_spare)_m1
M1_RTL = $(addprefix $(M1_SRC)/,$(RTL) rtl/rmsc_revision_bit.sv)
M1_DIR = $(GRADE_BUILD)/m1
M1_START = $(if $(FRESH),6_final,8_spare)
M1_TIES = u_ring_node.g_revision*.u_bit.u_*

$(eval $(call patched_sources,m1,$(M1_SRC),$(M1_SOURCE_PATCHES),$(M1_RTL)))

.PHONY: m1-synth m1
m1-synth: $(M1_DIR)/synth/rmsc.v
m1: $(FLOW_DIR)/9_m1.gds

$(M1_DIR)/synth/rmsc.key: $(M1_RTL) $(FLOW_SDC) tools/synth.tcl FORCE
	$(call write_key,NUM_DIRECTIONS=$(NUM_DIRECTIONS)$(if $(GRADE), GRADE=$(GRADE))$(if $(BASE), BASE=$(BASE))$(if $(OUTLINE), OUTLINE=$(OUTLINE)))

$(M1_DIR)/synth/rmsc.v: $(M1_DIR)/synth/rmsc.key | $(M1_SRC)/applied
	$(SYNTHESIS) $(M1_DIR)/synth "$(NUM_DIRECTIONS)" $(FLOW_THREADS) $(M1_RTL) > $(M1_DIR)/synth/synth.log 2>&1 \
	  || { tail -n 20 $(M1_DIR)/synth/synth.log; exit 1; }

# The tie cell of each REVISION bit in the new synthesis is the one that
# must drive it.
$(FLOW_DIR)/9_m1.key: $(FLOW_DIR)/$(M1_START).key $(M1_DIR)/synth/rmsc.key flow/metal_status.tcl flow/revision_ties.tcl \
  flow/eco_patch.tcl flow/corners.tcl $(FLOW_COMMON) FORCE
	$(call write_key)

$(FLOW_DIR)/9_m1.odb: $(FLOW_DIR)/9_m1.key | $(FLOW_DIR)/$(M1_START).odb $(M1_DIR)/synth/rmsc.v
	mkdir -p $(M1_DIR)/reports
	grep -o '$(subst *,[^ ]*,$(M1_TIES))' $(M1_DIR)/synth/rmsc.v | sort -u > $(M1_DIR)/ties.txt
	M1_START=$(M1_START) M1_TIES=$(M1_DIR)/ties.txt FLOW_THREADS=$(FLOW_THREADS) \
	  $(LAYOUT) flow/metal_status.tcl > $(M1_DIR)/9_m1.log 2>&1 || { tail -n 20 $(M1_DIR)/9_m1.log; exit 1; }
	cat $(M1_DIR)/reports/9_m1_summary.txt

# Hand-off views of the change, on its sign-off run's parasitics, with the
# stage-slack table on them too. A grade's LEF must equal that of the
# 1.0625 GHz grade's change.
.PHONY: m1-views
m1-views:
	$(MAKE) --no-print-directory views views-check VIEWS_DATABASE=$(FLOW_DIR)/9_m1 VIEWS_SIGNOFF=$(M1_SIGNOFF) \
	  VIEWS_BUILD=$(GRADE_BUILD)/views_m1 VIEWS_STAGE_SLACK_SIGNOFF=$(M1_SIGNOFF) \
	  $(if $(GRADE),VIEWS_LEF_RELEASE=build/views_m1/rmsc.lef)

# Picture of the change's area (doc/images/m1_base2.png with GRADE=1200
# BASE=2)
.PHONY: m1-picture
m1-picture: $(M1_DIR)/reports/m1.png

$(M1_DIR)/reports/m1.png: $(FLOW_DIR)/9_m1.odb flow/m1_picture.tcl flow/picture_area.tcl
	PICTURE_DEF=$(FLOW_DIR)/9_m1.def PICTURE_PNG=$@ PICTURE_USED=$(M1_DIR)/reports/used_spares.txt QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init flow/m1_picture.tcl > $(M1_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(M1_DIR)/picture.log; exit 1; }

$(FLOW_DIR)/9_m1_gds.key: $(FLOW_DIR)/9_m1.key flow/write_gds.py FORCE
	$(call write_key)

$(FLOW_DIR)/9_m1.gds: $(FLOW_DIR)/9_m1_gds.key | $(FLOW_DIR)/9_m1.odb
	$(PYTHON_EXE) flow/write_gds.py $(FLOW_DIR)/9_m1.def $@ > $(M1_DIR)/9_m1_gds.log 2>&1 \
	  || { tail -n 20 $(M1_DIR)/9_m1_gds.log; exit 1; }

# Pictures of release 1.3 with the spare clusters marked, and of the
# rehearsal with the spares that it took (doc/images/spare.png,
# spare_1200.png, metal.png, metal_1200.png), and of base 2 with BASE=2
# (doc/images/base2_1200.png)
.PHONY: spare-picture metal-picture
spare-picture: $(FLOW_DIR)/reports/spare.png
metal-picture: $(FLOW_DIR)/reports/metal.png

SPARE_PICTURE_STAGE = $(if $(FRESH),6_final,8_spare)

$(FLOW_DIR)/reports/spare.png: $(FLOW_DIR)/$(SPARE_PICTURE_STAGE).odb flow/spare_picture.tcl
	mkdir -p $(@D) $(SPARE_DIR)
	PICTURE_DEF=$(FLOW_DIR)/$(SPARE_PICTURE_STAGE).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init flow/spare_picture.tcl > $(SPARE_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(SPARE_DIR)/picture.log; exit 1; }

$(FLOW_DIR)/reports/metal.png: $(FLOW_DIR)/9_metal.odb flow/spare_picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(FLOW_DIR)/9_metal.def PICTURE_PNG=$@ PICTURE_USED=$(METAL_DIR)/reports/used_spares.txt QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init flow/spare_picture.tcl > $(METAL_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(METAL_DIR)/picture.log; exit 1; }

# Wires and vias by layer that the metal-only change drew or took away, and
# a FAIL if any cell was added, removed, moved or changed
# (LAYER_BEFORE, LAYER_AFTER and LAYER_REPORTS name another change, such as
# metal revision 1)
.PHONY: layer-changes
LAYER_BEFORE ?= $(FLOW_DIR)/8_spare.def
LAYER_AFTER ?= $(FLOW_DIR)/9_metal.def
LAYER_REPORTS ?= $(METAL_DIR)/reports
layer-changes: $(LAYER_BEFORE) $(LAYER_AFTER) scripts/layer_changes.py
	@mkdir -p $(LAYER_REPORTS)
	@timeout $(CHECK_TIMEOUT_S) $(PYTHON_EXE) scripts/layer_changes.py --before $(LAYER_BEFORE) --after $(LAYER_AFTER) \
	  > $(LAYER_REPORTS)/layer_changes.txt; status=$$?; cat $(LAYER_REPORTS)/layer_changes.txt; exit $$status
