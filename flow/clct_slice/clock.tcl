# ----------------------------------------------------------------------------
# clock.tcl  Bank clock taps and timing repair after the tree
# ----------------------------------------------------------------------------

# The register tree is built from clk. Each bank's A_CLK and A_BIST_CLK net
# is driven from the clock port by its own short trunk, so the banks see the
# edge before their pin registers do. The advance pays most of the bank
# inputs' hold and adds to the read-data slack; scripts/check_bank_clock.tcl
# holds it to 0.85 ns at the slow corner and 0.35 ns at the fast one.
set root_cell     sg13g2_buf_16
set inverter_cell sg13g2_inv_16
set driver_cell   sg13g2_buf_8
set halo        7.56
set row_height  3.78

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc add_stage {name master x y input output} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    foreach pin {X Y} {
        if {[$inst findITerm $pin] ne "NULL"} {
            [$inst findITerm $pin] connect $output
        }
    }
    return $inst
}

# ============================================================================
# Bank taps
# ============================================================================

# Clock pins of each bank, from the nets that clock_taps.tcl made
set port_net  [[$block findBTerm clk] getNet]
set port_x    [expr {double([[[$block findBTerm clk] getBBox] xMin]) / $units}]
set core_lly  [expr {double([$core yMin]) / $units}]
set core_urx  [expr {double([$core xMax]) / $units}]
foreach bank {0 1 2 3} {
    set net [$block findNet "bank_clock_$bank"]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        error "clock.tcl: bank_clock_$bank does not hold the bank's two clock pins"
    }
    set pin   [lindex [$net getITerms] 0]
    set macro [[$pin getInst] getBBox]
    set pin_x($bank) [expr {double([[$pin getBBox] xMin]) / $units}]
    set bank_urx     [expr {double([$macro xMax]) / $units}]

    # In front of the pin edge, beyond the halo
    if {[[$pin getInst] getOrient] eq "MX"} {
        set pin_y($bank) [expr {double([$macro yMax]) / $units + $halo + $row_height}]
    } else {
        set pin_y($bank) [expr {double([$macro yMin]) / $units - $halo - 2 * $row_height}]
    }
}

# Two roots next to the clock port, one for each bank pair, and one driver
# in front of each bank's clock pins. The northern pair's trunk runs up the
# east side strip, which the register tree leaves free, through a repeater
# half way. Its root and repeater are inverters, about 0.13 ns faster than
# buffers over that distance at the slow corner, which the advance needs.
set south  [odb::dbNet_create $block bank_clock_south]
set trunk  [odb::dbNet_create $block bank_clock_trunk]
set north  [odb::dbNet_create $block bank_clock_north]
foreach net [list $south $trunk $north] {
    $net setSigType CLOCK
}
set root_y [expr {$core_lly + $row_height}]
add_stage bank_clock_root_south $root_cell $port_x $root_y $port_net $south
add_stage bank_clock_root_north $inverter_cell $port_x $root_y $port_net $trunk
set east_x [expr {($core_urx + $bank_urx) / 2}]
add_stage bank_clock_repeater $inverter_cell $east_x [expr {($root_y + $pin_y(2)) / 2}] $trunk $north
foreach bank {0 1} {
    add_stage bank_clock_driver_$bank $driver_cell $pin_x($bank) $pin_y($bank) $south \
        [$block findNet "bank_clock_$bank"]
}
foreach bank {2 3} {
    add_stage bank_clock_driver_$bank $driver_cell $pin_x($bank) $pin_y($bank) $north \
        [$block findNet "bank_clock_$bank"]
}
detailed_placement
global_connect

# ============================================================================
# Constraints on the built tree
# ============================================================================

# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

foreach bank {0 1 2 3} {
    set pin [get_pins -of_objects [get_nets "bank_clock_$bank"] -filter "direction == input"]
    puts [format "Bank %d clock pins: arrival %.3f ns" $bank [get_property [lindex $pin 0] arrival_max_rise]]
}

# ============================================================================
# Spread leaves
# ============================================================================

# The tree builder clusters the sinks of large nets only, so the smaller
# gated nets end in tree buffers that drive up to 8 registers spread over
# 120 x 280 um, whose routed slews reached 298 ps at the typical corner
# against 150 ps (runs/signoff_run7.rst). The registers of such a net, one
# not driven by a cluster's leaf buffer, are cut in halves along the longer
# side until each part spans at most the cluster diameter, and each part
# gets a leaf buffer of its own at its centre. The tree builder's dummy
# loads stay where they are.
set leaf_cell sg13g2_buf_4
set leaf_span 50.0

proc leaf_parts {loads span} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || $width + $height <= $span} {
        return [list $loads]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_parts [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [leaf_parts [lrange $sorted $half end] $span]]
}

set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
                set leaf 0
                break
            }
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match clkload* [[$iterm getInst] getName]]} {
            continue
        }
        if {![$master isSequential] || [$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} {
            set leaf 0
            break
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    if {!$leaf || [llength $loads] < 2} {
        continue
    }
    set parts [leaf_parts $loads $leaf_span]
    if {[llength $parts] == 1} {
        continue
    }
    set number 0
    foreach part $parts {
        set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
        set name "[$net getName]_leaf_$number"
        set branch [odb::dbNet_create $block $name]
        $branch setSigType CLOCK
        foreach load $part {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $branch
        }
        add_stage "${name}_buffer" $leaf_cell $x $y $net $branch
        incr number
    }
    incr split
}
puts "Spread leaves: $split leaf nets split"
detailed_placement
global_connect

# ============================================================================
# Region and gate balance
# ============================================================================

# In the first slice with 140 um channels, channel B's registers were
# clocked 0.19 ns before channel A's, which took the bank clock advance of
# banks 2 and 3 to 0.30 ns at the fast corner. The regions' taps and the
# clock gates, which hang on the trunk beside them, are balanced by stages
# of the root cell.
source $::env(COMMON_FLOW)/clock_balance.tcl
set groups [clock_groups]
balance_groups $groups 0.10 $root_cell
detailed_placement
global_connect
estimate_parasitics -placement
report_group_means $groups

# ============================================================================
# Timing repair
# ============================================================================

source $::env(COMMON_FLOW)/corner_rc.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
