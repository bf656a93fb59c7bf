# ----------------------------------------------------------------------------
# pdn.tcl  Top power grid on TopMetal1 and TopMetal2
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails on Metal1, TopMetal1 straps over the band and TopMetal2 straps across
# the whole top, which are its supply pins. TopMetal2 stays 4 um wide, under
# the 5 um above which its wide-line spacing applies.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe  -grid core -layer TopMetal2 -width 4.00 -pitch 60.00 -offset 20.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# Slices
# ============================================================================

# Each slice's supply pins are its TopMetal1 straps, joined from TopMetal2.
define_pdn_grid -macro -name slices -cells clct_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}
