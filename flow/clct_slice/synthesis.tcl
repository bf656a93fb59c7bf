# ----------------------------------------------------------------------------
# synthesis.tcl  Slice registers and assertions ahead of synthesis
# ----------------------------------------------------------------------------

# Assertions
# read_slang drops the bank wrapper's property, so neither a property cell
# nor a $past register may be left here to reach the netlist.
select -assert-none {t:$check} {t:$assert} {t:$assume} {t:$cover} {t:$live} {t:$fair} {n:$past*}

# Registers
# The four channels register the same address, enables and BIST command.
# Merged, one set of flops would drive the pins of all four banks across the
# slice. A core register equal to a channel one is merged into it as well:
# the control's stage 4 became bank 0's write enable register, and drove
# 589 loads in the core region from channel A. Every register of the slice
# is therefore kept as written. The 111 row bits that no template reads are
# then kept too, and the flow removes them as dead logic at the floorplan.
# read_slang drops the modules' own attributes, so the flops are selected
# here.
select -assert-min 4 {clct_slice_channel*/t:$*dff*}
setattr -set keep 1 {t:$*dff*}
