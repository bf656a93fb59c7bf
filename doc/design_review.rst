.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings of the specification and their fixes
.. ----------------------------------------------------------------------------

=================================
TROUTDALE-CLCT Design Review
=================================

.. sectnum::
   :suffix: .

Findings
========

The specification was reviewed before any design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across the boundary and the corners, the clock and power plans, and the
design's own hazards. Each finding below was shown with a failing case, and the
specification was fixed before the RTL was written. Findings R1 to R9 come from
the first review and S1 and S2 from a second review of the fixed
specification.

The last column names the run that covers each finding. The ``test=`` names
are runs of the top-level testbench, and the other checks are timing runs of
the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``A_BIST_EN`` followed the asynchronous pin ``mbist_en`` while every
       bank was accessed on every edge. Entry and exit then always broke the
       macro's rule of no access in the cycle before and after
       ``A_BIST_EN`` changes, possibly on different edges in different banks.
       Static timing has no arc there and the SRAM model does not check it.
     - serious
     - The controller synchronizes ``mbist_en``, holds functional ``A_MEN``
       low, sets a registered ``A_BIST_EN`` in every channel one cycle later
       and starts March after one idle cycle. Exit runs the same steps in
       reverse.
     - Idle-rule assertion in every bank wrapper, and ``test=mbist`` with
       entry and exit in mid-traffic, on RTL and netlists.
   * - R2
     - Frames at cycles 0, 3 and 5. Keeping the slice phase mixed words of two
       crossings into every later row until reset. Following the top gave a
       two-cycle crossing, although each bank and the engine need three
       cycles and nothing may stall.
     - serious
     - One free-running grid for the top and all slices, an alignment buffer
       of up to two words at the input, the slipped crossing cancelled or
       dropped and counted, and the grid phase carried on ``win_phase``. The
       worst latency becomes 15 cycles.
     - ``test=framing``, with a slip at each phase and old depth, checking
       rows and counters, and ``test=workload`` for the latency at each depth.
   * - R3
     - Prompt threshold 6, delayed 1 threshold 4, prompt count 5 and delayed 1
       count 4. The merge kept the prompt count, which then failed its
       threshold, and the key was lost although delayed 1 passed. In the
       reverse case a delayed count above the prompt count but below its own
       threshold removed a valid prompt candidate.
     - serious
     - Each count is compared with its own class threshold in the count stage
       and registered as zero below it. A key is a candidate when its best
       count is not zero.
     - ``test=classes``, with directed cases of both kinds.
   * - R4
     - The latency table puts the delayed 1 read of crossing ``n`` at edge
       ``3n+3``. With the write pin registers loaded from the live row, row
       ``n-1`` was written at the same edge, so the read had to move one edge
       earlier. At ``L1`` = 1 and ``n`` = 1000 it then read address 487 before
       row 999 was written there, and returned row 487.
     - serious
     - The write pin registers load row ``n`` from the slice input port
       register as word 2 arrives, so every slot runs read ``L1``, read
       ``L2``, write. A register added on either path shifts the whole engine
       and never reorders the bank.
     - ``test=classes``, in steady state at ``L1`` = ``L2`` = 1, at 510,
       and with ``L1`` = ``L2`` and ``L1`` = ``L2`` + 1.
   * - R5
     - The functional read registers share ``A_DOUT`` and capture March data.
       With the fill count restarted only at BIST end, an exit inside the
       (r1, w0) element sent two crossings of all-ones rows, whose parity is
       correct, into the engine, and every key of every slice counted 6.
     - serious
     - The fill count restarts when BIST starts, and primitives stay off until
       the pipeline has drained after exit.
     - ``test=mbist``, with entry and exit in mid-traffic, checking that no
       primitive comes from BIST data.
   * - R6
     - At power-up with ``L1`` = 400, reads of unwritten rows gave about 3,200
       false parity events, and unknown values in four-state runs.
     - minor
     - Parity errors are reported and counted only for a valid class.
     - ``test=parity``, with the counters at zero after a clean start on
       netlists, and injected errors still counted.
   * - R7
     - Lateness, offsets and thresholds are used in different cycles, so a
       change taken at one slot boundary split a crossing between the old and
       the new values.
     - minor
     - Configuration is sampled once per crossing and carried down the
       pipeline. The Interface Specification states the first crossing that
       uses a new value.
     - ``test=config``, with changes in mid-traffic against the reference
       model.
   * - R8
     - The read-path slack was given as 1.1 ns at equal clock arrival. With
       the scan flop's setup of 0.32 ns it is 0.8 to 0.95 ns. The 0.4 ns
       target still holds.
     - minor
     - The figure and its derivation are corrected in the specification.
     - Macro-path slack in functional mode at the slow corner, on the routed
       layout.
   * - R9
     - A single clock advance of 0.8 ns at the slow corner does not pay the
       input hold of the macro, and it shrinks to about 0.4 ns at the fast
       corner against 0.41 ns of hold.
     - minor
     - The advance is a window of at least 0.85 ns at the slow corner and
       0.35 ns at the fast corner, with about 140 hold buffers a bank in the
       channel cell budget.
     - Advance and macro-pin hold measured at every corner and mode after the
       clock tree.
   * - S1
     - Depth 0, threshold 4, hits in layers 0 to 3 in words 0 and 1, and word
       2 missing. The slices already hold words 0 and 1 when the top finds the
       crossing incomplete, and the top had no way to cancel it, so a false
       primitive was sent and the partial row was written into the ring.
     - serious
     - The top sends a cancel bit on ``win_`` with word 2, which zeroes the
       whole row in the live row and in the ring write.
     - ``test=framing``, with a directed case.
   * - S2
     - An early frame at alignment depth 2 leaves no grid slot for the
       crossing that it cuts short, while the specification claimed that
       every slot carries exactly one crossing.
     - serious
     - The specification states the result for each old depth and slip
       direction. A frame that shrinks the depth drops the cut crossing with
       no row, counted by the slip counter, and one that grows it gives one
       empty slot. Lateness counts grid slots.
     - ``test=framing``, with a directed case, and the reference model.

Findings E1 to E6 below come from the review of the release 1.1 plan, which
adds ``TRIGGER_COUNT`` as a functional ECO on the routed top of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO copied the whole fan-in cones of the changed registers and
       removed the old ones. Address 0x03C changes the next state of read-data
       bits 15:0 and of the read-error register, whose cones span the whole
       read mux, so hundreds of start cells would be removed and the frozen
       placement would fail on each of them.
     - serious
     - The new leg joins the existing read-data and read-error cones at their
       register inputs. Every start cell that is still removed is listed as an
       exception of the frozen placement, with its reason.
     - The whole sign-off run of the ``clct_top_eco1`` configuration, with
       ``frozen``, ``equiv``, and ``goals`` on cells added, removed and
       moved.
   * - E2
     - The counter took ``prim_data[15]`` without ``prim_valid``. A valid best
       primitive held at the pins for a whole slot would add 3, a slot held
       off after BIST exit could add 1, and an event flop without reset could
       count before the first slot in a gate-level run from a random start.
     - serious
     - The event is ``prim_valid`` AND ``prim_data[15]``, taken by a register
       that the core reset clears.
     - Testbench cases of one count a slot, none during the BIST hold-off and
       none before the first slot after the core reset, and the gate-level
       runs from random starts (sign-off ``gatesim``).
   * - E3
     - The kit's fanout limit of 8 binds the clock leaves, so 18 new flops on
       the nearest leaves would break it, and the new load would delay the
       existing sinks. The synchronized core reset would take the same loads
       without repair.
     - serious
     - New flops join only leaves with room under the limit, counted in the
       database, or new leaf buffers on a branch with spare fanout.
       ``repair_design`` runs on the touched signal nets, and skew and hold at
       those leaves are checked again.
     - Sign-off ``electrical``, ``clocks`` and ``slack`` on the ECO'd top,
       and ``make flat-timing`` on it.
   * - E4
     - ``prim_data[15]`` is pin 277 of 293, about 3.8 mm east of the register
       file, and the plan had no repeaters, repair or antenna step for the
       net between them.
     - serious
     - The event register sits beside the primitive output registers, and its
       net is buffered west to a second register in the register file, since
       the crossing and the counter's carry chain in one cycle missed setup by
       1.84 ns in the first trial of the ECO (``runs/eco1.rst``). Antenna
       repair and detailed routing are repeated before fill.
     - Sign-off ``electrical``, ``antenna``, ``slack`` and ``drc``, and
       ``make check-antenna-strict`` on the ECO'd GDS.
   * - E5
     - CI left out the mutants, the coverage and the early run of the patched
       RTL, so a fault of the patch would show only in ``make signoff``.
     - minor
     - CI runs them for ``clct_top_eco1`` as long as it stays near 20
       minutes.
     - ``make ci``, which runs ``lock``, ``design``, ``bench``, ``mutants``
       and ``coverage`` of ``clct_top_eco1`` and its early run.
   * - E6
     - The router also moves neighbouring nets and the clock trunks, so a
       ``nets_rerouted`` goal set from the changed nets alone fails, and the
       slice clock alignment at the top can change.
     - minor
     - The goal is set from a trial of the ECO script, and the slice clock
       alignment is checked again on the ECO'd layout.
     - ``make check-top-clock`` and ``make flat-timing`` on the ECO'd top,
       and the ``nets_rerouted`` goal set from a trial of the ECO script.

Findings P1 to P4 below come from the review of the release 1.2 plan, which
adds clock gates for power in a new RTL revision built from RTL to GDS.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - BIST registers gated by the registered mode bit alone stop their clock
       in the cycle after ``mbist_en`` falls, so the idle cycle, the clearing
       of ``A_BIST_EN`` and the release of the functional ``A_MEN`` never
       happen, and primitives stay held off until reset. ``A_BIST_EN`` gated
       by its own value stays 0, so March compares stale read data and
       ``mbist_fail`` rises on a good part. A held BIST command would also
       cost energy on ``A_BIST_CLK`` in ``func``.
     - serious
     - The ``mbist_en`` synchronizer, the controller's state and busy flag,
       each bank's ``A_BIST_EN`` register and the BIST control pin registers
       stay ungated and reset to idle. Only the BIST address, background and
       compare registers are gated, with the enable "mode or busy"
       (``mbist_en`` synchronized or ``bist_mode`` in the top, BIST mode or a
       compare in flight in a bank channel).
     - ``test=mbist`` (entry and exit in mid-traffic, compare injection),
       ``make bist-netlist`` on the routed netlists within 6,000 cycles, and
       the gate-level runs from random starts (sign-off ``gatesim``).
   * - P2
     - The plan listed the window staging under each slice among the groups
       that load once a crossing. Each staging group takes one word in every
       cycle, so gating it once a crossing would build row ``n`` from layers
       4 and 5 of crossing ``n - 1`` and fail every prompt count.
       ``prim_valid`` and the ``TRIGGER_COUNT`` event register also load in
       every cycle.
     - serious
     - The top gates only the candidate register, sort stage 1,
       ``prim_data`` and the BIST address, background and expected value.
       Every register that loads in every cycle stays ungated.
     - ``test=workload`` and every other run of the bench, and the power
       goal of the top's sign-off configuration against 257.2 mW.
   * - P3
     - The plan did not say which testbench is locked, and the locked limits
       of the release 1.1 ECO configuration would outlive it.
     - minor
     - The lock holds release 1.1's testbench and model, and the ECO's limits
       leave it. The outline goals of release 1.0 stand as ceilings, which
       the smaller outlines meet.
     - Sign-off ``lock`` at both levels in CI.
   * - P4
     - The clock power base was taken as the 2,527 flops of synthesis. The
       placed slice has 2,416, since the flow removes the 111 row bits that
       no template reads.
     - minor
     - Both counts are stated, and the breakdown of the sign-off power run
       replaces the estimate.
     - The power breakdown before and after gating (``runs/power1.rst``).

Figures found sound
===================

The first review also recomputed the figures listed below and found them sound:

* the slice area (1.74 mm\ :sup:`2` at 54%) and the 965 um slice width;
* the top outline of about 4,020 x 2,130 um;
* the south pin pitch of about 13.7 um for 293 pins;
* the side-strip track demand of about 500 to 550 of 752 tracks;
* the top band transport, under 1.5 ns for the longest hit route;
* the window edges in all four slices;
* the 16-bit primitive for every template count from 3 to 7;
* March C- at 5,120 cycles plus its pipeline;
* the scan chain lengths and the IR-drop split between the levels.
