# Vinson-TC

Vinson-TC is the L1 texture cache of one shader core of a mobile GPU, in ASAP7 at 1.125 GHz. Four request ports from the texture unit reach four identical slices through a crossbar on the spine, interleaved by line address. Each slice holds four tag macros, four data segment macros and a side macro, stores lines raw or compressed, rebuilds 8x4 RGBA8 tiles from base-plus-delta sub-blocks, and returns one 128-byte line every four cycles on its own 256-bit port. Misses go to L2 over one credit link. Configuration is AHB-Lite on a 500 MHz fabric clock. MBIST covers all 36 macros, and every flop is on a scan chain.

The design has two levels: the slice `vinson_tc_slice`, hardened once and placed four times, and the top `vinson_tc` with the spine.

![Routed top level](doc/images/vinson_tc_final.png)

The routed top level (slices blue, cells yellow, the clock trunk, root, branch and tap buffers green). The routed slice is in `doc/images/vinson_tc_slice_final.png`.

## Status

The design is **not signed off**, and this is release-candidate state, not release 1.0.

The closure run rebuilt both levels on the closure RTL from an empty build folder (run record "Closure run"); its databases are the final ones of this stop. The slice was built with the flow of commit f749aed and the top with the flow of commit 73ebb64, its ECO stage from commit cec8ab7 (hold only). Their `signoff run` verdicts:

- `vinson_tc_slice`: **SIGNOFF OPEN** (26 passed; open: slack, electrical): setup -4.3 ps on two pin paths (`req_valid` into the control's walk registers, through two hold buffers at the pin's own buffer), and 52 to 70 loads of one net over the slew limit.
- `vinson_tc`: **SIGNOFF FAIL** (23 passed; failed: ir, levels; open: drc, slack, clocks, electrical). `ir` failed only on its pending row, which passes now (1.35 and 1.61 %) and is removed; `levels` failed because the slice's report predates commit 3055598, which changed a top RTL file that the slice's design list includes, so the slice's sign-off must be run again. Setup is met at every corner and mode; hold misses by 3.9 ps at FF on two pin registers; 16 pins are over the slew limit and 39 clock pins over the clock slew limit; DRC shows 2,221 M4.W.3 and 66 M4.S.2 markers, which the second pass did not have.

The project's own checks on the signed-off netlists and parasitics (`make checks CHECKS_STAGE=signoff`, run on copies of the final databases): clock insertion 555.6 ps and skew 85.2 ps across both levels at SS (limits 595 and 100, PASS; 409.6 ps and 82.6 ps at FF, PASS); flat timing: setup -62.1 ps at SS in `func` and `mbist` (10 endpoints: scan inputs of the slices and two pin registers of the top), met at FF, hold met in every mode at both corners, `shift` met; utilization 51.2 %, channels 10.0 um, SLVT 7.8 % in all, the one-gate rule at all 2,236 macro pins, and scan shift through all 77 chains pass.

Commit 3055598 rewrote the port's range flags as flat vectors so that the four-state check (Icarus) elaborates them. The top's databases were synthesized from the earlier loop text (commit 73ebb64); sign-off's `equiv` and `rtl` checks pass between the final netlist and the flat text. A `make` at a later commit therefore synthesizes the top again. The RTL was frozen at commit 05b1818, and the changes since then, each with the report that called for it, are listed in the specification's RTL freeze section.

Closed:
- Specification, interface and register map, integration notes, review table (doc/).
- Murphi models of the L2 link and the slice pipeline (`make model`).
- RTL of both levels at full size. The four-state reset check (`make x-check`) passes.
- Testbench: bench, coverage and mutants pass at both levels on the closure RTL, and CI runs all of them; gate-level simulation of the synthesized and final netlists of both levels from every start, with MBIST and its planted faults reported as their macros.
- Both levels: routing 0 violations, LVS, equivalence, rtl and crossings; DRC of the slice (the deck's 258 rules).
- Setup of the top at every corner and mode (sign-off): the sparse-range check in four segments ahead of the pin register (commit 7be125c), and hold on the input pins repaired at each register rather than at the pin's buffer (`repair_input_hold`, commit f749aed on).
- Clock: insertion and skew across both levels within 595 and 100 ps at SS; the slice's port skew (23.7 ps against 44.4) and clock slew (45.2 ps against 60).
- IR drop: slice 0.745 % and 0.623 % (limit 1 %, derived 0.75 and 0.62 %), top 1.35 % and 1.61 % (limit 2 %, derived 1.38 and 1.62 %).
- `DECODE_TEXELS` 4: hit latency 13 cycles and compressed line interval 8.0, both at their bounds; the bench also passes at 8.
- The routed slice at 51.2 % utilization, within 52 % +- 1 point.
- The top's clock trunk at twice the spacing and the minimum width, legal on every layer; it routed without a Rect Only marker.

Open (the signoff keys are in `signoff/pending`, the own checks' rows included):
- Slice setup -4.3 ps (above); the slice's flow does not yet repair pin hold at each register, as the top's now does.
- Hold at the top: -3.9 ps on two pin registers of the port column at FF (its tap is balanced at SS and comes 45 ps after the reference register at FF).
- Slew: slice 52 to 70 pins on one net; the ECO's repair there was followed by routing that ended at 114 violations, so the slice's ECO leaves slew as routed. Top 16 pins at SS; the ECO's slew repair stops on the top's escaped hierarchical names, so the top's ECO repairs hold only.
- Clock slew at the top: 39 of 6,297 clock pins up to 114.9 ps at TT (limit 60 ps).
- DRC of the top: 2,221 markers of M4.W.3 (an M4 vertical width an even multiple of the minimum) and 66 of M4.S.2, new in the closure run and not yet traced to their source; the second pass's 6 M6.W.3 markers of the double-width trunk are gone with the trunk at the minimum width.
- The slice's sign-off must be repeated after commit 3055598 for the top's `levels` check.
- Flat setup at SS: -62.1 ps on the slices' scan inputs from the top's scan ports and -10.1 ps on two top pin paths, which the top's own sign-off meets; the flat reference register is the mean over both levels.
- The flow times the slice's `bist_select` port as data, which sign-off holds constant in each mode (a false path needs a bench assertion first).
- Hand-off views, the port budget table and release 1.0 (issue 10): `make handoff` and `make port-budgets` have not been run on the closure databases.

## Targets and results

Figures are from the closure run: the slice's sign-off (flow of commit f749aed; the slice RTL is unchanged since commit 62b2aff), the top's sign-off (flow of commit 73ebb64, ECO from commit cec8ab7), and the project's own checks on their netlists and parasitics.

| target | requirement | measured | source |
|---|---|---|---|
| Core clock, slice | 0.888 ns, every mode, SS and FF | setup -4.3 ps `func` and `mbist` (SS, 2 and 3 endpoints); +107.1 ps (TT), +152.4 ps (FF); `shift` +6,463 ps; hold +10.5 ps (FF) | slice sign-off |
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
| Flat timing, every mode, both corners | met | setup -62.1 ps at SS in `func` and `mbist` (10 endpoints), +152.6 ps at FF; hold +13.4 ps (SS), +4.0 ps (FF); `shift` +485.3 ps setup, +5.3 ps hold | `flat_timing.tcl` |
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
