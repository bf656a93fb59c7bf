# ----------------------------------------------------------------------------
# route_repair.tcl  Timing repair after the antenna diodes
# ----------------------------------------------------------------------------

# The flow repairs timing at global route before it adds antenna diodes. In
# the first routed slice the diodes and jumpers took the worst setup slack
# from +0.05 to -0.61 ns, so repair runs again on the final global routes,
# at sign-off's corner capacitance, and the antennas are checked once more
# after it.
source [file join [file dirname [info script]] corner_rc.tcl]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
repair_design_helper
repair_timing_helper

# New and resized cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt

# Antennas of the rerouted nets
repair_antennas -iterations 1
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_after_repair.log

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
