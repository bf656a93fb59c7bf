# ----------------------------------------------------------------------------
# simulation.mk  Scan shift, four-state and netlist BIST runs
# ----------------------------------------------------------------------------

.PHONY: scan-shift-slice scan-shift-top four-state bist-netlist

SIM_CHECKS := $(BUILD)/sim_checks
SIM_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS  := $(SIM_CHECKS)/cells.v
SIM_GATE   := tb/sg13g2_slgcp_1.sv
SIM_SRAM   := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# FUNCTIONAL selects the bank model's zero-delay branch, without timing checks.
IVERILOG := iverilog -g2012 -DFUNCTIONAL

# Netlists under test
SIM_SLICE_NETLIST     ?= $(BUILD)/clct_slice/results/ihp-sg13g2/clct_slice/eco/6_final.v
SIM_TOP_NETLIST       ?= $(TOP_FINAL)/6_final.v
SIM_TOP_SLICE_NETLIST ?= $(BUILD)/clct_slice/views/clct_slice.v

# Limits and extra plusargs
SCAN_MAX_LENGTH ?= 1000
BIST_LIMIT      ?= 6000
BIST_ARGS       ?=
FOUR_STATE_ARGS ?=

# ============================================================================
# Cell models
# ============================================================================

# The kit's Verilog flops change Q in the same step as their clock, so in a
# zero-delay run a flop on a later leaf of the clock tree can take its
# neighbour's new value. Models written from the kit's Liberty load with
# non-blocking assignments and have no such race. Liberty gives no function
# for the clock gate, whose model is the project's own.
$(SIM_CELLS): $(SIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# A netlist that is not there fails the run.
define require_netlist
	@test -f $(1) || { echo "$@: no netlist at $(1)"; exit 1; }
endef

# ============================================================================
# Scan shift
# ============================================================================

# The chains' lengths are traced through the netlist first, then measured by
# shifting a marker and a pseudo-random pattern through every chain. Both
# parts run even when the first fails, and either failure fails the target.
SCAN_LIBRARY := --library $(SIM_CELLS) --library $(firstword $(SIM_SRAM)) --library $(SIM_GATE)

define scan_shift
	mkdir -p $(1)
	rm -f $(1)/chains.txt
	status=0; \
	python3 scripts/scan_shift.py --top $(2) --chains $(3) --max-length $(SCAN_MAX_LENGTH) $(SCAN_LIBRARY) \
	    --plusargs $(1)/chains.txt $(4) > $(1)/chains.log 2>&1 || status=1; \
	cat $(1)/chains.log; \
	$(IVERILOG) -o $(1)/scan.vvp -s $(5) tb/clct_scan_driver.sv tb/$(5).sv $(SIM_GATE) $(SIM_CELLS) $(4) $(SIM_SRAM) \
	    > $(1)/compile.log 2>&1 || { cat $(1)/compile.log; exit 1; }; \
	vvp -n $(1)/scan.vvp +max_length=$(SCAN_MAX_LENGTH) $$(cat $(1)/chains.txt 2>/dev/null) > $(1)/scan.log 2>&1; \
	grep -v '\$$finish' $(1)/scan.log; \
	grep -q '^SCAN PASS' $(1)/scan.log && exit $$status; \
	exit 1
endef

scan-shift-slice: $(SIM_CELLS)
	$(call require_netlist,$(SIM_SLICE_NETLIST))
	$(call scan_shift,$(SIM_CHECKS)/scan_slice,clct_slice,4,$(SIM_SLICE_NETLIST),clct_slice_scan_tb)

# Chains 0 to 15 run through the slices, 16 to 18 through the top's clk
# flops and 19 through its pclk flops.
scan-shift-top: $(SIM_CELLS)
	$(call require_netlist,$(SIM_TOP_NETLIST))
	$(call require_netlist,$(SIM_TOP_SLICE_NETLIST))
	$(call scan_shift,$(SIM_CHECKS)/scan_top,clct_top,20,$(SIM_TOP_NETLIST) $(SIM_TOP_SLICE_NETLIST),clct_top_scan_tb)

# ============================================================================
# Four-state RTL run
# ============================================================================

# Icarus reads no concurrent assertion, such as the bank wrapper's idle rule:
# -gsupported-assertions leaves those out. The clock gate cell comes from the
# kit's Verilog here.
FOUR_STATE := $(SIM_CHECKS)/four_state
SIM_RTL    := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SIM_KIT_CELLS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

four-state:
	mkdir -p $(FOUR_STATE)
	$(IVERILOG) -gsupported-assertions -o $(FOUR_STATE)/four_state.vvp -s clct_four_state_tb \
	    tb/clct_four_state_tb.sv $(SIM_RTL) $(SIM_SRAM) $(SIM_KIT_CELLS) > $(FOUR_STATE)/compile.log 2>&1 \
	    || { cat $(FOUR_STATE)/compile.log; exit 1; }
	vvp -n $(FOUR_STATE)/four_state.vvp $(FOUR_STATE_ARGS) > $(FOUR_STATE)/four_state.log 2>&1; \
	grep -v '\$$finish' $(FOUR_STATE)/four_state.log; \
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE)/four_state.log

# ============================================================================
# Memory BIST on the netlist
# ============================================================================

BIST := $(SIM_CHECKS)/bist

bist-netlist: $(SIM_CELLS)
	$(call require_netlist,$(SIM_TOP_NETLIST))
	$(call require_netlist,$(SIM_TOP_SLICE_NETLIST))
	mkdir -p $(BIST)
	$(IVERILOG) -o $(BIST)/bist.vvp -s clct_bist_tb tb/clct_bist_tb.sv $(SIM_GATE) $(SIM_CELLS) \
	    $(SIM_TOP_NETLIST) $(SIM_TOP_SLICE_NETLIST) $(SIM_SRAM) > $(BIST)/compile.log 2>&1 \
	    || { cat $(BIST)/compile.log; exit 1; }
	vvp -n $(BIST)/bist.vvp +limit=$(BIST_LIMIT) $(BIST_ARGS) > $(BIST)/bist.log 2>&1; \
	grep -v '\$$finish' $(BIST)/bist.log; \
	grep -q '^BIST PASS' $(BIST)/bist.log
