# Vinson-TC

Vinson-TC is the L1 texture cache of one shader core of a mobile GPU, in ASAP7 at 1.125 GHz. Four request ports from the texture unit reach four identical slices through a crossbar on the spine, interleaved by line address. Each slice holds four tag macros, four data segment macros and a side macro, stores lines raw or compressed, rebuilds 8x4 RGBA8 tiles from base-plus-delta sub-blocks, and returns one 128-byte line every four cycles on its own 256-bit port. Misses go to L2 over one credit link. Configuration is AHB-Lite on a 500 MHz fabric clock. MBIST covers all 36 macros, and every flop is on a scan chain.

The design has two levels: the slice `vinson_tc_slice`, hardened once and placed four times, and the top `vinson_tc` with the spine.

![Routed top level](doc/images/vinson_tc_final.png)

The routed top level (slices blue, cells yellow, the clock trunk, root, branch and tap buffers green). The routed slice is in `doc/images/vinson_tc_slice_final.png`.

## Status

Release 1.0 is signed off at both levels and stays buildable from its design commit (table Releases). Release 1.1 is in progress: the same function and targets with fewer cells, less power and a smaller die. The flow of commit 6fb382a gave, in `make signoff` from an empty `build/`, the results below. Commit 696ba5a then changed the top's power grid for the DRC miss, which no run has built yet.

- `vinson_tc_slice`: every check passed but the record, whose stored figures were release 1.0's outline; a run with `--record` then gave SIGNOFF PASS (26 passed).
- `vinson_tc`: SIGNOFF FAIL on DRC (287 markers of V7.AUX.1 in the top's power grid), one data pin at 0.3212 ns of slew against 0.320 ns, and `levels` and `record`, which follow from the record. Every other group passed, slack in every mode and corner among them.
- Own checks: all passed except the clock check across both levels, whose skew is 117.8 ps at SS against 100 ps.

These misses stand in `signoff/pending` with their figures and causes, and the run record "Release 1.1 runs" gives the tool's lines. Release 1.1 is not released. `signoff lock` matches the locked limits and the locked testbench.

Closed in release 1.1, measured by that run:
- Hold is repaired with the kit's delay cells HB1xp67 to HB4xp67, allowed for hold repair alone, and the scan chains are stitched again by clock leaf after the tree: 745 hold cells in a slice and 1,443 in the spine, against 4,326 and 3,776.
- Hold margins by stage, each with its reason in the level's `setup.tcl`.
- The slice outline (202.1 x 77.0 um) and the die (443.5 x 221.9 um, 98,431 um2) derived again, the spine (63.5 um) from the wires that crossed its mouth in release 1.0.
- Slice port budgets by group, from the spine's measured delays, in `constraints/vinson_tc_slice/port_budgets.tcl`, with the slice signed off against them.
- Both levels route their ECO in sessions of their own with one procedure (`flow/lib/eco_route.tcl`).
- Flat timing names the worst path across each slice boundary (integration notes).

Open, and limits of what was checked:
- The top's misses above: the V7 arrays that the grid generator drew on a 30 nm overlap where the spine's M7 straps end below the NW slice, one slew pin that the ECO's repair did not see, and the clock skew across both levels (each slice spreads its clock over 107 ps, from its tag macros to `u_data.side_held`, against 91 ps in release 1.0). Each needs the top, and for the skew the slice too, rebuilt. The top's grid now removes those V7 arrays (74 on a top floorplan of the new outline, all of the thin kind); no run has built or checked it further.
- The spine's hold cells take 147.3 um2 against the half of release 1.0's (137.8 um2), because every hold repair takes HB4xp67 however little delay a path needs. The count (1,443) is under its half.
- Slew at SS is 0.269 ns in the slice, within the 0.304 ns aim; the top's 0.321 ns misses both the aim and the limit.
- The slice's setup slack at SS is +0.5 ps, met with almost no margin.
- `make handoff`, the per-slice budget table of release 1.1 and `signoff run --release` have not been run on release 1.1's databases.
- Every figure that involves the SRAM macros is an estimate. The kit's fakeram views are typical-only for timing (every constraint set derates them by 10 %), carry placeholder power, and have no layout, so their cells are empty in both GDS files.
- Sign-off's DRC runs the kit's deck on windows that the tool draws, not on the whole die.
- `duplicates` finds three repeats in this work: the centroid loops of `scan_restitch` and `scan_order_units` (`scripts/scan_insert.tcl`), the count of unrouted nets in `flow/lib/eco.tcl` and `flow/lib/eco_route.tcl`, and the hold repair block of the top's clock and global route stages.
- Four slice mutants survive. Each changes nothing that the ports are specified to show (run record "Coverage and mutants").

## Releases

| Release | Design commit | Sign-off | Figures from |
|---|---|---|---|
| 1.0 | 2894cee | SIGNOFF PASS at both levels, and at `--release` on the same databases at 6e2bc34 | `make signoff` at 2894cee |
| 1.1 | not released; candidate 6fb382a | slice SIGNOFF PASS; top SIGNOFF FAIL on DRC, one slew pin, levels and record | `make signoff` from an empty `build/` at 6fb382a |

## Targets and results

Release 1.0's figures are from `make signoff` at commit 2894cee (run record "Top sign-off with the taps balanced on M6"), and release 1.1's from `make signoff` from an empty `build/` at commit 6fb382a (run record "Release 1.1 runs"): the sign-off of both levels, `make checks CHECKS_STAGE=signoff` on their netlists and parasitics, and `scripts/cell_counts.py` on the final databases. A 1.1 figure in bold misses its target.

| target | requirement | release 1.0 | release 1.1 | source |
|---|---|---|---|---|
| Core clock, slice | 0.888 ns, every mode, SS and FF | setup +10.2 ps (SS), +227.0 ps (FF); hold +16.4 ps (SS), +7.9 ps (FF) | setup +0.5 ps (SS), +81.4 ps (FF); hold +15.8 ps (SS), +8.0 ps (FF); the same in `mbist`, `shift` +5,961 ps | slice sign-off |
| Core clock, top | 0.888 ns | setup +12.3 ps (SS), +198.0 ps (FF); hold +24.2 ps (SS), +7.2 ps (FF) | setup +10.4 ps (SS), +194.3 ps (FF); hold +17.5 ps (SS), +7.8 ps (FF); the same in `mbist`, `shift` +460.1 ps | top sign-off |
| Hit latency | at most 13 cycles | 13 | 13 | bench |
| Raw and compressed line interval | at most 4.0 and 8.0 cycles | 4.00 and 8.00 | 4.00 and 8.00 | bench, workload run |
| MBIST | all 36 macros, at most 30,000 cycles | 5,167 cycles, planted faults reported | 5,167 cycles, planted faults reported on RTL and both netlists | bench and gatesim |
| Hold cells | 1.1: at most half of 1.0's, in count and area | slice 4,326 (315.5 um2), spine 3,776 (275.6 um2) | slice 745 (75.9 um2); spine 1,443, **147.3 um2** against 137.8 | `cell_counts.py` |
| Standard-cell area | 1.1: under 1.0's | slice 4,487.1 um2, spine 4,531.0 um2 | slice 4,284.5 um2, spine 4,454.6 um2 | `cell_counts.py` |
| Power at TT on the workload | 1.1: at most 1.0's | 53.7 mW a slice, 236.3 mW in all | 53.67 mW a slice, 235.57 mW in all (spine 20.91 mW) | sign-off power (estimate) |
| Utilization | 52 % per slice, within 1 point | 51.4 % of 204.6 x 75.9 um | 52.1 % of 199.9 x 74.8 um | `check_floorplan.py` |
| Die | 2:1, at most 106,000 um2, 1.1 under 1.0's | 452.9 x 226.5 um (102,595 um2), spine 66 um | 443.5 x 221.9 um (98,431 um2, 2.00:1), spine 63.5 um | top floorplan |
| Channels | at most 12 um | 10.0 um | 10.0 um | `check_floorplan.py` |
| Slew | 0.320 ns; 1.1: at most 0.304 ns at SS | 0.320 ns (top) | slice 0.269 ns; top **0.321 ns**, 1 pin over | sign-off electrical |
| Clock insertion and skew | 595 ps, 100 ps across both levels | 509.9 ps, 92.7 ps (SS) | 527.5 ps, **117.8 ps** (SS); 381.2 ps, 76.8 ps (FF) | `clock_tree_check.tcl` |
| Port registers against their mean | 44.4 ps | 23.3 ps (`clk`), 88.5 ps (`hclk`) | top 37.6 ps (`clk`), 66.3 ps (`hclk`); slice 28.4 ps | sign-off clocks |
| Clock slew | 60 ps at TT | 40.1 ps | 45.6 ps top, 22.1 ps slice | sign-off clocks |
| Static IR drop | 1 % slice, 2 % top | 0.745 %, 1.61 % | 0.740 %, 1.82 % (VSS; VDD 1.32 %) | sign-off (estimate) |
| DRC | no class beyond a stock block's | passed | slice passed; top **287 V7.AUX.1** | sign-off drc |
| Flat timing, every mode, SS and FF | met | setup +10.2 ps, hold +7.2 ps (FF) | setup +10.4 ps (SS), hold +3.4 ps (FF), `shift` hold +7.8 ps (FF) | `flat_timing.tcl` |
| SLVT share | at most 35 % | 7.4 % in all | 9.2 % slice, 7.1 % spine, 8.8 % in all | `check_slvt.py` |
| One gate on macro pins | at most one | 0 of 2,236 over | 0 of 2,236 over | `check_macro_pins.py` |
| Scan chains | at most 400 flops, no slice crossing | slice 14 x 294 to 295, spine 21 x 291 to 373 | the same; shift simulation through all 77 chains passes | `check_floorplan.py`, `scan_shift_sim.py` |
| Routing | slice M1-M6, top M1-M7 | 0 router violations | 0 router violations | sign-off routing |

Power by class at TT (sign-off's figures, estimates):

| level | macros | clock network | registers | other cells | total |
|---|---|---|---|---|---|
| slice 1.0 | 40.23 mW | 5.12 mW | 4.71 mW | 3.63 mW | 53.69 mW |
| slice 1.1 | 40.25 mW | 5.31 mW | 4.77 mW | 3.34 mW | 53.67 mW |
| spine 1.0 | | 5.61 mW | 9.32 mW | 6.62 mW | 21.55 mW |
| spine 1.1 | | 5.74 mW | 9.21 mW | 5.96 mW | 20.91 mW |

## Release 1.0

Release 1.0 is the design of commit 2894cee, whose `make signoff` signed off both levels. The release bars were applied to the same databases at commit 6e2bc34, which differs from 2894cee only in documents, and `signoff run --release` printed:

```
SIGNOFF PASS vinson_tc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
SIGNOFF PASS vinson_tc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

The hand-off views of release 1.0 were written by `make handoff` into `build/handoff/` (none committed) and read back:

| view | slice | top |
|---|---|---|
| Layout | `vinson_tc_slice.gds` | `vinson_tc.gds` |
| Abstract | `vinson_tc_slice.lef` | `vinson_tc.lef` |
| Timing, slow, typical and fast | `vinson_tc_slice_{slow,typical,fast}.lib` | `vinson_tc_{slow,typical,fast}.lib` |
| Netlist | `vinson_tc_slice.v` | `vinson_tc.v` |
| Parasitics | `vinson_tc_slice.spef` | `vinson_tc.spef` |
| Constraints | `func.sdc`, `mbist.sdc`, `shift.sdc` (and, since release 1.1, `port_budgets.tcl`) | `func.sdc`, `mbist.sdc`, `shift.sdc`, `chain_clock.tcl` |

To build release 1.0, check out commit 2894cee and run `make signoff`.

## Building and testing

Required tools, as installed on the project's machines: `signoff` (the sign-off command), Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3, the ASAP7 platform and OpenROAD-flow-scripts' utilities under `$FLOW_HOME`, and rumur (Debian package, for `make model` only). Only a `signoff` verdict of SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: the four-state reset check, sign-off of function (lock, design, bench, coverage, mutants) at both levels, the slice through global placement with the floorplan and scan check, early sign-off of the constraints on both levels, and the generated cases |
| `make signoff` | Both levels from a clean checkout through GDS, `signoff run` on the slice (beside the top's layout) and then on the top with every check, then the project's own checks on the netlists and parasitics that signoff extracted (hours, outside CI); `SIGNOFF_RECORD=1` renews `runs/signoff.csv` |
| `make model` | Model-checks the L2 link and the slice pipeline with rumur |
| `make slice-final`, `make top-final` | A level through synthesis, floorplan and power grid, placement and scan, clock tree, global and detailed routing, the ECO stage, extraction and GDS, into `build/<level>/` |
| `make slice-views` | The slice's abstract and its Liberty views, one corner a session |
| `make handoff` | The hand-off views of both levels into `build/handoff/`, read back against the netlists (`HANDOFF_SLICE` and `HANDOFF_TOP` point it at saved copies of the final databases) |
| `make port-budgets` | The per-slice port budget table, from the flat design of both final levels in `func` and `mbist` at SS |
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
