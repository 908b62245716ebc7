# ============================================================================
# equiv.mk : eqcheck of each level's last netlist against its RTL
# ============================================================================

EQUIV_BUDGET_S ?= 3600
EQUIV_WALL_S   ?= 600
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

# Levels proved with synthesis stages as hints
# The top's stages hold the slice as a module that they do not define, so
# eqcheck reads none of them there. The top's proof needs none.
equiv_staged := a2a_slice

# Synthesis stages
# $(1) level
# A second synthesis run writes the inner stages that lead from the RTL to
# the netlist, and eqcheck takes them as hints. Without them the slice's
# search found no register relation. Hints are never believed, so a run
# that differs from the layout's own synthesis only slows the search, and
# the comparison says which case holds.
define equiv_synth_stages
	@mkdir -p $(BUILD)/$(1)/equiv/synth
	LEVEL=$(1) BUILD_ROOT=$(BUILD) BUILD_DIR=$(BUILD)/$(1)/equiv FLOW_THREADS=$(EQUIV_THREADS) \
	STAGES_DIR=$(BUILD)/$(1)/equiv/in/stages \
	LEVEL_RTL="$($(1).RTL)" LEVEL_MACROS="$($(1).MACROS)" LEVEL_BLOCKS="$($(1).BLOCKS)" \
	$(SYNTH) tools/equiv_stages.tcl > $(BUILD)/$(1)/equiv/synth.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/equiv/synth.log; exit 1; }
	@if cmp -s $(BUILD)/$(1)/equiv/synth/netlist.v $(BUILD)/$(1)/synth/netlist.v; then \
	  echo "equiv: stages from a run that repeats $(BUILD)/$(1)/synth/netlist.v"; \
	else \
	  echo "equiv: stages from a run that differs from $(BUILD)/$(1)/synth/netlist.v, hints may not serve"; \
	fi
endef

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

# Synthesis stages
	$(if $(filter $*,$(equiv_staged)),$(call equiv_synth_stages,$*))

# Netlist copy and job
	$(PYTHON_EXE) tools/equiv.py netlist --top $* --netlist $(call equiv_netlist,$*) \
	  --output $(BUILD)/$*/equiv/in/net.v --remove-port scan_out
	$(PYTHON_EXE) tools/equiv.py job --top $* --reference in/ref.v --candidate in/net.v \
	  --liberty $(EQUIV_LIBS) $(foreach macro,$($*.MACROS),$(EQUIV_LIB_DIR)/$(macro).lib) \
	  --clock $(equiv_clocks.$*) --hold-low scan_en $(if $(filter $*,$(equiv_staged)),--hints in/stages) \
	  --budget $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS) \
	  --report report.json --log equiv.log --output $(BUILD)/$*/equiv/in/job.yaml

# Proof
# Exit 0 alone passes: 1 is a difference, 2 no answer within the budget,
# 124 the outer time-out, and the rest a refused input or a tool fault.
# Under a budget of 480 s or 600 s the top's search found no register
# relation and gave up after 400 to 460 s, where 3,600 s gave a proof in
# 8 s, so the budget stays large and the time-out bounds the step.
	cd $$(realpath $(BUILD)/$*/equiv) && \
	timeout -k 30 $(EQUIV_WALL_S) $(EQUIVALENCE) --config in/job.yaml > run.log 2>&1; \
	status=$$?; \
	test $$status -ne 124 || echo "equiv: $* has no answer after $(EQUIV_WALL_S) s"; \
	grep -E "Verdict|Found difference|suspect|PASS|no answer" run.log | tail -n 12; \
	echo "equiv: $* exit $$status"; \
	test $$status -eq 0
