# Vinson-TC

Vinson-TC is the L1 texture cache of one shader core of a mobile GPU, in ASAP7 at 1.125 GHz. Four request ports from the texture unit reach four identical slices through a crossbar on the spine, interleaved by line address. Each slice holds four tag macros, four data segment macros and a side macro, stores lines raw or compressed, rebuilds 8x4 RGBA8 tiles from base-plus-delta sub-blocks, and returns one 128-byte line every four cycles on its own 256-bit port. Misses go to L2 over one credit link. Configuration is AHB-Lite on a 500 MHz fabric clock. MBIST covers all 36 macros, and every flop is on a scan chain.

The design has two levels: the slice `vinson_tc_slice`, hardened once and placed four times, and the top `vinson_tc` with the spine.

![Routed top level](doc/images/vinson_tc_final.png)

The routed top level (slices blue, cells yellow, the clock trunk, root, branch and tap buffers green). The routed slice is in `doc/images/vinson_tc_slice_final.png`.

## Status

The design is **not signed off**. Both levels are built by the flow from synthesis to GDS and have been through `signoff run` with every check. Figures below come from the slice built at commit 56db980 and the top built by `make top-final` at commit c38a8e7 (same RTL; the ECO stage of that commit), from their sign-off runs (both with `--record`, so `runs/signoff.csv` holds their figures) and from the project's own checks on the routed databases (`make checks CHECKS_STAGE=final`). Function figures come from the bench on the same RTL. Commit ca15034 then moved the top clock stage's delay-buffer insertion into a procedure, and a rerun of that stage balanced its taps exactly as before.

The slice's run ends SIGNOFF OPEN: 23 checks pass, and slack, clocks, electrical and IR drop are open with their figures in `signoff/pending`. The top's run ends SIGNOFF OPEN (22 passed): rtl, equiv, crossings, routing, LVS (metal trace), bench, coverage, mutants and setup pass, and hold, clocks, electrical, IR drop and DRC are open, with the slice's own open items under `levels`. Its gate-level runs were made before the bench fix below and are open in it; `signoff run --only gatesim` with the fix passes at both levels. The RTL was frozen at commit 05b1818, and the changes since then, each with the report that called for it, are listed in the specification's RTL freeze section.

Closed:
- Specification, interface and register map, integration notes, review table (doc/).
- Murphi models of the L2 link and the slice pipeline (`make model`).
- RTL of both levels at full size. The four-state reset check (`make x-check`) passes.
- Testbench of 11 runs: bench, coverage (slice 100 % lines, 99.8 % branches; top 100 % and 99.9 %) and mutants (slice 28/30 and 18/20, top 30/30 and 20/20) pass at both levels, and CI runs all of them. Four slice survivors are listed with the reason no port can show them.
- Both levels through GDS with clean routing (0 router violations), DRC of the slice, LVS, equivalence, rtl and crossings. The slice's netlist now matches its RTL (sign-off `rtl`), after register arrays are mapped to flops before synthesis.
- Gate-level simulation of both levels from every random start, MBIST with its planted faults included. The top's `resets` run needed a bench fix: Verilator never re-evaluated a netlist gate fed only by interface members, so `test_mode` now reaches the design through a process of its own.
- The top's designed clock trunk and H-tree, with taps of their own for the port column and the fabric registers at the east pins; the AHB port registers are within the port skew bar.
- The project's own checks that pass: floorplan and scan targets, SLVT share, the one-gate rule at the 2,236 macro input pins, the scan shift simulation through all 77 chains.

Open (the signoff keys are in `signoff/pending`):
- Setup: slice -3.0 ps on one endpoint (tag stage into the side macro's address). The top meets setup after sixteen rounds of ECO threshold swaps on the crossbar's sparse-range check, which belongs ahead of the port's pin register. Hold: top -1.5 ps on one endpoint at the fast corner.
- DRC of the top: 6 markers of M6.W.3 on the clock trunk's M6 jogs, whose non-default rule doubles the minimum width (an even multiple, which the rule forbids for vertical M6).
- Clock insertion and skew across both levels: 610.6 ps and 181.3 ps at the slow corner (limits 595 and 100). The spine's non-scan flops sit on one leaf that spans 177 um, and the slices spread 140 ps, between the tag macros (clocked early on purpose) and the free pool bitmap's late leaf. The slice's port registers stand up to 57 ps from its mean (bar 44 ps), and 63 top clock pins exceed the 60 ps clock slew.
- Slew: 38 slice pins and 28 top pins over the 320 ps limit on routed long wires.
- IR drop: slice 1.66 % (limit 1 %), top 7.5 % (limit 2 %). Sign-off adds the specification's macro power to about 3 mW of internal power in each fakeram view, so a tag macro draws 3.67 mW against the 0.5 mW specified; the top's M7, M8 and M9 feed to the slices needs strengthening as well.
- Flat timing across both levels: setup -10.4 ps (`func`) and -20.2 ps (`mbist`, 45 endpoints, the MBIST broadcast into the tag macros that are now clocked early), hold -2.0 ps at the fast corner.
- The block is larger than planned: 37,715 placed cells a slice and 33,230 in the spine, against about 24,000 and 15,000.

## Targets and results

| target | requirement | measured | source |
|---|---|---|---|
| Core clock, slice | 0.888 ns, every mode, SS and FF | setup -3.0 ps `func`, +3.2 ps `mbist` (SS); +156 ps (TT), +220 ps (FF); `shift` +6,473 ps; hold +5.8 ps (FF) | slice sign-off |
| Core clock, top | 0.888 ns | setup +1.1 ps (SS), +125 ps (TT), +190 ps (FF); `shift` +509 ps; hold -1.5 ps (FF, 1 endpoint), +18.8 ps (SS) | top sign-off |
| Hit latency | at most 13 cycles | 12 | bench, `FIGURE hit_latency_cycles` |
| Raw line interval | at most 4.0 cycles | 4.00 | bench, workload run |
| Compressed line interval | at most 8.0 cycles | 4.00 | bench, workload run |
| MBIST | all 36 macros, at most 30,000 cycles, pass and failing macro readable | 5,167 cycles, pass; planted faults reported as their macros on RTL and on the netlists of both levels | bench, gatesim |
| Utilization | 52 % per slice | 54.2 % of 204.1 x 75.6 um (routed) | slice sign-off, `check_floorplan.py` |
| Channels | at most 12 um | 10.0 um between west and east slices | `check_floorplan.py` |
| Die | 2:1 | 451.8 x 226.0 um, spine 66 um; slice 206.2 x 77.8 um | floorplan |
| SLVT share | at most 35 % | 13.7 % slice, 5.5 % spine, 12.2 % in all | `check_slvt.py`, routed levels |
| One gate on macro pins | at most one | 0 of 2,236 macro input pins over one | `check_macro_pins.py`, routed netlists |
| Scan chains | at most 400 flops, no slice crossing | slice 14 x 299 to 300, spine 21 x 248 to 295 (18 on `clk`, 3 on `hclk`); shift simulation through all 77 chains passes | `check_floorplan.py`, `scan_shift.py` |
| Routing layers | slice M1-M6, top M1-M7 | slice on M2-M6, top on M2-M7, 0 router violations at both levels | sign-off routing |
| Clock insertion and skew | 595 ps, 100 ps across both levels | 610.6 ps and 181.3 ps (SS), 449.8 ps and 130.0 ps (FF) | `clock_tree_check.tcl` |
| Static IR drop | 1 % slice, 2 % top | slice 1.66 % (VDD), 1.60 % (VSS); top 7.18 % and 7.54 % | sign-off |
| Flat timing, every mode, both corners | met | setup -10.4 ps (`func`, a scan hop into a slice register), -20.2 ps (`mbist`, the MBIST broadcast into the early-clocked tag macros) at SS, +171.8 ps at FF; hold +18.6 ps (SS), -2.0 ps (FF); `shift` met | `flat_timing.tcl` |
| Cells | about 111,000 placed | 184,090 (4 x 37,715 + 33,230) | routed levels |

## Building and testing

Required tools, as installed on the project's machines: `signoff` (the sign-off command), Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3, the ASAP7 platform and OpenROAD-flow-scripts' utilities under `$FLOW_HOME`, and rumur (Debian package, for `make model` only). Only a `signoff` verdict of SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: the four-state reset check, sign-off of function (lock, design, bench, coverage, mutants) at both levels, the slice through global placement with the floorplan and scan check, early sign-off of the constraints on both levels, and the generated cases |
| `make signoff` | Both levels from a clean checkout through GDS, `signoff run` on the slice and then the top with every check, then the project's own checks on the netlists and parasitics that signoff extracted (hours, outside CI) |
| `make model` | Model-checks the L2 link and the slice pipeline with rumur |
| `make slice-final`, `make top-final` | A level through synthesis, floorplan and power grid, placement and scan, clock tree, global and detailed routing, the ECO stage, extraction and GDS, into `build/<level>/` |
| `make slice-views` | The slice's abstract and its Liberty views, one corner a session |
| `make handoff` | The hand-off views of both levels into `build/handoff/` |
| `make x-check` | The four-state Icarus simulation of reset |
| `make checks CHECKS_STAGE=final` | The project's own checks on the routed levels: floorplan and scan targets, SLVT share, the one-gate rule at macro pins, scan shift simulation, flat timing and clock insertion and skew across both levels |
| `make layout-images` | The layout pictures |

`build/` is a working folder. A stage reruns when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers and package, `slice/`, `top/` |
| `tb/` | The self-checking top-level testbench and the macro models that can plant a fault |
| `model/` | The reference model of the line format, the case generator and the Murphi models |
| `tests/cases/` | Line cases generated by `model/make_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`) |
| `flow/` | The Tcl flow and its make rules |
| `scripts/` | The project's own checks, scan insertion, power feed points, the slice pin order, CI and the sign-off run |
| `signoff/` | Sign-off configurations, the locked limits, the feed points and the pending list |
| `doc/` | Specification, interface, integration notes, design review, protocol models, slice pin order |
| `runs/` | The run table, the records of runs that decided something, and `signoff.csv` |
