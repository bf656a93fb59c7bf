# ----------------------------------------------------------------------------
# supplies.tcl  Supply pins of cells added since the power grid
# ----------------------------------------------------------------------------

# Repair, port and scan buffers come after the grid's own global_connect.
global_connect
