# Vinson-TC

Vinson-TC is the L1 texture cache of one shader core of a mobile GPU, in ASAP7 at 1.125 GHz. Four request ports from the texture unit reach four identical slices through a crossbar on the spine, interleaved by line address. Each slice holds four tag macros, four data segment macros and a side macro, stores lines raw or compressed, rebuilds 8x4 RGBA8 tiles from base-plus-delta sub-blocks, and returns one 128-byte line every four cycles on its own 256-bit port. Misses go to L2 over one credit link. Configuration is AHB-Lite on a 500 MHz fabric clock. MBIST covers all 36 macros, and every flop is on a scan chain.

The design has two levels: the slice `vinson_tc_slice`, hardened once and placed four times, and the top `vinson_tc` with the spine.

![Routed top level](doc/images/vinson_tc_final.png)

The routed top level (slices blue, cells yellow, the clock trunk, root, branch and tap buffers green). The routed slice is in `doc/images/vinson_tc_slice_final.png`.

## Status

The design is **not signed off**.

The closure run rebuilt both levels on the closure RTL from an empty build folder (run record "Closure run"). Its slice is final: built with the flow of commit f749aed and signed off on that database, where `signoff run` ends **SIGNOFF OPEN** (26 passed; open: slack, electrical): setup misses by 4.3 ps on two pin paths (`req_valid` into the control's walk registers) and 52 to 70 loads of one net stay over the slew limit. Port skew, clock slew, IR drop, routing, DRC, LVS and every function check pass there. The top of the closure run is being built from the flow of commit 73ebb64 on those slice views: it routed with 0 violations, and its ECO stage (hold only, from the following commit) was routing at this commit; its figures below are still the second pass's, as each row says. Commit 3055598 then rewrote the port's range flags as flat vectors so that the four-state check (Icarus) elaborates them; the function is the same, and the top's databases of the closure run, synthesized from the earlier text, are to be checked against it by sign-off's equivalence. The RTL was frozen at commit 05b1818, and the changes since then, each with the report that called for it, are listed in the specification's RTL freeze section.

Closed:
- Specification, interface and register map, integration notes, review table (doc/).
- Murphi models of the L2 link and the slice pipeline (`make model`).
- RTL of both levels at full size. The four-state reset check (`make x-check`) passes.
- Testbench: bench, coverage and mutants pass at both levels on the closure RTL (top 15 of 15, coverage, mutants at commit 7be125c; slice in the slice's sign-off), and CI runs all of them. Four slice survivors of earlier passes are listed with the reason no port can show them.
- The slice through sign-off on the closure run: routing (0 violations), DRC (the deck's 258 rules), LVS, equivalence, rtl, crossings, gate-level simulation of the synthesized and final netlists from every start with MBIST and its planted faults, power 53.6 mW, IR drop 0.745 % and 0.623 % against 1 % (the grid derived in the specification predicted 0.75 and 0.62 %), port skew 23.7 ps against 44.4 ps, clock slew 45.2 ps against 60 ps.
- `DECODE_TEXELS` 4, the specification's sizing setting nearest the planned size: hit latency 13 cycles and compressed line interval 8.0, both at their bounds; the bench also passes at 8 (`runs/bench_decode_texels.rst`).
- The routed slice stands at 51.2 % utilization, within the 52 % +- 1 point that the floorplan check demands of a routed slice.
- The top's sparse-range check in four segments ahead of the pin register, joined behind it (commit 7be125c), and the return stations' west-edge registers without a reset of their own; on a trial top the compares met setup after the tree (+10.4 ps) until hold repair put its buffers at the pins' own buffers, which the flow now avoids (below).
- The top's flow repairs hold on the input pins at each register (`repair_input_hold`, commit f749aed onward): on the closure run's top, the clock stage then read -0.5 ps of setup and -5.1 ps of hold in a session of its own, against -48.0 ps of setup on the trial before it.
- The top's clock trunk carries twice the spacing at the minimum width, legal on every layer (the second pass's double width broke M6.W.3; three times the width left Rect Only violations on the slice).

Open (the signoff keys are in `signoff/pending`):
- Slice setup: -4.3 ps on `req_valid` (2 endpoints in `func`, 3 in `mbist`), through two hold buffers at the pin's own buffer; the slice's flow does not yet repair pin hold at each register, as the top's now does.
- Slice slew: 52 to 70 loads of one placement buffer's net (147 loads) up to 0.388 ns. The ECO's repair on the routed slice (three buffers and a resized inverter) was followed by detailed routing that stopped on DRT-1231 at two scan enable pins and, with their nets' wires destroyed, ended 64 iterations at 114 violations; the slice's ECO now leaves slew as routed, and the ECO stage stops on any violation left.
- Top: the closure run's layout, sign-off and the project's own checks across both levels (flat timing, clock insertion and skew) are in progress; until they land, the top's figures and pending rows are the second pass's: hold -1.5 ps, slew 28 pins, clock slew 63 pins, IR drop 7.5 %, 6 M6.W.3 markers, insertion 610.6 ps and skew 181.3 ps across both levels, flat setup -10.4 ps (`func`) and -20.2 ps (`mbist`).
- The flow times the slice's `bist_select` port as data, which sign-off holds constant in each mode; those paths were the flow's worst after routing (-37.3 ps) and take the repair's effort. A false path needs a bench assertion first.
- Hand-off views, the port budget table and release 1.0 wait for the closure's final top.

## Targets and results

Slice figures are from the closure run's slice sign-off (flow of commit f749aed; the slice RTL is unchanged since commit 62b2aff); top and flat figures are the second pass's (slice at commit 56db980, top at commit c38a8e7, the RTL before the closure changes) until the closure run's top is signed off.

| target | requirement | measured | source |
|---|---|---|---|
| Core clock, slice | 0.888 ns, every mode, SS and FF | setup -4.3 ps `func` and `mbist` (SS, 2 and 3 endpoints); +107.1 ps (TT), +152.4 ps (FF); `shift` +6,463 ps; hold +10.5 ps (FF) | slice sign-off, closure run |
| Core clock, top | 0.888 ns | setup +1.1 ps (SS), +125 ps (TT), +190 ps (FF); `shift` +509 ps; hold -1.5 ps (FF, 1 endpoint), +18.8 ps (SS) | top sign-off, second pass |
| Hit latency | at most 13 cycles | 13 at `DECODE_TEXELS` 4 (12 at 8) | bench, `FIGURE hit_latency_cycles` (slice sign-off, closure run) |
| Raw line interval | at most 4.0 cycles | 4.00 | bench, workload run (slice sign-off, closure run) |
| Compressed line interval | at most 8.0 cycles | 8.00 at `DECODE_TEXELS` 4 (4.00 at 8) | bench, workload run (slice sign-off, closure run) |
| MBIST | all 36 macros, at most 30,000 cycles, pass and failing macro readable | 5,167 cycles, pass; planted faults reported as their macros on RTL and on the slice's synthesized and final netlists | bench and gatesim, slice sign-off, closure run |
| Utilization | 52 % per slice, within 1 point | 51.2 % of the 204.6 x 75.9 um core (routed slice, closure run) | `check_floorplan.py` |
| Channels | at most 12 um | 10.0 um between west and east slices | `check_floorplan.py`, second pass |
| Die | 2:1 | 451.8 x 226.0 um, spine 66 um, in the second pass; the closure run's slice is 206.8 x 78.0 um | floorplan |
| SLVT share | at most 35 % | 13.7 % slice, 5.5 % spine, 12.2 % in all | `check_slvt.py`, second pass |
| One gate on macro pins | at most one | 0 of 2,236 macro input pins over one | `check_macro_pins.py`, second pass |
| Scan chains | at most 400 flops, no slice crossing | slice 14 x 294 to 295 (closure run), spine 21 x 248 to 295 in the second pass; shift simulation through all 77 chains passes (second pass) | `check_floorplan.py`, `scan_shift.py` |
| Routing layers | slice M1-M6, top M1-M7 | slice on M2-M6, 0 router violations (closure run); top on M2-M7 (second pass) | sign-off routing |
| Clock insertion and skew | 595 ps, 100 ps across both levels | 610.6 ps and 181.3 ps (SS), 449.8 ps and 130.0 ps (FF); the closure run's slice alone: mean 230.4 ps, skew 49.0 ps (SS) | `clock_tree_check.tcl`, second pass; slice sign-off |
| Static IR drop | 1 % slice, 2 % top | slice 0.745 % (VDD), 0.623 % (VSS), closure run; top 7.18 % and 7.54 % (second pass) | sign-off |
| Flat timing, every mode, both corners | met | setup -10.4 ps (`func`), -20.2 ps (`mbist`) at SS, +171.8 ps at FF; hold +18.6 ps (SS), -2.0 ps (FF); `shift` met | `flat_timing.tcl`, second pass |
| Cells | planned about 24,000 a slice and 15,000 in the spine (the specification gives the measured counts) | slice 36,798 routed (34,534 without its 2,264 taps); spine 21,443 at synthesis (closure run) | closure run, `scripts/cell_counts.py` |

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
