# ----------------------------------------------------------------------------
# corner_rc.tcl  Wire capacitance of each corner as sign-off extracts it
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal, and sign-off times the slow corner
# with their capacitance times 1.12 and the fast corner with 0.88. Repaired
# at the nominal figures, the first routed slices lost 0.7 to 1.1 ns of
# setup at sign-off on their long nets. The platform's layer figures are
# read from its own file and set again for each corner.
set corner_factors {slow 1.12 fast 0.88}

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

foreach {corner factor} $corner_factors {
    foreach line $rc_lines {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
            set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $factor}]
        } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
            set_wire_rc -corner $corner -$kind -resistance $r -capacitance [expr {$c * $factor}]
        }
    }
}
puts "Corner wire capacitance: [join $corner_factors { x }] of the nominal figures"
