.. ----------------------------------------------------------------------------
.. integration.rst  Notes for chip integration of TROUTDALE-CLCT
.. ----------------------------------------------------------------------------

=====================================
TROUTDALE-CLCT Integration Notes
=====================================

.. sectnum::
   :suffix: .

Block in the chip
=================

TROUTDALE-CLCT is a hard block in IHP SG13G2 of 4,026.24 x 1,988.28 um in
release 1.2 (signing run signoff_run12) and 4,026.24 x 2,029.86 um in
releases 1.0 and 1.1 (run signoff_run3). It sits on a muon endcap chamber
board beside the link deserializer, which abuts its south edge, delivers
the comparator hits of one chamber and takes back two trigger primitives per
crossing. APB, scan and test
pins are on the west edge. The north and east edges carry no signal pins. The
block is delivered as the top ``clct_top``, which contains four instances of
the hardened slice ``clct_slice`` and 16 SRAM macros.

The four slices stand in a row along the north edge, ``u_slice0`` at the
west, with plain channels between them. The top's own logic fills a band
along the south edge, under the slices. In releases 1.0 and 1.1 each slice
is 980.16 x 1,761.48 um, the channels are 29.76 to 30.24 um and the band is
249.48 um tall. Release 1.2's figures are in section Release 1.2.

The ports, registers and their behaviour are specified in the *TROUTDALE-CLCT
Interface Specification*. These notes cover what the chip must provide, what
it receives and what the hand-off contains. Figures that name the run
signoff_run3 or signoff_run6 are those of release 1.0 or 1.1, and section
Release 1.2 lists the figures that release 1.2 changes.

Pins
====

South edge
----------

The south edge carries 293 pins in the deserializer's own order, which is
layer-major and half-strip ascending. Each pin is a Metal4 shape of 0.20 x
1.00 um at the die edge, and the pins stand at a pitch of 13.44 um. The table
below gives the order from west to east as flow/clct_top/floorplan.tcl places
it, with the distance of each pin's centre from the west die edge.

==========  ===========================================  =====  ======================
Positions   Pins, west to east                           Count  Centre (um)
==========  ===========================================  =====  ======================
0           ``hit_valid``                                1      14.40
1           ``hit_frame``                                1      27.84
2 to 129    ``hit_data[0]`` to ``hit_data[127]``         128    41.28 to 1,748.16
130         ``clk``                                      1      1,761.60
131         ``rst_n``                                    1      1,775.04
132 to 259  ``hit_data[128]`` to ``hit_data[255]``       128    1,788.48 to 3,495.36
260         ``prim_valid``                               1      3,508.80
261 to 292  ``prim_data[0]`` to ``prim_data[31]``        32     3,522.24 to 3,938.88
==========  ===========================================  =====  ======================

Pin ``n`` lies at 14.40 + 13.44 n um. The order is fixed by the Interface
Specification (section Pin placement), and the exact shapes are in the LEF.

West edge
---------

The west edge carries 128 pins in the band, each a Metal3 shape of 1.00 x
0.20 um at the die edge, at a pitch of 1.68 um. The table below gives the
order from south to north as the floorplan script places them, with the
height of each pin's centre above the south die edge.

==========  ============================================  =====  ================
Positions   Pins, south to north                          Count  Centre (um)
==========  ============================================  =====  ================
0           ``pclk``                                      1      9.24
1           ``presetn``                                   1      10.92
2 to 13     ``apb_addr[0]`` to ``apb_addr[11]``           12     12.60 to 31.08
14          ``apb_enable``                                1      32.76
15 to 46    ``apb_rdata[0]`` to ``apb_rdata[31]``         32     34.44 to 86.52
47 to 49    ``apb_ready``, ``apb_sel``, ``apb_slverr``    3      88.20 to 91.56
50 to 81    ``apb_wdata[0]`` to ``apb_wdata[31]``         32     93.24 to 145.32
82          ``apb_write``                                 1      147.00
83, 84      ``test_mode``, ``scan_en``                    2      148.68, 150.36
85 to 104   ``scan_in[0]`` to ``scan_in[19]``             20     152.04 to 183.96
105 to 124  ``scan_out[0]`` to ``scan_out[19]``           20     185.64 to 217.56
125 to 127  ``mbist_done``, ``mbist_en``, ``mbist_fail``  3      219.24 to 222.60
==========  ============================================  =====  ================

The APB group sits beside the APB slave at the west end of the band. The
Interface Specification fixes the two groups. The order inside each group is
that of the floorplan script, which takes the names by pattern and sorts the
names of each pattern.

Clocks
======

The block has two clocks, which are listed below.

===========  ======  ============================  ==========================================
Pin          Edge    Frequency                     Use
===========  ======  ============================  ==========================================
``clk``      south   120.24 MHz, 50 MHz in shift   core clock, three cycles per crossing
``pclk``     west    50 MHz                        APB clock, asynchronous to ``clk``
===========  ======  ============================  ==========================================

``clk`` must be locked to the 40.08 MHz bunch crossing rate, because the core
counts a crossing as three clock cycles. The crossing rate itself is no clock
of the block. The grid phase travels with the data to the slices on
``win_phase``.

A root buffer at the ``clk`` pin drives two branches. The slice trunk runs
along the north edge of the band to the four slice clock pins through a
centre buffer, a branch buffer between each pair of slices and a driver under
each pin, all ``sg13g2_buf_16``. The top's register tree hangs behind a delay
line, which makes the top registers see the edge one slice insertion delay
after the slice clock pins. Slice and top registers then meet at one mean
arrival, from which every port budget counts.

The top derives the slice insertion delay from the slice's hand-off views.
The make target ``build/clct_top/slice_insertion.txt`` runs
flow/clct_top/slice_insertion.tcl at the slow, typical and fast corners, one
corner a session. It links the slice's netlist for timing with the view's
SPEF of that corner, reads the slice SDC without the port driving cell, as
the Liberty view is written, gives the clock port the slew that the top's
trunk cell (``sg13g2_buf_16``) drives into it, and takes the mean clock
arrival at the slice's registers. The clock script sizes the delay line from
the slow and fast figures with placement wires. Routed wires move the slice
clock pins and the top's registers by different amounts, so after detailed
routing ``flow/clct_top/clock_trim.tcl`` extracts the routed top, measures
each slice clock pin at both corners with ``flow/clct_top/clock_arrival.tcl``,
and changes each delay stage to another delay cell or buffer that fits its
place, where that lowers the worst error over both corners
(``runs/signoff_run2.rst``; in release 1.0 and 1.1 only between
``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1``, which share one
footprint, and from release 1.2 also to ``sg13g2_buf_4``, ``_2`` or ``_1``,
``runs/tophold1.rst``). ``make check-top-clock`` then holds each slice clock
pin to within 0.125 ns of that lead at both corners.

From release 1.2 the routed top gets one hold repair round with the fast
corner alone (``flow/clct_top/eco_hold.tcl``, ``make top-eco``): the port
delays count from the register nearest the mean arrival, chosen again at
each corner, so hold at the ports is repaired in the view that sign-off
times. The round and the routed top before it are scored at both corners in
every mode, and the better one becomes the variant ``eco``, from which the
top's views are written.

In release 1.2 the top's registers hang behind one register tap and the
clock gates sit at the roots of their own subtrees, all on the tree behind
the delay line. ``flow/common/clock_balance.tcl`` brings the gated subtrees
and the tap's subtree to one mean arrival, so the delay line serves them all.

The table below gives the figures of the ECO'd top of release 1.1 in the
signing run signoff_run6, in ``func`` mode, on sign-off's extraction of the
routed top (``make check-top-clock``). The lead is the top registers' mean arrival after each
slice clock pin.

======  ===========  ===============  ===============  ==============  ================
Corner  Insertion    Slice clock      Top registers'   Lead (ns)       Lead less
        (ns)         pins (ns)        mean (ns)                        insertion (ns)
======  ===========  ===============  ===============  ==============  ================
slow    1.647        0.999 to 1.075   2.728            1.653 to 1.728  +0.006 to +0.081
typ     1.077        not measured     not measured     not measured    not measured
fast    0.768        0.468 to 0.524   1.197            0.673 to 0.728  -0.095 to -0.040
======  ===========  ===============  ===============  ==============  ================

One delay line cannot match both corners, because the top's path from the
slice pins to its registers shrinks more from slow to fast than the slice's
tree does. In the flat run of signoff_run6 the top's registers arrive at
2.728 ns mean against 2.644 to 2.719 ns for the four slices at slow, and at
1.197 ns against 1.243 to 1.298 ns at fast, so 0.05 to 0.10 ns before the
slices there. An earlier insertion figure of 2.048 ns carried the slice SDC's
driving cell on the clock port, which the top's trunk does not have, and put
the slice registers 0.36 to 0.39 ns ahead of the top's at slow
(``runs/top_run2.rst``). Release 1.2's insertion and lead are in section
Release 1.2.

``pclk`` has its own tree, which serves the APB slave alone.

Resets
======

Both resets are asserted asynchronously and released through two-flop
synchronizers in their own domain. Both clocks must run while either reset is
low. The table below gives each reset's minimum length, which the Interface
Specification (section Resets) derives, and what it does alone.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 62

   * - Pin
     - Domain
     - Minimum
     - Alone
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles (66.5 ns)
     - Returns every core register of the top and, through one retiming flop
       each, of the slices to its reset value. The grid restarts at phase 0,
       and the slot counters and fill counts restart. SRAM contents are kept
       but not trusted. Hits are dropped, ``prim_valid`` and ``prim_data``
       stay low, ``mbist_done`` and ``mbist_fail`` are low, and APB accesses
       end with ``apb_slverr`` and change nothing. The top leaves reset two or
       three ``clk`` edges after ``rst_n`` rises, and the slices one cycle
       later.
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles (80 ns)
     - Returns the APB side to idle and drops a pending request. ``apb_ready``,
       ``apb_slverr`` and ``apb_rdata`` are low. The held address, write data
       and direction keep their values. The core is not reset. An access begun
       after the release waits until the synchronizers have settled and is
       then performed.

With ``test_mode`` at 1 the reset pins drive the resets directly, bypassing
the synchronizers, and the same minimum lengths apply. The Interface
Specification gives the outcome of each reset in every phase of an APB
access.

Timing budgets
==============

Block pins
----------

The block's inputs and outputs are timed with the budgets listed below,
counted from the mean arrival of each clock at the block's registers. Each
hit input and primitive output is one register from its pin.

=================================  ==========  ==================  ==========================
Interface                          Clock       Outside, max        Outside, min
=================================  ==========  ==================  ==========================
Hit input                          ``clk``     3.3 ns              0 ns
Primitive output                   ``clk``     3.3 ns              0 ns
APB, each way                      ``pclk``    10 ns               0 ns
Core reset, test and BIST status   ``clk``     2.50 ns (30%)       0 ns
APB reset and ``pclk`` scan chain  ``pclk``    6.0 ns (30%)        0 ns
=================================  ==========  ==================  ==========================

The reset, test and BIST status pins have no budget of their own from the
board, so they get 30% of their clock's period. On ``clk`` these are
``rst_n``, ``test_mode``, ``scan_en``, ``mbist_done``, ``mbist_fail`` and scan
chains 0 to 18, and on ``pclk`` they are ``presetn`` and scan chain 19. In scan
shift ``clk`` runs at 20 ns, which gives its pins 6.0 ns. ``mbist_en`` is a
static level with no budget. The block is timed with an ``sg13g2_buf_4``
driving each input and a load of 10 fF on each output.

Slice ports
-----------

Every slice port is registered on both sides of the boundary. The slice
constraints give the outside, which is the top's register and the route across
the band, 35% of the period each way (2.911 ns at 8.3166 ns, 7.0 ns in shift),
and the slice keeps 65% (5.406 ns) for its port buffer and register. The table
below sets these budgets against the worst path through each port group in
the flat run of signoff_run3 (``make flat-timing``,
``port_groups.txt``). Each path is split where it enters the receiving level,
with the wire across the boundary counted to the sending side, and the times
count from the mean register clock arrival of the whole design. The receiving
side includes the setup time and the setup uncertainty. ``test_mode`` and
``scan_en`` are held by case analysis in every mode and have no timed path.
The table is that of release 1.0. In the flat run of the ECO'd top of
signoff_run6 every entry lies within 0.025 ns of it, and the largest change
is the hold slack of ``cand_*`` and ``stat_*``, 0.023 ns less at slow.
In the flat run of release 1.2, that of signoff_run7's own checks, every
group meets timing, with setup slack of at least +0.956 ns at slow
(``scan_out``) and hold slack of at least +0.190 ns (``scan_in`` at fast).
Against the table the largest change is ``cand_*``, whose top side takes
4.246 ns against its budget of 2.911 ns while its slice side falls to
1.737 ns, which leaves +2.334 ns of setup slack at slow.

.. list-table::
   :header-rows: 1
   :widths: 18 6 12 12 12 12 12 12

   * - Port group
     - Dir
     - Top-side budget (ns)
     - Top side, flat (ns)
     - Slice-side budget (ns)
     - Slice side, flat (ns)
     - Setup slack, slow (ns)
     - Hold slack, worst corner (ns)
   * - ``win_*``
     - in
     - 2.911
     - 1.935
     - 5.406
     - 2.438
     - +3.944
     - +0.235
   * - ``cfg_*``
     - in
     - 2.911
     - 2.564
     - 5.406
     - 1.923
     - +3.830
     - +0.327
   * - ``bist_*`` commands
     - in
     - 2.911
     - 2.416
     - 5.406
     - 1.718
     - +4.182
     - +0.390
   * - ``rst_n``
     - in
     - 2.911
     - 1.335
     - 5.406
     - 1.377
     - +5.605
     - +0.560
   * - ``scan_in``
     - in
     - 2.911
     - 4.091
     - 5.406
     - 1.956
     - +2.270
     - +0.220
   * - ``cand_*``
     - out
     - 2.911
     - 2.042
     - 5.406
     - 2.091
     - +4.183
     - +0.207
   * - ``stat_*``
     - out
     - 2.911
     - 1.588
     - 5.406
     - 1.567
     - +5.161
     - +0.341
   * - ``bist_fail``
     - out
     - 2.911
     - 4.439
     - 5.406
     - 2.377
     - +1.501
     - +0.592
   * - ``scan_out``
     - out
     - 2.911
     - 4.223
     - 5.406
     - 2.488
     - +1.606
     - +0.588

The figures are from ``func`` mode. Three groups take more than their top-side
budget, and each path still meets timing because the slice side uses less
than its share. ``bist_fail`` passes through the top's combining logic ahead
of its register (4.439 ns). ``scan_in`` and ``scan_out`` of chains 0 to 15
reach the slices from the block's own scan pins, whose port delay is 30% of
the period before the route across the band (4.091 and 4.223 ns, and in
shift 7.596 and 7.728 ns against 7.0 ns). In shift ``rst_n`` also reaches the
slices from the block's pin, through the reset bypass, with 7.081 ns on the
top side. The slice's own sign-off would not see a slice change that used
the rest of its share on these groups, so the flat run is the check for
them.

The slice's own sign-off holds it to these budgets. Hold across the boundary
is judged only in the flat run.

Mode pins
=========

The three mode pins are static levels, which the chip sets as listed below.

=========  =============  ===========  ============  ===================================
Mode       ``test_mode``  ``scan_en``  ``mbist_en``  Clocks
=========  =============  ===========  ============  ===================================
``func``   0              0            0             ``clk`` 120.24 MHz, ``pclk`` 50 MHz
``mbist``  0              0            1             ``clk`` 120.24 MHz, ``pclk`` 50 MHz
``shift``  1              1            0             both 50 MHz
=========  =============  ===========  ============  ===================================

``test_mode`` at 1 lets the reset pins drive the resets directly. ``scan_en``
at 1 shifts the chains and forces every clock gate on. ``mbist_en`` is
synchronized inside the block, so it needs no timing against ``clk``, and it
must stay high until ``mbist_done`` rises.

Power grid
==========

Each level carries its own grid, and the top joins the slices from above. The
table below lists the layers.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - Level
     - Layer
     - Width, pitch
     - Use
   * - slice
     - Metal1
     - 0.44 um
     - rails along the cell rows
   * - slice
     - Metal5
     - 2.0 um, 30 um
     - horizontal straps over each bank, crossing the bank's Metal4 supply
       pins and reaching up to TopMetal1
   * - slice
     - TopMetal1
     - 2.2 um, 75.6 um
     - vertical straps over the whole slice, the slice's supply pins
   * - top
     - Metal1
     - 0.44 um
     - rails along the cell rows of the band
   * - top
     - TopMetal1
     - 2.2 um, 75.6 um
     - vertical straps over the band and in the channels between slices
   * - top
     - TopMetal2
     - 4.0 um, 60 um
     - horizontal straps across the whole block, the block's supply pins

The pitches are those of one net, and ``VDD`` and ``VSS`` alternate. The
supply pins of each level are listed below.

==========  ==================================  ===========  =================================
Level       Pins                                Layer        Connection
==========  ==================================  ===========  =================================
top         ``VDD``, ``VSS``                    TopMetal2    the chip's grid, from above
slice       ``VDD``, ``VSS``                    TopMetal1    the top's TopMetal2 straps
bank        ``VDD!``, ``VDDARRAY!``, ``VSS!``   Metal4       the slice's Metal5 straps,
                                                             ``VDD!`` and ``VDDARRAY!`` to
                                                             ``VDD``, ``VSS!`` to ``VSS``
==========  ==================================  ===========  =================================

The top joins each slice with TopMetal1 to TopMetal2 vias wherever its
TopMetal2 straps cross the slice's TopMetal1 straps. The chip connects its
grid to the TopMetal2 straps from above or at the block edge. TopMetal2 lines
stay 4 um wide, under the 5 um above which the kit's wide-line spacing TM2.bR
applies. Chip straps placed beside them keep 5 um of spacing where either
line is wider than 5 um and they run side by side for over 50 um.

The static IR-drop limit of 3% a rail is shared between the levels, since the
top's drop to a slice's straps and the slice's own drop add. Each level gets
1.5%, which is the limit of its own sign-off run, and ``make check-ir-split``
(scripts/ir_split.py) adds the two sign-off figures of each rail and holds
them to both limits. The figures below are those of release 1.1 in the
signing run signoff_run6 with the ECO'd top, each slice drawing its own
sign-off power of 62.5 mW in the top's run. Release 1.2's figures are in
section Release 1.2.

======  =========  =======  =======  =========
Rail    Slice (%)  Top (%)  Sum (%)  Limit (%)
======  =========  =======  =======  =========
VDD     0.099      0.291    0.390    3.0
VSS     0.102      0.223    0.325    3.0
======  =========  =======  =======  =========

The top's drop is counted from its TopMetal2 straps. The chip grid's drop to
those straps comes on top of these figures and belongs to the chip's budget.

Test
====

Scan chains
-----------

The block has 20 scan chains. Every flop is on a chain, no chain holds more
than 1,000 flops, and no chain crosses a slice boundary.
``flow/common/scan_stitch.tcl`` builds the chains of each level after global
placement. It takes the flops of each clock domain in rows of 40 um, west to
east and back, and cuts them into equal chains. The chains are listed below
with their lengths in the routed databases of release 1.1 in the signing run
signoff_run6, which the scan shift simulation measured again. The ECO of
release 1.1 put its 18 flops on chain 17 (``runs/eco1.rst``). Release 1.2
stitches the top's chains again from its own placement, and its longest
chain is in section Release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 16 28

   * - Chains
     - Top pins
     - Clock
     - Flops a chain
     - Place
   * - 0 to 3
     - ``scan_in[0:3]``, ``scan_out[0:3]``
     - ``clk``
     - 604
     - ``u_slice0``
   * - 4 to 7
     - ``scan_in[4:7]``, ``scan_out[4:7]``
     - ``clk``
     - 604
     - ``u_slice1``
   * - 8 to 11
     - ``scan_in[8:11]``, ``scan_out[8:11]``
     - ``clk``
     - 604
     - ``u_slice2``
   * - 12 to 15
     - ``scan_in[12:15]``, ``scan_out[12:15]``
     - ``clk``
     - 604
     - ``u_slice3``
   * - 16 and 18
     - ``scan_in[16]``, ``scan_in[18]``, ``scan_out[16]``, ``scan_out[18]``
     - ``clk``
     - 763
     - top band
   * - 17
     - ``scan_in[17]``, ``scan_out[17]``
     - ``clk``
     - 781
     - top band
   * - 19
     - ``scan_in[19]``, ``scan_out[19]``
     - ``pclk``
     - 87
     - APB slave, west end of the band

In release 1.1 the chains hold 12,058 flops, 2,416 in each slice and 2,394
in the top. Chain
``c`` of slice ``s`` runs from top pin ``scan_in[4s+c]`` through the slice's
``scan_in[c]`` and ``scan_out[c]`` to top pin ``scan_out[4s+c]``. Every scan
input has a buffer at its port, and no chain ends on the first stage of a
synchronizer.

Shift
-----

The chains are shifted as follows:

#. Hold ``mbist_en`` at 0, and ``rst_n`` and ``presetn`` at 1.
#. Set ``test_mode`` and ``scan_en`` to 1. The reset pins then drive the
   resets directly, and every clock gate is open.
#. Run ``clk`` and ``pclk`` at 50 MHz or slower. Chains 0 to 18 shift on the
   rising edge of ``clk`` and chain 19 on the rising edge of ``pclk``.
#. Change ``scan_in`` away from the rising edge and read ``scan_out`` before
   the next one. The shift simulation changes the inputs on the falling edge
   and reads the outputs on the next falling edge.
#. Shift as many cycles as the longest chain holds flops, 781 in release 1.1
   and 770 in release 1.2, to load or unload every chain.

``make scan-shift-top`` and ``make scan-shift-slice`` trace each chain through
the routed netlist, then shift a marker and a pseudo-random pattern of twice
its length through every chain. Both pass on the netlists of the signing
run signoff_run6 (``runs/excerpts/signoff_run6_scan_shift.txt``). On the
netlists of release 1.2 in signoff_run7 both pass as well, with chains of
604 flops in the slice and 770, 770, 768 and 87 flops in the top's own
chains (``runs/excerpts/signoff_run7_scan_shift.txt``).

Capture
-------

A capture cycle is one pulse of the scan clock with ``scan_en`` at 0 and
``test_mode`` still at 1, with ``rst_n`` and ``presetn`` held at 1. Flat
timing times it as its own mode ``capture``: the constraints of ``shift``
with ``scan_en`` held at 0, so that every functional path is timed at the
scan clock's period. On the ECO'd top of signoff_run6 it meets setup by
5.951 ns and hold by 0.194 ns at slow and 0.064 ns at fast
(``runs/excerpts/signoff_run6_flat_timing.txt``). A capture at the
functional period is not met: with ``test_mode`` at 1, ``rst_n`` reaches the
register resets without its synchronizer and missed recovery by 0.120 ns at
slow on the build of signoff_run1, so a capture at speed needs ``rst_n``
held static. No capture pattern has been simulated.

Memory BIST
-----------

The block tests its own 16 banks with March C- at the core clock. The test is
run as follows:

#. Set ``CONTROL`` to 0 over APB, unless the comparators themselves are to be
   proved, in which case set bit 1.
#. Raise ``mbist_en`` with ``clk`` running at 120.24 MHz and the core out of
   reset.
#. Wait for ``mbist_done``, which rises at the 5,134th ``clk`` edge after
   ``mbist_en`` rises at the pin, or at the 5,135th when its synchronizer
   resolves late. The limit is 6,000 cycles.
#. Read ``mbist_fail``, or ``STATUS`` and ``BIST_FAIL_MAP`` over APB. Bit
   ``4s + b`` of the map marks bank ``b`` of slice ``s``.
#. Lower ``mbist_en``. This clears ``mbist_done`` and ``mbist_fail``.
   ``BIST_FAIL_MAP`` keeps the result until the next entry.

The test takes 5,134 cycles on the RTL (bench test ``mbist``) and on the routed
netlists (``make bist-netlist``) in the signing run signoff_run12. The test
overwrites the history that the delayed classes read, and no primitive is sent
from cycle ``e + 1`` of the entry (Interface Specification, section Entry and
exit) until the pipeline has drained after ``mbist_en`` falls. The delayed
classes return once the history has filled again, which takes one crossing more
than their lateness. With bit 1 of ``CONTROL`` set, every bank must fail.

Timing exceptions
=================

Neither level has a multicycle path or a disabled timing arc. The table below
lists every other exception in constraints/, with its reason. The crossings
are bounded by one ``clk`` period (8.3166 ns, or 20 ns in shift), and chip
timing must keep them as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Exception
     - Level, modes
     - Reason
   * - ``set_case_analysis`` on ``test_mode``
     - both, ``func``, ``mbist``, ``shift``
     - 0 in ``func`` and ``mbist``, 1 in ``shift``. It selects the bypass of
       the reset synchronizers and of the slice's reset retiming flop.
   * - ``set_case_analysis`` on ``scan_en``
     - both, ``func``, ``mbist``, ``shift``
     - 0 in ``func`` and ``mbist``, 1 in ``shift``. It selects the scan data
       of every flop and opens the clock gates.
   * - ``set_case_analysis`` on ``mbist_en``
     - top, every mode
     - A static level for the whole run, 1 in ``mbist`` and 0 otherwise.
   * - ``set_case_analysis 0`` on ``u_slice*/cand_best[9]`` and
       ``u_slice*/cand_second[9]``
     - top, every mode
     - Bit 2 of the template index is always 0 with three templates. The
       slice ties it low, so its view has no arc to that pin, and the top
       register behind it would count as unconstrained.
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``pclk`` to
       ``u_regfile.u_request_sync.first_stage*``
     - top, every mode
     - The request level of the APB handshake enters a two-flop synchronizer.
       The clocks are unrelated, so there is no hold check.
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``pclk`` to
       ``u_regfile.access_*``
     - top, every mode
     - Address, write data and write flag are held by the APB slave until the
       core takes them after the synchronized request.
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``clk`` to
       ``u_apb.u_ack_sync.first_stage*`` and ``u_apb.u_alive_sync.first_stage*``
     - top, every mode
     - The acknowledge and core-alive levels enter two-flop synchronizers in
       the APB slave.
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``clk`` to
       ``u_apb.apb_rdata*`` and ``u_apb.apb_slverr*``
     - top, every mode
     - Read data and read error are held by the register file until the APB
       slave takes them after the synchronized acknowledge.
   * - ``set_false_path`` from ``clk`` through ``test_mode`` and ``scan_en``
       to ``pclk``, and the reverse
     - top, mode ``flow`` only
     - Left free in the layout flow's own mode, the two test pins carry both
       clocks, and each is a static level where it meets the other clock's
       domain. Sign-off does not read this mode.

Each ``set_max_delay`` uses ``-ignore_clock_latency``. The sign-off
configuration of the top lists the synchronizers and the held words as
crossings.

Hand-off
========

Views
-----

The Makefile builds the views listed below for both levels from a clean
checkout, in ``build/LEVEL/views/``, where LEVEL is ``clct_slice`` or
``clct_top``. ``make slice-views`` builds the slice's, ``make top-views`` the
top's and ``make views`` both, and each file is also a make target of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - The complete layout. The top's holds its slices and SRAM macros.
   * - LEF
     - ``LEVEL.lef``
     - Abstract with the pins, the obstructions and the supply straps.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing model at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C. Each is
       written in a session with its corner alone, through the built tree
       with the SPEF view of its corner, from an SDC without the port driving
       cell and without derates or uncertainty.
   * - Netlist for timing
     - ``LEVEL.v``
     - Verilog gate-level netlist with the scan chains and the antenna
       diodes, without supply pins, fill or tap cells.
   * - Netlist for LVS
     - ``LEVEL_supplies.v``
     - The same netlist with the supply pins of every cell.
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - The flow's extraction, which uses the kit's rules as sign-off does,
       with its capacitance scaled to each sign-off corner: 1.12 at slow, 1.0
       at typical and 0.88 at fast.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_mbist.sdc``, ``LEVEL_shift.sdc``
     - The constraints of one mode, written out flat from
       ``constraints/LEVEL/LEVEL.sdc``.

``make handoff`` copies both levels' views and the results listed below into
``build/handoff`` (scripts/handoff.py). In place of the flow's SPEF views it
carries sign-off's own extraction of each corner, which the sign-off runs and
flat timing read. Its ``MANIFEST`` names the run (``make
handoff RUN=NAME``) and the commit, and gives for each file its SHA-256
checksum, the time it was made and the file it was copied from. A missing file
stops the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Result
     - Made by
     - Files in ``build/handoff``
   * - Sign-off extraction
     - ``make signoff``
     - ``LEVEL/LEVEL_slow.spef``, ``LEVEL_typ.spef`` and ``LEVEL_fast.spef``,
       the parasitics that the sign-off run and flat timing read
   * - Sign-off reports
     - ``make signoff``
     - ``LEVEL/signoff_report.json``
   * - Flat timing
     - ``make flat-timing``
     - ``flat_timing/``: the summary, the register clock arrivals, the slice
       port groups and the report of every mode at slow and fast
   * - BIST on the netlist
     - ``make bist-netlist``
     - ``simulation/bist_netlist.log``
   * - Scan shift
     - ``make scan-shift-slice``, ``make scan-shift-top``
     - ``simulation/scan_shift_slice.log``, ``simulation/scan_shift_top.log``
   * - Four-state reset run
     - ``make four-state``
     - ``simulation/four_state.log``

Release 1.2
-----------

Release 1.2 is a new RTL revision with clock gates for power, built from RTL
to GDS at both levels (TROUTDALE-CLCT Specification, section Clock gating),
and it includes release 1.1's ``TRIGGER_COUNT``. Ports, pin order, pin
edges, clocks, modes, resets, block budgets, timing exceptions, the register
map and the grid's layers are those of release 1.1, and ``constraints/`` is
unchanged. A gated register loads in exactly the cycles in which it changed
before, so no port sees a change. ``scan_en`` forces every gate on in
``shift`` (section Mode pins). The slice's outline is derived again at the
54% starting utilization from the smaller netlist, so its height and the
block's outline change. ``make views`` writes both levels' views to
``build/LEVEL/views/`` and ``make handoff`` gathers them. The table below
states which views change at each level.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - View
     - Slice in 1.2
     - Top in 1.2
     - Reason
   * - GDS
     - changed
     - changed
     - the gated netlist, placed, clocked and routed again
   * - Netlists for timing and for LVS
     - changed
     - changed
     - the clock gates, the removed enable multiplexers and a clock tree of
       ``sg13g2_buf_8`` with ``sg13g2_buf_4`` at the leaves
   * - Liberty, each corner
     - changed
     - changed
     - the arcs, the cell area and the slice's clock insertion
   * - SPEF, each corner
     - changed
     - changed
     - every net routed again
   * - LEF
     - changed
     - changed
     - the outline, and at the top one TopMetal2 ``VSS`` strap fewer (33
       in place of 34). Pins, pin order, pin edges and pin centres are
       kept. The 201 signal pins of the slice and the 421 of the top keep
       release 1.1's names, layers and coordinates (signoff_run7).
   * - SDC of each mode
     - changed in one name
     - changed in one name per clock
     - written from ``constraints/``, which release 1.2 does not change.
       The port delays name as reference the register clock pin nearest the
       clock's mean arrival, which the new layout picks
       (``u_rows.delayed2_previous[135]`` in the slice,
       ``u_apb.address[4]`` and ``u_regfile.parity_events[13]`` in the
       top). Every other line equals release 1.1's (signoff_run7).

The figures that release 1.2 changes for the chip are listed below against
release 1.1. The release 1.1 column is the signing run signoff_run6
(``runs/release-1.1.rst``), and the release 1.2 column the signing run
signoff_run12 (``runs/release-1.2.rst``).

============================================  ===================  ===============================================================
Figure                                        Release 1.1          Release 1.2
============================================  ===================  ===============================================================
Block outline (um)                            4,026.24 x 2,029.86  4,026.24 x 1,988.28
Slice outline (um)                            980.16 x 1,761.48    980.16 x 1,719.90
South band height (um)                        249.48               249.48
Channels between slices (um)                  29.76 to 30.24       29.76 to 30.24
Slice insertion delay, slow and fast (ns)     1.647 and 0.768      2.896 and 1.294 (after the top's clock tree)
Slice clock lead less insertion, slow (ns)    +0.006 to +0.081     +0.035 to +0.080 (limit 0.125)
Slice clock lead less insertion, fast (ns)    -0.095 to -0.040     -0.068 to -0.042
Flat setup slack, slow (ns)                   +0.109               +0.034
Flat hold slack, fast (ns)                    +0.064               +0.080 (+0.254 at slow)
Longest ``clk`` chain of the top (flops)      781                  770
BIST on the routed netlists (cycles)          5,134                5,134
Power at the workload, a slice (mW)           62.5                 52.61
Power at the workload, the block (mW)         270.8                231.20
Slice's static IR drop, VDD and VSS (%)       0.099 and 0.102      0.098 and 0.139
Top's static IR drop, VDD and VSS (%)         0.291 and 0.223      0.255 and 0.233
============================================  ===================  ===============================================================

The project's power goals are 56.0 mW a slice and 257.2 mW for the block,
which is 5% below release 1.1's 270.77 mW (``runs/power1.rst``).

Release 1.1
-----------

Release 1.1 was release 1.0's routed top with the ECO that added
``TRIGGER_COUNT`` (``runs/eco1.rst``), and its slice was release 1.0's. At
commit 081ef3c ``make top-eco-views`` wrote the ECO'd top's views to
``build/clct_top/views_eco1/``, and ``make handoff`` gathered them with the
slice's. The ECO flow and those targets are retired since commit 545a448,
and the README (section Releases) names the commands that rebuild each
release. The table below states which of the top's views the ECO changed.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Top view
     - In 1.1
     - Reason
   * - GDS
     - changed
     - 166 cells added in free sites of the band and 366 nets routed again
   * - Netlists for timing and for LVS
     - changed
     - the same cells, and the pins they join
   * - Liberty, each corner
     - changed
     - the arcs through the changed nets and the cell area
   * - SPEF, each corner
     - changed
     - the nets routed again
   * - LEF
     - unchanged
     - equal byte for byte; pins, pin order, outline and straps are kept
       (sign-off ``frozen`` checks ports, pins, pin order and outline)
   * - SDC of each mode
     - unchanged
     - equal byte for byte; no port, clock or mode is added

The ECO's figures from the signing run signoff_run6 are listed below against
release 1.0, each from a sign-off run or own check.

============================================  ===================  ===================
Figure                                        Release 1.0          Release 1.1
============================================  ===================  ===================
Cells added, removed, moved, resized          none                 166, 0, 0, 0
Nets routed again                             none                 366
Top setup slack, slow (ns)                    +0.111               +0.109
Top hold slack, fast (ns)                     +0.021               +0.021
Flat setup slack, slow (ns)                   +0.111               +0.109
Flat hold slack, fast (ns)                    +0.061               +0.064
Slice clock lead less insertion, slow (ns)    +0.004 to +0.080     +0.006 to +0.081
Slice clock lead less insertion, fast (ns)    -0.095 to -0.040     -0.095 to -0.040
Longest ``clk`` chain of the top (flops)      763                  781
Power at the workload (mW)                    270.4                270.8
Top's static IR drop, VDD and VSS (%)         0.291 and 0.222      0.255 and 0.233
============================================  ===================  ===================

The release 1.0 column is the top's whole sign-off run of signoff_run6 and,
for flat timing, the slice clock lead and the chains, the own checks of
signoff_run3, whose top is the same layout (``runs/release-1.0.rst``).

What reads each view
--------------------

The slice's views serve the top's flow and checks, and the top's views serve
the chip. The table below lists what in the project reads each slice view.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Slice view
     - Read by
   * - LEF
     - the top flow from the clock tree on, and the top's sign-off run in its
       placement, routing and antenna checks
   * - GDS
     - the top flow, which merges it into the top's GDS, the top's drc and
       lvs, and the top's levels check, which requires the slice's own run
       to have passed on that same GDS and RTL
   * - Liberty, each corner
     - the top flow from the clock tree on, and the top's sign-off timing,
       electrical and clock checks, which time each slice by its view alone
   * - Netlist for timing
     - the top flow's slice insertion step, flat timing, ``make
       scan-shift-top`` and ``make bist-netlist``
   * - SPEF, each corner
     - the slice's own Liberty view of that corner, and the top flow's slice
       insertion step
   * - Netlist for LVS, SDC of each mode
     - no check

Flat timing links the hand-off netlists of both levels and reads each
level's sign-off extraction of the corner (``build/signoff/LEVEL/parasitics/``),
which ``make handoff`` delivers as the SPEF of each level. Release 1.1 read
the ECO'd top's from ``build/signoff/clct_top_eco1/parasitics/``. Of the
top's views, flat timing reads the netlist for timing. The top's sign-off run reads its
routed database and GDS, and the top's scan and BIST simulations read the
flow's own netlist of the top. No check reads the top's LEF, Liberty, netlist
for LVS or mode SDCs, nor the slice's netlist for LVS or mode SDCs.

Known limits
============

Release 1.1 was signed off on the build of run signoff_run6, at the slice,
release 1.0's top and the ECO'd top. Release 1.2 is signed off on the build
of the signing run signoff_run12 (``runs/signoff_run12.rst``): both levels
ended in SIGNOFF PASS in their whole and release runs, and every own check
passed. The slice met setup by +0.034 ns and hold by +0.080 ns, the top met
setup by +0.310 ns and hold by +0.0633 ns at fast, and the block drew 231.20
mW against the goal of 257.2 mW (release 1.1: 270.77 mW). The earlier runs
of release 1.2, signoff_run7 to signoff_run11, failed and are recorded in
``runs/``; the last of them, signoff_run11, missed hold at the top by
0.0197 ns at fast on ``hit_data[255]``, which the top's hold round with the
fast corner alone mends from signoff_run12 on. Open items stand in
``tb/pending``. Figures below that name signoff_run3 are those of release
1.0, whose slice release 1.1 kept.
The table below lists what the hand-off rests on and what has not been run,
each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Limit
   * - SRAM timing views
     - Every slack of both levels, the bank clock advance (1.050 ns at slow,
       0.453 ns at fast), the functional bank path slack (1.776 ns) and the
       slice's Liberty views rest on the kit's timing views of
       ``RM_IHPSG13_1P_512x64_c2_bm_bist`` at the slow, typical and fast
       corners (run signoff_run3).
   * - Bank capacitance limit
     - The kit's bank Liberty states the ``max_capacitance`` of ``A_DOUT`` in
       farads (6.4e-14) under a pF unit, which would stop repair at every
       driver. The flow and both sign-off runs read a run-time copy in
       ``build/kit/``, which the Makefile writes with the same limit as
       0.064 pF. Flat timing of the chip with the bank views needs the same
       correction.
   * - Top DRC
     - The kit's DRC deck, main and extra rules, finds no marker on the top's
       GDS of run signoff_run3 (1,043 s). Its latch-up rules (``LU.c``,
       ``LU.c1``) run flat on one thread. The south band's rows end every
       236 um (``TOP_BAND_PIECE_UM``); on the full-width rows of run
       signoff_run1 those rules took 3 hours 52 minutes
       (``runs/top_drc.rst``).
   * - Strict antenna deck
     - The kit's antenna deck without its diode exemption (``make
       check-antenna-strict``) finds no marker on either GDS of run
       signoff_run3. On the top of run top_run2 it found one net at a ratio
       of 201.8, which stands under the 220 that the tool's notes allow for
       this copy (``runs/top_drc.rst``).
   * - Clock alignment
     - One delay line serves both corners, so the top's registers arrive
       0.05 to 0.10 ns before the slices' at fast (section Clocks).
   * - Slice bench harness
     - The slice's bench wires the top's modules around the slices in
       ``tb/clct_slice_harness.sv``, a copy of ``clct_top.sv`` with the slice
       port assertions added. CI holds it equal to the RTL
       (``make check-harness``). The top's own bench and mutants do not use
       those assertions.
   * - Slice power
     - The slice's Liberty view carries no power. The top's power and IR-drop
       runs count each slice at the figure of the slice's own sign-off run,
       62.5 mW in signoff_run3, and in release 1.2 52.61 mW in the signing
       run signoff_run12 (48.9 mW in signoff_run7 and 50.7 mW in
       signoff_run8).
   * - Power figures
     - Power is computed at the typical corner in ``func`` from the
       workload's activity, simulated without cell delays, so glitch power is
       left out. The bank power rests on the kit's typical bank Liberty
       (``runs/power1.rst``).
   * - Clock gate stuck open
     - A gate whose enable is stuck on changes no port, register or cycle,
       only power, so the bench cannot see it. One slice mutant of this kind
       survives and stands in ``tb/pending`` (``runs/mutants.rst``).
   * - Hand-off SPEF
     - The SPEF views are the flow's extraction with scaled capacitance, and
       the Liberty views are written from them. Flat timing reads the sign-off
       runs' own extraction, which ``make handoff`` carries in their place.
   * - Scan capture
     - A capture cycle is timed at the scan clock's period only, in flat
       timing's mode ``capture`` (section Capture). No capture pattern has
       been simulated.
   * - Top sign-off
     - The top's sign-off times each slice by its Liberty view, so it leaves
       out the paths inside the slices. Flat timing covers them.
