# Vinson-TC

Vinson-TC is the L1 texture cache of one shader core of a mobile GPU, in ASAP7 at 1.125 GHz. Four request ports from the texture unit reach four identical slices through a crossbar on the spine, interleaved by line address. Each slice holds four tag macros, four data segment macros and a side macro, stores lines raw or compressed, rebuilds 8x4 RGBA8 tiles from base-plus-delta sub-blocks, and returns one 128-byte line every four cycles on its own 256-bit port. Misses go to L2 over one credit link. Configuration is AHB-Lite on a 500 MHz fabric clock. MBIST covers all 36 macros, and every flop is on a scan chain.

The design has two levels: the slice `vinson_tc_slice`, hardened once and placed four times, and the top `vinson_tc` with the spine.

![Routed top level](doc/images/vinson_tc_final.png)

The routed top level (slices blue, cells yellow, the clock trunk, root, branch and tap buffers green). The routed slice is in `doc/images/vinson_tc_slice_final.png`.

## Status

The design is **not signed off**, and this is release-candidate state, not release 1.0.

The slice is signed off. `signoff run` gave SIGNOFF PASS for `vinson_tc_slice` (27 groups) on the slice that the flow of commit 710b81c built from a clean checkout, and again on its rebuild from commit f11bbe9 (same slice flow, same figures).

The top was built on that slice with the flow of commit 33339c0 and signed off in full (run record "Slice sign-off and the top on the rebuilt slice"). Setup and hold are met in every mode and corner, and DRC, LVS, IR drop (1.61 %), routing, equivalence, `levels` and the function checks pass. Two classes remain open:

- Slew: one pin at 0.335 ns at SS against 0.320 ns, the input of an ECO slew buffer at the far end of a 128 um wire.
- Clock slew: 10 of 6,297 clock pins up to 66.0 ps at TT against 60 ps, in one return station.

The full run's verdict was SIGNOFF FAIL only because two pending rows (top hold and DRC) no longer matched a failure. With them removed, a second run of the slack, DRC, electrical and clock groups passed slack and DRC and left electrical and clocks open (SIGNOFF PARTIAL, since only those groups ran).

The project's own checks on sign-off's netlists and parasitics pass except one. Flat timing across both levels meets setup and hold in every mode at SS and FF. Clock insertion and skew across both levels reach 561.0 ps and 100.5 ps at SS, 0.5 ps over the 100 ps skew limit, between the early tag macros of the west slices and the late registers of the east slices.

`make handoff` wrote every view of both levels from these databases and read them back (LEF and Liberty with the netlists, SPEF with no unannotated net). The top's fast view now carries its total clock insertion (396.2 ps at `clk`). The integration notes give the port budgets of this build.

The RTL was frozen at commit 05b1818, and the changes since then, each with the report that called for it, are listed in the specification's RTL freeze section.

Closed:
- Specification, interface and register map, integration notes, review table (doc/).
- Murphi models of the L2 link and the slice pipeline (`make model`).
- RTL of both levels at full size. The four-state reset check (`make x-check`) passes.
- Testbench: bench, coverage and mutants pass at both levels, and CI runs all of them; gate-level simulation of the final netlists of both levels from every start, with MBIST and its planted faults reported as their macros.
- The slice: SIGNOFF PASS.
- The top: setup and hold in every mode and corner, DRC, LVS, IR drop, routing, equivalence, crossings and `levels`.
- Flat timing across both levels in every mode at SS and FF.
- Utilization, channels, SLVT share, chains, the one-gate rule and the scan shift simulation.
- `DECODE_TEXELS` 4: hit latency 13 cycles and compressed line interval 8.0, both at their bounds; the bench also passes at 8.
- Hand-off views with their read-back, the slice pin order (`doc/slice_pin_order.txt`) and the per-slice port budgets (integration notes).

Open (the signoff keys are in `signoff/pending`, the own checks' rows included):
- Slew at the top: 1 pin (0.335 ns). The ECO's slew repair puts its buffer at the failing loads' centroid, which for a single far load leaves the wire in front of it. The procedure is shared with the signed-off slice, so its fix waits for the next build of both levels.
- Clock slew at the top: 10 pins up to 66.0 ps at TT. Neither the clock stage nor the ECO measures clock pins against the 60 ps limit on routed wires.
- Clock skew across both levels: 100.5 ps at SS. The east slices' clock pins see the clock 9.5 ps after the west slices'.
- Release 1.0, which waits for SIGNOFF PASS at the top.

## Targets and results

Figures are from the sign-off of the slice built with the flow of commit f11bbe9 (slice flow of commit 710b81c), the sign-off of the top built on it with the flow of commit 33339c0, and `make checks CHECKS_STAGE=signoff` on the netlists and parasitics of those two runs (run record "Slice sign-off and the top on the rebuilt slice").

| target | requirement | measured | source |
|---|---|---|---|
| Core clock, slice | 0.888 ns, every mode, SS and FF | setup +10.2 ps (SS), +158.5 ps (TT), +227.0 ps (FF), the same in `mbist`; `shift` +5,832 ps; hold +16.4 ps (SS), +11.7 ps (TT), +7.9 ps (FF) | slice sign-off, SIGNOFF PASS |
| Core clock, top | 0.888 ns | setup +12.3 ps (SS), +127.9 ps (TT), +192.0 ps (FF), the same in `mbist`; `shift` +445.2 ps; hold +10.1 ps (SS), +6.3 ps (TT), +1.5 ps (FF) | top sign-off |
| Hit latency | at most 13 cycles | 13 at `DECODE_TEXELS` 4 (12 at 8) | bench, `FIGURE hit_latency_cycles` |
| Raw line interval | at most 4.0 cycles | 4.00 | bench, workload run |
| Compressed line interval | at most 8.0 cycles | 8.00 at `DECODE_TEXELS` 4 (4.00 at 8) | bench, workload run |
| MBIST | all 36 macros, at most 30,000 cycles, pass and failing macro readable | 5,167 cycles, pass; planted faults reported as their macros on RTL and on the netlists of both levels | bench and gatesim |
| Utilization | 52 % per slice, within 1 point | 51.4 % of the 204.6 x 75.9 um core (routed) | `check_floorplan.py` |
| Channels | at most 12 um | 10.0 um between west and east slices | `check_floorplan.py` |
| Die | 2:1, at most 106,000 um2 | 452.9 x 226.5 um (102,595 um2, 2.00:1), spine 66 um; slice 206.8 x 78.0 um | top floorplan |
| SLVT share | at most 35 % | 7.7 % slice, 5.9 % spine, 7.4 % in all | `check_slvt.py` |
| One gate on macro pins | at most one | 0 of 2,236 macro input pins over one | `check_macro_pins.py` |
| Scan chains | at most 400 flops, no slice crossing | slice 14 x 294 to 295, spine 21 x 291 to 373; shift simulation through all 77 chains (22,763 flops) passes | `check_floorplan.py`, `scan_shift_sim.py` |
| Routing layers | slice M1-M6, top M1-M7 | slice on M2-M6, top on M2-M7, 0 router violations at both levels | sign-off routing |
| Clock insertion and skew | 595 ps, 100 ps across both levels | 561.0 ps and **100.5 ps** (SS), 416.4 ps and 82.8 ps (FF) | `clock_tree_check.tcl` |
| Static IR drop | 1 % slice, 2 % top | slice 0.745 %, top 1.61 % | sign-off |
| Flat timing, every mode, both corners | met | setup +10.2 ps (SS), +192.0 ps (FF) in `func` and `mbist`; hold +10.1 ps (SS), +1.5 ps (FF); `shift` +445.2 ps setup, hold +1.7 ps (FF) | `flat_timing.tcl` |
| Cells | the specification gives the measured counts | slice 34,970 placed and 2,264 taps (25,669 logic, 4,326 hold buffers, 3,518 repair buffers, 683 port buffers, 774 clock buffers); spine 30,107 placed and 4,798 taps (20,078 logic, 4,110 hold buffers, 3,792 repair buffers, 1,715 port buffers, 412 clock buffers) | `scripts/cell_counts.py` on the final databases |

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
