# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock domain and location
# ----------------------------------------------------------------------------

# SCAN_CHAINS lists "clock first_chain count" for each domain, e.g. "clk 0 4".
# Chain n runs from scan_in[n] to scan_out[n]. Within a domain the flops are
# taken in rows of 40 um, west to east and back, and cut into equal chains.
set row_pitch  40.0
set max_length 1000

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Clock domain of a flop: the port behind its clock, through clock gates,
# buffers and inverters.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set next NULL
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set next [$inst findITerm $pin]
                break
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    return ""
}

# Remove the constant behind a port net: port buffers back to the tie cell,
# each as far as nothing else uses it.
proc drop_driver {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $name] && ![string match sg13g2_tie* $name]} {
            error "scan_stitch.tcl: [$net getName] is driven by $name, not a constant"
        }
        $driver disconnect
        set next NULL
        set input [$inst findITerm A]
        if {$input ne "NULL"} {
            set next [$input getNet]
            $input disconnect
        }
        odb::dbInst_destroy $inst
        if {$next eq "NULL" || [llength [$next getITerms]] > 1} {
            return
        }
        set net $next
    }
}

# Scan flops by domain
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list [expr {int($y / ($row_pitch * $units))}] $x $inst]
}

foreach {clock first count} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $clock]} {
        error "scan_stitch.tcl: no scan flop is clocked from $clock"
    }

    # Serpentine order: even rows west to east, odd rows east to west
    set ordered {}
    foreach row [lsort -unique -integer [lmap entry [dict get $domains $clock] {lindex $entry 0}]] {
        set members [lsearch -all -inline -index 0 -integer [dict get $domains $clock] $row]
        set members [lsort -integer -index 1 [expr {$row % 2 ? "-decreasing" : "-increasing"}] $members]
        lappend ordered {*}[lmap entry $members {lindex $entry 2}]
    }
    set length [expr {int(ceil(double([llength $ordered]) / $count))}]
    if {$length > $max_length} {
        error "scan_stitch.tcl: $clock needs chains of $length flops, over $max_length"
    }

    for {set chain 0} {$chain < $count} {incr chain} {
        set flops   [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set number  [expr {$first + $chain}]
        set scan_in [[$block findBTerm "scan_in\[$number\]"] getNet]

        # A chain must not end on a synchronizer's first stage, whose output
        # would then reach a port unsynchronized.
        set last [lindex $flops end]
        if {[regexp {first_stage|stages\\?\[0\\?\]} [$last getName]]} {
            set flops [linsert [lrange $flops 0 end-1] end-1 $last]
        }

        # The scan input gets a buffer of its own at the port, as every
        # other input has one from the flow.
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_in_buffer_$number"]
        set chain_in [odb::dbNet_create $block "scan_in_buffered_$number"]
        [$buffer findITerm A] connect $scan_in
        [$buffer findITerm X] connect $chain_in
        set port_box [[$block findBTerm "scan_in\[$number\]"] getBBox]
        $buffer setLocation [$port_box xMin] [$port_box yMin]
        $buffer setPlacementStatus PLACED

        # Link the flops
        set previous $chain_in
        foreach flop $flops {
            [$flop findITerm SCD] connect $previous
            set previous [[$flop findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_net_${number}_[$flop getName]"]
                [$flop findITerm Q] connect $previous
            }
        }

        # The RTL ties scan_out low. A buffer from the last flop takes over the
        # port net, and the tie and port buffer that drove it go.
        set port_net [[$block findBTerm "scan_out\[$number\]"] getNet]
        drop_driver $port_net
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$number"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
        $buffer setLocation {*}[[lindex $flops end] getLocation]
        $buffer setPlacementStatus PLACED
        puts "Scan chain $number: $clock, [llength $flops] flops"
    }
}
