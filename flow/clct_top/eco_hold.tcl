# ----------------------------------------------------------------------------
# eco_hold.tcl  Hold repair of the routed top, with the fast corner alone
# ----------------------------------------------------------------------------

# The top's port delays count from the register whose clock arrival is
# nearest the mean (at_mean_arrival in the top's constraints), and that
# register is chosen again at every corner. With both corners loaded in one
# session it is chosen for both at once. On signoff_run11's top, a routed
# repair round with both corners loaded (flow/common/eco.tcl, trial topeco1)
# met hold 0.100 ns in its own view, yet read -0.0205 ns at fast with one
# corner a session, as sign-off times it. This round therefore loads the
# fast corner alone (the Makefile runs it with CORNERS=fast), reads the top's
# own constraints after the extraction, and repairs hold alone. It follows
# flow/common/eco.tcl otherwise: only the nets whose pins changed or moved
# lose their wires and are routed again.
#
# Setup is not seen here. The Makefile scores the round at both corners in
# every mode, one a session, against the routed top before it, and hands on
# the better one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
if {$::env(CORNERS) ne "fast"} {
    error "eco_hold.tcl: runs with the fast corner alone, not with '$::env(CORNERS)'"
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Wire capacitance as sign-off extracts the fast corner: the kit's nominal
# figures times 0.88, as flow/common/corner_rc.tcl sets them for a session
# with both corners. The routed nets take the extraction at that
# capacitance; a net that repair makes or changes is estimated from
# placement.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
        set_layer_rc -corner fast -layer $layer -resistance $r -capacitance [expr {$c * 0.88}]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
        set_wire_rc -corner fast -$kind -resistance $r -capacitance [expr {$c * 0.88}]
    }
}
close $rc_file
read_spef -corner fast $::env(ECO_SPEF_FAST)
est::set_parasitics_src placement

# The level's constraints, read once the extraction is in, so that the port
# delays count from this corner's reference register
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

puts "Before hold repair, fast corner alone"
report_worst_slack -min -digits 4
report_tns -min -digits 4
report_checks -path_delay min -fields {slew cap input_pins} -digits 4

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
repair_timing_helper -hold
detailed_placement
check_placement -verbose

puts "After hold repair, fast corner alone, placement wires on the changed nets"
report_worst_slack -min -digits 4
report_tns -min -digits 4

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
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "eco_hold.tcl: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
