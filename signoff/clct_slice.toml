# ----------------------------------------------------------------------------
# clct_slice.toml  Sign-off configuration of the slice partition
# ----------------------------------------------------------------------------
include = "signoff/clct_slice.limits.toml"
design  = "designs/clct_slice.json"

[files]
synth = "build/clct_slice/results/ihp-sg13g2/clct_slice/base/1_synth.v"
odb   = "build/clct_slice/results/ihp-sg13g2/clct_slice/base/6_final.odb"
gds   = "build/clct_slice/results/ihp-sg13g2/clct_slice/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/clct_slice/clct_slice.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/clct_slice/clct_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clct_slice/clct_slice.sdc"]
