.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and pin-visible behaviour
.. ----------------------------------------------------------------------------

=========================================
TROUTDALE-CLCT Interface Specification
=========================================

.. sectnum::
   :suffix: .

Conventions
===========

TROUTDALE-CLCT has two levels, the top ``clct_top`` and the slice partition
``clct_slice``, which the top places four times as ``u_slice0`` to
``u_slice3`` from west to east. This document specifies what is seen at the
ports and registers of both levels. The *TROUTDALE-CLCT Specification* gives
the design behind it.

Times are counted in core cycles. Cycle ``k`` is the ``clk`` period that
follows rising edge ``k``, and a register holds a value in cycle ``k`` when it
was loaded at edge ``k``. A crossing lasts three cycles. The core runs a
free-running grid phase (0, 1, 2), which the core reset starts at 0 and nothing
else moves. A slot is the three cycles in which the output of the input
alignment buffer carries phases 0, 1 and 2. The data, configuration and
command inputs of both levels are registered before use, and every output
other than ``scan_out`` comes straight from a register.

Top ports
=========

The ports of ``clct_top`` are listed below by interface.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 61

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - Core clock, 120.24 MHz.
   * - ``rst_n``
     - in
     - 1
     - south
     - Core reset, active low. Asserted asynchronously and released through
       two flops in the ``clk`` domain.
   * - ``hit_data``
     - in
     - 256
     - south
     - Hit word. Word ``w`` carries layer ``2w`` in bits 0 to 127 and layer
       ``2w+1`` in bits 128 to 255, with bit 0 of each layer at half-strip 0.
   * - ``hit_valid``
     - in
     - 1
     - south
     - Qualifies the word on ``hit_data``.
   * - ``hit_frame``
     - in
     - 1
     - south
     - Marks word 0 of a crossing. It is ignored while ``hit_valid`` is low.
   * - ``prim_data``
     - out
     - 32
     - south
     - Best primitive in bits 0 to 15, second in bits 16 to 31. All zero while
       ``prim_valid`` is low.
   * - ``prim_valid``
     - out
     - 1
     - south
     - High for one cycle in every slot while the core runs.
   * - ``pclk``
     - in
     - 1
     - west
     - APB clock, 50 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - west
     - APB reset, active low. Asserted asynchronously and released through
       two flops in the ``pclk`` domain.
   * - ``apb_addr``
     - in
     - 12
     - west
     - APB3 byte address. Bits 1 and 0 are not read.
   * - ``apb_sel``
     - in
     - 1
     - west
     - APB3 select.
   * - ``apb_enable``
     - in
     - 1
     - west
     - APB3 enable.
   * - ``apb_write``
     - in
     - 1
     - west
     - APB3 direction, 1 for a write.
   * - ``apb_wdata``
     - in
     - 32
     - west
     - APB3 write data.
   * - ``apb_rdata``
     - out
     - 32
     - west
     - APB3 read data, valid with ``apb_ready`` in the access phase and zero
       otherwise.
   * - ``apb_ready``
     - out
     - 1
     - west
     - APB3 ready, registered. Every access has at least one wait state.
   * - ``apb_slverr``
     - out
     - 1
     - west
     - APB3 slave error, valid with ``apb_ready``.
   * - ``test_mode``
     - in
     - 1
     - west
     - Scan test. The reset pins then drive the resets directly, bypassing
       their synchronizers.
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable. It also forces every clock gate on.
   * - ``scan_in``
     - in
     - 20
     - west
     - Scan chain inputs (section Scan chains). Bits 16 to 19 are not read
       in the RTL.
   * - ``scan_out``
     - out
     - 20
     - west
     - Scan chain outputs (section Scan chains).
   * - ``mbist_en``
     - in
     - 1
     - west
     - Memory BIST request, a static level synchronized into ``clk``.
   * - ``mbist_done``
     - out
     - 1
     - west
     - BIST finished.
   * - ``mbist_fail``
     - out
     - 1
     - west
     - BIST found a failing bank, valid with ``mbist_done``.

Slice ports
===========

The ports of ``clct_slice`` are listed below. All of them are on the slice's
south edge. The parameter ``NUM_TEMPLATES`` (default 3, range 3 to 7) sets the
number of templates. The top instantiates the slice with the default, so
templates 0 to 2 are in use.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, delivered early by the slice's own insertion delay.
   * - ``rst_n``
     - in
     - 1
     - The top's synchronized core reset. The slice retimes it with one flop
       that is asserted asynchronously. With ``test_mode`` at 1 the pin drives
       the slice reset directly.
   * - ``win_data``
     - in
     - 84
     - Window word. Bits 0 to 41 carry layer ``2p`` and bits 42 to 83 layer
       ``2p+1`` at phase ``p``. Index 0 of each layer is half-strip
       ``32s-5`` for slice ``s``.
   * - ``win_phase``
     - in
     - 2
     - Grid phase of ``win_data`` (0, 1 or 2).
   * - ``win_cancel``
     - in
     - 1
     - Read with phase 2, and 0 at phases 0 and 1. When 1, the whole row of
       this slot is zero, both in the live row and in the ring write.
   * - ``cfg_lateness1``
     - in
     - 9
     - Lateness of delayed class 1, 1 to 510.
   * - ``cfg_lateness2``
     - in
     - 9
     - Lateness of delayed class 2, 1 to 510.
   * - ``cfg_offset``
     - in
     - 18
     - Layer offsets. Bits 0 to 5 are layers 0 to 5 of the prompt class,
       bits 6 to 11 of delayed 1 and bits 12 to 17 of delayed 2. A 1 takes that
       layer from the older row.
   * - ``cfg_threshold``
     - in
     - 9
     - Thresholds (0 to 7) of the prompt class in bits 0 to 2, of delayed 1 in
       bits 3 to 5 and of delayed 2 in bits 6 to 8.
   * - ``cfg_parity_inject``
     - in
     - 1
     - While 1, writes store inverted parity in every bank.
   * - ``cand_valid``
     - out
     - 1
     - High for one cycle in every slot.
   * - ``cand_best``
     - out
     - 14
     - Best candidate of the slice (format below). Zero after reset, and held
       from one ``cand_valid`` pulse to the next.
   * - ``cand_second``
     - out
     - 14
     - Second candidate of the slice, reset and held like ``cand_best``.
   * - ``stat_parity``
     - out
     - 4
     - One bit per bank, high for one cycle when a read of a valid class finds
       a parity error (section Slice timing).
   * - ``bist_mode``
     - in
     - 1
     - 1 turns functional access off (``A_MEN`` low) and holds both fill
       counts at 0.
   * - ``bist_select``
     - in
     - 1
     - 1 selects the BIST port, registered into ``A_BIST_EN`` in each
       channel.
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - March operation.
   * - ``bist_addr``
     - in
     - 9
     - March address.
   * - ``bist_data``
     - in
     - 1
     - Data background bit, written to all 64 bits.
   * - ``bist_check``
     - in
     - 1
     - The operation is a read whose data is compared.
   * - ``bist_expect``
     - in
     - 1
     - Expected background bit of that read.
   * - ``bist_inject``
     - in
     - 1
     - Compare injection. Bit 0 of the expected word is inverted in every bank.
   * - ``bist_clear``
     - in
     - 1
     - Clears the sticky fail bits. A clear at the pins in cycle ``c`` removes
       the mismatches of compared reads at the pins up to cycle ``c - 3``.
       Reads after that can set the bits again.
   * - ``bist_fail``
     - out
     - 4
     - Sticky fail bit of each bank.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - As at the top.
   * - ``scan_in``
     - in
     - 4
     - Inputs of the slice's four chains.
   * - ``scan_out``
     - out
     - 4
     - Outputs of the slice's four chains, tied low in the RTL until the flow
       stitches the chains.

The slice keeps the relative timing of ``bist_mode``, ``bist_select`` and the
command fields from its port to the macro pins, with the same register depth
for all of them, so the macro sees the top's sequence unchanged. Every bank
wrapper asserts the macro's idle rule. If ``A_BIST_EN`` differs between pin
cycles ``c - 1`` and ``c``, neither port is accessed in cycle ``c - 1`` or
``c``.

A slice candidate is 14 bits wide, with the fields listed below. A candidate
that is not found is all zero.

=======  ==========  =====================================================
Bits     Field       Meaning
=======  ==========  =====================================================
13       found       1 when the slice has this candidate
12:10    count       matching layers, 1 to 6
9:7      template    template index, 0 to ``NUM_TEMPLATES - 1``
6:5      class       0 prompt, 1 delayed 1, 2 delayed 2
4:0      key         local key ``k``, half-strip ``32s + k``
=======  ==========  =====================================================

Slice timing
------------

Slot 0 is the first slot whose word 0 reaches the slice input port register
after the slice leaves reset. The slot counter ``n`` starts there, and row
``n`` is stored at address ``n mod 512``. The events of one crossing are listed
below. Cycles are counted as in the latency table of the Specification, so word
2 of the crossing is in the slice input port register in cycle 3.

=====  ==============================================================================
Cycle  Event
=====  ==============================================================================
1      word 0 in the input port register. The crossing takes the ``cfg_*`` inputs
       that were at the pins together with word 0.
2      read for delayed 1 at the macro pins, address ``(n - L1) mod 512``
3      word 2 in the input port register, read for delayed 2 at the macro pins
4      write of row ``n`` at the macro pins
5      ``stat_parity[b]`` for the delayed 1 read of bank ``b``
6      ``stat_parity[b]`` for the delayed 2 read of bank ``b``
10     ``cand_valid``, ``cand_best`` and ``cand_second``
=====  ==============================================================================

``stat_parity`` is high only for a class that is valid for the crossing. When
``bist_mode`` is high in the input port register in cycle 3, row ``n`` is not
written and all three classes of the crossing are invalid, the prompt class
included. Every cycle with ``bist_mode`` high there sets both fill counts to 0.

Pin placement
=============

South edge
----------

The south edge abuts the deserializer and carries the hit input, the primitive
output, ``clk`` and ``rst_n`` in the deserializer's order, which is layer-major
and half-strip ascending. The order below runs from west to east and is fixed.
The 293 pins are spread evenly, at a pitch of about 13.7 um.

==========  ===========================================  =====
Positions   Pins, west to east                           Count
==========  ===========================================  =====
0           ``hit_valid``                                1
1           ``hit_frame``                                1
2 to 129    ``hit_data[0]`` to ``hit_data[127]``         128
130         ``clk``                                      1
131         ``rst_n``                                    1
132 to 259  ``hit_data[128]`` to ``hit_data[255]``       128
260         ``prim_valid``                               1
261 to 292  ``prim_data[0]`` to ``prim_data[31]``        32
==========  ===========================================  =====

West edge
---------

The west edge holds two groups, which are listed below from south to north.
The order of pins inside a group is not part of the interface.

=====  =================================================================  =====
Group  Pins                                                               Count
=====  =================================================================  =====
APB    ``pclk``, ``presetn``, ``apb_addr``, ``apb_sel``, ``apb_enable``,  83
       ``apb_write``, ``apb_wdata``, ``apb_rdata``, ``apb_ready``,
       ``apb_slverr``
Test   ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,              45
       ``mbist_en``, ``mbist_done``, ``mbist_fail``
=====  =================================================================  =====

The APB group lies beside the APB slave in the top band. No pin is placed on
the north or east edge.

Slice edge
----------

Every slice port is on the slice's south edge, facing the top band.

Hit input
=========

Words and tags
--------------

The input register takes ``hit_data``, ``hit_valid`` and ``hit_frame`` at
the pins in every cycle, and two delay registers behind it form the alignment
buffer. Each word gets a tag with a valid bit and an index. A valid word with
``hit_frame`` high gets index 0. Any other valid word gets the previous word's
index plus one, saturating at 3, and a word with ``hit_valid`` low gets index
3. The index is 3 after the core reset, so no slot is good before the first
framed word.

The alignment depth (0, 1 or 2, reset value 0) selects which register drives
the output. Word ``p`` of a slot is good when its tag is valid and its index is
``p``. A slot whose three words are all good is sent normally. Any other slot is
sent with ``win_cancel`` high and is taken as a crossing with no hits. A word
with ``hit_valid`` low therefore cancels the slot in which it is output. After
the core reset every slot up to the first complete aligned crossing is
cancelled.

Alignment and slips
-------------------

When the input register holds a valid framed word while the grid phase is
``q``, the new depth is ``(3 - q) mod 3``, so that the framed word leaves the
buffer at phase 0. The new depth is applied at the next output cycle of phase
0, or at once when ``q`` is 0, and the slot being output is never cut. When more
than one framed word comes before that cycle, the depth of the last one is
applied. The first framed word after the core reset only sets the depth.

Every later framed word has one of three outcomes, which depend on the grid
phase ``q`` and the old depth as listed below. Each entry gives the new depth
and the outcome.

======================  ====================  ====================  ====================
Phase ``q`` of frame    Old depth 0           Old depth 1           Old depth 2
======================  ====================  ====================  ====================
0                       0, normal             0, one word dropped   0, two words dropped
1                       2, one empty slot     2, one empty slot     2, normal
2                       1, one empty slot     1, normal             1, one word dropped
======================  ====================  ====================  ====================

The outcomes are the following:

* **Normal.** The frame arrives at the expected phase, and the depth does not
  change.
* **One empty slot.** The depth grows. The slot in which the framed word is
  output at a phase other than 0 is cancelled. It holds the crossing that was
  cut short, or padding words, and the new crossing takes the next slot.
* **Words dropped.** The depth shrinks. The one or two words in front of the
  framed word are never output. They are the start of a crossing cut short,
  which gets no slot and no row, or padding words. The slot being output
  completes untouched, and the new crossing takes the next slot.

A frame one cycle later or one cycle earlier than expected can give either
shrinking or growing depth, since the grid counts modulo three. The table is
the rule. Because a dropped crossing takes no slot, lateness counts grid slots
and not crossings.

Counters of the input
---------------------

The two counters below record the input's events. Both are 16 bits wide and
saturate at 0xFFFF.

==================  ==============================================================
Counter             Increment
==================  ==============================================================
``EMPTY_COUNT``     1 for each cancelled slot, counted in its phase-2 cycle at the
                    alignment output, including the slots after the core reset
                    up to the first complete aligned crossing
``SLIP_COUNT``      1 for each framed word whose new depth differs from the depth
                    chosen by the previous framed word (0 after the core reset),
                    even if that depth is not yet applied, except the first
                    framed word after the core reset
==================  ==============================================================

When no earlier frame is still waiting for its depth, a frame that grows the
depth adds 1 to both counters, one that shrinks it adds 1 to ``SLIP_COUNT``
only, and a slot cancelled by a word with ``hit_valid`` low adds 1 to
``EMPTY_COUNT`` only.

Masking and windows
-------------------

The output word at phase ``p`` is masked with the mask of layers ``2p`` and
``2p+1``, so that a hit on a masked half-strip is removed. Slice ``s``
receives half-strips ``32s-5`` to ``32s+36`` of both layers on ``win_data``.
Half-strips outside 0 to 127 are zero. The window staging registers reset to
``win_data`` 0, ``win_phase`` 2 and ``win_cancel`` 1, which continues the
phase sequence into the first slot after the reset.

Latency
-------

``prim_valid`` for a crossing rises 13 cycles after the cycle in which its
word 2 is at the pins with the alignment buffer at depth 0, 14 cycles at depth
1 and 15 cycles at depth 2. The limit is 18 cycles.

Primitive output
================

Each slot gives one ``prim_valid`` pulse with two primitives on
``prim_data``, the best in bits 0 to 15 and the second in bits 16 to 31. A
primitive has the fields listed below. A primitive with no
candidate is ``16'h0000``.

=======  ==========  =====================================================
Bits     Field       Meaning
=======  ==========  =====================================================
15       valid       1 when the primitive holds a candidate
14:12    count       matching layers, 1 to 6
11:9     template    template index, 0 to ``NUM_TEMPLATES - 1``
8:7      class       0 prompt, 1 delayed 1, 2 delayed 2
6:0      key         key half-strip, 0 to 127
=======  ==========  =====================================================

The primitives are the best two of all 128 keys, ordered by a higher count
first, then the lower template index, the lower class and the lower key
half-strip. Each key holds its own best over the three classes by the same
order, so a key appears at most once. A key is a candidate when a template
reaches its class threshold in at least one class with a count of at least 1.
A threshold of 0 therefore acts as 1, and a threshold of 7 disables the class.

``prim_valid`` is high in every slot after the core reset, including cancelled
slots, and low while the primitives are held off for BIST (section Memory BIST).
It is the AND of the four slices' ``cand_valid`` flags, gated by the hold-off.
Its first pulse after the core reset belongs to the first slot after the reset.

Trigger counter
---------------

``TRIGGER_COUNT`` counts the slots sent with a valid best primitive. It adds 1
for each cycle in which ``prim_valid`` is 1 and ``prim_data[15]``, the valid
bit of the best primitive, is 1. A slot therefore adds at most 1. Slots held
off for BIST add nothing, because ``prim_valid`` is low, and a cancelled slot
without a candidate adds nothing either. Nothing is counted before the first
slot after the core reset. The counter is 16 bits wide and saturates at
0xFFFF, like ``EMPTY_COUNT``. The core reset clears it, and the APB reset
leaves it unchanged.

When the pins carry a ``prim_valid`` pulse in cycle ``t``, an event register
takes ``prim_valid`` AND ``prim_data[15]`` at the edge that ends cycle ``t``.
The event register sits beside the primitive output registers at the east end
of the band, and its buffered net crosses the band to a second register in the
register file, which takes the event at the edge that ends cycle ``t + 1``. The
counter adds it at the edge that ends cycle ``t + 2``, which is the increment
cycle of the slot, and holds the new count from cycle ``t + 3``. The second
register is needed because the crossing and the counter's carry chain do not
fit in one cycle together.

``prim_valid`` rises only in cycles of grid phase 2, so the increment cycle
of ``TRIGGER_COUNT`` always falls in grid phase 1. Clears and reads are
performed in phase 2, so neither ever meets an increment of this counter. A
clear or read performed in cycle ``t`` or earlier sees the count before the
slot, and one performed in cycle ``t + 3`` or later sees it after the slot.

APB register map
================

Map
---

Every register is 32 bits wide and lives in the core domain. The registers are
listed below by byte address.

============  ===================  =========  ===============  ==========================================
Address       Name                 Access     Reset            Contents
============  ===================  =========  ===============  ==========================================
0x000         ``ID``               RO         0x434C_4354      constant, "CLCT" in ASCII
0x004         ``CONTROL``          RW         0x0000_0000      injection bits
0x008         ``LATENESS1``        RW         0x0000_0001      lateness of delayed 1
0x00C         ``LATENESS2``        RW         0x0000_0002      lateness of delayed 2
0x010         ``OFFSET``           RW         0x0000_0000      layer offsets of the three classes
0x014         ``THRESHOLD``        RW         0x0000_0444      thresholds of the three classes
0x020         ``STATUS``           RO         0x0000_0000      BIST and hold-off status
0x024         ``BIST_FAIL_MAP``    RO         0x0000_0000      sticky fail bit of each bank
0x030         ``EMPTY_COUNT``      RO, WC     0x0000_0000      cancelled slots
0x034         ``SLIP_COUNT``       RO, WC     0x0000_0000      alignment slips
0x038         ``PARITY_COUNT``     RO, WC     0x0000_0000      parity events of valid classes
0x03C         ``TRIGGER_COUNT``    RO, WC     0x0000_0000      valid best primitives, new in release 1.1
0x100-0x15C   ``MASK``             RW         0x0000_0000      hot-strip masks, 24 registers
============  ===================  =========  ===============  ==========================================

WC marks a counter that any write clears, whatever its data, and the write
ends without ``apb_slverr``. The fields of each register are given below, and
bits not listed read 0.

``TRIGGER_COUNT`` is new in release 1.1. In release 1.0 the address 0x03C
(word 0x00F) lies outside the map, so an access there ends with
``apb_slverr``, reads 0 and changes nothing.

Fields
------

The ``CONTROL`` fields are listed below.

=====  ====================  ==========================================================
Bits   Field                 Function
=====  ====================  ==========================================================
0      ``parity_inject``     writes store inverted parity in every bank
1      ``compare_inject``    BIST compare of every bank fails
=====  ====================  ==========================================================

The lateness registers hold their value in bits 8:0, and a write is judged on
bits 8:0 alone. A value from 1 to 510 is taken. A write whose bits 8:0 are 0 or
511 ends with ``apb_slverr`` and leaves the register unchanged. Bits 31:9 of
the write data are ignored.

The ``OFFSET`` and ``THRESHOLD`` fields are listed below. An offset bit of 1
takes that layer from the older row of its class. A template count below the
class threshold counts as zero.

=============  =======  =============  ======================================
Register       Bits     Field          Function
=============  =======  =============  ======================================
``OFFSET``     5:0      prompt         offsets of layers 0 to 5
``OFFSET``     13:8     delayed1       offsets of layers 0 to 5
``OFFSET``     21:16    delayed2       offsets of layers 0 to 5
``THRESHOLD``  2:0      prompt         threshold 0 to 7
``THRESHOLD``  6:4      delayed1       threshold 0 to 7
``THRESHOLD``  10:8     delayed2       threshold 0 to 7
=============  =======  =============  ======================================

The ``STATUS`` fields are listed below.

=====  ==================  ============================================================
Bits   Field               Meaning
=====  ==================  ============================================================
0      ``bist_running``    1 from BIST entry until ``mbist_done`` rises or the exit starts
1      ``bist_done``       equals ``mbist_done``
2      ``bist_fail``       equals ``mbist_fail``
3      ``held_off``        the primitive hold-off, ``prim_valid`` held low for BIST
=====  ==================  ============================================================

``BIST_FAIL_MAP`` bit ``4s + b`` is the sticky fail bit of bank ``b`` of slice
``s``. The map is taken from the fail bits when ``mbist_done`` rises. It reads
0 after the core reset and from the next BIST entry until that test's
``mbist_done``, and it keeps the last result through the exit.

The counters hold their value in bits 15:0. ``PARITY_COUNT`` adds the number of
parity events of each cycle over the 16 banks, which is 1 to 16 in a cycle with
events. The increment of ``TRIGGER_COUNT`` is given in section Trigger
counter.

The 24 ``MASK`` registers sit at address ``0x100 + 4 * (4l + j)`` for layer
``l`` (0 to 5) and quarter ``j`` (0 to 3). Bit ``i`` masks half-strip
``32j + i`` of layer ``l`` when it is 1.

Access rules
------------

The rules below apply to every access.

* An address outside the map ends with ``apb_slverr``, reads 0 and changes
  nothing.
* A write to ``ID``, ``STATUS`` or ``BIST_FAIL_MAP`` is ignored without an
  error.
* Every access crosses to the core and back, so it has wait states. Their
  number depends on the phase of the two clocks and of the grid.
* The core captures an access in a cycle of grid phase 1 and performs it in the
  following cycle of phase 2. A read returns the value that the register holds
  in that phase-2 cycle. A write returns ``apb_rdata`` 0.
* An access ends with ``apb_slverr``, reads 0 and changes nothing when the
  ``pclk`` side has not seen the core-alive flag high by the ``pclk`` edge that
  starts its access phase. When the access waits for an earlier handshake or
  an APB reset to end, the flag must instead be seen by the edge at which that
  wait ends. The ``pclk`` side sees the flag at the second ``pclk`` edge after
  the flag rises. The flag is low while the core is in reset and for a few
  cycles after it (section Resets). The earliest such ``apb_slverr`` comes
  after one wait state.
* After an APB reset an access waits, with wait states, until the
  synchronizers of the ``pclk`` side have settled, and is then performed.

Configuration timing
====================

First crossing that uses a write
--------------------------------

The core applies a write in a cycle of grid phase 2, and the next slot is the
first to use the new value. Lateness, offsets, thresholds and parity injection
are sampled once per crossing in each slice and carried with it, and the masks
are applied to whole slots in the top, so one crossing never sees a mix of old
and new settings. The table below places a write against the crossings at the
pins.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Crossing
     - Setting used
   * - word 2 at the pins before the setup phase of the write
     - old value
   * - word 0 at the pins after ``apb_ready`` of the write
     - new value
   * - any crossing between the two
     - old or new, never a mix

A read that follows a write returns the new value.

Lateness change
---------------

A change of lateness restarts the validity of its class. A write of the value
that the register already holds changes nothing. Each slice keeps a fill count
for each delayed class, which the events below set as listed:

* the core reset sets it to 0;
* every cycle with ``bist_mode`` high in the slice input port register sets it
  to 0;
* the first crossing sampled with a value of ``L`` that differs from the
  previous crossing's restarts it at 1, counting its own row;
* every other crossing that writes its row adds 1.

A delayed class with lateness ``L`` is valid for crossing ``n`` when the fill
count, with row ``n`` included, reaches ``L + 2``. Rows are counted in slots,
and a cancelled slot writes a zero row that counts. A crossing that meets
``bist_mode`` high in cycle 3 writes no row (section Slice timing). An invalid
class gives count 0 for
every key, and its parity errors are neither reported nor counted. For example,
when crossing ``m`` is the first evaluated with ``L1`` = 5, delayed 1 gives no
candidate for crossings ``m`` to ``m + 5`` and is valid from crossing
``m + 6``. After the core reset the first crossing is ``n`` = 0, and delayed 1
is valid from crossing ``L1 + 1``. A change of offsets or thresholds restarts
nothing.

Errors and counters
===================

Parity
------

Bank ``b`` stores even parity of its 63 data bits in bit 63. A read whose parity
is wrong gives zero for that bank's 63 bits in that class, for this crossing
and as the older row of the next. The zeroing is applied once, as the read
register is used, and the row kept in flops holds the zeroed word. When the
class is valid, the slice pulses ``stat_parity[b]`` in cycle 5 or 6 (section
Slice timing) and ``PARITY_COUNT`` counts the event. When the class is not
valid, nothing is reported.

Parity injection (``CONTROL`` bit 0) is sampled per crossing. Every row written
by a crossing that sampled it set carries inverted parity in all four banks of
every slice. Such a row gives 16 events each time a valid delayed class reads
it, which happens ``L1`` and ``L2`` slots after it was written. The copy kept
in flops for an offset of 1 is not checked again, so each read gives its
events once.

Counter against clear
---------------------

A counter clear is a write to its address, and it is applied in a cycle of
grid phase 2. An increment in the same cycle is kept, so the counter then holds
that cycle's increment (1 for ``EMPTY_COUNT``, ``SLIP_COUNT`` and
``TRIGGER_COUNT``, and the number of events of that cycle for
``PARITY_COUNT``). A read in a cycle with an increment returns the value before
it. The increment cycle of ``TRIGGER_COUNT`` is cycle ``t + 2`` for a
``prim_valid`` pulse at the pins in cycle ``t``, which lies in grid phase 1,
so for this counter the rule never applies (section Trigger counter).

Memory BIST
===========

Entry and exit
--------------

``mbist_en`` is a static level, synchronized into ``clk`` by two flops. Its
rise starts the sequence below. Cycle ``e`` is the first cycle with
``bist_mode`` high, which follows the third ``clk`` edge after the rise at the
pin, or the fourth when the synchronizer resolves late. The cycles are those of
the controller's outputs at the top, and the slices see each step one cycle
later at their input port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cycle
     - Action
   * - ``e``
     - ``bist_mode`` rises. Functional ``A_MEN`` goes low, the fill counts are
       held at 0 and the primitives are held off. ``bist_clear`` is high for
       this cycle alone and clears the fail bits. ``STATUS.bist_running``
       rises.
   * - ``e + 1``
     - ``bist_select`` rises and is registered into ``A_BIST_EN``.
   * - ``e + 2``
     - idle
   * - ``e + 3`` to ``e + 5,122``
     - March C-, one operation a cycle on all 16 banks
   * - ``e + 5,123`` to ``e + 5,130``
     - tail for the last compare
   * - ``e + 5,131``
     - ``mbist_done`` rises, with ``mbist_fail`` as the OR of the 16 fail
       bits. ``BIST_FAIL_MAP`` takes the fail bits, and
       ``STATUS.bist_running`` falls.

``mbist_done`` thus rises at the 5,134th ``clk`` edge after the rise of
``mbist_en`` at the pin, or one edge later, within the limit of 6,000 cycles.
``mbist_done``, ``mbist_fail`` and ``BIST_FAIL_MAP`` keep their values while
``mbist_en`` stays high. The fall of ``mbist_en`` starts the exit listed below.
Cycle ``x`` follows the third ``clk`` edge after the fall at the pin, or the
fourth when the synchronizer resolves late.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cycle
     - Action
   * - ``x``
     - No operation is issued, and ``bist_select`` is still high.
       ``mbist_done`` and ``mbist_fail`` are cleared. ``BIST_FAIL_MAP``
       keeps the result until the next entry.
   * - ``x + 1``
     - ``bist_select`` falls.
   * - ``x + 2``
     - ``bist_mode`` falls, and functional access resumes.
   * - ``x + 14``
     - The primitive hold-off ends, 12 cycles after ``bist_mode`` falls.
       ``STATUS.held_off`` falls.

The macro idle rule holds at every bank, since neither port makes an access in
the cycle before and the cycle after ``A_BIST_EN`` changes. ``mbist_en`` must
stay high until ``mbist_done`` rises. If it falls earlier, the controller stops
issuing operations, keeps the idle rule and runs the exit steps, and
``mbist_done`` does not rise. A rise of ``mbist_en`` during the exit starts a
new test once the exit has ended, with cycle ``e`` at ``x + 3`` at the
earliest.

BIST against live traffic
-------------------------

Hits keep flowing while BIST runs. The grid, the alignment buffer and the input
counters work as in normal operation, but no row is written, no class is valid
and ``prim_valid`` stays low. The hold-off starts in cycle ``e``, and
``prim_valid`` is low from cycle ``e + 1``, also for crossings already in the
pipeline. The first primitive after the exit belongs to the first crossing
whose word 0 is in a window staging register in cycle ``x + 2`` or later. Its
``prim_valid`` rises 13 cycles after that word was staged, in cycle ``x + 15``,
``x + 16`` or ``x + 17``. This is the 18th to 20th ``clk`` edge after the fall
of ``mbist_en`` at the pin, or one edge later when the synchronizer resolves
late. The prompt class is valid for that crossing. A delayed class with
lateness ``L`` becomes valid once its fill count reaches ``L + 2``.

APB accesses work during BIST, and configuration writes take effect as in
normal operation.

Compare injection
-----------------

While ``CONTROL`` bit 1 is set, bit 0 of the expected word is inverted in every
bank at every compared read. A full test then fails in every bank, with
``mbist_fail`` = 1 and ``BIST_FAIL_MAP`` = 0xFFFF. A change of the bit during a
test affects the compares after it is applied. It should be set before
``mbist_en`` rises.

Resets
======

Minimum lengths
---------------

Both resets are asserted asynchronously and released synchronously in their
own domain. Both clocks must run while either reset is low. The table below
gives each reset's minimum length and what it must cover.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum
     - Reasoning
   * - ``rst_n``
     - 8 ``clk`` cycles (66.5 ns)
     - The assertion clears every core flop at once, in the top and, through
       the slice retiming flops, in the slices. This includes the grid, the
       alignment buffer, the valid bits of the whole pipeline, the request
       synchronizer (to 1), the acknowledge and the BIST sequencer. The length
       is set by the handshake. The ``pclk`` side must see the core-alive flag
       low to end a waiting access with ``apb_slverr`` and drop its request.
       66.5 ns holds at least three ``pclk`` edges, so the two-flop
       synchronizer reads low at least once with no metastable sample. The
       flag rises only at the third ``clk`` edge after ``rst_n`` rises, or the
       fourth when the reset synchronizer resolves late.
   * - ``presetn``
     - 4 ``pclk`` cycles (80 ns)
     - The assertion clears the ``pclk`` side at once. This includes the
       request, the acknowledge synchronizer (to 1), the core-alive
       synchronizer (to 0) and the APB outputs. The held address, data and
       direction have no reset and keep their values, so that the core can
       still take them. The request falls, and 80 ns
       gives the core's two-flop request synchronizer more than nine ``clk``
       edges to see it low, so a request cut by the reset has ended on the
       core side before the ``pclk`` side leaves reset. The core then drops
       its acknowledge, which the ``pclk`` side waits for before its first
       request.

With ``test_mode`` at 1 the reset pins drive the resets directly, and the same
minimum lengths apply.

Core reset alone
----------------

A core reset returns every core register to its reset value and restarts the
grid at phase 0, the slot counters and every fill count. SRAM contents are kept
but not trusted, because the fill counts restart, and an access that the
assertion cuts may corrupt one word. Words at the hit pins are dropped until
the top leaves reset, two or three edges after ``rst_n`` rises. The slices leave
reset one cycle after the top, before the first word reaches their input port
registers. ``prim_valid`` and ``prim_data`` stay low from the assertion until
the first slot after the release reaches the output. ``mbist_done`` and
``mbist_fail`` are low during the reset. When ``mbist_en`` is high as the
top leaves reset, BIST starts as on a rise at the pin in the first cycle after
that, so ``mbist_done`` rises at the 5,136th ``clk`` edge after ``rst_n``
rises, or at the 5,137th when the reset synchronizer resolves late.

APB accesses during a core reset, and until the core-alive flag is seen high
again, end with ``apb_slverr``, read 0 and change nothing. An access whose
setup phase starts at the first ``pclk`` edge after ``rst_n`` rises is such an
access when that edge comes before the core-alive flag rises, and it is
performed normally when the edge comes after it. When the two nearly coincide,
either outcome can occur. The core's request synchronizer resets to 1, and
after its reset the core ignores the request until it has seen it low once, so
a request from before the reset is never performed. The core's read data and
error register has no reset and keeps its value.

APB reset alone
---------------

An APB reset returns the ``pclk`` side to idle at once and drops the request.
``apb_ready``, ``apb_slverr`` and ``apb_rdata`` are low during it. The
acknowledge synchronizer resets to 1 and the core-alive synchronizer to 0.
After the release, the slave waits until its synchronized reset is released and
the synchronized acknowledge has been seen low, by which time the core-alive
synchronizer has settled too, and only then serves an access. An access begun
in the first ``pclk`` cycle after ``presetn`` rises is therefore held with wait
states and then performed normally. The core domain is not reset.

Reset in each phase of the handshake
------------------------------------

An access passes through the phases of the table below. The table gives the
outcome of a reset of either domain alone in each phase. A read that completes
normally returns the value read by the core.

.. list-table::
   :header-rows: 1
   :widths: 16 22 31 31

   * - Phase
     - State
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Idle
     - no request, acknowledge low
     - Nothing is pending. Accesses begun during the reset end with
       ``apb_slverr``.
     - Nothing is pending.
   * - Request raised
     - request high, not yet seen by the core
     - The access is not performed. The ``pclk`` side sees the core-alive
       flag low, ends the transfer with ``apb_slverr`` and reads 0, and drops
       the request.
     - The request falls and the access is not performed. When the core's
       synchronizer has already caught the request, the next row applies.
   * - Request seen by core
     - synchronized request high, access not yet performed
     - The access is not performed. The transfer ends with ``apb_slverr`` as
       above.
     - The access is performed if a cycle of grid phase 1 comes while the
       synchronized request is still high, and then in the following cycle of
       phase 2. Otherwise it is dropped. It is never performed in part or
       twice. The transfer does not complete.
   * - Access performed
     - core done, acknowledge high, not yet seen by the ``pclk`` side
     - The reset returns every register to its reset value, so a write is
       lost. The transfer ends with ``apb_slverr`` and reads 0, or, if the
       acknowledge reached the ``pclk`` side first, completes normally. Either
       order is allowed.
     - The access stays done. The transfer does not complete, and read data
       is lost. The core drops the acknowledge when it sees the request low.
   * - Acknowledge seen
     - ``pclk`` side completing with ``apb_ready``
     - The transfer completes normally. The reset then returns every register
       to its reset value.
     - The access stays done. The transfer completes if the reset comes after
       the completing ``pclk`` edge, and does not otherwise.
   * - Request dropped
     - request low, acknowledge still high
     - The acknowledge falls at once, and the ``pclk`` side is ready for the
       next access, which ends with ``apb_slverr`` until the core is alive.
     - Nothing is lost. After the release the slave waits for the acknowledge
       to fall before its next request.

When both resets are asserted together, both sides return to idle. When both
are released within one ``pclk`` cycle of each other, the first access after
the releases is held with wait states and then performed.

Ports while in reset
--------------------

No port accepts a transfer while the logic behind it is in reset. The table
below lists each port group.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port group
     - Core in reset
     - APB side in reset
   * - hit input
     - words dropped, no tag, no counter change
     - unaffected
   * - primitive output
     - ``prim_valid`` and ``prim_data`` low
     - unaffected
   * - APB
     - accesses end with ``apb_slverr`` and change nothing
     - ``apb_ready`` low, accesses wait
   * - ``mbist_en``
     - ignored, and taken as a rise when the top leaves reset if high
     - unaffected
   * - ``mbist_done``, ``mbist_fail``
     - low
     - unaffected
   * - slice ports
     - ``cand_valid``, ``cand_best``, ``cand_second``, ``stat_parity`` and
       ``bist_fail`` low, inputs not acted on
     - unaffected

Scan chains
===========

The chains are inserted by the flow and stitched to the ports listed below.
Every chain holds at most 1,000 flops, and none crosses a slice boundary.

======================  ==================================  ==========
Bits                    Chains                              Clock
======================  ==================================  ==========
``4s`` to ``4s + 3``    the four chains of slice ``s``      ``clk``
16 to 18                the top's core-domain chains        ``clk``
19                      the APB slave's chain               ``pclk``
======================  ==================================  ==========

Scan shift runs with ``test_mode`` and ``scan_en`` at 1, ``mbist_en`` at 0
and both clocks at 50 MHz. In the RTL, ``scan_out`` bits 0 to 15 come from the
slices' ``scan_out`` and bits 16 to 19 are tied low, and ``scan_in`` bits 16
to 19 are not read.
