# ============================================================================
# Makefile : synthesis and layout stages of every level
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD       ?= build

LEVELS      := a2a_slice a2a_top
STAGES      := floorplan pdn scan gplace stitch repair place grt cts route eco final
ABSTRACT_FROM ?= final
ECO         ?= 1
PYTHON_EXE  ?= python3

include tools/tools.mk
include $(wildcard $(foreach level,$(LEVELS),flow/$(level)/config.mk))
include tools/equiv.mk
include tools/sim.mk
include flow/handoff.mk

.PHONY: all synth place grt route final gds abstract clean FORCE
all: place

# ============================================================================
# Stage order and inputs
# ============================================================================

previous.floorplan := synth
previous.pdn       := floorplan
previous.scan      := pdn
previous.gplace    := scan
previous.stitch    := gplace
previous.repair    := stitch
previous.place     := repair
previous.grt       := place
previous.cts       := place
previous.route     := cts
previous.eco       := route
previous.final     := $(if $(filter 1,$(ECO)),eco,route)

# Level files that a stage reads besides its own script
level_files.floorplan := floorplan.tcl pins.tcl
level_files.pdn       := pdn.tcl bumps.tcl repeaters.tcl

# Shared scripts that a stage sources besides setup.tcl
stage_files.cts       := flow/common/arrival.tcl flow/common/port_leaves.tcl flow/common/block_clocks.tcl \
                         flow/common/restitch.tcl
stage_files.eco       := flow/common/hold_trim.tcl flow/common/arrival.tcl flow/common/port_leaves.tcl flow/common/block_clocks.tcl \
                         flow/common/signoff_rc.tcl flow/common/extract_rc.tcl
stage_files.pdn       := flow/common/macro_vias.tcl
stage_files.final     := flow/common/signoff_rc.tcl flow/common/extract_rc.tcl

common_inputs = tools/tools.mk flow/common/setup.tcl flow/common/platform.tcl \
                $(wildcard flow/$(1)/config.mk flow/$(1)/config.tcl constraints/$(1)/*.sdc)

# Rewrites a sum file only when the content of its inputs changed
# $(1) sum file, $(2) input files
define write_sum
	@mkdir -p $(dir $(1))
	@sha256sum $(2) /dev/null > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# checkpoint file of a stage
checkpoint = $(if $(filter synth,$(2)),$(BUILD)/$(1)/synth/netlist.v,$(BUILD)/$(1)/$(2).odb)

# ============================================================================
# Synthesis
# ============================================================================

define synth_rules
$(BUILD)/$(1)/stamps/synth.sum: FORCE $(foreach block,$($(1).BLOCKS),$(BUILD)/$(block)/stamps/abstract.sum)
	$$(call write_sum,$$@,tools/synth.tcl tools/tools.mk $(wildcard flow/$(1)/config.mk constraints/$(1)/func.sdc) \
	  $(wildcard $($(1).RTL)) \
	  $(foreach block,$($(1).BLOCKS),$(BUILD)/$(block)/stamps/abstract.sum))

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/stamps/synth.sum \
    $(foreach block,$($(1).BLOCKS),$(BUILD)/$(block)/abstract/$(block).lef)
	@mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "synthesis: $(1)"
	$$(call run_synth,$(1))

.PHONY: $(1).synth
$(1).synth: $(BUILD)/$(1)/synth/netlist.v
endef

# ============================================================================
# Layout stages
# ============================================================================

define stage_rules
$(BUILD)/$(1)/stamps/$(2).sum: FORCE $(BUILD)/$(1)/stamps/$(previous.$(2)).sum
	$$(call write_sum,$$@,$(call common_inputs,$(1)) $(wildcard flow/common/$(2).tcl) $(stage_files.$(2)) \
	  $(wildcard $(addprefix flow/$(1)/,$(level_files.$(2)))) $(BUILD)/$(1)/stamps/$(previous.$(2)).sum)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2).sum $(call checkpoint,$(1),$(previous.$(2)))
	@test -f flow/common/$(2).tcl || { echo "stage $(2) has no script yet (flow/common/$(2).tcl)"; exit 1; }
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "stage: $(1).$(2)"
	$$(call run_stage,$(1),$(2),$(previous.$(2)),$(2))

.PHONY: $(1).$(2)
$(1).$(2): $(BUILD)/$(1)/$(2).odb
endef

# ============================================================================
# Pictures and abstract
# ============================================================================

define view_rules
$(BUILD)/$(1)/reports/place.png: $(BUILD)/$(1)/place.odb
	$$(call run_image,$(1),place,$$@)

$(BUILD)/$(1)/reports/grt.png: $(BUILD)/$(1)/grt.odb
	$$(call run_image,$(1),grt,$$@)

$(BUILD)/$(1)/reports/route.png: $(BUILD)/$(1)/route.odb
	$$(call run_image,$(1),route,$$@)

$(1).place: $(BUILD)/$(1)/reports/place.png
$(1).grt: $(BUILD)/$(1)/reports/grt.png
$(1).route: $(BUILD)/$(1)/reports/route.png

$(BUILD)/$(1)/stamps/abstract.sum: FORCE $(BUILD)/$(1)/stamps/$(ABSTRACT_FROM).sum
	$$(call write_sum,$$@,$(call common_inputs,$(1)) flow/common/abstract.tcl flow/common/arrival.tcl \
	  flow/common/signoff_rc.tcl flow/common/extract_rc.tcl $(BUILD)/$(1)/stamps/$(ABSTRACT_FROM).sum)

# One session for each corner, because a session with several corners
# loaded writes the slow clock-to-output into every view.
$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/stamps/abstract.sum $(BUILD)/$(1)/$(ABSTRACT_FROM).odb
	@mkdir -p $(BUILD)/$(1)/abstract $(BUILD)/$(1)/logs
	@echo "abstract: $(1) from $(ABSTRACT_FROM)"
	$$(call run_stage,$(1),abstract,$(ABSTRACT_FROM),abstract_ss,CORNER=ss WRITE_LEF=0)
	$$(call run_stage,$(1),abstract,$(ABSTRACT_FROM),abstract_tt,CORNER=tt WRITE_LEF=0)
	$$(call run_stage,$(1),abstract,$(ABSTRACT_FROM),abstract_ff,CORNER=ff WRITE_LEF=1)

.PHONY: $(1).abstract
$(1).abstract: $(BUILD)/$(1)/abstract/$(1).lef
endef

# ============================================================================
# GDS
# ============================================================================

# The final DEF is streamed with the cells' and macros' GDS, and a level
# that holds a hardened block takes that block's own GDS.
define gds_rules
$(BUILD)/$(1)/stamps/gds.sum: FORCE $(BUILD)/$(1)/stamps/final.sum \
    $(foreach block,$($(1).BLOCKS),$(BUILD)/$(block)/stamps/gds.sum)
	$$(call write_sum,$$@,scripts/gds_merge.py $(BUILD)/$(1)/stamps/final.sum \
	  $(foreach block,$($(1).BLOCKS),$(BUILD)/$(block)/stamps/gds.sum))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stamps/gds.sum $(BUILD)/$(1)/final.odb \
    $(foreach block,$($(1).BLOCKS),$(BUILD)/$(block)/final.gds)
	@echo "gds: $(1)"
	LEVEL=$(1) BUILD_ROOT=$(BUILD) LEVEL_MACROS="$($(1).MACROS)" LEVEL_BLOCKS="$($(1).BLOCKS)" \
	$(PYTHON_EXE) scripts/gds_merge.py --level $(1) --build $(BUILD) --out $$@ \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -n 40 $(BUILD)/$(1)/logs/gds.log; exit 1; }

.PHONY: $(1).gds
$(1).gds: $(BUILD)/$(1)/final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# ============================================================================
# Both levels
# ============================================================================

synth:    $(addsuffix .synth,$(LEVELS))
place:    $(addsuffix .place,$(LEVELS))
grt:      $(addsuffix .grt,$(LEVELS))
route:    $(addsuffix .route,$(LEVELS))
final:    $(addsuffix .final,$(LEVELS))
gds:      $(addsuffix .gds,$(LEVELS))
abstract: a2a_slice.abstract

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:

# ============================================================================
# Checks
# ============================================================================

BENCH_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci signoff model-test signoff-bench equiv scanshift \
        $(addsuffix .check,$(LEVELS)) $(addsuffix .early,$(LEVELS)) $(addsuffix .final-check,$(LEVELS))

equiv:     $(addsuffix .equiv,$(LEVELS))
scanshift: $(addsuffix .scanshift,$(LEVELS))

ci:
	bash scripts/ci.sh

# Every level from this checkout to GDS, the sign-off command on each and
# the own checks; SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff:
	bash scripts/signoff.sh $(SIGNOFF_FLAGS)

model-test:
	python3 -m pytest -q tests

signoff-bench:
	signoff run signoff/a2a_top.toml --only $(BENCH_CHECKS)

define check_rules
$(1).check: $(BUILD)/$(1)/place.odb
	$$(call run_check,$(1),floorplan)
	$$(call run_check,$(1),place)

$(1).early: $(BUILD)/$(1)/place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place.def

$(1).final-check: $(BUILD)/$(1)/final.odb
	python3 scripts/check_final.py --level $(1) --report $(BUILD)/$(1)/reports/final.rpt

$(1).hold-check: $(BUILD)/$(1)/final.odb
	python3 scripts/cell_classes.py --max-hold $($(1).MAX_HOLD) $(BUILD)/$(1)/final.def
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# Routing tracks against use at the top's cuts, from the routed layout
.PHONY: channel-use
channel-use: $(BUILD)/a2a_top/reports/channel_use.rpt

$(BUILD)/a2a_top/reports/channel_use.rpt: $(BUILD)/a2a_top/final.odb $(BUILD)/a2a_slice/abstract/a2a_slice.lef \
    scripts/channel_use.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/channel_use.py --def $(BUILD)/a2a_top/final.def \
	  --slice-lef $(BUILD)/a2a_slice/abstract/a2a_slice.lef \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef -o $@

# ============================================================================
# Power and static drop at the workload
# ============================================================================

# The flow's own analysis, before sign-off: the routed level at TT with the
# workload's activity from its netlist's simulation, each SRAM at its
# Liberty power, a hardened block at the power of its own analysis, and the
# supplies fed where sign-off feeds them (a block's M6 pins, the top's
# bumps). make LEVEL.ir writes reports/ir.rpt; LEVEL.ir-check holds its drop
# to the level's share.
ir_inputs.a2a_slice :=
ir_inputs.a2a_top    = $(BUILD)/a2a_slice/reports/ir.rpt $(BUILD)/a2a_top/reports/bumps.tsv
ir_scope.a2a_slice  := a2a_tb/dut/u_slice0
ir_scope.a2a_top    := a2a_tb/dut
ir_block_power.a2a_slice :=
ir_block_power.a2a_top    = a2a_slice $(BUILD)/a2a_slice/reports/ir.rpt
ir_bumps.a2a_slice  :=
ir_bumps.a2a_top     = $(BUILD)/a2a_top/reports/bumps.tsv

# The simulator's SAIF names nets; the timing tool reads activity by pin.
define ir_rules
$(BUILD)/$(1)/ir/pins.saif: $(BUILD)/$(1)/ir/activity.saif scripts/saif_pins.py
	python3 scripts/saif_pins.py --saif $$< --netlist $(BUILD)/$(1)/final.v --module $(1) \
	  --scope $(subst /,.,$(ir_scope.$(1))) --out $$@.new
	@mv $$@.new $$@

$(BUILD)/$(1)/reports/ir.rpt: $(BUILD)/$(1)/ir/pins.saif $(BUILD)/$(1)/final.odb flow/common/ir.tcl \
    $(ir_inputs.$(1))
	@echo "ir: $(1)"
	$$(call run_stage,$(1),ir,final,ir,CORNER=tt ACTIVITY=$(BUILD)/$(1)/ir/pins.saif \
	  ACTIVITY_SCOPE=$(ir_scope.$(1)) BLOCK_POWER="$(ir_block_power.$(1))" BUMPS="$(ir_bumps.$(1))")

.PHONY: $(1).ir $(1).ir-check
$(1).ir: $(BUILD)/$(1)/reports/ir.rpt
$(1).ir-check: $(BUILD)/$(1)/reports/ir.rpt
	python3 scripts/check_final.py --ir --level $(1) --report $(BUILD)/$(1)/reports/ir.rpt
endef

$(foreach level,$(LEVELS),$(eval $(call ir_rules,$(level))))

# ============================================================================
# Picture
# ============================================================================

# The README's picture, drawn from the top's merged GDS
doc/layout.png: $(BUILD)/a2a_top/final.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@

# The top's bump feed points for the sign-off configuration
signoff/a2a_top_bumps.toml: $(BUILD)/a2a_top/pdn.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py $(BUILD)/a2a_top/reports/bumps.tsv $@

# ============================================================================
# Flat timing
# ============================================================================

.PHONY: flat-timing
flat-timing: $(BUILD)/a2a_top/final.odb $(BUILD)/a2a_slice/final.odb
	@mkdir -p $(BUILD)/flat
	$(call run_flat,ss,func)
	$(call run_flat,ff,func)
	$(call run_flat,ss,shift)
	$(call run_flat,ff,shift)

.PHONY: flat-check
flat-check: flat-timing
	python3 scripts/check_final.py --flat --level ss --report $(BUILD)/flat/flat_ss.rpt
	python3 scripts/check_final.py --flat --level ff --report $(BUILD)/flat/flat_ff.rpt
	python3 scripts/check_final.py --flat --level ss-shift --report $(BUILD)/flat/flat_ss_shift.rpt
	python3 scripts/check_final.py --flat --level ff-shift --report $(BUILD)/flat/flat_ff_shift.rpt

# ============================================================================
# Macro-grid vias on the SRAMs' supply bars
# ============================================================================

# No DRC draws the SRAMs' bars (the kit's memories have no layout), so this
# check confirms that each via enclosure lies on its SRAM's bar.
.PHONY: macro-vias-check
macro-vias-check: $(BUILD)/a2a_slice/stamps/gds.sum
	$(PYTHON_EXE) scripts/check_macro_vias.py --gds $(BUILD)/a2a_slice/final.gds \
	  --def $(BUILD)/a2a_slice/final.def \
	  $(foreach macro,$(a2a_slice.MACROS),--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
