# ----------------------------------------------------------------------------
# clock_balance.tcl  Tap and clock gate subtrees brought to one arrival
# ----------------------------------------------------------------------------

# The tree builder balances the subtrees under the taps and clock gates only
# coarsely. A group, the registers under one tap or one gate, whose mean
# arrival trails the latest group's by more than half a stage gets buffers
# ahead of its tap or gate, each about one stage of the tree.

set ::gate_cell sg13g2_slgcp_1

# Tap or clock gate above a register's clock pin: a tap clock_tap_NAME
# gives NAME, a gate its instance name
proc clock_group {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^clock_tap_(.+)$} [$inst getName] -> tap]} {
            return $tap
        }
        if {[[$inst getMaster] getName] eq $::gate_cell} {
            return [$inst getName]
        }
        if {[$inst findITerm A] eq "NULL"} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# A gate whose registers hang on taps of their own (clock_taps.tcl of the
# slice) heads no group itself
proc gate_has_taps {gate} {
    set nets [list [[$gate findITerm GCLK] getNet]]
    for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    continue
                }
                if {[string match clock_tap_* [$inst getName]]} {
                    return 1
                }
                if {![[$inst getMaster] isSequential] && [$inst findITerm X] ne "NULL"} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

# Taps and gates of the block
proc clock_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_tap_(.+)$} [$inst getName] -> tap]} {
            lappend groups $tap
        } elseif {[[$inst getMaster] getName] eq $::gate_cell && ![gate_has_taps $inst]} {
            lappend groups [$inst getName]
        }
    }
    return $groups
}

# Mean clock arrival of each group's registers at the loaded corner, in ns
proc group_means {groups} {
    foreach group $groups {
        set sum($group)   0.0
        set count($group) 0
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
            || [[$inst getMaster] getName] eq $::gate_cell} {
            continue
        }
        set group [clock_group $clock_pin]
        if {$group eq "" || ![info exists count($group)]} {
            continue
        }
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
        set sum($group) [expr {$sum($group) + [get_property $pin arrival_max_rise]}]
        incr count($group)
    }
    set means {}
    foreach group $groups {
        if {$count($group) == 0} {
            error "clock_balance.tcl: no register found below $group"
        }
        dict set means $group [expr {$sum($group) / $count($group)}]
    }
    return $means
}

# Buffers of master ahead of each group that trails the latest
proc balance_groups {groups stage_delay master} {
    set block  [ord::get_db_block]
    set means  [group_means $groups]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    foreach group $groups {
        set stages [expr {int(floor(($latest - [dict get $means $group]) / $stage_delay + 0.5))}]
        puts [format "Clock group %-44s mean register arrival %.3f ns, %d balance stages" $group \
            [dict get $means $group] $stages]
        set head [$block findInst clock_tap_$group]
        set pin  A
        if {$head eq "NULL"} {
            set head [$block findInst $group]
            set pin  CLK
        }
        set input [$head findITerm $pin]
        set net   [$input getNet]
        set name  [regsub -all {[^A-Za-z0-9_]+} $group _]
        lassign [$head getLocation] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            set next [odb::dbNet_create $block "clock_balance_${name}_$stage"]
            $next setSigType CLOCK
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_balance_${name}_$stage"]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $next
            set net $next
        }
        if {$stages > 0} {
            $input disconnect
            $input connect $net
        }
    }
}

proc report_group_means {groups} {
    dict for {group mean} [group_means $groups] {
        puts [format "Clock group %-44s mean register arrival %.3f ns after balance" $group $mean]
    }
}
