..
   ----------------------------------------------------------------------------
   signoff_run6.rst  Signing run of release 1.1
   ----------------------------------------------------------------------------

=============================================
Run signoff_run6: signing run of release 1.1
=============================================

1 How the run went
==================

A fresh clone of commit 867b387, with ``build/`` pointing at an empty folder
and an empty HOME, ran ``make signoff NUM_CORES=8`` in one call from
01:31:29 to 03:28:20 UTC (1 hour 57 minutes), and ended with exit status 0. The locked limits lay beside the
clone, so ``lock`` compared them in every run. The checkout was not changed
while it ran. ``make views`` and ``make handoff RUN=signoff_run6`` followed in
the same clone and HOME, and ended at 03:30:33 with exit status 0. The run rebuilt the slice, release 1.0's top and the ECO'd top
(``make top-eco``), signed off ``clct_slice`` while the tops were built,
then ``clct_top`` and ``clct_top_eco1`` side by side, and ran the own checks
on the slice and the ECO'd top.

Two earlier calls at the release 1.1 commits did not sign off.
signoff_run4 (commit 9548e49) was stopped after 24 minutes, in the slice's
layout, because the own checks of ECO trial10 on a copy of release 1.0
showed ``check-top-floorplan`` failing on the routed ECO database, whose
chains pass through hold and delay cells that its placed-database trace
does not follow; since commit f20b204 the check reads release 1.0's
floorplan and placement, which the ECO keeps. signoff_run5 (commit f20b204)
started the top's whole run while the slice's was still going, and the
top's lvs stopped with ``error inside/clct_slice: nothing shows that this
macro is clean``, since the slice's report was not yet written. The top's
run was then stopped by hand. In that run ``clct_slice`` and
``clct_top_eco1`` ended in SIGNOFF PASS and every own check passed, with
the figures of this run. Commit 867b387 starts both tops' runs once the
slice's has ended.

.. list-table:: Steps of signoff_run6
   :header-rows: 1

   * - Step
     - Result
   * - slice layout and views
     - views at about 02:10
   * - ``clct_slice``, whole, ``--record``
     - SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults and
       record not applicable; drc 1,409 s; setup +0.219 ns, hold +0.132 ns,
       62.5 mW (``runs/excerpts/signoff_run6_slice_whole.txt``)
   * - release 1.0's top, ECO and views
     - the top's 6_final and the ECO's views while the slice was signed off;
       the ECO added 166 cells and routed 219 changed nets
   * - ``clct_top``, whole, ``--record``
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, faults and record
       not applicable; drc with the extra rules 1,211 s, no marker; setup
       +0.111 ns, hold +0.021 ns, 270.4 mW
       (``runs/excerpts/signoff_run6_top_whole.txt``)
   * - ``clct_top_eco1``, whole, ``--record``
     - SIGNOFF PASS, 31 checks passed (``frozen`` and ``goals`` among them);
       rebuilt, faults and record not applicable; drc with the extra rules
       1,222 s, no marker; setup +0.109 ns, hold +0.021 ns, 270.8 mW
       (``runs/excerpts/signoff_run6_eco1_whole.txt``)
   * - own checks
     - every one passes (section 2)
   * - ``make signoff``
     - exit status 0 at 03:28:20

Both tops were signed off side by side from 02:34 to 02:55. Their DRC decks
ran together, and a watcher outside the project would have paused release
1.0's decks had free memory fallen under 8 GB; it never did. A swap file of
40 GB was added to the machine for the run and was not used.

2 Own checks
============

.. list-table:: Own checks of signoff_run6
   :header-rows: 1

   * - Target
     - Result
   * - ``check-slice-clock``
     - pass; bank clock advance at least 1.050 ns slow, 0.453 ns fast
   * - ``check-slice-floorplan``, ``check-top-floorplan``
     - pass; the top's check reads release 1.0's floorplan and placement,
       which the ECO keeps
   * - ``check-macro-slack``
     - pass; 1.776 ns (bank 2 read data)
   * - ``scan-shift-slice``, ``scan-shift-top``
     - pass; longest chains 604 and 781 (``runs/excerpts/signoff_run6_scan_shift.txt``)
   * - ``four-state``
     - pass, on the patched RTL
   * - ``check-top-clock``
     - pass on both tops; the ECO'd top's pins +0.006 to +0.081 ns slow,
       -0.095 to -0.040 ns fast (``runs/excerpts/signoff_run6_clock.txt``)
   * - ``bist-netlist``
     - pass; 5,134 cycles on the ECO'd netlist
   * - ``flat-timing``
     - pass in every mode at slow and fast; setup +0.109 ns, hold +0.194 ns
       slow and +0.064 ns fast (``runs/excerpts/signoff_run6_flat_timing.txt``)
   * - ``check-tm2-spacing``, ``check-ir-split``
     - pass; IR 0.099 + 0.291% VDD and 0.102 + 0.223% VSS
   * - ``check-antenna-strict``, ``check-macro-edge-area``
     - pass; the strict antenna deck finds no marker on either GDS, and the
       Metal3 edge area holds along every slice edge

3 ECO
=====

The ECO of this run gives the figures of trial10 (``runs/eco1.rst``): 166
cells added, none removed, moved or resized, and 366 nets routed again.
Its frozen check reads ports, pins, pin order, outline and placement
unchanged against release 1.0's routed top of the same run, and every goal
of ``signoff/clct_top_eco1.toml`` holds.

4 Figures before and after the ECO
==================================

.. list-table:: Release 1.0's top against the ECO'd top in signoff_run6
   :header-rows: 1

   * - Figure
     - ``clct_top``
     - ``clct_top_eco1``
   * - setup slack, slow (ns)
     - +0.111
     - +0.109
   * - hold slack, fast (ns)
     - +0.021
     - +0.021
   * - slice clock lead less insertion, slow (ns)
     - +0.004 to +0.080
     - +0.006 to +0.081
   * - slice clock lead less insertion, fast (ns)
     - -0.095 to -0.040
     - -0.095 to -0.040
   * - top registers' mean clock arrival, slow and fast (ns)
     - 2.726 and 1.197
     - 2.728 and 1.197
   * - power (mW)
     - 270.4
     - 270.8
   * - static IR drop of the top, VDD (%)
     - 0.291
     - 0.291

The hold margin at fast and the slice clock alignment are not spent: hold
stays at +0.021 ns and the worst slice clock pin stays 0.095 ns off its
lead at fast. The figures equal those of ECO trial10 and of signoff_run5.
