# ----------------------------------------------------------------------------
# config.mk  Top flow settings
# ----------------------------------------------------------------------------

TOP_FLOW     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
COMMON_FLOW  := $(PROJECT_ROOT)/flow/common

# ============================================================================
# Design
# ============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = clct_top
export DESIGN_NICKNAME = clct_top

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/clct_top/clct_top.sdc
export SIGNOFF_MODE  = flow

# Slices
# The slice keeps its own boundary: synthesis and layout see only the placed
# slice's abstract, a LEF and one Liberty view for each corner, written by the
# project Makefile.
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/clct_slice/views
export ADDITIONAL_LEFS      = $(SLICE_VIEWS)/clct_slice.lef
export ADDITIONAL_GDS       = $(SLICE_VIEWS)/clct_slice.gds
export ADDITIONAL_LIBS      = $(SLICE_VIEWS)/clct_slice_typ.lib
export ADDITIONAL_TYP_LIBS  = $(SLICE_VIEWS)/clct_slice_typ.lib
export ADDITIONAL_SLOW_LIBS = $(SLICE_VIEWS)/clct_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SLICE_VIEWS)/clct_slice_fast.lib

# Timing corners
# Synthesis maps against the slow corner, where the clock is closed.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synthesis.tcl
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8316
export REMOVE_ABC_BUFFERS     = 1
export DONT_USE_CELLS        += sg13g2_IOPad*

# ============================================================================
# Floorplan and power grid
# ============================================================================

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/setup.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export MAKE_TRACKS         = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL       = $(COMMON_FLOW)/routing.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ============================================================================
# Placement
# ============================================================================

export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/placement.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/supplies.tcl
export PLACE_DENSITY         = 0.60

# Three chains of the top's own clk flops and one of the APB slave on pclk
export SCAN_CHAINS = clk 16 3 pclk 19 1

# ============================================================================
# Clock tree
# ============================================================================

# The kit's fanout limit of 8 binds clock nets too. The slice clock pins
# leave the register tree before it is built. Afterwards their own trunk is
# driven from the port, the register tree gets the slices' insertion delay at
# its root, and timing is repaired once the SDC has read the tree. The first
# routed top met setup by 0.30 ns and hold by 0.01 ns on its own extraction,
# while sign-off, at its corner capacitance, read -0.25 ns on the register
# file's read multiplexer and -0.01 ns on the hit input registers. Repair
# keeps margins of 0.5 ns for setup and 0.1 ns for hold.
SLICE_INSERTION ?= $(PROJECT_ROOT)/build/clct_top/slice_insertion.txt
export SLICE_INSERTION
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
# With the tree builder's own cluster diameter the register tree of
# signoff_run8 saw a sink region of height 0 and put buffers in the channels
# between slices, which detailed placement could not legalize (DPL-0036).
export CTS_CLUSTER_DIAMETER   = 60
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_taps.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC              = $(SDC_FILE)
export SETUP_SLACK_MARGIN     = 0.50
export HOLD_SLACK_MARGIN      = 0.10

# ============================================================================
# Routing and finishing
# ============================================================================

# Repair keeps slews to half the kit's limit and loads to 80% of it, as in
# the slice. Before global routing the Metal5 estimate is corrected and
# diodes guard the nets that cross a slice edge, and timing is repaired
# again after the flow's antenna repair.
export SLEW_MARGIN           = 50
export CAP_MARGIN            = 20
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/route_repair.tcl

# After detailed routing the delay line ahead of the register tree is
# trimmed against the routed top's own extraction (clock_trim.tcl).
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/clock_trim.tcl

# Filler only: decap cells are not used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
