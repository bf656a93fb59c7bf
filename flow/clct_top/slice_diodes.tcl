# ----------------------------------------------------------------------------
# slice_diodes.tcl  Antenna diodes on the nets across each slice edge
# ----------------------------------------------------------------------------

# The slice abstract carries no antenna figures, so the antenna check can't
# see the gates inside a slice behind a top-level wire, nor that a gate of
# the top driven from a slice has no diffusion on its net until Metal4 joins
# the slice pin. Each such net gets a diode beside the slice input pin, or
# beside each top-level gate that a slice output drives.
set diode_cell sg13g2_antennanp
set halo       3.78
set row_height 3.78

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]
set diode [$db findMaster $diode_cell]

proc add_diode {name master x y net} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

set count 0
foreach slice [$block getInsts] {
    if {![[$slice getMaster] isBlock]} {
        continue
    }
    set row_y [expr {[[$slice getBBox] yMin] - round(($halo + $row_height) * $units)}]
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }

        # Slice input: a diode in the row under the pin
        if {[$iterm isInputSignal]} {
            add_diode antenna_guard_$count $diode [[$iterm getBBox] xMin] $row_y $net
            incr count
            continue
        }

        # Slice output: a diode beside each top-level gate on the net
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            add_diode antenna_guard_$count $diode $x $y $net
            incr count
        }
    }
}
puts "Slice edge diodes: $count"

global_connect
detailed_placement
check_placement -verbose
