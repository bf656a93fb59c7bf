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

![Routed top of release 1.1: four slices along the north with 30 um channels, the south band's cells as density with the ECO's cells marked, hit and primitive pins on the south edge, APB and test pins on the west edge](doc/images/clct_top_eco1_routed.png)

The routed top of release 1.1 in the signing run signoff_run6, with the
cells that the ECO added marked (`make top-eco`, picture by
`scripts/layout_image.py --mark`). Release 1.0's top is
`doc/images/clct_top_routed.png`, and the slice picture
(`doc/images/clct_slice_routed.png`) shows its four banks, the channels
between them and the core region.

**Status.** Release 1.1 adds the register `TRIGGER_COUNT` as a functional
ECO on the routed top of release 1.0 (section Release 1.1). The signing run
signoff_run6 is one call of `make signoff` at commit 867b387, from a fresh
clone with an empty `build/` and an empty HOME, which rebuilds the slice,
release 1.0's top and the ECO'd top (`runs/signoff_run6.rst`). In it the whole sign-off runs end in SIGNOFF PASS at all three configurations
(`clct_slice` 29 checks, `clct_top` 30, `clct_top_eco1` 31, whose DRC reads
the kit's main and extra rules and found no marker), every own check passes
on the slice and the ECO'd top, and the release runs of all three then end
in SIGNOFF PASS. Release 1.1 is signed off.
`signoff/pending` is empty.

## Targets and results

The table below compares the specification's targets with the delivered
top of release 1.1 in the signing run signoff_run6, built by `make signoff`
at commit 867b387 (`runs/signoff_run6.rst`). The RTL figures come from the
bench of the patched design (sign-off checks `bench` and `gatesim` of
`clct_top_eco1`), the layout figures from the sign-off runs and the
project's own checks of that run. Release 1.0's figures are in
`runs/release-1.0.rst`. All layout figures rest on the kit's SRAM timing
views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, setup, every mode | 8.3166 ns, WNS >= 0 | slice +0.219 ns, top +0.109 ns (sign-off, extracted); flat +0.109 ns | sign-off runs, `make flat-timing` |
| Hold, every corner and mode | >= 0 | slice +0.132 ns, top +0.021 ns (sign-off); flat +0.064 ns at fast | sign-off runs, `make flat-timing` |
| Throughput | 3 cycles an evaluation | 3.000 | bench `test=workload` |
| Prompt latency | 18 cycles | 15 (depth 2) | bench `test=workload` |
| Memory BIST, March C- on 16 banks | 6,000 cycles | 5,134 on RTL and on the routed netlists | bench `test=mbist`, `make bist-netlist` |
| Slice cells at first synthesis | about 17,000 | 17,546 (`NUM_TEMPLATES` = 3) | slice synthesis |
| Top's own cells | about 11,000 | 6,829 in release 1.0, 7,391 with the patch (the ECO adds 166 cells to the layout) | top synthesis, sign-off `size` |
| Slice starting utilization | 54% | 53.3% | `make check-slice-floorplan` |
| Channels between slices | 40 um at most | 29.76 to 30.24 um | `make check-top-floorplan` |
| Outline (goal) | slice 1,731,000 um2, top 8,190,000 um2 | 1,726,532 and 8,172,704 um2 | sign-off `goals` |
| Scan chain length | 1,100 flops | 604 (slice), 781 (top `clk`, chain 17 with the ECO's 18 flops), 87 (`pclk`); every chain shifted on the routed netlists | `make scan-shift-slice`, `make scan-shift-top` |
| Bank clock advance | >= 0.85 ns slow, >= 0.35 ns fast | 1.050 ns slow, 0.453 ns fast | `make check-slice-clock` |
| Slice clock lead at the top | within 0.125 ns of the insertion | +0.006 to +0.081 ns slow, -0.095 to -0.040 ns fast | `make check-top-clock` |
| Functional macro path slack | 0.4 ns | 1.776 ns (bank 2 read data) | `make check-macro-slack` |
| Static IR drop | 3% a rail, 1.5% a level | slice 0.099% VDD and 0.102% VSS, top 0.291% and 0.223% | `make check-ir-split` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no TopMetal2 line is wider than 5 um | `make check-tm2-spacing` |
| Antennas, kit deck without the diode exemption | ratio 200 (220 may stand) | no marker at either level | `make check-antenna-strict` |
| Coverage of lines and branches | 90% | 100% and 100% at both levels and on the patched top | sign-off `coverage` |
| Mutants caught | 85% all, 70% control | slice 30 of 30 and 18 of 20, patched top 29 of 30 and 18 of 20 | sign-off `mutants` |
| No control output unknown after reset | none | none in the four-state run | `make four-state` |
| Power at the workload | none | 62.5 mW a slice, 270.8 mW in all | sign-off `power` |
| ECO changes (goal) | cells removed and moved 0, added 200 and nets rerouted 450 at most | 166 added, 366 nets rerouted, none removed, moved or resized | sign-off `frozen`, `goals` of `clct_top_eco1` |

## RTL freeze

The RTL is frozen at commit 23b3e3a. The slice synthesizes to 17,546 cells
without synthesis buffers and 2,527 flops (2,416 once the flow has removed
the 111 row bits that no template reads), and the top to 6,829 cells and
2,376 flops. The placed slice's core is 964.80 x 1,746.36 um (die 980.16 x
1,761.48 um). From here on an RTL change needs a reason from a report, a
review or a failing test, and CI runs coverage at both levels. One change
has followed, for a failing test: the bank wrapper's idle-rule assertion is
held off by the slice's reset port as well (commit 92ba159), which leaves the
netlist as it was.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `top/`, `slice/` and `common/` wrappers |
| `model/`, `tb/` | reference model, the self-checking testbench, and the slice's harness with its port assertions |
| `constraints/` | one SDC per level; `SIGNOFF_MODE` selects `func`, `mbist` or `shift` |
| `flow/` | Tcl flow per level on OpenROAD-flow-scripts, shared hooks in `flow/common` |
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
| `make ci` | the test command: lock, design, bench, mutants and coverage of both levels and of the patched top `clct_top_eco1`, the slice bench harness against the top's RTL, the slice through placement with the floorplan and constraint checks, and early sign-off of both levels and of the patched top, the top's against the placed slice's timing views |
| `make slice-place` | synthesis, floorplan, grid and placement of the slice |
| `make slice-eco`, `make slice-views` | the routed and repaired slice, and its hand-off views |
| `make top-place`, `make top-final`, `make top-views` | the top placed and routed against the routed slice's views, and its hand-off views |
| `make eco-src`, `make top-eco`, `make top-eco-views` | the patched RTL, testbench and model in `build/eco1/src`, the ECO on release 1.0's routed top, and the ECO'd top's views in `build/clct_top/views_eco1` |
| `make views` | the hand-off views of both levels and of the ECO'd top: GDS, LEF, Liberty of each corner (one corner a session), netlists with and without supply pins, SPEF of each corner and the SDC of each mode |
| `make signoff` | the slice, release 1.0's top and the ECO'd top rebuilt to GDS, `signoff run --record` on `clct_slice`, `clct_top` and `clct_top_eco1`, then the project's own checks on the slice and the ECO'd top |
| `make handoff RUN=NAME` | release 1.1: the slice's and the ECO'd top's views, sign-off's parasitics, flat timing and the simulation results in `build/handoff` with a manifest; `make handoff-1.0` gathers release 1.0 |
| `make check-slice-clock`, `check-top-clock`, `check-macro-slack`, `flat-timing` | bank clock advance, slice clock alignment at the top, functional bank path slack, flat timing across both levels in `func`, `mbist`, `shift` and scan capture, all on sign-off's extraction |
| `make scan-shift-slice`, `scan-shift-top`, `four-state`, `bist-netlist` | scan shift through every chain, the four-state reset run, March C- on the routed netlists |
| `make check-slice-floorplan`, `check-top-floorplan`, `check-tm2-spacing`, `check-ir-split` | floorplan, pin, scan and layer targets, TopMetal2 spacing and the IR-drop split |
| `make check-antenna-strict`, `check-macro-edge-area` | the kit's antenna deck without its diode exemption on both GDS files, and the Metal3 minimum area along the slice edges in the complete top GDS |

`.ci/run` calls `make ci`. The design is signed off only when a whole
`signoff run` ends in SIGNOFF PASS at every configuration and the own checks
pass on the same build. `make signoff` took 1 hour 57 minutes on 8 threads in run
signoff_run6. `make own-checks` repeats the own checks on release 1.0's top,
and `make signoff` runs them on the ECO'd top with the settings `ECO_VARS`
of the Makefile. Release 1.0 is rebuilt by the same `make` from the same
RTL, testbench, model, constraints and flow scripts, which release 1.1
leaves unchanged. The
south band's rows end every 236 um (`TOP_BAND_PIECE_UM`, 250 by default);
with full rows (`TOP_BAND_PIECE_UM=0`) the top's latch-up deck alone took
nearly four hours (`runs/top_drc.rst`). `build/` is the work folder of
every target and is not committed.

## Release 1.1

Release 1.1 is release 1.0's routed top with the ECO of `make top-eco`
(`runs/eco1.rst`), signed off in signoff_run6 (`runs/release-1.1.rst`). It
adds `TRIGGER_COUNT` at 0x03C (Interface Specification, section Trigger
counter) with 18 flops and 148 other cells in free sites of the band. No
start cell is removed, moved or resized, and ports, pins, pin order and
outline are those of release 1.0. The RTL, testbench and model changes are
the patches in `eco/eco1`, the sign-off configuration is
`signoff/clct_top_eco1.toml`, and its limits are the top's. Against
release 1.0 the top's setup slack goes from +0.111 to +0.109 ns, its hold
slack at fast stays at +0.021 ns, and the slice clock pins stay within
0.095 ns of their lead. The netlists, Liberty views, SPEF and GDS of the top
change; its LEF, pins and SDCs do not (`doc/integration.rst`).
`signoff run --release` ends in SIGNOFF PASS on all three configurations
after the signing run, and `make handoff RUN=signoff_run6` gathers release
1.1 with its checksums.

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

`signoff/pending` is empty. In release 1.1 a clear or a read of
`TRIGGER_COUNT` can never meet its increment in one cycle, since the
increment falls in grid phase 1 and clears and reads in phase 2, so the
bench covers the nearest cases and the mutant of the shared counter that
drops a clear's own increment is seen through the other three counters only
(`runs/eco1.rst`, `runs/mutants.rst`). The check-top-floorplan target reads
release 1.0's floorplan and placement for release 1.1, which the ECO keeps,
and the ECO'd chains are checked by `make scan-shift-top`. Weaknesses of
release 1.0, which stand in 1.1, are stated with their runs: the
top's registers arrive 0.05 to 0.10 ns before the slices' at the fast
corner, since one delay line serves both corners (`runs/top_run2.rst`); the
slice clock pins' lead is judged only on the routed top, where the delay
line is trimmed in steps of 0.08 ns at slow, and the pins stand up to
0.095 ns off it against a tolerance of 0.125 ns (`runs/signoff_run2.rst`);
the top's share of static IR drop rose from 0.125% to 0.291% with the
band's rows cut, at clock buffers on the bottom row (`runs/signoff_run2.rst`);
the slice's bench runs the top's bench against a harness that copies
`clct_top.sv`, which CI holds equal to the RTL; the mutant survivors are
argued in `runs/mutants.rst`; and a scan capture cycle is timed at the scan
clock only (flat timing's mode `capture`) and is not simulated. The flow's
own mode `flow` leaves `test_mode` and `scan_en` free, so the flow's final
reports show shift-only test-pin paths timed at the functional period;
sign-off times them in `shift`, where they meet.
