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
