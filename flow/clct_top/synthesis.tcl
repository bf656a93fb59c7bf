# ----------------------------------------------------------------------------
# synthesis.tcl  Top registers and assertions ahead of synthesis
# ----------------------------------------------------------------------------

# Assertions
# read_slang drops every property, so neither a property cell nor a $past
# register may be left here to reach the netlist.
select -assert-none {t:$check} {t:$assert} {t:$assume} {t:$cover} {t:$live} {t:$fair} {n:$past*}

# Synchronizer source
# core_alive is a one after reset, like the sorter's constant slice numbers,
# and synthesis would merge those registers. Keep stops it from being merged
# away, and an initial value equal to its reset value stops the others from
# being merged into it, since no other register has one.
set alive_flop [list clct_top_regfile*/w:core_alive {%ci1:+$aldff[Q]} {t:*} %i]
select -assert-count 1 {*}$alive_flop
setattr -set keep 1 {*}$alive_flop
setattr -set init 1'b0 clct_top_regfile*/w:core_alive
