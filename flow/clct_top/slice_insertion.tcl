# ----------------------------------------------------------------------------
# slice_insertion.tcl  Slice clock insertion read from its hand-off views
# ----------------------------------------------------------------------------

# One corner a session. The slice is linked from its hand-off netlist and
# timed with the view's parasitics at that corner. The SDC's driving cell on
# the clock port is left out, as in the Liberty view, because it added
# 0.34 ns at slow that the top's trunk does not have. The banks are read as
# macros, so that the mean covers the registers alone, as sign-off measures
# it.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
link_design clct_slice

set ::abstract_views   1
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
read_spef $::env(SLICE_SPEF)

# Clock pin slew
# The top's trunk cell drives each slice clock pin, and its slew there
# slows the slice's first tree stage. A first session reads that slew with
# the trunk cell as driver, and the second applies it alone, since a
# driving cell would also add its own delay.
set clock_port [get_ports clk]
if {![info exists ::env(CLOCK_PIN_SLEW)]} {
    set_driving_cell -lib_cell $::env(TRUNK_CELL) -pin X $clock_port
    puts [format "slew %.4f" [get_property $clock_port slew_max]]
    exit
}
set_input_transition $::env(CLOCK_PIN_SLEW) $clock_port

set insertion [mean_clock_arrival clk]
if {$insertion <= 0.0} {
    error "slice_insertion.tcl: no clock arrival at the slice's registers"
}
puts [format "%s %.4f" $::env(CORNER) $insertion]
