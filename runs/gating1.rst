..
   ----------------------------------------------------------------------------
   gating1.rst  First gated slice and its clock buffer trial
   ----------------------------------------------------------------------------

==================================================
Runs gating1 and cts1: first gated slice
==================================================

1 Run gating1
=============

Run gating1 built the gated slice of commit 8629cb1's RTL with release 1.1's
clock tree settings (``sg13g2_buf_16`` throughout) and release 1.1's ECO
rounds. Synthesis gave 14,537 cells without synthesis buffers and 2,527 flops
(release 1.1: 17,546 cells), and the derived core is 964.80 x 1,704.78 um at a
starting utilization of 53.4% (``make check-slice-floorplan``). The tree
builder made a trunk over the four region taps and the 18 gates, and the gate
balance of ``flow/common/clock_balance.tcl`` put every group's mean arrival
between 2.24 and 2.34 ns at the slow corner.

Through global route the slice was better than release 1.1's, as the table
below shows.

==================  ===============  ===============
Stage (slow, func)  Release 1.1      gating1
==================  ===============  ===============
Placement           -0.399 ns        +0.374 ns
Clock tree          +0.135 ns        +0.086 ns
Global route        +0.040 ns        +0.004 ns
Overflow            0                0
==================  ===============  ===============

The ECO rounds on the routed slice then lost setup in every round. The
routed slice read -0.676 ns in ``func`` with its own extraction at sign-off's
slow capacitance, the first round left -0.988 ns, and the second round's
report read -1.45 ns, so the run was stopped. The worst path after the first
round passed a buffer that the round had inserted:

::

   8    0.214    1.099    0.882    7.663 v fanout7627/X (sg13g2_buf_1)
   4    0.208    1.430    1.531    9.194 ^ _13691_/Y (sg13g2_nor2b_2)

The round reads the routed slice's SPEF, and the nets that repair makes or
changes have no parasitics, so repair timed them without wire (``EST-0027 no
estimated parasitics. Using wire load models``) and chose ``sg13g2_buf_1`` for
nets that were routed with 0.2 pF. Release 1.1's rounds worked the same way
and converged only because fewer nets needed buffers. Estimating the wires
from placement before the SPEF is read stops repair with ``EST-0104
inconsistent parasitics state``. ``flow/common/eco.tcl`` now leaves out
``sg13g2_buf_1`` and ``sg13g2_buf_2`` while slews and setup are repaired, and
allows them again for hold.

2 Run cts1
==========

The power breakdown (``runs/power1.rst``) found that every buffer of the tree
was ``sg13g2_buf_16``, and that the leaf buffers drive about 34 fF each. Run
cts1 built the tree of gating1's placed slice again with ``sg13g2_buf_8`` in
the tree, ``sg13g2_buf_4`` at the leaves and ``sg13g2_buf_16`` at the root
(``CTS_ARGS``). The taps, gates and balance stages stay ``sg13g2_buf_16``.

==============================================  ============  ============
Figure (slow corner, ``func``)                  gating1       cts1
==============================================  ============  ============
Setup after the tree                            +0.086 ns     +0.153 ns
Hold after the tree                             +0.051 ns     +0.046 ns
Setup at global route                           +0.004 ns     +0.073 ns
Mean register arrival of the groups             2.24-2.34 ns  2.48-2.60 ns
Clock network power, default activity (typ)     14.14 mW      11.43 mW
==============================================  ============  ============

The power figures come from ``report_power`` on the placed clock trees with
the tool's default activity, not the workload, and serve only to compare the
two trees. The tree is 0.2 ns longer, so the slice's clock port insertion
grows and the top's delay line follows it.

3 Run gating2
=============

Run gating2 built the slice of commit 8629cb1 from synthesis with cts1's
settings and the ECO rounds without ``sg13g2_buf_1`` and ``sg13g2_buf_2``. The
routed slice read -1.803 ns in ``func``, and the rounds went on as the table
below shows (slow corner, the round's own extraction at sign-off's
capacitance).

=========  =============  ==============================================
Round      Before repair  Note
=========  =============  ==============================================
1          -1.803 ns      parity path of bank 1's write data
2          -0.068 ns
3          -0.026 ns      its own view met +0.203 ns after repair
=========  =============  ==============================================

In an earlier pass of the same run the second round took
``sg13g2_dlygate4sd3_1`` as a fanout buffer once the small buffers were left
out, and the third round started at -2.338 ns. The delay cells are now left
out as well. Each round met its 0.20 ns margin in its own view and lost 0.23
to 0.29 ns once its new buffers were routed, so the margin is now 0.35 ns.

Sign-off's ``parasitics``, ``slack``, ``clocks`` and ``electrical`` checks on
the result found setup at -0.093 ns on one endpoint (bank 0's read data to
the engine) and clock slews up to 306.35 ps at the typical corner, against
150 ps, at 114 of 2,416 clock pins, all under gates. ``CTS_ARGS`` had replaced
the flow's own ``-sink_clustering_enable`` and ``-repair_clock_nets``, so the
gated nets were built as bare H-trees whose last ``sg13g2_buf_8`` drove 7
registers over up to 120 x 280 um. Both flags are now given.

4 Top register tap
==================

The top was first laid out with its ungated registers behind one tap and the
gates on the trunk beside it, as in the slice. The register tree's mean
arrival came to 3.35 to 3.71 ns at the slow corner before the delay line,
while the slices' clock pins stood at about 0.86 ns and needed a lead of
2.17 ns, so the top's registers were about 0.5 ns late and the delay line
could not bring them back. Timing repair after the tree read -2.45 ns at
``u_slice3/rst_n`` with 1,025 endpoints missing, and the run was stopped. The
top keeps release 1.1's clock flow and stock tree buffers, and its new gates
are leaves of the register tree like the register file's 29 gates.
