# ============================================================================
# sim.mk : four-state reset check and scan shift simulations
# ============================================================================

XCHECK_DIR   = $(BUILD)/xcheck
XCHECK_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_RTL   = rtl/a2a_pkg.sv $(filter-out rtl/a2a_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_FILES = $(XCHECK_RTL) $(sort $(wildcard models/*.sv)) $(XCHECK_CELLS) tb/a2a_xcheck_tb.sv

.PHONY: xcheck

# The simulator exits 0 after BENCH FAIL, so the last line decides
xcheck:
	mkdir -p $(XCHECK_DIR)
	poppy sim --top a2a_xcheck_tb --seed 1 --build-threads 4 --cache $(XCHECK_DIR)/cache \
	  $(XCHECK_FILES) > $(XCHECK_DIR)/xcheck.log 2>&1
	@tail -n 1 $(XCHECK_DIR)/xcheck.log
	@tail -n 1 $(XCHECK_DIR)/xcheck.log | grep -q "^BENCH PASS"

# ============================================================================
# Scan shift
# ============================================================================

SIM_THREADS       ?= 4
SCAN_PATTERN_BITS ?= 256
CELL_MODEL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES  := asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
                     asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                     asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v

# Last netlist of a level with its chains stitched
scan_stages  := final eco route cts place repair stitch
scan_netlist  = $(firstword $(wildcard $(foreach stage,$(scan_stages),$(BUILD)/$(1)/$(stage).v)))

# The top runs with the slice's netlist in each of its four places. Its chain
# report is joined with the slice's, renumbered for each place from the
# first scan port of that slice.
scan_ports.a2a_slice   := 8
scan_ports.a2a_top     := 40
scan_defines.a2a_slice := -D SCAN_TOP=a2a_slice
scan_defines.a2a_top   := -D SCAN_TOP=a2a_top -D AXI_CLOCK
scan_places.a2a_top    := 8 16 24 32

.PHONY: $(addsuffix .scanshift,$(LEVELS))
$(addsuffix .scanshift,$(LEVELS)): %.scanshift:
	@test -n "$(call scan_netlist,$*)" || { echo "scan shift: $* has no stitched netlist"; exit 1; }
	@test -f $(BUILD)/$*/scan_chains.txt || { echo "scan shift: $(BUILD)/$*/scan_chains.txt is missing"; exit 1; }
	@rm -rf $(BUILD)/$*/scanshift
	@mkdir -p $(BUILD)/$*/scanshift/cells

# The kit has models of its RVT cells only. The LVT and SLVT copies take the
# same bodies under their own suffix, less the UDPs, which the RVT files
# define. The INVBUF file holds the UDPs and must be read first.
	for file in $(CELL_MODEL_FILES); do \
	  for vt in L SL; do \
	    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $(CELL_MODEL_DIR)/$$file \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(BUILD)/$*/scanshift/cells/$${vt}_$$file; \
	  done; \
	done

	cp $(BUILD)/$*/scan_chains.txt $(BUILD)/$*/scanshift/chains.txt
	for place in $(scan_places.$*); do \
	  awk -v offset=$$place '/^chain/ { $$2 += offset } { print }' \
	    $(BUILD)/a2a_slice/scan_chains.txt >> $(BUILD)/$*/scanshift/chains.txt || exit 1; \
	done

	ls $(addprefix $(CELL_MODEL_DIR)/,$(CELL_MODEL_FILES)) $(BUILD)/$*/scanshift/cells/*.v models/*.sv \
	  > $(BUILD)/$*/scanshift/files.f
	$(if $(scan_places.$*),echo $(call scan_netlist,a2a_slice) >> $(BUILD)/$*/scanshift/files.f)
	echo $(call scan_netlist,$*) tests/scan_shift/scan_shift_tb.sv >> $(BUILD)/$*/scanshift/files.f

	@echo "scan shift: $* from $(call scan_netlist,$*)"
	chains=$$(grep -c '^chain' $(BUILD)/$*/scanshift/chains.txt); \
	$(SIMULATOR) sim -f $(BUILD)/$*/scanshift/files.f --top scan_shift_tb -nospecify \
	  --threads $(SIM_THREADS) $(scan_defines.$*) \
	  -G SCAN_PORTS=$(scan_ports.$*) -G CHAINS=$$chains -G PATTERN_BITS=$(SCAN_PATTERN_BITS) \
	  +chains=$(BUILD)/$*/scanshift/chains.txt \
	  > $(BUILD)/$*/scanshift/sim.log 2>&1 \
	  || { tail -n 40 $(BUILD)/$*/scanshift/sim.log; exit 1; }; \
	grep -E "^scan shift|passed" $(BUILD)/$*/scanshift/sim.log; \
	grep -q "^$$chains passed, 0 failed" $(BUILD)/$*/scanshift/sim.log

# ============================================================================
# Workload activity of a routed netlist
# ============================================================================

# The bench's workload run on a level's final netlist, the slice's in each
# of its places, with the kit's cell models; the simulator writes the
# switching activity of the named scope as SAIF, for the flow's own power
# and drop analysis (the ir stage). The workload and its length are the
# sign-off power check's: the whole run of +test=workload.
ACTIVITY_TEST   ?= workload
BENCH_TB_FILES  := tb/a2a_tb_pkg.sv tb/a2a_axi_master.sv tb/a2a_egress_receiver.sv tb/a2a_ingress_sender.sv \
                   tb/a2a_passthrough_checker.sv tb/a2a_tb.sv
BENCH_TOP_RTL   := rtl/a2a_pkg.sv rtl/a2a_top.sv rtl/axi_lite_slave.sv rtl/clock_gate.sv rtl/crossbar.sv \
                   rtl/egress_lane.sv rtl/egress_scheduler.sv rtl/event_counter.sv rtl/ingress_buffer.sv \
                   rtl/ingress_lane.sv rtl/passthrough_station.sv rtl/register_file.sv rtl/reset_synchronizer.sv \
                   rtl/round_robin_arbiter.sv rtl/switch_allocator.sv rtl/sync_cell.sv

activity_scope.a2a_slice := a2a_tb.dut.u_slice0
activity_scope.a2a_top   := a2a_tb.dut
activity_files.a2a_slice  = $(BUILD)/a2a_slice/final.v $(BENCH_TOP_RTL)
activity_files.a2a_top    = $(BUILD)/a2a_slice/final.v $(BUILD)/a2a_top/final.v rtl/a2a_pkg.sv

define activity_rules
$(BUILD)/$(1)/ir/activity.saif: $(BUILD)/$(1)/final.odb $(BUILD)/a2a_slice/final.odb $(BENCH_TB_FILES) \
    $(BENCH_TOP_RTL) $(wildcard models/*.sv)
	@rm -rf $(BUILD)/$(1)/ir
	@mkdir -p $(BUILD)/$(1)/ir/cells
	for file in $(CELL_MODEL_FILES); do \
	  for vt in L SL; do \
	    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $(CELL_MODEL_DIR)/$$$$file \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$$$vt/g" > $(BUILD)/$(1)/ir/cells/$$$${vt}_$$$$file; \
	  done; \
	done
	ls $(addprefix $(CELL_MODEL_DIR)/,$(CELL_MODEL_FILES)) $(BUILD)/$(1)/ir/cells/*.v models/*.sv \
	  > $(BUILD)/$(1)/ir/files.f
	echo $(activity_files.$(1)) $(BENCH_TB_FILES) | tr ' ' '\n' >> $(BUILD)/$(1)/ir/files.f
	@echo "activity: $(1), +test=$(ACTIVITY_TEST), scope $(activity_scope.$(1))"
	$(SIMULATOR) sim -f $(BUILD)/$(1)/ir/files.f --top a2a_tb -nospecify --seed 1 \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +test=$(ACTIVITY_TEST) \
	  --activity $$@.new --activity-scope $(activity_scope.$(1)) \
	  > $(BUILD)/$(1)/ir/sim.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/ir/sim.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/ir/sim.log | grep -q "^BENCH PASS" || { tail -n 20 $(BUILD)/$(1)/ir/sim.log; exit 1; }
	@mv $$@.new $$@
endef

$(foreach level,$(LEVELS),$(eval $(call activity_rules,$(level))))

# ============================================================================
# Return rate with results on few lanes
# ============================================================================

# A run of the main testbench outside the sign-off's twelve. The simulator
# exits 0 after BENCH FAIL, so the last line decides.
RESULT_LANES_DIR   = $(BUILD)/result_lanes
RESULT_LANES_FILES = $(XCHECK_RTL) $(sort $(wildcard models/*.sv)) $(XCHECK_CELLS) \
                     tb/a2a_tb_pkg.sv tb/a2a_axi_master.sv tb/a2a_egress_receiver.sv \
                     tb/a2a_ingress_sender.sv tb/a2a_passthrough_checker.sv tb/a2a_tb.sv

.PHONY: result-lanes
result-lanes:
	mkdir -p $(RESULT_LANES_DIR)
	poppy sim --top a2a_tb --seed 1 --build-threads 4 --cache $(RESULT_LANES_DIR)/cache \
	  $(RESULT_LANES_FILES) +test=result_lanes +max_errors=100 > $(RESULT_LANES_DIR)/sim.log 2>&1
	@grep "^combine: results on" $(RESULT_LANES_DIR)/sim.log || true
	@tail -n 1 $(RESULT_LANES_DIR)/sim.log
	@tail -n 1 $(RESULT_LANES_DIR)/sim.log | grep -q "^BENCH PASS"
