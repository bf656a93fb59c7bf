..
   ----------------------------------------------------------------------------
   release-1.0.rst  Release 1.0 of the block
   ----------------------------------------------------------------------------

===========
Release 1.0
===========

Release 1.0 is the layout that the signing run signoff_run1 built at commit
d8cf521 (``runs/signoff_run1.rst``), with the records that landed after it.
It is not released as signed off, because the top's whole sign-off run with
the kit's extra DRC rules did not finish in that run.

1 Verdicts
==========

The table below gives the verdict of each sign-off run on the build of
signoff_run1. Each ran in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - clct_slice
     - whole, ``--record``
     - SIGNOFF PASS, 29 checks passed, lock, frozen, rebuilt, levels, faults and record not applicable
   * - clct_slice
     - ``--release``
     - SIGNOFF PASS, 30 checks passed
   * - clct_top
     - every check but ``drc``, ``--record``
     - SIGNOFF PARTIAL, 29 checks passed, none failed
   * - clct_top
     - ``--release``
     - SIGNOFF PASS, 31 checks passed. The DRC reads the kit's main rules, since a release of over 10,000 cells leaves the extra rules out.
   * - clct_top
     - whole, ``--record``
     - not finished: the latch-up deck had run 173 minutes when the work landed; every other check and deck passed

A first release run of the top failed ``record`` alone (setup 0.138 ns
against 0.348 ns recorded for top_run1), because the recorded run of the
signing build had not yet written its figures. It passed once they were
recorded.

2 Figures
=========

.. list-table::
   :header-rows: 1

   * - Figure
     - clct_slice
     - clct_top
   * - Setup slack, slow (ns)
     - +0.219
     - +0.138
   * - Hold slack, fast (ns)
     - +0.132
     - +0.020
   * - Flat timing, every mode (ns)
     - setup +0.138, hold +0.065
     - (both levels)
   * - Power (mW)
     - 62.5
     - 270.1 with the slices
   * - Die (um)
     - 980.16 x 1,761.48
     - 4,026.24 x 2,029.86
   * - Cells without synthesis buffers
     - 17,546
     - 6,829 (77,003 with the slices)
   * - BIST on the netlist (cycles)
     - run at the top
     - 5,134

3 Hand-off
==========

``make handoff RUN=signoff_run1`` stops while the top's whole run has not
written its report, since the report is one of its files. With the report of
the top's run of every check but ``drc`` put in its place by hand, it
gathered 41 files (266 MB) with their checksums. A new clone with an empty
``HOME`` passed ``.ci/run`` at d8cf521 in 9 minutes 58 seconds.

4 Open items
============

- The latch-up rules of the kit's extra DRC rule set on the top's GDS
  (``signoff/pending``).
- The top's registers arrive 0.05 to 0.10 ns before the slices' at the fast
  corner (``runs/top_run2.rst``).
- A scan capture cycle is timed at the scan clock only (flat timing's mode
  ``capture``, ``runs/signoff_run1.rst`` section 5) and is not simulated.
