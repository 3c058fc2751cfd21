# Vinson-TC

Vinson-TC is the L1 texture cache of one shader core of a mobile GPU, in ASAP7 at 1.125 GHz. Four request ports from the texture unit reach four identical slices through a crossbar on the spine, interleaved by line address. Each slice holds four tag macros, four data segment macros and a side macro, stores lines raw or compressed, rebuilds 8x4 RGBA8 tiles from base-plus-delta sub-blocks, and returns one 128-byte line every four cycles on its own 256-bit port. Misses go to L2 over one credit link. Configuration is AHB-Lite on a 500 MHz fabric clock. MBIST covers all 36 macros, and every flop is on a scan chain.

The design has two levels: the slice `vinson_tc_slice`, hardened once and placed four times, and the top `vinson_tc` with the spine.

![Routed top level](doc/images/vinson_tc_final.png)

The routed top level (slices blue, cells yellow, the clock trunk, root, branch and tap buffers green). The routed slice is in `doc/images/vinson_tc_slice_final.png`.

## Status

Both levels are signed off. `SIGNOFF_RECORD=1 make signoff` from commit 2894cee gave SIGNOFF PASS for `vinson_tc_slice` (27 groups) and for `vinson_tc` (29 groups), and every one of the project's own checks passed on the netlists and parasitics that sign-off extracted (run record "Top sign-off with the taps balanced on M6"). The slice database is the one that the flow of commit 710b81c built, which the later change to the shared ECO procedure rewrote byte for byte, and the top was rebuilt from its clock stage with the flow of commit 6345f1a. The run from 2894cee rebuilt no stage, since no input had changed, and gave the same figures as the run from 6345f1a that built the top.

Release 1.0 is described below. `signoff lock` matches the locked limits, and `signoff/pending` is empty.

Closed:
- Specification, interface and register map, integration notes, review table (doc/).
- Murphi models of the L2 link and the slice pipeline (`make model`).
- RTL of both levels at full size, frozen at commit 05b1818, with every later change and its reason in the specification's RTL freeze section. The four-state reset check (`make x-check`) passes.
- Testbench: bench, coverage and mutants at both levels, run in CI; gate-level simulation of the final netlists of both levels, with MBIST and its planted faults reported as their macros.
- Sign-off of both levels: setup and hold in every mode and corner, port skew, slew, capacitance, clock slew, DRC, LVS, IR drop, routing, equivalence, crossings and `levels`.
- Flat timing across both levels in every mode at SS and FF, and clock insertion and skew across both levels.
- Utilization, channels, SLVT share, chains, the one-gate rule and the scan shift simulation.
- `DECODE_TEXELS` 4: hit latency 13 cycles and compressed line interval 8.0, both at their bounds. The bench also passes at 8.
- Hand-off views with their read-back, the slice pin order (`doc/slice_pin_order.txt`) and the per-slice port budgets (integration notes).

Open, and limits of what was checked:
- Every figure that involves the SRAM macros is an estimate. The kit's fakeram views are typical-only for timing (every constraint set derates them by 10 %), carry placeholder power, and have no layout, so their cells are empty in both GDS files.
- The worst data pin of the top reads 0.320 ns of slew against the 0.320 ns limit at SS (`_23324_/Y`), met with no margin.
- On several slice ports the spine takes more than its 355 ps share of the cycle, up to 123.5 ps more on the SW slice's miss valid. These paths close on margin that the slice leaves inside, which the flat timing check measures (integration notes, section Slice port budgets).
- Sign-off's DRC runs the kit's deck on windows that the tool draws, not on the whole die: 212 of the top's 1,058 windows and 36 of the slice's 168 in the release runs.
- Four slice mutants survive. Each changes nothing that the ports are specified to show (run record "Coverage and mutants").
- The run of this release rebuilt no stage. Its databases come from the builds named above, and `make` found every stage current against the committed files by their content. A rebuild of both levels from an empty `build/` with the flow of this release has not been run.

## Targets and results

Figures are from `make signoff` at commit 2894cee: the sign-off of both levels and `make checks CHECKS_STAGE=signoff` on their netlists and parasitics (run record "Top sign-off with the taps balanced on M6"), and `scripts/cell_counts.py` on the final databases.

| target | requirement | measured | source |
|---|---|---|---|
| Core clock, slice | 0.888 ns, every mode, SS and FF | setup +10.2 ps (SS), +158.5 ps (TT), +227.0 ps (FF), the same in `mbist`; `shift` +5,832 ps; hold +16.4 ps (SS), +11.7 ps (TT), +7.9 ps (FF) | slice sign-off |
| Core clock, top | 0.888 ns | setup +12.3 ps (SS), +141.1 ps (TT), +198.0 ps (FF), the same in `mbist`; `shift` +445.0 ps; hold +24.2 ps (SS), +14.8 ps (TT), +7.2 ps (FF) | top sign-off |
| Hit latency | at most 13 cycles | 13 at `DECODE_TEXELS` 4 (12 at 8) | bench, `FIGURE hit_latency_cycles` |
| Raw line interval | at most 4.0 cycles | 4.00 | bench, workload run |
| Compressed line interval | at most 8.0 cycles | 8.00 at `DECODE_TEXELS` 4 (4.00 at 8) | bench, workload run |
| MBIST | all 36 macros, at most 30,000 cycles, pass and failing macro readable | 5,167 cycles, pass; planted faults reported as their macros on RTL and on the netlists of both levels | bench and gatesim |
| Utilization | 52 % per slice, within 1 point | 51.4 % of the 204.6 x 75.9 um core (routed) | `check_floorplan.py` |
| Channels | at most 12 um | 10.0 um between west and east slices | `check_floorplan.py` |
| Die | 2:1, at most 106,000 um2 | 452.9 x 226.5 um (102,595 um2, 2.00:1), spine 66 um; slice 206.8 x 78.0 um | top floorplan |
| SLVT share | at most 35 % | 7.7 % slice, 6.1 % spine, 7.4 % in all | `check_slvt.py` |
| One gate on macro pins | at most one | 0 of 2,236 macro input pins over one | `check_macro_pins.py` |
| Scan chains | at most 400 flops, no slice crossing | slice 14 x 294 to 295, spine 21 x 291 to 373; shift simulation through all 77 chains (22,763 flops) passes | `check_floorplan.py`, `scan_shift_sim.py` |
| Routing layers | slice M1-M6, top M1-M7 | slice on M2-M6, top on M2-M7, 0 router violations at both levels | sign-off routing |
| Clock insertion and skew | 595 ps, 100 ps across both levels | 509.9 ps and 92.7 ps (SS), 370.1 ps and 66.5 ps (FF) | `clock_tree_check.tcl` |
| Port registers against their mean | 44.4 ps | 23.3 ps at SS (`clk`), 88.5 ps (`hclk`, bar 100 ps) | top sign-off |
| Clock slew | 60 ps at TT | 40.1 ps (top) | top sign-off |
| Slew | 0.320 ns | 0.320 ns at SS, 0 pins over (top) | top sign-off |
| Static IR drop | 1 % slice, 2 % top | slice 0.745 %, top 1.61 % (VSS; VDD 1.35 %), estimates | sign-off |
| Power | none set | 236.3 mW at TT on the workload, 53.7 mW a slice (estimate) | sign-off power |
| Flat timing, every mode, both corners | met | setup +10.2 ps (SS), +199.9 ps (FF) in `func` and `mbist`; hold +22.1 ps (SS), +7.2 ps (FF); `shift` +445.0 ps setup, hold +6.8 ps (FF) | `flat_timing.tcl` |
| Cells | the specification gives the measured counts | slice 34,970 placed and 2,264 taps (25,669 logic, 4,326 hold buffers, 3,518 repair buffers, 683 port buffers, 774 clock buffers); spine 29,772 placed and 4,798 taps (20,078 logic, 3,776 hold buffers, 3,792 repair buffers, 1,715 port buffers, 411 clock buffers) | `scripts/cell_counts.py` on the final databases |

## Release 1.0

Release 1.0 is the design of commit 2894cee, whose `make signoff` signed off both levels. The release commit adds only documents to it, and the tag `v1.0` marks it. The release bars were then applied to the same databases at commit 6e2bc34, which differs from 2894cee only in documents. `signoff run signoff/vinson_tc_slice.toml --release` and `signoff run signoff/vinson_tc.toml --release` printed:

```
SIGNOFF PASS vinson_tc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
SIGNOFF PASS vinson_tc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

Delivered, from `make handoff` on the databases of that run into `build/handoff/` (none of them committed):

| view | slice | top |
|---|---|---|
| Layout | `vinson_tc_slice.gds` | `vinson_tc.gds` |
| Abstract | `vinson_tc_slice.lef` | `vinson_tc.lef` |
| Timing, slow, typical and fast | `vinson_tc_slice_{slow,typical,fast}.lib` | `vinson_tc_{slow,typical,fast}.lib` |
| Netlist | `vinson_tc_slice.v` | `vinson_tc.v` |
| Parasitics | `vinson_tc_slice.spef` | `vinson_tc.spef` |
| Constraints | `func.sdc`, `mbist.sdc`, `shift.sdc` | `func.sdc`, `mbist.sdc`, `shift.sdc`, `chain_clock.tcl` |

The read-back passed on all 21 views: the LEF and Liberty of each level loaded in OpenROAD with its netlist, and each SPEF annotated on its netlist with no driven net left without parasitics. The integration notes give the clocks, resets, power, routing, test and the per-slice port budgets, the interface chapter the MBIST register map, and `doc/slice_pin_order.txt` the slice pin order. The figures are those of the table above.

The release carries the open items and the limits listed under Status.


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
