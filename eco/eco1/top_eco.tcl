# ----------------------------------------------------------------------------
# top_eco.tcl  TRIGGER_COUNT ECO on release 1.0's routed top
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(COMMON_FLOW)/corner_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
puts "ECO: release 1.0 in the flow mode on its own extraction"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# eco_registers, eco_cells and eco_boundary from cones.py
source $::env(ECO_CONES)

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc db_name {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "top_eco.tcl: no instance $name in the routed top"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "top_eco.tcl: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $name]]
    }
    return $net
}

proc new_inst {master name} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [db_name $name]]
    if {$inst eq "NULL"} {
        error "top_eco.tcl: cannot create $name ($master)"
    }
    lappend ::eco_new $inst
    return $inst
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cells that the ECO adds
set ::eco_new {}

proc sinks {net} {
    return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Nets of the buffer tree that holds a net, from its root down
proc buffer_tree {net} {
    while 1 {
        set inst [driver $net]
        if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    set tree [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [[lindex $tree $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend tree [[$inst findITerm X] getNet]
            }
        }
    }
    return $tree
}

# ============================================================================
# Netlist edit
# ============================================================================

source $::env(FASTROUTE_TCL)
remove_fillers
set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] 1
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
        }]]
    }
}
global_route -start_incremental

# Boundary nets of the copied cones
# A frozen register's output reaches the new cells through a tap buffer of
# its own, hung on the net of its buffer tree with the fewest sinks, so that
# every frozen net gains at most one load and stays within the fanout limit.
set boundary [dict create]
set taps     [dict create]
foreach entry $eco_boundary {
    lassign $entry net kind source
    switch $kind {
        register {
            set register [find_inst $source]
            set best {}
            foreach candidate [buffer_tree [pin_net $register Q]] {
                if {$best eq {} || [sinks $candidate] < [sinks $best]} {
                    set best $candidate
                }
            }
            set tap [new_inst sg13g2_buf_2 "eco1_tap_[dict size $taps]"]
            set target [new_net "eco1_tap_[dict size $taps]_out"]
            [$tap findITerm X] connect $target
            # On a full net the tap takes over one frozen load as well
            if {[sinks $best] >= 8} {
                foreach iterm [$best getITerms] {
                    if {![$iterm isOutputSignal]} {
                        $iterm disconnect
                        $iterm connect $target
                        puts "ECO: [[$iterm getInst] getName] moves to the tap of $source"
                        break
                    }
                }
            }
            [$tap findITerm A] connect $best
            dict set taps $tap $register
        }
        new     { set target [new_net [string trimleft $net \\]] }
        default { error "top_eco.tcl: boundary net $net is a $kind" }
    }
    dict set boundary $net $target
}

proc cone_net {net} {
    if {[dict exists $::boundary $net]} {
        set target [dict get $::boundary $net]
    } else {
        set target [new_net "eco1_[string trim $net \\_]"]
    }
    return $target
}

# New registers, as scan flops like every other flop of the top
set registers {}
foreach entry $eco_registers {
    lassign $entry name master
    set inst [new_inst sg13g2_sdfrbpq_1 $name]
    foreach {pin net} [lrange $entry 2 end] {
        if {$pin in {D Q}} {
            [$inst findITerm $pin] connect [cone_net $net]
        }
    }
    lappend registers $inst
}

# Cone cells
foreach entry $eco_cells {
    lassign $entry name master
    set inst [new_inst $master "eco1_[string trim $name \\_]"]
    foreach {pin net} [lrange $entry 2 end] {
        [$inst findITerm $pin] connect [cone_net $net]
    }
}

# Read leg
# The new word joins the existing read-data and read-error registers at
# their D inputs. At word 0x00F the frozen cones give 0 for every data bit
# and 1 for the error, so an OR of the count and an AND with the inverted
# select give the patched registers' next state without removing any cell.
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend address [dict get $boundary "\\u_regfile.access_address\[$bit\]"]
}
set perform [dict get $boundary "\\u_regfile.perform"]
set write   [dict get $boundary "\\u_regfile.access_write"]

proc gate {master name inputs output} {
    set inst [new_inst $master $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set net [new_net "${name}_out"]
    [$inst findITerm $output] connect $net
    return $net
}

set low_bits  [gate sg13g2_and4_1 eco1_read_low  [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 3]] X]
set mid_bits  [gate sg13g2_nor3_1 eco1_read_mid  [list A [lindex $address 4] B [lindex $address 5] C [lindex $address 6]] Y]
set joins     {}
set high_bits [gate sg13g2_nor3_1 eco1_read_high [list A [lindex $address 7] B [lindex $address 8] C [lindex $address 9]] Y]
set hit       [gate sg13g2_and4_1 eco1_read_hit  [list A $low_bits B $mid_bits C $high_bits D $perform] X]
set select    [gate sg13g2_nor2b_1 eco1_read_select [list A $write B_N $hit] Y]

for {set bit 0} {$bit < 16} {incr bit} {
    set flop [find_inst "u_regfile.read_data\[$bit\]\$_SDFFCE_PP0P_"]
    set old  [pin_net $flop D]
    [$flop findITerm D] disconnect
    set count [dict get $boundary "\\u_regfile.trigger_count\[$bit\]"]
    set new  [gate sg13g2_a21o_1 eco1_read_data_$bit [list A1 $select A2 $count B1 $old] X]
    [$flop findITerm D] connect $new
    lappend joins [driver $new] $flop
}
set flop [find_inst "u_regfile.read_error\$_DFFE_PP_"]
set old  [pin_net $flop D]
[$flop findITerm D] disconnect
set new  [gate sg13g2_nor2b_1 eco1_read_error [list A $hit B_N $old] Y]
[$flop findITerm D] connect $new
lappend joins [driver $new] $flop

set event_flop [find_inst "trigger_event\$_DFF_PN0_"]
set east_flop  [find_inst "u_sorter.prim_valid\$_DFF_PN0_"]

# ============================================================================
# Placement
# ============================================================================

# The event flop and its gate go beside the primitive output registers, the
# counter and read leg beside the register file's read data.
set east_cells [list $event_flop [driver [pin_net $event_flop D]]]
dict for {tap register} $taps {
    if {[string match u_sorter.* [$register getName]]} {
        lappend east_cells $tap
    }
}
set west_x 0
set west_y 0
for {set bit 0} {$bit < 16} {incr bit} {
    lassign [location [find_inst "u_regfile.read_data\[$bit\]\$_SDFFCE_PP0P_"]] x y
    incr west_x $x
    incr west_y $y
}
set west_x [expr {$west_x / 16}]
set west_y [expr {$west_y / 16}]
lassign [location $east_flop] east_x east_y
foreach inst $::eco_new {
    if {$inst in $east_cells} {
        $inst setLocation $east_x $east_y
    } else {
        $inst setLocation $west_x $west_y
    }
    $inst setPlacementStatus PLACED
}

# The read-data registers' paths from the address have 0.24 ns of slack at
# the slow corner, so each tap sits at its register and each join cell at
# its flop, which keeps the frozen nets' added wire to a few microns.
dict for {tap register} $taps {
    $tap setLocation {*}[location $register]
}
foreach {join flop} $joins {
    $join setLocation {*}[location $flop]
}

# Only new cells move
proc legalize {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst ni $::eco_new && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement -max_displacement {400 100}
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize

# ============================================================================
# Clock, reset and scan enable
# ============================================================================

# A new flop joins a leaf net within 150 um that has fewer than 8 sinks, the
# kit's fanout limit. The others get new leaf buffers of at most 8 flops,
# each driven from the nearest net of the same tree with fewer than 8 sinks.
# For the clock the leaves are the register tree's leaf nets, for the core
# reset and the scan enable, every net of the buffer tree that reaches the
# frozen flops' pins.
proc attach {flops pin leaves branches master prefix} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set left {}
    foreach flop $flops {
        set best {}
        foreach net $leaves {
            set gap [distance [location [driver $net]] [location $flop]]
            if {[sinks $net] < 8 && $gap <= 150 * $units && ($best eq {} || $gap < $best_gap)} {
                set best $net
                set best_gap $gap
            }
        }
        if {$best eq {}} {
            lappend left $flop
            continue
        }
        [$flop findITerm $pin] connect $best
        puts "ECO: [$flop getName]/$pin on [$best getName], now [sinks $best] sinks"
    }

    # Groups of neighbours: runs west to east with gaps under 300 um, each
    # cut into the fewest groups of 8 or less, of near-equal size
    set left [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $left]
    set runs {}
    set run {}
    foreach flop $left {
        if {$run ne {} && [lindex [location $flop] 0] - [lindex [location [lindex $run end]] 0] > 300 * $units} {
            lappend runs $run
            set run {}
        }
        lappend run $flop
    }
    if {$run ne {}} {
        lappend runs $run
    }
    set groups {}
    foreach run $runs {
        set parts [expr {([llength $run] + 7) / 8}]
        for {set part 0} {$part < $parts} {incr part} {
            set first [expr {$part * [llength $run] / $parts}]
            set last  [expr {($part + 1) * [llength $run] / $parts - 1}]
            lappend groups [lrange $run $first $last]
        }
    }

    set count 0
    foreach group $groups {
        set x 0
        set y 0
        foreach flop $group {
            lassign [location $flop] flop_x flop_y
            incr x $flop_x
            incr y $flop_y
        }
        set centre [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        set best {}
        foreach net $branches {
            set source [driver $net]
            if {$source eq "NULL"} {
                continue
            }
            set gap [distance [location $source] $centre]
            if {[sinks $net] < 8 && ($best eq {} || $gap < $best_gap)} {
                set best $net
                set best_gap $gap
            }
        }
        if {$best eq {}} {
            error "top_eco.tcl: no net of the $pin tree has room for a new buffer"
        }
        set buffer [new_inst $master "${prefix}_$count"]
        set net [new_net "${prefix}_net_$count"]
        [$buffer findITerm A] connect $best
        [$buffer findITerm X] connect $net
        $net setSigType [[lindex $leaves 0] getSigType]
        $buffer setLocation {*}$centre
        $buffer setPlacementStatus PLACED
        foreach flop $group {
            [$flop findITerm $pin] connect $net
        }
        puts "ECO: new buffer [$buffer getName] on [$best getName] for [llength $group] flops' $pin"
        incr count
    }
}

# Register tree of clk. A new leaf buffer hangs from a net that already
# drives leaf buffers, so that its flops wait as many stages as the others.
set leaves   {}
set branches {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
        lappend leaves [[$inst findITerm X] getNet]
        lappend branches [[$inst findITerm A] getNet]
    }
}
set branches [lsort -unique $branches]
attach $registers CLK $leaves $branches sg13g2_buf_16 eco1_clkbuf_leaf

# Core reset and scan enable, from the trees that the frozen flops use
foreach pin {RESET_B SCE} prefix {eco1_reset_buffer eco1_scan_enable_buffer} {
    set tree [buffer_tree [pin_net $east_flop $pin]]
    set leaves [lmap net $tree {
        set flop_loads 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq $pin} {
                incr flop_loads
            }
        }
        if {!$flop_loads} {
            continue
        }
        set net
    }]
    puts "ECO: $pin tree of [llength $tree] nets, [llength $leaves] at flops"
    attach $registers $pin $leaves $tree sg13g2_buf_2 $prefix
}
legalize

# ============================================================================
# Scan
# ============================================================================

# The chain is traced from its scan input through flops and the buffers
# that repair put on its links. The new flops go into the top's clk chain
# (16 to 18) whose link is nearest to the counter, each at the link with
# the shortest detour, and the chain stays within 1,100 flops.
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_buffer_* [$inst getName]]} {
            lappend found $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            lappend found {*}[chain_loads [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

proc chain_links {number} {
    set net [[[ord::get_db_block] findInst "scan_in_buffer_$number"] findITerm X]
    set net [$net getNet]
    set previous [[ord::get_db_block] findInst "scan_in_buffer_$number"]
    set links {}
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            error "top_eco.tcl: chain $number forks or ends at [$net getName]"
        }
        set load [lindex $loads 0]
        lappend links [list $previous $load]
        set inst [$load getInst]
        if {[string match scan_out_buffer_* [$inst getName]]} {
            return $links
        }
        set previous $inst
        set net [[$inst findITerm Q] getNet]
    }
}

set west_centre [list $west_x $west_y]
set best_chain -1
foreach number {16 17 18} {
    set links [chain_links $number]
    foreach link $links {
        lassign $link from load
        set gap [expr {[distance [location $from] $west_centre] + [distance [location [$load getInst]] $west_centre]}]
        if {$best_chain < 0 || $gap < $best_gap} {
            set best_chain $number
            set best_gap $gap
        }
    }
    dict set chain_length $number [expr {[llength $links] - 1}]
}
set length [expr {[dict get $chain_length $best_chain] + [llength $registers]}]
if {$length > 1100} {
    error "top_eco.tcl: chain $best_chain would hold $length flops"
}

# Each new flop in turn, at the link with the shortest detour
foreach flop [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $registers] {
    set best {}
    foreach link [chain_links $best_chain] {
        lassign $link from load
        set detour [expr {[distance [location $from] [location $flop]] + \
                          [distance [location $flop] [location [$load getInst]]] - \
                          [distance [location $from] [location [$load getInst]]]}]
        if {$best eq {} || $detour < $best_detour} {
            set best $link
            set best_detour $detour
        }
    }
    lassign $best from load
    set link_net [$load getNet]
    $load disconnect
    # A frozen link net reaches the new flop through a delay cell, which
    # keeps hold on the new link without touching a frozen net.
    if {[dict exists $pins_before [$link_net getName]]} {
        set entry [new_inst sg13g2_dlygate4sd3_1 "eco1_scan_entry_[$flop getId]"]
        [$entry findITerm A] connect $link_net
        set link_net [new_net "eco1_scan_entry_[$flop getId]_out"]
        [$entry findITerm X] connect $link_net
        $entry setLocation {*}[location $flop]
        $entry setPlacementStatus PLACED
    }
    [$flop findITerm SCD] connect $link_net
    set flop_out [pin_net $flop Q]
    $load connect $flop_out
}
puts "ECO: scan chain $best_chain holds $length flops"

# ============================================================================
# Repair of the touched nets
# ============================================================================

# Pins and places of a net, to find the nets that lose their wires
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }]]
}

proc reroute_changed {stage} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {[dict exists $::pins_before $name] && [dict get $::pins_before $name] eq [net_pins $net]} {
            continue
        }
        lappend changed $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: $stage, [llength $changed] nets to route again"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$stage.rpt
    return $changed
}

reroute_changed edit
estimate_parasitics -global_routing

# Every frozen net is held, so repair buffers only the ECO's own nets (the
# event net across the band among them) and mends hold on the new paths.
# A frozen cell stays free only where it sits on a new net, and since it
# drives no net that repair may change, none is resized.
set held {}
set free [dict create]
foreach net [$block getNets] {
    if {[dict exists $pins_before [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    } else {
        foreach iterm [$net getITerms] {
            dict set free [[$iterm getInst] getName] 1
        }
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}

# Setup repair may resize the cells it passes, so every frozen cell is held
# while it runs. The copied counter is a ripple chain of weak cells, which
# missed setup by 1.05 ns at the slow corner without repair and by 0.34 ns
# after repair with a margin of 0.3 ns, since the global-route estimate
# reads its wires lighter than sign-off's extraction. Buffer removal is left
# out, since it crashed the resizer here (signal 11 in stitchTrees).
set setup_margin 1.0
global_route -start_incremental
repair_design_helper
set loads [lmap inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![dict exists $original [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 1
    set inst
}]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
foreach inst $loads {
    $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach object $held {
    $object setDoNotTouch 0
}

# Cells that repair added move with the new cells
set ::eco_new [lmap inst [$block getInsts] {
    if {[dict exists $original [$inst getName]]} {
        continue
    }
    set inst
}]
puts "ECO: [llength $::eco_new] cells added"
legalize
set rerouted [reroute_changed repair]

# ============================================================================
# Routing and fill
# ============================================================================

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                    -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antennas of the rerouted nets
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "top_eco.tcl: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
puts "ECO: after the edit in the flow mode, global-route estimate"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Names of the added cells, for the layout picture
set file [open $::env(RESULTS_DIR)/eco1_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $original [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts $file [string map {\\ {}} [$inst getName]]
    }
}
close $file

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
