..
   ----------------------------------------------------------------------------
   release-1.0.rst  Release 1.0 of the block
   ----------------------------------------------------------------------------

===========
Release 1.0
===========

Release 1.0 is the layout that the signing run signoff_run3 built at commit
b065d87 in one call of ``make signoff`` from an empty build
(``runs/signoff_run3.rst``), with the records that landed after it. It is
released as signed off: in that run the whole sign-off runs of both levels
end in SIGNOFF PASS and every own check passes, and both release runs on its
build end in SIGNOFF PASS.

An earlier form of this record released the layout of signoff_run1 (commit
d8cf521, band rows of full die width), whose steps all passed on one build
but not in one call, since a session stop ended the top's first whole run in
its latch-up deck (``runs/signoff_run1.rst``). signoff_run3 replaces it.

1 Verdicts
==========

The table below gives the verdict of each sign-off run on the build of
signoff_run3. Each ran in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - clct_slice
     - whole, ``--record``, inside ``make signoff``
     - SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults and record not applicable
   * - clct_top
     - whole, ``--record``, inside ``make signoff``
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, faults and record not applicable. The DRC reads the kit's main and extra rules and finds no marker (1,043 s).
   * - clct_slice
     - ``--release``, after ``make signoff``
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels and faults not applicable; the record check compares the figures of the whole run (17 items)
   * - clct_top
     - ``--release``, after ``make signoff``
     - SIGNOFF PASS, 31 checks passed; frozen, rebuilt and faults not applicable. The DRC reads the kit's main rules, since a release of over 10,000 cells leaves the extra rules out (540 s); the record check compares 18 figures.

2 Figures
=========

.. list-table::
   :header-rows: 1

   * - Figure
     - clct_slice
     - clct_top
   * - Setup slack, slow (ns)
     - +0.219
     - +0.111
   * - Hold slack, fast (ns)
     - +0.132
     - +0.021
   * - Flat timing, every mode (ns)
     - setup +0.111, hold +0.061
     - (both levels)
   * - Slice clock pins against their lead (ns)
     - not applicable
     - +0.004 to +0.080 slow, -0.095 to -0.040 fast
   * - Power (mW)
     - 62.5
     - 270.4 with the slices
   * - Static IR drop (%)
     - VDD 0.099, VSS 0.102
     - VDD 0.291, VSS 0.222
   * - Die (um)
     - 980.16 x 1,761.48
     - 4,026.24 x 2,029.86
   * - Cells without synthesis buffers
     - 17,546
     - 6,829 (77,013 with the slices)
   * - BIST on the netlist (cycles)
     - run at the top
     - 5,134

3 Hand-off
==========

``make handoff RUN=signoff_run3`` on the signing build gathered 43 files
(267 MB) with their checksums. Its manifest names commit ``b065d87-dirty``:
the one file changed in that checkout was ``runs/signoff.csv``, which the
whole runs' ``--record`` wrote and which landed after the run. A new clone
of d3ebe5c (the same flow as b065d87, with run records added) with an empty
``HOME`` passed ``.ci/run`` in 10 minutes 10 seconds on 4 threads, and a new
clone of f254d23, which holds this run's records, in 7 minutes 5 seconds on
12 threads.

4 Open items
============

``signoff/pending`` is empty. These weaknesses stay listed:

- The top's registers arrive 0.05 to 0.10 ns before the slices' at the fast
  corner (``runs/top_run2.rst``, ``runs/signoff_run3.rst`` section 3).
- The delay line ahead of the top's register tree is trimmed on the routed
  top in steps of about 0.08 ns at slow, and the slice clock pins stand up to
  0.095 ns off their lead against a tolerance of 0.125 ns
  (``runs/signoff_run2.rst``).
- With the band's rows cut, the top's share of static IR drop is 0.291%
  (VDD) against 0.125% on the full rows of signoff_run1, at clock buffers
  on the bottom row; both levels together stay under 0.4% of a 3% limit.
- A scan capture cycle is timed at the scan clock only (flat timing's mode
  ``capture``) and is not simulated.
