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

![Placed slice: four banks in one column, the core region between the pairs](doc/images/clct_slice_placed.png)

The placed slice (run trial1). The routed slice of run trial2 is in
`doc/images/clct_slice_routed.png`.

**Status.** The design is not signed off. The RTL, reference model and
testbench are complete at full size and pass every bench run. Both levels are
placed on their designed floorplans, and the slice is routed to a GDS with no
router violation, but it misses setup at the slow corner by 1.877 ns in its
sign-off run (run trial2). The top has not been routed, and no whole
sign-off run of a layout has passed. RTL freeze has not been declared.

## Targets and results

The table below compares the specification's targets with what has been
measured. The RTL figures come from the bench on commit e8780ff, and the
layout figures from the runs named in the last column (`runs/`). Figures from
placement use ideal clocks and estimated wires, and all layout figures rest on
the kit's SRAM timing views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, setup | 8.3166 ns, WNS >= 0 | slice -1.877 ns routed and extracted (sign-off run), top -0.051 ns at placement | trial2, trial1 |
| Hold, every corner and mode | >= 0 | slice met in the sign-off run | trial2 |
| Throughput | 3 cycles an evaluation | 3.000 | bench `test=workload` |
| Prompt latency | 18 cycles | 15 (depth 2) | bench `test=workload` |
| Memory BIST, March C- on 16 banks | 6,000 cycles | 5,135 | bench `test=mbist` |
| Slice cells at first synthesis | about 17,000 | 17,278 (`NUM_TEMPLATES` = 3) | trial2 synthesis |
| Top's own cells | about 11,000 | 6,724 | trial2 synthesis |
| Slice starting utilization | 54% | 54.0% | trial2 |
| Channels between slices | 40 um at most | 29.8 to 30.2 um | trial1 |
| Scan chain length | 1,100 flops | 604 (slice), 763 (top `clk`), 87 (`pclk`) | trial2, trial1 |
| Bank clock advance | >= 0.85 ns slow, >= 0.35 ns fast | 1.112 ns slow, 0.453 ns fast | trial2, `make check-slice-clock` |
| Functional macro path slack | 0.4 ns | not measured on the routed slice yet | |
| Coverage of lines and branches | 90% | 100% and 99.3% | `signoff --only coverage` |
| Slice sign-off checks other than timing | see `signoff help checks` | DRC (the kit's deck, without density), LVS, IR drop, grid, routing, antennas, gate simulation, crossings and equivalence pass; slew and capacitance miss | trial2 |
| Flat timing, scan shift and four-state simulations | see the specification | not run | |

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
`read_slang`, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The
SRAM views and models are read from the kit in place.

## Use

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants of both levels, the slice through placement with the floorplan and constraint checks, and early sign-off of both levels |
| `make slice-place`, `make top-place` | synthesis, floorplan, grid and placement of a level |
| `make slice-final`, `make slice-views` | the routed slice, and its LEF, Liberty, GDS and netlist for the top |
| `signoff run signoff/clct_slice.toml` | the sign-off run of a level |

`.ci/run` calls `make ci`. The design is signed off only when a whole
`signoff run` ends in SIGNOFF PASS at both levels. `build/` is the work folder of every target and is
not committed.

## Open items

Open items are listed in `signoff/pending`. The main ones are the slice's
setup miss after routing, the top's clock tree and routing, the hand-off views
of the top, the whole sign-off runs of both layouts, flat timing across both
levels, the scan shift and four-state simulations, the macro-path slack script,
and better tests for the mutants that survived (`runs/mutants.rst`).
