# ----------------------------------------------------------------------------
# floorplan.tcl  Slice bank column and ports
# ----------------------------------------------------------------------------

# Column heights and placement grid, in um
# About 410 nets leave channel A for the core region, all of them along the
# channel to a side strip on Metal3 and Metal5, about 3.7 tracks an um after
# the routing adjustments. A 100 um channel overflowed there at global route.
set port_strip 50.0
set channel    140.0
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
# Banks
# ============================================================================

# The four banks sort by name in bank order (bank 0 first).
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
    error "floorplan.tcl: expected 4 banks, found [llength $banks]"
}
set bank_inst   [$block findInst [lindex $banks 0]]
set bank_width  [expr {double([[$bank_inst getMaster] getWidth]) / $units}]
set bank_height [expr {double([[$bank_inst getMaster] getHeight]) / $units}]
set bank_x      [expr {$core_llx + round(($core_urx - $core_llx - $bank_width) / 2 / $site_width) * $site_width}]

# Back-to-back pairs with their pin edges facing a channel. MX turns the pin
# edge north. Bank 0 sits on the port strip, bank 3 at the north edge. Every
# bank starts on a row boundary.
proc on_row {y} {
    upvar core_lly core_lly row_height row_height
    return [expr {$core_lly + floor(($y - $core_lly) / $row_height + 1e-6) * $row_height}]
}
set bank_y(0) [on_row [expr {$core_lly + $port_strip}]]
set bank_y(1) [on_row [expr {$bank_y(0) + $bank_height + $channel}]]
set bank_y(3) [on_row [expr {$core_ury - $bank_height}]]
set bank_y(2) [on_row [expr {$bank_y(3) - $channel - $bank_height}]]
set orient(0) MX
set orient(1) R0
set orient(2) MX
set orient(3) R0

for {set b 0} {$b < 4} {incr b} {
    set name [lindex $banks $b]
    place_macro -macro_name $name -location [list $bank_x $bank_y($b)] -orientation $orient($b) -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts "Bank $b: $name at $bank_x $bank_y($b) $orient($b)"
}

# ============================================================================
# Ports
# ============================================================================

# All ports on the south edge, west to east: configuration and BIST from the
# register file and controller, test, clock and reset at the centre, window
# words, then candidates and parity events towards the top sorter.
set groups {cfg_* bist_* test_mode scan_en scan_in* scan_out* clk rst_n win_phase* win_cancel win_data* cand_* stat_*}
set ports {}
foreach pattern $groups {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [lsearch -exact $ports [$bterm getName]] < 0} {
            lappend found [$bterm getName]
        }
    }
    lappend ports {*}[lsort -dictionary $found]
}
if {[llength $ports] != [llength [$block getBTerms]]} {
    error "floorplan.tcl: [expr {[llength [$block getBTerms]] - [llength $ports]}] ports belong to no group"
}

# Even pitch across the bank width, on the Metal4 track grid
set pitch [expr {floor($bank_width / [llength $ports] / 0.48) * 0.48}]
set first [expr {round(($bank_x + ($bank_width - $pitch * ([llength $ports] - 1)) / 2) / 0.48) * 0.48}]
set index 0
foreach port $ports {
    place_pin -pin_name $port -layer Metal4 -location [list [expr {$first + $index * $pitch}] 0.0] \
        -pin_size {0.20 1.00} -force_to_die_boundary
    incr index
}
puts "Ports: [llength $ports] on the south edge at $pitch um"
