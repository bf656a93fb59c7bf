..
   ----------------------------------------------------------------------------
   signoff_run7.rst  First signing run of release 1.2
   ----------------------------------------------------------------------------

=====================================================
Run signoff_run7: first signing run of release 1.2
=====================================================

1 How the run went
==================

A fresh clone of commit 8ef218e, with ``build/`` pointing at an empty folder
and an empty HOME, started ``make signoff NUM_CORES=8`` at 06:42:40 UTC. The
slice was rebuilt and signed off, and the top was laid out while it ran. The
slice's whole run ended in SIGNOFF FAIL at 07:52:01, so the run could not
sign off release 1.2. The run's processes were stopped at about 07:58, while
the top's whole run was going, and a continuation in the same build
(section 4) gave the top's figures beside the next signing run
signoff_run8.

2 Slice
=======

The whole run of ``clct_slice`` passed 27 checks, and two failed, as the
tool printed them:

::

   FAIL  slack        60 of 63 items passed, 242 s
         fail hold/func/fast_1p32V_m40C: -0.005997 ns (at least 0), scan_in[1] to
         g_bank[1].u_channel.pin_din[30]$_DFF_P_/SCD; 1 of 5456 endpoints miss, by 0.005997 ns in all
   FAIL  clocks       12 of 15 items passed, 349 s
         fail slew/func/typ_1p20V_25C: 298.5 ps (at most 150), u_rows.word0[33]$_DFF_P_/CLK;
         44 of 2416 pins over

The same hold and slew items failed in ``mbist`` and ``shift``. Setup was met
by +0.302 ns, and the slice drew 48.90 mW at the workload against 62.51 mW in
release 1.1 and the goal of 56.0 mW. DRC with the kit's main and extra rules
passed in 1,461 s, and LVS, IR, power, gatesim, equivalence, mutants and
coverage passed.

**Clock slew.** All 44 pins were on tree nets of the smaller gated groups
(``u_rows.u_word0_gate`` and ``u_control.u_word0_gate``). The tree builder
clusters the sinks of a net only above a size that these nets miss, so each
net ended in ``sg13g2_buf_8`` tree buffers that drove 5 to 7 registers spread
over up to 120 x 280 um. The placement estimate gave them 134 ps, the routed
extraction 299 ps, while the clustered leaves read 65 ps estimated and 72 ps
routed. Since commit 706bd4b the slice's clock script gives the registers of
every such net leaf buffers of their own within the cluster diameter of 50 um.
On the placed slice this split 169 nets, and no clock pin then read more than
65 ps estimated, the figure of the clustered leaves.

**Hold.** The ECO rounds repaired hold to 0.05 ns in their own view, and
sign-off read the path from ``scan_in[1]`` 0.056 ns lower. Since commit
706bd4b the rounds repair hold to 0.10 ns.

3 Top
=====

The top was laid out on this run's slice with release 1.1's clock flow. The
slice's insertion was 2.191 ns at the slow corner and 0.968 ns at the fast one
(release 1.1: 1.647 and 0.768 ns), and after the tree the slice clock pins
stood -0.030 to -0.032 ns off their lead at slow and -0.048 to -0.050 ns at
fast.

The top's whole run of the first attempt was going when the run's processes
were stopped at about 07:58. By then lock to routing had passed, slack,
clocks and electrical among them. Its log was written again by the
continuation below, so no line of it is kept.

4 Continuation
==============

A continuation started at 09:02:19 in the same clone, build and HOME, and
ran the steps of the table below in turn. It rebuilt nothing that was up to
date, so the top is the one laid out in the first attempt.

.. list-table:: Steps of the continuation
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff-top``, whole run of ``clct_top``, ``--record``
     - SIGNOFF FAIL, 29 checks passed and only ``levels`` failed, since the
       slice's report says FAIL; frozen, rebuilt, faults and record not
       applicable; setup +0.592 ns, hold +0.033 ns at fast, drc with the
       extra rules 1,085 s and no marker, power 216.05 mW, goals 5 of 5;
       ended at 09:20:45 (``runs/excerpts/signoff_run7_top_whole.txt``)
   * - ``make own-checks``
     - exit status 0 at 09:51:01, every check passes (section 5)
   * - ``make views``
     - exit status 0 at 09:53:20; every view was up to date, so the views
       are those of the first attempt (the slice's at 07:27, the top's at
       07:46, and the top's GDS of 09:02 from ``make signoff-top``)
   * - ``make handoff RUN=signoff_run7``
     - exit status 0 at 09:53:20; 43 files (259 MB) with their checksums,
       under commit ``8ef218e-dirty``, since the whole runs' ``--record``
       rewrote ``runs/signoff.csv`` in the clone
   * - ``make power-breakdown``, slice and top
     - exit status 0 at 09:53:40 and 09:53:55; slice 48.8947 mW, top's own
       cells 20.4746 mW, core 216.0533 mW (``runs/power1.rst``, section 2)

Every other check of the top passed. The one that failed reads the slice's
report, as the tool printed it:

::

   FAIL  levels       0 of 1 items passed, 0 s
         fail clct_slice: build/signoff/clct_slice/report.json says FAIL
   PASS  goals        5 of 5 items passed, 0 s

The worst setup path runs from ``u_framer.valid0`` to
``g_window[0].u_window.win_data[68]`` at slow, and the worst hold path from
``u_sorter.pair[19]`` to the scan input of ``u_regfile.g_mask[6].word[16]``
at fast. The slices count with the 48.89 mW of their own run, so the block
draws 216.05 mW, under the goal of 257.2 mW and 20.2% below release 1.1's
270.77 mW. Coverage reached 100% of lines (693 of 693) and 99.6% of branches
(270 of 271, all but the ``else`` of ``rtl/slice/clct_slice_control.sv``
line 191). Mutants were caught 29 of 30 and 18 of 20 among the control
mutants. The survivors are draw 14 (``g_window[3].u_window.win_phase`` never
reset), draw 101 (``u_slice1.u_control.slot`` never reset) and draw 103
(``test_mode`` stuck at 1 in the slice's reset selection), and draws 93, 100
and 102 were set aside by the tool's rule. The table below sets the top's
figures against release 1.1's ECO'd top of signoff_run6.

.. list-table:: The top of signoff_run7 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff_run6)
     - signoff_run7
   * - setup slack, slow (ns)
     - +0.109
     - +0.592
   * - hold slack, fast (ns)
     - +0.021
     - +0.033
   * - power at the workload, the block (mW)
     - 270.77
     - 216.05
   * - top's cells at synthesis
     - 7,391
     - 7,453
   * - die area (um2)
     - 8,172,704
     - 8,005,292
   * - wire length (um)
     - 1,859,705
     - 1,815,667
   * - static IR drop of the top, VDD and VSS (%)
     - 0.291 and 0.223
     - 0.248 and 0.193
   * - worst clock slew at typ (ps)
     - 76.2
     - 83.9
   * - port register skew, worst mode and corner (ns)
     - 0.156
     - 0.296

5 Own checks
============

The own checks ran on the slice of this run and the continuation's top.

.. list-table:: Own checks of signoff_run7
   :header-rows: 1

   * - Target
     - Result
   * - ``check-slice-clock``
     - pass; bank clock advance at least 1.659 ns slow and 0.704 ns fast
       (bank 2, and bank 3 at fast), the same in every mode
       (``runs/excerpts/signoff_run7_clock.txt``)
   * - ``check-slice-floorplan``, ``check-top-floorplan``
     - pass; the slice's starting utilization 53.4%, no cell in the side
       strips, channels 29.76 to 30.24 um
   * - ``check-macro-slack``
     - pass; 2.339 ns (bank 2 read data)
   * - ``scan-shift-slice``, ``scan-shift-top``
     - pass; longest chains 604 in the slice, 770 on the top's ``clk`` and
       87 on ``pclk`` (``runs/excerpts/signoff_run7_scan_shift.txt``)
   * - ``four-state``
     - pass; no control output unknown after reset, 64 ``prim_valid``
       pulses, 18 with a primitive
   * - ``check-top-clock``
     - pass; slice clock pins -0.095 to -0.032 ns off their lead at slow and
       -0.074 to -0.041 ns at fast (``runs/excerpts/signoff_run7_clock.txt``)
   * - ``bist-netlist``
     - pass; 5,134 cycles, no bank failed
       (``runs/excerpts/signoff_run7_bist_netlist.txt``)
   * - ``flat-timing``
     - pass in every mode at slow and fast; setup +0.302 ns, hold +0.157 ns
       slow and +0.033 ns fast (``runs/excerpts/signoff_run7_flat_timing.txt``)
   * - ``check-tm2-spacing``, ``check-ir-split``
     - pass; no TopMetal2 line wider than 5 um among 66 shapes, IR 0.128 +
       0.248% VDD and 0.155 + 0.193% VSS
   * - ``check-antenna-strict``, ``check-macro-edge-area``
     - pass; the strict antenna deck finds 34 markers on each GDS, the same
       ones inside the slice at two places, at ratios of 200.4 and 200.5,
       which may stand up to 220; the Metal3 edge area holds along every
       slice edge (856 polygons, none under 0.144 um2)

The slice clock pins stood -0.030 to -0.050 ns off their lead after the
top's clock tree (section 3) and -0.032 to -0.095 ns on the routed top. The
flat run reads the scan input path into
``g_bank[1].u_channel.pin_din[30]`` of ``u_slice1`` with the top's own scan
input path in front of it, and finds +0.190 ns of hold at fast there, where
the slice's own run, with its port budget, found -0.006 ns.

6 What was not run
==================

The slice's release run reached grid and was stopped with the rest of the
run, and the top's release run was never started. Neither level of this
run can sign off release 1.2, since the slice failed its whole run. The
power groups of both levels come from the continuation's breakdown, which
gives the slice's split of its sign-off power run (48.895 mW) to the last
digit.

``make views`` in the continuation ran ``check-slice-clock`` again as part
of the slice's views, on the clock tree database, the routed database and
the repaired one, each with the flow's own extraction. The last of them
rewrote ``build/clct_slice/check_bank_clock.txt`` (advance at least
1.639 ns at slow and 0.713 ns at fast). The figures of section 5 read
sign-off's extraction and are those that ``make own-checks`` printed in its
log.
