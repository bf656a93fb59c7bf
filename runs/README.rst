..
   ----------------------------------------------------------------------------
   README.rst  Table of layout and verification runs
   ----------------------------------------------------------------------------

====
Runs
====

1 Table of runs
===============

Each row below is one run of the flow, named by its record. Slack figures are
in nanoseconds at the slow corner in ``func`` mode with 5% OCV and 250 ps setup
uncertainty. Before the clock tree, clocks are ideal and wires are estimated
from placement, and the SRAM timing views are the kit's, so every slack is an
estimate until extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells (mapped)
     - Area or utilization
   * - trial1
     - clct_slice
     - 0b73e46, NUM_TEMPLATES 5
     - detailed placement
     - +0.703
     - 0.000
     - not timed
     - none at a trial global route
     - not run
     - 20,615
     - 53.9% at the start, core 964.8 x 1,784 um
   * - trial1
     - clct_top
     - 0b73e46, NUM_TEMPLATES 5
     - detailed placement
     - -0.051
     - -0.051
     - not timed
     - none at a trial global route
     - not run
     - 6,722
     - channels 29.8 to 30.2 um
   * - trial2
     - clct_slice
     - e0b2126, NUM_TEMPLATES 3
     - detailed placement
     - +0.211
     - 0.000
     - not timed
     - none
     - not run
     - 17,278
     - 54.0% at the start
   * - trial2
     - clct_slice
     - e0b2126, NUM_TEMPLATES 3
     - GDS (flow's final report)
     - -1.147
     - -31.8
     - +0.097 at fast
     - 0 at every global route
     - 0 (router)
     - 17,278
     - 57.0% at the end, 23,099 instances
   * - trial3
     - clct_slice
     - 957f76e flow, 100 um channels
     - global route
     - +0.323 placed
     - 0.000 placed
     - not timed
     - 13,643 after 25 iterations, did not converge
     - not run
     - 17,602
     - 53.4% at the start
   * - trial3
     - clct_slice
     - 957f76e flow, 140 um channels, nominal repair
     - GDS (sign-off timing groups)
     - -1.063
     - -28
     - met
     - 0
     - 0 (router)
     - 17,602
     - 53.4% at the start
   * - trial4
     - clct_slice
     - 957f76e flow with three ECO rounds
     - GDS after ECO (sign-off run)
     - +0.242
     - 0.000
     - +0.072
     - 0
     - 0 (router), 0 (kit deck)
     - 17,602
     - 57% at the end
   * - trial5
     - clct_slice
     - 23b3e3a (RTL freeze), flow of trial4
     - GDS after ECO, SIGNOFF PASS
     - +0.096
     - 0.000
     - +0.120
     - 0
     - 0 (router), 0 (kit deck)
     - 17,530
     - 53.4% at the start
   * - top_run1
     - clct_top
     - facdab9, slice views of trial4 and trial5
     - GDS, sign-off run
     - +0.348
     - 0.000
     - +0.036 at fast
     - 0
     - 0 (router), kit deck not finished
     - 6,829
     - band 25.9% at the end, channels 29.8 to 30.2 um
   * - top_run2
     - clct_top
     - 7aca7e0, slice views of trial5 written one corner a session
     - GDS, sign-off run without drc; flat timing
     - +0.388
     - 0.000
     - +0.044 at fast; flat +0.074
     - 0
     - 0 (router), kit deck in its own run
     - 7,363
     - die 4,026.24 x 2,029.86 um
   * - signoff_run1
     - clct_slice
     - 23dc2a2 to d8cf521, from an empty build
     - GDS, whole sign-off run, release run
     - +0.219
     - 0.000
     - +0.132 at fast
     - 0
     - 0 (router), kit deck clean
     - 17,546
     - die 980.16 x 1,761.48 um, 53.3% at the start
   * - signoff_run1
     - clct_top
     - d8cf521
     - GDS, whole sign-off run (SIGNOFF PASS, second session), release run
     - +0.138
     - 0.000
     - +0.020 at fast; flat +0.065
     - 0
     - 0 (router), kit deck clean with the extra rules
     - 6,829
     - die 4,026.24 x 2,029.86 um
   * - bandcut1
     - clct_top
     - 50a7ed6 with the band rows cut unconditionally (now ``TOP_BAND_PIECE_UM=250``)
     - GDS, whole sign-off run (FAIL on a stale pending row only)
     - +0.111
     - 0.000
     - +0.025 at fast
     - 0
     - 0 (router), kit deck clean with the extra rules, latch-up deck 659 s
     - 6,829
     - die 4,026.24 x 2,029.86 um, band rows cut every 235.9 um
   * - signoff_run2
     - clct_slice
     - 727a671, ``make signoff`` in one call from an empty build
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +0.219
     - 0.000
     - +0.132 at fast
     - 0
     - 0 (router), kit deck clean
     - 17,546
     - routed DEF and netlist equal to signoff_run1's
   * - signoff_run2
     - clct_top
     - 727a671, band rows cut by default
     - GDS, whole sign-off run (SIGNOFF PASS); ``make signoff`` failed ``check-top-clock``
     - +0.111
     - 0.000
     - +0.025 at fast; flat +0.061
     - 0
     - 0 (router), kit deck clean with the extra rules in 1,250 s
     - 6,829
     - slice clock pin 0.134 ns off its lead at fast
   * - trim1
     - clct_top
     - b065d87's ``clock_trim.tcl`` on signoff_run2's routed top
     - GDS, whole sign-off run (SIGNOFF PASS, not recorded)
     - +0.112
     - 0.000
     - +0.020 at fast
     - 0
     - 0 (router), kit deck clean with the extra rules in 1,218 s
     - 6,829
     - slice clock pins within 0.095 ns of their lead
   * - signoff_run3
     - clct_slice
     - b065d87, ``make signoff`` in one call from an empty build
     - GDS, whole sign-off run (SIGNOFF PASS), release run
     - +0.219
     - 0.000
     - +0.132 at fast
     - 0
     - 0 (router), kit deck clean
     - 17,546
     - routed DEF equal to signoff_run1's
   * - signoff_run3
     - clct_top
     - b065d87, band rows cut, delay line trimmed after routing
     - GDS, whole sign-off run (SIGNOFF PASS), release run; every own check passes
     - +0.111
     - 0.000
     - +0.021 at fast; flat +0.061
     - 0
     - 0 (router), kit deck clean with the extra rules in 1,043 s
     - 6,829
     - die 4,026.24 x 2,029.86 um; signing run of release 1.0
   * - eco1 trial5
     - clct_top_eco1
     - not committed, one register stage
     - ECO routed, whole sign-off run
     - -1.844
     - -27.32
     - met
     - 0
     - 0 (router)
     - 6,829 + 177 added
     - event crossing and counter in one cycle (runs/eco1.rst)
   * - eco1 trial6
     - clct_top_eco1
     - not committed, second event register
     - ECO routed, whole sign-off run stopped after its timing checks
     - -1.051
     - -13.71
     - -0.021 at fast
     - 0
     - 0 (router)
     - 6,829 + 166 added
     - counter carry chain without setup repair
   * - eco1 trial8
     - clct_top_eco1
     - not committed, setup repair margin 0.3 ns
     - ECO routed, whole sign-off run stopped after its timing checks
     - -0.542
     - -3.164
     - +0.021 at fast
     - 0
     - 0 (router)
     - 6,829 + 165 added
     - read leg and taps placed away from their registers; clock slew 402 ps
   * - eco1 trial9
     - clct_top_eco1
     - not committed, cells at their registers
     - ECO routed, timing checks
     - -0.335
     - -2.188
     - +0.021 at fast
     - 0
     - 0 (router)
     - 6,829 + 166 added
     - estimate lighter than extraction in repair
   * - eco1 trial10
     - clct_top_eco1
     - 9548e49
     - ECO routed, whole sign-off run (all pass but record), own checks
     - +0.109
     - 0.000
     - +0.021 at fast; flat +0.064
     - 0
     - 0 (router), kit deck clean with the extra rules in 1,072 s
     - 6,829 + 166 added
     - goals of clct_top_eco1 set from it
   * - signoff_run4
     - all
     - 9548e49
     - stopped in the slice's layout after 24 minutes
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - the trial of the own checks showed check-top-floorplan failing on the routed ECO database; fixed in f20b204
   * - signoff_run5
     - all
     - f20b204
     - make signoff: clct_slice and clct_top_eco1 SIGNOFF PASS, every own check passes; the top's run started before the slice's had ended and its lvs stopped
     - +0.109 (ECO'd top)
     - 0.000
     - +0.021 at fast; flat +0.064
     - 0
     - 0 (router), ECO'd top clean with the extra rules in 1,142 s
     - 6,829 + 166 added
     - runs/signoff_run6.rst section 1
   * - signoff_run6
     - all
     - 867b387
     - make signoff in one call, exit 0; SIGNOFF PASS at clct_slice, clct_top and clct_top_eco1, every own check passes, release runs SIGNOFF PASS
     - +0.109 (ECO'd top), +0.111 (release 1.0's top)
     - 0.000
     - +0.021 at fast; flat +0.064
     - 0
     - 0 (router), both tops clean with the extra rules (1,211 and 1,222 s)
     - 6,829 + 166 added
     - signing run of release 1.1

2 Sizing
========

The first synthesis of the slice was run at every legal template count, each
with the same RTL and flow. The counts below leave out the synthesis buffers.

.. list-table::
   :header-rows: 1

   * - NUM_TEMPLATES
     - Cells per slice
     - Flops per slice
     - Cells in all (four slices and the top's 6,722)
   * - 3
     - 17,213
     - 2,310
     - 75,574
   * - 4
     - 18,512
     - 2,330
     - 80,770
   * - 5
     - 20,615
     - 2,424
     - 89,182
   * - 6
     - 21,826
     - 2,436
     - 94,026
   * - 7
     - 22,819
     - 2,448
     - 98,198

Three templates come nearest the specification's 17,000 cells a slice, so
``NUM_TEMPLATES`` is 3 from then on. Each run of the table has a record of its own in this folder.
