..
   ----------------------------------------------------------------------------
   signoff_run3.rst  The signing run: make signoff in one call
   ----------------------------------------------------------------------------

==============================================
Run signoff_run3: the signing make signoff run
==============================================

1 How the run went
==================

A fresh clone of commit b065d87, with ``build/`` pointing at an empty
folder, ran ``make signoff NUM_CORES=8`` in one call from 17:27:19 to
19:18:16 UTC (1 hour 51 minutes), and ended with exit status 0. The slice's
views stood at 18:10. The slice's whole sign-off run then went on beside the
top's layout, which ended at 18:34 and was followed by the top's whole
sign-off run (18:34 to 18:51) and the own checks (18:51 to 19:18). The
checkout was not changed while it ran, and sign-off compared the locked
limits (``lock`` passed at both levels).

Against signoff_run2 (``runs/signoff_run2.rst``) the one change is
``flow/clct_top/clock_trim.tcl`` after the top's detailed routing. The
slice came out as in signoff_run1 and signoff_run2 (routed DEF equal byte
for byte). The top's placement log reads ``Band rows cut at 16 places,
235.9 um apart``, and the trim changed the delay line's first stage:

.. code-block:: text

   Clock trim: worst error 0.134 ns with sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1, 0.098 ns expected with sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1
   Clock trim: register_delay_2 sg13g2_dlygate4sd1_1 -> sg13g2_dlygate4sd2_1

2 Results
=========

.. list-table:: Steps of signoff_run3
   :header-rows: 1

   * - Step
     - Result
   * - clct_slice, whole, ``--record``
     - SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults and
       record not applicable; drc 1,375 s; setup +0.219 ns, hold +0.132 ns,
       62.5 mW (``runs/excerpts/signoff_run3_slice_whole.txt``)
   * - clct_top, whole, ``--record``
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, faults and record
       not applicable; drc 3 of 3 items with the kit's main and extra rules,
       no marker, 1,043 s; setup +0.111 ns, hold +0.021 ns, 270.4 mW
       (``runs/excerpts/signoff_run3_top_whole.txt``)
   * - own checks
     - every one passes (below)
   * - ``make signoff``
     - exit status 0 at 19:18:16 UTC

.. list-table:: Own checks of signoff_run3
   :header-rows: 1

   * - Target
     - Result
   * - ``check-slice-clock`` (sign-off's extraction)
     - pass; bank clock advance at least 1.050 ns slow, 0.453 ns fast
   * - ``check-slice-floorplan``, ``check-top-floorplan``
     - pass; channels 29.76 to 30.24 um
   * - ``check-macro-slack``
     - pass; worst functional bank path +1.776 ns
   * - ``scan-shift-slice``, ``scan-shift-top``
     - pass; 4 chains of 604, and 16 of 604, 3 of 763 and 1 of 87
       (``runs/excerpts/signoff_run3_scan_shift.txt``)
   * - ``four-state``
     - pass
   * - ``check-top-clock`` (sign-off's extraction)
     - pass; lead less insertion +0.004 to +0.080 ns slow, -0.095 to -0.040
       ns fast (``runs/excerpts/signoff_run3_clock.txt``)
   * - ``bist-netlist``
     - pass; 5,134 cycles (``runs/excerpts/signoff_run3_bist_netlist.txt``)
   * - ``flat-timing``
     - pass in ``func``, ``mbist``, ``shift`` and ``capture``; setup +0.111
       ns, hold +0.194 ns slow and +0.061 ns fast
       (``runs/excerpts/signoff_run3_flat_timing.txt``)
   * - ``check-tm2-spacing``
     - pass
   * - ``check-ir-split``
     - pass; VDD 0.099% + 0.291%, VSS 0.102% + 0.222%
   * - ``check-antenna-strict``
     - pass; no marker on either GDS
   * - ``check-macro-edge-area``
     - pass; 760 polygons, none under 0.144 um2

The flat summary:

.. code-block:: text

   Mode    Corner Setup WNS    Setup TNS   Viol  Hold WNS     Hold TNS   Viol  Boundary  Boundary  Unann   Time  Verdict
   func    slow       0.111        0.000      0     0.194        0.000      0     1.501     0.480      0     29  PASS
   func    fast       3.969        0.000      0     0.061        0.000      0     4.053     0.207      0     28  PASS
   mbist   slow       0.111        0.000      0     0.194        0.000      0     1.501     0.480      0     28  PASS
   mbist   fast       3.969        0.000      0     0.061        0.000      0     4.053     0.207      0     29  PASS
   shift   slow       5.982        0.000      0     0.194        0.000      0     8.373     0.480      0     29  PASS
   shift   fast       8.354        0.000      0     0.061        0.000      0    11.594     0.207      0     29  PASS
   capture slow       5.982        0.000      0     0.194        0.000      0     8.373     0.480      0     30  PASS
   capture fast       8.354        0.000      0     0.061        0.000      0    11.594     0.207      0     31  PASS

3 Register clock arrival in the flat run
========================================

.. list-table:: Register clock arrival of ``clk``, func mode (ns)
   :header-rows: 1

   * - Corner
     - Top (2,289)
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - slow, mean
     - 2.726
     - 2.695
     - 2.719
     - 2.648
     - 2.644
   * - slow, sigma
     - 0.045
     - 0.043
     - 0.043
     - 0.043
     - 0.043
   * - fast, mean
     - 1.197
     - 1.279
     - 1.298
     - 1.246
     - 1.243
   * - fast, sigma
     - 0.030
     - 0.016
     - 0.016
     - 0.016
     - 0.016

At slow the top's registers now arrive 0.007 to 0.082 ns after the slices'
(signoff_run1: 0.006 ns before to 0.079 ns after), and at fast 0.046 to
0.101 ns before them (signoff_run1: 0.049 to 0.102 ns).

4 Release runs
==============

After the call ended, ``signoff run -j 7 --release`` ran on both levels in
the same checkout and build, each with its own ``--out``, side by side from
19:18:40 UTC:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - clct_slice
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels and faults not
       applicable; record 17 of 17 items
     - 6 minutes
   * - clct_top
     - SIGNOFF PASS, 31 checks passed; frozen, rebuilt and faults not
       applicable; drc with the kit's main rules 540 s; record 18 of 18 items
     - 9 minutes
