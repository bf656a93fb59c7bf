# ----------------------------------------------------------------------------
# placement.tcl  Slice keep-outs for the placer
# ----------------------------------------------------------------------------

# Halo, mouth depth and the widest channel inside a bank pair, in um
set halo     7.56
set mouth    20.0
set pair_gap 150.0

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc blockage {x1 y1 x2 y2 soft} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set box [odb::dbBlockage_create $block \
                 [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
                 [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
    if {$soft} {
        $box setSoft
    }
}

set core_llx [expr {double([$core xMin]) / $units}]
set core_urx [expr {double([$core xMax]) / $units}]

# Halo
# Two rows keep cells off each bank edge and its pins.
set spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x1  [expr {double([$box xMin]) / $units}]
    set y1  [expr {double([$box yMin]) / $units}]
    set x2  [expr {double([$box xMax]) / $units}]
    set y2  [expr {double([$box yMax]) / $units}]
    blockage [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}] 0
    lappend spans [list $y1 $y2 $x1 $x2]
}

# Side strips
# The strips beside the bank column carry the vertical routes between the
# port strip, the channels and the core region. Soft blockages keep the
# placer out of them along each bank pair and its channel, and a short way
# into the region at either end, where the routes turn in.
set merged {}
foreach span [lsort -real -index 0 $spans] {
    lassign $span y1 y2 x1 x2
    if {[llength $merged] > 0 && $y1 - [lindex $merged end 1] <= $pair_gap} {
        lset merged end 1 $y2
    } else {
        lappend merged $span
    }
}
foreach span $merged {
    lassign $span y1 y2 x1 x2
    blockage $core_llx [expr {$y1 - $mouth}] $x1 [expr {$y2 + $mouth}] 1
    blockage $x2 [expr {$y1 - $mouth}] $core_urx [expr {$y2 + $mouth}] 1
}
