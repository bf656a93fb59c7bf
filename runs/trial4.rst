..
   ----------------------------------------------------------------------------
   trial4.rst  Slice with balanced regions, repair at corner capacitance, ECO
   ----------------------------------------------------------------------------

===========================================================================
Run trial4: slice with balanced regions, repair at corner capacitance, ECO
===========================================================================

Run trial3 left the slice 1.063 ns short of setup at sign-off, on long nets
that the flow had repaired at the nominal wire capacitance, and the bank clock
advance of banks 2 and 3 at 0.297 ns at the fast corner. This run took the
slice from synthesis to a GDS with the fixes of that record, then repaired the
routed slice against its own extraction (``make slice-eco``). The flow files
are those of commit 957f76e with the ECO rounds of the commit that records
this run.

Clock tree
==========

After the tree is built, ``flow/clct_slice/clock.tcl`` measures the mean
register arrival below each of the four regional taps and puts buffers ahead
of the early taps. The table below gives the means at the slow corner with
estimated wires.

.. list-table::
   :header-rows: 1

   * - Region
     - Before (ns)
     - Stages added
     - After (ns)
   * - port strip
     - 2.176
     - 1
     - 2.276
   * - channel A
     - 2.281
     - 0
     - 2.281
   * - core region
     - 2.142
     - 1
     - 2.242
   * - channel B
     - 2.121
     - 2
     - 2.319

The bank clock advance on the routed slice is now at least 1.213 ns at the
slow corner and 0.481 ns at the fast corner (``make check-slice-clock``),
against the window of 0.85 and 0.35 ns.

Global route and routing
========================

Global routing used 26.0% of the resources with no overflow. The repair that
follows the flow's antenna diodes now runs at the slow corner's wire
capacitance times 1.12, as sign-off extracts it, and took the worst setup
slack from -0.668 ns back to -0.100 ns (TNS -0.416 ns) with hold at +0.130 ns.
Detailed routing took 17 minutes on 8 threads and left no DRC or antenna
violation. The flow's own final report, at nominal extraction, gives -0.29 ns
on a path that exists only while ``test_mode`` is free.

Repair on the routed slice
==========================

Read with sign-off's slow-corner capacitance, the routed slice missed setup by
0.426 ns on 17 endpoints. The worst path ran from a channel B read register
through a ``sg13g2_buf_1`` that drove 209 fF, the parity tree and a 253 fF
net to the core region, into the engine. ``flow/common/eco.tcl`` repairs the
routed database with its own extraction, the SPEF's capacitance unit scaled to
1.12 and 0.88, rips up the nets whose pins changed or moved, routes them again
and repairs their antennas. Each round's new buffers are timed with estimated
wires, which do not see the route round a bank, so the first round's own
figure (+0.010 ns) was 0.44 ns better than its extraction showed. The table
below follows the rounds. Slack is the worst setup slack at the slow corner in
``func`` mode, read with the flow's extraction scaled as sign-off scales it,
which gave the same -0.426 ns as sign-off's own run.

.. list-table::
   :header-rows: 1

   * - Round
     - Margin
     - Before (ns)
     - Repair's estimate (ns)
     - Nets rerouted
     - After, extracted (ns)
   * - 1 (``eco1``)
     - 0.10
     - -0.840 (mode ``flow``)
     - +0.010
     - 603
     - -0.426
   * - 2 (``eco2``)
     - 0.20
     - -0.426
     - +0.123
     - 208
     - -0.03
   * - 3 (``eco``)
     - 0.20
     - -0.028
     - +0.228
     - 78
     - +0.24

Round 1 ran with a margin of 0.10 ns, and the Makefile now gives every round
0.20 ns, so a rebuild repeats rounds 1 and 2 with a larger margin than this
run had.

Sign-off
========

A whole ``signoff run`` of this slice on 8 cores (29 minutes 39 seconds, with
``--record``) passed every check but one. Setup slack is +0.242 ns and hold
slack +0.072 ns over every mode and corner, and slew, capacitance and fanout
stay within their limits. The kit's DRC deck found nothing (1,774 s), and LVS,
antennas, the grid, IR drop, equivalence with the synthesized netlist,
crossings, gate-level simulation, bench, coverage and mutants pass. Power on
the workload is 62.1 mW.

The RTL comparison found 4 of 2,441 registers different, the sorter's
candidate key bits 3 and 4. The sorter's group registers held the group number
in those key bits, which synthesis folded into constants, while the random
comparison starts the RTL's copies at random values. The RTL was changed so
that the group registers no longer hold the group number (commit 23b3e3a),
and the slice was built again from it in run trial5. The run also failed on
three rows of the pending list under which nothing failed any more (slack,
electrical and record), which were then removed.

What was not run
================

Flat timing of this slice inside the top is recorded in run top_run1.
