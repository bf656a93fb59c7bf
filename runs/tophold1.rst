..
   ----------------------------------------------------------------------------
   tophold1.rst  Delay-line trim and hold round on signoff_run11's routed top
   ----------------------------------------------------------------------------

============================================================
Delay-line trim and hold round on signoff_run11's routed top
============================================================

This record covers the trials toptrim1 and tophold1, run on a copy of the
top of signoff_run11 (its routed ``base`` variant and the routed slice's
views of that run) with the scripts of commit 88ddbc0, at 4 threads. They
are trials, not a signing run: sign-off ran only its checks ``slack``,
``clocks`` and ``electrical`` (``signoff run --only``), which makes no
sign-off. They address the two misses of signoff_run11's top
(``runs/signoff_run11.rst``, sections 3 and 4).

1 Delay-line trim (toptrim1)
============================

The register tree's delay line of signoff_run11 is ``sg13g2_dlygate4sd1_1``,
two ``sg13g2_dlygate4sd3_1`` and the driver ``sg13g2_buf_8``. The trim in
``flow/clct_top/clock_trim.tcl`` could only swap the first stage between the
two delay cells of its footprint, both of which lengthen the line, so it
kept the line and the slice clock pins stood up to 0.189 ns off their lead
at slow. From 88ddbc0 each stage may take any cell of the trim's table that
fits its place (the three delay cells, ``sg13g2_buf_4``, ``_2`` and ``_1``),
each with its delay at both corners from the kit's Liberty tables. The trim
ran on the run's routed database before fill (``5_2_route.odb``) as the
flow's hook after detailed routing runs it.

::

   Clock trim: worst error 0.189 ns with sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1,
               0.079 ns expected with sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1
   Clock trim: register_delay_3 sg13g2_dlygate4sd1_1 -> sg13g2_buf_1

==========  ===========================  ===========================
Slice       Error before, slow and fast  Error after, slow and fast
==========  ===========================  ===========================
u_slice0    +0.181, -0.006               +0.070, -0.050
u_slice1    +0.189, +0.001               +0.078, -0.043
u_slice2    +0.156, -0.014               +0.045, -0.059
u_slice3    +0.144, -0.024               +0.033, -0.068
==========  ===========================  ===========================

The trim, its reroute and its second extraction took 4 minutes. The trimmed
line met the trim's expectation (0.078 ns worst against 0.079 ns).

2 Hold round with the fast corner alone (tophold1)
==================================================

``flow/clct_top/eco_hold.tcl`` ran on the trimmed top with the fast corner
alone (``CORNERS=fast``), the top's extraction at 0.88 of its capacitance,
and the top's constraints read after the extraction, with a hold margin of
0.10 ns. Its view before repair named the path that sign-off had failed on:

::

   Startpoint: hit_data[255] (input port clocked by clk)
   Endpoint: u_framer.data0[255]$_DFF_PN0_
                          1.6206    1.6206   clock network delay (propagated)
                          0.0000    1.6206 v input external delay
   ...
                          1.8171    1.8171   clock network delay (propagated)
                                   -0.0150   slack (VIOLATED)

   [INFO RSZ-0046] Found 48 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 47 hold buffers.
   ECO: 299 routed nets changed

The round, its routing (0 violations, 0 antenna violations after 8 diodes)
and its final report took 7.5 minutes. ``scripts/eco_score.tcl`` then scored
the routed top before the round (``base``) and the round, one corner and
mode a session, with each one's own extraction:

=========  ======  ======  ===========  ==========
Variant    Mode    Corner  Setup (ns)   Hold (ns)
=========  ======  ======  ===========  ==========
base       func    slow    +0.3459      +0.1595
base       func    fast    +3.8801      -0.0178
hold1      func    slow    +0.3180      +0.2944
hold1      func    fast    +3.8403      +0.0636
=========  ======  ======  ===========  ==========

``mbist`` read as ``func``, and ``shift`` read +5.985 ns of setup with the
same hold. The round was chosen and became the variant ``eco``. Its hold
stood 0.037 ns below the round's own view (0.1003 ns with placement wires on
the changed nets).

3 Checks on the trial
=====================

- ``signoff run --only slack,clocks,electrical``: ``electrical`` 28 of 28
  and ``clocks`` 24 of 24 passed; ``slack`` passed 63 of 64 items, setup
  +0.318 ns and hold +0.0626 ns, and failed on the pending row
  ``clct_top:slack`` alone, under which nothing failed any more (the row left
  ``tb/pending`` in 88ddbc0).
- ``make check-top-clock`` on sign-off's extraction of the trial: every
  slice clock pin within 0.125 ns at both corners, +0.040 to +0.085 ns at
  slow and -0.066 to -0.041 ns at fast.
- ``make flat-timing`` with the trial's top (netlist written from the
  variant ``eco``, sign-off's extraction of the trial) and signoff_run11's
  slice (its hand-off netlist and sign-off's extraction): PASS in every mode
  at both corners; setup +0.034 ns at slow (a slice path, as in
  signoff_run11), hold +0.254 ns at slow and +0.080 ns at fast.

The other checks of sign-off and the other own checks were not run on the
trial. Both changes go into the signing run signoff_run12.
