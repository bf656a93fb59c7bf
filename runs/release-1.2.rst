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
function, ports, pin order, modes and every target of release 1.1. Five runs
of ``make signoff`` from an empty build tried to sign it off: signoff_run7
(8ef218e, ``runs/signoff_run7.rst``), signoff_run8 (706bd4b,
``runs/signoff_run8.rst``), signoff_run9 and signoff_run10 (2cbabf3 and
39e520a, ``runs/signoff_run10.rst``) and signoff_run11 (started at b0d6132,
at 1b2f9f7 before the changed files were read, ``runs/signoff_run11.rst``).
Release 1.2 is not signed off. In signoff_run11 the slice ended in SIGNOFF
PASS with 29 checks passed (setup +0.034 ns, hold +0.080 ns, port skew 0.472
ns against 0.5 ns, 52.61 mW against the goal of 56.0 mW), and the top ended
in SIGNOFF FAIL on slack alone, with hold -0.0197 ns at fast at 3 endpoints
of the input ``hit_data[255]``, while its 29 other checks passed, setup was
met by +0.346 ns and the block drew 231.18 mW against the goal of 257.2 mW
(release 1.1: 270.77 mW). Flat timing failed on the same path, and
``check-top-clock`` found the slice clock pins up to 0.189 ns off their lead
at slow against 0.125 ns.

1 Verdicts
==========

The table below gives the verdict of each sign-off run on the build of
signoff_run11. Each ran in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Verdict
   * - clct_slice
     - whole, ``--record``, inside ``make signoff``
     - SIGNOFF PASS (29 passed; frozen, rebuilt, levels, faults and record
       had nothing to judge)
   * - clct_top
     - whole, ``--record``, inside ``make signoff``
     - SIGNOFF FAIL (29 passed, slack failed on hold at fast)
   * - clct_slice
     - ``--release``, after the whole run
     - SIGNOFF PASS (30 passed, record among them)
   * - clct_top
     - ``--release``, after the whole run
     - SIGNOFF FAIL (30 passed, slack failed as in the whole run)
   * - own checks
     - last step of ``make signoff``
     - ``check-top-clock`` and ``flat-timing`` failed; every other own check
       passed (``runs/signoff_run11.rst``, section 4)

Excerpts are in ``runs/excerpts/signoff_run11_*``. ``runs/signoff.csv``
holds the figures that the whole runs of signoff_run11 recorded for
``clct_slice`` and ``clct_top``; the top's did not pass.

2 Before and after
==================

The table below compares every figure of the README's targets table. The
release 1.1 column is the signing run signoff_run6 (commit 867b387,
``runs/release-1.1.rst``), whose top is the ECO'd one, and the release 1.2
column the run signoff_run11, whose slice signed off and whose top did not.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (signoff_run11)
   * - setup slack, slow, every mode (ns)
     - slice +0.219, top +0.109, flat +0.109
     - slice +0.034, top +0.346, flat +0.034
   * - hold slack, every corner and mode (ns)
     - slice +0.132, top +0.021, flat +0.064 at fast
     - slice +0.080 at fast; top -0.0197 at fast (missed); flat -0.030 at
       slow and -0.007 at fast (missed), all on ``hit_data[255]``
   * - throughput (cycles an evaluation)
     - 3.000
     - 3.000
   * - prompt latency (cycles)
     - 15 (depth 2)
     - 15, depth 2
   * - March C- on 16 banks (cycles)
     - 5,134 on RTL and on the routed netlists
     - 5,134 on RTL and on the routed netlists
   * - slice cells at synthesis
     - 17,546
     - 15,863
   * - top's own cells
     - 7,391 with ``TRIGGER_COUNT`` (the ECO added 166 to the layout)
     - 7,453
   * - slice starting utilization
     - 53.3%
     - 53.4%
   * - channels between slices (um)
     - 29.76 to 30.24
     - 29.76 to 30.24
   * - outline, slice and top (um2)
     - 1,726,532 and 8,172,704
     - 1,685,777 and 8,005,292
   * - longest scan chain, slice, top ``clk`` and ``pclk`` (flops)
     - 604, 781 and 87
     - 604, 770 and 87
   * - bank clock advance, slow and fast (ns)
     - 1.050 and 0.453
     - 2.234 and 0.962
   * - slice clock lead less insertion (ns)
     - +0.006 to +0.081 slow, -0.095 to -0.040 fast
     - +0.144 to +0.189 slow (missed); fast not read on the routed top
   * - functional macro path slack (ns)
     - 1.776 (bank 2 read data)
     - 2.887 (bank 2 read data)
   * - static IR drop, VDD and VSS (%)
     - slice 0.099 and 0.102, top 0.291 and 0.223
     - slice 0.098 and 0.139, top 0.255 and 0.233
   * - TopMetal2 spacing (TM2.bR)
     - no TopMetal2 line wider than 5 um
     - no TopMetal2 line wider than 5 um (66 shapes)
   * - antennas without the diode exemption
     - no marker at either level
     - no marker at either level
   * - coverage of lines and branches
     - 100% and 100% at both levels and on the patched top
     - slice 100% and 99.1%, top 100% and 99.6%
   * - mutants caught, all and control
     - slice 30 of 30 and 18 of 20, patched top 29 of 30 and 18 of 20
     - slice 29 of 30 and 18 of 20, top 29 of 30 and 18 of 20
   * - control outputs unknown after reset
     - none
     - none
   * - power at the workload (mW), goal slice 56.0 and top 257.2
     - 62.5 a slice, 270.8 in all
     - 52.61 a slice, 231.18 in all

3 Power by group
================

The table below splits the power at the workload by group, in ``func`` mode at
the typical corner. The release 1.1 figures are run power1 on the sign-off
inputs of signoff_run6 (``runs/power1.rst``, section 1.3). The release 1.2
columns are the groups of the sign-off power check of signoff_run11
(``power`` in each level's report): the slice's own, and the top's own cells
as the top's total less the four slices' figure, which the top's report
gives as macros. The core is four slices and the top's own cells.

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
     - 28.7543
     - 0
     - 0
     - 115.0168
     - 115.0173
   * - sequential
     - 13.0252
     - 8.5097
     - 8.7063
     - 8.0353
     - 60.8071
     - 42.0741
   * - clock network
     - 16.9900
     - 12.6466
     - 10.6793
     - 11.4234
     - 78.6393
     - 62.0099
   * - combinational
     - 3.7454
     - 2.6986
     - 1.3220
     - 1.2822
     - 16.3036
     - 12.0765
   * - total
     - 62.5148
     - 52.6093
     - 20.7077
     - 20.7408
     - 270.7668
     - 231.1778

In the slice the clock network falls from 16.99 to 12.65 mW and the flops
from 13.03 to 8.51 mW, and the slice draws 52.61 mW against its goal of 56.0
mW. Against signoff_run7 (48.89 mW a slice, 9.02 mW of clock network) the
slice's clock network grew by 3.63 mW: the gates now stand in the west side
strip with one tap a region for groups that span regions, and the tree's
insertion grew from about 2.6 to 3.25 ns at slow, with the delay buffers
that match the free branches to the gated ones (``runs/gating3.rst``). The
core draws 231.18 mW, under the goal of 257.2 mW and 39.59 mW (14.6%) below
release 1.1.

4 Hand-off
==========

``make views`` and ``make handoff RUN=signoff_run11`` ran in the build of
signoff_run11 after ``make signoff`` and gathered 43 files (265 MB) with
their checksums (``runs/signoff_run11.rst``, section 5).
At both levels the GDS, netlists, Liberty views, SPEF and LEF change against
release 1.1, and pins, pin order and pin edges do not. The slice's clock
insertion is 3.248 ns at slow against about 2.6 ns in signoff_run7, which
the top's delay line follows (``doc/integration.rst``, section Release 1.2).

5 Open points
=============

``tb/pending`` lists three items: draw 15 of the slice's mutants, a gate
enable stuck open, which changes no port, register or cycle
(``runs/mutants.rst``, section Release 1.2); the top's hold at fast
(``clct_top:slack``); and the slice clock lead at the top
(``clct_top-clock-lead``). The top has no routed repair round that reads its
own constraints at each corner, as the slice's ECO rounds now do, and its
delay line is trimmed on the clock tree's estimate only. The open points of
releases 1.0 and 1.1 stand as listed in ``runs/release-1.0.rst`` and
``runs/release-1.1.rst``. Power rests on a workload simulation without cell
delays and on the kit's typical bank Liberty (``runs/power1.rst``, section
1.8).
