.. ----------------------------------------------------------------------------
.. specification.rst  Design specification of TROUTDALE-CLCT
.. ----------------------------------------------------------------------------

===============================
TROUTDALE-CLCT Specification
===============================

.. sectnum::
   :suffix: .

Design
======

TROUTDALE-CLCT is the cathode-strip trigger core of one muon endcap chamber,
built in IHP SG13G2. In every 25 ns bunch crossing (40.08 MHz) it receives the
comparator hits of the chamber's six layers of 128 half-strips from the link
deserializer, keeps 512 crossings of history in SRAM, and searches three speed
classes for track patterns. The prompt class looks at the live hits, and two
delayed classes look at hits read back from the history at a programmable
lateness. The best two trigger primitives of each crossing go back to the
deserializer.

The core clock ``clk`` runs at 120.24 MHz (8.3166 ns), so a crossing lasts
exactly three core cycles. Every block follows one fixed three-phase schedule,
and the design never stalls. Throughput is one full chamber evaluation per
crossing.

The design has two levels. The slice partition ``clct_slice`` is hardened once
and placed four times (``u_slice0`` to ``u_slice3``, west to east). Each slice
owns 32 key half-strips, holds four SRAM banks, and runs the pattern engine and
a sorter for its keys. The top ``clct_top`` holds the input framing, hot-strip
masking and window distribution, the APB register file, the memory BIST
controller, the final sorter and the primitive output.

The size of the design is shown in the table below, as planned and as the
first synthesis gave it.

=====================================  ======  ===================================  ==================
Part                                   Count   Plan                                 First synthesis
=====================================  ======  ===================================  ==================
Slice logic                            4       17,000 cells and 3,200 flops each    17,213 cells each
Top logic                              1       11,000 cells                         6,722 cells
SRAM banks                             16      ``RM_IHPSG13_1P_512x64_c2_bm_bist``  as planned
Templates per key (``NUM_TEMPLATES``)          5, with 3 to 7 accepted              3
=====================================  ======  ===================================  ==================

The number of templates per key moves the slice size most. The first synthesis
of the slice gave the cell counts below for each accepted value. The value 3
comes nearest the 17,000 cells of the plan, so ``NUM_TEMPLATES`` is 3.

=================  ==================
``NUM_TEMPLATES``  Cells of one slice
=================  ==================
3                  17,213
4                  18,512
5                  20,615
6                  21,826
7                  22,819
=================  ==================

The ports and registers are specified in the *TROUTDALE-CLCT Interface
Specification*, which gives every outcome seen at the pins. This document gives
the design behind them.

Data path
=========

Input framing and grid
----------------------

The deserializer delivers a crossing as three 256-bit words. Word ``w`` carries
layer ``2w`` in bits 0 to 127 and layer ``2w+1`` in bits 128 to 255, half-strip
ascending. ``hit_valid`` qualifies each word and ``hit_frame`` marks word 0.
The hits are registered at the pins in the input register.

The core runs one free-running grid phase counter (0, 1, 2), which reset starts
at 0. The top and all slices share it, and it never moves. A grid slot is the
three cycles in which the alignment buffer output carries phases 0, 1 and 2. The
phase travels with the words to the slices on ``win_phase``, so the slice
boundary carries the phase of the divided crossing rate rather than a second
counter.

Alignment buffer and slips
--------------------------

Two delay registers behind the input register form an alignment buffer, whose
depth (0, 1 or 2) selects the input register or one of the delay registers as
the output. Each word carries a tag with a valid bit and its index within the
crossing (0 for a framed word, counting up to a saturating 3 after it). Word
``p`` of a slot is good when its tag is valid and its index equals ``p``. A slot
with any word that is not good is sent as cancelled, and the slices then take it
as a crossing with no hits.

A framed word in the input register while the grid phase is ``q`` sets the depth
to ``(3 - q) mod 3``, so that it leaves the buffer at phase 0. The new depth is
applied at the next output cycle of phase 0, and the slot being output is never
cut. A framed word has one of three outcomes, which depend only on the new
depth against the old one:

* the same depth, which is normal operation;
* a greater depth, which sends exactly one cancelled slot for the crossing that
  was cut short or padded;
* a smaller depth, which skips the words of the cut crossing, so that crossing
  gets no slot and no row, and only the slip counter records it.

The Interface Specification (section Hit input) tabulates the outcome for every
phase and old depth. Because a dropped crossing takes no slot, the slot counter
and not the crossing count defines lateness. Depth 1 or 2 adds one or two cycles
to the latency.

An incomplete crossing is recognized only with its word 2, after its words 0 and
1 have already reached the slices. The top therefore sends ``win_cancel`` with
word 2, and the slice then zeroes the whole row of that slot, both in the live
row and in the ring write.

Hot-strip masking and windows
-----------------------------

The alignment output word is masked with the hot-strip mask of its two layers
(layers ``2p`` and ``2p+1`` at phase ``p``). The 768 mask bits live in the
core domain. The masked word is copied into four window staging registers, one
placed at the south edge of each slice, together with the grid phase and the
cancel bit.

Slice ``s`` owns keys ``32s`` to ``32s+31``. A template reaches at most four
half-strips from its key at its centre, and a layer matches within one half-strip
of that centre, so a key sees five half-strips to either side. Slice ``s``
therefore receives half-strips ``32s-5`` to ``32s+36`` of both layers, which is
42 half-strips a layer and 84 bits a cycle on ``win_data``. Half-strips outside
0 to 127 are zero. The window serves the whole template table, so it does not
change with ``NUM_TEMPLATES``.

Ring and bank schedule
----------------------

The slice assembles the 252-bit row of crossing ``n`` from its three window
words. Row bit ``42l + i`` holds window index ``i`` of layer ``l``. Bank ``b``
stores row bits ``63b`` to ``63b+62`` in data bits 0 to 62 and even parity in
bit 63, at address ``n mod 512``, so the four banks form a ring of 512
crossings. A cancelled slot writes a zero row.

Every bank is busy in all three cycles of a slot, always in the same order. The
table below gives the macro edges of crossing ``n`` in the numbering of the
latency table (section Pipeline and latency).

=====  ======================================================
Edge   Bank operation
=====  ======================================================
3      read for delayed 1, address ``(n - L1) mod 512``
4      read for delayed 2, address ``(n - L2) mod 512``
5      write of row ``n``, address ``n mod 512``
=====  ======================================================

The write pin registers load row ``n`` at edge 4 straight from the slice input
port register as word 2 arrives, together with the two words held before it.
Row ``n - 1`` is thus written at edge 2, one edge before the read of crossing
``n`` at lateness 1. A register added on the write or read path shifts the whole
engine by one cycle and never reorders the bank.

A delayed class with offset 1 on a layer needs row ``n - L - 1`` as well. That
row is the previous crossing's read, kept in flops, so each bank has exactly two
reads and one write per slot. Legal lateness is 1 to 510.

Class validity
--------------

Gate-level runs start with random SRAM contents, and BIST overwrites the ring
through the read port that the functional path shares. Each slice therefore
keeps a fill count for each delayed class, which counts the rows written. The
core reset and every cycle with ``bist_mode`` high set it to 0, and the first
crossing sampled with a new lateness restarts it at 1. A delayed class with
lateness ``L`` is valid for crossing ``n`` when the count, with row ``n``
included, reaches ``L + 2``. Both rows that the class can use (``n - L`` and
``n - L - 1``) were then written after the event. While ``bist_mode`` is high
as word 2 of a crossing reaches the slice, that row is not written and no class
of the crossing is valid, the prompt class included. An invalid class gives
count 0 for every key, and its parity errors are neither reported nor counted.

A parity error zeroes the 63 bits of that bank word for that class. The zeroing
is applied once, as the read register is used, and the row kept in flops for the
next crossing holds the zeroed word. The slice reports the error on
``stat_parity`` when the class is valid, and the register file counts it.

Pattern engine
--------------

The three classes share one engine in consecutive cycles, prompt first, then
delayed 1 and delayed 2. The prompt class uses row ``n`` and row ``n - 1`` from
flops (the live row and the previous live row). A delayed class uses the row
read at ``n - L`` and the row kept from the previous crossing's read. Per layer,
the class's offset bit picks the newer row (0) or the older row (1).

Each key is tested against ``NUM_TEMPLATES`` fixed templates. The table below
gives the centre of each template in each layer, in half-strips relative to the
key. Templates 0 to ``NUM_TEMPLATES - 1`` are built, which is templates 0 to 2
at the chosen value of 3. The table keeps all seven for the parameter's range.

========  =======  =======  =======  =======  =======  =======
Template  Layer 0  Layer 1  Layer 2  Layer 3  Layer 4  Layer 5
========  =======  =======  =======  =======  =======  =======
0         0        0        0        0        0        0
1         -1       -1       0        0        1        1
2         1        1        0        0        -1       -1
3         -2       -1       0        1        2        3
4         2        1        0        -1       -2       -3
5         -3       -1       0        1        3        4
6         3        1        0        -1       -3       -4
========  =======  =======  =======  =======  =======  =======

Layer ``l`` matches template ``t`` at key ``k`` when any of the half-strips
``k + c - 1``, ``k + c`` and ``k + c + 1`` is hit in that layer, where ``c`` is
the template's centre in that layer. In window indices this is
``k + 5 + c + {-1, 0, 1}``, which always lies in 0 to 41. The count of a
template is the number of matching layers (0 to 6).

The engine first registers, for each layer and each window position that some
key and template reach, whether that half-strip or one of its neighbours is
hit. The count stage reads this near-hit register in the following cycle, so
each class spends one cycle in it before its count.

Thresholds and merge
--------------------

Each class has its own threshold (0 to 7). In the count stage every template
count below the threshold of its class is replaced by 0 and then registered. The
threshold is applied there, before any merge, so a key whose count passes in one
class is never lost to a higher count of another class that fails its own
threshold. A threshold of 7 disables a class.

In the cycle after its counts, each class merges into the per-key best. The
order is a higher count first, then the lower template index, then the lower
class index. The best starts each crossing at the prompt class and merges
delayed 1 and delayed 2 in the two following cycles. This compare and select is
a one-cycle loop, and it is the slice's timing risk. A key is a candidate when
its best count is not zero.

Sorting and output
------------------

The slice sorter returns its best two keys in two pipeline stages, ordered by
count (higher first), then template, class and key (lower first). The second
stage drives ``cand_best`` and ``cand_second``. The top registers the eight
candidates, sorts them to two in two stages by the same order with the global
key half-strip ``32s + k``, and registers the result at the primitive pins.

A primitive is 16 bits wide and holds a valid bit, the layer count, the template
index, the class and the key half-strip. Two primitives and one ``prim_valid``
pulse leave the core in each slot. The bit fields are given in the Interface
Specification (section Primitive output).

Pipeline and latency
====================

The pipeline registers are listed below. Cycles count from the cycle in which
word 2 of a crossing is at the hit pins, with the alignment buffer at depth 0.

=====  ================================================================
Cycle  Register
=====  ================================================================
1      top input register at the pins
2      masked window staging register at each slice edge
3      slice input port register
4      live row ``n``, the write pin registers and the prompt near-hit register
5      prompt count
6      prompt merge, delayed 1 count
7      delayed 1 merge, delayed 2 count
8      delayed 2 merge, per-key best final
9      slice sort stage 1
10     slice sort stage 2 at the slice output port (``cand_*``)
11     top candidate register
12     top sort stage 1 (best two of slices 0 and 1, and of 2 and 3)
13     top sort stage 2 at the primitive pins
=====  ================================================================

The near-hit registers of delayed 1 and delayed 2 are loaded in cycles 5 and 6,
one cycle ahead of their counts. ``prim_valid`` therefore rises 13 cycles after
word 2 at depth 0, 14 at depth 1 and 15 at depth 2. The worst case leaves 3
cycles against the limit of 18. The testbench figure ``prompt_latency_cycles`` is the worst latency that it
sees.

Memories
========

Each slice holds four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks of 512 words
of 64 bits. A bank measures 784.48 x 191.34 um (150,102 um\ :sup:`2`). All its
signal pins are on Metal2 along one long edge, and its supply pins ``VDD!``,
``VDDARRAY!`` and ``VSS!`` run on Metal4. The functional and BIST ports share
that edge and the read data ``A_DOUT``.

Each bank sits behind the wrapper ``clct_bank``, which holds the pin registers
of both ports. ``A_DLY`` is tied to 1 and both bit masks to all ones, since
every write is a full word. ``A_DOUT`` drives one read register bit per pin,
with no logic in front of it, and the parity check and the BIST compare read
that register. The wrapper asserts the macro's idle rule (no access on either
port in the cycle before and the cycle after ``A_BIST_EN`` changes).

Configuration
=============

The register file in the core domain holds the lateness of each delayed class,
the layer offsets and thresholds of each class, the hot-strip masks, the
parity and BIST-compare injection bits, three error counters and the BIST
status. Its map is given in the Interface Specification (section APB register
map). Release 1.1 adds a fourth counter, ``TRIGGER_COUNT``, which counts the
slots sent with a valid best primitive. The change is an ECO on the routed
top of release 1.0, and the slice does not change.

The APB slave in the ``pclk`` domain passes every access to the core through a
four-phase request and acknowledge handshake with two-flop synchronizers.
Address, write data and read data are held stable while they cross. The core
captures an access in a cycle of grid phase 1 and performs it in the following
cycle of phase 2, so a write takes effect at a slot boundary. The request
synchronizer in the core and the acknowledge synchronizer in the ``pclk``
domain reset to 1, so after a reset each side treats the other's handshake
line as high until it has seen it low. The held address, data and direction in
the ``pclk`` domain have no reset, so that an APB reset never changes them under
a request that the core may still be taking. The core's read data and error
register has no reset either, so that a read completing around a core reset
never returns a mix of bits.

Each configuration register and mask word loads through its own clock gate.
The enable of every gate includes the core reset, so a gated register also
takes its reset value in a simulation that starts with the reset already low.

The slice samples lateness, offsets, thresholds and parity injection once per
crossing, when word 0 enters its input port register, and carries them down the
pipeline with the crossing. One crossing is thus never evaluated with mixed
settings. The masks are applied in the top at the alignment output, and a whole
slot uses one mask.

Memory BIST
===========

The ``mbist`` mode is selected by the static pin ``mbist_en``, which is
synchronized into the core domain. The controller at the top owns the switch
between the functional and BIST ports, because the macro allows no access in
the cycle before and after ``A_BIST_EN`` changes. On entry it sets
``bist_mode``, which holds the functional ``A_MEN`` low, restarts the fill
counts and holds the primitives off, and it pulses ``bist_clear`` to clear the
fail bits. One cycle later it sets ``bist_select``, which each channel
registers into ``A_BIST_EN``. March starts after one idle cycle. Exit runs in
reverse. The controller first stops the operations for one cycle with
``bist_select`` still high, then clears ``bist_select``, and one cycle later
``bist_mode``. The slice keeps the relative timing of these signals and the
command fields from its port to the macro pins.

The controller runs March C- on all 16 banks at once at the core clock, with
the data backgrounds all zeros and all ones. It broadcasts address, operation
and background to the slices, and each channel registers the command at its
pins, compares its read register with the expected value and keeps a sticky
fail bit per bank. The element sequence is shown below.

=======  =========  ==========  ====================
Element  Direction  Operations  Cycles (512 words)
=======  =========  ==========  ====================
1        up         w0          512
2        up         r0, w1      1,024
3        up         r1, w0      1,024
4        down       r0, w1      1,024
5        down       r1, w0      1,024
6        up         r0          512
=======  =========  ==========  ====================

The 5,120 operations take one cycle each. The synchronizer and the entry steps
take 6 cycles before the first operation, and ``mbist_done`` rises 9 cycles
after the last one, which covers the command pipeline and the last compare.
``mbist_done``
therefore rises at the 5,134th ``clk`` edge after ``mbist_en`` rises at the pin,
or one edge later when the synchronizer resolves late, against the limit of
6,000. The fail bits are then taken into the fail map, and ``mbist_done``,
``mbist_fail`` and the map hold until ``mbist_en`` falls. The two pins are
cleared in the first cycle of the exit, and the map keeps the result until the
next entry, so software can read it after the test. The testbench figure ``mbist_cycles`` measures the
test from the rise of ``mbist_en`` at the pin to the rise of ``mbist_done``.

Because the functional read registers share ``A_DOUT``, they capture March data
during BIST. The fill counts stay at 0 while ``bist_mode`` is high, no row is
written while it runs, and the primitives stay off until the pipeline has
drained after exit, so no primitive is built from BIST data. The hold-off ends
12 cycles after ``bist_mode`` falls. The first primitive sent is then that of
the first crossing whose word 0 is in a window staging register in the first
cycle with ``bist_mode`` low or later. Compare injection from APB makes every
bank fail, which proves the comparators in the testbench.

Scan and modes
==============

Every flop is on a scan chain of at most 1,000 flops (the limit is 1,100).
Chains are built per clock domain, and none crosses a slice boundary. The chains
are inserted by the flow, and the slice scan ports are declared in the RTL so
that the top can connect them. The table below derives the chain count.

=========  ==================  =================  ======  ==================
Level      Domain              Flops (estimate)   Chains  Flops a chain
=========  ==================  =================  ======  ==================
Slice      ``clk``             3,200              4       about 800
Top        ``clk``             under 3,000        3       under 1,000
Top        ``pclk``            about 100          1       about 100
=========  ==================  =================  ======  ==================

Four slices with four chains each and four top chains give 20 chains at the top.
Chains 0 to 15 are those of the slices, and the Integration Notes give their
pins.

The three modes are set by case analysis on the mode pins, as listed below.

=========  =============  ===========  ============  ========================
Mode       ``test_mode``  ``scan_en``  ``mbist_en``  Clocks
=========  =============  ===========  ============  ========================
``func``   0              0            0             ``clk`` 120.24 MHz, ``pclk`` 50 MHz
``mbist``  0              0            1             ``clk`` 120.24 MHz, ``pclk`` 50 MHz
``shift``  1              1            0             both 50 MHz
=========  =============  ===========  ============  ========================

Because ``A_BIST_EN`` is registered, ``mbist`` and ``func`` time the same
paths, and the mode matters for the test pins and for what runs. In ``shift``
mode ``scan_en`` forces every clock gate on, and ``test_mode`` bypasses the
reset synchronizers and the retiming flop in each slice, so that the reset pins
drive the resets directly. Clock gates sit behind ``clct_clock_gate``,
synchronizers behind ``clct_sync`` and the reset synchronizers behind
``clct_reset_sync``.

The constraints hold a fourth mode, ``flow``, which only the layout flow reads.
It leaves ``test_mode`` and ``scan_en`` free, so that timing repair sees the
shift paths together with the functional ones. Sign-off reads only ``func``,
``mbist`` and ``shift``.

Clock gating
============

Registers that load at most once a crossing, or never in the current mode,
are clocked through a clock gate (``clct_clock_gate``, a latch-based
``sg13g2_slgcp_1``). Each gate covers one register group with one enable, and
the enables are decoded from registered state, mostly the slice's input port
phase (``port_win_phase``) and the crossing stage shift register. A gated
register loads in exactly the cycles in which it changed before gating, so no
register, port or cycle of the design changes. Registers that load in every
cycle stay on the ungated tree, among them every input and output port
register of the slice, the engine's merge loop, the bank read registers, the
top's window staging and ``prim_valid``.

The groups of a slice are listed below, with the flop count of the placed
slice. Cycle numbers are those of section Ring and bank schedule of the
Interface Specification, where word 2 of crossing ``n`` is in the input port
register in cycle 3.

===========================  ==========================================  =====  =====================================  ========================
Gate                         Registers                                   Flops  Enable                                 Loads in
===========================  ==========================================  =====  =====================================  ========================
``u_rows.u_word0_gate``      row assembly word 0                         84     phase 0                                cycle 1
``u_rows.u_word1_gate``      row assembly word 1                         84     phase 1 after the first slot           cycle 2
``u_rows.u_live_gate``       live row                                    212    phase 2 after the first slot, reset    cycle 3
``u_rows.u_delayed1_gate``   previous row of delayed 1                   212    stage 4                                cycle 4
``u_rows.u_delayed2_gate``   previous row of delayed 2                   212    stage 5                                cycle 5
``u_control.u_word0_gate``   crossing settings, slot start flag          49     phase 0, reset                         cycle 1
``u_control.u_row_gate``     slot counter, class validity and settings   29     phase 2 after the first slot, reset    cycle 3
``u_control.u_fill_gate``    fill counts                                 20     phase 2 after the first slot, BIST     cycle 3, every cycle of
                                                                                mode, reset                            BIST mode
``u_channel.u_write_gate``   bank write data, one gate a bank            4x64   stage 3                                cycle 3
``u_channel.u_bist_gate``    BIST address, background and expected       4x16   BIST mode, compare in flight, reset    BIST mode
                             value of a bank
``u_bist_gate``              BIST address, background and expected       11     BIST mode, reset                       BIST mode
                             value port registers
``u_sorter.u_group_gate``    sorter stage 1                              80     stage 8                                cycle 8
===========================  ==========================================  =====  =====================================  ========================

In the top, the groups below are gated besides the configuration registers
and mask words (section Configuration).

===========================  ==========================================  =====  =====================================  ========================
Gate                         Registers                                   Flops  Enable                                 Loads in
===========================  ==========================================  =====  =====================================  ========================
``u_sorter.u_pair_gate``     candidate register                          128    any ``cand_valid``, reset              cycle after a slot's
                                                                                                                       candidates
``u_sorter.u_sorted_gate``   sort stage 1                                64     candidate register loaded, reset       one cycle later
``u_sorter.u_output_gate``   ``prim_data``                               32     output valid or ``prim_valid``, reset  valid cycle and the
                                                                                                                       cycle after
``u_bist.u_operation_gate``  March address counter, BIST address,        20     ``mbist_en`` synchronized or           BIST entry to exit
                             background and expected value                      ``bist_mode``, reset
===========================  ==========================================  =====  =====================================  ========================

The enable of every gate whose registers have a reset includes the core reset,
so a gated register also takes its reset value in a simulation that starts
with the reset already low. The gated BIST registers of the slice have a reset
to the values that the idle controller drives, since they no longer copy the
controller's outputs in every cycle. The ``mbist_en`` synchronizer, the
controller's state, ``bist_mode``, ``bist_select``, the operation enables,
each bank's ``A_BIST_EN`` register and its ``A_BIST_MEN``, ``A_BIST_WEN`` and
``A_BIST_REN`` registers stay ungated and reset to idle. A gate stops its
group's clock in the cycle after its enable falls, so a gated controller
state would miss the exit sequence, and the bank's Liberty charges energy on
``A_BIST_CLK`` from those pins whether or not ``A_BIST_EN`` is set.

The gates behave as follows in each mode.

=================  ===========================================================
Mode               Gates
=================  ===========================================================
``func``           Each gate opens in its load cycles only. The BIST gates
                   stay closed.
``mbist``          The crossing gates follow the grid phases as in ``func``.
                   The BIST gates open from the cycle after ``bist_mode``
                   rises (``mbist_en`` at the top) to the end of the last
                   compare after exit, and the fill gate is open throughout.
``shift``          ``scan_en`` forces every gate on, so every flop shifts in
                   every cycle.
Scan capture       ``scan_en`` is low, and each gate follows its enable,
                   decoded from the loaded state of the chains, so a gated
                   flop captures only when that state enables its gate.
=================  ===========================================================

Each gate sits at the root of its subtree. In a slice the gate's clock pin
hangs on the trunk beside the region taps, and the gate stands in the west
side strip at the mean height of its registers, as a region tap does, so
that the trunk reaches it without crossing a bank. A group whose registers
lie in more than one region (the row groups reach from channel A to channel
B, and the control's word and row groups from the port strip to the core)
gets one tap a region below its gate, in the same strip, so that no gated
wire crosses a bank either. The gate's enable net runs from its decoding
register to the strip, at most about 0.8 mm, and has most of a cycle. The
layout flow balances every gated subtree against the taps' subtrees, so the
gate's clock pin leads its registers by the subtree's insertion delay and
the gating check has the period less that advance. In the top the gates are leaves of the register
tree, as the configuration gates have been since release 1.0, and the tree
builder balances their subtrees against the other leaves.

Clocks and resets
=================

``clk`` enters at the south edge near the centre of the top and feeds the top
band and the four slice clock ports. The top tree delivers each slice clock
port early by that slice's own insertion delay, so that slice and top registers
meet at one mean arrival. The port budgets count from that mean arrival, and
the flat timing across both levels confirms it.

Inside a slice the macro clock pins (``A_CLK`` and ``A_BIST_CLK``, one net) are
tapped ahead of the bank registers (section Macro clock advance).

``pclk`` enters on the west edge and has its own tree for the APB slave, which
has its own scan chain. ``pclk`` is asynchronous to ``clk``.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain at the top. The slices get the synchronized core
reset and retime it with one flop of equal depth in each slice, so all slices
leave reset in the same cycle. The Interface Specification (section Resets)
gives the minimum lengths and the outcome of each reset alone.

Floorplan
=========

Slice
-----

The four banks stand in one column, in two back-to-back pairs whose pin edges
face shared channels. The read buses of each pair then pass only one macro
height to reach the core region. The slice holds the rows below, from north to
south.

==============  ================  ========================================
Row             Orientation       Contents
==============  ================  ========================================
Bank 3          R0, pins south
Channel B                         pin registers, parity, BIST compare and
                                  hold buffers of banks 3 and 2
Bank 2          MX, pins north
Core region                       live rows, class rows, engine, sorter
Bank 1          R0, pins south
Channel A                         pin registers, parity, BIST compare and
                                  hold buffers of banks 1 and 0
Bank 0          MX, pins north
Port strip                        slice input and output port registers
==============  ================  ========================================

Side strips of about 90 um beside the macros carry vertical routing on Metal2
and Metal4. At the track pitch of 0.48 um each strip gives about 188 tracks a
layer, so the two strips give 752 tracks on the two layers, against a vertical
demand of about 500 to 550. Their mouths must not be filled with logic.

Each channel is 140 um tall between its banks. About 410 nets leave channel A
for the core region, and every one of them runs along the channel to a side
strip on Metal3 or Metal5, which give about 3.7 tracks an um of channel height
after the global routing adjustments. The 125 um left between the two halos
then gives about 460 tracks, where a 100 um channel gave 310 and overflowed at
global route. The channel's registers and the gates fed by them alone (parity,
BIST compare) are moved into the channel after global placement, because the
placer's wire model does not see the route round the bank.

The slice size is derived in the table below. Utilization counts the macros.

=====================================  ============================
Item                                   Value
=====================================  ============================
Cells after scan                       about 340,000 um\ :sup:`2`
Macros, 4 x 150,102 um\ :sup:`2`        600,410 um\ :sup:`2`
Total at 54% utilization               about 1.74 mm\ :sup:`2`
Width, 784.48 um + 2 x 90 um           965 um
Height, 1.74 mm\ :sup:`2` / 965 um      about 1,810 um
Example outline                        965 x 1,810 um (53.8%)
=====================================  ============================

The first synthesis gave 17,213 cells a slice, close to the estimate.

Top
---

The slices stand in a row along the north, with plain channels of 40 um or less
between them. The top band along the south is about 250 um tall. It holds the
input registers along the pins, the mask registers beside them, one staging
group under each slice, the top sorter near the primitive pins, the BIST
controller near the centre, and the APB slave and register file at the west.
The band holds the top's 11,000 planned cells (about 220,000 um\ :sup:`2`) in
1.0 mm\ :sup:`2`, so it is about 22% full and leaves room for the wide buses.
The first synthesis gave 6,722 cells, which leaves more room still.

The top outline is derived in the table below.

===================================================  ================
Item                                                 Value
===================================================  ================
Width, 4 x 965 um + 3 x 40 um channels               3,980 um
Width with 20 um margins                             about 4,020 um
Height, 1,810 um slice + 250 um band                 2,060 um
Height with margins and the channel above the band   about 2,130 um
Aspect ratio                                         about 1.9 to 1
===================================================  ================

The first slice layout sets the outline.

Both wide interfaces sit on the south edge in the deserializer's pin order,
which is layer-major and half-strip ascending, with ``clk`` and ``rst_n``
between the two layers of the hit word. The edge carries 293 pins (2 framing,
256 hit, 2 clock and reset, 33 primitive), so the pitch is about 13.7 um over
the 4,020 um edge. The longest hit route, from a pin to the staging register of
the farthest slice that uses it, stays under 1.5 ns. APB, scan and test pins
go on the west edge. The Interface Specification (section Pin placement) gives
the exact order, which is fixed and checked in CI.

Power grid and IR drop
======================

Slices route signals on Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1. The Metal5 stripes cross the banks' Metal4 supply pins, which join
``VDD!`` and ``VDDARRAY!`` to the core supply and ``VSS!`` to ground. The
TopMetal1 straps are the slice supply pins. The top routes signals up to Metal5
and carries its grid on TopMetal1 and TopMetal2, joining the slices from
TopMetal2 onto their TopMetal1 straps.

The static IR-drop limit of 3% a rail is shared between the levels, since the
top's drop to a slice's straps and the slice's own drop add. Each level gets
1.5% a rail. TopMetal2 lines keep 5 um between them where one is wider than
5 um and they run side by side for over 50 um (TM2.bR), in straps and rings
alike.

Timing budgets
==============

Clocks and I/O
--------------

The core clock is timed at the slow corner (1.08 V, 125 C) and the fast corner
with 5% OCV, a setup uncertainty of 250 ps and a hold uncertainty of 50 ps. The
I/O budgets below follow from the period of 8.3166 ns and the 20 ns ``pclk``.

=================================  =============  ================  ============================
Interface                          Clock          Outside           Inside, less uncertainty
=================================  =============  ================  ============================
Hit input                          ``clk``        3.3 ns            4.77 ns to the input register
Primitive output                   ``clk``        3.3 ns            4.77 ns from the output register
APB                                ``pclk``       10 ns each way    9.75 ns
Slice ports                        ``clk``        2.911 ns (35%)    5.16 ns
Core reset, test and BIST status   ``clk``        2.50 ns (30%)     5.57 ns
APB reset and ``pclk`` scan chain  ``pclk``       6.0 ns (30%)      13.75 ns
=================================  =============  ================  ============================

Each hit input and primitive output is one register from its pin. The reset,
test and BIST status pins have no budget of their own from the board, so they
get 30% of their clock's period. On ``clk`` these are ``rst_n``,
``test_mode``, ``scan_en``, ``mbist_done``, ``mbist_fail`` and scan chains 0 to
18, and on ``pclk`` they are ``presetn`` and scan chain 19. In ``shift`` mode
the 20 ns ``clk`` gives them 6.0 ns.

Slice port budget
-----------------

Slice ports are registered on both sides of the boundary, so every path across
it runs from a register in one level to a register in the other. The slice
budget gives the outside 35% of the period each way, which is
0.35 x 8.3166 = 2.911 ns for the input and output delays in ``func`` and
``mbist`` and 7.0 ns at the 20 ns clock of ``shift``. The slice keeps
8.3166 - 2.911 - 0.25 = 5.16 ns for the path from its port to its input port
register, and the same from its output
registers to its ports. Both sides need little more than a clock-to-output
delay or a setup time and a short wire, so the split leaves margin on both
sides. Hold across the boundary is judged in the flat timing with extracted
parasitics.

Read path
---------

``A_DOUT`` is valid 6.42 to 6.59 ns after ``A_CLK`` at the slow corner (3.8 ns
typical and 2.35 ns fast), and it drives one register bit per pin. The slack of
that register at equal clock arrival is derived below.

============================================  ==================
Term                                          Value
============================================  ==================
Period                                        8.32 ns
Setup uncertainty                             -0.25 ns
Setup of the scan flop                        -0.32 ns
``A_DOUT`` valid with 5% late derate          -6.74 to -6.92 ns
Pin to register wire, about                   -0.05 ns
Slack                                         0.96 to 0.78 ns
============================================  ==================

The read register therefore has about 0.8 to 0.95 ns at equal clock arrival,
against the 0.4 ns that every functional macro path must keep. The clock
advance below adds its own amount to this figure.

Macro clock advance
-------------------

The macro inputs need up to 1.05 ns of hold at the slow corner and 0.41 ns at
the fast corner. With the hold uncertainty, data may change no earlier than
1.10 ns (slow) and 0.46 ns (fast) after the macro's clock edge. The macro clock
pins are therefore tapped ahead of the bank registers. An advance of at least
0.85 ns at the slow corner and 0.35 ns at the fast corner leaves 0.25 ns and
0.11 ns, which the launching register's clock-to-output delay pays and, where
it falls short, hold buffers in the channels (about 140 a bank, included in the
channel cell budget). A clock advance built from buffers shrinks to about 45%
of its slow value at the fast corner, so 0.85 ns at slow gives about 0.38 ns at
fast and meets both bounds. The advance is limited from above by the register
to macro setup paths, which must keep their 0.4 ns. It is measured at every
corner and mode after the clock tree.

Clock crossings
---------------

Crossings between ``pclk`` and ``clk`` carry a ``set_max_delay`` of one ``clk``
period with no hold check, each with its reason in the constraints. The crossing
signals are the request, the acknowledge, the core-alive flag and the held
address, data and read-data buses, which are stable whenever they are sampled.
No multicycle path is planned.

Risks
=====

The main risks are listed below, each with the place where it is checked. The
test names are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Risk
     - Check
   * - 256-bit input crossing the band and fanning into four windows
     - placed timing of the staging registers and band congestion at global
       route
   * - 252-bit rows into and out of four macros per crossing
     - channel congestion, and read-path slack of 0.4 ns or more
   * - BIST pins beside functional pins on one macro edge
     - channel pin access at detailed route
   * - one-cycle merge loop
     - the slow-corner worst path of the slice after placement
   * - latency of 18 cycles
     - the figure ``prompt_latency_cycles`` from ``test=workload``, with a
       probe at each alignment depth
   * - random SRAM contents at start and after BIST
     - gate-level runs from random and all-ones starts, and ``test=mbist``
       with entry and exit in mid-traffic
   * - frame slips against the fixed grid
     - ``test=framing``, with a slip at each phase and old depth
   * - bank order at lateness 1 and 510
     - ``test=classes`` at both ends of the range
   * - macro hold and read path at every corner
     - macro clock advance and macro-pin hold measured after the clock tree
