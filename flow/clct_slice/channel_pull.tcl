# ----------------------------------------------------------------------------
# channel_pull.tcl  Channel logic pulled into its channel
# ----------------------------------------------------------------------------

# The placer's wire model takes a channel and the core region as neighbours,
# but a route between them runs round a bank through a side strip. In the
# first routed slice the BIST compare and parity logic of bank 1 was spread
# over channel A, the core region and the west strip, with nets of up to
# 0.26 pF. After global placement, each channel's pin registers and every
# gate whose inputs come from those registers and banks alone are therefore
# moved into the channel, each to the mean place of the pins it connects,
# and detailed placement legalizes them. Fences in the global placer made it
# diverge (GPL-0305), since it counted the banks into each fence's area.
set halo        7.56
set max_fill    0.70
set max_pins    40
set max_outside 4
set iterations  30

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ============================================================================
# Channels
# ============================================================================

# Bank b belongs to channel A (banks 0 and 1) or B (banks 2 and 3).
proc bank_channel {name} {
    if {![regexp {^g_bank\\\[(\d)\\\]\.u_channel\.} $name -> bank]} {
        return ""
    }
    return [expr {$bank < 2 ? "A" : "B"}]
}

set bank_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend bank_box [list [bank_channel [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach channel {A B} {
    set edges {}
    foreach entry $bank_box {
        if {[lindex $entry 0] eq $channel} {
            lappend edges [lrange $entry 1 end]
        }
    }
    if {[llength $edges] != 2} {
        error "channel_pull.tcl: channel $channel has [llength $edges] banks"
    }
    lassign [lsort -integer -index 1 $edges] lower upper
    set channel_box($channel) [list [lindex $lower 0] [expr {[lindex $lower 3] + round($halo * $units)}] \
                                   [lindex $lower 2] [expr {[lindex $upper 1] - round($halo * $units)}]]
}

# ============================================================================
# Members
# ============================================================================

# Sources behind each gate's inputs, through gates only: a channel letter
# for its registers and banks, "core" for other registers, "port" for
# inputs. Tie cells add nothing. Output port buffers stay at their ports.
# The database does not mark sequential masters before timing is read, so
# registers, latches and clock gates are known by the kit's cell names.
proc is_register {master} {
    return [regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} [$master getName]]
}

array set ::channel_sources {}
proc gate_sources {inst} {
    set name [$inst getName]
    if {[info exists ::channel_sources($name)]} {
        return $::channel_sources($name)
    }
    set ::channel_sources($name) {}
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend found port
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lappend found {*}[inst_source [$driver getInst]]
            }
        }
    }
    set ::channel_sources($name) [lsort -unique $found]
    return $::channel_sources($name)
}

proc inst_source {inst} {
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
        return {}
    }
    if {[$master isBlock] || [is_register $master]} {
        set channel [bank_channel [$inst getName]]
        return [expr {$channel eq "" ? "core" : $channel}]
    }
    return [gate_sources $inst]
}

# Loads outside the channel: cells that are neither banks nor would-be
# members. A register with more than a few such loads stays where the
# placer put it, and so does a gate with any: a gate at the channel's edge
# doubles the nets to the core region when both polarities of a read bit
# are used there. Pulling every gate with channel inputs gave 330 nets from
# channel A to the core region, and global routing overflowed in the side
# strips.
proc outside_loads {inst channel} {
    set outside 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set other [$load getInst]
            if {$other eq $inst || [[$other getMaster] isBlock]} {
                continue
            }
            if {[is_register [$other getMaster]]} {
                set other_channel [bank_channel [$other getName]]
            } else {
                set other_channel [gate_sources $other]
            }
            if {$other_channel ne $channel} {
                incr outside
            }
        }
    }
    return $outside
}

proc drives_port {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

set members {}
foreach channel {A B} {
    set member_count($channel) 0
    set area($channel)  0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [string match sg13g2_tie* [$master getName]]} {
        continue
    }
    if {[is_register $master]} {
        set channel [bank_channel [$inst getName]]
    } elseif {[drives_port $inst]} {
        continue
    } else {
        set channel [gate_sources $inst]
    }
    if {$channel ni {A B}} {
        continue
    }
    if {[is_register $master]} {
        set allowed $max_outside
    } else {
        set allowed 0
    }
    if {[outside_loads $inst $channel] > $allowed} {
        continue
    }
    lappend members $inst
    set home($inst) $channel
    incr member_count($channel)
    set area($channel) [expr {$area($channel) + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Tie cells go with the registers they hold, since the flow gives each
# load a tie of its own before placement.
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set channels {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set other [$load getInst]
            if {$other eq $inst} {
                continue
            }
            if {[info exists home($other)]} {
                lappend channels $home($other)
            } else {
                lappend channels none
            }
        }
    }
    set channels [lsort -unique $channels]
    if {[llength $channels] == 1 && $channels ne "none"} {
        lappend members $inst
        set home($inst) $channels
        incr member_count($channels)
    }
}

foreach channel {A B} {
    lassign $channel_box($channel) x1 y1 x2 y2
    set room [expr {double($x2 - $x1) * ($y2 - $y1) / $units / $units}]
    set fill [expr {$area($channel) / $room}]
    puts [format "Channel %s: %d cells, %.0f of %.0f um2 (%.1f%%)" \
              $channel $member_count($channel) $area($channel) $room [expr {100 * $fill}]]
    if {$fill > $max_fill} {
        error "channel_pull.tcl: channel $channel over [expr {round(100 * $max_fill)}]% full"
    }
}

# ============================================================================
# Pull
# ============================================================================

# Each member's connections as weighted points: a bank pin at its own place,
# a member by reference, any other cell at its placed centre. Each net
# weighs 1/(pins-1) a pin. Clock, reset and scan enable nets are left out.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach inst $members {
    set position($inst) [centre $inst]
    set links($inst) {}
}
foreach inst $members {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] < 2 || [llength $pins] > $max_pins} {
            continue
        }
        set weight [expr {1.0 / ([llength $pins] - 1)}]
        foreach other $pins {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[info exists home($other_inst)]} {
                lappend links($inst) [list member $other_inst $weight]
            } elseif {[[$other_inst getMaster] isBlock]} {
                set box [$other getBBox]
                lappend links($inst) [list point [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                                      [expr {([$box yMin] + [$box yMax]) / 2}]] $weight]
            } else {
                lappend links($inst) [list point [centre $other_inst] $weight]
            }
        }
    }
}

proc clamp {value low high} {
    return [expr {min(max($value, $low), $high)}]
}

for {set pass 0} {$pass < $iterations} {incr pass} {
    foreach inst $members {
        lassign $channel_box($home($inst)) x1 y1 x2 y2
        set sum_x 0.0
        set sum_y 0.0
        set total 0.0
        foreach link $links($inst) {
            lassign $link kind target weight
            if {$kind eq "member"} {
                set target $position($target)
            }
            set sum_x [expr {$sum_x + $weight * [lindex $target 0]}]
            set sum_y [expr {$sum_y + $weight * [lindex $target 1]}]
            set total [expr {$total + $weight}]
        }
        if {$total > 0} {
            set x [expr {round($sum_x / $total)}]
            set y [expr {round($sum_y / $total)}]
        } else {
            lassign $position($inst) x y
        }
        set next($inst) [list [clamp $x $x1 $x2] [clamp $y $y1 $y2]]
    }
    foreach inst $members {
        set position($inst) $next($inst)
    }
}

# Lower left corner from the centre, kept inside the channel
set moved 0
foreach inst $members {
    lassign $channel_box($home($inst)) x1 y1 x2 y2
    set master [$inst getMaster]
    lassign $position($inst) x y
    set x [clamp [expr {$x - [$master getWidth] / 2}] $x1 [expr {$x2 - [$master getWidth]}]]
    set y [clamp [expr {$y - [$master getHeight] / 2}] $y1 [expr {$y2 - [$master getHeight]}]]
    $inst setLocation $x $y
    incr moved
}
puts "Channel pull: $moved cells placed in their channels"

# Hooks share one scope, so the arrays go before the scan hook reuses names.
unset -nocomplain next position links home area member_count channel_box

source $::env(COMMON_FLOW)/scan_stitch.tcl
