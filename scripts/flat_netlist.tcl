# ----------------------------------------------------------------------------
# flat_netlist.tcl  Netlist of a routed level for flat timing
# ----------------------------------------------------------------------------

# The flow's 6_final.v leaves out the antenna diodes, which its SPEF still
# names. Read with -path, such a SPEF then loses every net with a diode, so
# the netlist is written here from the database with the diodes kept.
# Fill and decap cells have no signal pin and are left out.
if {![file readable $::env(NETLIST_DB)]} {
    puts "FAIL: missing $::env(NETLIST_DB)"
    exit 1
}
read_db $::env(NETLIST_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
