..
   ----------------------------------------------------------------------------
   eco1.rst  TRIGGER_COUNT ECO on release 1.0's routed top
   ----------------------------------------------------------------------------

===================================================
ECO eco1: TRIGGER_COUNT on release 1.0's routed top
===================================================

1 Method
========

Release 1.1 adds ``TRIGGER_COUNT`` (Interface Specification, section Trigger
counter) to the routed top of release 1.0. The RTL, testbench and model
changes are the patches in ``eco/eco1``, which ``make eco-src`` applies to a
copy in ``build/eco1/src``. ``make top-eco`` synthesizes the patched RTL with
the top's own flow (flow variant ``eco1``), and ``eco/eco1/cones.py`` lists
the registers that the patched netlist adds (18) and the cells of their D
cones back to register outputs (110). ``eco/eco1/top_eco.tcl`` then opens
release 1.0's ``6_final.odb`` and makes these edits:

* The new registers are scan flops named as in the patched synthesis, and
  the cone cells are copied with the prefix ``eco1_``. Each frozen register
  that a cone reads is tapped by a buffer of its own at the register, so
  every frozen net gains at most one load.
* The read leg joins the frozen cones at the register inputs. At word
  0x00F the frozen cones give 0 on every data bit and 1 on the error, so
  each of ``read_data[15:0]`` gets an AND-OR cell ahead of its D pin and
  ``read_error`` an AND with the inverted select. No start cell is removed.
* The event register and its gate go beside the primitive output
  registers, the rest beside the read-data registers, and only new cells
  are legalized, with every frozen cell locked.
* Clock, core reset and scan enable reach the new flops through leaves
  with fewer than 8 sinks or through new leaf buffers. The register tree's
  new leaves hang from nets that already drive leaf buffers.
* The flops are stitched into chain 17, at the links with the shortest
  detour, behind delay cells where a frozen link net feeds them.
* With every frozen net and cell held, ``repair_design``, setup repair with
  a margin of 1.0 ns and hold repair work on the ECO's own nets only. The
  changed nets lose their wires, and global routing, detailed routing,
  antenna repair and detailed routing again run before fill.

The ECO's database is ``build/clct_top/results/ihp-sg13g2/clct_top/eco1``,
and a change to the ECO restarts from release 1.0's routed top.

2 Trials
========

Each trial below ran ``make top-eco`` on a copy of the routed top of
signoff_run3, and the sign-off runs read the result.

.. list-table:: Trials of the ECO script
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - trial1
     - first form, repair on the touched nets with frozen cells held
     - stopped: ``RSZ-3006 Failed to insert buffer before loads for net
       net5661`` (core reset), since its loads were held
   * - trial2
     - loads of touched nets left free
     - stopped: repair resized the frozen ``u_sorter.prim_data[15]`` to
       ``sg13g2_sdfrbpq_2``, which overlapped its neighbour (``DPL-0033``)
   * - trial3
     - drivers of touched nets held, own attachment of reset and scan
       enable
     - stopped: ``RSZ-3006`` on ``u_regfile.perform``, whose loads include
       held drivers
   * - trial4
     - taps on frozen registers, every frozen net held
     - stopped: the net of ``access_address[3]`` had 8 sinks and no
       buffer below it
   * - trial5
     - a full net's tap takes over one frozen load
     - routed with no violation; sign-off setup -1.844 ns at slow from
       ``trigger_event`` to the counter, since the 2.2 mm crossing and the
       counter's carry chain shared one cycle; equiv, frozen and lvs passed
   * - trial6
     - second register stage ``trigger_step`` in the register file (RTL
       patch, specification)
     - setup -1.051 ns inside the counter (a ripple chain of 26 weak
       cells), hold -0.021 ns at fast on a new scan link
   * - trial7
     - setup repair of the new cells, delay cells at the scan entries
     - crash in ``repair_timing``: signal 11 in
       ``rsz::Resizer::stitchTrees`` from ``UnbufferMove``
   * - trial8
     - setup repair without buffer removal
     - setup -0.542 ns on ``access_address[0]`` to ``read_data[5]`` (taps
       and join cells placed at the counter, 46 fF more on the address net),
       clock slew 402 ps on a new leaf that served flops 2.2 mm apart
   * - trial9
     - taps and join cells at their registers, new leaves over neighbours
       only, the flow's routing layers in the ECO
     - setup -0.335 ns inside the counter: the global-route estimate in
       repair read its wires lighter than extraction
   * - trial10
     - setup margin 1.0 ns for the new paths
     - every sign-off check passes (section 3)

3 Result of trial10
===================

The whole sign-off run of ``clct_top_eco1`` on trial10 passed every check
but ``record``, since ``runs/signoff.csv`` had no row for the configuration
yet, and its DRC with the kit's main and extra rules found no marker
(1,072 s). The own checks of ``make signoff`` on it passed but
``check-top-floorplan``, whose chain trace follows no hold or delay cell of
a routed database; since commit f20b204 it reads release 1.0's placed
database for release 1.1. The frozen check counts the changes against
release 1.0's routed top, and the goals of ``signoff/clct_top_eco1.toml``
are set from them with about a fifth of headroom. The signing run
signoff_run6 gave the same figures (``runs/signoff_run6.rst``).

.. list-table:: Frozen figures of trial10
   :header-rows: 1

   * - Figure
     - trial10
     - Goal
   * - ``cells_added``
     - 166
     - at most 200
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``nets_rerouted``
     - 366
     - at most 450

The ECO destroyed the wires of 219 nets, and the router moved 147 more
(finding E6 of the review table). Timing against release 1.0, both with
sign-off's extraction:

.. list-table:: Slack before and after the ECO (ns)
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff_run3)
     - trial10
   * - setup, slow, ``func``
     - +0.111
     - +0.109 (``access_address[1]`` to ``read_data[5]``)
   * - hold, fast
     - +0.021
     - +0.021 (``hit_data[221]`` to ``u_framer.data0[221]``)
   * - worst new path, setup
     - none
     - +0.491 (counter carry chain)
   * - worst new path, hold
     - none
     - +0.212 (scan link into ``read_data[17]``)
   * - register clock arrival, slow and fast
     - 2.726 and 1.197
     - 2.728 and 1.197

The read leg costs the address-to-read-data paths 0.13 ns (``read_data[5]``
from +0.238 to +0.109 ns), which is why its cells sit at their registers.

4 Open points
=============

A clear or a read can never meet an increment of ``TRIGGER_COUNT`` in one
cycle, since ``prim_valid`` rises only in grid phase 2 and the increment
cycle falls in phase 1 (Interface Specification, section Trigger counter).
The bench therefore covers the nearest cases: sweeps of a clear and of a
read over 43 offsets against one pulse, each result allowed to turn only
once. The mutant "a clear drops the same cycle's step" cannot be seen at the
ports for this counter and is caught through the other three counters.
