# ----------------------------------------------------------------------------
# clct_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/clct_top.limits.toml"
design  = "designs/clct_top.json"

[files]
synth = "build/clct_top/results/ihp-sg13g2/clct_top/base/1_synth.v"
odb   = "build/clct_top/results/ihp-sg13g2/clct_top/base/6_final.odb"
gds   = "build/clct_top/results/ihp-sg13g2/clct_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "clct_slice"
lef  = "build/views/clct_slice.lef"
gds  = "build/views/clct_slice.gds"
lib  = { slow = "build/views/clct_slice_slow.lib", fast = "build/views/clct_slice_fast.lib", typical = "build/views/clct_slice_typ.lib" }

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/clct_top/clct_top.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/clct_top/clct_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clct_top/clct_top.sdc"]
