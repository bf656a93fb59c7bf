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
the design. This survivor stays open until the slice has a bench of its own
ports.

Unchecked
=========

The gate-level runs were not repeated with this bench, and the top has no
netlist yet.
