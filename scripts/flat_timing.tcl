# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top with its slices linked
# ----------------------------------------------------------------------------

# One mode and one corner a session. With a second corner loaded, OpenSTA
# mixes the corners' clock latencies, which hides hold misses.
set start        [clock milliseconds]
set mode         $::env(SIGNOFF_MODE)
set corner       $::env(CORNER)
set design       $::env(FLAT_DESIGN)
set blocks       $::env(FLAT_INSTANCES)
set block_module clct_slice
set dry_run      [expr {$::env(FLAT_DRY_RUN) eq "1"}]
set failures     {}
set figures      [dict create setup_wns - setup_tns - setup_violations - hold_wns - hold_tns - hold_violations - \
                      boundary_setup - boundary_hold - unannotated -]

proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

# One summary line, also when the session stops early
proc finish {} {
    set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
    if {$::dry_run} {
        set verdict "DRY-RUN"
    }
    set seconds [expr {([clock milliseconds] - $::start) / 1000.0}]
    set line [format "%-6s %-6s %9s %12s %6s %9s %12s %6s %9s %9s %6s %6.0f  %s" $::mode $::corner \
                  {*}[dict values $::figures] $seconds $verdict]
    set channel [open $::env(FLAT_SUMMARY) w]
    puts $channel $line
    close $channel
    puts "\n$line"
    exit [expr {$verdict ne "PASS"}]
}

proc ruled {title} {
    puts "\n[string repeat = 78]\n$title\n[string repeat = 78]"
}

# ============================================================================
# Inputs
# ============================================================================

ruled "$design, mode $mode, corner $corner"
set spefs {}
if {$::env(FLAT_SPEF) ne "" || !$dry_run} {
    lappend spefs top $::env(FLAT_SPEF)
}
foreach block $blocks {
    lappend spefs $block $::env(FLAT_BLOCK_SPEF)
}
if {$dry_run} {
    puts "Dry run: parasitics and netlists are incomplete, so no figure below is a result."
}
foreach file [list {*}$::env(FLAT_NETLISTS) {*}$::env(CORNER_LIBS) $::env(FLAT_SDC) {*}[dict values $spefs]] {
    puts "Input $file"
    if {$file eq "" || ![file readable $file]} {
        fail "missing input '$file'"
    }
}
if {[llength $failures]} {
    finish
}

# ============================================================================
# Design
# ============================================================================

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $design

set linked {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $block_module" *] {
    lappend linked [get_full_name $cell]
}
puts "Cells: [llength [get_cells -hierarchical *]], $block_module instances: [lsort $linked]"
if {[lsort $linked] ne [lsort $blocks]} {
    fail "$block_module instances are {[lsort $linked]}, not {$blocks}"
    finish
}

# ============================================================================
# Parasitics and constraints
# ============================================================================

# Each level's SPEF names its own nets. OpenSTA joins a net that crosses a
# slice port from the two SPEFs at the hierarchical pin.
ruled "Parasitics"
dict for {scope file} $spefs {
    sta::redirect_string_begin
    if {$scope eq "top"} {
        read_spef $file
    } else {
        read_spef -path $scope $file
    }
    set missing [regexp -all -line {not found} [sta::redirect_string_end]]
    puts [format "%-9s %s: %d names not found" $scope $file $missing]
    if {$missing} {
        fail "$missing names of $file not found under $scope"
    }
}

# Read after the SPEFs, so that the mean clock arrival of the port budgets is
# measured on the extracted trees
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(FLAT_SDC)
set sdc_messages [string trim [sta::redirect_string_end]]
if {$sdc_messages ne ""} {
    puts "Constraints:\n$sdc_messages"
}
set unmatched [regexp -all -line {not found} $sdc_messages]
if {$unmatched} {
    fail "$unmatched names of $::env(FLAT_SDC) match nothing in the flat netlist"
}

# Annotation by the SPEF that owns each driver. A driver without a net (a
# clock tree's dummy load) drives nothing and is left out, as is an input
# port that nothing reads (the low APB address bits).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set section unannotated
set scopes [list top {*}$blocks]
foreach scope $scopes {
    set drivers($scope,unannotated) {}
    set drivers($scope,partial)     {}
    set drivers($scope,floating)    {}
}
foreach line $annotation {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
        set section [expr {$partially eq "" ? "unannotated" : "partial"}]
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set scope [lindex [split $name /] 0]
    if {$scope ni $blocks} {
        set scope top
    }
    if {[string match */* $name]} {
        set floating [expr {[get_nets -quiet -of_objects [get_pins $name]] in {"" NULL}}]
    } else {
        set net      [get_nets -quiet $name]
        set floating [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] == 0}]
    }
    if {$section eq "unannotated" && $floating} {
        lappend drivers($scope,floating) $name
    } else {
        lappend drivers($scope,$section) $name
    }
}
puts [format "\n%-9s %12s %12s %12s" SPEF Unannotated Partial Floating]
foreach scope $scopes {
    puts [format "%-9s %12d %12d %12d" $scope [llength $drivers($scope,unannotated)] \
              [llength $drivers($scope,partial)] [llength $drivers($scope,floating)]]
}
set limit $::env(FLAT_UNANNOTATED_LIMIT)
set total 0
foreach scope $scopes {
    set missing [concat $drivers($scope,unannotated) $drivers($scope,partial)]
    incr total [llength $missing]
    if {[llength $missing] > $limit} {
        fail "[llength $missing] drivers under $scope are not fully annotated (limit $limit): [lrange $missing 0 4]"
    }
}
dict set figures unannotated $total

# ============================================================================
# Setup and hold
# ============================================================================

# Setup counts recovery checks too, and hold counts removal checks
foreach {check side} {setup max hold min} {
    ruled "[string totitle $check], mode $mode, corner $corner"
    set wns [worst_slack -$side]
    if {![string is double -strict $wns] || $wns > 1e29} {
        fail "no constrained $check path"
        continue
    }
    dict set figures ${check}_wns        [format %.3f $wns]
    dict set figures ${check}_tns        [format %.3f [total_negative_slack -$side]]
    dict set figures ${check}_violations [sta::endpoint_violation_count $side]
    puts "WNS [dict get $figures ${check}_wns] ns, TNS [dict get $figures ${check}_tns] ns,\
          [dict get $figures ${check}_violations] violating endpoints"
    if {$wns < 0} {
        fail "$check misses by [format %.3f [expr {-$wns}]] ns at [dict get $figures ${check}_violations] endpoints"
    }
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 3
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3
}

# ============================================================================
# Paths across the slice boundary
# ============================================================================

# Every slice pin but the clock; for a level run alone, its own ports
if {[llength $blocks]} {
    set boundary {}
    foreach pin [get_pins -of_objects [get_cells $blocks]] {
        if {[lindex [split [get_full_name $pin] /] end] ne "clk"} {
            lappend boundary $pin
        }
    }
} else {
    set boundary [concat [all_inputs -no_clocks] [all_outputs]]
}
foreach {check side} {setup max hold min} {
    ruled "[string totitle $check] across the slice boundary"
    set ends [find_timing_paths -path_delay $side -through $boundary]
    if {![llength $ends]} {
        fail "no $check path across the slice boundary"
        continue
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    dict set figures boundary_$check [format %.3f $worst]
    report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -format end -digits 3
    report_checks -path_delay $side -through $boundary -format full_clock_expanded -fields {slew cap fanout} -digits 3
}

if {$dry_run} {
    fail "dry run: no verdict"
}
finish
