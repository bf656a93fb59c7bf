..
   ----------------------------------------------------------------------------
   signoff_run11.rst  Fifth signing run of release 1.2
   ----------------------------------------------------------------------------

=====================================================
Run signoff_run11: fifth signing run of release 1.2
=====================================================

1 How the run went
==================

A fresh clone of commit b0d6132, with ``build/`` pointing at an empty folder
and an empty HOME, started ``make signoff NUM_CORES=8`` at 12:55:17 UTC. The
commit puts the slice's clock gates in the west side strip with one tap a
region for groups that span regions, scores the three ECO rounds and hands
the best one on, and has each round read the slice's own constraints after
the extraction (``runs/gating3.rst``, ``runs/signoff_run10.rst``).

The clone was fast-forwarded twice while the slice was being built, each
time before the changed file's first use: to 9f77dfa at 13:11 UTC, which
changes only ``flow/clct_top/clock_taps.tcl`` (the band step of the top's
clock tree), and to 1b2f9f7 at 13:20 UTC, which changes only ``tb/pending``.
The slice's flow reads neither file, and the flow repeats exactly at a fixed
thread count, so the run built what a clean run of 1b2f9f7 builds.

.. list-table:: Steps of signoff_run11
   :header-rows: 1

   * - Step
     - Result
   * - slice layout and ECO rounds
     - GDS and views; round 1 chosen by its score
       (``runs/excerpts/signoff_run11_eco.txt``)
   * - ``clct_slice``, whole, ``--record``
     - SIGNOFF PASS, 29 checks passed
       (``runs/excerpts/signoff_run11_slice_whole.txt``)
   * - ``clct_slice``, ``--release``
     - SIGNOFF PASS, 30 checks passed, record among them, at 14:35 UTC
       (``runs/excerpts/signoff_run11_release.txt``)
   * - top layout
     - GDS; the clock tree stage moved 3 cells into the band
   * - ``clct_top``, whole, ``--record``
     - SIGNOFF FAIL, 29 checks passed, slack failed on hold at fast
       (``runs/excerpts/signoff_run11_top_whole.txt``)
   * - ``clct_top``, ``--release``
     - SIGNOFF FAIL at 15:05 UTC, 30 checks passed, slack failed as in the
       whole run (``runs/excerpts/signoff_run11_release.txt``)
   * - own checks
     - ``check-top-clock`` and ``flat-timing`` failed, the others passed
       (section 4)
   * - views, hand-off, power breakdown
     - exit status 0 each (section 5)

2 Slice
=======

The slice's whole run passed every check that applies: lock, design, size,
structure, equiv, crossings, placement, antenna, rtl, electrical,
parasitics, slack, corners, lvs, routing, bench, coverage, power, clocks,
constrained, exceptions, sdc, grid, gatesim, macros, ir, mutants, drc (1,440
s) and goals. Frozen, rebuilt, levels, faults and record had nothing to
judge.

======================================  =============================
Figure (sign-off, slice)                signoff_run11
======================================  =============================
Setup, slow, every mode                 +0.0336 ns
Hold, fast, every mode                  +0.0802 ns
Clock latency, slow                     3.248 ns
Port skew                               0.472 ns (at most 0.5)
Clock slew, typical                     57.0 ps (at most 150)
Power at the workload                   52.61 mW (goal 56.0)
Clock network, sequential, macros       12.65, 8.51 and 28.75 mW
IR drop                                 0.139%
Cells placed, utilization               21,828, 58.2%
Coverage, lines and branches            100% and 99.1%
Mutants, all and control                96.7% and 90.0%
DRC (kit deck), router                  0 and 0
======================================  =============================

The three ECO rounds scored as below; round 1 was chosen.

======================  ==========  ==========  ==========
Score (ns)              Round 1     Round 2     Round 3
======================  ==========  ==========  ==========
Setup, slow, ``func``   +0.0336     -0.1760     -0.2826
Hold, fast, every mode  +0.0766     +0.0749     +0.0538
Routed nets changed     2,982       934         731
======================  ==========  ==========  ==========

Sign-off read the chosen round's setup as the score did (+0.0336 ns) and its
hold at fast 0.004 ns higher. As in signoff_run10, rounds 2 and 3 lost setup
that round 1 had won; the score kept them out.

3 Top
=====

The top's whole run failed ``slack`` alone, on hold at the fast corner in
every mode:

::

   FAIL  slack        60 of 63 items passed, 284 s
         fail hold/func/fast_1p32V_m40C: -0.019677 ns (at least 0), hit_data[255] to u_framer.data0[255]$_DFF_PN0_/D; 3 of 5415 endpoints miss, by 0.04097 ns in all

The input delay of ``hit_data`` counts from ``u_framer.data1[119]``, the
register nearest the mean arrival, clocked at 1.663 ns at fast, and the
capturing register is clocked at 1.864 ns. The top's flow repairs hold to
0.10 ns in its own view, which reads the constraints written at an earlier
stage, and the top has no routed repair round. Every other check passed,
levels and drc (1,200 s) among them, and the goals 5 of 5. Figures: setup
+0.346 ns, hold -0.0197 ns, port skew 0.308 ns, clock slew 119.1 ps, power
at the workload 231.18 mW in all (goal 257.2 mW, release 1.1 270.77 mW), IR
drop 0.255%.

4 Own checks
============

``make own-checks`` ran as the last step of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-slice-clock``
     - clean at both corners in every mode; bank clock advance 2.234 ns slow
       and 0.962 ns fast at least
   * - ``check-slice-floorplan``
     - meets its targets, starting utilization 53.4%
   * - ``check-macro-slack``
     - every functional bank path at least 0.4 ns; worst 2.887 ns (bank 2
       read data)
   * - ``scan-shift-slice``
     - 4 chains of 604, 2,416 flops, every chain shifted
   * - ``check-top-floorplan``
     - meets its targets
   * - ``check-top-clock``
     - FAIL: slice clock pins 0.144 to 0.189 ns off their lead at slow (at
       most 0.125 ns; ``runs/excerpts/signoff_run11_top_clock.txt``)
   * - ``scan-shift-top``
     - longest ``clk`` chain 770, 12,059 flops on chains, every chain shifted
   * - ``bist-netlist``
     - BIST PASS after 5,134 cycles (limit 6,000)
   * - ``flat-timing``
     - FAIL: setup +0.034 ns at slow; hold -0.030 ns at slow and -0.007 ns
       at fast in every mode, capture included, at ``u_framer.data0[255]``
       (the input ``hit_data[255]``), 1 and 2 endpoints
   * - ``check-tm2-spacing``
     - TM2.bR holds: 66 TopMetal2 shapes, none wider than 5 um
   * - ``check-ir-split``
     - every rail within 1.5% a level and 3% in all: VDD 0.0979% (slice)
       and 0.2548% (top), VSS 0.1385% and 0.2329%
   * - ``check-antenna-strict``
     - ANTENNA-STRICT PASS on both GDS files: 31 rules, 0 markers
   * - ``check-macro-edge-area``
     - MACRO-EDGE-AREA PASS: 756 Metal3 polygons along the slice edges, none
       under 0.144 um2

5 Views, hand-off and power breakdown
=====================================

After ``make signoff`` had ended (exit status 2 at 15:23:13 UTC, from the two
own checks that failed), the run went on in the same build: ``make views``
ended with exit status 0 at 15:25:43 UTC, ``make handoff
RUN=signoff_run11`` gathered 43 files (265 MB) with their checksums at
15:25:44 UTC, and ``make power-breakdown`` ended with exit status 0 at both
levels. The manifest names commit ``1b2f9f7-dirty``, since the whole runs'
``--record`` rewrote ``runs/signoff.csv`` in the clone. The slice's
breakdown is in ``runs/power1.rst``, section 3.

6 A routed repair round on the top (trial topeco1)
==================================================

After the run, ``flow/common/eco.tcl`` was run once on the run's routed top
as a trial (flow variant ``ecot`` in the run's build, 4 threads; no signing
run). In its own view, with both corners loaded and the top's constraints
read after the extraction, it read hold -0.018 ns before repair, put in 28
hold buffers and met 0.100 ns, and changed 546 routed nets. Scored after its
extraction with ``scripts/eco_score.tcl``, one corner a session, it still
read hold -0.0205 ns at fast in ``func`` and ``shift`` (the routed top
before it: -0.0178 ns), and setup +0.313 ns at slow. The port delays count
from the register nearest the mean arrival, and with both corners loaded
that register is chosen for both at once, so the repair did not see the
fast corner's reference. A repair of the top's port hold needs a session
with the fast corner alone.

7 What is open
==============

The top misses hold at fast by 0.0197 ns at three endpoints of one input
path, and the slice clock pins stand up to 0.189 ns off their lead at slow
on the routed top. Both come from the top's own flow: it repairs hold in a
view that reads the constraints written at an earlier stage, has no routed
repair round like the slice's, and trims its delay line on the clock tree's
estimate only. Both stand in ``tb/pending`` (``clct_top:slack`` and
``clct_top-clock-lead``). The slice's register tree now arrives about 0.65 ns
later at slow than in signoff_run7 (3.248 ns), which costs 3.63 mW of clock
power a slice (``runs/power1.rst``, section 3).
