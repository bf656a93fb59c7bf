..
   ----------------------------------------------------------------------------
   power1.rst  Power breakdown of the sign-off power runs
   ----------------------------------------------------------------------------

==========================================
Run power1: power breakdown by group
==========================================

1 Breakdown of release 1.1
==========================

1.1 What was run
----------------

Release 1.1 is the layout of the signing run signoff_run6 (commit 867b387).
Its sign-off power runs of ``clct_slice`` and ``clct_top_eco1`` give
62.51 mW a slice and 270.77 mW for the core on the workload, in ``func`` mode
at the typical corner. Run power1 splits both figures into groups before any
clock gate is added. Every figure in this record comes from power1 on the
sign-off inputs of signoff_run6, unless it is marked as the plan's.

``scripts/power_breakdown.tcl`` reads exactly the inputs of the sign-off power
run of a level: the typical standard-cell Liberty and the macro views beside
that run's script, the final database, the typical extraction, the port loads
(``power/ports.sdc``) and the workload's activity (``activity/activity.tcl``).
It prints the tool's own ``report_power`` and writes each instance's power
with its kind. ``scripts/power_groups.py`` then sums the flops by register
group. Both levels were run with the target of ``mk/power.mk`` on one thread,
with ``POWER_SIGNOFF_DIR`` set to the folders ``signoff/clct_slice`` and
``signoff/clct_top_eco1`` of signoff_run6's build and ``POWER_DIR`` set to a
scratch folder, as shown below.

::

   make -f Makefile -f mk/power.mk power-breakdown POWER_LEVEL=clct_slice \
        POWER_SIGNOFF_DIR=<signoff_run6 build>/signoff/clct_slice POWER_DIR=<scratch>/clct_slice
   make -f Makefile -f mk/power.mk power-breakdown POWER_LEVEL=clct_top_eco1 \
        POWER_SIGNOFF_DIR=<signoff_run6 build>/signoff/clct_top_eco1 POWER_DIR=<scratch>/clct_top_eco1

The slice run took 19 s and the top run 16 s, and both ended with exit status 0.
Every clock sink was reached from ``clk`` or ``pclk`` (no flop was left off
the traced clocks).

1.2 Tool report
---------------

The sign-off power inputs define no clock, since ``ports.sdc`` holds only
port loads and drivers, and the activity file annotates every clock pin
directly. The tool's Clock row is therefore empty, the clock tree cells fall
in its Combinational row, and each flop's clock pin power stays in its
Sequential row. The slice's ``report_power`` reads as follows.

::

   Group                    Internal    Switching      Leakage        Total
                               Power        Power        Power        Power (Watts)
   ------------------------------------------------------------------------
   Sequential           1.278769e-02 2.359108e-04 1.614180e-06 1.302522e-02  20.8%
   Combinational        1.279303e-02 7.939075e-03 3.307788e-06 2.073542e-02  33.2%
   Clock                -4.474073e-10 0.000000e+00 1.209599e-09 7.621918e-10   0.0%
   Macro                2.874563e-02 7.005773e-06 1.584124e-06 2.875421e-02  46.0%
   Pad                  0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
   ------------------------------------------------------------------------
   Total                5.432636e-02 8.181992e-03 6.507935e-06 6.251485e-02 100.0%
                               86.9%        13.1%         0.0%

The top's report covers the top's own cells only. Its slices are hard macros
whose Liberty carries no power, and the sign-off run adds each slice's own
figure to the top's, so 20.71 mW + 4 x 62.51 mW gives 270.77 mW.

::

   Group                    Internal    Switching      Leakage        Total
                               Power        Power        Power        Power (Watts)
   ------------------------------------------------------------------------
   Sequential           8.247279e-03 4.574294e-04 1.637388e-06 8.706345e-03  42.0%
   Combinational        6.564647e-03 5.434488e-03 2.149738e-06 1.200129e-02  58.0%
   Clock                -7.591555e-10 0.000000e+00 3.568356e-09 2.809200e-09   0.0%
   Macro                0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
   Pad                  0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
   ------------------------------------------------------------------------
   Total                1.481184e-02 5.891919e-03 3.790604e-06 2.070755e-02 100.0%
                               71.5%        28.5%         0.0%

1.3 Power by kind
-----------------

The breakdown sorts each instance into one kind. The clock network is every
cell reached from the ``clk`` and ``pclk`` ports through cells that are not
flops or macros: buffers, inverters, clock gates, dummy loads and the antenna
diodes on clock nets. A flop's own clock pin power is internal power of the
flop and stays with the sequential kind, as in the tool's report. Macros are
the banks in the slice and the slices in the top. The sums agree with the
figures that the sign-off runs recorded. The table below gives them, and the
whole core as four slices and the top.

==================  ===========  ===========  ============  =====
Kind                Slice (mW)   Top own      Core (mW)     Core
                                 (mW)                       share
==================  ===========  ===========  ============  =====
banks               28.7542      0            115.0168      42.5%
flops               13.0252      8.7063       60.8071       22.5%
clock network       16.9900      10.6793      78.6393       29.0%
combinational       3.7454       1.3220       16.3036       6.0%
total               62.5148      20.7077      270.7668      100%
==================  ===========  ===========  ============  =====

A bank draws 7.19 mW, about 60 pJ a core cycle, since it is accessed in every
cycle. The flops' clock pins draw 12.26 mW of a slice's 13.03 mW of flop
power, so the clock network and the flop clock pins together take
135.2 mW, half of the core's power.

1.4 Clock network
-----------------

The table below splits the clock network by the role of each cell. A leaf
drives flop or macro clock pins. A dummy load drives nothing and is counted
with the cell that drives it, so the dummy loads on a leaf net belong to that
leaf.

=============================  ======  ===========  ======  ===========
Role                           Slice   Slice        Top     Top
                               cells   (mW)         cells   (mW)
=============================  ======  ===========  ======  ===========
leaf buffers                   428     10.0423      416     6.0359
dummy loads on leaf nets       207     0.6342       31      0.0233
trunk buffers                  201     5.9499       268     4.5674
dummy loads on trunk nets      25      0.3635       0       0
clock gates                    0       0            29      0.0527
total                          861     16.9900      744     10.6793
=============================  ======  ===========  ======  ===========

Every buffer that the clock tree synthesis and the flow's tap and delay steps
placed is an ``sg13g2_buf_16``, and only the four bank clock drivers and some
dummy loads are smaller. The ``sg13g2_buf_16`` cells are 649 of the slice's
861 clock cells and draw 16.31 mW, and 681 of the top's 744 with 10.57 mW. The slice's 380 ``clkbuf_leaf`` buffers draw 6.61 mW of internal
power, 17.4 uW each, while each drives a leaf net of about 34 fF (2.26 mW of
switching power). The 29 clock gates of the top's mask words and
configuration registers draw 1.8 uW each, and the 815 flops behind them
0.034 mW in all.

1.5 Slice register groups
-------------------------

Each leaf's power, with its dummy loads, is split equally among the clock
pins that it drives, and each flop's share is added to its group. Power above
the leaves is not split out. Clock-only is a flop's internal power with
every pin but its clock at rest, found in the same session after the table,
so that the rest of internal power belongs to data. The loads column comes
from the RTL of commit 867b387. The table below gives the groups of a slice
in mW.

==============================  =====  ====================  ========  ========  =========  =======  =======  =======
Group                           Flops  Loads                 Internal  Clock     Switching  Leakage  Leaf     Sum
                                                                       only                          share
==============================  =====  ====================  ========  ========  =========  =======  =======  =======
row assembly word0, word1       168    once a crossing       0.8634    0.8399    0.0071     0.0001   0.8811   1.7517
live row                        212    once a crossing       1.1098    1.0909    0.0020     0.0001   0.9812   2.0931
previous row, delayed 1         212    once a crossing       1.1052    1.0908    0.0021     0.0001   0.9881   2.0955
previous row, delayed 2         212    once a crossing       1.1052    1.0908    0.0022     0.0001   1.0051   2.1127
bank write data                 256    once a crossing       1.3353    1.3130    0.0082     0.0002   0.8148   2.1585
bank read data                  256    every cycle           1.3497    1.3134    0.0211     0.0002   0.7899   2.1609
bank address and enables        48     every cycle           0.3001    0.1951    0.0269     0.0000   0.1488   0.4759
channel BIST registers          96     every cycle, idle     0.5137    0.4993    0.0000     0.0001   0.2961   0.8098
engine                          584    every cycle           3.1273    2.9835    0.0640     0.0004   2.9178   6.1095
sorter                          107    once a crossing       0.5611    0.5147    0.0196     0.0001   0.4760   1.0568
                                       (106 flops)
window port register            87     every cycle           0.4774    0.4335    0.0527     0.0001   0.4782   1.0083
configuration port copies       46     every cycle, static   0.2392    0.2391    0.0000     0.0000   0.2568   0.4961
configuration crossing copies   64     once a crossing       0.3356    0.3316    0.0000     0.0000   0.2985   0.6342
BIST port registers             19     every cycle, idle     0.1006    0.0990    0.0000     0.0000   0.1172   0.2178
slot counter and fill counts    33     once a crossing       0.1588    0.1521    0.0021     0.0000   0.1100   0.2708
other                           16     every cycle           0.1052    0.0744    0.0279     0.0000   0.0735   0.2066
bank clock pins                 4      not a flop            0         0         0          0        0.0435   0.0435
all                             2,416                        12.7877   12.2611   0.2359     0.0016   10.6766  23.7018
==============================  =====  ====================  ========  ========  =========  =======  =======  =======

The clock network above the leaves adds 6.3134 mW, and the slice totals
62.5148 mW. The registers are found by their flattened names in the final
database (for example ``u_rows.word0[3]``, ``g_bank[2].u_channel.pin_din[17]``
and ``u_engine.g_key[5].merged_count[1]``). The channel BIST registers are
``pin_bist_*``, ``compare_*`` and ``bist_fail`` of each channel. The
configuration crossing copies are the lateness, offset and threshold settings
that ``u_control`` samples once a crossing, and the port copies are the
``port_lateness*``, ``port_offset``, ``port_threshold`` and
``port_parity_inject`` registers. A flop costs on average 5.07 uW at its
clock pin, 4.40 uW of leaf and 2.61 uW of the clock network above the
leaves.

1.6 Top register groups
-----------------------

The top's groups follow the same method. The RTL is that of commit 867b387
with the ``TRIGGER_COUNT`` patch of release 1.1. The table below gives them in
mW.

=============================  =====  ==========================  ========  ========  =========  =======  =======  =======
Group                          Flops  Loads                       Internal  Clock     Switching  Leakage  Leaf     Sum
                                                                            only                          share
=============================  =====  ==========================  ========  ========  =========  =======  =======  =======
input register                 259    every cycle                 1.4146    1.2806    0.0925     0.0002   0.9243   2.4316
alignment buffer               518    every cycle                 2.8107    2.5616    0.0516     0.0003   1.8674   4.7301
staging, slice 0               54     every cycle                 0.2918    0.2668    0.0075     0.0000   0.2221   0.5215
staging, slice 1               64     every cycle                 0.3437    0.3156    0.0279     0.0000   0.2630   0.6347
staging, slice 2               83     every cycle                 0.4509    0.4097    0.0503     0.0001   0.3472   0.8485
staging, slice 3               58     every cycle                 0.3197    0.2851    0.0510     0.0000   0.2203   0.5911
candidate register             114    every cycle, changes once   0.5868    0.5106    0.0508     0.0001   0.4497   1.0873
                                      a crossing
sorter result                  62     every cycle, changes once   0.3225    0.2662    0.0421     0.0000   0.2368   0.6014
                                      a crossing
primitive data                 32     every cycle, changes twice  0.2040    0.1498    0.0520     0.0000   0.1139   0.3700
                                      a crossing
prim_valid and trigger event   3      every cycle                 0.0253    0.0124    0.0240     0.0000   0.0253   0.0746
BIST address, data, expected   11     on a BIST operation         0.0569    0.0569    0.0000     0.0000   0.0433   0.1002
BIST controller other          56     every cycle, idle           0.2944    0.2894    0.0000     0.0000   0.2269   0.5214
hot-strip mask words           768    gated, on a write           0.0237    0.0052    0.0000     0.0005   0.0089   0.0331
configuration registers        47     gated, on a write           0.0005    0.0003    0.0001     0.0000   0.0006   0.0012
register file access and read  76     on an APB access            0.3891    0.3878    0.0002     0.0001   0.2995   0.6888
event counters                 64     every cycle, changes on an  0.3206    0.3148    0.0020     0.0000   0.2795   0.6021
                                      event
register file other            27     every cycle                 0.1426    0.1397    0.0000     0.0000   0.1050   0.2477
APB slave                      87     every ``pclk`` cycle        0.1862    0.1858    0.0002     0.0001   0.1697   0.3561
other                          11     every cycle                 0.0631    0.0541    0.0052     0.0000   0.0400   0.1084
slice clock pins               4      not a flop                  0         0         0          0        0.2158   0.2158
all                            2,394                              8.2473    7.4924    0.4574     0.0016   6.0592   14.7656
=============================  =====  ==========================  ========  ========  =========  =======  =======  =======

The clock network above the leaves adds 4.6201 mW, and the top's own cells
total 20.7077 mW. Synthesis merged the staging flops that overlapping windows
share and removed those of half-strips outside the chamber, so the four
staging groups hold 259 flops. The primitive data register holds a
primitive for one cycle and returns to zero in the next, so it changes twice a
crossing. The trigger event is high in 28% of the workload's cycles.

1.7 Against the plan's estimate
-------------------------------

The plan for release 1.2 (TROUTDALE-CLCT architecture, section 12, Release
1.2: clock gating for power) estimates the power from the kit's typical
Liberty. The estimate of savings below takes the model that a group that
loads once a crossing, once gated, keeps its clock in one cycle of three and
saves two thirds of its clock-only flop power and leaf share. The primitive
data register saves one third, and a group that never loads in ``func``
saves all of it. The clock network above the gates, the gates' own power and
the removed enable logic are left out. The table below compares the plan
with power1.

================================  ========================  ==============================
Item                              Plan                      power1 on signoff_run6
================================  ========================  ==============================
banks, 16                         about 140 mW, half        115.02 mW, 42.5%
flop clock power a slice          about 12.6 mW with the    12.26 mW at the clock pins,
                                  leaf tree, 5 uW a flop    10.68 mW of leaves, 6.31 mW
                                                            above them, 12.1 uW a flop
once-a-crossing flops a slice     1,180                     1,060 (rows of 212 bits)
saving a slice from them          about 4 mW                6.73 mW
saving in the top                 about 1 mW                0.52 mW
saving in all                     about 17 mW, 6.4%         27.44 mW, 10.1%
power after gating                at most 257.2 mW          about 243.3 mW
================================  ========================  ==============================

The four planned slice groups save 1.15 mW (word0, word1), 1.38 mW (live
row), 2.78 mW (both previous rows) and 1.42 mW (bank write data) a slice.
In the top, the sorter result saves 0.33 mW, the primitive data 0.09 mW and
the BIST address, data and expected value 0.10 mW. The plan's flop count for
the slice rows is that of synthesis. The placed rows are 212 bits wide, since
the flow removes the 40 bits a row that no template reads. The plan's clock
cost of a flop is less than half the measured one, mostly because the leaf
buffers are ``sg13g2_buf_16``, and its bank figure is too high. The saving
therefore grows, and the banks' share falls.

1.8 What was not run
--------------------

No gated design was built, so the savings in section 1.7 are estimates from
the breakdown, and a rebuilt clock tree will change the leaf shares. Only
the workload in ``func`` mode at the typical corner was broken down, as in
sign-off. The activity comes from a simulation without cell delays, so
glitch power is left out here as in the sign-off runs. The bank power rests
on the kit's typical bank Liberty and is an estimate in the same way.

2 Release 1.2 candidates
========================

Two runs of ``make signoff`` built the gated design of release 1.2, and
neither signed off (``runs/release-1.2.rst``). The sign-off power run of
each slice gives the figures below, at the workload in ``func`` mode at the
typical corner as in section 1. The power run of signoff_run8 wrote its
instances but no report, since the run was stopped, so its slice figure is
the sum of the instances. The split of signoff_run7 comes from ``make
power-breakdown POWER_LEVEL=clct_slice`` and ``POWER_LEVEL=clct_top`` in the
continuation of that run, which read its sign-off folders (exit status 0 at
09:53:40 and 09:53:55 UTC).

========================  =============  ======================  ============  =====
Figure (mW)               Release 1.1    signoff_run7            signoff_run8  Goal
                          signoff_run6   (8ef218e)               (706bd4b)
========================  =============  ======================  ============  =====
slice                     62.51          48.895                  50.71         56.0
slice clock network       16.99          9.018                   not split
slice flops               13.03          8.501                   not split
slice banks               28.75          28.754                  not split
slice combinational       3.75           2.622                   not split
top's own cells           20.71          20.475                  not built
core                      270.77         216.053                 not built     257.2
========================  =============  ======================  ============  =====

The breakdown's split of the slice equals the sign-off tool's own to the
last digit. Against release 1.1 a slice saves 13.62 mW in
signoff_run7, more than the 6.73 mW that section 1.7 estimated for the gates
alone. Release 1.2 also changed the clock tree buffers, so the two savings
are not separated here. Both slices meet the goal of 56.0 mW. The core
draws 216.05 mW in signoff_run7, under its goal of 257.2 mW and 54.71 mW
(20.2%) below release 1.1. The top's sign-off run counts each slice with
the 48.89 mW of its own run, so 20.47 mW + 4 x 48.89 mW gives the
216.05 mW that it recorded.

The top's ``report_power`` in signoff_run7 reads as follows.

::

   Group                    Internal    Switching      Leakage        Total
                               Power        Power        Power        Power (Watts)
   ------------------------------------------------------------------------
   Sequential           7.609588e-03 4.319260e-04 1.640051e-06 8.043154e-03  39.3%
   Combinational        7.069448e-03 5.359747e-03 2.200070e-06 1.243139e-02  60.7%
   Clock                -8.612459e-10 0.000000e+00 3.659078e-09 2.797832e-09   0.0%
   Macro                0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
   Pad                  0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
   ------------------------------------------------------------------------
   Total                1.467894e-02 5.791676e-03 3.843673e-06 2.047446e-02 100.0%
                               71.7%        28.3%         0.0%

The table below gives the kinds of section 1.3 for signoff_run7.

==================  ===========  ===========  ============  =====
Kind                Slice (mW)   Top own      Core (mW)     Core
                                 (mW)                       share
==================  ===========  ===========  ============  =====
banks               28.7541      0            115.0165      53.2%
flops               8.5007       8.0432       42.0458       19.5%
clock network       9.0184       11.2106      47.2841       21.9%
combinational       2.6215       1.2208       11.7069       5.4%
total               48.8947      20.4746      216.0533      100%
==================  ===========  ===========  ============  =====

The clock network by role is listed below against section 1.4. Dummy loads
are counted as there, on leaf nets and on trunk nets.

=============================  ======  ===========  ======  ===========
Role in signoff_run7           Slice   Slice        Top     Top
                               cells   (mW)         cells   (mW)
=============================  ======  ===========  ======  ===========
leaf buffers                   500     4.5198       452     5.8714
dummy loads on leaf nets       212     0.2998       57      0.1074
trunk buffers                  307     4.1047       293     5.1538
dummy loads on trunk nets      6       0.0010       0       0
clock gates                    18      0.0932       33      0.0780
total                          1,043   9.0184       835     11.2106
=============================  ======  ===========  ======  ===========

In the slice the leaf buffers fall from 10.04 to 4.52 mW and the trunk from
5.95 to 4.10 mW. The top's clock network rises from 10.68 to 11.21 mW with
91 more cells, so its own cells save only 0.23 mW. Its gated groups draw
the figures below in flop and leaf power, against section 1.6.

=============================  =====  ============  ============
Top group                      Flops  Release 1.1   signoff_run7
                                      (mW)          (mW)
=============================  =====  ============  ============
candidate register             114    1.0873        0.6424
sorter result                  62     0.6014        0.3328
primitive data                 32     0.3700        0.3463
BIST address, data, expected   11     0.1002        0.0002
=============================  =====  ============  ============

The four groups save 0.84 mW. The other groups of the top stay within
0.1 mW of section 1.6 each. The staging groups, which load in every cycle,
stay ungated.

3 The signing run signoff_run11
===============================

signoff_run11 (``runs/signoff_run11.rst``) built the slice with its gates in
the west side strip and one tap a region for the groups that span regions
(``runs/gating3.rst``). Its sign-off power checks give the groups below, at
the workload in ``func`` mode at the typical corner; the top's own cells are
the top's total less the four slices' figure, which its report counts as
macros.

========================  =============  ======================  =============  =====
Figure (mW)               Release 1.1    signoff_run7            signoff_run11  Goal
                          signoff_run6   (8ef218e)               (1b2f9f7)
========================  =============  ======================  =============  =====
slice                     62.51          48.895                  52.609         56.0
slice clock network       16.99          9.018                   12.647
slice flops               13.03          8.501                   8.510
slice banks               28.75          28.754                  28.754
slice combinational       3.75           2.622                   2.699
top's own cells           20.71          20.475                  20.741
core                      270.77         216.053                 231.178        257.2
========================  =============  ======================  =============  =====

The slice's clock network draws 3.63 mW more than in signoff_run7. ``make
power-breakdown POWER_LEVEL=clct_slice`` on the run's sign-off folder (exit
0 at 15:26:06 UTC, ``runs/excerpts/signoff_run11_power_slice.txt``) equals
the sign-off split to the last digit and puts the growth in the trunk: 762
trunk buffers draw 7.90 mW, against 307 and 4.10 mW in signoff_run7, while
the 946 leaf buffers draw 4.43 mW (500 and 4.52 mW). The gates in the west
strip and their per-region taps put the registers about 0.65 ns later at the
slow corner (clock latency 3.248 ns), and the tree builder matched the free
branches to them with delay buffers. The flops draw 8.51 mW, as in
signoff_run7 (8.50 mW). The core still draws 39.59 mW
(14.6%) less than release 1.1 and meets the goal of 257.2 mW; the slice
meets its goal of 56.0 mW.

4 The signing run signoff_run12
===============================

The signing run signoff_run12 (``runs/signoff_run12.rst``) rebuilt the slice
exactly as signoff_run11 did, so its power is the same: 52.6093 mW a slice,
12.6466 mW of it in the clock network, 8.5097 in the flops, 28.7543 in the
banks and 2.6986 in other cells. The top's hold round (43 hold buffers) and
the trimmed delay line (``sg13g2_buf_1`` in place of
``sg13g2_dlygate4sd1_1``) leave its own cells at 20.7585 mW against 20.7408
mW: clock network 11.4301 mW, flops 8.0374 mW and other cells 1.2910 mW.
``make power-breakdown POWER_LEVEL=clct_top`` on the run's sign-off folder
(exit 0 at 18:19:26 UTC) puts 5.7715 mW of it in the clock network above
the leaves. The core draws 231.1955 mW, 39.57 mW (14.6%) less than release
1.1, and meets the goal of 257.2 mW.
