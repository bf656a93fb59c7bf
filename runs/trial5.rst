..
   ----------------------------------------------------------------------------
   trial5.rst  Slice at RTL freeze, whole sign-off run passed
   ----------------------------------------------------------------------------

=======================================================
Run trial5: slice at RTL freeze, whole sign-off run passed
=======================================================

The slice was built again from the RTL of commit 23b3e3a, in which the
sorter's group registers no longer hold the group number (run trial4 found
four candidate key bits different in the RTL comparison). The flow is that of
run trial4, with three ECO rounds on the routed slice at a margin of 0.20 ns.
The whole build, from synthesis to the hand-off views, took 50 minutes 47
seconds on 8 threads.

Flow
====

Synthesis gives 17,530 cells without the synthesis buffers and 2,527 flops,
of which the flow removes 111 unread row bits at the floorplan. The placed
slice has a worst setup slack of +0.224 ns with ideal clocks. Global routing
used 26.2% of the resources with no overflow, and the repair that follows the
antenna diodes ended at +0.061 ns at the slow corner's sign-off capacitance,
with hold at +0.054 ns. Detailed routing left no DRC and no antenna violation.

The three ECO rounds rerouted 554, 73 and 55 nets. The first round started
from -0.706 ns in the flow's own mode, in which ``test_mode`` is free, and
each round ended with its own estimate at +0.175 to +0.222 ns. The bank clock
advance on the final layout is at least 1.029 ns at the slow corner and
0.414 ns at the fast corner.

Sign-off
========

A whole ``signoff run`` (6 cores, 33 minutes 28 seconds, with ``--record``)
ended in SIGNOFF PASS with 28 checks passed. The table below gives its main
figures, which ``runs/signoff.csv`` holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, every mode and corner
     - +0.096 ns
   * - Worst hold slack, every mode and corner
     - +0.120 ns
   * - Power on the workload
     - 62.0 mW
   * - Die and core area
     - 1.727 and 1.685 mm\ :sup:`2`
   * - Cell area
     - 359,130 um\ :sup:`2`
   * - Wire length
     - 1.874 m
   * - Kit DRC deck
     - no violation (2,004 s)

The project's own checks on this slice all pass: the bank clock advance, the
functional bank path slack (at least 1.754 ns, bank 2 read data, with the
flow's extraction), the scan shift through its four chains of 604 flops, and
the floorplan and scan targets.

The bank wrapper's idle-rule assertion was then held off by the slice's reset
port as well (commit 92ba159), for the top's gate-level simulation. The netlist is
unchanged, and a second whole run of this layout on that RTL ended in SIGNOFF
PASS again, with the same figures.

What was not run
================

The checks named N/A by the run (frozen, rebuilt, levels, goals, faults and
record on its first recording) had nothing to judge.
