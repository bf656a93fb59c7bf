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

The survivors below are open. Each needs a better test, and none has one yet.
The table below lists them as the check printed them.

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

A later bench (the commit that follows this record's) adds sort ties on count,
template, class and key in every group of eight keys of every slice. With it
the top's mutant run leaves four survivors: draws 12 (``win_phase`` reset),
100 (``test_mode`` at the slice reset), 110 (``TAIL``) and 111
(``state == IDLE``). None of the four shows at the ports from a start of zeros.
The slice's mutant run has not been repeated with that bench.
