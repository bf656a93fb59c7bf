..
   ----------------------------------------------------------------------------
   signoff_run1.rst  Both levels rebuilt and signed from a clean checkout
   ----------------------------------------------------------------------------

=================================================
Run signoff_run1: make signoff from a clean build
=================================================

Release 1.0 rests on the later run signoff_run3, which went through in one
call of ``make signoff`` (``runs/signoff_run3.rst``). This record stays as
the run went.

1 How the run went
==================

A fresh clone was laid out with ``build/`` pointing at an empty folder, and
``make signoff`` was started at commit 23dc2a2 on 8 threads. That first call
built the slice from synthesis through three repair rounds to its GDS and
views in 55 minutes, and the slice's whole sign-off run ended in SIGNOFF
PASS. While it ran, the checkout was moved forward to the commits listed in
section 4, none of which changes the slice's flow, RTL or constraints. The
top was then laid out, and its sign-off run failed ``macros``:

.. code-block:: text

   FAIL  macros       6 of 7 items passed, 244 s
         fail lef/clct_slice: 6 differences from the LEF that the layout was made with:
         the obstructions on Metal1, the obstructions on Metal2, the obstructions on Metal3, ...

The top's floorplan had read the placed slice's abstract, which stays in the
top's database, while sign-off compares the routed slice's LEF. Commit
d8cf521 lays the top out against the routed slice's views from synthesis on
(CI keeps the placed slice's views for its early run). The first call was
stopped, the top's work folder was moved aside, and ``make signoff`` was
called again at d8cf521 in the same build folder. It found every slice stage
up to date, ran the slice's whole sign-off again, rebuilt the top from
synthesis, and started the top's whole sign-off run.

A session stop ended that whole run after 173 minutes, in its latch-up deck,
before ``make signoff`` reached its own checks. In the next session the
top's whole run was started again on the same build, from the same checkout
at d8cf521 (``signoff run -j 8 --record signoff/clct_top.toml``, as the
Makefile's ``signoff-top`` runs it). It ended in SIGNOFF PASS after 3 hours
59 minutes, 3 hours 52 minutes of them in the latch-up deck. The own checks,
the last step of ``make signoff``, were run on the build as ``make
own-checks`` (section 2). So every step of ``make signoff`` ran on one build
from one commit, but not in one call.

2 Results
=========

.. list-table:: Sign-off runs of signoff_run1
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - IR drop
   * - clct_slice, whole, ``--record`` (second call)
     - SIGNOFF PASS, 29 checks
     - +0.219
     - +0.132
     - 62.5
     - 0.102%
   * - clct_slice, ``--release``
     - SIGNOFF PASS, 30 checks
     - +0.219
     - +0.132
     - 62.5
     - 0.102%
   * - clct_top, every check but ``drc``, ``--record``
     - PARTIAL, 29 checks passed, none failed
     - +0.138
     - +0.020
     - 270.1
     - 0.141%
   * - clct_top, ``--release`` (kit deck without the extra rules)
     - SIGNOFF PASS, 31 checks
     - +0.138
     - +0.020
     - 270.1
     - 0.141%
   * - clct_top, ``--release`` again, after the whole run
     - SIGNOFF PASS, 31 checks (``runs/excerpts/signoff_run1_top_release.txt``)
     - +0.138
     - +0.020
     - 270.1
     - 0.141%
   * - clct_top, whole, ``--record`` (second session)
     - SIGNOFF PASS, 30 checks; drc 3 of 3 items, no marker, 14,357 s
     - +0.138
     - +0.020
     - 270.1
     - 0.141%

The top's whole run reads the kit's extra rules too. Its latch-up deck
(``LU.c``, ``LU.c1``) runs flat on one thread over the whole die. On the GDS
files of top_run1 and top_run2 it had been stopped unfinished after 99 and
118 minutes, and in the first whole run of signoff_run1 after 173. In the
second it ended with no marker after 13,917 s, with every other deck of the
top clean (``runs/top_drc.rst``). The check lines of that run are in
``runs/excerpts/signoff_run1_top_whole.txt``.

The project's own checks were run on the build of the signing run at commit
d8cf521 while the top's first whole run went on, each as its make target.
They were run again while the second went on, as ``make own-checks`` at
commit 50a7ed6 (the same scripts, with flat timing's mode ``capture``
added). That pass failed ``check-ir-split`` alone, because the whole run had
not yet written the report that it reads; it passed once the run had ended.
The results of both passes agree:

.. list-table:: Own checks on the signing build
   :header-rows: 1

   * - Target
     - Result
   * - ``check-slice-floorplan``, ``check-top-floorplan``
     - pass; slice utilization 53.3% at the start, channels 29.76 to 30.24 um
   * - ``check-slice-clock`` (sign-off's extraction)
     - pass; bank clock advance at least 1.050 ns slow, 0.453 ns fast
   * - ``check-macro-slack``
     - pass; worst functional bank path +1.776 ns (bank 2 read data)
   * - ``check-top-clock``
     - pass; lead less insertion -0.008 to +0.077 ns slow, -0.096 to -0.042 ns fast
   * - ``scan-shift-slice``, ``scan-shift-top``
     - pass; 4 chains of 604, and 16 of 604, 3 of 763 and 1 of 87; 12,040 flops
   * - ``four-state``
     - pass
   * - ``bist-netlist``
     - pass; 5,134 cycles (limit 6,000)
   * - ``flat-timing``
     - pass; setup +0.138 ns, hold +0.184 ns slow and +0.065 ns fast; scan
       capture setup +5.782 ns (second pass)
   * - ``check-tm2-spacing``
     - pass
   * - ``check-ir-split`` (top report of the whole run)
     - pass; VDD 0.099% + 0.125%, VSS 0.102% + 0.141%
   * - ``check-antenna-strict``
     - pass; no marker on either GDS
   * - ``check-macro-edge-area``
     - pass; 760 Metal3 polygons along the slice edges, none under 0.144 um2

Excerpts are in ``runs/excerpts/signoff_run1_*.txt``. In the second pass
the three netlist simulations read the netlists of another build, since
their paths did not follow the build folder named on make's command line.
Commit c34dcd3 corrects the paths, and the simulations were run again on
the signing build with it (scan shift of both levels, BIST and the
four-state run), with the results above.

3 Clock alignment in the flat run
=================================

.. list-table:: Register clock arrival of ``clk``, func mode (ns)
   :header-rows: 1

   * - Corner
     - Top (2,289)
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - slow, mean
     - 2.682
     - 2.659
     - 2.688
     - 2.603
     - 2.608
   * - slow, sigma
     - 0.040
     - 0.043
     - 0.043
     - 0.043
     - 0.043
   * - fast, mean
     - 1.177
     - 1.257
     - 1.279
     - 1.226
     - 1.231
   * - fast, sigma
     - 0.025
     - 0.016
     - 0.016
     - 0.016
     - 0.016

4 Checkout during the run
=========================

The first call started at 23dc2a2 and the checkout was moved to each of the
commits below before the step that reads its files. The second call ran at
d8cf521.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change, and the step that first read it
   * - edfd56a
     - top clock check on sign-off's extraction, Metal3 edge check (own checks)
   * - 0dc43f8
     - netlists for timing with the antenna diodes (slice views)
   * - 6d17cf3, 45e1d77
     - slice port assertions out of the top's bench, then the slice's own bench
       (slice sign-off of the second call)
   * - b8d2b72, 33637df, fca44eb
     - strict antenna ratios, top patience, empty pending list (top sign-off)
   * - d8cf521
     - top laid out against the routed slice's views (second call)

5 Scan capture in flat timing
=============================

Flat timing gained a mode ``capture`` after the run: the constraints of
``shift`` with ``scan_en`` held at 0, so that the functional paths are timed
with ``test_mode`` at 1 at the scan clock's period. ``make flat-timing`` was
run again on the build of signoff_run1 with it. Every mode passes, and
capture gives the setup slack of shift (the reset recovery from ``rst_n``)
and the hold slack of func (``runs/excerpts/signoff_run1_flat_capture.txt``):

.. code-block:: text

   capture slow       5.782        0.000      0     0.184        0.000      0     8.058     0.442      0     56  PASS
   capture fast       8.363        0.000      0     0.065        0.000      0    11.478     0.209      0     55  PASS

A first form of the mode read the constraints of ``func`` with ``test_mode``
set to 1, which times a capture at the functional period. It failed at slow,
on reset recovery from ``rst_n``, which in test mode reaches the register
resets without its synchronizer:

.. code-block:: text

   capture slow      -0.120       -0.415      8     0.184        0.000      0    -0.120     0.442      0     48  FAIL
   u_slice3/g_bank[3].u_channel.bist_fail$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_2)   10.230   10.350   -0.120 (VIOLATED)

The statement of work names scan shift at 50 MHz and no capture at speed, so
the mode keeps the scan clock, and the integration notes state that a capture
at speed needs ``rst_n`` held static.
