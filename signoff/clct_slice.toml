# ----------------------------------------------------------------------------
# clct_slice.toml  Sign-off configuration of the slice partition
# ----------------------------------------------------------------------------
include = "signoff/clct_slice.limits.toml"
design  = "designs/clct_slice.json"

[files]
synth = "build/clct_slice/results/ihp-sg13g2/clct_slice/base/1_2_yosys.v"
odb   = "build/clct_slice/results/ihp-sg13g2/clct_slice/eco/6_final.odb"
gds   = "build/clct_slice/results/ihp-sg13g2/clct_slice/eco/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/clct_slice/clct_slice.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/clct_slice/clct_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clct_slice/clct_slice.sdc"]

[[timing.port]]
name       = "*"
input_pct  = [0.0, 35.0]
output_pct = [0.0, 35.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", fast = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib", typical = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" }

# ============================================================================
# Netlist
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports only"

[[allow]]
what   = "constant_output"
names  = ["cand_best[9]", "cand_second[9]"]
reason = "bit 2 of the template index is always 0 with NUM_TEMPLATES at 3"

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

# Release 1.1's slice drew 62.51 mW at the workload (signoff_run6). The
# breakdown gives the gated groups of the plan 6.73 mW of that
# (runs/power1.rst).
[[goal]]
figure = "power_mw"
max    = 56.0                       # 62.51 mW less the planned groups' 6.73 mW, rounded up
