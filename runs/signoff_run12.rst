..
   ----------------------------------------------------------------------------
   signoff_run12.rst  Signing run of release 1.2
   ----------------------------------------------------------------------------

=================================================
Run signoff_run12: signing run of release 1.2
=================================================

1 How the run went
==================

A fresh clone of commit 1089d1b, with ``build/`` pointing at an empty folder
and an empty HOME, started ``make signoff NUM_CORES=8`` at 15:52:14 UTC. At
16:12 UTC, while the slice was in detailed routing, the clone was
fast-forwarded to 88ddbc0, which changes only the top's rules in the
``Makefile`` (the hold round and the variant ``eco``),
``flow/clct_top/clock_trim.tcl``, the new ``flow/clct_top/eco_hold.tcl``,
``signoff/clct_top.toml`` (the top's database and GDS from the variant
``eco``), ``tb/pending`` (the top's two rows removed) and the README. The
slice's flow reads none of these files; the ``make signoff`` process had
read the earlier ``Makefile``, whose slice rules and ``signoff`` recipe are
the same, and every step after the slice's layout ran in a make that read
the new one. The flow repeats exactly at a fixed thread count, and the
slice's figures and ECO scores equal signoff_run11's to the last digit, so
the run built what a clean run of 88ddbc0 builds.

88ddbc0 adds to the top's flow what the trials toptrim1 and tophold1 showed
on signoff_run11's routed top (``runs/tophold1.rst``): the delay-line trim
after detailed routing may put any delay cell or buffer that fits a stage's
place, and one hold round with the fast corner alone repairs the routed top,
scored against the routed top before it.

.. list-table:: Steps of signoff_run12
   :header-rows: 1

   * - Step
     - Result
   * - slice layout and ECO rounds
     - GDS and views; round 1 chosen by its score
       (``runs/excerpts/signoff_run12_eco.txt``)
   * - ``clct_slice``, whole, ``--record``
     - SIGNOFF PASS at 17:13 UTC, 29 checks passed
       (``runs/excerpts/signoff_run12_slice_whole.txt``)
   * - ``clct_slice``, ``--release``
     - SIGNOFF PASS at 17:25 UTC, 30 checks passed, record among them
       (``runs/excerpts/signoff_run12_release.txt``)
   * - top layout
     - GDS; the trim put ``sg13g2_buf_1`` in the delay line's first stage,
       and the hold round was chosen by its score
       (``runs/excerpts/signoff_run12_top_clock.txt``,
       ``runs/excerpts/signoff_run12_eco.txt``)
   * - ``clct_top``, whole, ``--record``
     - SIGNOFF PASS at 17:47 UTC, 30 checks passed
       (``runs/excerpts/signoff_run12_top_whole.txt``)
   * - ``clct_top``, ``--release``
     - SIGNOFF PASS at 18:01 UTC, 31 checks passed, record among them
       (``runs/excerpts/signoff_run12_release.txt``)
   * - own checks
     - every own check passed (section 4)
   * - views, hand-off, power breakdown
     - exit status 0 each (section 5)

``make signoff`` ended with exit status 0 at 18:16:44 UTC, 2 hours 24
minutes after the start.

2 Slice
=======

The slice's whole run passed every check that applies: lock, design, size,
structure, equiv, crossings, placement, antenna, rtl, electrical,
parasitics, slack, corners, lvs, routing, bench, coverage, power, clocks,
constrained, exceptions, sdc, grid, gatesim, macros, ir, mutants, drc (1,342
s) and goals. Frozen, rebuilt, levels, faults and record had nothing to judge.

======================================  =============================
Figure (sign-off, slice)                signoff_run12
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

The three ECO rounds scored as in signoff_run11: round 1 +0.0336 ns of
setup and +0.0766 ns of hold, rounds 2 and 3 -0.1760 and -0.2826 ns of
setup. Round 1 was chosen.

3 Top
=====

The top's layout up to detailed routing repeats signoff_run11's. After
detailed routing the trim measured the slice clock pins on the routed top's
extraction, +0.144 to +0.189 ns off their lead at slow and -0.024 to
+0.001 ns at fast, and put ``sg13g2_buf_1`` in place of the first stage's
``sg13g2_dlygate4sd1_1`` (0.079 ns worst error expected). Measured again
after its reroute, the pins stood +0.028 to +0.073 ns off at slow and -0.070
to -0.045 ns at fast.

The hold round (``flow/clct_top/eco_hold.tcl``, fast corner alone, the top's
constraints read after the extraction) read hold -0.0151 ns before repair
on ``hit_data[255]`` to ``u_framer.data0[255]``, found 44 endpoints under its
margin of 0.10 ns, put in 43 hold buffers and met 0.1003 ns in its own view.
It changed 286 routed nets, which were routed again without violations,
with 8 antenna diodes. Scored one corner and mode a session:

=========  ==============  ==============
Variant    Setup, slow     Hold, fast
=========  ==============  ==============
base       +0.3459 ns      -0.0134 ns
hold1      +0.3098 ns      +0.0642 ns
=========  ==============  ==============

The round was chosen and became the variant ``eco``. The top's whole run
passed every check that applies: lock, size, design, structure, equiv,
crossings, antenna, placement, parasitics, electrical, slack, corners, grid,
bench, clocks, constrained, exceptions, sdc, macros, routing, coverage,
gatesim, power, ir, rtl, lvs, mutants, drc (1,155 s), levels and goals (5 of
5). Frozen, rebuilt, faults and record had nothing to judge.

======================================  =============================
Figure (sign-off, top)                  signoff_run12
======================================  =============================
Setup, slow, every mode                 +0.3098 ns
Hold, fast, every mode                  +0.0633 ns
Clock latency, slow                     3.961 ns
Port skew                               0.304 ns
Clock slew, typical                     117.4 ps (at most 150)
Power at the workload, core             231.20 mW (goal 257.2)
Top's own cells                         20.76 mW
IR drop                                 0.255%
Cells placed, utilization               11,769, 88.6%
Coverage, lines and branches            100% and 99.6%
Mutants, all and control                96.7% and 90.0%
DRC (kit deck with the extra rules)     0
======================================  =============================

Sign-off read the round's hold 0.0009 ns below its score and its setup as
the score did. Against signoff_run11's top, setup fell from +0.346 to +0.310
ns and power rose by 0.02 mW with the 43 buffers and the shorter delay line.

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
   * - ``four-state``
     - FOUR-STATE PASS
   * - ``check-top-floorplan``
     - meets its targets
   * - ``check-top-clock``
     - every slice clock pin within 0.125 ns of its lead: +0.035 to +0.080
       ns at slow, -0.068 to -0.042 ns at fast
       (``runs/excerpts/signoff_run12_top_clock.txt``)
   * - ``scan-shift-top``
     - longest ``clk`` chain 770, 12,059 flops on chains, every chain shifted
   * - ``bist-netlist``
     - BIST PASS after 5,134 cycles (limit 6,000)
   * - ``flat-timing``
     - PASS in ``func``, ``mbist``, ``shift`` and ``capture`` at slow and
       fast: setup +0.034 ns at slow (a slice path), hold +0.254 ns at slow
       and +0.080 ns at fast (``runs/excerpts/signoff_run12_flat.txt``)
   * - ``check-tm2-spacing``
     - TM2.bR holds: 66 TopMetal2 shapes, none wider than 5 um
   * - ``check-ir-split``
     - every rail within 1.5% a level and 3% in all: VDD 0.0979% (slice)
       and 0.2546% (top), VSS 0.1385% and 0.2330%
   * - ``check-antenna-strict``
     - ANTENNA-STRICT PASS on both GDS files: 31 rules, 0 markers
   * - ``check-macro-edge-area``
     - MACRO-EDGE-AREA PASS: 756 Metal3 polygons along the slice edges, none
       under 0.144 um2

5 Views, hand-off and power breakdown
=====================================

After ``make signoff`` the run went on in the same build: ``make views``
ended with exit status 0 at 18:18:54 UTC, ``make handoff RUN=signoff_run12``
gathered 43 files (265 MB) with their checksums at 18:18:55 UTC, and ``make
power-breakdown`` ended with exit status 0 at both levels (18:19:11 and
18:19:26 UTC). The manifest names commit ``88ddbc0-dirty``, since the whole
runs' ``--record`` rewrote ``runs/signoff.csv`` in the clone. The top's own
cells draw 20.76 mW, 5.77 mW of it in the clock network above the leaves.

6 What is open
==============

Nothing of the run failed. ``tb/pending`` holds one row, ``slice-mutant-15``:
draw 15 of the slice's mutants, a clock gate's enable stuck open, changes no
port, register or cycle, so the locked bench cannot see it
(``runs/mutants.rst``).
