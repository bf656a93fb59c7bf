# ----------------------------------------------------------------------------
# setup.tcl  Top outline from the slice abstract
# ----------------------------------------------------------------------------

# Outline targets, in um
set channel    30.0
set band       250.0
set margin_x   7.68
set margin_y   7.56
set site_width 0.48
set row_height 3.78

# Slice size
set slice [[ord::get_db] findMaster clct_slice]
if {$slice eq "NULL"} {
    error "setup.tcl: the slice abstract is not loaded"
}
set units        [[ord::get_db_block] getDbUnitsPerMicron]
set slice_width  [expr {double([$slice getWidth]) / $units}]
set slice_height [expr {double([$slice getHeight]) / $units}]

# Core and die
# Four slices and three channels set the width. The slices stand along the
# north, and the band under them holds the top's own logic.
set core_width  [expr {ceil((4 * $slice_width + 3 * $channel) / $site_width) * $site_width}]
set core_height [expr {ceil(($slice_height + $band) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
                          [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Top outline: slices %.2f x %.2f um, core %.2f x %.2f um" \
          $slice_width $slice_height $core_width $core_height]
