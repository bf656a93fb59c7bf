# ----------------------------------------------------------------------------
# report_placed.tcl  Worst setup paths of a placed level
# ----------------------------------------------------------------------------

# Slow corner alone, with OCV and uncertainty from the level's own SDC and
# wires estimated from placement. Hold waits for the clock tree.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(LEVEL_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Summary
puts "Mode $::env(SIGNOFF_MODE), corner slow, setup"
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "Violating endpoints: [sta::endpoint_violation_count max]"

# Worst endpoints, one line each
report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 3

# Banks: register to macro pins, and read data to the first register
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [sta::find_instance [$inst getName]]
    }
}
if {[llength $banks] > 0} {
    puts "\nWorst path into the bank pins"
    report_checks -path_delay max -to [get_pins -of_objects $banks -filter "direction == input"] \
        -format full_clock_expanded -digits 3
    puts "\nWorst path from the bank read data"
    report_checks -path_delay max -through [get_pins -of_objects $banks -filter "direction == output"] \
        -format full_clock_expanded -digits 3
}

# Worst paths in full
puts "\nWorst paths"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3
