# ----------------------------------------------------------------------------
# eco_score.tcl  Worst slack and electrical misses of a routed ECO round
# ----------------------------------------------------------------------------

# One corner and one mode a session, with the round's own extraction at the
# corner's capacitance (the nominal SPEF with its unit scaled by the
# Makefile), as the next round reads it. The Makefile compares the rounds by
# these lines and hands the best one on; it does not stand in for sign-off.
foreach lib $::env(SCORE_LIBS) {
    read_liberty $lib
}
read_db $::env(SCORE_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
read_spef $::env(SCORE_SPEF)

# Slacks in ns (the command gives seconds). Electrical misses count slew and
# capacitance only: the fanout count crashes this OpenSTA, and its report
# counts the antenna diodes that sign-off leaves aside.
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "score %s %s setup %.4f hold %.4f electrical %d" $::env(SIGNOFF_MODE) $::env(SCORE_CORNER) \
    $setup $hold $electrical]
