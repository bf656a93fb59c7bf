..
   ----------------------------------------------------------------------------
   signoff_run2.rst  make signoff in one call, with the band's rows cut
   ----------------------------------------------------------------------------

=========================================================
Run signoff_run2: make signoff in one call, band rows cut
=========================================================

1 How the run went
==================

Commit 727a671 makes the band's rows of the top end every 236 um by
default (``TOP_BAND_PIECE_UM``, ``runs/top_drc.rst`` section 4). A fresh
clone of that commit, with ``build/`` pointing at an empty folder, ran
``make signoff NUM_CORES=8`` in one call from 15:14 to 17:21 UTC (2 hours
7 minutes). The checkout was not changed while it ran. Sign-off found no
locked limits beside that clone, so ``lock`` was not applicable in both of
its runs; the limits in ``signoff/`` were the ones that CI compares at
every landing.

The slice came out the same as in signoff_run1: its routed DEF and netlist
are equal byte for byte (the GDS differs only in its time stamps). The top
placement log reads ``Band rows cut at 16 places, 235.9 um apart``.

.. list-table:: Steps of signoff_run2
   :header-rows: 1

   * - Step
     - Result
   * - clct_slice, whole, ``--record``
     - SIGNOFF PASS, 28 checks passed; lock, frozen, rebuilt, levels, faults
       and record not applicable; setup +0.219 ns, hold +0.132 ns, 62.5 mW
   * - clct_top, whole, ``--record``
     - SIGNOFF PASS, 29 checks passed; lock, frozen, rebuilt, faults and
       record not applicable; drc 3 of 3 items, no marker with the kit's
       main and extra rules, 1,250 s; setup +0.111 ns, hold +0.025 ns,
       270.4 mW
   * - own checks
     - every one passes but ``check-top-clock`` (section 2)
   * - ``make signoff``
     - exit status 2, from ``check-top-clock``

The own checks gave:

.. list-table:: Own checks of signoff_run2
   :header-rows: 1

   * - Target
     - Result
   * - ``check-slice-clock``
     - pass; bank clock advance at least 1.050 ns slow, 0.453 ns fast
   * - ``check-slice-floorplan``, ``check-top-floorplan``
     - pass
   * - ``check-macro-slack``
     - pass
   * - ``scan-shift-slice``, ``scan-shift-top``
     - pass; longest chains 604 and 763
   * - ``four-state``
     - pass
   * - ``bist-netlist``
     - pass; 5,134 cycles
   * - ``check-top-clock``
     - FAIL; ``u_slice1`` 0.134 ns off its lead at the fast corner
   * - ``flat-timing``
     - pass; setup +0.111 ns, hold +0.263 ns slow and +0.061 ns fast
   * - ``check-tm2-spacing``
     - pass
   * - ``check-ir-split``
     - pass; VDD 0.099% + 0.291%, VSS 0.102% + 0.222%
   * - ``check-antenna-strict``
     - pass; no marker on either GDS
   * - ``check-macro-edge-area``
     - pass; 760 polygons, none under 0.144 um2

2 Slice clock lead
==================

``make check-top-clock`` reads sign-off's extraction of the routed top:

.. code-block:: text

   Corner slow, mode func: top registers' mean arrival 2.646 ns, slice insertion 1.647 ns
   u_slice0        1.051      1.595     -0.052
   u_slice1        1.074      1.572     -0.075
   u_slice2        1.004      1.642     -0.005
   u_slice3        0.999      1.647     +0.000
   Corner fast, mode func: top registers' mean arrival 1.158 ns, slice insertion 0.768 ns
   u_slice0        0.504      0.654     -0.114
   u_slice1        0.524      0.635     -0.134
   u_slice2        0.472      0.686     -0.082
   u_slice3        0.468      0.690     -0.078
   FAIL: 1 slice clock pins more than 0.125 ns off

The clock step sized the delay line ahead of the register tree with
placement wires, and left it as in signoff_run1: three stages
(``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_buf_8``) with
an error of +0.045 ns slow and -0.062 ns fast (signoff_run1: +0.048 and
-0.061). With placement wires, both routed tops give the same figures
(pins 0.860 to 0.863 ns slow, the same lead within 3 ps). Extracted, they
differ:

.. list-table:: Routed tops with sign-off's extraction, late rising arrival at the slow corner (ns)
   :header-rows: 1

   * - Point
     - signoff_run1
     - signoff_run2
   * - centre trunk buffer output
     - 0.355
     - 0.368
   * - west branch buffer input
     - 0.504
     - 0.543
   * - east branch buffer input
     - 0.465
     - 0.479
   * - slice clock pins
     - 1.006 to 1.095
     - 1.049 to 1.128
   * - top registers' mean
     - 2.682
     - 2.646

The trunk net from the centre buffer runs about 1,000 um to each branch
buffer, with a slew of 0.27 to 0.37 ns at its ends, and its two halves
differ by 0.04 ns. Routed, the slice pins came 0.03 to 0.04 ns later than
in signoff_run1 and the top registers 0.036 ns earlier, which shortened
every lead by 0.04 to 0.08 ns. Wires estimated from the global route do
not predict it either: on run2's global route they give errors of +0.008
to +0.112 ns slow and -0.115 to -0.034 ns fast, in another order of the
slices. The lead can be judged only on the routed top.

3 Fix: the delay line trimmed on the routed top
===============================================

Commit b065d87 adds ``flow/clct_top/clock_trim.tcl`` after detailed
routing. It extracts the routed top with the kit's rules, scales the
capacitance by 1.12 and 0.88 as sign-off does, and runs
``flow/clct_top/clock_arrival.tcl``, the script of ``make
check-top-clock``, one corner a session. Each stage of the delay line may
then change between ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1``,
which share one footprint; the choice with the smallest worst error over
the four pins and both corners is kept, and the present line wins a tie.
The nets of a changed stage are routed again.

Run on the routed database of signoff_run2, its measurement gave the
figures of section 2 to the picosecond, and it changed the line's first
stage to ``sg13g2_dlygate4sd2_1``:

.. code-block:: text

   Clock trim: worst error 0.134 ns with sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1, 0.098 ns expected with sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1
   Clock trim: register_delay_2 sg13g2_dlygate4sd1_1 -> sg13g2_dlygate4sd2_1
   Clock trim: slow u_slice0        1.051      1.675     +0.028
   Clock trim: slow u_slice1        1.074      1.652     +0.005
   Clock trim: slow u_slice2        1.004      1.722     +0.075
   Clock trim: slow u_slice3        0.999      1.727     +0.080
   Clock trim: fast u_slice0        0.504      0.692     -0.076
   Clock trim: fast u_slice1        0.524      0.673     -0.095
   Clock trim: fast u_slice2        0.472      0.725     -0.043
   Clock trim: fast u_slice3        0.468      0.728     -0.040

The router ended with no violation and no antenna violation. Run on the
routed database of signoff_run1, the trim kept the line as it was (worst
error 0.096 ns either way).

4 IR drop
=========

The top's share of the static drop rose from 0.125% (VDD) and 0.141% (VSS)
in signoff_run1 to 0.291% and 0.222%. The worst VDD point is on the
bottom row at about x = 2,700 um, among the register tree's clock buffers
(``clkbuf_5_25_1_clk_regs``). Both levels together stay at 0.39% and 0.32%,
against 1.5% a level and 3% in all.

5 Trial trim1: the trimmed top through sign-off
===============================================

The trimmed database of section 3 was finished by the flow's own stages
(fill, final report, GDS) and signed in a checkout of b065d87 beside the
slice of signoff_run2, in a whole run of its own (``signoff run -j 6
signoff/clct_top.toml``, not recorded). It ended in SIGNOFF PASS with 31
checks, ``lock`` and ``record`` included: drc 3 of 3 items with no marker
in 1,218 s, LVS clean, setup +0.112 ns, hold +0.020 ns, 270.4 mW. ``make
check-top-clock`` on its extraction gave the trim's own figures of section
3, every pin within 0.095 ns of its lead.

Flat timing was not run on trim1. A ``make flat-timing`` in trim1's
checkout found the slice's stages older than that checkout's files and
began to rebuild the slice's ECO rounds in signoff_run2's build folder,
with 4 threads, before it was stopped. The first round's databases of that
build were rewritten then; its final slice database, views and sign-off
reports are as the run left them.
