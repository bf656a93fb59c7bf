# ----------------------------------------------------------------------------
# slice_insertion.tcl  Mean clock arrival at the routed slice's registers
# ----------------------------------------------------------------------------

# One corner a session, through the slice's built tree and its extracted
# parasitics, measured as sign-off measures the mean arrival. The top's clock
# plan delivers each slice clock pin this much ahead of its own registers.
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(SLICE_DB)
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
read_spef $::env(SLICE_SPEF)

set insertion [mean_clock_arrival clk]
if {$insertion <= 0.0} {
    error "slice_insertion.tcl: no clock arrival at the slice's registers"
}
puts [format "%s %.4f" $::env(CORNER) $insertion]
