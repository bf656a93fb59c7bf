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
   * - power1
     - clct_slice, clct_top_eco1
     - signoff_run6's sign-off inputs (867b387), breakdown scripts of 8629cb1
     - power breakdown of both sign-off power runs
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 17,546 a slice, 6,829 + 166 added in the top
     - 62.51 mW a slice, 270.77 mW in all, clock network 78.64 mW of it (runs/power1.rst)
   * - gating1
     - clct_slice
     - working tree before 8629cb1, first gated RTL
     - routed, ECO round 2 stopped
     - +0.374 placed, +0.086 after the clock tree and +0.004 at global route, then -0.676 routed, -0.988 after ECO round 1 and -1.45 in round 2's report
     - not recorded
     - not recorded
     - none at global route
     - not recorded
     - not recorded
     - ECO rounds diverged, since repair timed its new buffers without wire, fixed in flow/common/eco.tcl
   * - cts1
     - clct_slice
     - RTL of gating1, clock tree of ``sg13g2_buf_8`` with ``sg13g2_buf_4`` leaves
     - global route
     - +0.153 after the clock tree, +0.073 at global route (gating1 +0.086 and +0.004)
     - not recorded
     - +0.046 after the clock tree
     - not recorded
     - not run
     - not recorded
     - clock network 11.43 mW a slice after the clock tree at default activity, 14.14 mW in gating1
   * - gating2
     - clct_slice
     - working tree before 8ef218e, cts1's tree, ECO rounds without the two smallest buffers
     - routed and repaired, stopped before the top
     - -1.803 routed, -0.068 and -0.026 before ECO rounds 2 and 3, -0.093 at sign-off
     - not recorded
     - +0.051 at sign-off
     - none at global route
     - not run
     - 14,537
     - clock slews up to 306 ps at typ on 114 gated clock pins, since CTS_ARGS dropped sink clustering; fixed in 8ef218e
   * - toptap1
     - clct_top
     - working tree before 8ef218e, register tap beside the gates, on gating2's slice
     - clock tree
     - -2.45 in the tree's timing repair, 1,025 endpoints
     - not recorded
     - not recorded
     - not run
     - not run
     - 6,932
     - top registers about 0.5 ns after the slices' lead; the top keeps release 1.1's clock flow
   * - signoff_run7
     - clct_slice
     - 8ef218e, ``make signoff`` in one call from an empty build
     - GDS, whole sign-off run (SIGNOFF FAIL on slack and clocks, 27 passed)
     - +0.302
     - 0.000
     - -0.006 at fast (``scan_in[1]``)
     - not recorded (routing passed)
     - 0 (router), kit deck clean in 1,461 s
     - 15,863
     - die 980.16 x 1,719.90 um; clock slew 298.5 ps at 44 gated clock pins; 48.895 mW
   * - signoff_run7
     - clct_top
     - 8ef218e, continuation in the same build after the run was stopped
     - GDS, whole sign-off run (SIGNOFF FAIL on levels only, since the slice's report says FAIL, 29 passed); every own check passes
     - +0.592; flat +0.302
     - 0.000
     - +0.033 at fast, flat +0.033 at fast
     - 0 at global route
     - 0 (router), kit deck with the extra rules clean in 1,085 s
     - 7,453
     - die 4,026.24 x 1,988.28 um; 216.05 mW in all against the goal of 257.2 mW
   * - signoff_run8
     - clct_slice
     - 706bd4b, ``make signoff`` in one call from an empty build
     - GDS, whole sign-off run stopped before drc ended (slack, clocks and electrical failed, 24 passed)
     - -1.133
     - not recorded
     - -0.060 at fast (``bist_addr[6]``)
     - not recorded (routing passed)
     - 0 (router), kit deck not finished
     - not recorded
     - channel net of ECO round 2 at 447.2 fF; 50.71 mW summed from the power run's instances
   * - signoff_run8
     - clct_top
     - 706bd4b
     - clock tree, failed in detailed placement (DPL-0036)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 3 tree buffers in the channels between slices; cluster diameter of 60 um since (runs/signoff_run8.rst)
   * - gatefeed1
     - clct_slice
     - working tree before 4d1d350, on signoff_run8's placed slice, 4 threads
     - clock tree
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - gates beside their groups, fed from the west strip; group means 3.148 to 3.284 ns estimated after balance (runs/gating3.rst)
   * - gatetap1
     - clct_slice
     - working tree before 4d1d350, on signoff_run8's placed slice, 4 threads
     - clock tree
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - gatefeed1 and one tap a region; group means 4.054 to 4.129 ns, 15 delay buffers on the free branches (runs/gating3.rst)
   * - gatestrip1
     - clct_slice
     - working tree of 4d1d350, on signoff_run8's placed slice, 4 threads
     - global route
     - +0.023 at global route in the flow's own view (signoff_run8 -0.117)
     - 0.000
     - +0.051 at global route
     - none left after the router's extra iterations
     - not run
     - not recorded
     - gates in the west strip, one tap a region; group means 3.214 to 3.354 ns estimated after balance (runs/gating3.rst)
   * - signoff_run9
     - clct_slice
     - 4d1d350, then 2cbabf3, ``make signoff`` from an empty build
     - first start stopped by hand at global route; second start failed in ECO round 1 (EST-0104)
     - -1.509 routed, before the ECO
     - -7.407 routed
     - +0.081 at slow, routed
     - none at global route
     - not run
     - 15,863
     - routed clock groups 3.227 to 3.754 ns at slow (runs/signoff_run10.rst)
   * - signoff_run10
     - clct_slice
     - 39e520a, ``make signoff`` from an empty build, then carried on by hand at 4 threads
     - GDS step of the chosen round failed (log folder); by hand, whole sign-off run SIGNOFF FAIL only on three stale pending rows, 26 passed
     - +0.082 (round 1 of 3, chosen)
     - 0.000
     - +0.042 at fast (``shift``)
     - none at global route
     - 0 (router), kit deck clean
     - 15,863
     - port skew 0.451 ns, clock slew 57.0 ps, 52.60 mW (runs/signoff_run10.rst)
   * - signoff_run10
     - clct_top
     - 39e520a, carried on by hand
     - clock tree, failed in detailed placement (DPL-0036); passed with 9f77dfa's band step on the same placement
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not recorded
     - register tree sink region of height 0 at any cluster diameter (runs/signoff_run10.rst)
   * - signoff_run11
     - clct_slice
     - b0d6132, at 1b2f9f7 before the changed files were read, ``make signoff`` from an empty build
     - GDS, whole sign-off run SIGNOFF PASS (29 passed), release run exit 0
     - +0.034 (round 1 of 3, chosen)
     - 0.000
     - +0.080 at fast
     - none at global route
     - 0 (router), kit deck clean in 1,440 s
     - 15,863
     - die 980.16 x 1,719.90 um; port skew 0.472 ns; 52.61 mW (runs/signoff_run11.rst)
   * - signoff_run11
     - clct_top
     - as above
     - GDS, whole sign-off run SIGNOFF FAIL on slack alone (29 passed); check-top-clock and flat-timing failed
     - +0.346; flat +0.034
     - 0.000
     - -0.0197 at fast (``hit_data[255]``); flat -0.030 at slow
     - none at global route
     - 0 (router), kit deck with the extra rules clean in 1,200 s
     - 7,453
     - die 4,026.24 x 1,988.28 um; 231.18 mW in all against the goal of 257.2 mW
   * - topeco1
     - clct_top
     - trial of ``flow/common/eco.tcl`` on signoff_run11's routed top, 4 threads
     - routed and extracted, not signed
     - +0.313 (score, slow)
     - not recorded
     - -0.0205 at fast (score), +0.100 in the round's two-corner view
     - none at global route
     - not run
     - 7,453
     - 28 hold buffers, 546 nets rerouted; the port hold needs the fast corner alone (runs/signoff_run11.rst)
   * - toptrim1
     - clct_top
     - trim of ``flow/clct_top/clock_trim.tcl`` at 88ddbc0 on signoff_run11's routed top, 4 threads
     - routed, trimmed and extracted, not signed
     - not recorded
     - not recorded
     - not recorded
     - none at global route
     - 0 (router)
     - 7,453
     - first stage ``sg13g2_dlygate4sd1_1`` to ``sg13g2_buf_1``; slice clock pins +0.033 to +0.078 ns slow, -0.068 to -0.043 ns fast (runs/tophold1.rst)
   * - tophold1
     - clct_top
     - hold round of ``flow/clct_top/eco_hold.tcl`` at 88ddbc0 on toptrim1, 4 threads
     - routed and extracted; sign-off ``--only slack,clocks,electrical``, no sign-off
     - +0.318 (sign-off slack)
     - 0.000
     - +0.0626 at fast (sign-off slack); flat +0.080 at fast
     - none at global route
     - 0 (router)
     - 7,453
     - 47 hold buffers, 299 nets rerouted; check-top-clock and flat-timing pass (runs/tophold1.rst)
   * - signoff_run12
     - clct_slice
     - 1089d1b, at 88ddbc0 before the changed files were read, ``make signoff`` from an empty build
     - GDS, whole sign-off run SIGNOFF PASS (29 passed), release run SIGNOFF PASS (30 passed)
     - +0.034 (round 1 of 3, chosen)
     - 0.000
     - +0.080 at fast
     - none at global route
     - 0 (router), kit deck clean in 1,342 s
     - 15,863
     - as signoff_run11: port skew 0.472 ns; 52.61 mW (runs/signoff_run12.rst)
   * - signoff_run12
     - clct_top
     - as above
     - GDS, whole sign-off run SIGNOFF PASS (30 passed), release run SIGNOFF PASS (31 passed); every own check passed
     - +0.310; flat +0.034
     - 0.000
     - +0.0633 at fast (hold round hold1 chosen); flat +0.080 at fast
     - none at global route
     - 0 (router), kit deck with the extra rules clean in 1,155 s
     - 7,453
     - trim to ``sg13g2_buf_1``, 43 hold buffers; slice clock pins +0.035 to +0.080 ns slow, -0.068 to -0.042 ns fast; 231.20 mW in all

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
``NUM_TEMPLATES`` is 3 from then on. Each run of the table has a record of its
own in this folder, except that gating1, cts1, gating2 and toptap1 share
``runs/gating1.rst``, gatefeed1, gatetap1 and gatestrip1 share
``runs/gating3.rst``, and toptrim1 and tophold1 share ``runs/tophold1.rst``.
