# Testbench runs, in Poppy unless SIM=verilator

SIM ?= poppy
SIM_DIR ?= build/sim
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 0.941

BENCH_RTL ?= rtl/rmsc_pkg.sv $(filter-out rtl/rmsc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES = $(BENCH_RTL) model/rmsc_model.sv $(sort $(wildcard tb/models/*.sv)) tb/rmsc_tb.sv
BENCH_RUNS = workload edges reset_pixel reset_ring blanking_reset ring commit pixel_reset_ring protocol random1 random2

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

# Four-state reset check: no output unknown once the resets have acted
RESET_CHECK_FILES = $(BENCH_RTL) $(sort $(wildcard tb/models/*.sv)) tb/rmsc_reset_check.sv

.PHONY: reset-check
reset-check: $(RESET_CHECK_FILES)
	mkdir -p $(SIM_DIR)/reset_check
	printf '%s\n' $(abspath $(RESET_CHECK_FILES)) > $(SIM_DIR)/reset_check/files.f
	poppy sim -f $(SIM_DIR)/reset_check/files.f --top rmsc_reset_check --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS) \
	  > $(SIM_DIR)/reset_check/run.log 2>&1; status=$$?; \
	grep -E 'unknown output|RESET CHECK' $(SIM_DIR)/reset_check/run.log; \
	test $$status -eq 0 && grep -q '^RESET CHECK PASS' $(SIM_DIR)/reset_check/run.log
