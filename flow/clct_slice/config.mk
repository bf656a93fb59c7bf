# ----------------------------------------------------------------------------
# config.mk  Slice flow settings
# ----------------------------------------------------------------------------

SLICE_FLOW   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SLICE_FLOW)/../..)
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

# ============================================================================
# Design
# ============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = clct_slice
export DESIGN_NICKNAME = clct_slice

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/clct_slice/clct_slice.sdc
export SIGNOFF_MODE  = flow

# NUM_TEMPLATES overrides the RTL's default for sizing runs only, since the
# top instantiates the slice without an override.
export VERILOG_TOP_PARAMS = $(if $(NUM_TEMPLATES),NUM_TEMPLATES $(NUM_TEMPLATES))

# Banks
# Their Liberty comes from the project Makefile's corrected copy of the kit's.
BANK      = RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_VIEWS ?= $(PROJECT_ROOT)/build/kit
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(BANK).lef
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(BANK).gds
export ADDITIONAL_LIBS      = $(KIT_VIEWS)/$(BANK)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(KIT_VIEWS)/$(BANK)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(KIT_VIEWS)/$(BANK)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(KIT_VIEWS)/$(BANK)_fast_1p32V_m55C.lib

# Timing corners
# Synthesis maps against the slow corner, where the clock is closed.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = $(SLICE_FLOW)/synthesis.tcl
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8316
export REMOVE_ABC_BUFFERS     = 1
export DONT_USE_CELLS        += sg13g2_IOPad*

# ============================================================================
# Floorplan and power grid
# ============================================================================

export PRE_FLOORPLAN_TCL   = $(SLICE_FLOW)/setup.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/floorplan.tcl
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl
export MAKE_TRACKS         = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL       = $(COMMON_FLOW)/routing.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ============================================================================
# Placement
# ============================================================================

export PRE_GLOBAL_PLACE_TCL  = $(SLICE_FLOW)/placement.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/channel_pull.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/supplies.tcl
export PLACE_DENSITY         = 0.60

# Four chains of at most 1,000 flops, all on clk
export SCAN_CHAINS = clk 0 4

# ============================================================================
# Clock tree
# ============================================================================

# The kit's fanout limit of 8 binds clock nets too. The banks' clock pins
# leave the register tree before it is built and are tapped ahead of it
# afterwards, and timing is repaired once the SDC has read the tree.
# The tree is built of sg13g2_buf_8 with sg13g2_buf_4 at the leaves, which
# drive about 34 fF each. The stock choice of sg13g2_buf_16 everywhere drew
# a quarter of the slice's power (runs/power1.rst).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                                -distance_between_buffers 100 \
                                -root_buf sg13g2_buf_16 -buf_list sg13g2_buf_8 \
                                -sink_clustering_buffer sg13g2_buf_4
export PRE_CTS_TCL            = $(SLICE_FLOW)/clock_taps.tcl
export POST_CTS_TCL           = $(SLICE_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC              = $(SDC_FILE)
export SETUP_SLACK_MARGIN     = 0.10
export HOLD_SLACK_MARGIN      = 0.05

# ============================================================================
# Routing and finishing
# ============================================================================

# Repair keeps slews to half the kit's limit and loads to 80% of it. The
# first routed slice had nets of 2.5 ns slew that repair left alone, and
# sign-off read them 0.7 ns slower than the flow did.
export SLEW_MARGIN           = 50
export CAP_MARGIN            = 20
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/route_repair.tcl

# Filler only: decap cells are not used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
