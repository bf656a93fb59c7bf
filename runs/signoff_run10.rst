..
   ----------------------------------------------------------------------------
   signoff_run10.rst  Third and fourth signing runs of release 1.2
   ----------------------------------------------------------------------------

=============================================================
Runs signoff_run9 and signoff_run10 of release 1.2
=============================================================

Both runs were started as signing runs from a fresh clone with ``build/``
pointing at an empty folder and an empty HOME, by ``make signoff
NUM_CORES=8``. Neither reached the end. Section 3 records what their builds
showed when they were carried on by hand, which no signing run does.

1 signoff_run9
==============

The first start, on commit 4d1d350 at 10:31 UTC, was stopped by hand at the
slice's global route, after its score script (``scripts/eco_score.tcl``) was
found to crash OpenSTA in its fanout count on signoff_run8's slice. The
second start, on commit 2cbabf3 at 10:37 UTC, built the slice through
routing and stopped in the first ECO round at 11:05 UTC:

::

   repair_design -verbose -cap_margin 20 -slew_margin 50 -match_cell_footprint
   [ERROR EST-0104] inconsistent parasitics state

The round had estimated every net from placement before reading the
extraction. Commit 39e520a sets the parasitics source after the extraction
instead (``flow/common/eco.tcl``).

The routed slice before the ECO read -1.509 ns of setup (``port_win_cancel``
through the write data parity to ``g_bank[1].u_channel.pin_din[63]``) and
+0.081 ns of hold at the slow corner in ``func``. Its routed clock groups
stood between 3.227 and 3.754 ns at the slow corner, against 2.650 to
3.410 ns in signoff_run8, with the BIST port registers 0.33 ns after the
port strip's tap (0.61 ns in signoff_run8).

2 signoff_run10
===============

A fresh clone of commit 39e520a started at 11:36 UTC. The slice's three ECO
rounds were scored as below (``scripts/eco_score.tcl``: worst slack in ns
of each mode and corner at the round's own extraction, one session each).

===================  ============  ============  ============
Score                Round 1       Round 2       Round 3
===================  ============  ============  ============
func, slow, setup    +0.0819       +0.0383       -0.3502
func, fast, hold     +0.0794       +0.0861       -0.0636
shift, fast, hold    +0.0041       +0.0016       -0.0636
Electrical misses    0             0             0
===================  ============  ============  ============

Round 3 lost setup again on a read path from bank 0 (``_13114_``, a
``sg13g2_nor2b_2``, drove 0.204 pF) with 0.75 ns of clock skew between its
launch and capture registers, and ``scripts/eco_choice.py`` chose round 1.
The copy of round 1 as the variant ``eco`` then stopped the run at 12:41 UTC
in the flow's GDS step, whose log folder the copy had not made:

::

   make[3]: *** [/opt/orfs/flow/Makefile:681: do-gds-merged] Error 1

Commit b0d6132 makes the folders. The same commit has each round read the
slice's own constraints after the extraction, because the rounds had read
the SDC that the last stage wrote, whose port delays count from a reference
register chosen at that stage: round 2 read +0.079 ns of hold in its own
view where ``shift`` at the fast corner read +0.002 ns (``rst_n`` through the
reset bypass to the enable of ``u_bist_gate``). With the level's constraints
the same routed slice reads +0.036 ns in the round's view.

3 The build carried on by hand
==============================

The GDS step was run by hand in the run's build, and ``make signoff
NUM_CORES=4`` was started again there at 12:56 UTC. This is no signing run.

The slice's whole run ended in SIGNOFF FAIL with 26 checks passed, and only
slack, clocks and electrical failed, each on one item: the pending rows of
signoff_run8 (``clct_slice:slack``, ``clct_slice:clocks`` and
``clct_slice:electrical``) had nothing left under them, which sign-off counts
as a failure. Commit 1b2f9f7 removes them. Its figures:

==================================  ===================
Figure (slice, round 1)             Value
==================================  ===================
Setup, slow, every mode             +0.0819 ns
Hold, fast, ``func`` and ``mbist``  +0.0794 ns
Hold, fast, ``shift``               +0.0416 ns
Clock latency, slow                 3.231 ns
Port skew                           0.451 ns (at most 0.5)
Clock slew, typical                 57.0 ps (at most 150)
Power at the workload               52.60 mW (goal 56.0)
Clock network power                 12.63 mW
DRC, kit deck                       0 violations
Mutants, all and control            96.7% and 90.0%
==================================  ===================

The top's clock tree stage then failed in detailed placement (DPL-0036) on
three cells of the register tree: the tree builder read the register tree's
sink region with a height of 0, whatever the cluster diameter (60 um, 100 um
or the builder's own choice, each tried on this placement), and left one
branch buffer at the die's north edge and two repeaters over slice 1. Commit
9f77dfa moves any movable cell above the band's highest row straight south
into it before each legalization of the clock tree stage. On this placement
it moved those three cells, legalization was clean, and the top's registers
stood 2.973 ns after the slice clock pins against 2.887 ns of slice
insertion at slow (+0.086 ns), and 1.267 ns against 1.289 ns at fast.
