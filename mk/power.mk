# ----------------------------------------------------------------------------
# power.mk  Power breakdown of a sign-off power run
# ----------------------------------------------------------------------------

POWER_LEVEL       ?= clct_slice
POWER_SIGNOFF_DIR ?= $(BUILD)/signoff/$(POWER_LEVEL)
POWER_DIR         ?= $(BUILD)/power/$(POWER_LEVEL)
POWER_GROUPS      ?= $(if $(filter clct_slice,$(POWER_LEVEL)),slice,top)
POWER_CLOCKS      ?= clk pclk
POWER_OPENROAD     = openroad -no_splash -no_init -threads 1 -exit

.PHONY: power-breakdown

# ============================================================================
# Breakdown
# ============================================================================

# The sign-off power run's own inputs: the typical standard-cell Liberty, the
# macro views beside its script, the final database, the typical extraction,
# the port loads and the workload activity.
POWER_LIBS = $(PLATFORM_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(sort $(wildcard $(POWER_SIGNOFF_DIR)/power/macro*.lib))

power-breakdown:
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/instances.tsv $(POWER_DIR)/kinds.txt $(POWER_DIR)/groups.txt
	POWER_LIBS="$(POWER_LIBS)" POWER_ODB=$(POWER_SIGNOFF_DIR)/layout/final.odb \
	    POWER_SPEF=$(POWER_SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef POWER_PORTS=$(POWER_SIGNOFF_DIR)/power/ports.sdc \
	    POWER_ACTIVITY=$(POWER_SIGNOFF_DIR)/activity/activity.tcl POWER_CLOCKS="$(POWER_CLOCKS)" POWER_OUT=$(POWER_DIR) \
	    $(POWER_OPENROAD) scripts/power_breakdown.tcl 2>&1 | tee $(POWER_DIR)/breakdown.log
	python3 scripts/power_groups.py $(POWER_DIR)/instances.tsv $(POWER_GROUPS) | tee $(POWER_DIR)/groups.txt
