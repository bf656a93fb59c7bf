# ----------------------------------------------------------------------------
# synthesis.tcl  Slice registers and assertions ahead of synthesis
# ----------------------------------------------------------------------------

# Assertions
# read_slang drops the bank wrapper's property, so neither a property cell
# nor a $past register may be left here to reach the netlist.
select -assert-none {t:$check} {t:$assert} {t:$assume} {t:$cover} {t:$live} {t:$fair} {n:$past*}

# Bank channel registers
# The four channels register the same address, enables and BIST command.
# Merged, one set of flops would drive the pins of all four banks across the
# slice, so every flop of a channel is kept. read_slang drops the module's
# own attributes, so the flops are selected here.
select -assert-min 4 {clct_slice_channel*/t:$*dff*}
setattr -set keep 1 {clct_slice_channel*/t:$*dff*}
