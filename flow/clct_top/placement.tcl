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
