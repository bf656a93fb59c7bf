..
   ----------------------------------------------------------------------------
   trial3.rst  Slice channel logic, channel height and wire capacitance
   ----------------------------------------------------------------------------

=================================================================
Run trial3: slice channel logic, channel height and wire capacitance
=================================================================

The routed slice of run trial2 missed setup at sign-off by 1.877 ns, with 139
slew and 30 capacitance violations. Its worst path started at a bank 1 read
register in channel A and ended at that bank's BIST fail bit, through the BIST
compare. The gates of that compare stood in channel A, in the core region, in
the west side strip and in the port strip, so a path between two registers of
one channel ran round bank 1 twice:

.. code-block:: text

   _17583_/Y (sg13g2_a22oi_1)   257.3 fF  3.28 ns slew   channel A  (534.7, 317.5)
   _17585_/X (sg13g2_and2_1)                             core       (396.5, 567.0)
   wire8267/X (sg13g2_buf_8)    125.8 fF                 west strip ( 96.5, 593.5)
   _17595_/Y (sg13g2_o21ai_1)   169.3 fF  2.51 ns slew   channel A  (370.1, 310.0)
   _17597_/Y (sg13g2_a21oi_1)                            port strip (362.4,  22.7)

The placer's wire model takes the channel and the core region as neighbours,
while a route between them runs round a bank through a side strip. This run
record covers the changes that followed, each judged at placement or global
route, and the first routed slice with them.

Changes
=======

Channel logic
-------------

After global placement, ``flow/clct_slice/channel_pull.tcl`` moves each
channel's pin registers, the gates fed only by them and by the banks (parity
trees, BIST compare) and their tie cells into the channel, each to the mean
place of the pins it connects, and detailed placement legalizes them. Three
forms of the rule were tried before it held:

.. list-table::
   :header-rows: 1

   * - Form
     - Result
     - Cause
   * - fences for the global placer (``dbRegion``, ``dbGroup``)
     - GPL-0305, the placer diverged
     - it counted the banks' area into each fence, which gave a utilization
       of -3.3%
   * - every gate with channel inputs moved after placement
     - placed WNS -5.957 ns
     - synthesis had merged the control's stage 4 register into bank 0's
       write enable register, which then drove 589 loads in the core region
       from channel A through a chain of 12 buffers
   * - registers kept as written (``flow/clct_slice/synthesis.tcl``), gates
       at the channel's edge left to the placer
     - placed WNS +0.323 ns, then global route overflowed
     - 409 nets between channel A and the core region, against about 310
       horizontal tracks in a 100 um channel

Keeping every register as written adds 112 flops (2,527 against 2,415) and 324
cells. Tie cells follow their registers, since the flow gives each register
without a reset its own tie before placement. Left behind, 102 of them drew
nets from channel A to the core region.

Channel height
--------------

Every net between a channel and the core region runs along the channel to a
side strip on Metal3 or Metal5, about 3.7 tracks an um after the global routing
adjustments. The channels were raised from 100 um to 140 um, which leaves the
slice outline as it was (964.80 x 1,746.36 um) and takes the height from the
core region.

Repair after antenna diodes
---------------------------

``flow/common/route_repair.tcl`` repeats design and timing repair after the
flow's antenna repair at global route, and checks antennas again. Repair keeps
slews under half the kit's limit and loads under 80% of it (``SLEW_MARGIN`` 50,
``CAP_MARGIN`` 20).

Results
=======

The table below follows the slice through the placements and global routes of
this run. Slack is at the slow corner in ``func`` mode.

.. list-table::
   :header-rows: 1

   * - Step
     - Placed WNS
     - Global route
     - After repair at global route
   * - trial2 (no pull, 100 um channels)
     - +0.211
     - 0 overflow
     - +0.052, then -0.614 after antenna diodes
   * - pull of every channel gate
     - -5.957
     - not run
     - not run
   * - registers kept, 100 um channels
     - +0.323
     - did not converge (13,643 overflow after 25 iterations, over banks 0
       and 1 and along channel A)
     - not run
   * - gates at the edge left, 100 um channels
     - -0.109
     - did not converge (overflow along channel A and over bank 1)
     - not run
   * - 140 um channels
     - +0.803
     - 0 overflow
     - +0.101 (nominal wire capacitance)

The slice with 140 um channels was routed to a GDS (19 minutes on 8 threads)
with no router DRC and no antenna violation. Its sign-off timing and
electrical groups (``--only corners,parasitics,slack,clocks,electrical``)
gave the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial2
     - trial3
   * - Setup WNS, slow, func and mbist
     - -1.877 ns, 184 endpoints
     - -1.063 ns, 90 endpoints
   * - Pins over the slew limit, slow
     - 139 (worst 3.54 ns)
     - 2 (worst 2.565 ns)
   * - Pins over the capacitance limit, slow
     - 30 (worst 396 fF)
     - 1 (310.5 fF)
   * - Bank clock advance, banks 2 and 3, fast
     - 0.453 ns
     - 0.297 ns (fails the 0.35 ns window)

The worst path now runs from the window phase register in the port strip to
the write data registers of channel B, through a select net of 256 loads that
repair buffered as a chain, and ends in an ``sg13g2_a21oi_1`` that drives
164 fF. Sign-off reads the kit's nominal extraction with its capacitance times
1.12 at the slow corner, while the flow repaired at the nominal figure. The
same slice read with the flow's own extraction (``6_final.spef``) gave setup
about 0.7 ns better in run trial2.

The electrical group also found that scan inputs 2 and 3 reach their first
flops with no buffer, since the scan hook connected the port nets directly.

Fixes for the next run
======================

Run trial4 repairs at the corner capacitance that sign-off uses
(``flow/common/corner_rc.tcl``), balances the four regional clock trees after
the tree is built, gives every scan input a buffer, and repairs the routed
slice once more against its own extraction (``make slice-eco``).
