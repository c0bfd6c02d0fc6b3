# Synthesis, layout and equivalence commands (gatesyn, laypnr, eqcheck)

SYNTHESIS = gatesyn tools/synth.tcl
SPARE_SYNTHESIS = gatesyn tools/spare_synth.tcl
LAYOUT = laypnr -exit

# Open tools behind the project's own proofs (the ECO's cone list and the
# proof of the register clones)
YOSYS = yosys
ABC = yosys-abc
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr -version 2>&1; eqcheck --version 2>&1)

# Slow-corner cells and the SRAM, as synthesis reads them
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
# The 1.2 GHz grade takes SLVT cells too.
EQUIV_VTS = LVT RVT $(if $(filter 1200,$(GRADE)),SLVT)
kit_libs = $(foreach vt,$(1),\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB)/fakeram7_2048x39.lib
EQUIV_LIBS = $(call kit_libs,$(EQUIV_VTS))

# Equivalence of the stitched netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below. Scan is
# compared in functional mode: scan_en is held at 0 and the scan outputs are
# taken off both sides. With two clocks the control rule is off, so glitches
# on clocks and resets are left to the crossing check. Where the reference's
# findings name an x, the netlist may take any value there (golden_x). Both
# sides start from the two resets: without them no relation between the
# registers is found, since the datapath registers have no reset and the
# first cycles differ.
# The check takes the global placement, whose flip-flops are already the
# scan flip-flops, ahead of the register clones. eqcheck gave no answer on
# the cloned netlist within 10 minutes in every setup tried, against the RTL
# or against the global placement, with the clone list as a map too: a clone
# and its source are both unset after the reset, so no clone is known to
# start equal to its register. The cloned and stitched netlist is proved by
# the sign-off's equiv and rtl checks instead.
EQUIV_STAGE = 3_1_global
EQUIV_DIR = $(shell realpath -m $(GRADE_BUILD))/equiv
EQUIV_BUDGET_S ?= 900
comma = ,
quote_list = [$(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))]

equiv: $(FLOW_DIR)/$(EQUIV_STAGE).odb $(SYNTH_DIR)/rmsc.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	EQUIV_STAGE=$(EQUIV_STAGE) EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v $(LAYOUT) flow/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/netlist.log; exit 1; }
	gatesyn ref --top rmsc $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  $(if $(NUM_DIRECTIONS),-G NUM_DIRECTIONS=$(NUM_DIRECTIONS)) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'rmsc'" \
	  "verilog_design2_top: 'rmsc'" \
	  "liberty_files: $(call quote_list,$(EQUIV_LIBS))" \
	  "mode: reset" \
	  "reset: {rst_pix_n: 0, rst_ring_n: 0}" \
	  "reset_cycles: 4" \
	  "golden_x: $$(grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $(EQUIV_DIR)/in/findings.txt && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "clock: ['clk_pix', 'clk_ring']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(FLOW_THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1 \
	  || { tail -n 5 run.log; echo "equivalence: not proved (see $(EQUIV_DIR))"; exit 1; }
	tail -n 2 $(EQUIV_DIR)/run.log

# Base 2 against release 1.3 of the 1.2 GHz grade
# Both final netlists are cut by scripts/equiv_cut.py: each REVISION bit's
# tie net becomes an input of both (revision_tie_0 to 7), spares and scan
# outputs go, and register clones are folded onto their source. The
# cut fails unless the ties give 0x10 and 0x20. BASE2_EQUIV_NETLIST can name
# another netlist of base 2 while its layout is not done, and
# BASE2_EQUIV_DAMAGE (instance, old master start, new one) damages one gate
# of base 2 first. Only exit 0 with an EQUIVALENT report passes; a difference
# (exit 1), no answer (exit 2), a refusal or the outer time-out fails.
BASE2_EQUIV_GOLDEN = build/grade_1200/flow/8_spare.v
BASE2_EQUIV_NETLIST ?= build/base2/flow/6_final.v
BASE2_EQUIV_DIR ?= $(shell realpath -m build/base2)/equiv
BASE2_EQUIV_DAMAGE ?=
BASE2_EQUIV_BUDGET_S ?= 900
BASE2_EQUIV_LIBS = $(call kit_libs,LVT RVT SLVT)
BASE2_EQUIV_CUT = $(PYTHON_EXE) scripts/equiv_cut.py --remove-output scan_out

.PHONY: base2-equiv
base2-equiv: scripts/equiv_cut.py
	@for netlist in $(BASE2_EQUIV_GOLDEN) $(BASE2_EQUIV_NETLIST); do \
	  test -f $$netlist || { echo "BASE2 EQUIV FAIL: no netlist $$netlist"; exit 1; }; \
	done
	@rm -rf $(BASE2_EQUIV_DIR)
	@mkdir -p $(BASE2_EQUIV_DIR)/in
	@$(BASE2_EQUIV_CUT) --netlist $(BASE2_EQUIV_GOLDEN) --revision 0x10 --out $(BASE2_EQUIV_DIR)/in/golden.v \
	  > $(BASE2_EQUIV_DIR)/cut_golden.log 2>&1; status=$$?; grep -v '^ *\(bit\|[0-9]\) ' $(BASE2_EQUIV_DIR)/cut_golden.log; \
	  test $$status -eq 0 || { echo "BASE2 EQUIV FAIL: the golden was not cut"; exit 1; }
	@$(BASE2_EQUIV_CUT) --netlist $(BASE2_EQUIV_NETLIST) --revision 0x20 --out $(BASE2_EQUIV_DIR)/in/revised.v \
	  $(if $(BASE2_EQUIV_DAMAGE),--swap $(BASE2_EQUIV_DAMAGE)) \
	  > $(BASE2_EQUIV_DIR)/cut_revised.log 2>&1; status=$$?; grep -v '^ *\(bit\|[0-9]\) ' $(BASE2_EQUIV_DIR)/cut_revised.log; \
	  test $$status -eq 0 || { echo "BASE2 EQUIV FAIL: base 2 was not cut"; exit 1; }
	@printf '%s\n' \
	  "input_paths: ['in/golden.v', 'in/revised.v']" \
	  "verilog_design1_top: 'rmsc'" \
	  "verilog_design2_top: 'rmsc'" \
	  "liberty_files: $(call quote_list,$(BASE2_EQUIV_LIBS))" \
	  "mode: reset" \
	  "reset: {rst_pix_n: 0, rst_ring_n: 0}" \
	  "reset_cycles: 4" \
	  "clock: ['clk_pix', 'clk_ring']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: $(FLOW_THREADS)" \
	  "budget_wall_s: $(BASE2_EQUIV_BUDGET_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(BASE2_EQUIV_DIR)/job.yaml
	@cd $(BASE2_EQUIV_DIR) && start=$$(date +%s); \
	timeout $$(($(BASE2_EQUIV_BUDGET_S) + 300)) eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	grep -m 1 -o 'Verdict: .*' run.log | cut -c 1-400; \
	points=$$(grep -o '"compare_points_compared":[0-9]*' report.json 2>/dev/null | cut -d: -f2); \
	if [ $$status -eq 0 ] && grep -q '"verdict":"EQUIVALENT"' report.json; then \
	  echo "BASE2 EQUIV PASS: equivalent, $$points compare points, $$seconds s"; \
	elif [ $$status -eq 1 ]; then \
	  grep -m 3 -o 'Found difference for .*\|points that differ.*' run.log | cut -c 1-300; \
	  echo "BASE2 EQUIV FAIL: not equivalent, $$seconds s (see $(BASE2_EQUIV_DIR))"; exit 1; \
	else \
	  tail -n 3 run.log | cut -c 1-300; \
	  echo "BASE2 EQUIV FAIL: no proof (exit $$status), $$seconds s (see $(BASE2_EQUIV_DIR))"; exit 1; \
	fi

# Timer settings that a figure read against sign-off's needs, such as the
# stage-slack table on a sign-off run's parasitics (STAGE_SLACK_SIGNOFF)
export TIMER_SIGNOFF_SETTINGS = tools/signoff_timer.tcl

# Clock tree options that OpenROAD's tree builder does not take. Without a
# bound on skew, laypnr's tree builder spends skew on timing. The tree gets
# 40 ps of the 80 ps budget, and the rest is left to routing and the SRAM
# clock spurs.
export CLOCK_TREE_OPTIONS = -max_skew 40
