<!-- ------------------------------------------------------------------------
     README.md  TROUTDALE-CLCT block repository
     ------------------------------------------------------------------------ -->

# TROUTDALE-CLCT

TROUTDALE-CLCT is the cathode-strip trigger core of one muon endcap chamber, in
IHP SG13G2 at 120.24 MHz. In every 25 ns bunch crossing it takes the six layers
of 128 half-strip comparator hits from the link deserializer, keeps 512
crossings of history in sixteen 512x64 SRAM banks, searches a prompt and two
delayed speed classes for track patterns, and returns the best two 16-bit
trigger primitives. Four hardened slices (`clct_slice`) stand in a row along
the north of the block and the top logic (`clct_top`) in a band along the
south, with both wide interfaces on the south edge.

![Routed top of release 1.2: four slices along the north, the south band's cells as density, hit and primitive pins on the south edge, APB and test pins on the west edge](doc/images/clct_top_routed_r12.png)

![Routed slice of release 1.2: four banks in one column, the channels between the bank pairs, the core region and the port strip along the south edge](doc/images/clct_slice_routed_r12.png)

The routed top and slice of release 1.2 in the signing run signoff_run12
(`make top-image`, `make slice-image`, pictures by
`scripts/layout_image.py`). The pictures of earlier releases stay in
`doc/images/`: release 1.1's top as `clct_top_eco1_routed.png`, and release
1.0's top and slice as `clct_top_routed.png` and `clct_slice_routed.png`.

**Status.** Release 1.2 adds clock gates for power in a new RTL revision,
built from RTL to GDS (section Release 1.2), and is signed off in the
signing run signoff_run12: one `make signoff` from an empty build (started
at commit 1089d1b and carried to 88ddbc0 before the changed files were
read, `runs/signoff_run12.rst`). Both levels ended in SIGNOFF PASS in their
whole runs (the slice with 29 checks passed, the top with 30) and in their
release runs, and every own check passed. The slice met setup by +0.034 ns
and hold by +0.080 ns with a port skew of 0.472 ns against 0.5 ns, the top
met setup by +0.310 ns and hold by +0.0633 ns, the slice clock pins stood
within 0.080 ns of their lead at both corners, and the block drew 231.20 mW
against the goal of 257.2 mW (release 1.1: 270.77 mW). One item stays open
in `tb/pending`: a surviving mutant of the slice that the locked bench
cannot see (section Open items). Release 1.1, which added the register
`TRIGGER_COUNT` as a functional ECO, was signed off in the signing run
signoff_run6 at commit 867b387 (`runs/release-1.1.rst`). Section Releases
names the commit and commands that rebuild each release.

## Targets and results

The table below compares the specification's targets with release 1.2 in
the signing run signoff_run12, built by one `make signoff` from an empty
build (commit 88ddbc0, `runs/signoff_run12.rst`, `runs/release-1.2.rst`),
and with release 1.1 in the
signing run signoff_run6 at commit 867b387 (`runs/release-1.1.rst`).
The RTL figures come from the bench (sign-off checks `bench` and
`gatesim`), the layout figures from the sign-off runs and the project's own
checks of each run. Release 1.0's figures are in `runs/release-1.0.rst`.
All layout figures rest on the kit's SRAM timing views, and power on its
typical views.

| Target | Limit | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Core clock, slow corner, setup, every mode | 8.3166 ns, WNS >= 0 | slice +0.034 ns, top +0.310 ns (sign-off, extracted); flat +0.034 ns | slice +0.219 ns, top +0.109 ns; flat +0.109 ns | sign-off runs, `make flat-timing` |
| Hold, every corner and mode | >= 0 | slice +0.080 ns at fast, top +0.0633 ns at fast (sign-off); flat +0.080 ns at fast, +0.254 ns at slow | slice +0.132 ns, top +0.021 ns; flat +0.064 ns at fast | sign-off runs, `make flat-timing` |
| Throughput | 3 cycles an evaluation | 3.000 | 3.000 | bench `test=workload` |
| Prompt latency | 18 cycles | 15, depth 2 | 15 (depth 2) | bench `test=workload` |
| Memory BIST, March C- on 16 banks | 6,000 cycles | 5,134 on RTL and on the routed netlists | 5,134 on RTL and on the routed netlists | bench `test=mbist`, `make bist-netlist` |
| Slice cells at first synthesis | about 17,000 | 15,863 | 17,546 (`NUM_TEMPLATES` = 3) | slice synthesis |
| Top's own cells | about 11,000 | 7,453 | 7,391 with `TRIGGER_COUNT` (the ECO added 166 cells to the layout) | top synthesis, sign-off `size` |
| Slice starting utilization | 54% | 53.4% | 53.3% | `make check-slice-floorplan` |
| Channels between slices | 40 um at most | 29.76 to 30.24 um | 29.76 to 30.24 um | `make check-top-floorplan` |
| Outline (goal) | slice 1,731,000 um2, top 8,190,000 um2 | 1,685,777 and 8,005,292 um2 | 1,726,532 and 8,172,704 um2 | sign-off `goals` |
| Scan chain length | 1,100 flops | 604 (slice), 770 (top `clk`) and 87 (`pclk`); every chain shifted on the routed netlists | 604, 781 and 87; every chain shifted on the routed netlists | `make scan-shift-slice`, `make scan-shift-top` |
| Bank clock advance | >= 0.85 ns slow, >= 0.35 ns fast | 2.234 ns slow, 0.962 ns fast | 1.050 ns slow, 0.453 ns fast | `make check-slice-clock` |
| Slice clock lead at the top | within 0.125 ns of the insertion | +0.035 to +0.080 ns at slow, -0.068 to -0.042 ns at fast | +0.006 to +0.081 ns slow, -0.095 to -0.040 ns fast | `make check-top-clock` |
| Functional macro path slack | 0.4 ns | 2.887 ns (bank 2 read data) | 1.776 ns (bank 2 read data) | `make check-macro-slack` |
| Static IR drop | 3% a rail, 1.5% a level | slice 0.098% VDD and 0.139% VSS, top 0.255% and 0.233% | slice 0.099% and 0.102%, top 0.291% and 0.223% | `make check-ir-split` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no TopMetal2 line is wider than 5 um (66 shapes) | no TopMetal2 line is wider than 5 um | `make check-tm2-spacing` |
| Antennas, kit deck without the diode exemption | ratio 200 (220 may stand) | no marker at either level | no marker at either level | `make check-antenna-strict` |
| Coverage of lines and branches | 90% | slice 100% of lines and 99.1% of branches, top 100% and 99.6% | 100% and 100% at both levels and on the patched top | sign-off `coverage` |
| Mutants caught | 85% all, 70% control | slice 29 of 30 and 18 of 20, top 29 of 30 and 18 of 20 | slice 30 of 30 and 18 of 20, patched top 29 of 30 and 18 of 20 | sign-off `mutants` |
| No control output unknown after reset | none | none in the four-state run | none in the four-state run | `make four-state` |
| Power at the workload (goal) | slice 56.0 mW, top 257.2 mW | 52.61 mW a slice, 231.20 mW in all | 62.5 mW a slice, 270.8 mW in all | sign-off `power`, `goals` |

The power goals are the project's own. The top's is 5% below release 1.1's
270.77 mW, and the slice's is release 1.1's 62.51 mW less the 6.73 mW that
run power1 expects the plan's gated groups to save (`runs/power1.rst`). The
specification sets no power limit.

## RTL freeze

The RTL was frozen at commit 23b3e3a. The slice synthesized to 17,546 cells
without synthesis buffers and 2,527 flops (2,416 once the flow has removed
the 111 row bits that no template reads), and the top to 6,829 cells and
2,376 flops. The placed slice's core was 964.80 x 1,746.36 um (die 980.16 x
1,761.48 um). From then on an RTL change needs a reason from a report, a
review or a failing test, and CI runs coverage at both levels. Three changes
have followed, listed below.

| Commit | Reason | Change |
|---|---|---|
| 92ba159 | failing test | the bank wrapper's idle-rule assertion is held off by the slice's reset port as well, which leaves the netlist as it was |
| 545a448 | release 1.1 | `TRIGGER_COUNT` folded into `rtl/top/clct_top.sv` and `rtl/top/clct_top_regfile.sv`, with the bench and model of release 1.1 |
| 8629cb1 | release 1.2, power report `runs/power1.rst` | clock gates, review findings P1 to P4 (`doc/design_review.rst`) |

The files that release 1.2 changes are listed below. Together with the
fold-in of release 1.1, `git diff 081ef3c..8629cb1 --stat -- rtl` counts 9
files, with 331 lines added and 87 removed.

| File | Gated registers |
|---|---|
| `rtl/slice/clct_slice_rows.sv` | row assembly words 0 and 1, live row, previous rows of both delayed classes |
| `rtl/slice/clct_slice_control.sv` | crossing settings, slot counter and class validity, fill counts |
| `rtl/slice/clct_slice_channel.sv` | bank write data, BIST address, background and compare of each bank |
| `rtl/slice/clct_slice_sorter.sv` | sorter stage 1 |
| `rtl/slice/clct_slice.sv` | BIST port registers, and `scan_en` to the gated blocks |
| `rtl/top/clct_top_sorter.sv` | candidate register, sort stage 1, `prim_data` |
| `rtl/top/clct_top_bist.sv` | March address counter, BIST address, background and expected value |
| `rtl/top/clct_top.sv` | `scan_en` to the sorter and the BIST controller |

At commit 8629cb1 the slice synthesizes to 14,537 cells without synthesis
buffers (1,326 buffers left out) and 2,527 flops, and `make
check-slice-floorplan` gives a starting utilization of 53.4% on the build
of that commit.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `top/`, `slice/` and `common/` wrappers |
| `model/`, `tb/` | reference model, the self-checking testbench, the slice's harness with its port assertions, planted faults in `tb/faults`, and the open items in `tb/pending` |
| `constraints/` | one SDC per level; `SIGNOFF_MODE` selects `func`, `mbist` or `shift` |
| `flow/` | Tcl flow per level on OpenROAD-flow-scripts, shared hooks in `flow/common` |
| `mk/` | make rules of the own simulation, timing and power checks |
| `scripts/` | the project's own checks and report helpers |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The flow needs the tools installed on the project's machines: the `signoff`
command, which is the project's sign-off, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
with its Python module, and the IHP SG13G2 kit in `$PDK_ROOT`. The SRAM views
and models are read from the kit in place.

## Use

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage of `clct_slice` and `clct_top`, the slice bench harness against the top's RTL, the slice through placement with the floorplan and constraint checks, and early sign-off of both levels, the top's against the placed slice's timing views |
| `make slice-place` | synthesis, floorplan, grid and placement of the slice |
| `make slice-eco`, `make slice-views` | the routed and repaired slice, and its hand-off views |
| `make top-place`, `make top-final`, `make top-eco`, `make top-views` | the top placed and routed against the routed slice's views, its hold repair round on the routed layout (the variant `eco`), and its hand-off views |
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty of each corner (one corner a session), netlists with and without supply pins, SPEF of each corner and the SDC of each mode |
| `make signoff` | both levels rebuilt to GDS, `signoff run --record` on `clct_slice` and `clct_top`, then the project's own checks |
| `make handoff RUN=NAME` | the views of both levels, sign-off's parasitics, flat timing and the simulation results in `build/handoff` with a manifest |
| `make power-breakdown POWER_LEVEL=LEVEL` | the sign-off power run of `clct_slice` or `clct_top` split into banks, flops, clock network and combinational cells, and the flops by register group, in `build/power/LEVEL` (`mk/power.mk`) |
| `make slice-image`, `top-image` | the pictures of the routed slice and top |
| `make check-slice-clock`, `check-top-clock`, `check-macro-slack`, `flat-timing` | bank clock advance, slice clock alignment at the top, functional bank path slack, flat timing across both levels in `func`, `mbist`, `shift` and scan capture, all on sign-off's extraction |
| `make scan-shift-slice`, `scan-shift-top`, `four-state`, `bist-netlist` | scan shift through every chain, the four-state reset run, March C- on the routed netlists |
| `make check-slice-floorplan`, `check-top-floorplan`, `check-tm2-spacing`, `check-ir-split` | floorplan, pin, scan and layer targets, TopMetal2 spacing and the IR-drop split |
| `make check-antenna-strict`, `check-macro-edge-area` | the kit's antenna deck without its diode exemption on both GDS files, and the Metal3 minimum area along the slice edges in the complete top GDS |

`.ci/run` calls `make ci`. The design is signed off only when a whole
`signoff run` ends in SIGNOFF PASS at both levels and the own checks pass
on the same build. `make signoff` took 1 hour 57 minutes in run
signoff_run6 and 2 hours 24 minutes in signoff_run12, where the slice's
whole run ended 1 hour 21 minutes after the start and the top's 1 hour 55
minutes after it, with the slice's three ECO rounds and their scores taking
about 35 minutes and the top's hold round and scores about 10 minutes at 8
threads. `make own-checks` repeats the own checks on the built levels. `make power-breakdown` reads the sign-off run's folder
(`POWER_SIGNOFF_DIR`, `build/signoff/LEVEL` by default), so it follows
`make signoff`. The south band's rows are cut into pieces of at most 250 um
(`TOP_BAND_PIECE_UM`, 236 um in releases 1.0 and 1.1). With full rows
(`TOP_BAND_PIECE_UM=0`) the top's latch-up deck alone took nearly four
hours (`runs/top_drc.rst`). `build/` is the work folder of every target and
is not committed.

## Releases

Each release is rebuilt from its own commit, from a clean checkout with an
empty `build/`, as listed below. NAME is the run name that the hand-off
manifest records.

| Release | Signing run | Check out | Commands | Gathers |
|---|---|---|---|---|
| 1.0 | signoff_run3 | b065d87 (records up to 7902299) | `make signoff`, then `make handoff RUN=NAME` | the slice and the top |
| 1.1 | signoff_run6 | 081ef3c (layout and scripts of 867b387) | `make signoff`, then `make views` and `make handoff RUN=NAME` | the slice and the ECO'd top |
| 1.1, release 1.0 from the same build | signoff_run6 | 081ef3c | after the above, `make own-checks`, then `make handoff-1.0 RUN=NAME` | the slice and release 1.0's top, which the ECO started from |
| 1.2 | signoff_run12 | the release commit, which adds only records to 88ddbc0 (runs 7 to 11 failed) | `make signoff`, then `make views` and `make handoff RUN=NAME` | the slice and the top |

At commit 081ef3c `make signoff` ends with the own checks of the ECO'd top,
and `make handoff-1.0` takes its flat timing and simulation results from
the last own checks, so `make own-checks` first runs them on release 1.0's
top. Commit 081ef3c adds only records to 867b387, and commits d3ebe5c to
7902299 add only records to b065d87.

## Release 1.2

Release 1.2 lowers the power at the workload by clock gating, with the
function, port timing, modes and every other target of release 1.1
unchanged (TROUTDALE-CLCT Specification, section Clock gating). It is a new RTL revision
built from RTL to GDS, not an ECO, and it includes `TRIGGER_COUNT`. The
power breakdown of release 1.1 (run power1, `runs/power1.rst`) put half of
the core's 270.77 mW in the clock network and the flops' clock pins. The
changes against release 1.1 are listed below.

| Part | Change |
|---|---|
| RTL | clock gates (`clct_clock_gate`, `sg13g2_slgcp_1`) on every slice register group that loads at most once a crossing or never in `func`, and on the top's candidate register, sort stage 1, `prim_data` and BIST operation registers, without the enable multiplexers that stood in front of them |
| Clock tree | `sg13g2_buf_8` with `sg13g2_buf_4` at the leaves from the tree builder (`CTS_ARGS` in `flow/*/config.mk`, run cts1), where release 1.1 used `sg13g2_buf_16` (`runs/power1.rst`). The roots and the top's slice trunk stay `sg13g2_buf_16`. Each gate stands at the root of its own subtree, which `flow/common/clock_balance.tcl` balances with the taps' subtrees. In the slice each gate stands in the west side strip at its registers' height, and a group that spans regions has one tap a region there (`flow/clct_slice/clock_taps.tcl`, runs gatestrip1 and gating3). |
| Outline | the slice outline derived again at 54% from the smaller netlist, which changes the slice's LEF and the top's outline. Pins, pin order and pin edges are those of release 1.1. |
| ECO rounds | the two smallest buffers left out while slew and setup are repaired (`flow/common/eco.tcl`, run gating1); nets that repair makes or changes are timed with wires estimated from placement; each of the three rounds is scored in `func`, `mbist` and `shift` at both corners, and the best one becomes the variant `eco` (`scripts/eco_score.tcl`, `scripts/eco_choice.py`, `runs/gating3.rst`) |
| Top's routed repair | the delay-line trim after detailed routing may put any delay cell or buffer that fits a stage's place (`flow/clct_top/clock_trim.tcl`), and one hold round with the fast corner alone on the routed top (`flow/clct_top/eco_hold.tcl`) is scored against the routed top before it, the better one becoming the variant `eco` (`make top-eco`, runs toptrim1 and tophold1, `runs/tophold1.rst`) |
| Sign-off | power goals of 56.0 mW a slice and 257.2 mW in all (`signoff/*.toml`), and no ECO configuration |

The figures of release 1.2 against release 1.1 are listed below.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Power at the workload, slice and all (mW) | 62.5 and 270.8 | 52.61 a slice and 231.20 in all (signoff_run12) |
| Slice die (um) | 980.16 x 1,761.48 | 980.16 x 1,719.90 (signoff_run12) |
| Top die (um) | 4,026.24 x 2,029.86 | 4,026.24 x 1,988.28 (signoff_run12) |
| Top setup and hold slack, sign-off (ns) | +0.109 and +0.021 | +0.310 and +0.0633 (signoff_run12) |

`runs/release-1.2.rst` compares every figure of the targets table and the
power of each group, and `doc/integration.rst` (section Release 1.2) states
which views change.

## Release 1.1

Release 1.1 was release 1.0's routed top with the ECO of `make top-eco` at
commit 867b387 (`runs/eco1.rst`), signed off in signoff_run6
(`runs/release-1.1.rst`). It added `TRIGGER_COUNT` at 0x03C (Interface Specification, section Trigger
counter) with 18 flops and 148 other cells in free sites of the band. No
start cell was removed, moved or resized, and ports, pins, pin order and
outline were those of release 1.0. The RTL, testbench and model changes
were patches in `eco/eco1`, and the sign-off configuration was
`signoff/clct_top_eco1.toml` with the top's limits. Against release 1.0 the
top's setup slack went from +0.111 to +0.109 ns, its hold slack at fast
stayed at +0.021 ns, and the slice clock pins stayed within 0.095 ns of
their lead. The netlists, Liberty views, SPEF and GDS of the top changed,
and its LEF, pins and SDCs did not. `signoff run --release` ended in
SIGNOFF PASS on all three configurations after the signing run, and `make
handoff RUN=signoff_run6` gathered release 1.1 with its checksums. Commit
545a448 folded the change into `rtl/`, `tb/` and `model/` and retired the
ECO flow, its patches and the configuration `clct_top_eco1`.

## Release 1.0

Release 1.0 is the layout built at commit b065d87 by the signing run
signoff_run3 (`runs/release-1.0.rst`), released as signed off. In that one
`make signoff` the whole runs end in SIGNOFF PASS at both levels and every
own check passes, and `signoff run --release` then ends in SIGNOFF PASS at
both levels: the slice with 30 checks and the top with 31, whose DRC reads
the kit's main rules, since a release of over 10,000 cells leaves the extra
rules out. `make handoff RUN=signoff_run3` gathers 43 files (267 MB) with their
checksums.

## Open items

Open items stand in `tb/pending`, which holds the row below.

| Key | Item | Test that would catch it |
|---|---|---|
| `slice-mutant-15` | draw 15 of the slice's mutants (`!core_rst_n` stuck at 1 in the enable of the BIST port register gate, `rtl/slice/clct_slice.sv` line 142) survives: the gate then stays open, which changes no register value, port or cycle, only power, so the locked bench cannot see it (`runs/mutants.rst`) | a bench check that counts the edges of each gated clock outside its enable, or a power bound per gate |

The weaknesses below stand from releases 1.0, 1.1 and 1.2, each with its
run. Release 1.2's figures for them are in `runs/release-1.2.rst`.

- The top's registers arrive 0.05 to 0.10 ns before the slices' at the
  fast corner, since one delay line serves both corners (`runs/top_run2.rst`).
- The slice clock pins' lead is judged only on the routed top. Up to
  release 1.1 the delay line was trimmed in steps of 0.08 ns at slow and the
  pins stood up to 0.095 ns off it against a tolerance of 0.125 ns
  (`runs/signoff_run2.rst`); in release 1.2 a stage may also take a buffer,
  and the pins stood up to 0.080 ns off (`runs/signoff_run12.rst`).
- The top's share of static IR drop rose from 0.125% to 0.291% with the
  band's rows cut, at clock buffers on the bottom row (`runs/signoff_run2.rst`).
- A clear or a read of `TRIGGER_COUNT` can never meet its increment in one
  cycle, since the increment falls in grid phase 1 and clears and reads in
  phase 2, so the bench covers the nearest cases and the mutant of the
  shared counter that drops a clear's own increment is seen through the
  other three counters only (`runs/eco1.rst`, `runs/mutants.rst`).
- The slice's bench runs the top's bench against a harness that copies
  `clct_top.sv`, which CI holds equal to the RTL.
- The mutant survivors are argued in `runs/mutants.rst`.
- `test=parity` ends with core resets while the banks flag parity. That
  case came after release 1.2's signing run, signoff_run12, so it has run
  on the RTL of both levels but not yet on their synthesized or routed
  netlists (`runs/mutants.rst`, section Parity flag reset).
- A scan capture cycle is timed at the scan clock only (flat timing's mode
  `capture`) and is not simulated.
- The flow's own mode `flow` leaves `test_mode` and `scan_en` free, so the
  flow's final reports show shift-only test-pin paths timed at the
  functional period. Sign-off times them in `shift`, where they meet.
- Power comes from a workload simulation without cell delays, so glitch
  power is left out, and the bank power rests on the kit's typical bank
  Liberty (`runs/power1.rst`).
- The top's routed hold round loads the fast corner alone, so it does not
  see setup at slow; the round's score and sign-off judge that afterwards
  (setup +0.310 ns in signoff_run12, +0.346 ns before the round). The
  slice meets setup at sign-off by +0.034 ns (`runs/signoff_run12.rst`).
