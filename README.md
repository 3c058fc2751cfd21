# Vinson-TC

Vinson-TC is the L1 texture cache of one shader core of a mobile GPU, in ASAP7 at 1.125 GHz. Four request ports from the texture unit reach four identical slices through a crossbar on the spine, interleaved by line address. Each slice holds four tag macros, four data segment macros and a side macro, stores lines raw or compressed, rebuilds 8x4 RGBA8 tiles from base-plus-delta sub-blocks, and returns one 128-byte line every four cycles on its own 256-bit port. Misses go to L2 over one credit link. Configuration is AHB-Lite on a 500 MHz fabric clock. MBIST covers all 36 macros, and every flop is on a scan chain.

The design has two levels: the slice `vinson_tc_slice`, hardened once and placed four times, and the top `vinson_tc` with the spine.

![Placed top level](doc/images/vinson_tc_place.png)

## Status

Figures below come from commit 5632232 (placement, in a clean clone with `make slice-place slice-timing slice-views top-place top-timing layout-images`) and from the CI run of the same commit (bench, mutants, early sign-off, floorplan check).

The design is **not signed off**. This landing holds the specification, the protocol models, the full RTL of both levels, the self-checking testbench, the constraints of every mode, and the flow through detailed placement of both levels with scan stitched. Both levels are placed at the target clock within 5 % of the period at the slow corner. Clock trees, routing, GDS, extraction, flat timing and the full `signoff run` are not built yet, so every figure of the layout below is a placement figure.

Closed:
- Specification, interface and register map, review table (doc/).
- Murphi models of the L2 link and the slice pipeline (`make model`), each of which found a fault that the specification now fixes.
- RTL of both levels at full size: 36 macros, every unit of the plan.
- Testbench of 11 runs: `signoff run --only lock,design,bench,mutants` passes at both levels.
- Constraints for `func`, `mbist` and `shift` at both levels, which pass `signoff run --early`.
- Synthesis, floorplan, power grid, placement and scan of both levels, held to the floorplan and scan targets by `scripts/check_floorplan.py`.

Open (also in `signoff/pending`):
- Clock trees, routing, GDS and the hand-off views, and with them every layout, timing and deck check of `signoff`.
- The four-state reset check (`make x-check`) cannot build the RTL in Icarus yet.
- `DECODE_TEXELS` stays at 8, although 4 comes nearer the planned slice size, because the bench's `resets` run fails at 4.
- The block is larger than planned: 33,368 placed cells a slice and 25,774 in the spine, about 159,000 in all against about 111,000.
- Slice chains hold 347 to 348 flops, under the limit of 400 but above the planned 300.
- The pipeline model was not run again after the miss allocation register was added.

## Targets and results

| target | requirement | measured | source |
|---|---|---|---|
| Core clock, slice | 0.888 ns | worst setup slack -17.4 ps (`func`), -17.4 ps (`mbist`), SS, after placement, no clock tree | placement run, `runs/` |
| Core clock, top | 0.888 ns | worst setup slack +2.8 ps (`func`, `mbist`), SS, after placement | placement run |
| Scan shift | 10 ns | +5,780 ps slice, +3,859 ps top | placement run |
| Hit latency | at most 13 cycles | 12 | bench, `FIGURE hit_latency_cycles` |
| Raw line interval | at most 4.0 cycles | 4.00 | bench, workload run |
| Compressed line interval | at most 8.0 cycles | 4.00 | bench, workload run |
| MBIST | all 36 macros, at most 30,000 cycles | 5,178 cycles, pass, planted faults reported as their macros | bench, mbist run |
| Utilization | 52 % per slice | 51.4 % of 204.1 x 75.6 um | `scripts/check_floorplan.py` |
| Channels | at most 12 um | 10.0 um between west and east slices | placed top |
| Die | 2:1 | 451.8 x 226.0 um, spine 66 um | placed top |
| SLVT share | at most 35 % | 7.8 % slice, 5.5 % spine (placed) | placement run |
| One gate on macro pins | at most one | 0 of 559 pins over one (synthesized slice) | `scripts/check_macro_pins.py` |
| Scan chains | at most 400 flops, no slice crossing | slice 12 x 347 to 348, spine 24 x 248 to 253 | `scripts/check_floorplan.py` |
| Routing layers | slice M1-M6, top M1-M7 | set in the flow, not routed yet | |
| Clock insertion and skew | 595 ps, 100 ps | not measured, no clock tree yet | |
| Static IR drop | 3 % (1 % slice, 2 % top) | not measured | |
| Flat timing, every mode, both corners | met | not run, no routed design | |
| Cells | about 111,000 placed | about 159,000 placed (4 x 33,368 + 25,774) | placement run |

## Building and testing

Required tools, as installed on the project's machines: `signoff` (the sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and rumur (Debian package, for `make model` only). Only a `signoff` verdict of SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: sign-off of function (lock, design, bench, mutants) at both levels, the slice through global placement with the floorplan and scan check, early sign-off of the constraints on both levels, and the generated cases |
| `make model` | Model-checks the L2 link and the slice pipeline with rumur (outside CI) |
| `make slice-place`, `make top-place` | Synthesis, floorplan, power grid, placement and scan stitching of a level into `build/<level>/` |
| `make slice-timing`, `make top-timing` | Placed timing of every mode at the slow corner |
| `make x-check` | The four-state Icarus simulation of reset (open, see above) |
| `make checks` | The project's own checks: SLVT share, the one-gate rule at macro pins, scan shift simulation, flat timing and clock insertion across both levels |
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
| `scripts/` | The project's own checks, scan insertion and CI |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface, design review, protocol models |
| `runs/` | The run table and the records of runs that decided something |
