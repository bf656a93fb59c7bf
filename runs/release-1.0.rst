..
   ----------------------------------------------------------------------------
   release-1.0.rst  Release 1.0 of the block
   ----------------------------------------------------------------------------

===========
Release 1.0
===========

Release 1.0 is the layout that the signing run signoff_run1 built at commit
d8cf521 (``runs/signoff_run1.rst``), with the records that landed after it.
It is released as signed off: on that build both levels' whole sign-off runs
and release runs end in SIGNOFF PASS, and every own check passes. The top's
whole run was started again in a later session on the same build, after a
session stop had ended the first one in its latch-up deck, so the run's steps
did not all come from one call of ``make signoff``.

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
     - every check but ``drc``, ``--record`` (first session)
     - SIGNOFF PARTIAL, 29 checks passed, none failed
   * - clct_top
     - ``--release``
     - SIGNOFF PASS, 31 checks passed. The DRC reads the kit's main rules, since a release of over 10,000 cells leaves the extra rules out.
   * - clct_top
     - whole, ``--record``
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, faults and record not applicable. The DRC reads the kit's main and extra rules and finds no marker (14,357 s). A first whole run had been ended by a session stop after 173 minutes.
   * - clct_top
     - ``--release``, again after the whole run
     - SIGNOFF PASS, 31 checks passed; frozen, rebuilt and faults not applicable. The record check compares the figures of the whole run.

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

``make handoff RUN=signoff_run1`` on the signing build gathered 43 files
(266 MB) with their checksums, once the top's whole run had written its
report and the own checks had run again. A new clone with an empty ``HOME``
passed ``.ci/run`` at d8cf521 in 9 minutes 58 seconds.

4 Open items
============

``signoff/pending`` is empty. These weaknesses stay listed:

- The top's latch-up deck takes nearly four hours, which makes ``make
  signoff`` about six hours long. Runs on parts of the layout trace the time
  to the south band's rows of full die width (``runs/top_drc.rst``).
- The top's registers arrive 0.05 to 0.10 ns before the slices' at the fast
  corner (``runs/top_run2.rst``).
- A scan capture cycle is timed at the scan clock only (flat timing's mode
  ``capture``, ``runs/signoff_run1.rst`` section 5) and is not simulated.
