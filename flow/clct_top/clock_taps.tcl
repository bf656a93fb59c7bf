# ----------------------------------------------------------------------------
# clock_taps.tcl  Slice clock pins off the register tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Clock wires
# The router keeps clock nets on Metal4 and Metal5, so the tree is built and
# timed with their resistance.
set_wire_rc -clock -layer Metal4

# ============================================================================
# Slice clock pins
# ============================================================================

# The tree builder would balance each slice's clock pin with the top's
# registers, and the slice's own tree would then come on top of that. Each
# slice clock pin moves to a net of its own, which clock.tcl drives from a
# trunk of its own once the register tree is built.
set slices 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $clock_net} {
        error "clock_taps.tcl: [$inst getName]/clk is not on clk"
    }
    set slice_net [odb::dbNet_create $block "slice_clock_[string range [$inst getName] end end]"]
    $slice_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $slice_net
    incr slices
}
if {$slices != 4} {
    error "clock_taps.tcl: $slices slices, not 4"
}
puts "Slice clocks: 4 pins off the register tree"

# ============================================================================
# Register tap
# ============================================================================

# The clock gates stay on clk, each at the root of its own subtree, and the
# ungated registers move behind one tap at their centre. The tree builder
# then builds the trunk over the tap and the gates, and clock.tcl balances
# their subtrees.
set gate_cell sg13g2_slgcp_1
set db        [ord::get_db]
set sinks     {}
set sum_x     0
set sum_y     0
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $gate_cell} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks $iterm
    incr sum_x $x
    incr sum_y $y
}
if {[llength $sinks] == 0} {
    error "clock_taps.tcl: no register on clk"
}
set net [odb::dbNet_create $block clock_registers]
$net setSigType CLOCK
set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clock_tap_registers]
$tap setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
$tap setPlacementStatus PLACED
[$tap findITerm A] connect $clock_net
[$tap findITerm X] connect $net
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
}
puts "Clock tap registers: [llength $sinks] registers"
detailed_placement
global_connect
