..
   ----------------------------------------------------------------------------
   release-1.1.rst  Release 1.1 of the block
   ----------------------------------------------------------------------------

===========
Release 1.1
===========

Release 1.1 is release 1.0's routed top with the ECO that adds
``TRIGGER_COUNT`` (``runs/eco1.rst``), and release 1.0's slice. The signing
run signoff_run6 built it at commit 867b387 in one call of ``make signoff``
from an empty build (``runs/signoff_run6.rst``): the slice, release 1.0's top
and the ECO'd top, ``signoff run --record`` on ``clct_slice``, ``clct_top``
and ``clct_top_eco1``, then every own check on the slice and the ECO'd top.
It is released as signed off: in that run the whole sign-off runs of all
three configurations end in SIGNOFF PASS and every own check passes, and
their release runs on the same build end in SIGNOFF PASS.

1 Verdicts
==========

The table below gives the verdict of each sign-off run on the build of
signoff_run6. Each ran in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Verdict
   * - clct_slice
     - whole, ``--record``, inside ``make signoff``
     - SIGNOFF PASS, 29 checks passed; drc 1,409 s with the extra rules
   * - clct_top
     - whole, ``--record``, inside ``make signoff``
     - SIGNOFF PASS, 30 checks passed; drc 1,211 s with the extra rules
   * - clct_top_eco1
     - whole, ``--record``, inside ``make signoff``
     - SIGNOFF PASS, 31 checks passed, ``frozen`` and ``goals`` among them;
       drc 1,222 s with the extra rules
   * - clct_slice
     - ``--release``, after the whole run
     - SIGNOFF PASS, 30 checks passed; drc 617 s with the main rules
   * - clct_top
     - ``--release``, after the whole run
     - SIGNOFF PASS, 31 checks passed; drc 662 s with the main rules
   * - clct_top_eco1
     - ``--release``, after the whole run
     - SIGNOFF PASS, 32 checks passed; drc 803 s with the main rules

Excerpts are in ``runs/excerpts/signoff_run6_*``, and ``runs/signoff.csv``
comes from the three whole runs.

2 Before and after the ECO
==========================

The figures below compare release 1.0's top with the ECO'd top, both from
signoff_run6 (release 1.0's top of that run is the same layout as that of
signoff_run3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - cells added, removed, moved, resized
     - none
     - 166, 0, 0, 0
   * - nets routed again
     - none
     - 366
   * - setup slack, slow (ns)
     - +0.111
     - +0.109
   * - hold slack, fast (ns)
     - +0.021
     - +0.021
   * - flat setup and hold at fast (ns)
     - +0.111 and +0.061 (signoff_run3)
     - +0.109 and +0.064
   * - slice clock lead less insertion (ns)
     - +0.004 to +0.080 slow, -0.095 to -0.040 fast
     - +0.006 to +0.081 slow, -0.095 to -0.040 fast
   * - longest ``clk`` chain of the top
     - 763
     - 781
   * - power (mW)
     - 270.4
     - 270.8

3 Hand-off
==========

``make views`` and ``make handoff RUN=signoff_run6`` ran in the clone of the
signing run after ``make signoff``, with the empty HOME that the run had.
It gathered 43 files (268 MB) with their checksums; the top's files come
from ``build/clct_top/views_eco1`` and ``build/signoff/clct_top_eco1``. The
manifest names commit 867b387 with a changed checkout, since the whole runs
rewrite ``runs/signoff.csv``. The top's netlists, Liberty views, SPEF and GDS change in
release 1.1, and its LEF and SDCs are equal byte for byte to release 1.0's
(``doc/integration.rst``, section Release 1.1). ``make handoff-1.0`` still
gathers release 1.0 from the same build. ``.ci/run`` from a new clone of
commit 25964e3 with an empty HOME, which runs ``make ci`` with the patched
top's lock, design, bench, mutants, coverage and early run added, passed in
15 minutes 1 second with the machine otherwise idle.

4 Open points
=============

A clear or a read of ``TRIGGER_COUNT`` can never meet its increment in one
cycle, so the bench covers the nearest cases (``runs/eco1.rst``, section 4),
and one mutant of the shared counter module is seen only through the other
counters (``runs/mutants.rst``). Release 1.0's open points stand as listed
in ``runs/release-1.0.rst``.
