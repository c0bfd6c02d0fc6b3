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

# Final netlist against a released one
# Both netlists are cut by scripts/equiv_cut.py: each REVISION bit's tie net
# becomes an input of both (revision_tie_0 to 7), spares and scan outputs go,
# and register clones are folded onto their source. The cut fails unless the
# ties give the REVISION value named for each side. Only exit 0 with an
# EQUIVALENT report passes; a difference (exit 1), no answer (exit 2), a
# refusal or the outer time-out fails.
# equiv_cuts: result name, folder, golden, its REVISION, revised netlist, its
# REVISION, what the revised netlist is called, golden cut options, revised
# cut options. equiv_prove: result name, folder, libraries, budget.
EQUIV_CUT = $(PYTHON_EXE) scripts/equiv_cut.py --remove-output scan_out

define equiv_cuts
	@for netlist in $(3) $(5); do \
	  test -f $$netlist || { echo "$(1) EQUIV FAIL: no netlist $$netlist"; exit 1; }; \
	done
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@$(EQUIV_CUT) --netlist $(3) --revision $(4) --out $(2)/in/golden.v $(8) \
	  > $(2)/cut_golden.log 2>&1; status=$$?; grep -v '^ *\(bit\|[0-9]\) ' $(2)/cut_golden.log; \
	  test $$status -eq 0 || { echo "$(1) EQUIV FAIL: the golden was not cut"; exit 1; }
	@$(EQUIV_CUT) --netlist $(5) --revision $(6) --out $(2)/in/revised.v $(9) \
	  > $(2)/cut_revised.log 2>&1; status=$$?; grep -v '^ *\(bit\|[0-9]\) ' $(2)/cut_revised.log; \
	  test $$status -eq 0 || { echo "$(1) EQUIV FAIL: $(7) was not cut"; exit 1; }
endef

define equiv_prove
	@printf '%s\n' \
	  "input_paths: ['in/golden.v', 'in/revised.v']" \
	  "verilog_design1_top: 'rmsc'" \
	  "verilog_design2_top: 'rmsc'" \
	  "liberty_files: $(call quote_list,$(3))" \
	  "mode: reset" \
	  "reset: {rst_pix_n: 0, rst_ring_n: 0}" \
	  "reset_cycles: 4" \
	  "clock: ['clk_pix', 'clk_ring']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: $(FLOW_THREADS)" \
	  "budget_wall_s: $(4)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(2)/job.yaml
	@cd $(2) && start=$$(date +%s); \
	timeout $$(($(4) + 300)) eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	grep -m 1 -o 'Verdict: .*' run.log | cut -c 1-400; \
	points=$$(grep -o '"compare_points_compared":[0-9]*' report.json 2>/dev/null | cut -d: -f2); \
	if [ $$status -eq 0 ] && grep -q '"verdict":"EQUIVALENT"' report.json; then \
	  echo "$(1) EQUIV PASS: equivalent, $$points compare points, $$seconds s"; \
	elif [ $$status -eq 1 ]; then \
	  grep -m 3 -o 'Found difference for .*\|points that differ.*' run.log | cut -c 1-300; \
	  echo "$(1) EQUIV FAIL: not equivalent, $$seconds s (see $(2))"; exit 1; \
	else \
	  tail -n 3 run.log | cut -c 1-300; \
	  echo "$(1) EQUIV FAIL: no proof (exit $$status), $$seconds s (see $(2))"; exit 1; \
	fi
endef

# Base 2 against release 1.3 of the 1.2 GHz grade
# The ties must give 0x10 and 0x20. BASE2_EQUIV_NETLIST can name another
# netlist of base 2 while its layout is not done, and BASE2_EQUIV_DAMAGE
# (instance, old master start, new one) damages one gate of base 2 first.
BASE2_EQUIV_GOLDEN = build/grade_1200/flow/8_spare.v
BASE2_EQUIV_NETLIST ?= build/base2/flow/6_final.v
BASE2_EQUIV_DIR ?= $(shell realpath -m build/base2)/equiv
BASE2_EQUIV_DAMAGE ?=
BASE2_EQUIV_BUDGET_S ?= 900
BASE2_EQUIV_LIBS = $(call kit_libs,LVT RVT SLVT)

.PHONY: base2-equiv
base2-equiv: scripts/equiv_cut.py
	$(call equiv_cuts,BASE2,$(BASE2_EQUIV_DIR),$(BASE2_EQUIV_GOLDEN),0x10,$(BASE2_EQUIV_NETLIST),0x20,base 2,,\
	  $(if $(BASE2_EQUIV_DAMAGE),--swap $(BASE2_EQUIV_DAMAGE)))
	$(call equiv_prove,BASE2,$(BASE2_EQUIV_DIR),$(BASE2_EQUIV_LIBS),$(BASE2_EQUIV_BUDGET_S))

# The tall-outline derivative against release 1.3 of the 1.0625 GHz grade
# Both tie sets give 0x10. PART (REVISION's [11:8]) is 0 in release 1.3 and 1
# in the derivative, and synthesis folds it into the read logic, so no net
# carries it. Only bit 8 differs, so only its read register, the ring node's
# byte_data[40], is cut: its D pin becomes the input cut_data_0 on both sides.
# scripts/equiv_data.py then proves that the register would load the same in
# both netlists except at a REVISION read, where it loads 0 and 1. A REVISION
# read is where the next state of byte_data[32] (METAL bit 0) depends on
# revision_tie_0, which the check also ties to address 0x09. The cut refuses
# a cell whose library is not read (SLVT, which neither netlist holds). The
# golden must match release 1.3's digest byte for byte.
TALL_EQUIV_GOLDEN = build/flow/8_spare.v
TALL_EQUIV_NETLIST ?= build/tall/flow/6_final.v
TALL_EQUIV_DIR ?= $(shell realpath -m build/tall)/equiv
TALL_EQUIV_DAMAGE ?=
TALL_EQUIV_BUDGET_S ?= 900
TALL_EQUIV_VTS ?= LVT RVT
TALL_EQUIV_LIBS = $(call kit_libs,$(TALL_EQUIV_VTS))
TALL_EQUIV_PART = --cut-data 'u_ring_node.byte_data[40]$$_DFF_P_' \
  --read 'u_ring_node.byte_data[32]$$_DFF_P_' revision_tie_0 $(addprefix --lib ,$(TALL_EQUIV_LIBS))

.PHONY: tall-equiv
tall-equiv: scripts/equiv_cut.py scripts/equiv_data.py
	$(call equiv_cuts,TALL,$(TALL_EQUIV_DIR),$(TALL_EQUIV_GOLDEN),0x10,$(TALL_EQUIV_NETLIST),0x10,the derivative,\
	  $(TALL_EQUIV_PART) --cones $(TALL_EQUIV_DIR)/golden_cones.blif,\
	  $(TALL_EQUIV_PART) --cones $(TALL_EQUIV_DIR)/revised_cones.blif $(if $(TALL_EQUIV_DAMAGE),--swap $(TALL_EQUIV_DAMAGE)))
	@digest=$$(awk '$$2 == "$(TALL_EQUIV_GOLDEN)" { print $$1 }' $(RELEASE_1_3_DIGESTS)); \
	test -n "$$digest" && test "$$(sha256sum < $(TALL_EQUIV_GOLDEN) | cut -d ' ' -f 1)" = "$$digest" \
	  || { echo "TALL EQUIV FAIL: $(TALL_EQUIV_GOLDEN) is not release 1.3's netlist in $(RELEASE_1_3_DIGESTS)"; exit 1; }
	@$(PYTHON_EXE) scripts/equiv_data.py --golden $(TALL_EQUIV_DIR)/golden_cones.blif \
	  --revised $(TALL_EQUIV_DIR)/revised_cones.blif --golden-value 0 --revised-value 1 \
	  --read-address 'u_ring_node.byte_data[%d]$$_DFF_P_' 40 0x09 --abc $(ABC) \
	  > $(TALL_EQUIV_DIR)/data.log 2>&1; status=$$?; cat $(TALL_EQUIV_DIR)/data.log; \
	if [ $$status -eq 1 ]; then echo "TALL EQUIV FAIL: not equivalent in PART's read register (see $(TALL_EQUIV_DIR))"; exit 1; \
	elif [ $$status -ne 0 ]; then echo "TALL EQUIV FAIL: no proof of PART's read register (see $(TALL_EQUIV_DIR))"; exit 1; fi
	$(call equiv_prove,TALL,$(TALL_EQUIV_DIR),$(TALL_EQUIV_LIBS),$(TALL_EQUIV_BUDGET_S))

# Timer settings that a figure read against sign-off's needs, such as the
# stage-slack table on a sign-off run's parasitics (STAGE_SLACK_SIGNOFF)
export TIMER_SIGNOFF_SETTINGS = tools/signoff_timer.tcl

# Clock tree options that OpenROAD's tree builder does not take. Without a
# bound on skew, laypnr's tree builder spends skew on timing. The tree gets
# 40 ps of the 80 ps budget, and the rest is left to routing and the SRAM
# clock spurs.
export CLOCK_TREE_OPTIONS = -max_skew 40
