# ----------------------------------------------------------------------------
# global_route.tcl  Metal5 estimate and slice edge diodes
# ----------------------------------------------------------------------------

# Metal5 capacitance
# The kit's estimate gives Metal5 0.086 fF/um. The long Metal5 runs along
# the band, such as the BIST and configuration bits that one buffer sends to
# three slices, came out of extraction at about 0.24 fF/um, so three buf_2
# drivers ended over their 0.60 pF limit after repair. Repair at global
# route reads the extracted figure.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.4E-04

source [file join [file dirname [info script]] slice_diodes.tcl]
