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
     - not finished at landing (``signoff/pending``)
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
thread over the whole die and takes over an hour, so the top's sign-off
configuration now lengthens every time-out four times (``patience = 4``).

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
(852 polygons, none under 0.144 um2) and on the signing run signoff_run1 (760) and fails on a test layout with one
0.114 um2 wire end near a block edge.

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
