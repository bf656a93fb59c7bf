# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on a routed level
# ----------------------------------------------------------------------------

# The routed level is timed with its own extraction at sign-off's corner
# capacitance (the nominal SPEF with its unit times 1.12 and 0.88, made by
# the Makefile). Repair changes only sizes and buffers. The nets whose pins
# changed or moved lose their wires and are routed again, and the rest of
# the layout stays as it was.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] corner_rc.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
# A net that repair makes or changes loses its extracted parasitics and is
# estimated from placement, where without a source it had no wire at all
# (on signoff_run9's routed slice, a buffer inserted on a bank's write data
# net left it 0.0000 pF of wire, and 0.0986 pF with the source set). The
# other nets keep the extraction. Estimating every net ahead of read_spef
# instead stopped repair_design with EST-0104 (inconsistent parasitics state).
est::set_parasitics_src placement

# The level's constraints, read once the extraction is in: the port delays
# count from the register whose clock arrival is nearest the mean, which
# moves with every round. 5_eco_in.sdc holds the clock alone. The SDC that
# the last stage wrote kept its stage's reference register, and with it the
# second round of signoff_run10 read +0.079 ns of hold where the slice's own
# constraints in shift at the fast corner read +0.002 ns (rst_n through the
# reset bypass to the enable of u_bist_gate).
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
# A net that shares its name with an instance is read back from a SPEF as
# the instance's pin, as the region balance of the slice's tree names its
# nets after their buffers.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        puts "ECO: net [$net getName] renamed [$net getName]_net"
        $net rename "[$net getName]_net"
    }
}

puts "Before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Pins and places of every signal net
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set entries {}
        foreach iterm [$net getITerms] {
            lappend entries "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

# ============================================================================
# Repair
# ============================================================================

remove_fillers
set before [net_pins]
global_route -start_incremental

# Nets that repair makes or changes are timed with wires estimated from
# placement, which miss the route round a bank. In the first gated slice,
# whose new nets had no wire at all in repair, the buffers it chose met up
# to 0.2 pF of route with 1 ns slew, and each round lost more setup
# (runs/gating1.rst). The two smallest buffers and the delay cells, which
# repair otherwise takes as buffers, are left out while slews and setup are
# repaired.
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $weak_buffers
repair_design_helper
repair_timing_helper -setup
unset_dont_use $weak_buffers
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Wires of the changed nets
set block   [ord::get_db_block]
set changed 0
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
puts "ECO: $changed routed nets changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ============================================================================
# Routing and fill
# ============================================================================

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                    -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antennas of the rerouted nets, as the flow repairs them after routing
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "eco.tcl: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
