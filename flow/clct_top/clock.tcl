# ----------------------------------------------------------------------------
# clock.tcl  Slice clock trunk, register tree delay and timing repair
# ----------------------------------------------------------------------------

# Clock plan
# One root buffer at the clk port feeds two branches. The slice trunk runs
# along the north edge of the band to the four slice clock pins, balanced
# by symmetry: a centre buffer between slices 1 and 2, a branch buffer
# between each pair and a driver under each pin. The register tree, built
# by the tree builder, hangs behind a delay line. The line is sized so that
# the top's registers see the edge one slice insertion delay after the
# slice clock pins, which puts slice and top registers at one mean arrival.
# The insertion delay is the routed slice's own mean register arrival.
set trunk_cell  sg13g2_buf_16
set line_driver sg13g2_buf_8

# Delay line stages, longest first, with their delay at the slow corner
# under a light load, in ns
set stage_delays {
    sg13g2_dlygate4sd3_1  0.60
    sg13g2_dlygate4sd2_1  0.31
    sg13g2_dlygate4sd1_1  0.23
    sg13g2_buf_1          0.12
}
set delay_cells [dict keys $stage_delays]
set tolerance   0.04

# The top's tree shrinks more than the slice's from the slow to the fast
# corner, so one line can't match both. It is sized to leave equal and
# opposite errors at the two corners. A stage's delay at the fast corner is
# about 0.45 of its delay at the slow one.
set fast_share  0.45
set halo        3.78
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
    [$inst findITerm X] connect $output
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Slice insertion delay for each corner, in ns
set insertion {}
set file [open $::env(SLICE_INSERTION)]
foreach {corner value} [read $file] {
    dict set insertion $corner $value
}
close $file
if {![dict exists $insertion slow] || ![dict exists $insertion fast]} {
    error "clock.tcl: $::env(SLICE_INSERTION) gives no slow and fast insertion delay"
}

# ============================================================================
# Root
# ============================================================================

# The tree builder's roots move from the port net to the register tree net.
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x   [expr {double([$port_box xMin]) / $units}]
set core_lly [expr {double([$core yMin]) / $units}]
set register_net [clock_net register_clock]
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $register_net
    }
}
set root_net [clock_net clock_root]
add_stage clock_root_buffer $trunk_cell $port_x [expr {$core_lly + $row_height}] $port_net $root_net

# ============================================================================
# Slice trunk
# ============================================================================

# Each driver stands in the first free row under its slice's clock pin.
set slice_pins {}
foreach index {0 1 2 3} {
    set net [$block findNet "slice_clock_$index"]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        error "clock.tcl: slice_clock_$index does not hold slice $index's clock pin alone"
    }
    set iterm [lindex [$net getITerms] 0]
    set pin_x [expr {double([[$iterm getBBox] xMin]) / $units}]
    set row_y [expr {double([[[$iterm getInst] getBBox] yMin]) / $units - $halo - 2 * $row_height}]
    lappend slice_pins [list $pin_x $net]
}
set slice_pins [lsort -real -index 0 $slice_pins]
lassign [lmap entry $slice_pins {lindex $entry 0}] x0 x1 x2 x3
set west_x   [expr {($x0 + $x1) / 2}]
set east_x   [expr {($x2 + $x3) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]

set trunk_net [clock_net slice_clock_trunk]
set west_net  [clock_net slice_clock_west]
set east_net  [clock_net slice_clock_east]
add_stage slice_clock_centre $trunk_cell $centre_x $row_y $root_net $trunk_net
add_stage slice_clock_branch_west $trunk_cell $west_x $row_y $trunk_net $west_net
add_stage slice_clock_branch_east $trunk_cell $east_x $row_y $trunk_net $east_net
foreach entry $slice_pins branch [list $west_net $west_net $east_net $east_net] {
    lassign $entry pin_x net
    set index [string range [$net getName] end end]
    add_stage slice_clock_driver_$index $trunk_cell $pin_x $row_y $branch $net
}

# ============================================================================
# Clock fanout
# ============================================================================

# Over a short branch the tree builder leaves out the buffers between its
# levels, and the root of the pclk tree drove 16 leaf buffers, twice the
# kit's limit. The loads of such a net are split west to east into groups of
# at most 8, each behind a buffer of its own at the group's centre.
set max_fanout 8
set crowded {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    if {$count > $max_fanout} {
        lappend crowded $net
    }
}
foreach net $crowded {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    set groups [expr {int(ceil(double([llength $loads]) / $max_fanout))}]
    if {$groups > $max_fanout} {
        error "clock.tcl: [$net getName] has [llength $loads] loads, too many for one level of buffers"
    }
    set size  [expr {int(ceil(double([llength $loads]) / $groups))}]
    set loads [lsort -integer -index 0 $loads]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set x [expr {double([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]]) / [llength $members] / $units}]
        set y [expr {double([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]]) / [llength $members] / $units}]
        set branch [clock_net "[$net getName]_group_$group"]
        foreach member $members {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $branch
        }
        add_stage "[$net getName]_group_buffer_$group" $trunk_cell $x $y $net $branch
    }
    puts "Clock fanout: [$net getName] split into $groups groups"
}

# ============================================================================
# Register tree delay
# ============================================================================

# Offset of the top registers' mean arrival from the mean arrival at the
# four slice clock pins, in ns, for each corner
proc register_offset {} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name registers means
    set pins {}
    foreach index {0 1 2 3} {
        set vertex [lindex [[get_pins u_slice$index/clk] vertices] 0]
        dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise 1] clk] {
            dict lappend pins $corner $time
        }
    }
    set offsets {}
    dict for {corner time} $means {
        set slices [expr {[tcl::mathop::+ {*}[dict get $pins $corner]] / 4}]
        dict set offsets $corner [expr {($time - $slices) * 1e9}]
    }
    return $offsets
}

# The line ends in a buffer that drives the tree builder's roots. With a
# small stage there, the roots' input slew was 0.52 ns.
set stage_y [expr {$core_lly + $row_height}]
set chain   [list [add_stage register_delay_0 $line_driver [expr {$port_x + 15.0}] $stage_y \
                       $root_net $register_net]]
set added   1

# Port delays now count from the mean arrival at the registers. The delay
# line moves every register alike, so the reference register stays at the
# mean.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# Each round adds, ahead of the line, the longest stage that fits the
# shortfall, in delay at the slow corner, or shortens the newest stage when
# the line has come out too long.
for {set round 0} {$round < 40} {incr round} {
    set offsets   [register_offset]
    set shortfall [expr {([dict get $insertion slow] - [dict get $offsets slow] + \
                          [dict get $insertion fast] - [dict get $offsets fast]) / (1 + $fast_share)}]
    if {abs($shortfall) <= $tolerance} {
        break
    }
    set head  [lindex $chain 0]
    set index [lsearch -exact $delay_cells [[$head getMaster] getName]]
    if {$shortfall > 0} {
        set master ""
        foreach {cell delay} $stage_delays {
            if {$delay <= $shortfall + $tolerance} {
                set master $cell
                break
            }
        }
        if {$master eq ""} {
            break
        }
        set net   [clock_net register_delay_output_$added]
        set input [$head findITerm A]
        $input disconnect
        $input connect $net
        set head  [add_stage register_delay_$added $master [expr {$port_x + 15.0 + 6.0 * $added}] $stage_y \
                       $root_net $net]
        set chain [linsert $chain 0 $head]
        incr added
    } elseif {[llength $chain] == 1} {
        break
    } elseif {$index < [llength $delay_cells] - 1} {
        $head swapMaster [$db findMaster [lindex $delay_cells [expr {$index + 1}]]]
    } else {
        set output [[$head findITerm X] getNet]
        set input  [[lindex $chain 1] findITerm A]
        $input disconnect
        $input connect $root_net
        odb::dbInst_destroy $head
        odb::dbNet_destroy $output
        set chain [lrange $chain 1 end]
    }
}
puts "Register tree delay: [llength $chain] stages, [lmap stage $chain {[$stage getMaster] getName}]"

detailed_placement
global_connect

# ============================================================================
# Arrival at the slice clock pins
# ============================================================================

set offsets [register_offset]
foreach corner {slow fast} {
    puts [format "Clock %s: top registers %.3f ns after the slice clock pins, slice insertion %.3f ns, error %+.3f ns" \
              $corner [dict get $offsets $corner] [dict get $insertion $corner] \
              [expr {[dict get $offsets $corner] - [dict get $insertion $corner]}]]
}

# ============================================================================
# Timing repair
# ============================================================================

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
