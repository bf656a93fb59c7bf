..
   ----------------------------------------------------------------------------
   trial2.rst  Slice at three templates, clock tree and routing
   ----------------------------------------------------------------------------

=============================================================
Run trial2: slice at three templates, clock tree and routing
=============================================================

The slice was synthesized again with ``NUM_TEMPLATES`` at 3 and with each bank
channel's pin registers kept apart, then taken through the clock tree, global
and detailed routing to a GDS on 8 threads. The flow files are those of commit
e0b2126, with the data-path slew limit of the slice SDC removed as in the
commit that follows it (the flow output was the same with and without it).

Synthesis and placement
=======================

The slice maps to 17,278 cells and 2,415 flops without the synthesis buffers.
The channels' shared pin registers, which synthesis had merged across the four
banks, now stand in every channel (105 more flops). The placed slice starts at
54.0% utilization with four scan chains of 603 and 604 flops, and its worst
setup slack with ideal clocks is +0.211 ns at the engine's near-hit register
(``excerpts/trial2_slice_placed_timing.txt``).

Clock tree
==========

The bank column splits the slice into four regions, so each gets its own tap in
the west side strip (port strip 145 registers, channel A 323, core 1,688,
channel B 259), and the clock nets are routed on Metal4 and Metal5. The bank
clock pins are driven by a separate trunk from the port, ahead of the tree.
The bank clock advance, measured by the project's own script after extraction,
is at least 1.112 ns at the slow corner and 0.453 ns at the fast corner,
against the specification's window of 0.85 and 0.35 ns. The first trunk gave
0.840 ns at banks 2 and 3, which the script reported as a failure.

Four global routes decided the clock plan. The table below gives each one's
figures at the slow corner after timing repair.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - WNS, TNS (ns)
     - Cause found
     - Change for the next
   * - 1, one tree
     - 0
     - -0.654 after repair
     - leaf nets ran round the banks on Metal2 and Metal3 (0.36 to 0.41 pF, 0.83 ns of skew)
     - clock nets on Metal4 and Metal5
   * - 2
     - 0
     - -0.48
     - one tree buffer in the core region drove leaves in the port strip and channel A
     - a tap a region
   * - 3, taps at the register centres
     - 0
     - +0.053, then -0.496
     - the trunk detoured round the banks, so the channel A tap was 0.445 ns late
     - taps in the west side strip
   * - 4
     - 0
     - +0.052, then -0.614 and -5.16
     - slack was lost after antenna repair (210 diodes, 115 jumpers)
     - none yet

Detailed routing started from the fourth global route, because global-route
setup usually reads pessimistic here. It took 15 minutes 25 seconds and left
no DRC or antenna violation (155,465 vias).

Result
======

The flow's final report misses setup at the slow corner by 1.147 ns
(TNS -31.8 ns over 79 endpoints), while the fast corner holds setup (+4.15 ns)
and hold (+0.097 ns). Utilization ends at 57.0% with 23,099 instances. The
worst path (``excerpts/trial2_slice_finish.txt``) starts at a bank 1 read
register in channel A: the register's output takes 1.2 ns at 1.28 ns slew, and
the parity logic behind it drives a 0.2 pF net to the core region with 2.5 ns
of slew, 1.97 ns in all. 2,006 pins are above 1.0 ns of slew.

The next run will repeat timing repair after antenna repair, limit the design's
slew to 1.0 ns (the limit then also binds clock paths, so the clock-pin slew is
measured on the final layout by the project's own check), and keep the parity
and read-row logic of each channel next to its banks.

Sign-off run
============

A whole ``signoff run`` of this slice (6 cores) read the layout with its own
extraction. It confirms the setup miss and finds it larger: -1.877 ns at the
slow corner in ``func`` and ``mbist`` (184 of 5,437 endpoints), from a bank 1
read register to its BIST fail bit. Hold passes at every corner and mode. The
electrical check finds 139 pins over the slew limit at the slow corner (worst
3.54 ns against 2.51) and 30 over the capacitance limit (worst 396 fF against
300), on the same long nets. The random comparison of the final netlist with
the RTL reports 961 of 2,433 registers as different, while the gate-level bench
passes on that netlist, which is not yet explained. The kit's DRC deck finds nothing (28 minutes for the whole run, density not
checked, the banks as black boxes). Placement, grid, routing,
antennas, power, IR drop, LVS, crossings, structure and equivalence pass, as
do the bench, coverage and mutants.

What was not run
================

The top was not taken past placement against the routed slice, and flat timing
across both levels was not run.
