..
   ----------------------------------------------------------------------------
   top_drc.rst  Kit DRC and strict antenna deck on the top's GDS
   ----------------------------------------------------------------------------

==========================================
Top DRC and the strict antenna deck
==========================================

1 DRC of the top
================

The kit's DRC deck had never run to its end on the top's GDS. Sign-off's
``drc`` check was started alone on its own output folder, on 6 threads for
the GDS of top_run1 (``top_drc1``) and on 4 threads for that of top_run2
(``top_drc2``). Sign-off checks the top with each slice as a block that has
passed its own DRC and LVS on the same GDS, so it reads the slices' metal
along their edges only.

.. list-table:: Decks and markers
   :header-rows: 1

   * - Deck
     - top_run1
     - top_run2
     - signoff_run1
   * - wells, front end, back end
     - 0
     - 0
     - 0
   * - extra rules 0 to 3
     - 0
     - 0
     - 0
   * - extra rules 4 (latch-up, ``LU.c``, ``LU.c1``)
     - stopped unfinished after 99 minutes
     - stopped unfinished after 118 minutes
     - 0, in 13,917 s (a first run was ended by a session stop after 173 minutes)
   * - extra rules 5 (maximal rule set)
     - 1 (``M3.d``)
     - 0
     - 0
   * - release run (main rules only)
     - not run
     - not run
     - passes, 3 of 3 items

The well deck took 4 minutes here against 18 in the first attempt, which
ran beside the slice's layout flow. The latch-up deck runs flat on one
thread over the whole die and took 3 hours 52 minutes on signoff_run1's GDS,
so the top's sign-off configuration lengthens every time-out four times
(``patience = 4``, 12 hours for a deck). The whole DRC check of that run
took 14,357 s (``runs/excerpts/signoff_run1_top_whole.txt``).

The ``M3.d`` marker of top_run1 (Metal3 area 0.114 um2 against 0.144 um2)
lies inside ``u_slice0`` at (604.71, 258.20) to (605.28, 258.40), 1.16 um
above the slice's south edge, on a Metal3 wire end of the slice's own
routing. In the slice's GDS and in the complete top GDS the wire joins the
Metal3 enclosures of a ``Via2`` and a ``Via3`` cell, and the merged polygon
measures 0.1459 um2 (``klayout``, both files). In the layout that sign-off
checked, the slice's via cells are absent at that place, so the marker
comes from how the slice is read at the top, not from the layout. The
slice's own run, which reads its complete GDS, passes the deck. The top of
top_run2 shows no such marker. ``make check-macro-edge-area``
(scripts/macro_edge_area.py) now measures every Metal3 polygon of the
complete top GDS within 5 um of each slice edge. It passes on top_run1
(852 polygons, none under 0.144 um2), on signoff_run1 and signoff_run3 (760
each) and fails on a test layout with one 0.114 um2 wire end near a block
edge.

2 Strict antenna deck
=====================

``make check-antenna-strict`` (scripts/antenna_strict.py) writes a copy of
the kit's antenna deck without its diode exemption, as given in signoff
help closing (ihp-sg13g2), and runs it on the slice's and the top's GDS.
Each marker is listed with the highest ratio that the deck reports for it.
A marker up to a ratio of 220 stands, as those notes allow for this copy,
and one above fails the check.

.. list-table:: Strict antenna deck
   :header-rows: 1

   * - GDS
     - Markers
     - Highest ratio
     - Time
   * - slice of trial5
     - 0
     - none
     - 6 min 25 s
   * - top of top_run1
     - 0
     - none
     - 12 min 39 s
   * - top of top_run2
     - 8, on one net
     - 201.8 (cumulative Metal1 to Metal4)
     - about 16 minutes
   * - slice and top of signoff_run1
     - 0 and 0
     - none
     - run as ``make check-antenna-strict``

The net of top_run2 is the input of ``hold6611``, a delay cell that hold
repair placed on a hit input at (3,227.5, 52.9) um, with 96 of its ratio
on Metal3 and 100 on Metal4. The kit's deck and the flow's antenna check
pass it. A trial repair with ``repair_antennas -ratio_margin 20`` after
global routing, on a copy of top_run2's clock tree database, found no
violation to repair, because the flow's model counts the driver's
diffusion as protection. The marker stands at 201.8.

The check was seen to fail on a test layout of one gate under a 40 x 40 um
Metal1 plate (7 markers, ratio 12,308).

3 Time of the latch-up deck
===========================

Sign-off checks the top with each slice as a block that passed its own DRC
and LVS, so the layout that the top's decks read holds the top's own cells
only: 213,682 instances, 202,240 of them fill cells, against 210,000 or so
in the slice's own layout. The slice's latch-up deck (``LU.c``, ``LU.c1``)
ends in 20 minutes, while the top's had not ended after 99, 118 and 173
minutes in three runs and ended after 232 minutes in a fourth.

To find what its time follows, the latch-up part of the extra rule set, as
sign-off writes it for the slice (``extra4.drc`` of the slice's run folder),
was run by hand with the switches of sign-off's command line (flat, one
thread) on clipped copies of the top's checked layout, two or three side by
side. These runs measure time only. Their markers, none, are no DRC result,
since a clip cuts rows at its edges. They ran while the top's second whole
run went on.

.. list-table:: Latch-up deck time on parts of the top's layout (signoff_run1 GDS)
   :header-rows: 1

   * - Layout
     - Width
     - Time
     - Peak memory
   * - slice's own checked layout (whole slice)
     - 0.98 mm
     - 1,662 s (1,224 s in the slice's sign-off run)
     - 1.2 GB
   * - top, x from 0 to 1,006.56 um, full height
     - 1.0 mm
     - 742 s
     - 0.65 GB
   * - top, south band only, x from 0 to 1,006.56 um
     - 1.0 mm
     - 875 s
     - 0.65 GB
   * - top, x from 0 to 2,013.12 um, full height
     - 2.0 mm
     - 2,357 s
     - 0.93 GB
   * - top, south band only, x from 0 to 2,013.12 um
     - 2.0 mm
     - 2,732 s
     - 0.93 GB

Almost all of the time is the south band's, and doubling the width took
3.1 to 3.2 times as long, which is the time growing as the width to the
power 1.65. Every row of the band runs the full width of the die, 4.0 mm,
and its fill cells carry the row's tie diffusion from cell to cell, so each
row holds one diffusion strip four times as long as a slice row's. That
strip is the likely cause; the run below with gaps in the rows supports it.
The same growth from 2 mm to the full 4 mm gives about 2.4 hours for the
whole top; the deck took 3.9 hours in the whole run of signoff_run1, beside
the project's own checks and other runs.

The band's 2.0 mm clip was run once more with every instance removed from a
strip 2 um wide every 250 um, as gaps in the rows would leave them. The deck
then took 254 s against 2,732 s. Cutting the band's rows into pieces of
about 250 um by placement keep-outs would therefore be expected to bring the
top's deck to some minutes. The layout of signoff_run1 kept its full rows.

4 Trial bandcut1: the band's rows in pieces
===========================================

To try the cut on the whole top, the top was laid out again from synthesis
with hard placement keep-outs of four sites across the band every 235.9 um,
16 in all, in a build holding the slice of signoff_run1. The keep-outs are
the lines that ``flow/clct_top/placement.tcl`` now applies when the
environment sets ``TOP_BAND_PIECE_UM=250``; in the trial they were applied
without the switch. No cell and no fill cell stands in a gap of the placed
or the finished top. The top's whole sign-off run then gave:

.. list-table:: Top of signoff_run1 and of trial bandcut1
   :header-rows: 1

   * - Figure
     - signoff_run1
     - bandcut1
   * - Latch-up deck (s)
     - 13,917
     - 659
   * - Whole drc check (s)
     - 14,357
     - 1,378
   * - DRC markers, main and extra rules
     - 0
     - 0
   * - Setup slack, slow (ns)
     - +0.138
     - +0.111
   * - Hold slack, fast (ns)
     - +0.020
     - +0.025
   * - Power (mW)
     - 270.1
     - 270.4

The trial's verdict was SIGNOFF FAIL, on one item only: its checkout still
listed the top's DRC in the pending file, and sign-off fails a row under
which nothing fails. Every other check passed. The own checks were not run
on the trial.

Commit 727a671 made the cut the default (``TOP_BAND_PIECE_UM`` 250; 0 keeps
full rows). In the whole runs of the top inside ``make signoff`` the drc
check then took 1,250 s (signoff_run2) and 1,043 s (signoff_run3), with no
marker under the main and extra rules, and the latch-up deck no longer
decides the length of a sign-off run. Release 1.0 is the layout of
signoff_run3.

