..
   ----------------------------------------------------------------------------
   release-1.2.rst  Release 1.2 of the block
   ----------------------------------------------------------------------------

===========
Release 1.2
===========

Release 1.2 is a new RTL revision of the block with clock gates for power,
built from RTL to GDS at both levels (TROUTDALE-CLCT Specification, section
Clock gating). It includes release 1.1's ``TRIGGER_COUNT`` and keeps the
function, ports, pin order, modes and every target of release 1.1. Two runs of
``make signoff`` from an empty build tried to sign it off, signoff_run7 at
commit 8ef218e (``runs/signoff_run7.rst``) and signoff_run8 at commit 706bd4b
(``runs/signoff_run8.rst``). Release 1.2 is not signed off. In signoff_run7
(commit 8ef218e) the slice's whole run ended in SIGNOFF FAIL with 27 checks
passed and two failed, hold by -0.006 ns at fast from ``scan_in[1]`` and clock
slew of 298.5 ps against 150 ps at 44 gated clock pins, while setup was met by
+0.302 ns and the slice drew 48.9 mW against the goal of 56.0 mW. DRC, LVS,
IR, equivalence, gate simulation, coverage and mutants passed. In signoff_run8
(commit 706bd4b) every slice check that finished passed except slack (setup
-1.133 ns at slow, hold -0.060 ns at fast), clocks (port skew 0.582 ns against
0.5 ns) and electrical (slew 3.194 ns against 2.507 ns and 447 fF against 300
fF on a channel net rerouted by the second ECO round), and the top's clock
tree stage failed in detailed placement (DPL-0036), so its top was never
built. The top of signoff_run7's build, signed off in a continuation of that
run, ended in SIGNOFF FAIL with 29 checks passed and only ``levels`` failed,
because the slice's report says FAIL. It met setup by +0.592 ns and hold by
+0.033 ns at fast, the block drew 216.05 mW against the goal of 257.2 mW
(release 1.1: 270.77 mW), and every own check passed on that build. The
head commit rebuilds release 1.2 with ``make signoff``, which at the head has
not yet completed a passing run.

1 Verdicts
==========

The table below gives the verdict of each sign-off run on the builds of
signoff_run7 and signoff_run8. Each ran in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Verdict
   * - clct_slice
     - whole, ``--record``, inside ``make signoff``
     - SIGNOFF FAIL in signoff_run7 (27 passed, slack and clocks failed). In signoff_run8 slack, clocks and electrical failed, 24 checks passed, and the run was stopped before drc ended
   * - clct_top
     - whole, ``--record``, inside ``make signoff``
     - SIGNOFF FAIL in the continuation of signoff_run7 (29 passed, only levels failed, since the slice's report says FAIL). signoff_run8 built no top
   * - clct_slice
     - ``--release``, after the whole run
     - not completed. signoff_run7's release run was stopped after grid, and signoff_run8 reached none
   * - clct_top
     - ``--release``, after the whole run
     - not run, since no slice passed
   * - own checks
     - last step of ``make signoff``
     - every one passed (``make own-checks``) in the continuation of signoff_run7

Excerpts are in ``runs/excerpts/signoff_run7_*`` and
``runs/excerpts/signoff_run8_*``. ``runs/signoff.csv`` holds the figures that
the whole runs of signoff_run7 recorded for ``clct_slice`` and ``clct_top``,
neither of which passed, and the rows of the retired ``clct_top_eco1`` were
removed from it.

2 Before and after
==================

The table below compares every figure of the README's targets table. The
release 1.1 column is the signing run signoff_run6 (commit 867b387,
``runs/release-1.1.rst``), whose top is the ECO'd one, and the release 1.2
column the runs signoff_run7 and signoff_run8, each figure with its run.
Figures of the top and of the own checks come from the continuation of
signoff_run7, which went on from its build after its slice had failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, slow, every mode (ns)
     - slice +0.219, top +0.109, flat +0.109
     - slice +0.302 ns (signoff_run7) and -1.133 ns (signoff_run8), top +0.592 ns (signoff_run7), flat +0.302 ns (signoff_run7)
   * - hold slack, every corner and mode (ns)
     - slice +0.132, top +0.021, flat +0.064 at fast
     - slice -0.006 ns at fast (signoff_run7) and -0.060 ns at fast (signoff_run8), top +0.033 ns at fast (signoff_run7), flat +0.033 ns at fast (signoff_run7)
   * - throughput (cycles an evaluation)
     - 3.000
     - 3.000 (signoff_run7)
   * - prompt latency (cycles)
     - 15 (depth 2)
     - 15, depth 2 (signoff_run7)
   * - March C- on 16 banks (cycles)
     - 5,134 on RTL and on the routed netlists
     - 5,134 on RTL and on the routed netlists (signoff_run7)
   * - slice cells at synthesis
     - 17,546
     - 15,863 (signoff_run7)
   * - top's own cells
     - 7,391 with ``TRIGGER_COUNT`` (the ECO added 166 to the layout)
     - 7,453 (signoff_run7)
   * - slice starting utilization
     - 53.3%
     - 53.4% (signoff_run7)
   * - channels between slices (um)
     - 29.76 to 30.24
     - 29.76 to 30.24 (signoff_run7)
   * - outline, slice and top (um2)
     - 1,726,532 and 8,172,704
     - 1,685,777 and 8,005,292 (signoff_run7)
   * - longest scan chain, slice, top ``clk`` and ``pclk`` (flops)
     - 604, 781 and 87
     - 604, 770 and 87 (signoff_run7)
   * - bank clock advance, slow and fast (ns)
     - 1.050 and 0.453
     - 1.659 and 0.704 (signoff_run7)
   * - slice clock lead less insertion (ns)
     - +0.006 to +0.081 slow, -0.095 to -0.040 fast
     - -0.095 to -0.032 slow, -0.074 to -0.041 fast (signoff_run7)
   * - functional macro path slack (ns)
     - 1.776 (bank 2 read data)
     - 2.339 (bank 2 read data, signoff_run7)
   * - static IR drop, VDD and VSS (%)
     - slice 0.099 and 0.102, top 0.291 and 0.223
     - slice 0.128 and 0.155, top 0.248 and 0.193 (signoff_run7)
   * - TopMetal2 spacing (TM2.bR)
     - no TopMetal2 line wider than 5 um
     - no TopMetal2 line wider than 5 um (signoff_run7)
   * - antennas without the diode exemption
     - no marker at either level
     - 34 markers on each GDS, the same ones inside the slice, at ratios of 200.4 and 200.5, which may stand (signoff_run7)
   * - coverage of lines and branches
     - 100% and 100% at both levels and on the patched top
     - slice 100% of lines and 99.1% of branches (signoff_run7), top 100% and 99.6% (signoff_run7)
   * - mutants caught, all and control
     - slice 30 of 30 and 18 of 20, patched top 29 of 30 and 18 of 20
     - slice 29 of 30 and 18 of 20 (signoff_run7 and signoff_run8), top 29 of 30 and 18 of 20 (signoff_run7)
   * - control outputs unknown after reset
     - none
     - none (signoff_run7)
   * - power at the workload (mW), goal slice 56.0 and top 257.2
     - 62.5 a slice, 270.8 in all
     - 48.9 mW (signoff_run7) and 50.7 mW (signoff_run8) a slice, 216.05 (signoff_run7) in all

3 Power by group
================

The table below splits the power at the workload by group, in ``func`` mode at
the typical corner. The release 1.1 figures are run power1 on the sign-off
inputs of signoff_run6 (``runs/power1.rst``, section 1.3). The release 1.2
columns are ``make power-breakdown`` on the sign-off power runs of
signoff_run7, in its continuation, and the slice's split equals the sign-off
tool's own to the last digit. The macros are the
banks in the slice. The top's own cells have none, since the sign-off run adds
the slices' own figure. The core is four slices and the top's own cells.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Slice 1.1
     - Slice 1.2
     - Top own 1.1
     - Top own 1.2
     - Core 1.1
     - Core 1.2
   * - macros
     - 28.7542
     - 28.7541
     - 0
     - 0
     - 115.0168
     - 115.0165
   * - sequential
     - 13.0252
     - 8.5007
     - 8.7063
     - 8.0432
     - 60.8071
     - 42.0458
   * - clock network
     - 16.9900
     - 9.0184
     - 10.6793
     - 11.2106
     - 78.6393
     - 47.2841
   * - combinational
     - 3.7454
     - 2.6215
     - 1.3220
     - 1.2208
     - 16.3036
     - 11.7069
   * - total
     - 62.5148
     - 48.8947
     - 20.7077
     - 20.4746
     - 270.7668
     - 216.0533

In the slice the clock network falls from 16.99 to 9.02 mW and the flops from
13.03 to 8.50 mW, and the slice draws 48.89 mW against its goal of 56.0 mW.
The macros stay at 28.75 mW. The slice of signoff_run8 draws 50.71 mW, summed
from the instances of its power run, since that run was stopped before its
report was written. The top's own cells draw 20.47 mW, 0.23 mW less than in
release 1.1. Its gated groups save 0.84 mW, and its clock network rises from
10.68 to 11.21 mW with 91 more clock cells. The core draws 216.05 mW, under
the goal of 257.2 mW and 54.71 mW (20.2%) below release 1.1, of which the
clock network gives 31.36 mW and the flops 18.76 mW
(``runs/power1.rst``, section 2).

4 Hand-off
==========

``make handoff RUN=signoff_run7`` ran on the build of signoff_run7 in its
continuation and gathered 43 files (259 MB) with their checksums. Its
manifest names commit ``8ef218e-dirty``, since the whole runs' ``--record``
rewrote ``runs/signoff.csv`` in the clone. At both levels the
GDS, netlists, Liberty views, SPEF and LEF change against release 1.1, and
pins, pin order and pin edges do not. The mode SDCs differ from release
1.1's only in the register clock pin that the port delays take as their
reference, the one nearest the clock's mean arrival in the new layout
(``doc/integration.rst``, section Release 1.2).

5 Open points
=============

``tb/pending`` lists five items. Draw 15 of the slice's mutants, a gate
enable stuck open, changes no port, register or cycle
(``runs/mutants.rst``, section Release 1.2). The slice's slack, clocks and
electrical checks fail with the figures of section 2, and the top has no
whole sign-off run on a slice of the head commit. After signoff_run8 the top's
clock tree takes a cluster diameter of 60 um, which was tried on
signoff_run8's placed top to the end of the clock tree stage only (setup
-0.654 ns in the flow's own timing, hold +0.100 ns). The open
points of releases 1.0 and 1.1 stand as listed in ``runs/release-1.0.rst``
and ``runs/release-1.1.rst``. Power rests on a workload simulation without
cell delays and on the kit's typical bank Liberty (``runs/power1.rst``,
section 1.8).
