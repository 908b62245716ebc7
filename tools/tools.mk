# ============================================================================
# tools.mk : tool names and command lines of the flow
# ============================================================================

SYNTH         := gatesyn
PNR           := laypnr
VIEWER        := openroad
# The router's own extraction reads long single runs faster than sign-off
# does, so the routed wires are extracted by OpenROAD.
EXTRACTOR     := openroad
SIMULATOR     := poppy
EQUIVALENCE   := eqcheck

SYNTH_THREADS ?= 4
PNR_THREADS   ?= 8

# Synthesis
# $(1) level
define run_synth
	LEVEL=$(1) BUILD_ROOT=$(BUILD) BUILD_DIR=$(BUILD)/$(1) FLOW_THREADS=$(SYNTH_THREADS) \
	LEVEL_RTL="$($(1).RTL)" LEVEL_MACROS="$($(1).MACROS)" LEVEL_BLOCKS="$($(1).BLOCKS)" \
	$(SYNTH) tools/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1)/logs/synth.log; exit 1; }
endef

# Layout stage
# $(1) level, $(2) stage, $(3) previous stage, $(4) log name, $(5) extra environment
define run_stage
	LEVEL=$(1) STAGE=$(2) PREVIOUS=$(3) BUILD_ROOT=$(BUILD) BUILD_DIR=$(BUILD)/$(1) FLOW_THREADS=$(PNR_THREADS) \
	LEVEL_MACROS="$($(1).MACROS)" LEVEL_BLOCKS="$($(1).BLOCKS)" EXTRACTOR="$(EXTRACTOR)" $(5) \
	$(PNR) -exit -no_splash -threads $(PNR_THREADS) flow/common/$(2).tcl \
	  > $(BUILD)/$(1)/logs/$(4).log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1)/logs/$(4).log; exit 1; }
endef

# Layout image
# $(1) level, $(2) stage, $(3) image file
define run_image
	LEVEL=$(1) STAGE=$(2) BUILD_ROOT=$(BUILD) BUILD_DIR=$(BUILD)/$(1) IMAGE=$(3) QT_QPA_PLATFORM=offscreen \
	LEVEL_MACROS="$($(1).MACROS)" LEVEL_BLOCKS="$($(1).BLOCKS)" \
	$(VIEWER) -exit -no_splash -threads $(PNR_THREADS) flow/common/image.tcl \
	  > $(BUILD)/$(1)/logs/image_$(2).log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1)/logs/image_$(2).log; exit 1; }
endef

# Layout targets check
# $(1) level, $(2) stage whose DEF is checked
define run_check
	LEVEL=$(1) CHECK_STAGE=$(2) BUILD_ROOT=$(BUILD) BUILD_DIR=$(BUILD)/$(1) \
	LEVEL_MACROS="$($(1).MACROS)" LEVEL_BLOCKS="$($(1).BLOCKS)" \
	$(VIEWER) -exit -no_splash scripts/check_layout.tcl \
	  > $(BUILD)/$(1)/logs/check_$(2).log 2>&1 \
	  || { grep -E "FAIL|passed|rror" $(BUILD)/$(1)/logs/check_$(2).log; exit 1; }
	@grep -E "LISTED|passed" $(BUILD)/$(1)/logs/check_$(2).log
endef

# Flat timing across both levels
# $(1) corner
define run_flat
	BUILD_ROOT=$(BUILD) CORNER=$(1) MODE=$(2) \
	$(PNR) -exit -no_splash -threads $(PNR_THREADS) scripts/flat_timing.tcl \
	  > $(BUILD)/flat/flat_$(1)_$(2).log 2>&1 \
	  || { tail -n 40 $(BUILD)/flat/flat_$(1)_$(2).log; exit 1; }
	@tail -n 2 $(BUILD)/flat/flat_$(1)_$(2).log
endef
