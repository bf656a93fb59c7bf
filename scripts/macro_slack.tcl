# ----------------------------------------------------------------------------
# macro_slack.tcl  Setup slack of the functional bank paths
# ----------------------------------------------------------------------------

# Functional mode at the slow corner, on the routed slice with its extracted
# parasitics. Only the functional port of each bank is judged: the BIST pins
# stay static in functional mode, and A_BM, A_BIST_BM and A_DLY are tied.
#                 pins                   paths
set pin_groups {
    address       {A_ADDR[*]}            into
    write_data    {A_DIN[*]}             into
    control       {A_MEN A_WEN A_REN}    into
    read_data     {A_DOUT[*]}            from
}
set bank_master    RM_IHPSG13_1P_512x64_c2_bm_bist
set expected_banks 4
set limit          $::env(MACRO_SLACK_LIMIT)
set ::env(SIGNOFF_MODE) func

# ============================================================================
# Design
# ============================================================================

foreach file [list $::env(MACRO_DB) $::env(MACRO_SPEF) $::env(LEVEL_SDC) {*}$::env(CORNER_LIBS)] {
    if {![file readable $file]} {
        puts "FAIL: missing $file"
        exit 1
    }
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(MACRO_DB)

# Parasitics before the constraints, so that the SDC's mean clock arrival
# is measured on the extracted clock tree
sta::redirect_string_begin
read_spef $::env(MACRO_SPEF)
set spef_messages [sta::redirect_string_end]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

set failures 0

# ============================================================================
# Parasitics
# ============================================================================

set mismatches [regexp -all -line {not found} $spef_messages]
if {$mismatches} {
    puts "FAIL: $mismatches SPEF names not found in the database"
    incr failures
}

# A driver without a net (a clock tree's dummy load) drives nothing and is
# left out. Every other driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set unannotated {}
set floating 0
foreach line $annotation {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    if {[string match */* $name] && [get_nets -quiet -of_objects [get_pins $name]] in {"" NULL}} {
        incr floating
    } else {
        lappend unannotated $name
    }
}
puts "Parasitics: [file tail $::env(MACRO_SPEF)], $floating floating drivers left out,\
      [llength $unannotated] loaded drivers not annotated"
if {[llength $unannotated]} {
    puts "FAIL: not annotated: [lrange $unannotated 0 9]"
    incr failures
}

# ============================================================================
# Banks
# ============================================================================

set banks {}
foreach cell [get_cells -hierarchical -filter "ref_name == $bank_master" *] {
    lappend banks [get_full_name $cell]
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != $expected_banks} {
    puts "FAIL: [llength $banks] instances of $bank_master, not $expected_banks"
    incr failures
}

puts ""
foreach {group patterns kind} $pin_groups {
    set text [expr {$kind eq "into" ? "register to pin" : "read data to the first register"}]
    puts [format "%-11s %-22s %s" $group $patterns $text]
}
puts "Limit: $limit ns of setup slack in mode func"
puts ""
puts [format "%-36s %-11s %5s %9s %7s %7s  %s" Bank Group Pins "Worst ns" "Under" Untimed "Worst path"]
puts [string repeat - 132]

# ============================================================================
# Slack per bank and pin group
# ============================================================================

foreach bank $banks {
    foreach {group patterns kind} $pin_groups {
        set pins {}
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet -of_objects [get_cells $bank] -filter "lib_pin_name =~ $pattern"]
        }

        # Each pin's slack is the worst over the paths into it or through it
        set under   0
        set untimed 0
        foreach pin $pins {
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack]} {
                incr untimed
            } elseif {$slack < $limit} {
                incr under
            }
        }

        set worst "none"
        set path  "no path found"
        set ends  {}
        if {[llength $pins] && $kind eq "into"} {
            set ends [find_timing_paths -path_delay max -to $pins]
        } elseif {[llength $pins]} {
            set ends [find_timing_paths -path_delay max -through $pins]
        }
        foreach end $ends {
            if {$worst eq "none" || [get_property $end slack] < $worst} {
                set worst [format %.3f [get_property $end slack]]
                set path  "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
            }
        }

        set verdict ""
        if {$under || $untimed || $worst eq "none"} {
            set verdict "  FAIL"
            incr failures
        }
        puts [format "%-36s %-11s %5d %9s %7d %7d  %s%s" $bank $group [llength $pins] $worst $under $untimed \
                  $path $verdict]
    }
}

if {$failures} {
    puts "\nmacro_slack: FAIL ($failures failures)"
    exit 1
}
puts "\nmacro_slack: every functional bank path has at least $limit ns of setup slack"
