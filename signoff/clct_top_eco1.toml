# ----------------------------------------------------------------------------
# clct_top_eco1.toml  Sign-off of the top after the TRIGGER_COUNT ECO
# ----------------------------------------------------------------------------
include  = "signoff/clct_top_eco1.limits.toml"
design   = "designs/clct_top_eco1.json"

# The kit's latch-up rules (LU.c) run flat on one thread over the whole die,
# over an hour here, so every tool's time-out is lengthened.
patience = 4

# The slice's hand-off views; CI's early run names the placed slice's views instead
[vars]
slice_views = "build/clct_slice/views"

# The patched RTL synthesized by the top's own flow is the reference for
# equivalence. The layout is release 1.0's routed top with the ECO applied.
[files]
synth = "build/clct_top/results/ihp-sg13g2/clct_top/eco1/1_2_yosys.v"
odb   = "build/clct_top/results/ihp-sg13g2/clct_top/eco1/6_final.odb"
gds   = "build/clct_top/results/ihp-sg13g2/clct_top/eco1/6_final.gds"

# ============================================================================
# Frozen start
# ============================================================================

# No start cell is removed, since the read leg joins the frozen cones at the
# registers' inputs, so the list of exceptions is empty.
[frozen]
start  = "build/clct_top/results/ihp-sg13g2/clct_top/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = []
reason = "release 1.0's routed top; the ECO adds cells in free sites and moves none"

# Goals from the trial of the ECO script in runs/eco1.rst (trial10): 166
# cells added and 366 nets routed again, with about a fifth of headroom
[[goal]]
figure = "cells_added"
max    = 200                        # 18 flops, 110 cone cells, read leg, taps, buffers and repair

[[goal]]
figure = "cells_removed"
max    = 0                          # the read leg joins the frozen cones at the registers

[[goal]]
figure = "cells_moved"
max    = 0                          # every frozen cell is locked while the new ones are placed

[[goal]]
figure = "cells_resized"
max    = 0                          # repair holds every frozen cell

[[goal]]
figure = "nets_rerouted"
max    = 450                        # 219 changed nets and the neighbours that the router moves

[[mode]]
name = "func"
sdc  = ["constraints/clct_top/clct_top.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/clct_top/clct_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clct_top/clct_top.sdc"]

[[timing.port]]
name      = "hit_*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]

[[timing.port]]
name      = "prim_*"
modes     = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name       = "*"
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", fast = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib", typical = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" }

[[macro]]
name = "clct_slice"
lef  = "$slice_views/clct_slice.lef"
gds  = "$slice_views/clct_slice.gds"
lib  = { slow = "$slice_views/clct_slice_slow.lib", fast = "$slice_views/clct_slice_fast.lib", typical = "$slice_views/clct_slice_typ.lib" }

# ============================================================================
# Netlist
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports only"

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "every register is a 32-bit word at a byte address that is a multiple of 4, so the two low address bits select nothing"

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_regfile.ack", "u_regfile.core_alive"]
reason = "request and acknowledge of the four-phase APB handshake, and the core domain's alive flag, each cross through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.write", "u_apb.write_data", "u_apb.address"]
reason = "held stable by the APB slave while its request is high; the register file takes them on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.read_data", "u_regfile.read_error"]
reason = "held stable by the register file while its acknowledge is high; the APB slave takes them on the synchronised acknowledge"
