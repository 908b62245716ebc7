# ============================================================================
# handoff.mk : hand-off views, port budgets and abstract check
# ============================================================================

# The views are taken from the build root HANDOFF_FROM. Left at $(BUILD),
# make builds whatever is missing or stale first. Pointed at another root,
# that root is only read.
HANDOFF_FROM  ?= $(BUILD)
HANDOFF_DIR   ?= $(BUILD)/handoff
HANDOFF_LOGS  ?= $(BUILD)/handoff_logs
HANDOFF_RUN   ?= $(notdir $(abspath $(HANDOFF_FROM)))
HANDOFF_STALE ?= 0
BUDGET_DIR    ?= $(BUILD)/budgets

handoff_corners := ss tt ff
handoff_modes   := func shift
budget_inputs    = scripts/port_budgets.py rtl/a2a_pkg.sv rtl/$(1).sv constraints/$(1)/$(2).sdc

.PHONY: handoff budget-check abstract-check

# ============================================================================
# Views and where each comes from
# ============================================================================

# view, source file, the file that make builds with it, and its origin (the
# level's stamp, or checkout). A view is copied again whenever it differs
# from its source, so that a folder never mixes two build roots.
handoff_views :=
define handoff_view
handoff_views += $(1)
handoff_source.$(1) := $(2)
handoff_origin.$(1) := $(4)

$(HANDOFF_DIR)/$(1): $(3) FORCE
	@mkdir -p $$(dir $$@)
	@cmp -s $(2) $$@ || { echo "copy $(2)"; cp $(2) $$@; }
endef

slice_from := $(HANDOFF_FROM)/a2a_slice
top_from   := $(HANDOFF_FROM)/a2a_top

$(eval $(call handoff_view,gds/a2a_top.gds,$(top_from)/final.gds,$(top_from)/final.gds,$(top_from)/stamps/gds.sum))
$(eval $(call handoff_view,gds/a2a_slice.gds,$(slice_from)/final.gds,$(slice_from)/final.gds,$(slice_from)/stamps/gds.sum))
$(eval $(call handoff_view,lef/a2a_slice.lef,$(slice_from)/abstract/a2a_slice.lef,$(slice_from)/abstract/a2a_slice.lef,$(slice_from)/stamps/abstract.sum))

# Each corner's Liberty and insertion delay come with the abstract.
$(foreach corner,$(handoff_corners), \
  $(eval $(call handoff_view,lib/a2a_slice_$(corner).lib,$(slice_from)/abstract/a2a_slice_$(corner).lib,$(slice_from)/abstract/a2a_slice.lef,$(slice_from)/stamps/abstract.sum)) \
  $(eval $(call handoff_view,lib/a2a_slice_$(corner).insertion,$(slice_from)/abstract/a2a_slice_$(corner).insertion,$(slice_from)/abstract/a2a_slice.lef,$(slice_from)/stamps/abstract.sum)))

# Netlist and SPEF come with the final database. The kit has one set of
# extraction rules, so one SPEF a level serves every corner.
$(foreach level,a2a_top a2a_slice, \
  $(eval $(call handoff_view,netlist/$(level).v,$(HANDOFF_FROM)/$(level)/final.v,$(HANDOFF_FROM)/$(level)/final.odb,$(HANDOFF_FROM)/$(level)/stamps/final.sum)) \
  $(eval $(call handoff_view,spef/$(level).spef,$(HANDOFF_FROM)/$(level)/final.spef,$(HANDOFF_FROM)/$(level)/final.odb,$(HANDOFF_FROM)/$(level)/stamps/final.sum)))

# Chain order, as the tree stage reordered it
$(foreach level,a2a_top a2a_slice, \
  $(eval $(call handoff_view,scan/$(level).chains,$(HANDOFF_FROM)/$(level)/scan_chains.txt,$(HANDOFF_FROM)/$(level)/cts.odb,$(HANDOFF_FROM)/$(level)/stamps/cts.sum)))

# ============================================================================
# Stand-alone constraints
# ============================================================================

# The project's constraint files choose each port budget's reference
# register with a helper of the sign-off installation. The hand-off takes
# them as plain SDC, written from each level's final database with every
# reference resolved, one file a level and mode.
handoff_sdc_files := $(foreach level,a2a_top a2a_slice,$(foreach mode,$(handoff_modes),sdc/$(level).$(mode).sdc))

define handoff_sdc_rule
$(HANDOFF_DIR)/sdc/$(1).$(2).sdc: $(HANDOFF_FROM)/$(1)/final.odb constraints/$(1)/$(2).sdc \
    flow/common/handoff_sdc.tcl flow/common/plain_sdc.tcl $(if $(filter a2a_top,$(1)),$(HANDOFF_FROM)/a2a_slice/abstract/a2a_slice.lef)
	@mkdir -p $$(dir $$@) $(HANDOFF_LOGS)
	@echo "hand-off SDC: $(1) $(2)"
	LEVEL=$(1) STAGE=handoff_sdc PREVIOUS=final BUILD_ROOT=$(HANDOFF_FROM) BUILD_DIR=$(HANDOFF_FROM)/$(1) \
	FLOW_THREADS=4 LEVEL_MACROS="$($(1).MACROS)" LEVEL_BLOCKS="$($(1).BLOCKS)" MODE=$(2) SDC_OUT=$$@.new \
	$(PNR) -exit -no_splash -threads 4 flow/common/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@.new; tail -n 20 $(HANDOFF_LOGS)/sdc_$(1)_$(2).log; exit 1; }
	@mv $$@.new $$@
endef

$(foreach level,a2a_top a2a_slice,$(foreach mode,$(handoff_modes),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# One plain timing session for each level, mode and corner, on nothing but
# the hand-off's netlists, SPEF, stand-alone SDC and the slice's Liberty
handoff_sta_reports := $(foreach level,a2a_top a2a_slice,$(foreach mode,$(handoff_modes), \
  $(foreach corner,$(handoff_corners),$(HANDOFF_LOGS)/sta_$(level)_$(mode)_$(corner).log)))

define handoff_sta_rule
$(HANDOFF_LOGS)/sta_$(1)_$(2)_$(3).log: $(HANDOFF_DIR)/sdc/$(1).$(2).sdc scripts/handoff_sta.tcl \
    $(HANDOFF_DIR)/netlist/$(1).v $(HANDOFF_DIR)/spef/$(1).spef $(if $(filter a2a_top,$(1)),$(HANDOFF_DIR)/lib/a2a_slice_$(3).lib)
	@mkdir -p $$(dir $$@)
	HANDOFF_DIR=$(HANDOFF_DIR) LEVEL=$(1) MODE=$(2) CORNER=$(3) LEVEL_MACROS="$($(1).MACROS)" \
	sta -no_splash -exit scripts/handoff_sta.tcl > $$@.new 2>&1 || { tail -n 5 $$@.new; exit 1; }
	@grep -q "^handoff_sta: .* 0 constraint problems" $$@.new || { tail -n 5 $$@.new; exit 1; }
	@mv $$@.new $$@
endef

$(foreach level,a2a_top a2a_slice,$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
  $(eval $(call handoff_sta_rule,$(level),$(mode),$(corner))))))

$(HANDOFF_DIR)/checks/sta.rpt: $(handoff_sta_reports)
	@mkdir -p $(dir $@)
	grep -h "^handoff_sta: " $^ > $@
	@cat $@

# ============================================================================
# Port budgets
# ============================================================================

define budget_rule
$(1)/$(2).$(3).sdc: $(call budget_inputs,$(2),$(3))
	@mkdir -p $$(dir $$@)
	python3 scripts/port_budgets.py write --level $(2) --mode $(3) --out $$@
endef

budget_files = $(foreach level,a2a_top a2a_slice,$(foreach mode,$(handoff_modes),$(1)/$(level).$(mode).sdc))

$(foreach dir,$(BUDGET_DIR) $(HANDOFF_DIR)/budgets,$(foreach level,a2a_top a2a_slice, \
  $(foreach mode,$(handoff_modes),$(eval $(call budget_rule,$(dir),$(level),$(mode))))))

budget-check: $(call budget_files,$(BUDGET_DIR))
	python3 scripts/port_budgets.py check --sdc-dir $(BUDGET_DIR)

# ============================================================================
# Abstract in R0 and MY
# ============================================================================

abstract-check: $(slice_from)/abstract/a2a_slice.lef $(top_from)/final.odb
	python3 scripts/check_abstract.py --lef $(slice_from)/abstract/a2a_slice.lef --top-def $(top_from)/final.def

# The top's DEF comes with its final database.
$(HANDOFF_DIR)/checks/abstract.rpt: $(HANDOFF_DIR)/lef/a2a_slice.lef $(top_from)/final.odb scripts/check_abstract.py
	@mkdir -p $(dir $@)
	python3 scripts/check_abstract.py --lef $< --top-def $(top_from)/final.def --report $@ > /dev/null \
	  || { cat $@; rm -f $@; exit 1; }

# ============================================================================
# Hand-off folder
# ============================================================================

handoff_budgets := $(patsubst $(HANDOFF_DIR)/%,%,$(call budget_files,$(HANDOFF_DIR)/budgets))
handoff_inputs  := rtl/a2a_pkg.sv rtl/a2a_top.sv rtl/a2a_slice.sv doc/specification.rst flow/README.rst \
                   $(foreach level,a2a_top a2a_slice,$(foreach mode,$(handoff_modes),constraints/$(level)/$(mode).sdc)) \
                   doc/integration.rst doc/floorplan.rst

handoff: $(addprefix $(HANDOFF_DIR)/,$(handoff_views) $(handoff_sdc_files) $(handoff_budgets) checks/abstract.rpt checks/sta.rpt)
	python3 scripts/port_budgets.py check --sdc-dir $(HANDOFF_DIR)/budgets
	@tail -n 1 $(HANDOFF_DIR)/checks/abstract.rpt
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --source $(HANDOFF_FROM) --run $(HANDOFF_RUN) \
	  $(if $(filter 1,$(HANDOFF_STALE)),--allow-stale) \
	  $(foreach view,$(handoff_views),--view $(view) $(handoff_source.$(view)) $(handoff_origin.$(view))) \
	  $(foreach view,$(handoff_budgets),--view $(view) scripts/port_budgets.py generated) \
	  $(foreach view,$(handoff_sdc_files),--view $(view) flow/common/handoff_sdc.tcl generated) \
	  --view checks/sta.rpt scripts/handoff_sta.tcl generated \
	  --view checks/abstract.rpt scripts/check_abstract.py generated $(addprefix --input ,$(handoff_inputs))
