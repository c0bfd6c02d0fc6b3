# Testbench runs, in Poppy unless SIM=verilator

SIM ?= poppy
SIM_DIR ?= build/sim
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 0.941

BENCH_RTL ?= rtl/rmsc_pkg.sv $(filter-out rtl/rmsc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS ?= $(sort $(wildcard tb/models/*.sv))
BENCH_FILES = $(BENCH_RTL) model/rmsc_model.sv $(SIM_MODELS) tb/rmsc_tb.sv
BENCH_RUNS = workload edges reset_pixel reset_ring blanking_reset ring commit pixel_reset_ring protocol at_frame \
  random1 random2

# random<N> runs the random test with seed N
bench_plusargs = $(if $(filter random%,$1),+test=random +seed=$(patsubst random%,%,$1),+test=$1) +period_ns=$(SIM_PERIOD_NS)

POPPY_RUN = poppy sim -f $(SIM_DIR)/poppy/files.f --top rmsc_tb --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS)
VERILATOR_BINARY = $(SIM_DIR)/verilator/rmsc_tb
VERILATOR_RUN = $(VERILATOR_BINARY) +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED)

ifeq ($(SIM),verilator)
BENCH_BUILD = $(VERILATOR_BINARY)
BENCH_RUN = $(VERILATOR_RUN)
else
BENCH_BUILD = $(SIM_DIR)/poppy/files.f
BENCH_RUN = $(POPPY_RUN)
endif

.PHONY: bench $(addprefix bench-,$(BENCH_RUNS))

bench: $(addprefix bench-,$(BENCH_RUNS))

$(SIM_DIR)/poppy/files.f: $(BENCH_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(BENCH_FILES)) > $@

$(VERILATOR_BINARY): $(BENCH_FILES)
	mkdir -p $(@D)
	verilator --binary --timing --top-module rmsc_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(SIM_THREADS) --Mdir $(@D) -o rmsc_tb $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || (tail -n 30 $(@D)/build.log; exit 1)

# A run passes when the simulator exits cleanly and prints BENCH PASS and no BENCH FAIL
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BUILD)
	mkdir -p $(SIM_DIR)/$(SIM)
	@start=$$(date +%s.%N); \
	$(BENCH_RUN) $(call bench_plusargs,$*) > $(SIM_DIR)/$(SIM)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s.%N); \
	grep -E '^(FIGURE|BENCH)' $(SIM_DIR)/$(SIM)/$*.log | tail -n 6; \
	printf '%s %s: exit %s, %.1f s\n' $(SIM) $* $$status $$(awk "BEGIN{print $$end - $$start}"); \
	test $$status -eq 0 && grep -q '^BENCH PASS$$' $(SIM_DIR)/$(SIM)/$*.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$(SIM)/$*.log

# Two instances on one ring. PAIR_PLUSARGS=+at_frame_low makes both commits
# use AT_FRAME low, which must show the pair splitting.
PAIR_FILES = $(BENCH_RTL) model/rmsc_model.sv $(SIM_MODELS) tb/rmsc_pair_tb.sv
PAIR_PLUSARGS ?=
PAIR_BINARY = $(SIM_DIR)/verilator_pair/rmsc_pair_tb

ifeq ($(SIM),verilator)
PAIR_BUILD = $(PAIR_BINARY)
PAIR_RUN = $(PAIR_BINARY) +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED)
else
PAIR_BUILD = $(SIM_DIR)/poppy_pair/files.f
PAIR_RUN = poppy sim -f $(SIM_DIR)/poppy_pair/files.f --top rmsc_pair_tb --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS)
endif

.PHONY: bench-pair

$(SIM_DIR)/poppy_pair/files.f: $(PAIR_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(PAIR_FILES)) > $@

$(PAIR_BINARY): $(PAIR_FILES)
	mkdir -p $(@D)
	verilator --binary --timing --top-module rmsc_pair_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(SIM_THREADS) --Mdir $(@D) -o rmsc_pair_tb $(PAIR_FILES) > $(@D)/build.log 2>&1 \
	  || (tail -n 30 $(@D)/build.log; exit 1)

bench-pair: $(PAIR_BUILD)
	mkdir -p $(SIM_DIR)/$(SIM)
	@$(PAIR_RUN) $(PAIR_PLUSARGS) > $(SIM_DIR)/$(SIM)/pair.log 2>&1; status=$$?; \
	grep -E '^(node|BENCH)' $(SIM_DIR)/$(SIM)/pair.log | tail -n 8; \
	printf '%s pair %s: exit %s\n' $(SIM) '$(PAIR_PLUSARGS)' $$status; \
	test $$status -eq 0 && grep -q '^BENCH PASS$$' $(SIM_DIR)/$(SIM)/pair.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$(SIM)/pair.log

# CANCEL runs of release 1.1, built from the patched copy in build/eco/src
# (make eco-src): bench-pair-cancel sends CANCELs to both nodes of a pair,
# bench-cancel-sweep sweeps the fall of rst_pix_n across the edge of the time
# in which a CANCEL may miss the pixel reset, and bench-cancel-hazard lets it
# fall inside that time
CANCEL_SRC ?= build/eco/src
CANCEL_DIR ?= $(SIM_DIR)/cancel
CANCEL_TIMEOUT_S ?= 300
CANCEL_COMMON = $(CANCEL_SRC)/rtl/rmsc_pkg.sv $(filter-out $(CANCEL_SRC)/rtl/rmsc_pkg.sv,$(sort $(wildcard $(CANCEL_SRC)/rtl/*.sv))) \
  $(CANCEL_SRC)/model/rmsc_model.sv $(sort $(wildcard $(CANCEL_SRC)/tb/models/*.sv))
CANCEL_BENCH_FILES = $(CANCEL_COMMON) $(CANCEL_SRC)/tb/rmsc_tb.sv
CANCEL_PAIR_FILES = $(CANCEL_COMMON) $(CANCEL_SRC)/tb/rmsc_pair_tb.sv
CANCEL_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j $(SIM_THREADS)

ifeq ($(SIM),verilator)
CANCEL_BENCH_BUILD = $(CANCEL_DIR)/verilator/rmsc_tb
CANCEL_BENCH_RUN = $(CANCEL_BENCH_BUILD) +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED)
CANCEL_PAIR_BUILD = $(CANCEL_DIR)/verilator_pair/rmsc_pair_tb
CANCEL_PAIR_RUN = $(CANCEL_PAIR_BUILD) +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED)
else
CANCEL_BENCH_BUILD = $(CANCEL_DIR)/poppy/bench.f
CANCEL_BENCH_RUN = poppy sim -f $(CANCEL_BENCH_BUILD) --top rmsc_tb --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS)
CANCEL_PAIR_BUILD = $(CANCEL_DIR)/poppy/pair.f
CANCEL_PAIR_RUN = poppy sim -f $(CANCEL_PAIR_BUILD) --top rmsc_pair_tb --timescale 1ns/1ps --seed $(SIM_SEED) \
  --threads $(SIM_THREADS)
endif

.PHONY: bench-pair-cancel bench-cancel-sweep bench-cancel-hazard

$(CANCEL_DIR)/poppy/bench.f: $(CANCEL_SRC)/applied
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(CANCEL_BENCH_FILES)) > $@

$(CANCEL_DIR)/poppy/pair.f: $(CANCEL_SRC)/applied
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(CANCEL_PAIR_FILES)) > $@

$(CANCEL_DIR)/verilator/rmsc_tb: $(CANCEL_SRC)/applied
	mkdir -p $(@D)
	$(CANCEL_VERILATOR) --top-module rmsc_tb --Mdir $(@D) -o rmsc_tb $(CANCEL_BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || (tail -n 30 $(@D)/build.log; exit 1)

$(CANCEL_DIR)/verilator_pair/rmsc_pair_tb: $(CANCEL_SRC)/applied
	mkdir -p $(@D)
	$(CANCEL_VERILATOR) --top-module rmsc_pair_tb --Mdir $(@D) -o rmsc_pair_tb $(CANCEL_PAIR_FILES) > $(@D)/build.log 2>&1 \
	  || (tail -n 30 $(@D)/build.log; exit 1)

# A run passes when the simulator exits cleanly within the time-out and
# prints BENCH PASS and no BENCH FAIL. The pair bench ignores a plusarg that
# it does not know, so its run must also print the last CANCEL case.
bench-cancel-sweep bench-cancel-hazard: bench-cancel-%: $(CANCEL_BENCH_BUILD)
	@mkdir -p $(CANCEL_DIR)/$(SIM)
	@log=$(CANCEL_DIR)/$(SIM)/$*.log; start=$$(date +%s.%N); \
	timeout $(CANCEL_TIMEOUT_S) $(CANCEL_BENCH_RUN) +test=cancel_reset_$* +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	grep -E '^(cancel reset (sweep|hazard)|BENCH)' $$log | tail -n 12; \
	printf '%s cancel %s: exit %s, %.1f s\n' $(SIM) $* $$status $$(awk "BEGIN{print $$end - $$start}"); \
	test $$status -eq 0 && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log

bench-pair-cancel: $(CANCEL_PAIR_BUILD)
	@mkdir -p $(CANCEL_DIR)/$(SIM)
	@log=$(CANCEL_DIR)/$(SIM)/pair.log; start=$$(date +%s.%N); \
	timeout $(CANCEL_TIMEOUT_S) $(CANCEL_PAIR_RUN) +cancel > $$log 2>&1; status=$$?; end=$$(date +%s.%N); \
	grep -E '^(node|pair|BENCH)' $$log | tail -n 10; \
	printf '%s pair cancel: exit %s, %.1f s\n' $(SIM) $$status $$(awk "BEGIN{print $$end - $$start}"); \
	test $$status -eq 0 && grep -q '^pair cancel recovery:' $$log && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log

# Four-state reset check: no output unknown once the resets have acted
RESET_CHECK_FILES = $(BENCH_RTL) $(SIM_MODELS) tb/rmsc_reset_check.sv

.PHONY: reset-check
reset-check: $(RESET_CHECK_FILES)
	mkdir -p $(SIM_DIR)/reset_check
	printf '%s\n' $(abspath $(RESET_CHECK_FILES)) > $(SIM_DIR)/reset_check/files.f
	poppy sim -f $(SIM_DIR)/reset_check/files.f --top rmsc_reset_check --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS) \
	  > $(SIM_DIR)/reset_check/run.log 2>&1; status=$$?; \
	grep -E 'unknown output|RESET CHECK' $(SIM_DIR)/reset_check/run.log; \
	test $$status -eq 0 && grep -q '^RESET CHECK PASS' $(SIM_DIR)/reset_check/run.log

# Scan shift through every chain of the final netlist, with the kit's cell
# models and the SRAM model
# The kit models its cells at RVT only, so the LVT and SLVT cells get copies
# renamed to their suffix. The cells' specify blocks are off (-nospecify), so
# the shift runs without delays. Chains whose trace fails are shifted all the
# same, and both verdicts are printed.
SCAN_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_STITCH_REPORT ?= $(FLOW_DIR)/reports/scan_chains.txt
SCAN_DIR ?= $(SIM_DIR)/scan_shift
SCAN_TIMEOUT_S ?= 900
# Flip-flops outside the chains, such as spares (a glob)
SCAN_UNCHAINED ?=
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_RVT_MODELS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_MODELS)/asap7sc7p5t_$(group)_RVT_*.v))
SCAN_SHIFT_FILES = scripts/scan_chains.py tb/rmsc_scan_shift.sv tb/models/fakeram7_2048x39.sv constraints/rmsc_shift.sdc

.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST) $(SCAN_STITCH_REPORT) $(SCAN_SHIFT_FILES)
	@test $(words $(KIT_RVT_MODELS)) -eq 5 || { echo "kit cell models not found in $(KIT_MODELS)"; exit 1; }
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)/models
	@for model in $(KIT_RVT_MODELS); do \
	  cp $$model $(SCAN_DIR)/models/ || exit 1; \
	  for vt in L SL; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$model > $(SCAN_DIR)/models/$$(basename $$model .v)_as_$$vt.v || exit 1; \
	  done; \
	done
	@printf '%s\n' $(abspath $(SCAN_DIR))/models/*.v $(abspath tb/models/fakeram7_2048x39.sv $(SCAN_NETLIST) tb/rmsc_scan_shift.sv) \
	  > $(SCAN_DIR)/files.f
	@echo "== chains of $(SCAN_NETLIST)"
	@timeout $(SCAN_TIMEOUT_S) $(PYTHON_EXE) scripts/scan_chains.py --netlist $(SCAN_NETLIST) --stitch-report $(SCAN_STITCH_REPORT) \
	  --sdc constraints/rmsc_shift.sdc --plusargs $(SCAN_DIR)/chains.f $(SCAN_DIR)/models/*.v tb/models/fakeram7_2048x39.sv \
	  $(if $(SCAN_UNCHAINED),--unchained '$(SCAN_UNCHAINED)') | tee $(SCAN_DIR)/chains.log; traced=$${PIPESTATUS[0]}; \
	echo "== shift simulation"; \
	timeout $(SCAN_TIMEOUT_S) poppy sim -f $(SCAN_DIR)/files.f -f $(SCAN_DIR)/chains.f --top rmsc_scan_shift \
	  --timescale 1ns/1ps -nospecify --seed $(SIM_SEED) --threads $(SIM_THREADS) > $(SCAN_DIR)/run.log 2>&1; simulated=$$?; \
	grep -E '^(ok|FAIL|chain)|SCAN SHIFT' $(SCAN_DIR)/run.log | head -n 40 | grep . || tail -n 20 $(SCAN_DIR)/run.log; \
	echo "chain trace: exit $$traced, simulation: exit $$simulated"; \
	test $$traced -eq 0 && test $$simulated -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/run.log

# Stage clock gates against their enable windows, from the RTL in GATE_RTL
GATE_RTL ?= rtl
GATE_CHECK_DIR ?= $(SIM_DIR)/gate_check
GATE_CHECK_FILES = $(GATE_RTL)/rmsc_pkg.sv $(filter-out $(GATE_RTL)/rmsc_pkg.sv,$(sort $(wildcard $(GATE_RTL)/*.sv))) \
  $(SIM_MODELS) tb/rmsc_gate_check.sv

ifeq ($(SIM),verilator)
GATE_CHECK_RUN = verilator --binary --timing --top-module rmsc_gate_check --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(SIM_THREADS) --Mdir $(GATE_CHECK_DIR)/verilator -o gate_check \
	  -f $(GATE_CHECK_DIR)/files.f > $(GATE_CHECK_DIR)/build.log 2>&1 \
	  && $(GATE_CHECK_DIR)/verilator/gate_check +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED)
else
GATE_CHECK_RUN = poppy sim -f $(GATE_CHECK_DIR)/files.f --top rmsc_gate_check --timescale 1ns/1ps --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS)
endif

.PHONY: gate-check gate-check-bugs
gate-check: $(GATE_CHECK_FILES)
	@mkdir -p $(GATE_CHECK_DIR)
	@printf '%s\n' $(abspath $(GATE_CHECK_FILES)) > $(GATE_CHECK_DIR)/files.f
	@$(GATE_CHECK_RUN) > $(GATE_CHECK_DIR)/run.log 2>&1; status=$$?; \
	grep -E '^gate |GATE CHECK' $(GATE_CHECK_DIR)/run.log || tail -n 20 $(GATE_CHECK_DIR)/run.log $(GATE_CHECK_DIR)/build.log; \
	echo "$(SIM) $(GATE_RTL): exit $$status"; \
	test $$status -eq 0 && grep -q '^GATE CHECK PASS' $(GATE_CHECK_DIR)/run.log && ! grep -q 'GATE CHECK FAIL' $(GATE_CHECK_DIR)/run.log

# Each gate-open bug in tests/cases, applied to a copy of the RTL, must end
# the gate check on its own FAIL verdict
GATE_BUGS = $(sort $(wildcard tests/cases/gate_open_*.patch))
GATE_BUG_DIR = $(SIM_DIR)/gate_bugs

gate-check-bugs: $(GATE_BUGS) tb/rmsc_gate_check.sv
	@test -n "$(GATE_BUGS)" || { echo "no gate-open bugs in tests/cases"; exit 1; }
	@missed=0; \
	for bug in $(GATE_BUGS); do \
	  name=$$(basename $$bug .patch); \
	  rm -rf $(GATE_BUG_DIR)/$$name; \
	  mkdir -p $(GATE_BUG_DIR)/$$name; \
	  cp -r rtl $(GATE_BUG_DIR)/$$name/ || exit 1; \
	  patch -s -p1 -d $(GATE_BUG_DIR)/$$name < $$bug || { echo "$$name: patch does not apply"; exit 1; }; \
	  $(MAKE) --no-print-directory gate-check GATE_RTL=$(GATE_BUG_DIR)/$$name/rtl GATE_CHECK_DIR=$(GATE_BUG_DIR)/$$name/run \
	    > $(GATE_BUG_DIR)/$$name/make.log 2>&1; \
	  if grep -q '^GATE CHECK FAIL: .*outside every' $(GATE_BUG_DIR)/$$name/run/run.log; then \
	    echo "$$name: caught"; grep '^GATE CHECK FAIL: .*outside' $(GATE_BUG_DIR)/$$name/run/run.log; \
	  else \
	    echo "$$name: missed"; tail -n 5 $(GATE_BUG_DIR)/$$name/make.log; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$$missed gate-open bugs missed"; \
	test $$missed -eq 0

# REVISION bugs: each of the eight REVISION bits flipped in turn, in its
# constant in a copy of the release 1.3 sources (make spare-src), must end
# the ring run on a failed read of register 09. The unchanged copy must pass
# that run first. REVISION_BUGS_BENCH swaps in another testbench, and
# REVISION_BUGS_BENCH_PATCH patches the copy of it. With BASE=2 the bits of
# base 2's value (0x20) are flipped in a copy of its sources (make base2-src)
# instead, and with OUTLINE=tall the twelve bits of the derivative's value
# (0x110), PART's four included, in a copy of its sources (make tall-src).
REVISION_BUGS_BITS = 0 1 2 3 4 5 6 7
ifneq ($(OUTLINE),)
REVISION_SRC = $(TALL_SRC)
REVISION_BUGS_DIR = $(SIM_DIR)/revision_bugs_tall
REVISION_BUGS_BITS += 8 9 10 11
else ifeq ($(BASE),)
REVISION_SRC = build/spare/src
REVISION_BUGS_DIR = $(SIM_DIR)/revision_bugs
else
REVISION_SRC = $(BASE2_SRC)
REVISION_BUGS_DIR = $(SIM_DIR)/revision_bugs_base2
endif
REVISION_BUGS_BENCH ?= $(REVISION_SRC)/tb/rmsc_tb.sv
REVISION_BUGS_BENCH_PATCH ?=
REVISION_BUGS_TIMEOUT_S ?= 300

ifeq ($(SIM),verilator)
REVISION_BUGS_BUILD = verilator --binary --timing --top-module rmsc_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j $(SIM_THREADS) --Mdir $$work/verilator -o rmsc_tb -f $$work/files.f
REVISION_BUGS_RUN = $$work/verilator/rmsc_tb +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED)
else
REVISION_BUGS_BUILD = true
REVISION_BUGS_RUN = poppy sim -f $$work/files.f --top rmsc_tb --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS)
endif

.PHONY: bench-revision-bugs
bench-revision-bugs: $(REVISION_SRC)/applied $(REVISION_BUGS_BENCH) $(REVISION_BUGS_BENCH_PATCH)
	@rm -rf $(REVISION_BUGS_DIR)
	@caught=0; \
	for bit in none $(REVISION_BUGS_BITS); do \
	  work=$(REVISION_BUGS_DIR)/bit_$$bit; \
	  mkdir -p $$work; \
	  cp -r $(REVISION_SRC)/rtl $(REVISION_SRC)/model $(REVISION_SRC)/tb $$work/ || exit 1; \
	  cp $(REVISION_BUGS_BENCH) $$work/tb/rmsc_tb.sv || exit 1; \
	  $(if $(REVISION_BUGS_BENCH_PATCH),patch -s -p1 -d $$work < $(REVISION_BUGS_BENCH_PATCH) \
	    || { echo "$(REVISION_BUGS_BENCH_PATCH) does not apply"; exit 1; };) \
	  if [ $$bit != none ]; then \
	    if [ $$bit -ge 8 ]; then field=PART; flip=$$((1 << (bit - 8))); \
	    elif [ $$bit -ge 4 ]; then field=BASE; flip=$$((1 << (bit - 4))); \
	    else field=METAL; flip=$$((1 << bit)); fi; \
	    sed -i "s/\(REVISION_$$field = 4'h[0-9A-Fa-f]\);/\1 ^ 4'd$$flip;/" $$work/rtl/rmsc_ring_node.sv; \
	    grep -q "REVISION_$$field = 4'h[0-9A-Fa-f] ^ 4'd$$flip;" $$work/rtl/rmsc_ring_node.sv \
	      || { echo "bit $$bit: no REVISION_$$field constant to flip in $$work/rtl/rmsc_ring_node.sv"; exit 1; }; \
	  fi; \
	  printf '%s\n' $$(realpath $$work/rtl/rmsc_pkg.sv $$(ls $$work/rtl/*.sv | grep -v '/rmsc_pkg\.sv$$') \
	    $$work/model/rmsc_model.sv $$work/tb/models/*.sv $$work/tb/rmsc_tb.sv) > $$work/files.f; \
	  $(REVISION_BUGS_BUILD) > $$work/build.log 2>&1 || { echo "bit $$bit: build failed"; tail -n 20 $$work/build.log; exit 1; }; \
	  timeout $(REVISION_BUGS_TIMEOUT_S) $(REVISION_BUGS_RUN) +test=ring +period_ns=$(SIM_PERIOD_NS) > $$work/ring.log 2>&1; \
	  status=$$?; \
	  if [ $$bit = none ]; then \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$work/ring.log && ! grep -q 'BENCH FAIL' $$work/ring.log; then \
	      echo "unchanged: ring run passes"; \
	    else \
	      echo "unchanged: ring run fails (exit $$status)"; grep -m 5 'BENCH FAIL' $$work/ring.log || tail -n 5 $$work/ring.log; exit 1; \
	    fi; \
	  elif grep -q '^BENCH FAIL at .*read register 09:' $$work/ring.log; then \
	    echo "bit $$bit ($$field ^ $$flip): caught, $$(grep -m 1 '^BENCH FAIL at .*read register 09:' $$work/ring.log)"; \
	    caught=$$((caught + 1)); \
	  else \
	    echo "bit $$bit ($$field ^ $$flip): missed (exit $$status)"; grep -m 3 'BENCH' $$work/ring.log || tail -n 5 $$work/ring.log; \
	  fi; \
	done; \
	echo "$$caught of $(words $(REVISION_BUGS_BITS)) REVISION bugs caught"; \
	test $$caught -eq $(words $(REVISION_BUGS_BITS))

# A testbench blind to bit 9 of the derivative's REVISION (PART bit 1) must
# leave that mutant alone and fail bench-revision-bugs
REVISION_BLIND_PATCH = tests/cases/revision_bench_blind_bit9.patch
REVISION_BLIND_DIR = $(SIM_DIR)/revision_bugs_blind

.PHONY: bench-revision-blind
bench-revision-blind: $(REVISION_BLIND_PATCH)
	@mkdir -p $(REVISION_BLIND_DIR)
	@$(MAKE) --no-print-directory OUTLINE=tall bench-revision-bugs REVISION_BUGS_BENCH_PATCH=$(REVISION_BLIND_PATCH) \
	  REVISION_BUGS_DIR=$(REVISION_BLIND_DIR)/run > $(REVISION_BLIND_DIR)/make.log 2>&1; status=$$?; \
	grep -E '^(unchanged|bit [0-9]+ .*(caught|missed)|[0-9]+ of [0-9]+ REVISION)' $(REVISION_BLIND_DIR)/make.log; \
	echo "bench-revision-bugs with the blind testbench: exit $$status"; \
	test $$status -ne 0 && grep -q '^unchanged: ring run passes' $(REVISION_BLIND_DIR)/make.log \
	  && grep -q '^bit 9 (PART ^ 2): missed' $(REVISION_BLIND_DIR)/make.log \
	  && grep -q '^11 of 12 REVISION bugs caught' $(REVISION_BLIND_DIR)/make.log
