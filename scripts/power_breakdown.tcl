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
proc is_macro {inst} {
    set cell [get_lib_cells -of_objects $inst]
    expr {$cell eq "" || ![string match sg13g2_* [get_name $cell]]}
}

set network [dict create]
set sinks   [dict create]
set todo    {}
foreach name $::env(POWER_CLOCKS) {
    foreach port [get_ports -quiet $name] {
        lappend todo [list [get_nets -of_objects $port] port:$name]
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
            set next [get_nets -quiet -of_objects $output]
            if {$next ne ""} {
                lappend todo [list $next $name]
            }
        }
    }
}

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

dict for {name pins} $sinks {
    if {![dict exists $flops $name]} continue
    set inst [dict get $flops $name]
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] in $pins} continue
        sta::set_power_pin_activity $pin 0 [lindex [get_property $pin activity] 1]
    }
}
foreach row $rows {
    lassign $row inst name kind driver clock_pins internal switching leakage
    set clock_only 0
    if {$kind eq "sequential" && [dict exists $sinks $name]} {
        set clock_only [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
    }
    puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] $kind [string map {\\ {}} $driver] $clock_pins \
                           $internal $switching $leakage $clock_only] \t]
}
close $table

puts "CLOCK NETWORK [dict size $network] cells, [dict size $sinks] sink instances"
puts "WROTE $out/instances.tsv"
