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

TROUTDALE-CLCT is a hard block of about 4,020 x 2,130 um in IHP SG13G2. It sits
on a muon endcap chamber board beside the link deserializer, which abuts its
south edge, delivers the comparator hits of one chamber and takes back two
trigger primitives per crossing. APB, scan and test pins are on the west edge.
The north and east edges carry no pins. The block is delivered as the top
``clct_top``, which contains four instances of the hardened slice
``clct_slice`` and 16 SRAM macros.

The ports, registers and their behaviour are specified in the *TROUTDALE-CLCT
Interface Specification*. These notes cover what the chip must provide and what
it receives.

Abutment with the deserializer
==============================

The south edge carries 293 pins at a pitch of about 13.7 um in the
deserializer's own order, which is layer-major and half-strip ascending. From
west to east the order is ``hit_valid``, ``hit_frame``, ``hit_data[0]`` to
``hit_data[127]``, ``clk``, ``rst_n``, ``hit_data[128]`` to
``hit_data[255]``, ``prim_valid`` and ``prim_data[0]`` to
``prim_data[31]``. The order is fixed, and the Interface Specification
(section Pin placement) gives the position of each pin. The exact pin
coordinates and layers are in the LEF.

The deserializer and the core share ``clk``. The block's inputs and outputs
are timed with the budgets listed below, counted from the mean arrival of each
clock at the block's registers. Each input and output is one register from its pin.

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
static level with no budget.

The block is timed with an ``sg13g2_buf_4`` driving each input and a load of
10 fF on each output.

The deserializer sends a crossing as three words with ``hit_frame`` on word
0. A slip of the frame is absorbed by the alignment buffer at the cost of at
most one crossing, and it is counted in ``SLIP_COUNT``.

Clocks and resets
=================

The clock and reset pins are listed below.

===========  ======  ===============  ===========================================
Pin          Edge    Frequency        Use
===========  ======  ===============  ===========================================
``clk``      south   120.24 MHz       core clock, three cycles per crossing
``rst_n``    south                    core reset, active low
``pclk``     west    50 MHz           APB clock, asynchronous to ``clk``
``presetn``  west                     APB reset, active low
===========  ======  ===============  ===========================================

``clk`` must be a 120.24 MHz clock locked to the 40.08 MHz bunch crossing
rate, since the core counts crossings as three clock cycles. Both clocks run at
50 MHz in scan shift.

Both resets may be asserted at any time, asynchronously, and are released
through synchronizers inside the block. ``rst_n`` must stay low for at least
8 ``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles, and both
clocks must run while either reset is low. The resets are independent, and
either may be applied alone. While the core is in reset, hits are dropped,
``prim_valid`` stays low and APB accesses end with ``apb_slverr``. The core
takes two or three ``clk`` cycles after ``rst_n`` rises to leave reset.

Mode pins
=========

The three mode pins are static levels, which the chip sets as listed below.

=========  =============  ===========  ============
Mode       ``test_mode``  ``scan_en``  ``mbist_en``
=========  =============  ===========  ============
``func``   0              0            0
``mbist``  0              0            1
``shift``  1              1            0
=========  =============  ===========  ============

``test_mode`` at 1 lets the reset pins drive the resets directly, bypassing
the synchronizers, so that scan test controls them. ``scan_en`` at 1 shifts
the chains and forces every clock gate on. ``mbist_en`` is synchronized inside
the block, so it needs no timing against ``clk``, and it must stay high until
``mbist_done`` rises.

Scan chains
===========

The block has 20 scan chains. Every flop is on a chain, no chain holds more
than 1,000 flops, and no chain crosses a slice boundary. The chains and their
place in the layout are listed below.

========  ===========================  ==========  ======================================
Chain     Flops                        Clock       Place
========  ===========================  ==========  ======================================
0 to 3    slice 0 (``u_slice0``)       ``clk``     westmost slice, ports on its south edge
4 to 7    slice 1 (``u_slice1``)       ``clk``     second slice from the west
8 to 11   slice 2 (``u_slice2``)       ``clk``     third slice from the west
12 to 15  slice 3 (``u_slice3``)       ``clk``     eastmost slice
16 to 18  top logic                    ``clk``     top band along the south edge
19        APB slave                    ``pclk``    west end of the top band
========  ===========================  ==========  ======================================

Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``, both on the west edge.
The slice chains enter and leave each slice on its south edge and cross the top
band to the west pins. Shift both clocks at 50 MHz with ``test_mode`` and
``scan_en`` at 1 and ``mbist_en`` at 0. The chain lengths are written by the
flow with the netlist.

Memory BIST
===========

The block tests its own 16 banks with March C- at the core clock. The test is
run as follows:

#. Set ``CONTROL`` to 0 over APB, unless the comparators themselves are to be
   proved, in which case set bit 1.
#. Raise ``mbist_en`` with ``clk`` running at 120.24 MHz and the core out of
   reset.
#. Wait for ``mbist_done``, which rises within 6,000 ``clk`` cycles.
#. Read ``mbist_fail``, or ``STATUS`` and ``BIST_FAIL_MAP`` over APB. Bit
   ``4s + b`` of the map marks bank ``b`` of slice ``s``.
#. Lower ``mbist_en``. This clears ``mbist_done`` and ``mbist_fail``.
   ``BIST_FAIL_MAP`` keeps the result until the next entry.

The test overwrites the history that the delayed classes read, and no
primitive is sent from the rise of ``mbist_en`` until the pipeline has drained
after it falls. The delayed classes return once the history has filled again,
which takes one crossing more than their lateness. With bit 1 of ``CONTROL``
set, every bank must fail.

Hand-off views
==============

The Makefile builds the views listed below for both levels from a clean
checkout. The slice views serve the top's own flow, and the top views serve the
chip.

=============  ==================================================================
View           Contents
=============  ==================================================================
GDS            complete layout, the top with its slices and SRAM macros
LEF            abstract with the pins, obstructions and the TopMetal2 supply straps
Liberty        timing model at the slow, fast and typical corners
Netlist        Verilog gate-level netlist with the scan chains
SPEF           parasitics extracted at the slow (max RC), fast (min RC) and
               typical corners
SDC            constraints for each of the modes ``func``, ``mbist`` and ``shift``,
               selected by the environment variable ``SIGNOFF_MODE``
=============  ==================================================================

The SDC of the top holds the I/O budgets of section Abutment with the
deserializer and the crossings between ``clk`` and ``pclk``, which carry a
``set_max_delay`` of one ``clk`` period with no hold check. Chip timing must
keep these crossings as they are.

Power connection
================

The top carries its grid on TopMetal1 and TopMetal2, and its supply pins are
the TopMetal2 straps of ``VDD`` and ``VSS``. The chip connects its grid to
these straps from above or at the block edge. Inside the block, TopMetal2 joins
the slices' TopMetal1 straps, and the slices join the SRAM supply pins
``VDD!`` and ``VDDARRAY!`` to ``VDD`` and ``VSS!`` to ``VSS``.

The static IR-drop limit of the block is 3% a rail, counted from its TopMetal2
straps to the cells and shared as 1.5% for the top and 1.5% for the slices.
The chip grid's own drop to the straps comes on top of this and belongs to the
chip's budget. Chip straps placed beside the block's TopMetal2 straps keep
5 um of spacing where either line is wider than 5 um and they run side by side
for over 50 um (TM2.bR).
