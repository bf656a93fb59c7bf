..
   ----------------------------------------------------------------------------
   mutants.rst  Mutant runs and their survivors
   ----------------------------------------------------------------------------

==========================
Mutant runs and survivors
==========================

The mutant check of ``signoff`` was run once at each level with the bench of
commit f9d9e4a (``signoff run ... --only mutants``, 6 cores). Both passed their
bars. The top took 6 minutes 53 seconds and the slice 3 minutes 11 seconds.

The survivors of those runs are listed below as the check printed them. None
had a better test at the time.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Place
     - Change
   * - clct_top
     - all 9
     - ``clct_top_bist.sv`` line 166
     - ``element[0]`` stuck at 0 in ``element != 3'd5`` (two-step March elements)
   * - clct_top
     - all 12
     - ``clct_top_window.sv`` line 42
     - ``win_phase`` of slice 3's staging register loses its reset
   * - clct_top
     - all 17
     - ``clct_slice_sorter.sv`` line 23
     - bit 1 of ``~score[1:0]`` stuck at 1 in slice 1's group 2
   * - clct_top
     - all 29
     - ``clct_slice_engine.sv`` line 126
     - ``at_least[10]`` of key 22 in slice 0 stuck at 0
   * - clct_top
     - control 90
     - ``clct_top_regfile.sv`` line 355
     - ``perform`` stuck at 1 in the read-data register
   * - clct_top
     - control 100
     - ``clct_slice.sv`` line 73
     - ``test_mode`` stuck at 1 at slice 1's reset retiming
   * - clct_top
     - control 110
     - ``clct_top_bist.sv`` line 134
     - the ``TAIL`` case item stuck at 1
   * - clct_top
     - control 111
     - ``clct_top_apb.sv`` line 75
     - ``state == IDLE`` stuck at 1 in ``start``
   * - clct_slice
     - all 8
     - ``clct_slice_sorter.sv`` line 134
     - ``cand_second[8]`` inverted
   * - clct_slice
     - all 17
     - ``clct_slice_control.sv`` line 48
     - ``port_phase == 2'd0`` stuck at 1 in ``started``
   * - clct_slice
     - all 18, 29
     - ``clct_slice_engine.sv`` line 189
     - a template bit stuck at 1 in the merge comparison
   * - clct_slice
     - control 94, 102
     - ``clct_slice_channel.sv`` line 55
     - ``pin_bist_ren`` stuck at 1 in banks 3 and 0

The line numbers are those of the RTL at that commit. The engine survivors
need a bench case in which two templates of one key tie on count in different
classes, and the sorter survivors need more keys with equal scores.

The next bench adds sort ties on count, template, class and key in every group
of eight keys of every slice. With it the top's mutant run leaves four
survivors: draws 12 (``win_phase`` reset), 100 (``test_mode`` at the slice
reset), 110 (``TAIL``) and 111 (``state == IDLE``). The slice's run, repeated
with that bench, leaves draws 8, 17, 29, 94 and 102.

Third bench
===========

The bench was then extended from the specification in three places, one for
each kind of survivor.

* ``test=mbist`` stops three tests early (in the entry steps, in March, and in
  the last tail cycle) before the test with compare injection. The last stop
  makes the exit take the edge on which ``mbist_done`` would have risen. For
  every stop the bench checks that ``mbist_done`` and ``mbist_fail`` stay low,
  that the primitives resume, and that ``STATUS`` and ``BIST_FAIL_MAP`` read 0
  (Interface Specification, section Memory BIST). The following full test must
  take its whole length. The bench now changes ``mbist_en`` in a fixed place of
  the cycle, so the figure ``mbist_cycles`` reads 5,134, the exact edge that the
  specification gives, instead of 5,135.
* ``test=classes`` meets two classes of one key with equal counts at every key
  from 2 to 125. Template pairs (0, 1), (1, 2), (0, 0), (1, 1) and (2, 2) come
  in two crossings in a row, so that each pair meets as prompt against delayed
  1 and as delayed 1 against delayed 2. A lower template wins from a later
  class, and on an equal template the earlier class stays.
* ``test=resets`` repeats each reset alone and both together with
  ``test_mode`` high, which changes only while ``rst_n`` is low. The first
  ``prim_valid`` after every core reset is now checked at its exact cycle, 14
  cycles after the release with ``test_mode`` high and 16 cycles, or 17 for a
  late synchronizer, without it.

The mutant runs with this bench were made with ``signoff run ... --only
mutants -j 4``. The top took 4 minutes 26 seconds and the slice 1 minute 43
seconds. The table below compares them with the runs of the bench before.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - clct_top
     - all
     - 29 of 30 (96.7%), 1 set aside
     - 29 of 30 (96.7%), 1 set aside
   * - clct_top
     - control
     - 17 of 20 (85%), 3 set aside
     - 18 of 20 (90%), 3 set aside
   * - clct_slice
     - all
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
   * - clct_slice
     - control
     - 18 of 20 (90%), 1 proved equivalent
     - 18 of 20 (90%), 1 proved equivalent

Each survivor that a test now catches is listed below with its run. The top
run numbers the ``TAIL`` draw 109 and the ``state == IDLE`` draw 110.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Change
     - Caught by
   * - clct_top
     - control 109
     - the ``TAIL`` case item stuck at 1
     - ``test=mbist``: a stop in the last tail cycle leaves the tail count at
       its end, and the next entry raised ``mbist_done`` at once
   * - clct_slice
     - all 17
     - ``port_phase == 2'd0`` stuck at 1 in ``started``
     - ``test=resets``: with ``test_mode`` high the slices take the staging
       registers' reset phase 2 as the end of a slot, and the first
       ``prim_valid`` came 11 cycles after the release instead of 14
   * - clct_slice
     - all 18
     - ``merged_template[0]`` stuck at 1 in the merge of key 3
     - ``test=classes``, template 0 in two classes of one key
   * - clct_slice
     - all 29
     - ``class_template[0]`` stuck at 1 in the merge of key 22
     - ``test=classes``, template 0 in a later class against template 1

Draw 18 of the slice had been caught before only by chance, in the random
traffic at threshold 0 of ``test=classes``, and survived once the added cases
moved that traffic. The equal-template pairs were added for it.

Remaining survivors
===================

The six survivors below remain. Five of them change no port of either level
under the Interface Specification, and the sixth shows only at a port of the
slice that the top's bench cannot watch. Each was also rebuilt by hand in a
copy of the RTL and simulated in all eight runs from an all-ones start, next to
the unchanged design. No port of the top or of a slice differed, except
``cand_second`` of the slices for draw 8. That comparison is no proof, and the
reasons are given below.

**Top, all 12.** ``win_phase`` of slice 3's staging register loses its reset.
The register then loads the grid phase in every reset cycle, which is 0. With
``test_mode`` low a slice leaves reset one cycle after the top, so its input
port register first loads the staging register in the second cycle after the
top's release, when both designs hold the same loaded value. The reset value
is never sampled. With ``test_mode`` high the slice samples it once and sees
phase 0 instead of 2. It then loads a zero word 0, makes an unused bank read
and samples the configuration, which holds its reset values. Phase 0 comes
again in the next cycle and starts the real slot 0. The lateness change flag
differs, but both designs start the fill counts of slot 0 at 1, since they are
0 after reset, so no port changes.

**Top, control 100.** ``test_mode`` is stuck at 1 at slice 1's reset. Slice 1
then takes the top's synchronized reset without its retiming flop. The
assertion is asynchronous in both designs, and at the release slice 1 leaves
reset one cycle early. In that cycle it loads the staging registers' reset
values (phase 2, cancel 1) and the BIST controller's reset values. A slot
starts only on phase 0, so no row is written, no bank is accessed and every
output keeps its reset value. From the next cycle slice 1 has the same state
and inputs as the other slices. With ``test_mode`` high both designs are the
same.

**Top, control 110.** ``state == IDLE`` is stuck at 1 in ``start``. In the idle
state nothing changes. Elsewhere the held address, data and direction are
loaded whenever an access phase waits and the core-alive flag is high. While
the access is being served, APB3 holds ``apb_addr``, ``apb_write`` and
``apb_wdata`` until ``apb_ready``, so the same values are loaded. While the
slave waits for the acknowledge to fall, a new access may be loaded early, but
the core takes the held fields only when it captures a request. After a normal
transfer the core's acknowledge is high until it has seen the request low, so
it captures nothing. After an APB reset the alive flag is held low for the
reset and two ``pclk`` edges after it, while the core can capture the dropped
request only up to the second ``clk`` edge after it fell. After a core reset
the core ignores the request until it has seen it low. Only a master that
breaks APB3 by changing the address or data in a wait state would see a
difference, and the Interface Specification gives no outcome for that.

**Slice, control 94 and 102.** ``pin_bist_ren`` is stuck at 1 in banks 3 and 0.
The BIST read enable acts only while ``A_BIST_EN`` is 1. March reads are
unchanged, and March writes become write-through, so the read register takes
the written background after a write. The BIST compare reads that register
only in the cycle that follows a March read. The functional path uses it only
for delayed classes, which are invalid while ``bist_mode`` is high and until
L + 2 rows have been written after it falls, and every row that they then read
was read after the exit. Parity is reported for valid classes only. The check's
rule for unused reads does not set these aside, because the read comes with a
write.

**Slice, all 8.** ``cand_second[8]`` is inverted while it is held. Bit 8 of
``cand_second`` then toggles in every cycle without ``cand_valid``. The
Interface Specification (section Slice ports) holds ``cand_second`` from one
``cand_valid`` pulse to the next, so the slice breaks its port behaviour. The
top's candidate register takes ``cand_*`` in every cycle, but only the value of
the ``cand_valid`` cycle reaches ``prim_data``, so no top port changes. The
slice level is tested through the top's bench, which may not watch ports inside
the design. The slice's bench of its own ports in the next section now catches
it.

Slice port bench
================

The slice now has a bench of its own ports. It is the top's bench driving the
harness ``clct_slice_harness`` in place of ``clct_top``. The harness has the ports of
``clct_top`` and repeats its instances and wiring line for line, with
``u_slice0`` to ``u_slice3`` as in the RTL. It adds one assertion module
``clct_slice_port_check`` for each slice, connected to the harness nets at
that slice's ports. Nothing in the bench reaches inside a slice. The bench
selects the harness with the define ``CLCT_BENCH_DUT``, which only the slice's
design file sets, so the top's own runs still drive ``clct_top``. The harness
was compared with ``rtl/top/clct_top.sv`` by ``diff``, which shows only the
banner, the module name, a note that the two must be kept equal, and the added
assertion modules.

The assertion module reads the slice's ports alone. From their sampled values
it follows the slots, the fill counts of both delayed classes and which rows of
the ring were cancelled or written with inverted parity. Each assertion cites
its section of the Interface Specification in the source. The rules are listed
below.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Rule
   * - ``outputs_low_in_reset``, ``window_reset_values``
     - outputs low and window ports at the staging registers' reset values
       while ``rst_n`` is low
   * - ``window_phase_sequence``, ``window_cancel_phase``,
       ``window_off_chamber``
     - phases 0, 1 and 2 in turn, ``win_cancel`` only at phase 2, and zero
       half-strips outside the chamber in slices 0 and 3
   * - ``lateness_range``
     - both lateness ports within 1 to 510
   * - ``candidate_valid_timing``
     - ``cand_valid`` in cycle 10 of every slot and in no other cycle
   * - ``candidates_held``
     - ``cand_best`` and ``cand_second`` zero after reset and unchanged
       between ``cand_valid`` pulses
   * - ``candidate_format``, ``candidate_order``
     - fields in range, all zero when not found, and the best ranked before
       the second
   * - ``candidate_class``
     - a candidate comes from a class that is valid for its crossing, reaches
       that class's threshold and reads rows that are not all zero
   * - ``parity_delayed1``, ``parity_delayed2``, ``parity_quiet``
     - ``stat_parity`` only in cycles 5 and 6, only for a valid class, and in
       all four banks for a row written with parity injection
   * - ``bist_select_idle``, ``bist_access_window``, ``bist_clear_at_entry``,
       ``bist_check_read``
     - the entry and exit steps of the BIST controller as they reach the slice
   * - ``bist_fail_sticky``, ``bist_fail_compare``, ``bist_inject_fails``
     - fail bits fall only after a clear, rise only after a compared read, and
       are all set within the 8-cycle tail after a compare with injection

Where the specification allows more than one outcome, every one of them is
accepted. A ``bist_mode`` cycle in the first cycle of a slot meets the count of
the previous row, and the order of the two is not stated, so each fill count is
kept as a lower and an upper bound. A class between the bounds may report
parity events and candidates or stay silent.

The assertions are those of commit 4fe9760, where each was seen to fail once
while bound into the slices. The slice index is now a parameter of the module
instead of being read from the instance name. In the harness the hold rule was
seen to fail again. A scratch copy of the harness outside the repository
inverted bit 8 of slice 2's ``cand_second`` at its assertion module for one
cycle between two ``cand_valid`` pulses, and ``test=workload`` stopped with
the line below.

::

  [3356000] %Error: clct_slice_port_check.sv:361: Assertion failed in
  clct_top_tb.dut.g_port_check[2].u_port_check.candidates_held: cand_best 0000
  or cand_second 0100 changed without cand_valid

The runs were made on the RTL of commit 6d17cf3 with the commands below.

::

  signoff run signoff/clct_slice.toml --only design,bench -j 4
  signoff run signoff/clct_top.toml --only design,bench -j 4
  signoff run signoff/clct_slice.toml --only mutants,coverage -j 4
  signoff run signoff/clct_slice.toml --only gatesim -j 4
  signoff run signoff/clct_top.toml --only mutants -j 4

Both design checks passed with 14 of 14 items, so no part of either bench
reaches inside the design. The slice's bench passed 11 of 11 items in
55 seconds and the top's 12 of 12 in 55 seconds, with the same figures
(``bench_prompt_latency_cycles`` 15, ``bench_mbist_cycles`` 5,134). The
slice's coverage stays at 100% of lines (296 of 296) and branches (128 of
128). The slice's mutants took 128 seconds and the top's 237 seconds. The
table below compares them with the runs of the third bench.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Third bench
     - Slice port bench
   * - clct_slice
     - all
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
   * - clct_slice
     - control
     - 18 of 20 (90%), 1 proved equivalent
     - 18 of 20 (90%), 1 proved equivalent
   * - clct_top
     - all
     - 29 of 30 (96.7%), 1 set aside
     - 29 of 30 (96.7%), 1 set aside
   * - clct_top
     - control
     - 18 of 20 (90%), 3 set aside
     - 18 of 20 (90%), 3 set aside

Draw 8 is now caught in ``test=framing``. The check prints it as below.

::

  8,all,caught,test=framing,"rtl/slice/clct_slice_sorter.sv:140:
  u_sorter.cand_second[8] inverted in 'if (sort_second) begin', ..."

Its inverted bit shows 146 ns into the run, when ``cand_second`` of slice 1
reads 0100 without ``cand_valid`` and ``candidates_held`` fails. An assertion
was the first failure in the runs of 13 of the slice's 50 mutants, and all of
these but draw 8 had been caught by the bench before. The slice's survivors
are control draws 94 and 102 (``pin_bist_ren`` stuck at 1 in banks 3 and 0),
argued above. The top's survivors are the same as before, all 12
(``win_phase`` reset of slice 3), control 100 (``test_mode`` at slice 1's
reset) and control 110 (``state == IDLE`` in ``start``), argued above. The
top's bench has no assertion module, so they take no part there.

The slice's gate-level check passed 16 of 16 items in 128 seconds. All eight
runs passed on the synthesized and on the final netlist, each from three random
starts and from all ones, with the assertion modules at the ports of the four
netlist slices.

Unchecked
=========

The gate-level runs were not repeated with this bench, and the top has no
netlist yet.

The slice port assertions leave out the rules below.

* ``scan_out`` is tied low in the RTL only, and the flow stitches the chains
  in the netlists that the same bench runs on.
* The contents of ``win_data`` (layers by phase, masks and the overlap of
  neighbouring windows) and the candidates' keys and counts need the reference
  model or two slices at once. The bench compares them through the primitives.
* The cycle in which ``bist_clear`` acts on the fail bits is not stated, so a
  clear allows one fall of each fail bit until that bit rises again, whenever
  that fall comes.
* A compare without injection is not checked for a pass, since a good memory
  is not a port rule of the slice.

The harness repeats the wiring of ``clct_top`` and is not checked against it
by any tool. A later change of ``rtl/top/clct_top.sv`` must be made in the
harness too.

Release 1.1 patched top
=======================

The configuration ``clct_top_eco1`` draws its mutants from the patched RTL
of release 1.1 (``make eco-src``) and runs them against the patched bench,
with ``test=trigger`` added. In the run of ``--only
lock,design,bench,mutants,coverage`` on the patches of ``eco/eco1`` it
caught 29 of 30 mutants of all kinds and 18 of 20 of the control kind,
against bars of 85% and 70%, and coverage was 100% of lines (669) and
branches (275). The one mutant that the draw put in the new logic
(``trigger_event`` stuck at 0) was caught.

The survivors are the three of the top's own draw, which the patch does not
touch: ``win_phase`` never reset (``clct_top_window.sv`` line 42),
``test_mode`` stuck at 1 in the bank reset multiplexer (``clct_slice.sv``
line 73) and ``state == IDLE`` stuck at 1 (``clct_top_apb.sv`` line 75).
They are argued in section Remaining survivors.

Hand-made mutants of the new logic were also run against ``test=trigger``
in a scratch build of the first form of the patch, before the second event
register was added: an event register that resets to 1, a clear at the
wrong address, a read-value bit stuck at 1, the event as an OR of its two
inputs, and no saturation. Each was caught. A clear that drops its own
cycle's step survives on this counter, since a clear never meets an
increment of ``TRIGGER_COUNT`` (Interface Specification, section Trigger
counter), and the same change is caught through the other three counters,
which share the module. The hand-made mutants were not run again on the
second form.

Release 1.2
===========

The mutants of the gated RTL of release 1.2 were drawn in the CI runs on the
development build at commit 8629cb1, run on the working tree that became
that commit, with the locked bench (``make ci``). Both mutant checks passed
2 of 2 items, the top in 222 seconds and the slice in 137 seconds, and
coverage passed at both levels. Draw numbers follow the changed RTL, so they
differ from those of the earlier runs. The survivors are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Place
     - Change
     - Status
   * - clct_top
     - all 14
     - ``rtl/top/clct_top_window.sv``
     - ``win_phase`` of slice 3's staging register loses its reset
     - as top draw 12 before, argued
   * - clct_top
     - control 101
     - ``rtl/slice/clct_slice_control.sv`` line 102
     - ``u_slice1.u_control.slot`` loses its reset
     - new, argued below
   * - clct_top
     - control 103
     - ``rtl/slice/clct_slice.sv`` line 73
     - ``test_mode`` stuck at 1 as the condition of slice 1's reset
       multiplexer
     - as top control 100 before, argued
   * - clct_slice
     - all 15
     - ``rtl/slice/clct_slice.sv`` line 142
     - ``!core_rst_n`` stuck at 1 in the enable of the BIST port register
       gate
     - new, argued below, in ``tb/pending``
   * - clct_slice
     - control 94, 101
     - ``rtl/slice/clct_slice_channel.sv``
     - ``pin_bist_ren`` stuck at 1 in banks 3 and 0
     - as slice control 94 and 102 before, argued

The three survivors seen before are argued in section Remaining survivors.
Those arguments still hold, since a gated register loads in exactly the
cycles in which it changed before (TROUTDALE-CLCT Specification, section
Clock gating), the ``A_BIST_REN`` pin register stays ungated, and the BIST
compare still reads the read register only in the cycle after a March read.
With ``pin_bist_ren`` stuck at 1 the bank also draws BIST read energy in
``func``, which only the power figure shows.

**Top, control 101.** The slot counter of slice 1 loses its reset and
starts from any value. The counter only positions the ring. Reads use the
slot less the lateness and writes use the slot, so every address moves by
the same offset, and each read still returns the row written that many
crossings before. The fill counts, not the slot, decide whether a class is
valid. No port changes in a two-state run from any start value, and only a
four-state run would show unknown addresses. It needs no better test.

**Slice, all 15.** The BIST port register gate of the slice then stays open
in every cycle. That changes no register value, port or cycle, only power,
so the locked bench cannot see it. ``tb/pending`` lists it with the test
that would catch it: a bench check that counts the edges of each gated clock
outside its enable, or a power bound for each gate.

Parity flag reset
=================

A lost reset of a bank channel's parity flag (the reset branch of
``stat_parity`` in ``rtl/slice/clct_slice_channel.sv`` left empty,
``tb/faults/parity_flag_reset.patch``) passed every test. The flag then keeps
its value through a core reset. The slices leave reset one cycle after the
top (Interface Specification, section Core reset alone), so a reset that
falls while the banks flag parity lets the top's register file count the
held flags, and ``PARITY_COUNT`` reads nonzero with no parity event after the
reset. At the slice pins ``stat_parity`` stays high during the reset, which
section Ports while in reset forbids.

``test=parity`` now ends with the case, in the task ``parity_reset``, once for
each of the three cycles of a slot. It injects parity errors at ``LATENESS1``
8 and ``LATENESS2`` 12 and sees them counted, resets the core 0, 1 or 2
cycles after a ``prim_valid``, and requires ``PARITY_COUNT`` to read 0 ten
and forty slots after the first primitive, with the settings read back
against the model. Both delayed classes flag parity in two cycles of every
slot, so at least one of the three resets falls while the flags are high.
Both sign-off configurations plant the patch as a fault that the ``bench``
check must catch.

Runs on the working tree of this change (commit c65ce3d with the bench,
configurations and documents changed), ``signoff run ... --only CHECK``,
each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Check
     - clct_top
     - clct_slice
   * - ``bench`` (3 cores)
     - 13 of 13 items, 121 s; ``rtl_simulation_s`` 16.09
     - 12 of 12 items, 128 s; ``rtl_simulation_s`` 16.28
   * - ``faults`` (4 cores)
     - 1 of 1, 249 s: caught by ``bench:run/test=parity``
     - 1 of 1, 243 s: caught by ``bench:run/test=parity``
   * - ``coverage`` (3 cores)
     - 3 of 3, 114 s: lines 100% (693 of 693), branches 99.6% (270 of 271)
     - 3 of 3, 119 s: lines 100% (302 of 302), branches 99.1% (110 of 111)
   * - ``mutants`` (4 cores)
     - 2 of 2, 379 s: all 29 of 30, control 18 of 20; same survivors as section Release 1.2
     - 2 of 2, 237 s: all 29 of 30, control 18 of 20; same survivors as section Release 1.2

With the fault planted, the runs of ``test=parity`` stopped with these lines:

::

  clct_top:   BENCH FAIL parity: parity: read 038 gave 00000020, model 0 to 0,
              cleared in 3901 to 3913 (cycles 3951 to 3970)
  clct_slice: %Error: clct_slice_port_check.sv:320: Assertion failed in
              clct_top_tb.dut.g_port_check[1].u_port_check.outputs_low_in_reset:
              slice output not low during the core reset

The gate-level check was not run with this bench: the synthesized and
routed netlists of release 1.2 (signoff_run12) were not rebuilt for it, so
the case has run on the RTL only.
