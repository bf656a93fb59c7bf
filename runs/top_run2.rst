..
   ----------------------------------------------------------------------------
   top_run2.rst  Top rebuilt on the final slice views, clock alignment
   ----------------------------------------------------------------------------

=============================================
Run top_run2: clock across the slice boundary
=============================================

1 Cause
=======

The top's clock plan delivers each slice clock pin ahead of the top's own
registers by the slice's insertion delay, so that registers on both sides
of the slice ports see the edge at one mean time. In the flat run of
top_run1 and trial5 the slice registers arrived 0.36 to 0.39 ns before the
top's at the slow corner.

The insertion delay that sized the top's delay line was the routed slice's
mean register arrival with the slice SDC read as for the slice's own
sign-off, which puts an ``sg13g2_buf_4`` driving cell on every input, the
clock port too. That driver alone added 0.34 ns at slow. Neither the
slice's Liberty view, which is written without it, nor the top, whose trunk
cell drives the pin, has it. The other candidates were measured and are
small. The slice banks count 16 of 11,969 clock sinks in the flat run, and
the table below lists them apart. The delay line leaves a residual between
the corners, given in section 3.

.. list-table:: Slice insertion, func mode, routed slice of trial5
   :header-rows: 1

   * - Measurement
     - Slow (ns)
     - Fast (ns)
   * - Slice SDC as in its own sign-off (``sg13g2_buf_4`` on ``clk``), flow extraction, used by top_run1
     - 2.048 (earlier repair round), 1.920 (trial5)
     - 0.948 (earlier repair round)
   * - Hand-off views, no driver, ideal slew
     - 1.606
     - not measured
   * - Hand-off views, no driver, slew of the top's trunk cell (0.085 ns at slow)
     - 1.647
     - 0.768

2 Fix
=====

``flow/clct_top/slice_insertion.tcl`` now links the slice from its hand-off
netlist, reads the view's parasitics of each corner (the flow's extraction
at sign-off's corner capacitance) and the slice SDC without the driving
cell, and applies at the clock port the slew that the top's trunk cell
(``sg13g2_buf_16``) gives there, read in a first session with that cell as
driver. The banks are read as macros and left out of the mean, as sign-off
does. The slice's Liberty views are written one corner a session at that
corner's parasitics. The top was then laid out again from synthesis, since
its flow reads the new views (``make`` rule of ``slice_insertion.txt``).

The delay line came out as ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``
and ``sg13g2_buf_8`` (top_run1: ``sd2``, ``sd3`` and ``buf_8``).

.. code-block:: text

   Clock slow: top registers 1.685 ns after the slice clock pins, slice insertion 1.647 ns, error +0.038 ns
   Clock fast: top registers 0.703 ns after the slice clock pins, slice insertion 0.768 ns, error -0.066 ns

3 Register clock arrival in the flat run
========================================

The table below gives the mean, spread and range of the register clock
arrival in the flat run (``make flat-timing``, sign-off's extraction of both
levels), before (top_run1 with trial5) and after (top_run2 with trial5).
The modes give the same figures.

.. list-table:: Register clock arrival of ``clk``, func mode (ns)
   :header-rows: 1

   * - Corner
     - Registers
     - Before mean
     - Before sigma
     - Before range
     - After mean
     - After sigma
     - After range
   * - slow
     - top (2,289)
     - 3.037
     - 0.051
     - 2.861 to 3.134
     - 2.663
     - 0.039
     - 2.472 to 2.788
   * - slow
     - u_slice0 (2,416)
     - 2.643
     - 0.039
     - 2.495 to 2.726
     - 2.724
     - 0.039
     - 2.575 to 2.807
   * - slow
     - u_slice1
     - 2.676
     - 0.039
     - 2.528 to 2.759
     - 2.743
     - 0.039
     - 2.595 to 2.826
   * - slow
     - u_slice2
     - 2.671
     - 0.039
     - 2.522 to 2.754
     - 2.740
     - 0.039
     - 2.592 to 2.823
   * - slow
     - u_slice3
     - 2.667
     - 0.039
     - 2.519 to 2.750
     - 2.733
     - 0.039
     - 2.585 to 2.816
   * - slow
     - all (11,953)
     - 2.736
     - 0.153
     - 2.495 to 3.134
     - 2.721
     - 0.049
     - 2.472 to 2.826
   * - fast
     - top
     - 1.336
     - 0.028
     - 1.262 to 1.387
     - 1.171
     - 0.021
     - 1.088 to 1.236
   * - fast
     - u_slice0
     - 1.241
     - 0.018
     - 1.175 to 1.282
     - 1.285
     - 0.018
     - 1.219 to 1.327
   * - fast
     - u_slice1
     - 1.268
     - 0.018
     - 1.202 to 1.309
     - 1.300
     - 0.018
     - 1.234 to 1.341
   * - fast
     - u_slice2
     - 1.259
     - 0.018
     - 1.193 to 1.300
     - 1.293
     - 0.018
     - 1.227 to 1.334
   * - fast
     - u_slice3
     - 1.257
     - 0.018
     - 1.191 to 1.298
     - 1.288
     - 0.018
     - 1.222 to 1.329
   * - fast
     - all
     - 1.272
     - 0.039
     - 1.175 to 1.387
     - 1.269
     - 0.051
     - 1.088 to 1.341

At slow the offset between the top's and the slices' mean fell from 0.36 to
0.39 ns to 0.06 to 0.08 ns. At fast the slices now arrive 0.11 to 0.13 ns
after the top, against 0.07 to 0.10 ns before it. One delay line cannot
match both corners, since the top's path from the slice pins to its
registers shrinks by 2.4 times from slow to fast and the slice's tree by
2.14 times. The line is sized at the clock tree stage on placement
estimates, where the errors were +0.038 and -0.066 ns, and routing moved
both by about -0.1 ns. This residual is listed as a weakness. The routed
check (``make check-top-clock``, limit 0.125 ns, sign-off's extraction)
reads -0.064 to -0.083 ns at slow and -0.108 to -0.123 ns at fast. On the
flow's own extraction at nominal capacitance it read -0.125 to -0.140 ns at
fast and failed, which is why the routed check reads sign-off's.

4 Flat timing
=============

The hold misses on ``u_framer.data0`` are gone with the port delays as the
top's sign-off sets them. The worst hold path at fast is now inside the top
(``u_regfile`` to its parity counter).

.. list-table:: Flat timing, ``make flat-timing`` (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Boundary hold after
   * - func
     - slow
     - +0.097
     - +0.097
     - -0.038 (1 endpoint)
     - +0.286
     - +0.799
   * - func
     - fast
     - +4.068
     - +3.875
     - -0.026 (3)
     - +0.074
     - +0.166
   * - mbist
     - slow
     - +0.097
     - +0.097
     - -0.038 (1)
     - +0.286
     - +0.799
   * - mbist
     - fast
     - +4.068
     - +3.875
     - -0.026 (3)
     - +0.074
     - +0.166
   * - shift
     - slow
     - +6.227
     - +6.432
     - -0.038 (1)
     - +0.286
     - +0.799
   * - shift
     - fast
     - +8.416
     - +8.520
     - -0.026 (3)
     - +0.074
     - +0.166

The worst setup path (+0.097 ns at slow) is inside a slice, from a bank's
read register to the engine, and is the slice's own.

5 Sign-off of the top
=====================

A sign-off run of every check but the function checks and drc
(``--only lock,size,structure,crossings,macros,placement,grid,routing,
antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,levels,goals``) passed all of them except ``goals``,
whose bench figures need the bench run. Setup +0.388 ns, hold +0.044 ns,
268.19 mW with the slices, 23,295 timed endpoints. The kit's DRC deck ran
on its own output (``runs/top_drc.rst``). The
top synthesized to 7,363 cells here against 6,829 in top_run1, since its
synthesis now read the routed slice's Liberty views.

6 Not done in this run
======================

Bench, gatesim, coverage and mutants of the top were not rerun on this
layout. The delay line was not resized after routing.
