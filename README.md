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

![Routed slice: four banks in one column, channels between each pair, the core region in the middle](doc/images/clct_slice_routed.png)

The routed slice of run trial5, after its repair on the routed database. The
routed top of run top_run1 is in `doc/images/clct_top_routed.png`.

**Status.** The design is not signed off. The RTL is frozen (section RTL
freeze). The slice is routed to a GDS, and its whole sign-off run ends in
SIGNOFF PASS (run trial5). The top is routed to a GDS against the slice's
views, and its sign-off runs (run top_run1) pass every check but one: the
kit's DRC deck has not run to its end on the top's GDS. Flat timing
across both levels meets setup in every mode and corner but misses hold by up
to 0.038 ns on hit input registers. Every open item stands in
`signoff/pending` with its figure.

## Targets and results

The table below compares the specification's targets with what has been
measured. The RTL figures come from the bench (sign-off checks `bench` and
`gatesim`), and the layout figures from the runs named in the last column
(`runs/`). All layout figures rest on the kit's SRAM timing views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, setup, every mode | 8.3166 ns, WNS >= 0 | slice +0.096 ns, top +0.348 ns (sign-off, extracted); flat +0.097 ns | trial5, top_run1, `make flat-timing` |
| Hold, every corner and mode | >= 0 | slice +0.120 ns, top +0.036 ns (sign-off); flat -0.038 ns on a hit input register | trial5, top_run1, `make flat-timing` |
| Throughput | 3 cycles an evaluation | 3.000 | bench `test=workload` |
| Prompt latency | 18 cycles | 15 (depth 2) | bench `test=workload` |
| Memory BIST, March C- on 16 banks | 6,000 cycles | 5,134 on RTL and on the top's routed netlist | bench `test=mbist`, `make bist-netlist` |
| Slice cells at first synthesis | about 17,000 | 17,530 (`NUM_TEMPLATES` = 3) | trial5 synthesis |
| Top's own cells | about 11,000 | 6,829 | top_run1 synthesis |
| Slice starting utilization | 54% | 53.4% | trial5 |
| Channels between slices | 40 um at most | 29.8 to 30.2 um | top_run1, `make check-top-floorplan` |
| Scan chain length | 1,100 flops | 604 (slice), 763 (top `clk`), 87 (`pclk`); every chain shifted on the routed netlists | `make scan-shift-slice`, `make scan-shift-top` |
| Bank clock advance | >= 0.85 ns slow, >= 0.35 ns fast | 1.029 ns slow, 0.414 ns fast | trial5, `make check-slice-clock` |
| Functional macro path slack | 0.4 ns | 1.754 ns (bank 2 read data) | trial5, `make check-macro-slack` |
| Static IR drop | 3% a rail, 1.5% a level | slice 0.088% VDD and 0.096% VSS, top 0.149% and 0.140% | top_run1, `make check-ir-split` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no TopMetal2 line is wider than 5 um | `make check-tm2-spacing` |
| Coverage of lines and branches | 90% | 100% and 100% at both levels | `signoff --only coverage` |
| No control output unknown after reset | none | none in the four-state run | `make four-state` |

## RTL freeze

The RTL is frozen at commit 23b3e3a. The slice synthesizes to 17,530 cells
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
| `model/`, `tb/` | reference model and the self-checking top-level testbench |
| `constraints/` | one SDC per level; `SIGNOFF_MODE` selects `func`, `mbist` or `shift` |
| `flow/` | Tcl flow per level on OpenROAD-flow-scripts, shared hooks in `flow/common` |
| `scripts/` | the project's own checks and report helpers |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The flow needs the tools installed on the project's machines: the `signoff`
command, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. The
SRAM views and models are read from the kit in place.

## Use

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage of both levels, the slice through placement with the floorplan and constraint checks, and early sign-off of both levels |
| `make slice-place`, `make top-place` | synthesis, floorplan, grid and placement of a level |
| `make slice-eco`, `make slice-views` | the routed and repaired slice, and its LEF, Liberty (one corner a session), GDS, netlist, SPEF and mode SDCs |
| `make top-final`, `make top-views` | the routed top and its hand-off views |
| `make views` | the hand-off views of both levels |
| `make signoff` | every level rebuilt to GDS, `signoff run` on each with `--record`, then the project's own checks |
| `make check-slice-clock`, `check-macro-slack`, `flat-timing` | bank clock advance, functional bank path slack, flat timing across both levels |
| `make scan-shift-slice`, `scan-shift-top`, `four-state`, `bist-netlist` | scan shift through every chain, the four-state reset run, March C- on the routed netlists |
| `make check-slice-floorplan`, `check-top-floorplan`, `check-tm2-spacing`, `check-ir-split` | floorplan, pin, scan and layer targets, TopMetal2 spacing and the IR-drop split |

`.ci/run` calls `make ci`. The design is signed off only when a whole
`signoff run` ends in SIGNOFF PASS at both levels and the own checks pass.
`build/` is the work folder of every target and is not committed.

## Open items

Open items are listed in `signoff/pending`, and the project's own checks that
fail are listed there under keys without a colon. They are the top's DRC
run and the hold misses of flat timing. The remaining mutant survivors and a bench-side
weakness (slice draw 8 shows only at a slice port that the top bench does not
watch) are argued in `runs/mutants.rst`. The flow's own mode `flow` leaves
`test_mode` and `scan_en` free, so the flow's final reports show shift-only
test-pin paths timed at the functional period; sign-off times them in `shift`,
where they meet.
