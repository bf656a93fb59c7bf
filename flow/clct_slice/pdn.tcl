# ----------------------------------------------------------------------------
# pdn.tcl  Slice power grid on Metal5 and TopMetal1
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$}      -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}      -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails on Metal1 under TopMetal1 straps, which are the slice's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# Banks
# ============================================================================

# The banks' VDD!, VDDARRAY! and VSS! run upright on Metal4 over the whole
# macro. Metal5 straps cross them and reach up to TopMetal1.
set bank_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend bank_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -macro -name banks -cells [lsort -unique $bank_masters] -grid_over_boundary
add_pdn_stripe  -grid banks -layer Metal5 -width 2.00 -spacing 2.00 -pitch 30.00 -offset 10.00
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
