# ----------------------------------------------------------------------------
# views.tcl  Abstract, one-corner Liberty or mode SDC of a block
# ----------------------------------------------------------------------------

# A Liberty view is written with its own corner loaded alone. With several
# corners in one session every view gets the slow clock-to-output, which
# would hide hold misses at the top.
if {[info exists ::env(VIEW_LIBS)]} {
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(VIEW_DESIGN)
set design [[ord::get_db_block] getName]

# Constraints of one mode, written out flat for integration
if {[info exists ::env(VIEW_SDC_OUT)]} {
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
    exit
}

# Netlist with supply pins for LVS
if {[info exists ::env(VIEW_VERILOG_SUPPLIES)]} {
    write_verilog -include_pwr_gnd $::env(VIEW_VERILOG_SUPPLIES)
    exit
}

# Abstract
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    exit
}

# Timing model
# Mode "flow" keeps the test pins free, so the view has the arcs of every
# mode, and the SDC leaves the ports undriven for it. A routed block is
# timed through its built tree with its extracted parasitics, so that the
# arcs carry the tree's insertion delay.
set ::abstract_views    1
set ::env(SIGNOFF_MODE) flow
if {[info exists ::env(VIEW_SPEF)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)

# The top applies its own derates and uncertainty to the view's arcs.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_clock_uncertainty 0.0 [all_clocks]

if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_LIB)
