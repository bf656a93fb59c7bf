# ----------------------------------------------------------------------------
# check_bank_clock.tcl  Bank clock advance over the bank pin registers
# ----------------------------------------------------------------------------

# One corner and mode a session. CHECK_DB is the design after the tree,
# CORNER_LIBS its corner's Liberty, CORNER slow or fast, and SPEF, when
# given, the extracted parasitics; placement estimates, with clock wires on
# Metal4 as routed, stand in otherwise.
# Each arrival is taken midway between its early and late value. A bank's
# advance is its pin registers' earliest arrival less the later of its two
# clock pins.
set minimum_advance [dict create slow 0.85 fast 0.35]
set corner $::env(CORNER)
set mode   $::env(SIGNOFF_MODE)
if {![dict exists $minimum_advance $corner]} {
    error "check_bank_clock.tcl: unknown corner '$corner'"
}

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
}

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "check_bank_clock.tcl: no clock arrives at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

set failures 0
set banks    0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr banks
    set name [$inst getName]

    # Clock pins
    set macro_arrival {}
    foreach pin {A_CLK A_BIST_CLK} {
        lappend macro_arrival [arrival [get_pins "$name/$pin"]]
    }
    set macro_arrival [tcl::mathfunc::max {*}$macro_arrival]

    # Pin registers: the flops that launch into the bank's inputs, back
    # through buffers and delay cells
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} {
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver NULL
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[$driver findITerm CLK] ne "NULL"} {
                lappend registers [get_pins "[$driver getName]/CLK"]
                break
            }
            if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] == 0} {
        puts "FAIL: $name has no pin registers"
        incr failures
        continue
    }
    set register_arrival [tcl::mathfunc::min {*}[lmap pin $registers {arrival $pin}]]
    set advance [expr {$register_arrival - $macro_arrival}]
    set verdict [expr {$advance >= [dict get $minimum_advance $corner] ? "ok" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%-4s %-5s %-6s %s: clock pins %.3f ns, %d pin registers from %.3f ns, advance %.3f ns" \
              $verdict $corner $mode $name $macro_arrival [llength $registers] $register_arrival $advance]
}
if {$banks != 4} {
    puts "FAIL: $banks banks found, not 4"
    incr failures
}

if {$failures} {
    puts "check_bank_clock: $failures failures at $corner in mode $mode"
    exit 1
}
puts "check_bank_clock: $corner $mode clean"
