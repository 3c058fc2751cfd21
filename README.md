# Vinson-TC

Vinson-TC is the L1 texture cache of one shader core of a mobile GPU, in ASAP7 at 1.125 GHz. Four request ports from the texture unit reach four identical slices through a crossbar on the spine, interleaved by line address. Each slice holds four tag macros, four data segment macros and a side macro, stores lines raw or compressed, rebuilds 8x4 RGBA8 tiles from base-plus-delta sub-blocks, and returns one 128-byte line every four cycles on its own 256-bit port. Misses go to L2 over one credit link. Configuration is AHB-Lite on a 500 MHz fabric clock. MBIST covers all 36 macros, and every flop is on a scan chain.

The design has two levels: the slice `vinson_tc_slice`, hardened once and placed four times, and the top `vinson_tc` with the spine.

![Routed top level](doc/images/vinson_tc_final.png)

The routed top level (slices blue, cells yellow, the clock trunk, root, branch and tap buffers green). The routed slice is in `doc/images/vinson_tc_slice_final.png`.

## Status

The design of commit 711c63c repairs these defects of release 1.1 (section Repairs to release 1.1) and is signed off at both levels:
- MBIST: a start written right after done no longer hangs the block, done comes only after every slice has walked its tags invalid, and a start written after a fabric reset that cut into a run waits for that run and reports its own result.
- Hit rate: alternating compressed lines, raw and compressed lines in turn, and lines pieced from sector fills whose head is not sector 0 give their format's interval (4.0 cycles a raw line, 8.0 a compressed line at `DECODE_TEXELS` 4, 4.0 at 8).
- The MBIST collar select is registered at the slice pins and timed in every mode, with no case analysis or false path on it.

`make signoff` rebuilt both levels from synthesis in a clean clone at that commit. The slice's verdict was run again on the same databases once its pending rows, which no longer failed, had been removed. The top was laid out on the repaired slice and signed off in the same run, and the project's own checks (`make checks CHECKS_STAGE=signoff`) pass on the netlists and parasitics of both verdicts, after a fix to the flat timing script that was made during the run (commit 9d87933). `signoff/pending` is empty, and `signoff lock` matches the locked files. Release 1.1 stays the last release, since no release run was made on the repaired design.

## Releases

| Release | Design commit | Sign-off | Figures from |
|---|---|---|---|
| 1.0 | 2894cee | SIGNOFF PASS at both levels, and at `--release` on the same databases at 6e2bc34 | `make signoff` at 2894cee |
| 1.1 | 31ee167 | SIGNOFF PASS at both levels, and at `--release` on the same databases | `make signoff` in a build started empty at 6c97707 and completed at 31ee167 |

## Targets and results

Release 1.0's figures are from `make signoff` at commit 2894cee (run record "Top sign-off with the taps balanced on M6"), and release 1.1's from the third run of the run record "Release 1.1 runs": the sign-off of both levels, `make checks CHECKS_STAGE=signoff` on their netlists and parasitics, and `scripts/cell_counts.py` on the final databases. The figures of commit 711c63c come from the same steps of its `make signoff` (run record "Repairs to release 1.1").

| target | requirement | release 1.0 | release 1.1 | commit 711c63c | source |
|---|---|---|---|---|---|
| Core clock, slice | 0.888 ns, every mode, SS and FF | setup +10.2 ps (SS), +227.0 ps (FF); hold +16.4 ps (SS), +7.9 ps (FF) | setup +10.9 ps (SS), +124.9 ps (FF); hold +22.0 ps (SS), +3.0 ps (FF); the same in `mbist`, `shift` +6,082 ps | setup +4.2 ps (SS), +126.2 ps (FF); hold +25.6 ps (SS), +6.7 ps (FF); the same in `mbist`, `shift` +6,517 ps | slice sign-off |
| Core clock, top | 0.888 ns | setup +12.3 ps (SS), +198.0 ps (FF); hold +24.2 ps (SS), +7.2 ps (FF) | setup +10.5 ps (SS), +228.5 ps (FF); hold +13.1 ps (SS), +2.5 ps (FF); the same in `mbist`, `shift` +505.9 ps | setup +12.3 ps (SS), +197.1 ps (FF); hold +21.5 ps (SS), +5.1 ps (FF); the same in `mbist`, `shift` +504.4 ps | top sign-off |
| Hit latency | at most 13 cycles | 13 | 13 | 13 | bench |
| Raw and compressed line interval | at most 4.0 and 8.0 cycles | 4.00 and 8.00 | 4.00 and 8.00 | 4.00 and 8.00, every line pair within its bound | bench, workload run |
| MBIST | all 36 macros, at most 30,000 cycles | 5,167 cycles, planted faults reported | 5,167 cycles, planted faults reported on RTL and both netlists | 5,211 cycles, planted faults reported on RTL and both netlists | bench and gatesim |
| Hold cells | 1.1: at most half of 1.0's, in count and area | slice 4,326 (315.5 um2), spine 3,776 (275.6 um2) | slice 632 (43.9 um2), spine 1,360 (106.1 um2) | slice 653 (44.0 um2), spine 1,371 (105.4 um2) | `cell_counts.py` |
| Standard-cell area | 1.1: under 1.0's | slice 4,487.1 um2, spine 4,531.0 um2 | slice 4,232.9 um2, spine 4,455.6 um2 | slice 4,263.5 um2, spine 4,476.9 um2 | `cell_counts.py` |
| Power at TT on the workload | 1.1: at most 1.0's | 53.7 mW a slice, 236.3 mW in all | 53.66 mW a slice, 235.69 mW in all (spine 21.05 mW) | 53.44 mW a slice, 232.2 mW in all | sign-off power (estimate) |
| Utilization | 52 % per slice, within 1 point | 51.4 % of 204.6 x 75.9 um | 51.7 % of 199.9 x 74.8 um | 51.6 % of 200.4 x 75.1 um | `check_floorplan.py` |
| Die | 2:1, at most 106,000 um2, 1.1 under 1.0's | 452.9 x 226.5 um (102,595 um2), spine 66 um | 443.5 x 221.9 um (98,431 um2, 2.00:1), spine 63.5 um | 444.5 x 222.5 um (98,899 um2, 2.00:1), spine 63.5 um | top floorplan |
| Channels | at most 12 um | 10.0 um | 10.0 um | 10.0 um | `check_floorplan.py` |
| Slew | 0.320 ns; 1.1: at most 0.304 ns at SS | 0.320 ns (top) | slice 0.2665 ns, top 0.2913 ns | slice 0.2743 ns, top 0.2878 ns | sign-off electrical |
| Clock insertion and skew | 595 ps, 100 ps across both levels | 509.9 ps, 92.7 ps (SS) | 518.2 ps, 98.1 ps (SS); 371.0 ps, 73.9 ps (FF) | 484.5 ps, 58.1 ps (SS); 348.8 ps, 59.5 ps (FF) | `clock_tree_check.tcl` |
| Port registers against their mean | 44.4 ps | 23.3 ps (`clk`), 88.5 ps (`hclk`) | top 32.7 ps (`clk`), 67.7 ps (`hclk`); slice 33.5 ps | top 14.7 ps (`clk`), 74.8 ps (`hclk`); slice 16.7 ps | sign-off clocks |
| Clock slew | 60 ps at TT | 40.1 ps | 39.9 ps top, 55.9 ps slice | 41.2 ps top, 22.3 ps slice | sign-off clocks |
| Static IR drop | 1 % slice, 2 % top | 0.745 %, 1.61 % | 0.740 %, 1.82 % (VSS; VDD 1.32 %) | 0.747 %, 1.78 % (VSS; VDD 1.33 %) | sign-off (estimate) |
| DRC | no class beyond a stock block's | passed | passed at both levels | passed at both levels | sign-off drc |
| Flat timing, every mode, SS and FF | met | setup +10.2 ps, hold +7.2 ps (FF) | setup +10.5 ps (SS), hold +2.5 ps (FF), `shift` hold +2.8 ps (FF) | setup +4.2 ps (SS), hold +5.1 ps (FF), `shift` hold +7.2 ps (FF) | `flat_timing.tcl` |
| SLVT share | at most 35 % | 7.4 % in all | 8.7 % slice, 7.6 % spine, 8.5 % in all | 8.3 % slice, 6.9 % spine, 8.1 % in all | `check_slvt.py` |
| One gate on macro pins | at most one | 0 of 2,236 over | 0 of 2,236 over | 0 of 2,236 over | `check_macro_pins.py` |
| Scan chains | at most 400 flops, no slice crossing | slice 14 x 294 to 295, spine 21 x 291 to 373 | the same; shift simulation through all 77 chains passes | slice 14 x 296 to 297, spine 21 x 291 to 373; shift simulation through all 77 chains passes | `check_floorplan.py`, `scan_shift_sim.py` |
| Routing | slice M1-M6, top M1-M7 | 0 router violations | 0 router violations | 0 router violations | sign-off routing |

Power by class at TT (sign-off's figures, estimates):

| level | macros | clock network | registers | other cells | total |
|---|---|---|---|---|---|
| slice 1.0 | 40.23 mW | 5.12 mW | 4.71 mW | 3.63 mW | 53.69 mW |
| slice 1.1 | 40.27 mW | 5.32 mW | 4.77 mW | 3.31 mW | 53.66 mW |
| spine 1.0 | | 5.61 mW | 9.32 mW | 6.62 mW | 21.55 mW |
| spine 1.1 | | 5.82 mW | 9.19 mW | 6.05 mW | 21.05 mW |

## Repairs to release 1.1

Run record "Repairs to release 1.1". Each defect has a bench check that failed on the RTL of release 1.1 (or, for the last line pair, on the RTL of commit 76baff5): the run `mbist_restart` (MBIST starts after a fabric reset and back-to-back starts) and, in the workload run, sustained line pairs on one slice that count toward the interval figures. `scripts/bench_decode_texels.sh` runs the bench at `DECODE_TEXELS` 8 from a copy of the tree. Both levels were laid out again, so no metal change or ECO patch of the release 1.1 databases exists.

| figure | bound | release 1.1 | commit 711c63c | source |
|---|---|---|---|---|
| MBIST start after a fabric reset in a run | its own run, at least 5,120 cycles | earlier run's result after 2,131 to 5,033 cycles | own run, 7,333 to 10,241 cycles after the write (the earlier run ends first) | bench `mbist_restart` |
| Back-to-back MBIST starts | every run completes | hang (`MBIST_STATUS` 0x1) | 5,195 to 5,205 cycles each | bench `mbist_restart` |
| MBIST run | at most 30,000 cycles | 5,167 | 5,211 | bench |
| Compressed pairs (0xfde8d8 with 0x00003f, 0xbb80af or 0x03ffff) | 8.0 at 4, 4.0 at 8 | 8.50, 4.50 | 8.00, 4.00 | bench workload |
| Raw and compressed pairs (0xe77db6, 0x03fdb6) | 6.0 at 4, 4.0 at 8 | 6.00, 4.48 | 6.00, 4.00 | bench workload |
| Sparse pairs, head sector 1 to 3 | 4.0 | 5.00 | 4.00 at 4 and 8 | bench workload |
| Compressed 0xfde8d8 with each sparse line | 6.0 at 4, 4.0 at 8 | 4.50 at 8 (commit 76baff5) | 6.00, 4.00 | bench workload |
| Hit latency | at most 13 cycles | 13 | 13 | bench |
| Collar select | timed in every mode | case analysis and false paths | registered at the slice pins, timed, no exception | both levels' sign-off |

Open items and limits of what was checked:
- The slice meets setup at SS by 4.2 ps, on the path from a tag write enable through the forwarding compare into the decompressor's room flag, and hold at FF by 6.7 ps. The top meets hold at FF by 5.1 ps.
- `signoff run --release` was not run on these databases, and `make handoff` and `make port-budgets` were not run, so the hand-off views, the integration notes' clock insertion table and the per-slice port budget table are release 1.1's.
- The sign-off runs were made in a clone outside the project's folder, where `signoff` finds no lock to compare (lock N/A). `signoff lock` in the project's checkout passes.
- The slice's first verdict in that run failed only on its four pending rows, which no longer failed; the rows were removed and the slice's verdict ran again on the same databases (SIGNOFF PASS, 26 passed).
- `duplicates` finds, besides the repeats listed for release 1.1, the port connections of the held queue head at the hit queue and the data stage, and the repeats in the bench code listed before: the read of `ID` after a fabric reset in `mbist_restart` and in the reset run, and two structures of the same shape in the bench package and the L2 model.

## Release 1.1

Release 1.1 is the design of commit 31ee167. Its RTL, testbench and targets are release 1.0's. `make signoff` ran in a clean clone whose `build/` started empty at commit 6c97707: the slice was built and signed off there, the top was built at b6e082c (which changes only the top's global route), and the top's ECO and both sign-off runs and the own checks ran again at 31ee167, which changes only the top's ECO repair script (run record "Release 1.1 runs", third run). Make reran only the stages whose inputs had changed. `signoff run --release` on the same databases, with the record of that run, printed:

```
SIGNOFF PASS vinson_tc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
SIGNOFF PASS vinson_tc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
```

`make handoff` on those databases wrote the 22 views into `build/handoff/` (none committed) and read them back (PASS), and `make port-budgets` gave the per-slice table of the integration notes, with no negative row in `func` or `mbist`.

What changed against release 1.0, each in the run records "Hold repair with delay cells and chains by clock leaf", "Outline of release 1.1" and "Release 1.1 runs":
- Hold is repaired with the kit's delay cells HB1xp67 to HB4xp67, allowed for hold repair alone, and at global route each delay cell takes the next smaller size where its path keeps 12 ps over the margin (`shrink_hold_cells`, `flow/lib/hold.tcl`). Hold margins are set by stage, each with its reason in the level's `setup.tcl`.
- The scan chains are stitched again by clock leaf after the tree (`scan_restitch`, `scripts/scan_insert.tcl`).
- The slice outline (202.1 x 77.0 um), the spine (63.5 um, from the wires that crossed its mouth in release 1.0) and the die (443.5 x 221.9 um) were derived again. The top's grid removes the V7 arrays that the grid generator draws on a 30 nm overlap of the new outline.
- Slice port budgets by group (`constraints/vinson_tc_slice/port_budgets.tcl`), from the spine's measured delays, with the slice signed off against them.
- The tag macros hang one level up instead of two, and spine leaves 30 ps after their tap's mean move to the late tap, for the skew across both levels.
- Slew: the top's global route repairs 30 % inside the limit and its ECO to 290 ps, and after their own routing both ECOs give the driver of any pin over 304 ps its SLVT flavour.
- The top's ECO moves a port register more than 40 ps after the mean of all registers to a leaf near that mean (two fill port registers in release 1.1).
- Both levels route their ECO in sessions of their own with one procedure (`flow/lib/eco_route.tcl`), and flat timing names the worst path across each slice boundary.

Open items and limits of what was checked:
- The skew across both levels is 98.1 ps at SS against 100 ps, and the port register skew of the top 32.7 ps against 44.4 ps: met with little margin. The slice's clock slew is 55.9 ps at TT against 60 ps (28.4 ps in the second run), at `u_pool.bitmap[211]`, and its cause was not read.
- Hold at FF is met by +3.0 ps in the slice and +2.5 ps at the top, and the control group's port budget by +0.6 ps on the NE slice.
- `make signoff` of release 1.1 did not start from an empty `build/` at its final commit; the slice stages and the top up to its detailed routing were built from empty at the two earlier commits named above, whose differences touch no stage that was not run again.
- The clock insertion table and the slice pin positions of the integration notes are release 1.0's, and the slice pin order was not written again.
- Every figure that involves the SRAM macros is an estimate. The kit's fakeram views are typical-only for timing (every constraint set derates them by 10 %), carry placeholder power, and have no layout, so their cells are empty in both GDS files.
- Sign-off's DRC runs the kit's deck on windows that the tool draws, not on the whole die.
- `duplicates` finds three repeats in this work: the centroid loops of `scan_restitch` and `scan_order_units` (`scripts/scan_insert.tcl`), the count of unrouted nets in `flow/lib/eco.tcl` and `flow/lib/eco_route.tcl`, and the hold repair block of the top's clock and global route stages.
- Four slice mutants survive. Each changes nothing that the ports are specified to show (run record "Coverage and mutants").

To build release 1.1, check out commit 31ee167 and run `make signoff`.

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
