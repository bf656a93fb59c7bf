# ----------------------------------------------------------------------------
# timing.mk  Bank path slack and flat timing of both levels
# ----------------------------------------------------------------------------

TIMING_BUILD    = $(BUILD)/timing_checks
TIMING_THREADS ?= 4
TIMING_STA      = sta -no_splash -no_init -threads $(TIMING_THREADS) -exit
TIMING_OPENROAD = openroad -no_splash -no_init -threads $(TIMING_THREADS) -exit

.PHONY: check-macro-slack flat-timing

# ============================================================================
# Functional bank paths
# ============================================================================

# Setup slack of the routed slice's functional bank paths, func mode, slow
# corner, with sign-off's extraction
MACRO_DB          ?= $(SLICE_ECO)/6_final.odb
MACRO_SPEF        ?= $(BUILD)/signoff/clct_slice/parasitics/slow_1p08V_125C.spef
MACRO_SLACK_LIMIT ?= 0.4

check-macro-slack: $(BANK_LIBS)
	mkdir -p $(TIMING_BUILD)
	MACRO_DB=$(MACRO_DB) MACRO_SPEF=$(MACRO_SPEF) MACRO_SLACK_LIMIT=$(MACRO_SLACK_LIMIT) \
	    CORNER_LIBS="$(SLICE_LIBS_slow)" LEVEL_SDC=constraints/clct_slice/clct_slice.sdc \
	    $(TIMING_OPENROAD) scripts/macro_slack.tcl 2>&1 | tee $(TIMING_BUILD)/macro_slack.txt

# ============================================================================
# Flat timing
# ============================================================================

# Both routed levels linked from their hand-off netlists, each with its own
# SPEF, in every mode at slow and fast, one corner a session. An empty
# FLAT_SLICE_NETLIST times one level alone. A % in a SPEF path stands for the
# corner, so that each corner can read its own extraction. The defaults are
# the whole sign-off runs' own extraction, at each corner's capacitance, so
# flat timing follows each level's sign-off and reads the parasitics that
# are handed off.
FLAT_DESIGN            ?= clct_top
FLAT_SDC               ?= constraints/clct_top/clct_top.sdc
FLAT_TOP_NETLIST       ?= $(TOP_VIEWS)/clct_top.v
FLAT_TOP_SPEF          ?= $(BUILD)/signoff/$(TOP_SIGNOFF)/parasitics/%.spef
FLAT_SLICE_NETLIST     ?= $(SLICE_VIEWS)/clct_slice.v
FLAT_SLICE_SPEF        ?= $(BUILD)/signoff/clct_slice/parasitics/%.spef
FLAT_INSTANCES         ?= u_slice0 u_slice1 u_slice2 u_slice3
FLAT_DRY_RUN           ?= 0
FLAT_DIR               ?= $(TIMING_BUILD)/flat
FLAT_MODES             := func mbist shift capture
FLAT_CORNERS           := slow fast
FLAT_CORNER_slow       := slow_1p08V_125C
FLAT_CORNER_typ        := typ_1p20V_25C
FLAT_CORNER_fast       := fast_1p32V_m40C

# Every loaded driver must be annotated, as at sign-off. Drivers without a net
# (the clock trees' dummy loads) are not counted.
FLAT_UNANNOTATED_LIMIT ?= 0

FLAT_NETLISTS = $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST)

flat-timing: $(BANK_LIBS) $(FLAT_NETLISTS)
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.sum $(FLAT_DIR)/*.clk $(FLAT_DIR)/*.ports $(FLAT_DIR)/*.txt
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        run=$(FLAT_DIR)/$${mode}_$${corner}; \
	        libs="$(SLICE_LIBS_slow)"; \
	        name=$(FLAT_CORNER_slow); \
	        if [ $$corner = fast ]; then libs="$(SLICE_LIBS_fast)"; name=$(FLAT_CORNER_fast); fi; \
	        top_spef="$(FLAT_TOP_SPEF)"; \
	        slice_spef="$(FLAT_SLICE_SPEF)"; \
	        SIGNOFF_MODE=$$mode CORNER=$$corner CORNER_LIBS="$$libs" FLAT_DESIGN=$(FLAT_DESIGN) \
	        FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEF="$${top_spef//%/$$name}" FLAT_INSTANCES="$(FLAT_INSTANCES)" \
	        FLAT_BLOCK_SPEF="$${slice_spef//%/$$name}" FLAT_SDC=$(FLAT_SDC) FLAT_DRY_RUN=$(FLAT_DRY_RUN) \
	        FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_SUMMARY=$$run.sum FLAT_CLOCKS=$$run.clk FLAT_PORTS=$$run.ports \
	            $(TIMING_STA) scripts/flat_timing.tcl > $$run.rpt 2>&1; \
	        if [ ! -s $$run.sum ]; then \
	            printf '%-7s %-6s stopped, see %s\n' $$mode $$corner $$run.rpt > $$run.sum; \
	        fi; \
	        tail -n 1 $$run.sum; \
	    done; \
	done
	{ echo "Flat timing of $(FLAT_DESIGN), slack and TNS in ns"; \
	  printf '%-7s %-6s %9s %12s %6s %9s %12s %6s %9s %9s %6s %6s  %s\n' Mode Corner "Setup WNS" "Setup TNS" Viol \
	      "Hold WNS" "Hold TNS" Viol Boundary Boundary Unann Time Verdict; \
	  printf '%-7s %-6s %9s %12s %6s %9s %12s %6s %9s %9s %6s %6s\n' "" "" "" "" "" "" "" "" setup hold drivers s; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do cat $(FLAT_DIR)/$${mode}_$${corner}.sum; done; done; \
	} > $(FLAT_DIR)/summary.txt
	{ echo "Register clock arrival of clk in the flat run, ns"; \
	  printf '%-7s %-6s %-9s %-9s %6s %8s %8s %8s %8s\n' Mode Corner Level Kind Count Mean Min Max Sigma; \
	  cat $(FLAT_DIR)/*.clk; } > $(FLAT_DIR)/clock_arrival.txt
	{ echo "Worst path through each slice port group in the flat run, ns from the mean register clock arrival"; \
	  printf '%-7s %-6s %-11s %-6s %9s %9s %9s %9s  %s\n' Mode Corner Group Dir Setup Sending Receiving Hold \
	      "Hold endpoint"; \
	  cat $(FLAT_DIR)/*.ports; } > $(FLAT_DIR)/port_groups.txt
	grep -h '^FAIL' $(FLAT_DIR)/*.rpt | sort | uniq -c || true
	cat $(FLAT_DIR)/summary.txt
	awk 'NR > 3 { rows++; if ($$NF != "PASS") misses++ } END { exit rows == 0 || misses > 0 }' $(FLAT_DIR)/summary.txt
