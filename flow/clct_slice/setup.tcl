# ----------------------------------------------------------------------------
# setup.tcl  Slice outline from the synthesized netlist
# ----------------------------------------------------------------------------

# Outline targets
set utilization 0.54
set side_strip  90.0
set margin_x    7.68
set margin_y    7.56
set site_width  0.48
set row_height  3.78

# Area after scan
# Flops count at the size of their scan twins, which scan_swap.tcl puts in
# after the floorplan. The synthesis buffers that the flow removes right after
# this hook are left out, and each tie cell counts once for every load, since
# the flow then gives each load a tie of its own.
set block      [ord::get_db_block]
set db         [ord::get_db]
set units      [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set bank_width 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match sg13g2_buf_* $name]} {
        continue
    }
    if {[regsub {^sg13g2_df} $name sg13g2_sdf twin] && [$db findMaster $twin] ne "NULL"} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[string match sg13g2_tie* $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set area [expr {$area * max([llength [[$iterm getNet] getITerms]] - 1, 1)}]
            }
        }
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set bank_width [expr {max($bank_width, double([$master getWidth]) / $units)}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$bank_width == 0.0} {
    error "setup.tcl: no bank macro in the netlist"
}

# Core and die
# The bank column sets the width, and the height gives the target utilization.
set core_width  [expr {ceil(($bank_width + 2 * $side_strip) / $site_width) * $site_width}]
set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
                          [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Slice outline: cells %.0f um2 after scan, banks %.0f um2, core %.2f x %.2f um" \
          $cell_area $macro_area $core_width $core_height]
