# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, pin and scan targets of one level
# ----------------------------------------------------------------------------

# LEVEL names the level, START_DB holds its floorplan before placement,
# PLACED_DB the placed design and FLOW_CONFIG its flow settings.
set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL: $text"
}
proc um {value} {
    return [expr {double($value) / 1000.0}]
}

# ============================================================================
# Targets
# ============================================================================

set level $::env(LEVEL)
if {$level ni {clct_slice clct_top}} {
    error "check_floorplan.tcl: unknown level '$level'"
}
set utilization_target 54.0
set utilization_margin 1.0
set side_strip_range   {85.0 95.0}
set mouth_depth        10.0
set channel_limit      40.0
set band_minimum       200.0
set chain_limit        1000
set signal_layer       Metal5
set bank_orientations  {MX R0 MX R0}
if {$level eq "clct_slice"} {
    set supply_layers {Metal1 Metal5 TopMetal1}
} else {
    set supply_layers {Metal1 TopMetal1 TopMetal2}
}

# South pins of the top, west to east
set south_order {hit_valid hit_frame}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend south_order "hit_data\[$bit\]"
}
lappend south_order clk rst_n
for {set bit 128} {$bit < 256} {incr bit} {
    lappend south_order "hit_data\[$bit\]"
}
lappend south_order prim_valid
for {set bit 0} {$bit < 32} {incr bit} {
    lappend south_order "prim_data\[$bit\]"
}
set west_patterns {pclk presetn apb_* test_mode scan_en scan_in* scan_out* mbist_*}

# ============================================================================
# Flow settings
# ============================================================================

set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
foreach name {MAX_ROUTING_LAYER SCAN_CHAINS} {
    if {![dict exists $settings $name]} {
        fail "$::env(FLOW_CONFIG) sets no $name"
        dict set settings $name {}
    }
}
if {[dict get $settings MAX_ROUTING_LAYER] ne $signal_layer} {
    fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $signal_layer"
}

# ============================================================================
# Utilization at the start
# ============================================================================

set start [odb::dbDatabase_create]
odb::read_db $start $::env(START_DB)
set start_block [[$start getChip] getBlock]
set core [$start_block getCoreArea]
set area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "Utilization at the start: %.1f%%" $utilization]
if {$level eq "clct_slice" && abs($utilization - $utilization_target) > $utilization_margin} {
    fail [format "utilization %.1f%% at the start, target %.0f%%" $utilization $utilization_target]
}

# ============================================================================
# Placed design
# ============================================================================

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

proc box_um {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Blockages covering a box, hard or soft
proc covered {x1 y1 x2 y2 soft} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] == $soft &&
            [um [$box xMin]] <= $x1 + 0.01 && [um [$box yMin]] <= $y1 + 0.01 &&
            [um [$box xMax]] >= $x2 - 0.01 && [um [$box yMax]] >= $y2 - 0.01} {
            return 1
        }
    }
    return 0
}

if {$level eq "clct_slice"} {

    # Bank column
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend banks $inst
        }
    }
    set banks [lmap name [lsort -dictionary [lmap inst $banks {$inst getName}]] {$block findInst $name}]
    if {[llength $banks] != 4} {
        fail "[llength $banks] banks, not 4"
    }
    set previous {}
    foreach inst $banks orientation $bank_orientations {
        set name [$inst getName]
        lassign [box_um $inst] x1 y1 x2 y2
        if {[$inst getOrient] ne $orientation} {
            fail "$name is [$inst getOrient], not $orientation"
        }
        set west [expr {$x1 - $core_llx}]
        set east [expr {$core_urx - $x2}]
        foreach strip [list $west $east] {
            if {$strip < [lindex $side_strip_range 0] || $strip > [lindex $side_strip_range 1]} {
                fail [format "$name leaves a side strip of %.1f um" $strip]
            }
        }
        if {$previous ne "" && $y1 <= [lindex $previous 3]} {
            fail "$name is not north of the bank before it"
        }
        if {$previous ne "" && abs($x1 - [lindex $previous 0]) > 0.01} {
            fail "$name is not in the column"
        }
        set previous [list $x1 $y1 $x2 $y2]

        # Keep-outs: a halo, and the side strips clear past both bank ends
        if {![covered $x1 $y1 $x2 $y2 0]} {
            fail "$name has no halo"
        }
        if {![covered $core_llx [expr {$y1 - $mouth_depth}] $x1 [expr {$y2 + $mouth_depth}] 1] ||
            ![covered $x2 [expr {$y1 - $mouth_depth}] $core_urx [expr {$y2 + $mouth_depth}] 1]} {
            fail "$name has a side strip open to the placer"
        }
    }
    if {[llength $banks] == 4} {
        lassign [box_um [lindex $banks 0]] x1 y1
        lassign [box_um [lindex $banks 3]] x1 y1 x2 y2
        if {[lindex [box_um [lindex $banks 0]] 1] - $core_lly < 20.0} {
            fail "no port strip under bank 0"
        }
        if {$core_ury - $y2 > 3.78} {
            fail "bank 3 is not at the north edge"
        }
    }

    # Cells in the side strips beside the banks
    set strays 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [box_um $inst] x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        foreach bank $banks {
            lassign [box_um $bank] bx1 by1 bx2 by2
            if {$y > $by1 && $y < $by2 && ($x < $bx1 || $x > $bx2)} {
                incr strays
            }
        }
    }
    puts "Cells in the side strips beside the banks: $strays"

    # Signal ports: all on the south edge
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        if {[$bterm getSigType] ni {POWER GROUND} && [$box yMin] != [$die yMin]} {
            fail "port [$bterm getName] is not on the south edge"
        }
    }

} else {

    # Slices in a row along the north, west to east
    set slices {}
    foreach index {0 1 2 3} {
        set inst [$block findInst u_slice$index]
        if {$inst eq "NULL"} {
            fail "no instance u_slice$index"
            continue
        }
        lappend slices $inst
    }
    set previous {}
    foreach inst $slices {
        lassign [box_um $inst] x1 y1 x2 y2
        if {[$inst getOrient] ne "R0"} {
            fail "[$inst getName] is [$inst getOrient], not R0"
        }
        if {$core_ury - $y2 > 10.0} {
            fail "[$inst getName] is not along the north edge"
        }
        if {$y1 - $core_lly < $band_minimum} {
            fail [format "[$inst getName] leaves a band of %.1f um" [expr {$y1 - $core_lly}]]
        }
        if {$previous ne ""} {
            set channel [expr {$x1 - [lindex $previous 2]}]
            puts [format "Channel west of [$inst getName]: %.2f um" $channel]
            if {$channel < 0 || $channel > $channel_limit} {
                fail [format "channel of %.2f um west of [$inst getName]" $channel]
            }
        }
        set previous [list $x1 $y1 $x2 $y2]
    }

    # Ports: the south order, and the rest on the west edge
    set south {}
    foreach bterm [$block getBTerms] {
        set box  [$bterm getBBox]
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$box yMin] == [$die yMin]} {
            lappend south [list [$box xMin] $name]
        } elseif {[$box xMin] == [$die xMin]} {
            set listed 0
            foreach pattern $west_patterns {
                if {[string match $pattern $name]} {
                    set listed 1
                }
            }
            if {!$listed} {
                fail "port $name is on the west edge"
            }
        } else {
            fail "port $name is on neither the south nor the west edge"
        }
    }
    set south [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
    if {$south ne $south_order} {
        set index 0
        while {[lindex $south $index] eq [lindex $south_order $index]} {
            incr index
        }
        fail "south pin $index is [lindex $south $index], not [lindex $south_order $index]"
    }

    # TopMetal2 straps: 5 um apart where one is wider than 5 um over 50 um
    set straps {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
                }
            }
        }
    }
    foreach a $straps {
        foreach b $straps {
            lassign $a ax1 ay1 ax2 ay2
            lassign $b bx1 by1 bx2 by2
            if {$by1 < $ay2 || $a eq $b} {
                continue
            }
            set wide [expr {max($ay2 - $ay1, $by2 - $by1) > 5.0}]
            set run  [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
            if {$wide && $run > 50.0 && $by1 - $ay2 < 5.0} {
                fail [format "TopMetal2 straps %.2f um apart at y %.2f" [expr {$by1 - $ay2}] $ay2]
            }
        }
    }
    puts "TopMetal2 straps checked: [llength $straps]"
}

# ============================================================================
# Layers
# ============================================================================

set top_level [[$tech findLayer $signal_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
    fail "signals may route above $signal_layer"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "port [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}
# Straps and rails; the short pads of via stacks do not count.
set used {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && max([um [$box getDX]], [um [$box getDY]]) >= 10.0} {
                dict set used [[$box getTechLayer] getName] 1
            }
        }
    }
}
foreach layer [dict keys $used] {
    if {$layer ni $supply_layers} {
        fail "supply straps on $layer"
    }
}
puts "Supply layers: [lsort [dict keys $used]]"

# ============================================================================
# Scan
# ============================================================================

# The port behind a net, back through buffers
proc source_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set flops     0
set plain     {}
set unenabled {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_df* [$master getName]]} {
        lappend plain [$inst getName]
    }
    if {[$master findMTerm SCD] ne "NULL"} {
        incr flops
        if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
            lappend unenabled [$inst getName]
        }
    }
}
if {[llength $plain] > 0} {
    fail "[llength $plain] flops have no scan twin, e.g. [lindex $plain 0]"
}
if {[llength $unenabled] > 0} {
    fail "[llength $unenabled] scan flops have SCE off scan_en, e.g. [lindex $unenabled 0]"
}

# Each chain is traced from its scan_out port back through buffers to scan_in.
set chained 0
foreach {clock first count} [dict get $settings SCAN_CHAINS] {
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set net    [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set length 0
        set source ""
        while {$net ne "NULL" && $length <= $chain_limit + 1} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL"} {
                set source [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
                break
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
                incr length
                set net [[$inst findITerm SCD] getNet]
            } elseif {[[$inst getMaster] findMTerm A] ne "NULL" && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
                set net [[$inst findITerm A] getNet]
            } else {
                break
            }
        }
        puts "Scan chain $chain ($clock): $length flops from [expr {$source eq {} ? {nothing} : $source}]"
        if {$source ne "scan_in\[$chain\]"} {
            fail "scan chain $chain does not start at scan_in\[$chain\]"
        }
        if {$length > $chain_limit} {
            fail "scan chain $chain is over $chain_limit flops"
        }
        incr chained $length
    }
}
if {$chained != $flops} {
    fail "[expr {$flops - $chained}] of $flops scan flops are on no chain"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "check_floorplan: $level fails $failures targets"
    exit 1
}
puts "check_floorplan: $level meets its targets"
