# ============================================================================
# equiv.mk : eqcheck of each level's last netlist against its RTL
# ============================================================================

EQUIV_BUDGET_S ?= 3600
EQUIV_THREADS  ?= 4
EQUIV_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS     := $(foreach vt,RVT LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
                    AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
                    SIMPLE_$(vt)_SS_nldm_211120.lib.gz))

# Last netlist of a level: the final stage's, else the latest stage's
equiv_stages  := final eco route cts place repair stitch gplace scan pdn floorplan
equiv_netlist  = $(firstword $(wildcard $(foreach stage,$(equiv_stages),$(BUILD)/$(1)/$(stage).v) \
                   $(BUILD)/$(1)/synth/netlist.v))

equiv_clocks.a2a_slice := clk
equiv_clocks.a2a_top   := clk axi_clk

# ============================================================================
# Equivalence
# ============================================================================

# eqcheck refuses a path through a symbolic link and inputs in the folder it
# runs in, so it runs in the real path of equiv/ and reads from equiv/in/.
.PHONY: $(addsuffix .equiv,$(LEVELS))
$(addsuffix .equiv,$(LEVELS)): %.equiv:
	@test -n "$(call equiv_netlist,$*)" || { echo "equiv: $* has no netlist"; exit 1; }
	@rm -rf $(BUILD)/$*/equiv
	@mkdir -p $(BUILD)/$*/equiv/in
	@echo "equiv: $* from $(call equiv_netlist,$*)"

# Reference
# The macros are library cells and the hardened blocks black boxes, both
# compared at their pins. The scan outputs are tied off in the RTL and
# come off both sides.
	$(SYNTH) ref --top $* $(addprefix --lib ,$(EQUIV_LIBS) $(foreach macro,$($*.MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)) \
	  $(addprefix --blackbox ,$($*.BLOCKS)) --remove-port scan_out \
	  -o $(BUILD)/$*/equiv/in/ref.v --findings $(BUILD)/$*/equiv/in/ref.findings \
	  $$($(PYTHON_EXE) tools/equiv.py sources --design designs/$*.json) \
	  > $(BUILD)/$*/equiv/ref.log 2>&1 || { tail -n 20 $(BUILD)/$*/equiv/ref.log; exit 1; }

# Netlist copy and job
	$(PYTHON_EXE) tools/equiv.py netlist --top $* --netlist $(call equiv_netlist,$*) \
	  --output $(BUILD)/$*/equiv/in/net.v --remove-port scan_out
	$(PYTHON_EXE) tools/equiv.py job --top $* --reference in/ref.v --candidate in/net.v \
	  --liberty $(EQUIV_LIBS) $(foreach macro,$($*.MACROS),$(EQUIV_LIB_DIR)/$(macro).lib) \
	  --clock $(equiv_clocks.$*) --hold-low scan_en \
	  --budget $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS) \
	  --report report.json --log equiv.log --output $(BUILD)/$*/equiv/in/job.yaml

# Proof
# Exit 0 alone passes: 1 is a difference, 2 no answer within the budget,
# and the rest a refused input or a tool fault. The outer time-out catches
# a run that overstays its own budget.
	cd $$(realpath $(BUILD)/$*/equiv) && \
	timeout $$(( $(EQUIV_BUDGET_S) + 600 )) $(EQUIVALENCE) --config in/job.yaml > run.log 2>&1; \
	status=$$?; \
	grep -E "Verdict|Found difference|suspect|PASS|no answer" run.log | tail -n 12; \
	echo "equiv: $* exit $$status"; \
	test $$status -eq 0
