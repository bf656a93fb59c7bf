..
   ----------------------------------------------------------------------------
   gating3.rst  Gated arrivals and ECO rounds after signoff_run8
   ----------------------------------------------------------------------------

====================================================
Gated arrivals and ECO rounds after signoff_run8
====================================================

This record reads the slice of signoff_run8 (commit 706bd4b) for the causes of
its three failed checks, and records the clock trials that followed on that
run's placed slice: gatefeed1, gatetap1 and gatestrip1. Figures of the routed
slice are OpenSTA's at the slow corner in ``func`` mode, with the flow's
extraction at 1.12 times its capacitance, as the ECO rounds read it.

1 Gated groups behind their estimate
====================================

The balance step of ``flow/clct_slice/clock.tcl`` brings every tap and gate
group to one mean arrival, read from wires estimated from placement. The
table compares that estimate after balance with the routed arrival of the
same groups in signoff_run8's final slice.

==========================================  ==============  ==============  ============
Group (gate position in um)                 Estimate (ns)   Routed (ns)     Behind (ns)
==========================================  ==============  ==============  ============
``u_bist_gate`` (348, 15), port strip       2.621           3.410           0.789
``g_bank[0]`` BIST gate (374, 310), ch. A   2.604           3.302           0.698
``g_bank[0]`` write gate (463, 329), ch. A  2.602           3.108           0.506
``g_bank[1]`` write gate (474, 336), ch. A  2.573           3.042           0.469
``u_rows.u_word0_gate`` (448, 593)          2.643           3.045           0.402
``u_control.u_word0_gate`` (209, 344)       2.708           3.031           0.323
Channel B gates (four)                      2.568 to 2.612  2.903 to 2.956  0.30 to 0.35
Core gates (five)                           2.594 to 2.680  2.715 to 2.987  0.08 to 0.33
Taps south, channel_a, channel_b            2.573 to 2.644  2.798 to 2.882  0.22 to 0.27
Tap core                                    2.606           2.650           0.044
==========================================  ==============  ==============  ============

The taps stand in the west side strip, where the trunk runs straight, while
the gates stood beside their groups. The trunk to ``u_bist_gate`` ran from
``delaybuf_9_clk`` at (410, 586) above bank 1 to ``delaybuf_10_clk`` at
(397, 348) below it, a wire of 0.306 pF round the bank, and on round bank 0
to the gate in the port strip. Its 11 BIST port registers were clocked at
3.409 ns, which sign-off read as 0.582 ns off the port registers' mean
(limit 0.5 ns), the ``clocks`` miss of signoff_run8. The row groups also
spread over several regions: ``u_rows.u_delayed1_gate`` clocks 212 registers
from y = 280 um in channel A to y = 1,489 um in channel B, and
``u_control.u_word0_gate`` reaches from the port strip to the core.

2 The second ECO round's channel net
====================================

The routed slice before the ECO read -0.948 ns. The rounds' own extraction,
read with ``func`` mode's constraints at the slow corner, gave:

==============  ==========  =========
Result          Setup (ns)  Hold (ns)
==============  ==========  =========
Routed slice    -0.948      -0.022
Round 1         +0.072      -0.073
Round 2         -1.236      -0.092
Round 3         -1.133      -0.050
==============  ==========  =========

Round 2 left the pins of ``g_bank[1].u_channel.read_row[34]`` as they were
(``_13851_``, ``sg13g2_nor2b_2`` at (434, 352), driving ``wire7315`` at
(97, 370) in the west strip), yet its route went east to x = 922 um, down
the east strip to the port strip at y = 12 um, west along it and up the west
strip: the net's extracted capacitance went from 0.0874 pF after round 1 to
0.3789 pF, and the path through it from bank 1's read data to
``u_engine.g_layer[2].near_hits[12]`` to -1.236 ns. Round 3 could not buffer
the net (``RSZ-0075 makeBufferedNet failed`` on its driver), and sign-off
failed ``slack`` (setup -1.1325 ns) and ``electrical`` (slew 3.194 ns, 447 fF)
on it. Its global route was redone inside round 2 although the round changed
none of its pins.

Each round's repair also timed the nets that it made or changed without any
wire. Loaded with signoff_run8's second round and its extraction, an
inserted ``sg13g2_buf_8`` at (266, 362) on that net left the new net with
0.0000 pF of wire; with ``estimate_parasitics -placement`` run ahead of
``read_spef`` the new net had 0.0311 pF, while the worst slack of the
unchanged nets stayed -1.236 ns, read from the extraction as before.

3 Changes
=========

- ``flow/common/eco.tcl`` gives repaired nets a wire estimated from
  placement. Commit 4d1d350 estimated every net ahead of reading the
  extraction, which stopped repair with EST-0104 in signoff_run9; commit
  39e520a sets the parasitics source to placement after the extraction
  instead (``runs/signoff_run10.rst``).
- Each round is scored by ``scripts/eco_score.tcl`` in ``func``, ``mbist`` and
  ``shift`` at the slow and fast corners, one session each, and
  ``scripts/eco_choice.py`` hands the best round on as the variant ``eco``:
  no slew or capacitance miss first, then the larger worst setup or hold
  slack, a later round winning a tie. On signoff_run8's second round the
  score read ``func slow setup -1.2359 hold -0.0915 electrical 5``. The
  choice stops on a file with five lines, on an unparsed line and on a
  missing file (each tried once). A first score script also counted fanout
  misses, and OpenSTA crashed in that count (``sta::CheckFanouts``); fanout is
  left out, and sign-off's own ``electrical`` check is unchanged.
- Each round reads the slice's own constraints after the extraction
  (commit b0d6132), since the SDC that the last stage wrote kept a stale
  reference register for the port delays (``runs/signoff_run10.rst``).
- ``flow/clct_slice/clock_taps.tcl`` moves each gate into the west side strip
  at its registers' mean height, and gives a group that spans regions one tap
  a region in the same strip; ``flow/common/clock_balance.tcl`` balances those
  taps as groups.

4 Clock trials on signoff_run8's placement
==========================================

Each trial ran the clock tree stage of the slice from signoff_run8's placed
slice with 4 threads; gatestrip1 also ran global route.

==========  =================================================================================================  ====================================
Trial       Clock scheme                                                                                       Group means after balance (estimate)
==========  =================================================================================================  ====================================
gatefeed1   gates beside their groups, each fed from a buffer in the west strip at its height                  3.148 to 3.284 ns
gatetap1    as gatefeed1, and one tap a region for groups that span regions                                    4.054 to 4.129 ns
gatestrip1  gates in the west strip at their registers' height, one tap a region for groups that span regions  3.214 to 3.354 ns
==========  =================================================================================================  ====================================

In gatetap1 each gate drove a wire of about 0.10 pF back to the strip, with
0.65 ns of slew and 0.60 ns through the gate, and the tree builder gave the
free branches 15 delay buffers to match. gatestrip1 keeps the gate next to
its taps. Its global route read +0.023 ns setup and +0.051 ns hold in the
flow's own view (test pins free), against -0.117 ns and +0.051 ns in
signoff_run8. Its placement estimate puts the registers about 0.7 ns later
than signoff_run8's estimate (2.55 to 2.71 ns), so the banks' clock lead
grows by as much. gatestrip1 is the clock flow of commit 4d1d350.
