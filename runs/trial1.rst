..
   ----------------------------------------------------------------------------
   trial1.rst  First placement of both levels
   ----------------------------------------------------------------------------

========================================
Run trial1: first placement of both levels
========================================

The first full-size synthesis and placement of the slice and the top was run
at commit 0b73e46 with ``NUM_TEMPLATES`` at 5, on 8 threads. The slice took
about 5 minutes from synthesis to detailed placement, the top about 4 minutes
against an abstract of the placed slice.

Slice
=====

The slice placed on its bank-column floorplan at 53.9% utilization after the
scan flop swap, in a core of 964.8 x 1,784 um. The worst setup path at the slow
corner is a bank read (``A_DOUT`` into its read register) with +0.703 ns, ahead
of the engine's near-hit register at +0.816 ns. The read path has no clock
advance yet, which the clock tree adds. The report excerpt is
``excerpts/trial1_slice_placed_timing.txt``.

Two faults were found and mended during this run. The kit's bank Liberty
states the ``A_DOUT`` capacitance limit as 6.4e-14 under a picofarad unit,
which stopped repair at every driver (RSZ-0169), so the flow reads a copy with
0.064 pF. Buffers added after the power grid had no supply connection, which
the project's placed-design check reported, so the flow connects supplies
again after detailed placement.

A trial global route with a Metal2 adjustment of 0.65 overflowed 913 times,
mostly on Metal4 over bank 1, because the side strips ran short of tracks. At
0.30 on Metal2 and Metal3 and 0.15 above, it routed with no overflow.

Top
===

The top placed with channels of 29.8 to 30.2 um between the slices. One
endpoint misses by 0.051 ns before timing repair: the grid phase selects the
alignment-buffer output, which then crosses the band to the staging register
of slice 0 through weak gates (an ``a221oi_1`` of 1.5 ns and a ``nor3_1`` of
1.9 ns on long wires). The excerpt is
``excerpts/trial1_top_placed_timing.txt``.

What was not run
================

No clock tree, hold analysis, routing or extraction was run, and the SRAM
views are the kit's own, so these figures are estimates.
