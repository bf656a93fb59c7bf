# ----------------------------------------------------------------------------
# clct_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/clct_top.limits.toml"
design  = "designs/clct_top.json"

[files]
synth = "build/clct_top/results/ihp-sg13g2/clct_top/base/1_2_yosys.v"
odb   = "build/clct_top/results/ihp-sg13g2/clct_top/base/6_final.odb"
gds   = "build/clct_top/results/ihp-sg13g2/clct_top/base/6_final.gds"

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
lef  = "build/clct_slice/views/clct_slice.lef"
gds  = "build/clct_slice/views/clct_slice.gds"
lib  = { slow = "build/clct_slice/views/clct_slice_slow.lib", fast = "build/clct_slice/views/clct_slice_fast.lib", typical = "build/clct_slice/views/clct_slice_typ.lib" }

# ============================================================================
# Netlist
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports only"
