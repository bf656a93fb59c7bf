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
function, ports, pin order, modes and every target of release 1.1. Six runs
of ``make signoff`` from an empty build were made: signoff_run7 (8ef218e,
``runs/signoff_run7.rst``), signoff_run8 (706bd4b, ``runs/signoff_run8.rst``),
signoff_run9 and signoff_run10 (2cbabf3 and 39e520a,
``runs/signoff_run10.rst``), signoff_run11 (started at b0d6132, at 1b2f9f7
before the changed files were read, ``runs/signoff_run11.rst``) and the
signing run signoff_run12 (started at 1089d1b, at 88ddbc0 before the changed
files were read, ``runs/signoff_run12.rst``).

Release 1.2 is signed off in signoff_run12. Both levels ended in SIGNOFF
PASS in their whole runs and in their release runs, and every own check
passed. The slice met setup by +0.034 ns and hold by +0.080 ns, with a port
skew of 0.472 ns against 0.5 ns and 52.61 mW against the goal of 56.0 mW.
The top met setup by +0.310 ns and hold by +0.0633 ns, and the block drew
231.20 mW against the goal of 257.2 mW (release 1.1: 270.77 mW). The slice
clock pins stood within 0.080 ns of their lead at both corners. Against
signoff_run11, whose top missed hold at fast by 0.0197 ns and whose slice
clock pins stood up to 0.189 ns off their lead, the top's flow gained a
delay-line trim that may put a buffer in a stage's place and a hold round
with the fast corner alone on the routed top (``runs/tophold1.rst``).

1 Verdicts
==========

The table below gives the verdict of each sign-off run on the build of
signoff_run12. Each ran in a folder of its own.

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
     - SIGNOFF PASS (30 passed; frozen, rebuilt, faults and record had
       nothing to judge)
   * - clct_slice
     - ``--release``, after the whole run
     - SIGNOFF PASS (30 passed, record among them)
   * - clct_top
     - ``--release``, after the whole run
     - SIGNOFF PASS (31 passed, record among them)
   * - own checks
     - last step of ``make signoff``
     - every own check passed (``runs/signoff_run12.rst``, section 4)

Excerpts are in ``runs/excerpts/signoff_run12_*``. ``runs/signoff.csv``
holds the figures that the whole runs of signoff_run12 recorded for
``clct_slice`` and ``clct_top``.

2 Before and after
==================

The table below compares every figure of the README's targets table. The
release 1.1 column is the signing run signoff_run6 (commit 867b387,
``runs/release-1.1.rst``), whose top is the ECO'd one, and the release 1.2
column the signing run signoff_run12.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (signoff_run12)
   * - setup slack, slow, every mode (ns)
     - slice +0.219, top +0.109, flat +0.109
     - slice +0.034, top +0.310, flat +0.034
   * - hold slack, every corner and mode (ns)
     - slice +0.132, top +0.021, flat +0.064 at fast
     - slice +0.080 at fast, top +0.0633 at fast, flat +0.080 at fast
       (+0.254 at slow)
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
     - +0.035 to +0.080 slow, -0.068 to -0.042 fast
   * - functional macro path slack (ns)
     - 1.776 (bank 2 read data)
     - 2.887 (bank 2 read data)
   * - static IR drop, VDD and VSS (%)
     - slice 0.099 and 0.102, top 0.291 and 0.223
     - slice 0.098 and 0.139, top 0.255 and 0.233 (0.2546 and 0.2330)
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
     - 52.61 a slice, 231.20 in all

3 Power by group
================

The table below splits the power at the workload by group, in ``func`` mode at
the typical corner. The release 1.1 figures are run power1 on the sign-off
inputs of signoff_run6 (``runs/power1.rst``, section 1.3). The release 1.2
columns are the groups of the sign-off power check of signoff_run12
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
     - 8.0374
     - 60.8071
     - 42.0762
   * - clock network
     - 16.9900
     - 12.6466
     - 10.6793
     - 11.4301
     - 78.6393
     - 62.0167
   * - combinational
     - 3.7454
     - 2.6986
     - 1.3220
     - 1.2910
     - 16.3036
     - 12.0854
   * - total
     - 62.5148
     - 52.6093
     - 20.7077
     - 20.7585
     - 270.7668
     - 231.1955

In the slice the clock network falls from 16.99 to 12.65 mW and the flops
from 13.03 to 8.51 mW, and the slice draws 52.61 mW against its goal of 56.0
mW. Against signoff_run7 (48.89 mW a slice, 9.02 mW of clock network) the
slice's clock network grew by 3.63 mW: the gates now stand in the west side
strip with one tap a region for groups that span regions, and the tree's
insertion grew from about 2.6 to 3.25 ns at slow, with the delay buffers
that match the free branches to the gated ones (``runs/gating3.rst``). The
core draws 231.20 mW, under the goal of 257.2 mW and 39.57 mW (14.6%) below
release 1.1. The top's hold round and trim added 0.02 mW against
signoff_run11 (231.18 mW).

4 Hand-off
==========

``make views`` and ``make handoff RUN=signoff_run12`` ran in the build of
signoff_run12 after ``make signoff`` and gathered 43 files (265 MB) with
their checksums (``runs/signoff_run12.rst``, section 5).
At both levels the GDS, netlists, Liberty views, SPEF and LEF change against
release 1.1, and pins, pin order and pin edges do not. The slice's clock
insertion is 3.248 ns at slow against about 2.6 ns in signoff_run7, which
the top's delay line follows (``doc/integration.rst``, section Release 1.2).

5 Open points
=============

``tb/pending`` lists one item: draw 15 of the slice's mutants, a gate enable
stuck open, which changes no port, register or cycle (``runs/mutants.rst``,
section Release 1.2); a bench check that counts the edges of each gated
clock outside its enable, or a power bound per gate, would catch it. The
open points of releases 1.0 and 1.1 stand as listed in
``runs/release-1.0.rst`` and ``runs/release-1.1.rst``. Power rests on a
workload simulation without cell delays and on the kit's typical bank
Liberty (``runs/power1.rst``, section 1.8). The slice's setup margin at
sign-off is +0.034 ns, and the top's hold round repairs hold at the fast
corner alone, so its setup is judged by the round's score and by sign-off,
not inside the round.
