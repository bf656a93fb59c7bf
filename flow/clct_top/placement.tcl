# ----------------------------------------------------------------------------
# placement.tcl  Top keep-outs for the placer
# ----------------------------------------------------------------------------

# Halo under each slice, in um
set halo 3.78

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc blockage {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    odb::dbBlockage_create $block \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
        [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
}

# Slices west to east
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend slices [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
                             [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
}
set slices [lsort -real -index 0 $slices]

# A row of halo keeps the band's cells off the slice pins.
foreach slice $slices {
    lassign $slice x1 y1 x2 y2
    blockage [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] $y2
}

# The channels between slices stay plain, up from the band to the north edge.
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
    blockage [lindex $west 2] [expr {[lindex $west 1] - $halo}] [lindex $east 0] \
        [expr {double([$core yMax]) / $units}]
}

# Band rows in pieces of at most TOP_BAND_PIECE_UM (250 unless the
# environment sets it; 0 keeps full rows)
# The band's rows run the full width of the die, and the fill cells carry
# each row's tie diffusion from cell to cell. The kit's latch-up rules take
# time that grows faster than the length of those strips: on the top of run
# signoff_run1, with full rows, they ran 13,917 s, and 659 s on the top of
# trial bandcut1, whose rows were cut every 236 um. Gaps of four sites cut
# the band's rows into pieces.
set piece [expr {[info exists ::env(TOP_BAND_PIECE_UM)] ? $::env(TOP_BAND_PIECE_UM) : 250}]
if {$piece > 0} {
    set gap      [expr {4 * 0.48}]
    set band_top [expr {[lindex [lindex $slices 0] 1] - $halo}]
    set core_llx [expr {double([$core xMin]) / $units}]
    set core_lly [expr {double([$core yMin]) / $units}]
    set core_urx [expr {double([$core xMax]) / $units}]
    set pieces   [expr {int(ceil(($core_urx - $core_llx) / $piece))}]
    set step     [expr {($core_urx - $core_llx) / $pieces}]
    for {set index 1} {$index < $pieces} {incr index} {
        set cut [expr {$core_llx + round($index * $step / 0.48) * 0.48}]
        blockage [expr {$cut - $gap / 2}] $core_lly [expr {$cut + $gap / 2}] $band_top
    }
    puts "Band rows cut at [expr {$pieces - 1}] places, [format %.1f $step] um apart"
}
