# ----------------------------------------------------------------------------
# Makefile  TROUTDALE-CLCT layout flow for the slice and the top
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 8
NUM_TEMPLATES ?=

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c

PLATFORM := ihp-sg13g2
BUILD    := $(CURDIR)/build
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)

.PHONY: ci ci-function ci-early all synth slice-synth slice-place slice-cts slice-grt slice-route slice-final slice-eco slice-views slice-placed-views slice-image \
        top-synth top-place ci-place check-slice-placed check-slice-clock check-top-placed check-slice-floorplan check-top-floorplan clean-slice clean-top
.DELETE_ON_ERROR:

all: top-place

synth: slice-synth top-synth

# ============================================================================
# Bank views
# ============================================================================

# The kit's bank Liberty states A_DOUT's max_capacitance in farads (6.4e-14)
# under a pF unit, which stops repair at every driver. The flow reads a copy
# that gives the same limit as 0.064 pF.
BANK      := RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_VIEWS := $(BUILD)/kit
BANK_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(KIT_VIEWS)/$(BANK)_$(corner).lib)

PLATFORM_LIBS := $(FLOW_HOME)/platforms/$(PLATFORM)/lib
PLATFORM_LEFS := $(FLOW_HOME)/platforms/$(PLATFORM)/lef
SLICE_LIBS_slow := $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_VIEWS)/$(BANK)_slow_1p08V_125C.lib
SLICE_LIBS_fast := $(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT_VIEWS)/$(BANK)_fast_1p32V_m55C.lib
SLICE_LIBS_typ  := $(PLATFORM_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib  $(KIT_VIEWS)/$(BANK)_typ_1p20V_25C.lib

$(KIT_VIEWS)/$(BANK)_%.lib: $(FLOW_HOME)/platforms/$(PLATFORM)/lib/$(BANK)_%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

# ============================================================================
# Slice
# ============================================================================

SLICE_WORK    := $(BUILD)/clct_slice
SLICE_RESULTS := $(SLICE_WORK)/results/$(PLATFORM)/clct_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/$(PLATFORM)/clct_slice/base
SLICE_STAMPS  := $(SLICE_WORK)/stamps
SLICE_ORFS     = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/clct_slice/config.mk WORK_HOME=$(SLICE_WORK) \
                 NUM_TEMPLATES=$(NUM_TEMPLATES) KIT_VIEWS=$(KIT_VIEWS)
SLICE_STAGES  := $(addprefix $(SLICE_STAMPS)/,templates synth sdc floorplan place)

# Restart points
# ORFS follows the RTL, the bank and grid hooks and its own stages. These
# stamps send a change anywhere else back to the stage that reads it.
$(SLICE_STAMPS)/templates: FORCE
	mkdir -p $(@D)
	echo $(NUM_TEMPLATES) | cmp -s - $@ || echo $(NUM_TEMPLATES) > $@

$(SLICE_STAMPS)/synth: flow/clct_slice/config.mk flow/clct_slice/synthesis.tcl $(SLICE_STAMPS)/templates
	mkdir -p $(@D)
	rm -f $(SLICE_RESULTS)/1_1_yosys_canonicalize.rtlil
	touch $@

$(SLICE_STAMPS)/sdc: constraints/clct_slice/clct_slice.sdc
	mkdir -p $(@D)
	if [ -f $(SLICE_RESULTS)/1_2_yosys.sdc ]; then cp $< $(SLICE_RESULTS)/1_2_yosys.sdc; fi
	touch $@

$(SLICE_STAMPS)/floorplan: flow/clct_slice/setup.tcl flow/clct_slice/floorplan.tcl flow/clct_slice/pdn.tcl \
                           flow/common/scan_swap.tcl flow/common/tracks.tcl flow/common/routing.tcl
	mkdir -p $(@D)
	rm -f $(SLICE_RESULTS)/2_1_floorplan.odb
	touch $@

$(SLICE_STAMPS)/place: flow/clct_slice/placement.tcl flow/clct_slice/channel_pull.tcl \
                       flow/common/scan_stitch.tcl flow/common/supplies.tcl
	mkdir -p $(@D)
	rm -f $(SLICE_RESULTS)/3_3_place_gp.odb
	touch $@

slice-synth: $(BANK_LIBS) $(SLICE_STAGES)
	$(SLICE_ORFS) synth
	python3 scripts/count_cells.py $(SLICE_REPORTS)/synth_stat.txt clct_slice | tee $(SLICE_WORK)/cells.txt

slice-place: slice-synth
	$(SLICE_ORFS) place
	$(MAKE) --no-print-directory $(SLICE_WORK)/placed_timing.txt

# Worst setup paths at the slow corner in func mode
$(SLICE_WORK)/placed_timing.txt: $(SLICE_RESULTS)/3_place.odb constraints/clct_slice/clct_slice.sdc scripts/report_placed.tcl
	SIGNOFF_MODE=func PLACED_DB=$< LEVEL_SDC=constraints/clct_slice/clct_slice.sdc \
	    SLOW_LIBS="$(SLICE_LIBS_slow)" $(OPENROAD) scripts/report_placed.tcl > $@ 2>&1
	grep -A3 "^Mode" $@

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

$(SLICE_STAMPS)/cts: flow/clct_slice/clock_taps.tcl flow/clct_slice/clock.tcl flow/common/clock_balance.tcl \
                     flow/common/corner_rc.tcl
	mkdir -p $(@D)
	rm -f $(SLICE_RESULTS)/4_1_cts.odb
	touch $@

$(SLICE_STAMPS)/route: flow/common/routing.tcl flow/common/route_repair.tcl
	mkdir -p $(@D)
	rm -f $(SLICE_RESULTS)/5_1_grt.odb
	touch $@

slice-cts: slice-place $(SLICE_STAMPS)/cts
	$(SLICE_ORFS) cts
	$(MAKE) --no-print-directory check-slice-clock CLOCK_DB=$(SLICE_RESULTS)/4_cts.odb

# Global route first: overflow and timing there decide whether the detailed
# router is started.
slice-grt: slice-cts $(SLICE_STAMPS)/route
	$(SLICE_ORFS) grt

slice-route: slice-grt
	$(SLICE_ORFS) route

slice-final: slice-route
	$(SLICE_ORFS) finish
	$(MAKE) --no-print-directory check-slice-clock CLOCK_DB=$(SLICE_RESULTS)/6_final.odb \
	    CLOCK_SPEF=$(SLICE_RESULTS)/6_final.spef

# ----------------------------------------------------------------------------
# Timing repair on the routed slice
# ----------------------------------------------------------------------------

# The routed slice is repaired against its own extraction at sign-off's
# corner capacitance, in three rounds. Each round's new buffers are timed
# with wires estimated from placement, which miss the route round a bank, so
# each further round repairs what the last one's extraction shows. In the
# first gated slice each round met its 0.20 ns margin in its own view and
# lost 0.23 to 0.29 ns once its buffers were routed (runs/gating1.rst). A
# round can also lose: in signoff_run8 the second round's routing took a
# channel net round bank 0 (0.09 to 0.38 pF) and its setup from +0.07 to
# -1.24 ns, which the third round could not buffer. Each round is therefore
# scored at both corners in every mode of the slice, and the best one, with
# no electrical miss first and then the largest worst slack, becomes the
# flow variant "eco", which the sign-off configuration reads.
SLICE_ECO_ROUNDS := eco1 eco2 eco3
SLICE_ROUND       = $(SLICE_WORK)/results/$(PLATFORM)/clct_slice/$(1)
SLICE_ECO        := $(SLICE_WORK)/results/$(PLATFORM)/clct_slice/eco
SLICE_ECO_CHOICE := $(SLICE_WORK)/eco_choice.txt
ECO_MARGIN := 0.35
# Hold is repaired to 0.10 ns, since sign-off read a port's hold 0.056 ns
# below the round's own view in signoff_run7.
ECO_HOLD_MARGIN := 0.10
ECO_SCORE_MODES := func mbist shift
# The clock that each round loads the routed slice with, before flow/common/eco.tcl
# reads the level's constraints against the extraction
ECO_STUB_PERIOD := 8.3166

# One round: $(1) the variant it writes, $(2) the results folder it repairs
define slice_eco_round
$(call SLICE_ROUND,$(1))/5_eco_in.odb: $(2)/6_final.odb
	mkdir -p $$(@D)
	cp $(2)/6_final.odb $$@
	echo 'create_clock -name clk -period $(ECO_STUB_PERIOD) [get_ports clk]' > $$(@:.odb=.sdc)
	sed '1,20s/^\*C_UNIT 1 PF$$$$/*C_UNIT 1.12 PF/' $(2)/6_final.spef > $$(@D)/eco_slow.spef
	sed '1,20s/^\*C_UNIT 1 PF$$$$/*C_UNIT 0.88 PF/' $(2)/6_final.spef > $$(@D)/eco_fast.spef
	grep -q '^\*C_UNIT 1.12 PF' $$(@D)/eco_slow.spef
	grep -q '^\*C_UNIT 0.88 PF' $$(@D)/eco_fast.spef

$(call SLICE_ROUND,$(1))/6_final.odb: $(call SLICE_ROUND,$(1))/5_eco_in.odb flow/common/eco.tcl flow/common/corner_rc.tcl
	$$(SLICE_ORFS) FLOW_VARIANT=$(1) RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	    SETUP_SLACK_MARGIN=$(ECO_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) ECO_SPEF_SLOW=$$(@D)/eco_slow.spef ECO_SPEF_FAST=$$(@D)/eco_fast.spef run
	test -f $$(@D)/6_1_fill.odb
	$$(SLICE_ORFS) FLOW_VARIANT=$(1) do-6_report

# Worst setup and hold of each mode at each corner, one session each, and
# electrical misses, at the capacitance that the next round reads
$(call SLICE_ROUND,$(1))/score.txt: $(call SLICE_ROUND,$(1))/6_final.odb scripts/eco_score.tcl \
                                    constraints/clct_slice/clct_slice.sdc $(BANK_LIBS)
	sed '1,20s/^\*C_UNIT 1 PF$$$$/*C_UNIT 1.12 PF/' $$(@D)/6_final.spef > $$(@D)/score_slow.spef
	sed '1,20s/^\*C_UNIT 1 PF$$$$/*C_UNIT 0.88 PF/' $$(@D)/6_final.spef > $$(@D)/score_fast.spef
	grep -q '^\*C_UNIT 1.12 PF' $$(@D)/score_slow.spef
	grep -q '^\*C_UNIT 0.88 PF' $$(@D)/score_fast.spef
	for corner in slow fast; do \
	    libs="$(SLICE_LIBS_slow)"; \
	    if [ $$$$corner = fast ]; then libs="$(SLICE_LIBS_fast)"; fi; \
	    for mode in $(ECO_SCORE_MODES); do \
	        SIGNOFF_MODE=$$$$mode SCORE_CORNER=$$$$corner SCORE_LIBS="$$$$libs" SCORE_DB=$$(@D)/6_final.odb \
	            SCORE_SPEF=$$(@D)/score_$$$$corner.spef LEVEL_SDC=constraints/clct_slice/clct_slice.sdc \
	            openroad -no_init -threads 2 -exit scripts/eco_score.tcl > $$(@D)/score_$$$${mode}_$$$$corner.log 2>&1 & \
	    done; \
	done; wait
	grep -h '^score ' $$(@D)/score_*_*.log > $$@.tmp
	test $$$$(wc -l < $$@.tmp) -eq $$(words $(ECO_SCORE_MODES) $(ECO_SCORE_MODES))
	mv $$@.tmp $$@
	rm -f $$(@D)/score_slow.spef $$(@D)/score_fast.spef
	cat $$@
endef

$(eval $(call slice_eco_round,eco1,$(SLICE_RESULTS)))
$(eval $(call slice_eco_round,eco2,$(call SLICE_ROUND,eco1)))
$(eval $(call slice_eco_round,eco3,$(call SLICE_ROUND,eco2)))

$(SLICE_ECO_CHOICE): $(foreach round,$(SLICE_ECO_ROUNDS),$(call SLICE_ROUND,$(round))/score.txt) scripts/eco_choice.py
	python3 scripts/eco_choice.py $(foreach round,$(SLICE_ECO_ROUNDS),$(round)=$(call SLICE_ROUND,$(round))/score.txt) \
	    > $@.tmp
	mv $@.tmp $@
	cat $@

# The chosen round, copied as the variant "eco", with the log and report
# folders that the flow's GDS step writes into
$(SLICE_ECO)/6_final.odb: $(SLICE_ECO_CHOICE)
	rm -rf $(@D) $(SLICE_WORK)/logs/$(PLATFORM)/clct_slice/eco $(SLICE_WORK)/reports/$(PLATFORM)/clct_slice/eco
	mkdir -p $(@D) $(SLICE_WORK)/logs/$(PLATFORM)/clct_slice/eco $(SLICE_WORK)/reports/$(PLATFORM)/clct_slice/eco
	round=$$(sed -n 's/^chosen //p' $<); [ -n "$$round" ] || exit 1; \
	for file in 6_1_fill.odb 6_1_fill.sdc 6_final.def 6_final.odb 6_final.spef 6_final.v; do \
	    cp $(SLICE_WORK)/results/$(PLATFORM)/clct_slice/$$round/$$file $(@D)/ || exit 1; \
	done

slice-eco: slice-final
	$(MAKE) --no-print-directory $(SLICE_ECO)/6_final.gds
	$(MAKE) --no-print-directory check-slice-clock CLOCK_DB=$(SLICE_ECO)/6_final.odb CLOCK_SPEF=$(SLICE_ECO)/6_final.spef
	$(MAKE) --no-print-directory $(SLICE_WORK)/routed.png

$(SLICE_ECO)/6_final.gds: $(SLICE_ECO)/6_final.odb
	$(SLICE_ORFS) FLOW_VARIANT=eco do-gds

# Named as a file by the rules above, the routed slice is built by its
# stage targets when it is missing.
$(SLICE_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory slice-final

# Picture of the routed slice
slice-image: $(SLICE_WORK)/routed.png

$(SLICE_WORK)/routed.png: $(SLICE_ECO)/6_final.odb scripts/layout_image.py
	$(OPENROAD) <(printf 'read_db %s\nwrite_def %s\n' $< $(@:.png=.def))
	python3 scripts/layout_image.py $(@:.png=.def) $@ $(PLATFORM_LEFS)/sg13g2_tech.lef \
	    $(PLATFORM_LEFS)/sg13g2_stdcell.lef $(PLATFORM_LEFS)/$(BANK).lef

# Abstract and Liberty of the placed slice, which the top's synthesis and
# CI's early run read before the slice is routed
SLICE_PLACED_VIEWS := $(SLICE_WORK)/placed_views
slice-placed-views: slice-place
	$(MAKE) --no-print-directory $(addprefix $(SLICE_PLACED_VIEWS)/,clct_slice.lef clct_slice_slow.lib \
	    clct_slice_fast.lib clct_slice_typ.lib)

$(SLICE_PLACED_VIEWS)/clct_slice.lef: $(SLICE_RESULTS)/3_place.odb flow/common/views.tcl
	mkdir -p $(@D)
	VIEW_DESIGN=$< VIEW_LEF=$@ $(OPENROAD) flow/common/views.tcl

$(SLICE_PLACED_VIEWS)/clct_slice_%.lib: $(SLICE_RESULTS)/3_place.odb flow/common/views.tcl \
                                         constraints/clct_slice/clct_slice.sdc $(BANK_LIBS)
	mkdir -p $(@D)
	VIEW_DESIGN=$< VIEW_CORNER=$* VIEW_LIB=$@ VIEW_LIBS="$(SLICE_LIBS_$*)" \
	    VIEW_SDC=constraints/clct_slice/clct_slice.sdc $(OPENROAD) flow/common/views.tcl

# Hand-off views of the routed slice: abstract, one Liberty view a corner,
# each written in a session of its own, GDS, netlists, parasitics of each
# corner and the constraints of every mode
SLICE_VIEWS      := $(SLICE_WORK)/views
VIEW_CORNERS     := slow typ fast
SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/,clct_slice.lef clct_slice.gds clct_slice.v clct_slice_supplies.v \
                        $(foreach corner,$(VIEW_CORNERS),clct_slice_$(corner).lib clct_slice_$(corner).spef) \
                        $(foreach mode,func mbist shift,clct_slice_$(mode).sdc))
slice-views: slice-eco
	$(MAKE) --no-print-directory $(SLICE_VIEW_FILES)

$(SLICE_VIEWS)/clct_slice.lef: $(SLICE_ECO)/6_final.odb flow/common/views.tcl
	mkdir -p $(@D)
	VIEW_DESIGN=$< VIEW_LEF=$@ $(OPENROAD) flow/common/views.tcl

$(SLICE_VIEWS)/clct_slice_%.lib: $(SLICE_ECO)/6_final.odb $(SLICE_VIEWS)/clct_slice_%.spef flow/common/views.tcl \
                                  constraints/clct_slice/clct_slice.sdc $(BANK_LIBS)
	mkdir -p $(@D)
	VIEW_DESIGN=$< VIEW_CORNER=$* VIEW_LIB=$@ VIEW_LIBS="$(SLICE_LIBS_$*)" VIEW_SPEF=$(SLICE_VIEWS)/clct_slice_$*.spef \
	    VIEW_SDC=constraints/clct_slice/clct_slice.sdc $(OPENROAD) flow/common/views.tcl

# Parasitics of each corner: the flow's extraction, which uses the kit's rules
# as sign-off does, at the wire capacitance sign-off gives the corner
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ  := 1
SPEF_SCALE_fast := 0.88

$(SLICE_VIEWS)/clct_slice_%.spef: $(SLICE_ECO)/6_final.spef
	mkdir -p $(@D)
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF' $@

$(SLICE_VIEWS)/clct_slice.gds: $(SLICE_ECO)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# The netlist for timing keeps the antenna diodes, which load their nets
$(SLICE_VIEWS)/clct_slice.v: $(SLICE_ECO)/6_final.odb scripts/flat_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) scripts/flat_netlist.tcl

$(SLICE_VIEWS)/clct_slice_supplies.v: $(SLICE_ECO)/6_final.odb flow/common/views.tcl
	mkdir -p $(@D)
	VIEW_DESIGN=$< VIEW_VERILOG_SUPPLIES=$@ $(OPENROAD) flow/common/views.tcl

$(SLICE_VIEWS)/clct_slice_%.sdc: $(SLICE_ECO)/6_final.odb flow/common/views.tcl constraints/clct_slice/clct_slice.sdc
	mkdir -p $(@D)
	VIEW_DESIGN=$< SIGNOFF_MODE=$* VIEW_LIBS="$(SLICE_LIBS_slow)" VIEW_SDC=constraints/clct_slice/clct_slice.sdc VIEW_SDC_OUT=$@ \
	    $(OPENROAD) flow/common/views.tcl

# Reached only through patterns, these would count as intermediate files,
# which make deletes after the run.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/clct_slice_$(corner).lib $(SLICE_VIEWS)/clct_slice_$(corner).spef)

clean-slice:
	rm -rf $(SLICE_WORK)

# ============================================================================
# Top
# ============================================================================

TOP_WORK    := $(BUILD)/clct_top
TOP_RESULTS := $(TOP_WORK)/results/$(PLATFORM)/clct_top/base
# The routed top that the views and the own checks read, and its sign-off
# configuration
TOP_FINAL   ?= $(TOP_WORK)/results/$(PLATFORM)/clct_top/eco
TOP_SIGNOFF ?= clct_top
TOP_REPORTS := $(TOP_WORK)/reports/$(PLATFORM)/clct_top/base
TOP_STAMPS  := $(TOP_WORK)/stamps
# The top is laid out against the routed slice's views. CI, which places no
# routed slice, synthesizes it against the placed slice's views instead, and
# the abstract that the floorplan reads stays in the top's database, so a
# layout made that way fails sign-off's check of the slice's LEF.
TOP_SLICE_VIEWS ?= $(SLICE_VIEWS)
ifeq ($(TOP_SLICE_VIEWS),$(SLICE_PLACED_VIEWS))
TOP_SLICE_VIEW_FILES := slice-placed-views
else
TOP_SLICE_VIEW_FILES := $(addprefix $(TOP_SLICE_VIEWS)/,clct_slice.lef clct_slice_slow.lib clct_slice_fast.lib \
                            clct_slice_typ.lib)
endif

TOP_ORFS     = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/clct_top/config.mk WORK_HOME=$(TOP_WORK) \
               KIT_VIEWS=$(KIT_VIEWS) SLICE_VIEWS=$(TOP_SLICE_VIEWS)
TOP_STAGES  := $(addprefix $(TOP_STAMPS)/,synth sdc floorplan place)
TOP_LIBS_slow := $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_SLICE_VIEWS)/clct_slice_slow.lib

.PHONY: top-cts top-grt top-route top-final top-eco top-image top-views check-tm2-spacing check-ir-split

$(TOP_STAMPS)/synth: flow/clct_top/config.mk flow/clct_top/synthesis.tcl $(TOP_SLICE_VIEWS)/clct_slice_slow.lib
	mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil
	touch $@

$(TOP_STAMPS)/sdc: constraints/clct_top/clct_top.sdc
	mkdir -p $(@D)
	if [ -f $(TOP_RESULTS)/1_2_yosys.sdc ]; then cp $< $(TOP_RESULTS)/1_2_yosys.sdc; fi
	touch $@

$(TOP_STAMPS)/floorplan: flow/clct_top/setup.tcl flow/clct_top/floorplan.tcl flow/clct_top/pdn.tcl \
                         flow/common/scan_swap.tcl flow/common/tracks.tcl flow/common/routing.tcl \
                         $(TOP_SLICE_VIEWS)/clct_slice.lef
	mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/2_1_floorplan.odb
	touch $@

$(TOP_STAMPS)/place: flow/clct_top/placement.tcl flow/common/scan_stitch.tcl flow/common/supplies.tcl
	mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/3_3_place_gp.odb
	touch $@

top-synth: $(TOP_SLICE_VIEW_FILES) $(TOP_STAGES)
	$(TOP_ORFS) synth
	python3 scripts/count_cells.py $(TOP_REPORTS)/synth_stat.txt clct_top | tee $(TOP_WORK)/cells.txt

top-place: top-synth
	$(TOP_ORFS) place
	$(MAKE) --no-print-directory $(TOP_WORK)/placed_timing.txt

$(TOP_WORK)/placed_timing.txt: $(TOP_RESULTS)/3_place.odb constraints/clct_top/clct_top.sdc scripts/report_placed.tcl
	SIGNOFF_MODE=func PLACED_DB=$< LEVEL_SDC=constraints/clct_top/clct_top.sdc \
	    SLOW_LIBS="$(TOP_LIBS_slow)" $(OPENROAD) scripts/report_placed.tcl > $@ 2>&1
	grep -A3 "^Mode" $@

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

# From the clock tree on, the top reads the routed slice's views, and its
# register tree waits one slice insertion delay behind the slice clock pins.
TOP_INSERTION   := $(TOP_WORK)/slice_insertion.txt
TOP_LAYOUT_ORFS  = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/clct_top/config.mk WORK_HOME=$(TOP_WORK) \
                   KIT_VIEWS=$(KIT_VIEWS) SLICE_VIEWS=$(SLICE_VIEWS) SLICE_INSERTION=$(TOP_INSERTION)
TOP_LAYOUT_LIBS_slow := $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SLICE_VIEWS)/clct_slice_slow.lib
TOP_LAYOUT_LIBS_fast := $(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SLICE_VIEWS)/clct_slice_fast.lib
TOP_LAYOUT_LIBS_typ  := $(PLATFORM_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib  $(SLICE_VIEWS)/clct_slice_typ.lib

# Slice clock insertion at each corner, one a session, read from the slice's
# hand-off views with the slew that the top's trunk cell gives its clock pin.
# TOP_TRUNK_CELL is the trunk cell of flow/clct_top/clock.tcl.
TOP_TRUNK_CELL       := sg13g2_buf_16
TOP_INSERTION_INPUTS := $(addprefix $(SLICE_VIEWS)/,clct_slice.v clct_slice_slow.spef clct_slice_typ.spef clct_slice_fast.spef)
$(TOP_INSERTION): $(TOP_INSERTION_INPUTS) flow/clct_top/slice_insertion.tcl constraints/clct_slice/clct_slice.sdc $(BANK_LIBS)
	mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	    libs="$(SLICE_LIBS_slow)"; \
	    if [ $$corner = fast ]; then libs="$(SLICE_LIBS_fast)"; fi; \
	    if [ $$corner = typ ]; then libs="$(SLICE_LIBS_typ)"; fi; \
	    export SIGNOFF_MODE=func CORNER=$$corner CORNER_LIBS="$$libs" TECH_LEF=$(PLATFORM_LEFS)/sg13g2_tech.lef \
	        CELL_LEFS="$(PLATFORM_LEFS)/sg13g2_stdcell.lef $(PLATFORM_LEFS)/$(BANK).lef" TRUNK_CELL=$(TOP_TRUNK_CELL) \
	        SLICE_NETLIST=$(SLICE_VIEWS)/clct_slice.v SLICE_SPEF=$(SLICE_VIEWS)/clct_slice_$$corner.spef \
	        SLICE_SDC=constraints/clct_slice/clct_slice.sdc; \
	    slew=$$($(OPENROAD) flow/clct_top/slice_insertion.tcl | sed -n 's/^slew //p'); \
	    [ -n "$$slew" ] || exit 1; \
	    CLOCK_PIN_SLEW=$$slew $(OPENROAD) flow/clct_top/slice_insertion.tcl | grep -E "^$$corner " || exit 1; \
	done > $@
	cat $@

# Slice clock pins against the top registers' mean arrival at both corners
# of a database: $(1) the database, $(2) its parasitics, with % for the
# corner's name, or nothing, $(3) the report
TOP_CLOCK_ARRIVAL = for corner in slow fast; do \
	    libs="$(TOP_LAYOUT_LIBS_slow)"; \
	    name=slow_1p08V_125C; \
	    if [ $$corner = fast ]; then libs="$(TOP_LAYOUT_LIBS_fast)"; name=fast_1p32V_m40C; fi; \
	    spef="$(2)"; \
	    SIGNOFF_MODE=func CORNER=$$corner CORNER_LIBS="$$libs" CHECK_DB=$(1) SPEF="$${spef//%/$$name}" \
	        FLOW_HOME=$(FLOW_HOME) LEVEL_SDC=constraints/clct_top/clct_top.sdc SLICE_INSERTION=$(TOP_INSERTION) \
	        $(OPENROAD) flow/clct_top/clock_arrival.tcl || exit 1; \
	done 2>&1 | tee $(3)

$(TOP_STAMPS)/cts: flow/clct_top/clock_taps.tcl flow/clct_top/clock.tcl flow/common/clock_balance.tcl $(TOP_INSERTION)
	mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/4_1_cts.odb
	touch $@

$(TOP_STAMPS)/route: flow/clct_top/global_route.tcl flow/clct_top/slice_diodes.tcl flow/common/routing.tcl \
                     flow/common/route_repair.tcl flow/clct_top/clock_trim.tcl flow/clct_top/clock_arrival.tcl
	mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/5_1_grt.odb
	touch $@

top-cts: top-place $(SLICE_VIEW_FILES) $(TOP_STAMPS)/cts
	$(TOP_LAYOUT_ORFS) cts
	$(call TOP_CLOCK_ARRIVAL,$(TOP_RESULTS)/4_cts.odb,,$(TOP_WORK)/clock_arrival_cts.txt)

# Global route first: overflow and timing there decide whether the detailed
# router is started.
top-grt: top-cts $(TOP_STAMPS)/route
	$(TOP_LAYOUT_ORFS) grt

top-route: top-grt
	$(TOP_LAYOUT_ORFS) route

top-final: top-route
	$(TOP_LAYOUT_ORFS) finish

# Named as a file by the rules below, the routed top is built by its stage
# targets when it is missing.
$(TOP_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory top-final

# ----------------------------------------------------------------------------
# Hold repair on the routed top
# ----------------------------------------------------------------------------

# The top's port delays count from the register nearest the mean clock
# arrival, chosen again at each corner. The flow repairs hold with both
# corners loaded, where that register is chosen for both at once, and
# signoff_run11's top missed hold at fast by 0.0197 ns on a port path that
# its flow had met by 0.10 ns. One round (flow/clct_top/eco_hold.tcl)
# repairs hold on the routed top with the fast corner alone, against the
# top's own extraction at sign-off's fast capacitance. The round and the
# routed top before it are scored at both corners in every mode, one a
# session, and the better one, with no electrical miss first and then the
# larger worst slack, becomes the flow variant "eco", which the views, the
# own checks and the sign-off configuration read.
TOP_ROUND      = $(TOP_WORK)/results/$(PLATFORM)/clct_top/$(1)
TOP_ECO       := $(TOP_WORK)/results/$(PLATFORM)/clct_top/eco
TOP_ECO_CHOICE := $(TOP_WORK)/eco_choice.txt
TOP_ECO_HOLD_MARGIN := 0.10

$(call TOP_ROUND,hold1)/5_eco_in.odb: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $< $@
	echo 'create_clock -name clk -period $(ECO_STUB_PERIOD) [get_ports clk]' > $(@:.odb=.sdc)
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(TOP_RESULTS)/6_final.spef > $(@D)/eco_fast.spef
	grep -q '^\*C_UNIT 0.88 PF' $(@D)/eco_fast.spef

$(call TOP_ROUND,hold1)/6_final.odb: $(call TOP_ROUND,hold1)/5_eco_in.odb flow/clct_top/eco_hold.tcl
	$(TOP_LAYOUT_ORFS) FLOW_VARIANT=hold1 CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/clct_top/eco_hold.tcl \
	    RUN_LOG_NAME_STEM=5_eco HOLD_SLACK_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SPEF_FAST=$(@D)/eco_fast.spef run
	test -f $(@D)/6_1_fill.odb
	$(TOP_LAYOUT_ORFS) FLOW_VARIANT=hold1 do-6_report

# Worst setup and hold of each mode at each corner, one session each, and
# electrical misses, with the variant's own extraction at each corner's
# capacitance: $(1) the variant
define top_eco_score
$(call TOP_ROUND,$(1))/score.txt: $(call TOP_ROUND,$(1))/6_final.odb scripts/eco_score.tcl \
                                  constraints/clct_top/clct_top.sdc $(SLICE_VIEWS)/clct_slice_slow.lib
	sed '1,20s/^\*C_UNIT 1 PF$$$$/*C_UNIT 1.12 PF/' $$(@D)/6_final.spef > $$(@D)/score_slow.spef
	sed '1,20s/^\*C_UNIT 1 PF$$$$/*C_UNIT 0.88 PF/' $$(@D)/6_final.spef > $$(@D)/score_fast.spef
	grep -q '^\*C_UNIT 1.12 PF' $$(@D)/score_slow.spef
	grep -q '^\*C_UNIT 0.88 PF' $$(@D)/score_fast.spef
	for corner in slow fast; do \
	    libs="$(TOP_LAYOUT_LIBS_slow)"; \
	    if [ $$$$corner = fast ]; then libs="$(TOP_LAYOUT_LIBS_fast)"; fi; \
	    for mode in $(ECO_SCORE_MODES); do \
	        SIGNOFF_MODE=$$$$mode SCORE_CORNER=$$$$corner SCORE_LIBS="$$$$libs" SCORE_DB=$$(@D)/6_final.odb \
	            SCORE_SPEF=$$(@D)/score_$$$$corner.spef LEVEL_SDC=constraints/clct_top/clct_top.sdc \
	            openroad -no_init -threads 2 -exit scripts/eco_score.tcl > $$(@D)/score_$$$${mode}_$$$$corner.log 2>&1 & \
	    done; \
	done; wait
	grep -h '^score ' $$(@D)/score_*_*.log > $$@.tmp
	test $$$$(wc -l < $$@.tmp) -eq $$(words $(ECO_SCORE_MODES) $(ECO_SCORE_MODES))
	mv $$@.tmp $$@
	rm -f $$(@D)/score_slow.spef $$(@D)/score_fast.spef
	cat $$@
endef

$(eval $(call top_eco_score,base))
$(eval $(call top_eco_score,hold1))

$(TOP_ECO_CHOICE): $(call TOP_ROUND,base)/score.txt $(call TOP_ROUND,hold1)/score.txt scripts/eco_choice.py
	python3 scripts/eco_choice.py base=$(call TOP_ROUND,base)/score.txt hold1=$(call TOP_ROUND,hold1)/score.txt > $@.tmp
	mv $@.tmp $@
	cat $@

# The chosen variant, copied as the variant "eco", with the log and report
# folders that the flow's GDS step writes into
$(TOP_ECO)/6_final.odb: $(TOP_ECO_CHOICE)
	rm -rf $(@D) $(TOP_WORK)/logs/$(PLATFORM)/clct_top/eco $(TOP_WORK)/reports/$(PLATFORM)/clct_top/eco
	mkdir -p $(@D) $(TOP_WORK)/logs/$(PLATFORM)/clct_top/eco $(TOP_WORK)/reports/$(PLATFORM)/clct_top/eco
	round=$$(sed -n 's/^chosen //p' $<); [ -n "$$round" ] || exit 1; \
	for file in 6_1_fill.odb 6_1_fill.sdc 6_final.def 6_final.odb 6_final.spef 6_final.v; do \
	    cp $(TOP_WORK)/results/$(PLATFORM)/clct_top/$$round/$$file $(@D)/ || exit 1; \
	done

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.odb
	$(TOP_LAYOUT_ORFS) FLOW_VARIANT=eco do-gds

.PHONY: top-eco
top-eco: top-final
	$(MAKE) --no-print-directory $(TOP_ECO)/6_final.gds
	$(MAKE) --no-print-directory $(TOP_WORK)/routed.png

# Slice clock pins of the routed top against its registers, with sign-off's
# extraction of the top, since the slice's insertion is read at sign-off's
# corner capacitance too
.PHONY: check-top-clock
TOP_CLOCK_REPORT ?= $(TOP_WORK)/clock_arrival.txt
check-top-clock:
	$(call TOP_CLOCK_ARRIVAL,$(TOP_FINAL)/6_final.odb,$(BUILD)/signoff/$(TOP_SIGNOFF)/parasitics/%.spef,$(TOP_CLOCK_REPORT))

# Picture of the routed top
TOP_LEFS := $(FLOW_HOME)/platforms/$(PLATFORM)/lef
top-image: $(TOP_WORK)/routed.png

$(TOP_WORK)/routed.png: $(TOP_FINAL)/6_final.odb scripts/layout_image.py $(SLICE_VIEWS)/clct_slice.lef
	$(OPENROAD) <(printf 'read_db %s\nwrite_def %s\n' $< $(@:.png=.def))
	python3 scripts/layout_image.py $(@:.png=.def) $@ $(TOP_LEFS)/sg13g2_tech.lef \
	    $(TOP_LEFS)/sg13g2_stdcell.lef $(abspath $(SLICE_VIEWS))/clct_slice.lef

# Hand-off views of the routed top, as for the slice
TOP_VIEWS      ?= $(TOP_WORK)/views
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/,clct_top.lef clct_top.gds clct_top.v clct_top_supplies.v \
                      $(foreach corner,$(VIEW_CORNERS),clct_top_$(corner).lib clct_top_$(corner).spef) \
                      $(foreach mode,func mbist shift,clct_top_$(mode).sdc))
top-views: top-eco
	$(MAKE) --no-print-directory $(TOP_VIEW_FILES)

.PHONY: top-view-files
top-view-files: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/clct_top.lef: $(TOP_FINAL)/6_final.odb flow/common/views.tcl
	mkdir -p $(@D)
	VIEW_DESIGN=$< VIEW_LEF=$@ $(OPENROAD) flow/common/views.tcl

$(TOP_VIEWS)/clct_top_%.lib: $(TOP_FINAL)/6_final.odb $(TOP_VIEWS)/clct_top_%.spef flow/common/views.tcl \
                              constraints/clct_top/clct_top.sdc $(SLICE_VIEWS)/clct_slice_%.lib
	mkdir -p $(@D)
	VIEW_DESIGN=$< VIEW_CORNER=$* VIEW_LIB=$@ VIEW_LIBS="$(TOP_LAYOUT_LIBS_$*)" VIEW_SPEF=$(TOP_VIEWS)/clct_top_$*.spef \
	    VIEW_SDC=constraints/clct_top/clct_top.sdc $(OPENROAD) flow/common/views.tcl

$(TOP_VIEWS)/clct_top_%.spef: $(TOP_FINAL)/6_final.spef
	mkdir -p $(@D)
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF' $@

$(TOP_VIEWS)/clct_top.gds: $(TOP_FINAL)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/clct_top.v: $(TOP_FINAL)/6_final.odb scripts/flat_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) scripts/flat_netlist.tcl

$(TOP_VIEWS)/clct_top_supplies.v: $(TOP_FINAL)/6_final.odb flow/common/views.tcl
	mkdir -p $(@D)
	VIEW_DESIGN=$< VIEW_VERILOG_SUPPLIES=$@ $(OPENROAD) flow/common/views.tcl

$(TOP_VIEWS)/clct_top_%.sdc: $(TOP_FINAL)/6_final.odb flow/common/views.tcl constraints/clct_top/clct_top.sdc \
                              $(SLICE_VIEWS)/clct_slice_slow.lib
	mkdir -p $(@D)
	VIEW_DESIGN=$< SIGNOFF_MODE=$* VIEW_LIBS="$(TOP_LAYOUT_LIBS_slow)" VIEW_SDC=constraints/clct_top/clct_top.sdc \
	    VIEW_SDC_OUT=$@ $(OPENROAD) flow/common/views.tcl

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/clct_top_$(corner).lib $(TOP_VIEWS)/clct_top_$(corner).spef)

# ----------------------------------------------------------------------------
# Checks of the routed top
# ----------------------------------------------------------------------------

# TopMetal2 wide-line spacing (TM2.bR) of the final GDS
TM2_GDS  ?= $(TOP_FINAL)/6_final.gds
TM2_CELL ?= clct_top
check-tm2-spacing:
	python3 scripts/check_tm2_spacing.py $(TM2_GDS) $(TM2_CELL)

# Static IR drop of each rail, shared between the slice and the top sign-off runs
IR_SLICE_REPORT ?= $(BUILD)/signoff/clct_slice/report.json
IR_TOP_REPORT   ?= $(BUILD)/signoff/$(TOP_SIGNOFF)/report.json
IR_LEVEL_LIMIT  ?= 1.5
IR_TOTAL_LIMIT  ?= 3.0
check-ir-split:
	python3 scripts/ir_split.py $(IR_SLICE_REPORT) $(IR_TOP_REPORT) \
	    --level-limit $(IR_LEVEL_LIMIT) --total-limit $(IR_TOTAL_LIMIT)

# The kit's antenna deck without its diode exemption, on each level's GDS
PDK_ROOT     ?= /opt/pdk
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
.PHONY: check-antenna-strict
check-antenna-strict:
	status=0; \
	python3 scripts/antenna_strict.py $(SLICE_ECO)/6_final.gds clct_slice $(BUILD)/antenna/clct_slice \
	    --deck $(ANTENNA_DECK) || status=1; \
	python3 scripts/antenna_strict.py $(TOP_FINAL)/6_final.gds clct_top $(BUILD)/antenna/clct_top \
	    --deck $(ANTENNA_DECK) || status=1; \
	exit $$status

# Metal3 minimum area along the slice edges in the complete top GDS, which
# the top's DRC run reads without the slice's via cells
.PHONY: check-macro-edge-area
check-macro-edge-area:
	python3 scripts/macro_edge_area.py $(TOP_FINAL)/6_final.gds clct_top clct_slice

clean-top:
	rm -rf $(TOP_WORK)

# ============================================================================
# Checks
# ============================================================================

# Each mode's constraints, the macros and the supplies of a placed level
check-slice-placed:
	for mode in func mbist shift; do \
	    SIGNOFF_MODE=$$mode PLACED_DB=$(SLICE_RESULTS)/3_place.odb LEVEL_SDC=constraints/clct_slice/clct_slice.sdc \
	    SLOW_LIBS="$(SLICE_LIBS_slow)" $(OPENROAD) scripts/check_placed.tcl || exit 1; \
	done 2>&1 | tee $(SLICE_WORK)/check_placed.txt

check-top-placed:
	for mode in func mbist shift; do \
	    SIGNOFF_MODE=$$mode PLACED_DB=$(TOP_RESULTS)/3_place.odb LEVEL_SDC=constraints/clct_top/clct_top.sdc \
	    SLOW_LIBS="$(TOP_LIBS_slow)" $(OPENROAD) scripts/check_placed.tcl || exit 1; \
	done 2>&1 | tee $(TOP_WORK)/check_placed.txt

# Bank clock advance at both corners in every mode. A % in CLOCK_SPEF stands
# for the corner's name in sign-off's parasitics.
CLOCK_DB   ?= $(SLICE_RESULTS)/4_cts.odb
CLOCK_SPEF ?=
check-slice-clock:
	for corner in slow fast; do \
	    libs="$(SLICE_LIBS_slow)"; \
	    name=slow_1p08V_125C; \
	    if [ $$corner = fast ]; then libs="$(SLICE_LIBS_fast)"; name=fast_1p32V_m40C; fi; \
	    spef="$(CLOCK_SPEF)"; \
	    for mode in func mbist shift; do \
	        CORNER=$$corner SIGNOFF_MODE=$$mode CHECK_DB=$(CLOCK_DB) SPEF="$${spef//%/$$name}" FLOW_HOME=$(FLOW_HOME) \
	        CORNER_LIBS="$$libs" LEVEL_SDC=constraints/clct_slice/clct_slice.sdc \
	        $(OPENROAD) scripts/check_bank_clock.tcl || exit 1; \
	    done; \
	done 2>&1 | tee $(SLICE_WORK)/check_bank_clock.txt

# Floorplan, pin and scan targets of a level
check-slice-floorplan:
	LEVEL=clct_slice START_DB=$(SLICE_RESULTS)/2_floorplan.odb PLACED_DB=$(SLICE_RESULTS)/3_place.odb \
	    FLOW_CONFIG=flow/clct_slice/config.mk $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(SLICE_WORK)/check_floorplan.txt

check-top-floorplan:
	LEVEL=clct_top START_DB=$(TOP_RESULTS)/2_floorplan.odb PLACED_DB=$(TOP_RESULTS)/3_place.odb \
	    FLOW_CONFIG=flow/clct_top/config.mk $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TOP_WORK)/check_floorplan.txt

# The slice through global placement, as CI runs it
ci-place: slice-place
	$(MAKE) --no-print-directory check-slice-placed check-slice-floorplan

# ============================================================================
# Continuous integration
# ============================================================================

# Lock, RTL bench, mutants and, since RTL freeze, coverage of each level,
# the slice through placement with its own checks, and the constraints of
# each level held to the limits early
CI_OUT := $(BUILD)/ci
SIGNOFF_CI := signoff run -j $(NUM_CORES)

ci: ci-function ci-place ci-early

ci-function: check-harness
	$(SIGNOFF_CI) signoff/clct_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/clct_top
	$(SIGNOFF_CI) signoff/clct_slice.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/clct_slice

ci-early: ci-place
	$(MAKE) --no-print-directory top-synth TOP_SLICE_VIEWS=$(SLICE_PLACED_VIEWS)
	$(SIGNOFF_CI) signoff/clct_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out $(CI_OUT)/clct_slice.early
	$(SIGNOFF_CI) signoff/clct_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D slice_views=$(SLICE_PLACED_VIEWS) \
	    --out $(CI_OUT)/clct_top.early

# The slice's bench harness against the top's RTL that it mirrors
.PHONY: check-harness
check-harness:
	python3 scripts/check_harness.py rtl/top/clct_top.sv tb/clct_slice_harness.sv

FORCE:

# ============================================================================
# Own checks
# ============================================================================

# Read last, since their rules name the paths and libraries set above
include mk/simulation.mk
include mk/timing.mk
include mk/power.mk

# ============================================================================
# Sign-off
# ============================================================================

# Both levels rebuilt to GDS with their hand-off views, the sign-off command
# run on each, then the project's own checks. The slice's sign-off run goes
# on while the top is laid out. A failing step does not stop the others, and
# the target fails at the end if any step failed. The own timing checks read
# sign-off's extraction.
SIGNOFF_RUN     := signoff run -j $(NUM_CORES) --record
SIGNOFF_STATUS  := $(BUILD)/signoff_status
SLICE_PARASITICS = $(BUILD)/signoff/clct_slice/parasitics
OWN_CHECKS      := check-slice-floorplan check-macro-slack scan-shift-slice four-state check-top-floorplan check-top-clock \
                   scan-shift-top bist-netlist flat-timing check-tm2-spacing check-ir-split check-antenna-strict \
                   check-macro-edge-area

.PHONY: views signoff signoff-slice signoff-top own-checks handoff
views: slice-views top-views

signoff-slice: $(SLICE_VIEW_FILES)
	mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF_RUN) signoff/clct_slice.toml > $(SIGNOFF_STATUS)/clct_slice.log 2>&1; \
	    echo $$? > $(SIGNOFF_STATUS)/clct_slice
	tail -n 3 $(SIGNOFF_STATUS)/clct_slice.log

signoff-top: top-views
	mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF_RUN) signoff/clct_top.toml > $(SIGNOFF_STATUS)/clct_top.log 2>&1; \
	    echo $$? > $(SIGNOFF_STATUS)/clct_top
	tail -n 3 $(SIGNOFF_STATUS)/clct_top.log

# The top is built while the slice is signed off, and is signed off once the
# slice's run has ended, since its lvs and levels checks read the slice's
# report.
signoff: slice-views
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory signoff-slice & slice=$$!; \
	$(MAKE) --no-print-directory top-views; built=$$?; \
	wait $$slice; \
	[ $$built -eq 0 ]
	$(MAKE) --no-print-directory signoff-top
	status=0; \
	for level in clct_slice clct_top; do \
	    [ "$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null)" = 0 ] || { echo "FAIL signoff $$level"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The project's own checks on the built levels and sign-off's extraction, as
# the last step of make signoff
own-checks:
	status=0; \
	$(MAKE) --no-print-directory check-slice-clock CLOCK_DB=$(SLICE_ECO)/6_final.odb \
	    CLOCK_SPEF=$(SLICE_PARASITICS)/%.spef || { echo "FAIL check-slice-clock"; status=1; }; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

# ============================================================================
# Hand-off
# ============================================================================

# Views of both levels, the flat timing reports and the simulation results,
# copied into one folder with a manifest. The parasitics handed off are
# sign-off's extraction of each corner, which flat timing reads, in place of
# the flow's. RUN names the run that made them.
RUN     ?= local
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES = \
	$(foreach file,$(filter-out %.spef,$(SLICE_VIEW_FILES)),clct_slice/$(notdir $(file))=$(file)) \
	$(foreach file,$(filter-out %.spef,$(TOP_VIEW_FILES)),clct_top/$(notdir $(file))=$(file)) \
	$(foreach corner,slow typ fast, \
	    clct_slice/clct_slice_$(corner).spef=$(BUILD)/signoff/clct_slice/parasitics/$(FLAT_CORNER_$(corner)).spef \
	    clct_top/clct_top_$(corner).spef=$(BUILD)/signoff/$(TOP_SIGNOFF)/parasitics/$(FLAT_CORNER_$(corner)).spef) \
	clct_slice/signoff_report.json=$(BUILD)/signoff/clct_slice/report.json \
	clct_top/signoff_report.json=$(BUILD)/signoff/$(TOP_SIGNOFF)/report.json \
	$(foreach file,summary.txt clock_arrival.txt port_groups.txt \
	    $(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,$(mode)_$(corner).rpt)), \
	    flat_timing/$(file)=$(FLAT_DIR)/$(file)) \
	simulation/bist_netlist.log=$(SIM_CHECKS)/bist/bist.log \
	simulation/scan_shift_slice.log=$(SIM_CHECKS)/scan_slice/scan.log \
	simulation/scan_shift_top.log=$(SIM_CHECKS)/scan_top/scan.log \
	simulation/four_state.log=$(SIM_CHECKS)/four_state/four_state.log

.PHONY: handoff
handoff:
	python3 scripts/handoff.py $(HANDOFF) --run $(RUN) $(HANDOFF_FILES)
