# ----------------------------------------------------------------------------
# power_breakdown.tcl  Power of a sign-off run by instance kind
# ----------------------------------------------------------------------------

# ============================================================================
# Sign-off power inputs
# ============================================================================

foreach file [list {*}$::env(POWER_LIBS) $::env(POWER_ODB) $::env(POWER_SPEF) $::env(POWER_PORTS) \
                  $::env(POWER_ACTIVITY)] {
    if {![file readable $file]} {
        puts "FAIL: missing $file"
        exit 1
    }
}
set out $::env(POWER_OUT)
file mkdir $out

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_ODB)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

# The activity file fills an array in this namespace and then annotates
# every pin and port from it.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# ============================================================================
# Tool report
# ============================================================================

report_power -digits 6

# ============================================================================
# Clock network
# ============================================================================

# Traced from the clock ports through every cell that is not a register or a
# macro, so buffers, inverters, clock gates and dummy loads are all clock
# network. A flop or macro clock pin ends the trace and is a sink of the cell
# that drives its net.
set flops [dict create]
foreach inst [all_registers -edge_triggered -cells] {
    dict set flops [get_full_name $inst] $inst
}
# Macros are the cells outside the kit's standard-cell library
proc is_macro {inst} {
    set cell [get_lib_cells -of_objects $inst]
    expr {$cell eq "" || ![string match sg13g2_* [get_name $cell]]}
}

set network [dict create]
set sinks   [dict create]
set todo    {}
foreach name $::env(POWER_CLOCKS) {
    foreach net [get_nets -quiet $name] {
        lappend todo [list $net port:$name]
    }
}
while {[llength $todo]} {
    lassign [lindex $todo 0] net driver
    set todo [lrange $todo 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[dict exists $flops $name] || [is_macro $inst]} {
            dict lappend sinks $name $driver [get_property $pin lib_pin_name]
            continue
        }
        if {[dict exists $network $name]} continue
        dict set network $name $driver
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            if {[$output net] ne "NULL"} {
                lappend todo [list [$output net] $name]
            }
        }
    }
}

if {[dict size $network] == 0} {
    puts "FAIL: no clock network from $::env(POWER_CLOCKS)"
    exit 1
}
set untraced [expr {[dict size $flops] - [llength [lmap name [dict keys $sinks] {
    if {[dict exists $flops $name]} { set name } else continue
}]]}]

# ============================================================================
# Instance table
# ============================================================================

# A flop's clock-only power is its internal power with every pin but the
# clock at rest. It is written after the whole table, since it changes the
# annotation.
set table [open $out/instances.tsv w]
puts $table [join {instance cell kind clock_driver clock_pins internal_w switching_w leakage_w clock_only_w} \t]
set rows {}
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    if {[dict exists $network $name]} {
        set kind clock
        set driver [dict get $network $name]
    } elseif {[is_macro $inst]} {
        set kind macro
        set driver -
    } elseif {[dict exists $flops $name]} {
        set kind sequential
        set driver -
    } else {
        set kind combinational
        set driver -
    }
    set clock_pins {}
    if {[dict exists $sinks $name]} {
        foreach {sink_driver pin} [dict get $sinks $name] {
            set driver $sink_driver
            lappend clock_pins $pin
        }
    }
    lappend rows [list $inst $name $kind $driver [join [lsort -unique $clock_pins] ,] \
                      {*}[lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]]
}

# Every duty is read before the first change, since a read after a change
# propagates the whole annotation again.
set rest {}
dict for {name pins} $sinks {
    if {![dict exists $flops $name]} continue
    foreach pin [get_pins -of_objects [dict get $flops $name]] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] in $pins} continue
        lappend rest $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $rest {
    sta::set_power_pin_activity $pin 0 $duty
}
set count [dict create]
set sum   [dict create]
foreach kind {macro sequential clock combinational} {
    dict set count $kind 0
    dict set sum $kind {internal 0.0 switching 0.0 leakage 0.0}
}
foreach row $rows {
    lassign $row inst name kind driver clock_pins internal switching leakage
    set clock_only 0
    if {$kind eq "sequential" && [dict exists $sinks $name]} {
        set clock_only [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
    }
    puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] $kind [string map {\\ {}} $driver] $clock_pins \
                           $internal $switching $leakage $clock_only] \t]
    dict incr count $kind
    foreach column {internal switching leakage} {
        dict set sum $kind $column [expr {[dict get $sum $kind $column] + [set $column]}]
    }
}
close $table

# ============================================================================
# Sums by kind
# ============================================================================

set total 0.0
dict for {kind columns} $sum {
    set total [expr {$total + [tcl::mathop::+ {*}[dict values $columns]]}]
}
set report [open $out/kinds.txt w]
foreach channel [list stdout $report] {
    puts $channel [format "%-14s %9s %10s %10s %10s %10s %6s" Kind Instances Internal Switching Leakage Total Share]
    puts $channel [format "%-14s %9s %10s %10s %10s %10s %6s" "" "" mW mW mW mW %]
    foreach kind {macro sequential clock combinational} {
        set values [lmap column {internal switching leakage} { expr {1e3 * [dict get $sum $kind $column]} }]
        set all [tcl::mathop::+ {*}$values]
        puts $channel [format "%-14s %9d %10.4f %10.4f %10.4f %10.4f %6.1f" $kind [dict get $count $kind] {*}$values \
                           $all [expr {100.0 * $all / (1e3 * $total)}]]
    }
    puts $channel [format "%-14s %9s %10s %10s %10s %10.4f" total "" "" "" "" [expr {1e3 * $total}]]
}
close $report
puts "CLOCK NETWORK [dict size $network] cells, [dict size $sinks] sinks, $untraced flops off the traced clocks"
