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
# Tree buffers off the band
# ============================================================================

# The top's cells stand in the band south of the slices, whose rows end
# below them. On the placements of signoff_run8 and signoff_run10 the tree
# builder read the register tree's sink region with a height of 0 (CTS-0024,
# CTS-0026) and put a branch buffer at the die's north edge and repeaters
# over a slice, which the legalizer could not place (DPL-0036); the cluster
# diameter did not change that region. Before each legalization in this
# stage, a movable cell above the band's highest row goes straight south
# into that row, at the same x, and the legalizer places it from there.
proc band_top {} {
    set block [ord::get_db_block]
    set slice_bottom {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend slice_bottom [[$inst getBBox] yMin]
        }
    }
    set limit [tcl::mathfunc::min {*}$slice_bottom]
    set top 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $limit && [$box yMax] > $top} {
            set top [$box yMax]
        }
    }
    return $top
}

proc cells_into_band {} {
    set block [ord::get_db_block]
    set top   [band_top]
    set moved {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMax] > $top} {
            $inst setLocation [$box xMin] [expr {$top - [$box getDY]}]
            lappend moved [$inst getName]
        }
    }
    if {[llength $moved] > 0} {
        puts "Cells into the band: [llength $moved] ([join [lrange $moved 0 9] {, }])"
    }
}

if {[info commands ::clct_legalize] eq ""} {
    rename ::detailed_placement ::clct_legalize
    proc ::detailed_placement {args} {
        cells_into_band
        ::clct_legalize {*}$args
    }
}
