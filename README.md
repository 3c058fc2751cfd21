# Vinson-TC

Vinson-TC is the L1 texture cache of one shader core of a mobile GPU, in ASAP7 at 1.125 GHz. Four request ports from the texture unit reach four identical slices through a crossbar on the spine, interleaved by line address. Each slice holds four tag macros, four data segment macros and a side macro, stores lines raw or compressed, rebuilds 8x4 RGBA8 tiles from base-plus-delta sub-blocks, and returns one 128-byte line every four cycles on its own 256-bit port. Misses go to L2 over one credit link. Configuration is AHB-Lite on a 500 MHz fabric clock. MBIST covers all 36 macros, and every flop is on a scan chain.

The design has two levels: the slice `vinson_tc_slice`, hardened once and placed four times, and the top `vinson_tc` with the spine.

![Routed top level](doc/images/vinson_tc_final.png)

The routed top level (slices blue, cells yellow, the clock trunk, root, branch and tap buffers green). The routed slice is in `doc/images/vinson_tc_slice_final.png`.

## Status

The design is **not signed off**, and this is release-candidate state, not release 1.0.

The slice is signed off: `signoff run` gave SIGNOFF PASS for `vinson_tc_slice` (27 groups) on the slice that the flow of commit 710b81c built from a clean checkout (run record "Slice sign-off and the top on the rebuilt slice"). Its ECO took setup to +10.2 ps at SS and left hold at +7.9 ps at FF, with no slew pin over the limit.

The top is not signed off. Its latest sign-off is the closure run's (SIGNOFF FAIL, run record "Closure run"), on an older slice. The top's build on the signed-off slice stopped in global route's repair step (GRT-0232, routing congestion too high, after 31 overflowed edges in its first pass), so the top's sign-off, the flat checks across both levels and the hand-off views have not been run on it. Fixes made since the closure run and waiting for that build:

- The slice's grid draws its macro vias with 72 nm of M4, which clears the top's 2,221 M4.W.3 and 66 M4.S.2 markers on clips of the slice.
- The clock leaf split keeps the nearer half (no clock pin over 60 ps at a trial's clock stage, against 23).
- The ECO repairs slew by database object and locks every unchanged cell.
- The top's timing views carry each clock pin's total insertion in their clock tree path groups, which `write_timing_model` leaves at the network delay alone. This was the cause of the hand-off read-back failure (earliest insertion after the latest).
- The top's flow leaves the collar select's setup paths out of repair, as the slice's does.

The RTL was frozen at commit 05b1818, and the changes since then, each with the report that called for it, are listed in the specification's RTL freeze section. Commit 3055598 rewrote the port's range flags as flat vectors, so the next top build synthesizes the top again (21,479 cells).

Closed:
- Specification, interface and register map, integration notes, review table (doc/).
- Murphi models of the L2 link and the slice pipeline (`make model`).
- RTL of both levels at full size. The four-state reset check (`make x-check`) passes.
- Testbench: bench, coverage and mutants pass at both levels, and CI runs all of them; gate-level simulation of the synthesized and final netlists of both levels from every start, with MBIST and its planted faults reported as their macros.
- The slice: SIGNOFF PASS (flow of commit 710b81c).
- Both levels: routing 0 violations, LVS, equivalence, rtl and crossings; DRC of the slice.
- Setup of the top at every corner and mode (closure run's sign-off).
- Clock: insertion and skew across both levels within 595 and 100 ps at SS and FF; the slice's port skew and clock slew.
- IR drop of the top: 1.35 % and 1.61 % (limit 2 %).
- `DECODE_TEXELS` 4: hit latency 13 cycles and compressed line interval 8.0, both at their bounds; the bench also passes at 8.
- The slice pin order (`doc/slice_pin_order.txt`, generated from the closure run's databases) and the per-slice port budgets (integration notes).

Open (the signoff keys are in `signoff/pending`, the own checks' rows included):
- The top's build on the signed-off slice: global route's congestion in its repair step (GRT-0232).
- Hold at the top: -3.9 ps on two pin registers at FF in the closure run, after its ECO moved 452 unchanged cells; the ECO now locks them.
- Slew at the top: 16 pins in the closure run; the ECO's slew repair works on the top again.
- Clock slew at the top: 39 clock pins up to 114.9 ps at TT in the closure run, fixed in the clock stage.
- DRC of the top: the slice's macro via markers, fixed in the slice's grid.
- `levels` of the top and flat timing across both levels, which need the top built on the signed-off slice.
- Release 1.0: the hand-off views, the read-back and the release run.

## Targets and results

The slice's timing row is from its SIGNOFF PASS run (flow of commit 710b81c). Every other figure is from the closure run: the slice's sign-off (flow of commit f749aed; the slice RTL is unchanged since commit 62b2aff), the top's sign-off (flow of commit 73ebb64, ECO from commit cec8ab7), and the project's own checks on their netlists and parasitics.

| target | requirement | measured | source |
|---|---|---|---|
| Core clock, slice | 0.888 ns, every mode, SS and FF | setup +10.2 ps (worst of every mode and corner, `func` at SS); hold +7.9 ps (FF); met in every mode and corner | slice sign-off, SIGNOFF PASS |
| Core clock, top | 0.888 ns | setup +1.8 ps (SS), +115.6 ps (TT), +187.1 ps (FF), the same in `mbist`; `shift` +485 ps; hold -3.9 ps (FF, 2 endpoints), +3.2 ps (SS), +1.7 ps (TT) | top sign-off |
| Hit latency | at most 13 cycles | 13 at `DECODE_TEXELS` 4 (12 at 8) | bench, `FIGURE hit_latency_cycles` |
| Raw line interval | at most 4.0 cycles | 4.00 | bench, workload run |
| Compressed line interval | at most 8.0 cycles | 8.00 at `DECODE_TEXELS` 4 (4.00 at 8) | bench, workload run |
| MBIST | all 36 macros, at most 30,000 cycles, pass and failing macro readable | 5,167 cycles, pass; planted faults reported as their macros on RTL and on the netlists of both levels | bench and gatesim |
| Utilization | 52 % per slice, within 1 point | 51.2 % of the 204.6 x 75.9 um core (routed) | `check_floorplan.py` |
| Channels | at most 12 um | 10.0 um between west and east slices | `check_floorplan.py` |
| Die | 2:1, at most 106,000 um2 | 452.9 x 226.5 um (102,595 um2, 2.00:1), spine 66 um; slice 206.8 x 78.0 um | top floorplan |
| SLVT share | at most 35 % | 8.5 % slice, 4.9 % spine, 7.8 % in all | `check_slvt.py` |
| One gate on macro pins | at most one | 0 of 2,236 macro input pins over one | `check_macro_pins.py` |
| Scan chains | at most 400 flops, no slice crossing | slice 14 x 294 to 295, spine 21 x 291 to 373 (19 on `clk`, 2 on `hclk`); shift simulation through all 77 chains passes | `check_floorplan.py`, `scan_shift_sim.py` |
| Routing layers | slice M1-M6, top M1-M7 | slice on M2-M6, top on M2-M7, 0 router violations at both levels | sign-off routing |
| Clock insertion and skew | 595 ps, 100 ps across both levels | 555.6 ps and 85.2 ps (SS), 409.6 ps and 82.6 ps (FF) | `clock_tree_check.tcl` |
| Static IR drop | 1 % slice, 2 % top | slice 0.745 % (VDD), 0.623 % (VSS); top 1.35 % (VDD), 1.61 % (VSS) | sign-off |
| Flat timing, every mode, both corners | met | setup +1.8 ps at SS in `func` and `mbist`, +187.1 ps at FF; hold +3.2 ps (SS), -3.9 ps (FF, 2 endpoints, the top's own miss); `shift` +485.3 ps setup, hold +5.1 ps (SS), -2.9 ps (FF, the same registers) | `flat_timing.tcl` of commit 2beb1b4 on the closure run's sign-off netlists |
| Cells | the specification gives the measured counts | slice 34,534 routed and 2,264 taps; spine 30,722 routed (20,080 logic, 4,629 hold buffers, 3,863 repair buffers, 1,714 port buffers, 436 clock buffers) and 4,798 taps | `scripts/cell_counts.py` |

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
