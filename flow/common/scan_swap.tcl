# ----------------------------------------------------------------------------
# scan_swap.tcl  Flops to scan flops ahead of the power grid
# ----------------------------------------------------------------------------

# Each scan twin has the flop's pins plus SCD and SCE. SCE joins the scan_en
# port; SCD stays open until the chains are stitched after placement.
set twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin has more pins than the flop, so each flop is built again under
# its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $twins $name]} {
        continue
    }
    set inst_name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $name]] $inst_name]
    foreach {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops"

# Timing exceptions lose the flops that were built again, although their
# names stay. Clearing the timer and reading the constraints of this stage
# again gives the exceptions back.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# A flop left without a twin could never join a chain.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_df* $name]} {
        error "scan_swap.tcl: [$inst getName] is a $name with no scan twin"
    }
}
