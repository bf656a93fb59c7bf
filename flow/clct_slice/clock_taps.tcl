# ----------------------------------------------------------------------------
# clock_taps.tcl  Region taps and bank clock pins before the tree
# ----------------------------------------------------------------------------

set tap_cell sg13g2_buf_16

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Clock wires
# The router keeps clock nets on Metal4 and Metal5, so the tree is built and
# timed with their resistance.
set_wire_rc -clock -layer Metal4

# ============================================================================
# Bank clock pins
# ============================================================================

# The tree builder would balance the banks' clock pins with the registers.
# Each bank's A_CLK and A_BIST_CLK move to a net of their own, which
# clock.tcl drives from ahead of the tree once it is built.
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank
    lappend banks [list $bank $inst]
    set bank_net [odb::dbNet_create $block "bank_clock_$bank"]
    $bank_net setSigType CLOCK
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $clock_net} {
            error "clock_taps.tcl: [$inst getName]/$pin is not on clk"
        }
        $iterm disconnect
        $iterm connect $bank_net
    }
}
if {[llength $banks] != 4} {
    error "clock_taps.tcl: [llength $banks] banks, not 4"
}
puts "Bank clocks: 8 pins off the register tree"

# ============================================================================
# Region taps
# ============================================================================

# The bank column cuts the slice into four regions that only the side strips
# join: the port strip, channel A, the core region and channel B. One tree
# spread over all of them ran leaf nets around the banks, 0.6 ns of wire
# delay at global route. Each region gets a tap of its own, and the tree
# builder builds one tree under each tap and a trunk from the port that
# balances the taps' insertion delays. The taps stand in the west side strip
# at the height of their registers, where the trunk runs straight; placed at
# the registers' centre, the trunk's real wires went round the banks and
# channel A's tap came 0.45 ns late at global route.
set edges {}
foreach entry [lsort -integer -index 0 $banks] {
    set box [[lindex $entry 1] getBBox]
    lappend edges [$box yMin] [$box yMax]
}
set core   [$block getCoreArea]
set west_x [expr {([$core xMin] + [$box xMin]) / 2}]
set regions {south channel_a core channel_b}

# Region of a y position: the gap between banks that holds it, or the
# nearer one beside a bank
proc region_of {y} {
    upvar edges edges regions regions
    for {set index 0} {$index < 4} {incr index} {
        set bottom [lindex $edges [expr {2 * $index}]]
        set top    [lindex $edges [expr {2 * $index + 1}]]
        if {$y < $bottom} {
            return [lindex $regions $index]
        }
        if {$y <= $top} {
            set nearer [expr {$y - $bottom < $top - $y ? $index : $index + 1}]
            return [lindex $regions [expr {min($nearer, 3)}]]
        }
    }
    return [lindex $regions 3]
}

foreach region $regions {
    set sinks($region) {}
}
# Clock gates stay on clk beside the taps, so that each sits at the root of
# its own subtree and the trunk balances it with the taps (see Gates below).
set gate_cell sg13g2_slgcp_1
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $gate_cell} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks([region_of $y]) [list $iterm $x $y]
}

foreach region $regions {
    if {[llength $sinks($region)] == 0} {
        error "clock_taps.tcl: no register in region $region"
    }
    set x $west_x
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks($region) {lindex $sink 2}]] / [llength $sinks($region)]}]
    set net [odb::dbNet_create $block "clock_$region"]
    $net setSigType CLOCK
    set tap [odb::dbInst_create $block [$db findMaster $tap_cell] "clock_tap_$region"]
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $clock_net
    [$tap findITerm X] connect $net
    foreach sink $sinks($region) {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    puts "Clock tap $region: [llength $sinks($region)] registers"
}

# ============================================================================
# Gates
# ============================================================================

# A gate beside its group took its clock from a trunk that ran across the
# banks. In signoff_run8 the routed arrivals of the gated groups in the port
# strip and channel A trailed the placement estimate that the balance in
# clock.tcl reads by up to 0.79 ns, the taps' by at most 0.27 ns, and the
# port strip's BIST registers ended 0.58 ns off the port registers' mean (at
# most 0.5). The row and control groups also spread from channel A to
# channel B, so their gated trees crossed the banks as well. Each gate
# therefore stands in the west side strip at its registers' height, where
# the trunk reaches it straight, as a region tap does. A group whose
# registers lie in more than one region gets a tap of its own in each of
# them, in the strip below the gate, so that no gated wire crosses a bank;
# clock_balance.tcl balances these taps as groups of their own.
foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || [[$gate getMaster] getName] ne $gate_cell} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach region $regions {
        set gated($region) {}
    }
    set ys {}
    foreach sink [$gated_net getITerms] {
        if {![$sink isInputSignal]} {
            continue
        }
        lassign [[$sink getInst] getLocation] sink_x sink_y
        lappend gated([region_of $sink_y]) [list $sink $sink_y]
        lappend ys $sink_y
    }
    if {[llength $ys] == 0} {
        error "clock_taps.tcl: [$gate getName] clocks no register"
    }
    set gate_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $gate setLocation $west_x $gate_y
    set used {}
    foreach region $regions {
        if {[llength $gated($region)] > 0} {
            lappend used $region
        }
    }
    puts [format "Clock gate %s in the west strip at y %.1f um, registers in %s" [$gate getName] \
        [expr {double($gate_y) / $units}] [join $used ", "]]
    if {[llength $used] < 2} {
        continue
    }
    set gate_name [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]
    foreach region $used {
        set tap_y [expr {[tcl::mathop::+ {*}[lmap sink $gated($region) {lindex $sink 1}]] / [llength $gated($region)]}]
        set name "clock_tap_${gate_name}_$region"
        set net  [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        set tap [odb::dbInst_create $block [$db findMaster $tap_cell] $name]
        $tap setLocation $west_x $tap_y
        $tap setPlacementStatus PLACED
        [$tap findITerm A] connect $gated_net
        [$tap findITerm X] connect $net
        foreach sink $gated($region) {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        puts "Clock tap $name: [llength $gated($region)] registers"
    }
}
detailed_placement
global_connect
