# ----------------------------------------------------------------------------
# check_placed.tcl  Placed level against constraints, macros and supplies
# ----------------------------------------------------------------------------

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL: $text"
}

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set mode  $::env(SIGNOFF_MODE)

# ============================================================================
# Constraints
# ============================================================================

# A name that matches nothing only warns while the SDC is read.
sta::redirect_string_begin
read_sdc $::env(LEVEL_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "$mode: $line"
    }
}

# Exceptions that no path goes through
proc exception_arguments {args} {
    return $args
}
set written [file join [file dirname $::env(PLACED_DB)] check_placed_$mode.sdc]
write_sdc -no_timestamp $written
set sdc [open $written]
set exceptions 0
foreach line [split [read $sdc] "\n"] {
    if {![regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s} $line -> command]} {
        continue
    }
    incr exceptions
    set arguments [eval [string map [list $command exception_arguments] $line]]
    set query {}
    foreach flag {-from -through -to} {
        set index [lsearch -exact $arguments $flag]
        if {$index >= 0} {
            lappend query $flag [lindex $arguments [expr {$index + 1}]]
        }
    }
    set side [expr {[lsearch -exact $arguments -hold] >= 0 ? "min" : "max"}]
    if {[llength [find_timing_paths {*}$query -path_delay $side -unconstrained]] == 0} {
        fail "$mode: no path for $line"
    }
}
close $sdc

# Unconstrained endpoints, unclocked registers, missing delays and loops
sta::redirect_string_begin
check_setup -verbose
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
    fail "$mode: check_setup\n$messages"
}
puts "Constraints ($mode): $exceptions exceptions checked"

# ============================================================================
# Macros
# ============================================================================

set grid   [[ord::get_db_tech] getManufacturingGrid]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name is turned [$inst getOrient]"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
puts "Macros: [llength $macros] checked"

# ============================================================================
# Supplies
# ============================================================================

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open > 10} {
    fail "[expr {$open - 10}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {[catch {check_power_grid -net [$net getName]} connected] || !$connected} {
        fail "grid of [$net getName] is not connected: $connected"
    }
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "check_placed: $failures failures in mode $mode"
    exit 1
}
puts "check_placed: mode $mode clean"
