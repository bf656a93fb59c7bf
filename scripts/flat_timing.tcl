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
    set line [format "%-7s %-6s %9s %12s %6s %9s %12s %6s %9s %9s %6s %6.0f  %s" $::mode $::corner \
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
#
# Mode "capture" is the scan capture cycle: one clock pulse at the scan clock
# with scan_en at 0, between two shifts. It reads the constraints of mode
# shift, which hold test_mode at 1 and set the scan clock's period, with
# scan_en then held at 0 so that every functional path is timed.
set ::clock_tree_built 1
# The SDC sets its own global 'mode', so the flat mode is kept apart.
set flat_mode $mode
if {$flat_mode eq "capture"} {
    set ::env(SIGNOFF_MODE) shift
}
sta::redirect_string_begin
read_sdc $::env(FLAT_SDC)
if {$flat_mode eq "capture"} {
    set_case_analysis 0 [get_ports scan_en]
    set ::env(SIGNOFF_MODE) $flat_mode
}
set mode $flat_mode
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
# Register clock arrival
# ============================================================================

# Latency of each register's active edge, as the port budgets measure it,
# grouped by level. Bank clock pins are counted apart, since the slices
# advance their bank clock on purpose.
ruled "Register clock arrival, clk"
set groups {}
dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "clk"} {
        continue
    }
    dict for {pin corners} $pins {
        set scope [lindex [split [sta::get_full_name $pin] /] 0]
        if {$scope ni $blocks} {
            set scope top
        }
        set kind register
        if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]]} {
            set kind bank
        }
        dict lappend groups "$scope $kind" [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
}
set all_registers {}
dict for {group times} $groups {
    if {[lindex $group 1] eq "register"} {
        lappend all_registers {*}$times
    }
}
dict set groups "all register" $all_registers

set clock_lines {}
puts [format "%-9s %-9s %6s %8s %8s %8s %8s" Level Kind Count Mean Min Max Sigma]
foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    set count [llength $times]
    set mean  [expr {[tcl::mathop::+ {*}$times] / $count}]
    set sum   0.0
    foreach time $times {
        set sum [expr {$sum + ($time - $mean) ** 2}]
    }
    set line [format "%-7s %-6s %-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $mode $corner {*}$group $count $mean \
                  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {sqrt($sum / $count)}]]
    puts [string range $line 14 end]
    lappend clock_lines $line
}
if {[info exists ::env(FLAT_CLOCKS)]} {
    set channel [open $::env(FLAT_CLOCKS) w]
    puts $channel [join $clock_lines "\n"]
    close $channel
}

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

# ============================================================================
# Slice port groups
# ============================================================================

# Worst path through each group of slice ports, split where it enters the
# receiving level. The wire across the boundary counts to the sending side.
# Times are from the mean register clock arrival of the whole design.
# test_mode and scan_en are held by case analysis in every mode, so they
# have no path.
if {[llength $blocks]} {
    ruled "Slice port groups"
    set mean_arrival [mean_clock_arrival clk]
    set period [get_property [get_clocks clk] period]
    set port_groups {
        win_*        input
        cfg_*        input
        bist_*       input
        rst_n        input
        scan_in*     input
        cand_*       output
        stat_*       output
        bist_fail*   output
        scan_out*    output
    }
    set port_lines {}
    puts [format "%-11s %-6s %9s %9s %9s %9s  %s" Group Dir Slack Sending Receiving Hold "Hold endpoint"]
    foreach {pattern direction} $port_groups {
        set pins {}
        foreach block $blocks {
            lappend pins {*}[get_pins -quiet $block/$pattern -filter "direction == $direction"]
        }
        if {![llength $pins]} {
            fail "no slice pin matches $pattern"
            continue
        }
        # A search frees the paths of the one before, so each is read at once.
        set paths [find_timing_paths -path_delay max -through $pins -group_path_count 1]
        if {![llength $paths]} {
            fail "no setup path through $pattern"
            continue
        }
        set path  [lindex $paths 0]
        set slack [get_property $path slack]
        set sending -
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            set inside [expr {[lindex [split $name /] 0] in $blocks}]
            if {($direction eq "input" && $inside) || ($direction eq "output" && !$inside)} {
                set sending [expr {[get_property $point arrival] - $mean_arrival}]
                break
            }
        }
        if {$sending eq "-"} {
            fail "the worst path through $pattern does not cross the slice boundary"
            continue
        }
        set receiving [expr {$period - $sending - $slack}]

        set holds [find_timing_paths -path_delay min -through $pins -group_path_count 1]
        if {![llength $holds]} {
            fail "no hold path through $pattern"
            continue
        }
        set hold_slack    [get_property [lindex $holds 0] slack]
        set hold_endpoint [get_full_name [get_property [lindex $holds 0] endpoint]]
        set line [format "%-7s %-6s %-11s %-6s %9.3f %9.3f %9.3f %9.3f  %s" $mode $corner $pattern $direction $slack \
                      $sending $receiving $hold_slack $hold_endpoint]
        puts [string range $line 14 end]
        lappend port_lines $line
    }
    if {[info exists ::env(FLAT_PORTS)]} {
        set channel [open $::env(FLAT_PORTS) w]
        puts $channel [join $port_lines "\n"]
        close $channel
    }
}

if {$dry_run} {
    fail "dry run: no verdict"
}
finish
