..
   ----------------------------------------------------------------------------
   signoff_run8.rst  Second signing run of release 1.2
   ----------------------------------------------------------------------------

=====================================================
Run signoff_run8: second signing run of release 1.2
=====================================================

1 How the run went
==================

A fresh clone of commit 706bd4b, with ``build/`` pointing at an empty folder
and an empty HOME, started ``make signoff NUM_CORES=8`` at 07:47:45 UTC. The
commit gives the registers of clock tree nets that the tree builder leaves
unclustered leaf buffers of their own, and has the ECO rounds repair hold to
0.10 ns (``runs/signoff_run7.rst``, section 2). The slice was rebuilt and its
whole run started. The top's clock tree stage failed in detailed placement,
so ``make signoff`` could not build the top. The run was stopped at 09:02,
before the slice's drc had ended, so it signed off nothing.

.. list-table:: Steps of signoff_run8
   :header-rows: 1

   * - Step
     - Result
   * - slice layout and ECO rounds
     - GDS and views. Slack before repair -0.948, -0.238 and -1.236 ns in
       rounds 1 to 3 (``runs/excerpts/signoff_run8_eco.txt``)
   * - ``clct_slice``, whole, ``--record``
     - electrical, slack and clocks fail, 24 checks passed, drc not ended
       (``runs/excerpts/signoff_run8_slice_whole.txt``)
   * - top layout
     - failed at the clock tree with DPL-0036
       (``runs/excerpts/signoff_run8_top_cts.txt``)
   * - ``clct_top``, release runs, own checks, views, hand-off
     - not run

2 Slice
=======

The slice's whole run printed the lines below for its three failing checks.

::

   FAIL  electrical   16 of 28 items passed, 300 s
         fail slew/func/slow_1p08V_125C: 4 pins over; worst wire7315/A 3.194 ns (at most 2.507), _13851_/Y 3.016 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _13850_/Y 447.2 fF (at most 300)
   FAIL  slack        55 of 63 items passed, 300 s
         fail setup/func/slow_1p08V_125C: -1.1325 ns (at least 0), g_bank[1].u_channel.read_data[5]$_DFF_P_/Q to u_engine.g_layer[2].near_hits[12]$_DFFE_PP_/D; 6 of 5456 endpoints miss, by 4.367 ns in all
         fail hold/func/fast_1p32V_m40C: -0.059701 ns (at least 0), bist_addr[6] to port_bist_addr[6]$_DFF_PN0_/D; 7 of 5456 endpoints miss, by 0.2739 ns in all
   FAIL  clocks       13 of 15 items passed, 362 s
         fail port_skew/func/slow_1p08V_125C/clk: 0.58171 ns (at most 0.5), port_bist_addr[1]$_DFF_PN0_/CLK at 3.249, mean 2.667; 11 of 195 port registers over

The same items failed in ``mbist`` and ``shift``, where hold missed at 8
endpoints at fast. Every other check that finished passed: lock, design,
size, structure, equiv, placement, crossings, antenna, grid, routing, bench,
rtl, coverage, macros, lvs, parasitics, corners, power, exceptions,
constrained, sdc, gatesim, ir and mutants. The drc check had not ended when
the run was stopped, and goals and record were not reached. The power run
wrote its instances but no report, and their sum is 50.71 mW at the
workload, against 48.895 mW in signoff_run7.

The leaf split removed the clock slew of signoff_run7, since no clock pin
failed slew. Three other misses took its place.

**Setup and electrical.** Before repair the three ECO rounds read -0.948,
-0.238 and -1.236 ns. The second round rerouted the channel net ``_13851_``
through ``wire7315``, which then loaded its driver with 0.43 pF, and repair
could not buffer it (RSZ-0075 on ``wire7315/X``). The slew and capacitance
misses are on that net, and the setup miss of -1.1325 ns at 6 endpoints,
from bank 1's read data into the engine, followed the same round.

**Hold and port skew.** Although the rounds repaired hold to 0.10 ns in
their own view, ``bist_addr[6]`` missed by 0.0597 ns at fast at sign-off.
The port registers of the BIST address clock at 3.249 ns
against a mean of 2.667 ns, which is 0.58171 ns of skew against the
specification's 0.5 ns at 11 of 195 port registers.

No fix of the slice has been tried yet. The misses stand in ``tb/pending``
under ``clct_slice:slack``, ``clct_slice:clocks`` and
``clct_slice:electrical``.

3 Top
=====

The top's clock tree stage failed in detailed placement.

::

   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [INFO DPL-0035]  wire6374
   [INFO DPL-0035]  wire6375
   [INFO DPL-0035]  clkbuf_5_26_1_clk_regs
   [ERROR DPL-0036] Detailed placement failed.
   Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

The three clock tree buffers had been put in the channels between the
slices. With the tree builder's own cluster diameter, the normalized sink
region of the register tree had a height of 0. Since commit a891028 the top's clock tree takes
``CTS_CLUSTER_DIAMETER`` = 60. This was tried on signoff_run8's placed top
to the end of the clock tree stage only, which passed with setup
-0.654 ns in the flow's own timing and hold +0.100 ns. The top was not
routed or signed off with it.

4 Figures against signoff_run7
==============================

The table below compares the slice of this run with that of signoff_run7.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_run7 (8ef218e)
     - signoff_run8 (706bd4b)
   * - setup slack, slow (ns)
     - +0.302
     - -1.1325
   * - hold slack, fast (ns)
     - -0.006
     - -0.0597
   * - clock slew at typ (ps)
     - 298.5 at 44 pins
     - within 150
   * - port skew, slow (ns)
     - within 0.5
     - 0.58171 at 11 of 195 port registers
   * - worst slew and capacitance, slow
     - within limits
     - 3.194 ns and 447.2 fF
   * - power at the workload (mW)
     - 48.895
     - 50.71, summed from the power run's instances
   * - drc
     - pass, 1,461 s
     - not ended

5 What was not run
==================

The slice's drc, goals and record did not finish, and no release run was
started. The top was not built, so neither its sign-off run nor any own
check, view, hand-off or power breakdown ran on this build.
