Runs
====

Slack is in ps at the slow corner (SS Liberty, the SRAMs' typical view derated by 10 %), hold at the worst corner. Placement runs use ideal clocks and placement-estimated wires, and hold is not analysed before the clock tree. From the clock tree on, the clocks are propagated and the slow and fast corners are loaded together; the routed rows use extracted parasitics. The area is the standard-cell area without macros, fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS ``func`` / ``mbist``
     - TNS ``func``
     - Hold
     - Overflow
     - DRC
     - Cells, area
   * - First full-size placement, RTL before the timing fixes
     - slice
     - detailed placement
     - -80.6 / -80.6
     - -28,478
     - not analysed
     - not routed
     - not routed
     - 36,277, 4,583 um2
   * - Miss allocation and pool bookkeeping off the compare cycle (tree of commit e8ab311 before its last decompressor edit)
     - slice
     - detailed placement
     - -7.7 / -1.3
     - -44.5
     - not analysed
     - not routed
     - not routed
     - 35,372, 4,590 um2
   * - Landing, commit 5632232
     - slice
     - detailed placement
     - -17.4 / -17.4
     - -106.5
     - not analysed
     - not routed
     - not routed
     - 33,368, 4,424 um2
   * - First top placement, slice from its placed abstract
     - top
     - detailed placement
     - -183.0 / -183.0
     - -4,471
     - not analysed
     - not routed
     - not routed
     - 
   * - Top, an intermediate revision of the flow (its changes were not recorded one by one)
     - top
     - detailed placement
     - -10.1 / -10.1
     - -29.9
     - not analysed
     - not routed
     - not routed
     - 
   * - Landing, commit 5632232
     - top
     - detailed placement
     - +2.8 / +2.8
     - 0
     - not analysed
     - not routed
     - not routed
     - 25,774, 4,076 um2

   * - First full pass, RTL of commit 05b1818: placement
     - slice
     - detailed placement
     - -5.0 / not run
     - 
     - not analysed
     - not routed
     - not routed
     - 33,258, 4,396 um2
   * - First full pass: clock tree, macros driven from the leaf buffer's input
     - slice
     - clock tree, repaired
     - -50.2 / not run
     - -3,025
     - +15.0
     - not routed
     - not routed
     - 37,944, 4,838 um2
   * - First full pass: clock tree, macros driven two levels above the leaf
     - slice
     - clock tree, repaired
     - -19.3 / not run
     - -128.7
     - +15.0
     - not routed
     - not routed
     - 37,944, 4,838 um2
   * - First full pass: global route
     - slice
     - global route, repaired
     - -37.0 / not run
     - -847.8
     - met (repaired, 120 buffers)
     - 0
     - not routed
     - 37,847, 4,839 um2
   * - First full pass: sign-off (``signoff run``, routed and extracted)
     - slice
     - GDS
     - -33.1 / -26.1
     - -579
     - +2.2 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 37,847, 4,839 um2
   * - First full pass: placement, slice views from its global route
     - top
     - detailed placement
     - -73.9 / not run
     - 
     - not analysed
     - not routed
     - not routed
     - 
   * - First full pass: clock tree, default clustering
     - top
     - clock tree, stopped
     - -111.2 / not run
     - -40,505
     - stopped at 6,346 hold buffers
     - not routed
     - not routed
     - 
   * - First full pass: clock tree, 50 um clusters
     - top
     - clock tree, repaired
     - -134.1 / not run
     - -36,174
     - -83.0 (scan paths in the port column)
     - not routed
     - not routed
     - 32,930, 4,690 um2
   * - First full pass: global route, ten iterations
     - top
     - global route, hold repaired
     - -128.1 / not run
     - -42,495
     - -72.6
     - 0 before repair, a little after
     - not routed
     - 
   * - Second attempt, pins within the core span, routed slice's views: clock tree
     - top
     - clock tree, repaired
     - -107.1 / not run
     - 
     - not analysed
     - not routed
     - not routed
     - 
   * - Second attempt: global route
     - top
     - stopped in hold repair (GRT-0232)
     - -124.0 / not run
     - 
     - -60.5
     - 0 before repair
     - not routed
     - 
   * - Top routability trial with hold repair, crossbar ready register, slice of the first pass: global route
     - top
     - global route, hold repaired (413 buffers)
     - -63.7 / not run
     - 
     - not analysed
     - 0
     - not routed
     - 
   * - Top routability trial: detailed route and ECO
     - top
     - GDS
     - -89.6 routed, -11.2 after the ECO / -11.2 (sign-off)
     - -28.7 after the ECO
     - +6.5 (flow, FF)
     - 0
     - 0 router violations
     - 
   * - Slice rebuilt (commit 56db980): placement
     - slice
     - detailed placement
     - -34.6 / not run
     - 
     - not analysed
     - not routed
     - not routed
     - 
   * - Slice rebuilt: clock tree, tag macros four levels up
     - slice
     - clock tree, repaired
     - -21.9 / not run
     - 
     - not analysed
     - not routed
     - not routed
     - 
   * - Slice rebuilt: global route
     - slice
     - global route, repaired (232 hold buffers)
     - -72.1 before repair, -15.9 after / not run
     - 
     - not analysed
     - 0
     - not routed
     - 
   * - Slice rebuilt: detailed route and ECO
     - slice
     - GDS and views
     - -14.9 routed, -3.0 after the ECO / not run
     - 
     - not analysed
     - 0
     - 0 router violations
     - 37,715, 4,863 um2
   * - Slice rebuilt: sign-off (``signoff run --record``, routed and extracted)
     - slice
     - SIGNOFF OPEN
     - -3.0 / +3.2
     - -3.0
     - +5.8 (FF)
     - 0
     - 0 violations, 12,947 stock markers
     - 37,715, 4,863 um2
   * - Second full pass, top of commit 31626e9: placement
     - top
     - detailed placement
     - +1.7 / +1.7
     - 
     - not analysed
     - not routed
     - not routed
     - 
   * - Second full pass: clock tree with column and fabric taps
     - top
     - clock tree, repaired
     - -43.6 / not run
     - -169.3
     - not analysed
     - not routed
     - not routed
     - 
   * - Second full pass: global route
     - top
     - global route, repaired (692 hold buffers)
     - -70.9 before repair, -53.4 after / not run
     - 
     - not analysed
     - 0
     - not routed
     - 
   * - Second full pass: detailed route and ECO
     - top
     - GDS
     - -65.6 routed, -6.3 after the ECO / not run
     - -19.9 after the ECO
     - -1.5 (flow, FF)
     - 0
     - 0 router violations
     - 33,230, 4,725 um2
   * - Second full pass: sign-off (``signoff run``, routed and extracted)
     - top
     - SIGNOFF FAIL, misses listed afterwards
     - -6.3 / -6.3
     - -19.9
     - -1.5 (FF)
     - 0
     - 0 router violations
     - 33,230, 4,725 um2
   * - Second full pass: ECO of sixteen rounds (commit c38a8e7)
     - top
     - GDS
     - +1.1 after the ECO / not run
     - 0
     - -1.5 (flow, FF)
     - 0
     - 0 router violations
     - 33,230, 4,725 um2
   * - Second full pass: sign-off with ``--record``
     - top
     - SIGNOFF OPEN, 22 passed
     - met / met
     - 0
     - -1.5 (FF)
     - 0
     - 0 router violations, 6 DRC markers (M6.W.3)
     - 33,230, 4,725 um2

   * - Closure run: global route, wide rule on the clock branches
     - slice
     - global route, repaired (248 hold buffers)
     - -44.8 before repair, +10.0 after / not run
     - 
     - not analysed
     - 0
     - not routed
     - 
   * - Closure run: detailed route, wide rule on the clock branches
     - slice
     - stopped in the 16th router iteration
     - 
     - 
     - 
     - 0
     - 6 Rect Only markers from the 12th iteration on
     - 
   * - Closure run: global route, default rule (commit af700e9)
     - slice
     - global route, repaired
     - -54.2 before repair, -30.3 after (``bist_select`` paths) / not run
     - -4,573
     - not analysed
     - 0
     - not routed
     - 34,534, 4,455.6 um2
   * - Closure run: detailed route and ECO, default rule
     - slice
     - routed; the ECO's routing stopped on DRT-1231
     - -37.3 routed, extracted (``bist_select`` paths) / not run
     - -5,313
     - +10.1 (extracted, FF)
     - 0
     - 0 router violations after 8 iterations
     - 34,534, 4,455.6 um2
   * - Closure run: trial top from the slice's global-route views, sparse check ahead of the pin register
     - top
     - global route, repaired (528 hold buffers)
     - -77.5 placed, -136.4 after the tree, -157.3 at global route / not run
     - -1,791.1 at global route
     - not analysed
     - 0
     - not routed
     - 32,918, 4,701.6 um2
   * - Closure run: trial top, sparse check split across the pin register (commit 9b47985)
     - top
     - detailed placement
     - -0.6 / not run
     - 
     - not analysed
     - not routed
     - not routed
     - 25,283, 4,085.8 um2
   * - Slice rebuild, first (commit 6baa759 and the grid vias, pin hold at registers, fanout limit 32)
     - slice
     - sign-off (SIGNOFF FAIL: ir, slack)
     - -6.1 / -6.1 sign-off SS (+1.7 on the flow's extraction after 95 swaps; -12.7 at global route)
     - -8.5 sign-off
     - -6 (``shift``, FF, ``bist_select``); +7.6 extracted in the flow
     - 0
     - 0 router violations after 7 iterations; sign-off DRC passes
     - 35,503, 4,507.6 um2
   * - Slice rebuild, second, first attempt (no fanout limit, ``scan_en`` repaired at global route, core straps to 0.5 um of the macros)
     - slice
     - global route, repaired; stopped
     - -49.3 / not run (the side macro's write data behind a pin hold buffer 18 um from its pin)
     - -172.4
     - not analysed
     - 0
     - not routed
     - not counted
   * - Top trial on the closure run's slice views (leaf split, slew repair by database object, unchanged cells locked)
     - top
     - ECO
     - -27.4 at global route, -10.2 routed and extracted / not run
     - -247.0 at global route
     - -7.3 extracted before the ECO, +5.0 after
     - 0
     - 0 router violations after 7 iterations; the ECO routed 572 nets again
     - not counted
   * - Slice rebuild, second (commit d386025: pin hold buffers at their pins)
     - slice
     - ECO and views; not signed off
     - -3.3 at global route, -13.0 routed and extracted, +2.7 after 68 swaps / not run
     - 0.0 after the swaps
     - +7.8 extracted (FF)
     - 0
     - 0 router violations after 7 iterations
     - 35,389, not measured
   * - Slice sign-off run (flow of commit 710b81c: pin hold buffers on the path, ECO swap margin in ps, routed slew repair)
     - slice
     - sign-off, SIGNOFF PASS
     - -10.7 at global route, +10.2 signed off / met
     - 0.0
     - +7.9 (FF)
     - 0
     - 0 router violations after 6 iterations; DRC passed
     - not counted, 4,487 um2
   * - Top on the signed-off slice (make signoff, flow of commit 710b81c)
     - top
     - global route, stopped by GRT-0232 in repair
     - not reported
     - not reported
     - not analysed
     - 31 before repair
     - not routed
     - not counted
   * - Slice rebuilt on a new machine (commit f11bbe9, slice flow of commit 710b81c)
     - slice
     - sign-off, SIGNOFF PASS
     - -10.7 at global route, +10.2 signed off / met
     - 0.0
     - +7.9 (FF)
     - 0
     - 0 router violations; DRC passed
     - 34,970, 4,487 um2
   * - Top trial on views from the slice's global-route database (stacked pin hold rounds, select exception dropped)
     - top
     - global route
     - -433.0 after repair (collar select), -48.0 on fill data after the tree / not run
     - not reported
     - not analysed
     - 107 (east pin mouth)
     - not routed
     - 30,447
   * - Top on the signed-off slice, first ECO (commit bf380af)
     - top
     - sign-off, SIGNOFF FAIL
     - -40.5 at global route, -30.1 routed, -2.3 signed off (one output) / the same
     - not reported
     - -10.5 (FF, 73 port endpoints)
     - 0
     - 0 router violations after 7 iterations; DRC passed
     - 29,965, 4,542 um2
   * - Top, ECO reading parasitics before constraints (commit 33339c0)
     - top
     - sign-off, SIGNOFF OPEN (slew, clock slew)
     - -22.9 routed, +12.3 signed off / +12.3
     - 0.0
     - +1.5 (FF)
     - 0
     - 0 router violations; DRC passed
     - 30,107, 4,553 um2
   * - Top, clock above the leaves on M6 and M7, split leaves at their loads, slew buffers halfway (commit 71791cd)
     - top
     - sign-off, SIGNOFF FAIL (one hold miss, two stale pending rows)
     - -65.1 at global route, -32.7 routed, +10.2 signed off / +10.2
     - 0.0
     - -0.8 (FF, one port column input)
     - 0
     - 0 router violations after 7 iterations; DRC passed
     - 30,202, 4,567 um2
   * - Top, ECO hold repaired to 8 ps (commit 9511882)
     - top
     - sign-off, SIGNOFF FAIL (port skew 44.56 ps), then OPEN on the pending list
     - -119.7 after the ECO's repair, +9.9 signed off / +9.9
     - 0.0
     - +2.0 (FF)
     - 0
     - 0 router violations; DRC passed
     - 30,330, 4,577 um2
   * - Top, taps balanced on M6 estimates, ECO routed in sessions of its own (commit 6345f1a)
     - top
     - sign-off, SIGNOFF FAIL on the stale port skew pending row only
     - -35.5 at global route, -30.9 routed, +12.3 signed off / +12.3
     - 0.0
     - +7.2 (FF)
     - 0
     - ECO routing 0 violations in its second session (DRT-1231 in the first); DRC passed
     - 29,772, 4,531 um2
   * - Both levels, pending list empty (commit 2894cee), no stage rebuilt
     - slice and top
     - ``make signoff``: SIGNOFF PASS at both levels, own checks pass
     - +10.2 slice, +12.3 top
     - 0.0
     - +7.9 slice, +7.2 top (FF)
     - 0
     - 0 router violations; DRC passed
     - slice 34,970; top 29,772
   * - Trial A: hold by delay cells, chains by leaf, slice port budgets by group (flow of commit 01944a3, 1.0 outline)
     - slice
     - global route
     - -32.4 before repair, +10.1 after
     - 0.0
     - +5.9 (FF, scan_en)
     - 0
     - not routed
     - 31,476, 4,251.6 um2
   * - Trial B: as A, global placement's timing-driven buffers virtual
     - slice
     - global route
     - -49.1 before repair, -25.1 after
     - not read
     - not read
     - 0
     - not routed
     - 31,090, 4,220.5 um2
   * - Trial top on the new outline and 1.0 slice timing views (flow of commit 293e250, slew repaired 10 % inside the limit at global route)
     - top
     - global route
     - -179.2 before repair, -46.2 after
     - not read
     - not read
     - 0
     - not routed
     - 27,225, 4,395.7 um2
   * - Release 1.1, first run: make signoff from an empty build at commit 01944a3, slice only
     - slice
     - sign-off, SIGNOFF FAIL on slack (hold -5.1 ps at FF on fill_meta inputs, scan_out -9.5 ps)
     - -19.6 at global route, -52.7 routed, +8.5 after the ECO's swaps
     - not read
     - -5.1 (FF)
     - 0
     - 0 router violations; DRC passed
     - 31,454, 4,265.1 um2
   * - Release 1.1, second run: make signoff from an empty build at commit 6fb382a
     - slice and top
     - ``make signoff``: slice SIGNOFF PASS after its record run; top SIGNOFF FAIL (DRC V7.AUX.1, one slew pin, levels, record); clock skew 117.8 ps across both levels
     - slice +0.5, top +10.4 signed off
     - 0.0
     - +8.0 slice, +7.8 top (FF)
     - 0
     - 0 router violations; slice DRC passed, top 287 V7.AUX.1
     - slice 31,683, 4,284.5 um2; top 27,668, 4,454.6 um2
   * - Trials for the third run on the second run's databases: tag macros three levels up, delay cells made smaller at the clock stage and global route
     - slice and top
     - global route
     - slice +6.6 after repair, top +8.1 after repair
     - not read
     - +10.0 slice, +7.5 top (global route estimate)
     - 0
     - not routed
     - hold cells slice 964 (59.7 um2), top 1,698 (115.4 um2)
   * - Release 1.1, third run: slice from an empty build at commit 6c97707, top at b6e082c
     - slice and top
     - slice SIGNOFF PASS (and at --release); top SIGNOFF FAIL on port skew (fill_valid[3] 53.8 ps against 44.4 ps) and four stale pending rows; own checks passed, clock skew 99.3 ps
     - slice +10.9, top +11.6 signed off
     - 0.0
     - +3.0 slice, +2.4 top (FF)
     - 0
     - 0 router violations; DRC passed at both levels
     - slice 31,386, 4,232.9 um2; top 27,670, 4,455.6 um2
   * - Release 1.1, third run completed: top ECO and both sign-off runs at commit 31ee167 in the same build
     - slice and top
     - ``make signoff``: every step passed (SIGNOFF PASS at both levels, own checks pass, skew 98.1 ps); ``--release`` SIGNOFF PASS at both levels
     - slice +10.9, top +10.5 signed off
     - 0.0
     - +3.0 slice, +2.5 top (FF)
     - 0
     - 0 router violations; DRC passed at both levels
     - slice 31,386, 4,232.9 um2; top 27,670, 4,455.6 um2
   * - Repairs to release 1.1, slice of commit 76baff5 from synthesis
     - slice
     - routed, ECO, sign-off
     - -15.0 / -15.0
     - -148.4
     - +4.6 (FF)
     - 0
     - 0 router violations; DRC passed
     - 27,874 at synthesis, 4,231.4 um2
   * - Repairs to release 1.1, slice of commit 3edc5a2 from synthesis, stopped after global route
     - slice
     - global route
     - -69.6 after repair (tag compare through the segment reservation)
     - -520.7
     - not read
     - 0
     - not routed
     - not read
   * - Repairs to release 1.1, ``make signoff`` at commit 711c63c from an empty build, slice verdict run again without its stale pending rows
     - slice and top
     - ``make signoff``: SIGNOFF PASS at both levels, own checks pass after the flat timing script's fix (skew 58.1 ps)
     - slice +4.2, top +12.3 signed off
     - 0.0
     - +6.7 slice, +5.1 top (FF)
     - 0
     - 0 router violations; DRC passed at both levels
     - slice 31,576, 4,263.5 um2; top 27,677, 4,476.9 um2

Records of the runs that decided something:

- Slice placed timing (``slice_placement_timing.rst``)
- Top port timing (``top_port_timing.rst``)
- Cell counts at first synthesis (``first_synthesis.rst``)
- RTL read by Yosys (``yosys_read.rst``)
- Flow and floorplan checks on bad inputs (``flow_checks.rst``)
- The project's own checks (``own_checks.rst``)
- Slice clock tree and the macro clock pins (``slice_clock_tree.rst``)
- Top level clock tree and global route (``top_clock_and_route.rst``)
- Coverage and mutants (``coverage_and_mutants.rst``)
- First full sign-off of both levels (``first_signoff.rst``)
- Slice IR drop at the tag macros (``slice_ir.rst``)
- Slice netlist against the RTL (``slice_rtl_check.rst``)
- Top level: routed trial and a first sign-off of it (``top_trial_signoff.rst``)
- Second full sign-off of both levels (``second_signoff.rst``)
- Bench at ``DECODE_TEXELS`` 4 and 8, and the reset count (``bench_decode_texels.rst``)
- Power grids and static drop (``power_grid.rst``)
- Closure run: both levels rebuilt from synthesis on a new machine, and signed off (``closure_run.rst``)
- Slice rebuild after the closure run: the top's DRC markers, the slice's grid and pin hold, trials of the top's fixes (``slice_rebuild.rst``)
- Slice sign-off and the top on the rebuilt slice (``slice_signoff.rst``)
- Top clock balance, clock slew and the routed slew repair (``top_clock_slew.rst``)
- Top sign-off with the taps balanced on M6 (``top_m6_signoff.rst``)
- Hold repair with delay cells and chains by clock leaf (``hold_repair_trial.rst``)
- Outline of release 1.1 (``outline_release_1_1.rst``)
- Release 1.1 runs (``release_1_1.rst``)
- Repairs to release 1.1 (``repairs_1_1.rst``)
