# ----------------------------------------------------------------------------
# clct_top.sdc  Top constraints for every mode
# ----------------------------------------------------------------------------

# ============================================================================
# Mode
# ============================================================================

# Mode "flow" is the one the layout flow reads. It leaves test_mode and scan_en
# free, so that placement and repair see functional and shift paths at once.
#                 clk_ns   test_mode  scan_en  mbist_en
set mode_table {
    func        { 8.3166   0          0        0       }
    mbist       { 8.3166   0          0        1       }
    shift       { 20.0     1          1        0       }
    flow        { 8.3166   free       free     0       }
}
set mode $::env(SIGNOFF_MODE)
if {![dict exists $mode_table $mode]} {
    error "clct_top.sdc: unknown mode '$mode'"
}
lassign [dict get $mode_table $mode] clk_period test_mode_value scan_en_value mbist_en_value
set pclk_period 20.0

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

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
    # test_mode selects the reset synchronizer bypass: 0 in func and mbist, 1 in shift
    set_case_analysis $test_mode_value [get_ports test_mode]

    # scan_en selects the scan data of every flop and opens the clock gates in shift
    set_case_analysis $scan_en_value [get_ports scan_en]
}

# mbist_en is a static level for the whole run: 1 in mbist, 0 in the other modes
set_case_analysis $mbist_en_value [get_ports mbist_en]

# Slice outputs tied low
# With three or four templates a key, bit 2 of each candidate's template index
# is always 0. The slice ties it low, so its timing view has no arc to that
# pin and the top register behind it would count as unconstrained. A view
# without any arc (the slice's ports alone, before it is laid out) is left
# as it is, and any other output without an arc is an error in the view.
set slice_outputs [get_pins -quiet -of_objects [get_cells -quiet u_slice*] -filter "direction == output"]
set tied_outputs  {}
foreach pin $slice_outputs {
    if {[llength [get_timing_edges -to $pin]] == 0} {
        lappend tied_outputs $pin
    }
}
if {[llength $tied_outputs] < [llength $slice_outputs]} {
    foreach pin $tied_outputs {
        if {![string match {*/cand_*\[9\]} [get_full_name $pin]]} {
            error "clct_top.sdc: slice output [get_full_name $pin] has no timing arc"
        }
        # Template index bit 2, tied low in the slice
        set_case_analysis 0 $pin
    }
}

# ============================================================================
# Core clock interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set at_clk  [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# Hit words, registered at the pins
set_input_delay {*}$at_clk -max 3.3 [get_ports {hit_*}]
set_input_delay {*}$at_clk -min 0.0 [get_ports {hit_*}]

# Primitives, straight from the output register
set_output_delay {*}$at_clk -max 3.3 [get_ports {prim_*}]
set_output_delay {*}$at_clk -min 0.0 [get_ports {prim_*}]

# Core reset, test pins, BIST status and the clk scan chains 0 to 18
# Board-level signals with no budget of their own get 30% of the period.
set board_clk    [expr {0.3 * $clk_period}]
set clk_test_in  [get_ports {rst_n test_mode scan_en}]
set test_enables [get_ports {test_mode scan_en}]
set clk_test_out [get_ports {mbist_done mbist_fail}]
for {set chain 0} {$chain < 19} {incr chain} {
    lappend clk_test_in  [get_ports "scan_in\[$chain\]"]
    lappend clk_test_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$at_clk -max $board_clk $clk_test_in
set_input_delay  {*}$at_clk -min 0.0        $clk_test_in
set_output_delay {*}$at_clk -max $board_clk $clk_test_out
set_output_delay {*}$at_clk -min 0.0        $clk_test_out

# ============================================================================
# APB clock interfaces
# ============================================================================

# APB bus, 10 ns each way
set apb_inputs [get_ports {apb_*} -filter "direction == input"]
set_input_delay  {*}$at_pclk -max 10.0 $apb_inputs
set_input_delay  {*}$at_pclk -min 0.0  $apb_inputs
set_output_delay {*}$at_pclk -max 10.0 [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$at_pclk -min 0.0  [get_ports {apb_rdata[*] apb_ready apb_slverr}]

# APB reset and the pclk scan chain 19, 30% of the period
set board_pclk [expr {0.3 * $pclk_period}]
set_input_delay  {*}$at_pclk -max $board_pclk [get_ports presetn]
set_input_delay  {*}$at_pclk -min 0.0         [get_ports presetn]
set_input_delay  {*}$at_pclk -max $board_pclk [get_ports {scan_in[19]}]
set_input_delay  {*}$at_pclk -min 0.0         [get_ports {scan_in[19]}]
set_output_delay {*}$at_pclk -max $board_pclk [get_ports {scan_out[19]}]
set_output_delay {*}$at_pclk -min 0.0         [get_ports {scan_out[19]}]

# Test pins in the flow's mode
# Left free, test_mode and scan_en reach both domains, so they carry both
# clocks. Each is a static level where it meets the domain of the other clock.
if {$test_mode_value eq "free"} {
    set_input_delay {*}$at_pclk -max $board_pclk $test_enables -add_delay
    set_input_delay {*}$at_pclk -min 0.0         $test_enables -add_delay
    # Static test levels into the APB domain
    set_false_path -from [get_clocks clk] -through $test_enables -to [get_clocks pclk]
    # Static test levels into the core domain
    set_false_path -from [get_clocks pclk] -through $test_enables -to [get_clocks clk]
}

# ============================================================================
# Crossings between pclk and clk
# ============================================================================

# The APB slave hands each access to the core over a request and acknowledge
# handshake through two-flop synchronizers, and holds address, write data and
# read data stable while they cross. One clk period bounds every crossing, so
# that a held word settles well before the synchronized strobe that takes it.
# The clocks are unrelated, so none of these paths has a hold check.

# Destination registers; each crossing starts on the other clock.
set request_to  [get_cells {u_regfile.u_request_sync.first_stage*}]
set access_to   [get_cells {u_regfile.access_*}]
set status_to   [get_cells {u_apb.u_ack_sync.first_stage* u_apb.u_alive_sync.first_stage*}]
set response_to [get_cells {u_apb.apb_rdata* u_apb.apb_slverr*}]

# Request level into the core's synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to $request_to
# Request level: unrelated clocks, no hold check
set_false_path -hold -from [get_clocks pclk] -to $request_to

# Address, write data and write flag, held until the core takes them after the synchronized request
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to $access_to
# Held request fields: unrelated clocks, no hold check
set_false_path -hold -from [get_clocks pclk] -to $access_to

# Acknowledge and core-alive levels into the APB slave's synchronizers
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $status_to
# Acknowledge and core-alive levels: unrelated clocks, no hold check
set_false_path -hold -from [get_clocks clk] -to $status_to

# Read data and read error, held until the APB slave takes them after the synchronized acknowledge
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $response_to
# Held response: unrelated clocks, no hold check
set_false_path -hold -from [get_clocks clk] -to $response_to
