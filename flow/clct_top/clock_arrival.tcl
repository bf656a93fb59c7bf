# ----------------------------------------------------------------------------
# clock_arrival.tcl  Slice clock pins against the top registers' mean
# ----------------------------------------------------------------------------

# One corner a session. Each slice clock pin should lead the top registers'
# mean arrival by the slice's own insertion delay, so that slice and top
# registers meet at one mean arrival. A pin more than the tolerance off
# fails.
set tolerance 0.125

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

set corner $::env(CORNER)
set file [open $::env(SLICE_INSERTION)]
set insertion [dict get [read $file] $corner]
close $file

set mean [mean_clock_arrival clk]
puts [format "Corner %s, mode %s: top registers' mean arrival %.3f ns, slice insertion %.3f ns" \
          $corner $::env(SIGNOFF_MODE) $mean $insertion]
puts [format "%-10s %10s %10s %10s" Slice "Pin (ns)" "Lead (ns)" "Error (ns)"]
set failures 0
foreach index {0 1 2 3} {
    set pin     [get_pins u_slice$index/clk]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    set lead    [expr {$mean - $arrival}]
    set error   [expr {$lead - $insertion}]
    puts [format "u_slice%-3d %10.3f %10.3f %+10.3f" $index $arrival $lead $error]
    if {abs($error) > $tolerance} {
        incr failures
    }
}
if {$failures > 0} {
    puts "FAIL: $failures slice clock pins more than $tolerance ns off"
    exit 1
}
puts "clock_arrival: every slice clock pin within $tolerance ns at $corner"
