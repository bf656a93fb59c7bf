# ----------------------------------------------------------------------------
# floorplan.tcl  Top slice row and pins
# ----------------------------------------------------------------------------

set channel    30.0
set site_width 0.48
set row_height 3.78

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $units}]
set core_lly [expr {double([$core yMin]) / $units}]
set core_urx [expr {double([$core xMax]) / $units}]
set core_ury [expr {double([$core yMax]) / $units}]

# ============================================================================
# Slices
# ============================================================================

# West to east along the north edge, each on the site and row grid
set slice_master [[$block findInst u_slice0] getMaster]
set slice_width  [expr {double([$slice_master getWidth]) / $units}]
set slice_height [expr {double([$slice_master getHeight]) / $units}]
set slice_y      [expr {$core_lly + floor(($core_ury - $slice_height - $core_lly) / $row_height) * $row_height}]
for {set index 0} {$index < 4} {incr index} {
    set x [expr {$core_llx + ceil($index * ($slice_width + $channel) / $site_width) * $site_width}]
    place_macro -macro_name u_slice$index -location [list $x $slice_y] -orientation R0 -exact
    [$block findInst u_slice$index] setPlacementStatus FIRM
}

# Tie cells on slice inputs
# The flow names a tie cell after its load, so the ties of a slice's window
# edge read u_slice0_5 and the like, which the constraints' pattern for the
# slices would also match. They take a tie_ prefix.
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [regexp {^u_slice\d} [$inst getName]]} {
        $inst rename "tie_[$inst getName]"
    }
}

# ============================================================================
# Pins
# ============================================================================

# South edge, west to east, in the deserializer's order: layer-major and
# half-strip ascending, the core clock and reset between the two layers of a
# word, then the primitives.
set south {hit_valid hit_frame}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend south "hit_data\[$bit\]"
}
lappend south clk rst_n
for {set bit 128} {$bit < 256} {incr bit} {
    lappend south "hit_data\[$bit\]"
}
lappend south prim_valid
for {set bit 0} {$bit < 32} {incr bit} {
    lappend south "prim_data\[$bit\]"
}

set south_pitch [expr {floor(($core_urx - $core_llx) / [llength $south] / $site_width) * $site_width}]
set x           [expr {$core_llx + round($south_pitch / 2 / $site_width) * $site_width}]
foreach name $south {
    place_pin -pin_name $name -layer Metal4 -location [list $x 0.0] -pin_size {0.20 1.00} -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
}

# West edge, south to north within the band: APB, then test
set west {}
foreach pattern {pclk presetn apb_* test_mode scan_en scan_in* scan_out* mbist_*} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [lsearch -exact $west [$bterm getName]] < 0} {
            lappend found [$bterm getName]
        }
    }
    lappend west {*}[lsort -dictionary $found]
}
if {[llength $south] + [llength $west] != [llength [$block getBTerms]]} {
    error "floorplan.tcl: some ports are on no edge"
}
set west_pitch [expr {floor(($slice_y - $core_lly) / [llength $west] / 0.42) * 0.42}]
set y          [expr {$core_lly + $west_pitch}]
foreach name $west {
    place_pin -pin_name $name -layer Metal3 -location [list 0.0 $y] -pin_size {1.00 0.20} -force_to_die_boundary
    set y [expr {$y + $west_pitch}]
}
puts "Pins: [llength $south] south at $south_pitch um, [llength $west] west at $west_pitch um"
