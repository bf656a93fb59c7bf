# ----------------------------------------------------------------------------
# clct_slice.sdc  Slice constraints for every mode
# ----------------------------------------------------------------------------

# ============================================================================
# Mode
# ============================================================================

# Mode "flow" is the one the layout flow reads. It leaves test_mode and scan_en
# free, so that placement and repair see functional and shift paths at once.
#                 clk_ns   test_mode  scan_en
set mode_table {
    func        { 8.3166   0          0       }
    mbist       { 8.3166   0          0       }
    shift       { 20.0     1          1       }
    flow        { 8.3166   free       free    }
}
set mode $::env(SIGNOFF_MODE)
if {![dict exists $mode_table $mode]} {
    error "clct_slice.sdc: unknown mode '$mode'"
}
lassign [dict get $mode_table $mode] clk_period test_mode_value scan_en_value

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Drivers and loads
# ============================================================================

# The hand-off views leave every port undriven, because write_timing_model
# would count the driver into every arc of the view.
if {![info exists ::abstract_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ============================================================================
# Case analysis
# ============================================================================

if {$test_mode_value ne "free"} {
    # test_mode selects the reset retiming bypass: 0 in func and mbist, 1 in shift
    set_case_analysis $test_mode_value [get_ports test_mode]

    # scan_en selects the scan data of every flop and opens the clock gates in shift
    set_case_analysis $scan_en_value [get_ports scan_en]
}

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# Slice ports are registered on both sides of the boundary. The outside part of
# each path (the top register's clock-to-output and the route across the band
# to the slice edge) gets 35% of the period, 2.911 ns at 8.3166 ns and 7.0 ns in
# shift. The slice keeps the other 65% for its port buffer and register.
set outside [expr {0.35 * $clk_period}]

# Window words
set_input_delay {*}$at_clk -max $outside [get_ports {win_*}]
set_input_delay {*}$at_clk -min 0.0      [get_ports {win_*}]

# Configuration
set_input_delay {*}$at_clk -max $outside [get_ports {cfg_*}]
set_input_delay {*}$at_clk -min 0.0      [get_ports {cfg_*}]

# Candidates and parity events
set_output_delay {*}$at_clk -max $outside [get_ports {cand_* stat_*}]
set_output_delay {*}$at_clk -min 0.0      [get_ports {cand_* stat_*}]

# BIST command and result
set bist_inputs [get_ports {bist_*} -filter "direction == input"]
set_input_delay  {*}$at_clk -max $outside $bist_inputs
set_input_delay  {*}$at_clk -min 0.0      $bist_inputs
set_output_delay {*}$at_clk -max $outside [get_ports {bist_fail[*]}]
set_output_delay {*}$at_clk -min 0.0      [get_ports {bist_fail[*]}]

# Core reset, already synchronized at the top
set_input_delay {*}$at_clk -max $outside [get_ports rst_n]
set_input_delay {*}$at_clk -min 0.0      [get_ports rst_n]

# Test
set_input_delay  {*}$at_clk -max $outside [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  {*}$at_clk -min 0.0      [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$at_clk -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk -min 0.0      [get_ports {scan_out[*]}]
