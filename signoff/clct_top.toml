# ----------------------------------------------------------------------------
# clct_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include  = "signoff/clct_top.limits.toml"
design   = "designs/clct_top.json"

# The kit's latch-up rules (LU.c) run flat on one thread over the whole die,
# over an hour here, so every tool's time-out is lengthened.
patience = 4

# The slice's hand-off views; CI's early run names the placed slice's views instead
[vars]
slice_views = "build/clct_slice/views"

[files]
synth = "build/clct_top/results/ihp-sg13g2/clct_top/base/1_2_yosys.v"
odb   = "build/clct_top/results/ihp-sg13g2/clct_top/eco/6_final.odb"
gds   = "build/clct_top/results/ihp-sg13g2/clct_top/eco/6_final.gds"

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

# ============================================================================
# Faults
# ============================================================================

# A bank channel's parity flag that keeps its value through a core reset
[[fault]]
patch = "tb/faults/parity_flag_reset.patch"
fails = "bench"

# ============================================================================
# Goals
# ============================================================================

# Release 1.1 drew 270.77 mW at the workload (signoff_run6). Release 1.2's
# clock gates and smaller clock buffers must take at least 5% off
# (runs/power1.rst).
[[goal]]
figure = "power_mw"
max    = 257.2                      # 5% below 270.77 mW on the same workload
