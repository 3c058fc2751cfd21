Closure run
===========

The closure changes were built together for the first time on a new machine, from an empty build folder: ``DECODE_TEXELS`` 4, the sparse-range check on the request pins, the MBIST broadcast registered at the slice pins, the power grids derived in the specification, the clock trunk's legal width, the top's late leaves and clock gates balanced, and the ECO stage that repairs slew and hold on the extracted wires. Every stage ran at 8 threads (``FLOW_THREADS``).

Where it stands
---------------

The slice was built again from its clock stage after the wide clock rule was dropped (commit af700e9), routed clean, and stopped in the ECO stage; the rebuilt slice has not been through sign-off yet. The top was built only as trials, from views of the slice at global route, through global route, which showed the sparse-range check ahead of the pin register missing by 157 ps and led to commit 9b47985. No level has been through ``signoff run`` on the closure RTL, so the sign-off figures of the README and of ``signoff/pending`` are still the second pass's, on the RTL before these changes.

.. list-table::
   :header-rows: 1

   * - Class
     - Second pass (sign-off)
     - Closure run so far
   * - Slice setup
     - -3.0 ps (``func``, SS), the tag stage into the side macro's address
     - not signed off; the flow's worst paths after routing (-37.3 ps, extracted) all start at ``bist_select``, which sign-off holds constant
   * - Slice routing
     - 0 violations
     - 0 violations after 8 iterations without the wide clock rule; 6 Rect Only markers that would not clear with it
   * - Slice slew
     - 38 pins up to 0.344 ns
     - 72 pins over the limit on the extracted routed slice, which the ECO stage met with 4 new or resized cells; its routing then stopped on DRT-1231
   * - Slice hold
     - +5.8 ps (FF)
     - +10.1 ps on the extracted routed slice, before and after the ECO's hold repair
   * - Top setup at global route
     - -53.4 ps after repair
     - trial: -157.3 ps with the check ahead of the pin register; the split check placed at -0.6 ps (ideal clocks)
   * - Cells, slice
     - 37,715 placed
     - 29,843 placed, 34,534 after the tree and global route (taps aside)
   * - Cells, spine
     - 33,230 placed
     - trials: 25,284 placed, 32,919 after the tree and global route (taps aside)

ECO stage and DRT-1231
----------------------

The ECO stage read the routed slice with its extracted parasitics and found 72 pins over the 320 ps slew limit (up to 388 ps at SS), and hold at +10.1 ps, so it added or resized 4 cells and routed 7 nets again. Detailed routing of the whole level then stopped after 8 minutes:

::

   [ERROR DRT-1231] Pin u_input.entry\[3\]\[29\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_tag.u_plru.tree\[20\]\[1\]$_SDFFCE_PN0P_/SE does not have access point
   Error: eco_repair.tcl, 23 DRT-1231

Both pins are scan enables on nets that the ECO had not touched (``net7946`` and ``net7951``, branches of the ``scan_en`` buffer tree), beside cells it had placed. The ECO's routing now catches DRT-1231, destroys the wires of the nets on the named pins and routes again, up to three times (commit 6d3b2c9). In the stage run again with it, the first attempt stopped on the same two pins and the retry took over:

::

   route_routed_level: attempt 1 stopped on DRT-1231, wires of 2 nets destroyed: net7946 net7951

The second attempt passed the point of the first stop (its first iteration reached 80 % with 264 violations and no DRT-1231) and was still routing when this record was written, so the ECO's result, the slice's final database and its sign-off are not in this record.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area, macros aside
     - Pass 2
   * - Slice
     - 28,056 (9 of them macros)
     - 3,498.5 um2 (6,839.7 with macros)
     - 27,496 at ``DECODE_TEXELS`` 8
   * - Spine
     - 21,346
     - 3,115.7 um2
     - 19,683

Both counts repeat exactly from one machine to the next: the synthesis of the slice gave 28,056 cells here as it had on the machine before.

First slice route: the wide rule on the clock branches
------------------------------------------------------

Commit 57a7254 had given every slice clock net above the leaves three times the minimum width on M4 to M6 and twice the spacing, because one minimum-width branch wire that the router took round the macro row's edge had added 40 ps to its leaves. Placement, the clock tree and global route of this run were unchanged by it (global route: no overflow, worst setup -44.8 ps before repair and +10.0 ps after, 248 hold buffers). Detailed routing then stalled:

::

   iteration   0     1    2    3   4   5  6  7  8  9  10 11 12 13 14 15
   violations  15472 3067 2656 241 101 64 25 19 19 13 9  9  6  6  6  6

The six left from the 12th iteration on were all Rect Only, in two places:

::

   violation type: Rect Only
   	srcs: net:clknet_3_3_0_clk_regs
   	bbox = (68.1360, 19.9440) - (68.1600, 19.9920) on Layer M4
   violation type: Rect Only
   	srcs: net:clk
   	bbox = (103.3920, 0.2760) - (103.4160, 0.3240) on Layer M5

A wide wire that meets a via stack or the slice's own clock pin makes a shape that is not a rectangle, which the technology LEF forbids on M2 to M7 (RECTONLY). The first two iterations had taken 28 and 20 minutes, and the stubborn iterations were not clearing them, so the run was stopped in its 16th iteration. The second pass had routed the same slice clean without the rule, so commit af700e9 removed it, and the slice was built again from the clock stage.

Without the rule, the clock stage repeated exactly (3,636 hold buffers, worst setup -25.0 ps), and global route gave:

::

   global_route func: worst setup slack -54.2 ps
   repaired func: worst setup slack -30.3 ps
   Total          1663924        483635           29.07%             0 /  0 /  0

Every one of the 20 worst paths after the repair starts at the ``bist_select`` port and ends at a macro's write data through its collar mux. The flow times ``bist_select`` as a data input, so that one session covers the macro inputs of both modes, while sign-off holds it constant in each mode (0 in ``func``, 1 in ``mbist``), so these paths are not timed there. With the wide rule, global route's repair had ended at +10.0 ps on the same placement and tree; the difference, which can only come from the clock nets' estimated wires, was not analysed further. The flow's repair effort at global route now goes to paths that sign-off never times. A false path on the select would need a proof or a bench assertion first; it is listed as open.

Trial top while the slice routed
--------------------------------

So that the top's changes could be judged before the slice was done, a trial top was built in a separate folder, from timing views and an abstract that ``flow/vinson_tc_slice/views.tcl`` wrote off the slice's global-route database (the run with the wide rule, placement-estimated parasitics), at 4 threads, through global route. Its slice views are estimates, so its figures only guide; none of them is a result of the flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup, ``func``
     - Cells in the spine
   * - Detailed placement (ideal clocks)
     - -77.5 ps
     - 25,810
   * - Clock tree
     - -136.4 ps
     - 32,287
   * - Global route, after repair
     - -157.3 ps (no overflow, 528 hold buffers, 147 slew repairs)
     - 32,918

The clock stage put the slice clock pins at 296.1 ps and the slice registers at 511.7 ps (the slice's own mean latency at SS in those views was 215.6 ps), balanced the port column with 13 delay buffers and moved seven late leaves onto their own tap.

Two causes stood out at global route:

- The sparse-range check ahead of the pin register, the first form of the RTL change: every one of the four ports' ``input_sparse`` registers missed, by up to 157.3 ps. After the tree the path was 546 ps of logic from ``tu_req_addr[37]`` (a 29-bit compare of each range as a carry chain, 20 gate levels) after the 355 ps pin budget. Commit 9b47985 splits the check across the pin register: two compares of 15 and 14 bits ahead of it, joined in two gate levels behind it. A second trial top with only that change (placement, ideal clocks) placed 25,283 spine cells and ended at -0.6 ps, the split compares still at the top of the list, with repair taking them from -156.2 ps to that. Writing each half as a tree of 4-bit groups gave -150.6 ps before repair and +1.6 ps after, so the simpler form was kept. The same trial then built its clock tree, and the split compares missed again, by up to 66.1 ps (``tu_req_addr[103]`` into ``g_port[3].u_port.input_base_low[3]``), so the split alone does not close the pin paths. The first trial's path shows why the clock makes the difference: the pins' input delay counts from the clock arrival at a reference register that ``at_mean_arrival`` chose, ``g_return[0].u_station.station_data[254]`` at 630.9 ps on the late-leaf tap, while the port's ``input_sparse`` register that captures the pin was clocked at 551.5 ps through the spine's tap (both with the on-chip variation derates, late and early). The pin budget therefore loses about 80 ps to the clock, and the choice of that reference, and which tap clocks the port registers, need to be looked at before the logic.
- The core reset's synchronous fan-out: ``core_rst_n`` to the return stations in the port column missed by up to 125.4 ps. The synchronizer's clock pin hangs 56.8 ps of wire (173 ps of slew) from its leaf buffer, and the reset takes 725 ps from its clock-to-output to the port column, through a gate and seven placement buffers, the last four of them BUFx3 on long wires, with 173 ps of slew at the register. Global route's repair stopped at the sparse paths and did not reach these. They are listed as open: the reset needs a local register stage in the port column or the synchronizer a leaf of its own.

The second trial, with the split check, also reached global route: before its repair the worst path was ``l2_fill_data[105]`` into the fill distribution's beat register (-145.0 ps), then the split compares (-99.8 ps), with 21 overflowed edges on one layer's horizontal tracks. Its repair was still running when this record was written.

The first trial's detailed routing was started, to see whether the top's trunk, now three times the minimum width on M6 and M7, meets the same Rect Only markers as the slice did. It was stopped after 25 minutes, in its first iteration, to give its threads back to the slice's routing, so this is still open.

The second trial's global-route repair was not waited for: the next changes were judged on a third trial instead.

Third trial: four segments, and hold at the pins
------------------------------------------------

A third trial top (same slice views, 4 threads) carried commit 7be125c: the range check ahead of the pin register in four segments of 8, 7, 7 and 7 bits, joined behind it in three gate levels, and the return stations' west-edge registers without a reset of their own. A 400,000-vector comparison of the port's ``input_sparse`` against the range formula (scratch bench, not committed) found no difference and caught a planted ``>`` for ``>=``; the top bench (15 of 15), coverage and mutants passed under ``signoff run --only``. Synthesis gave the spine 21,443 cells (21,387 with two halves).

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup, ``func``
   * - Detailed placement (ideal clocks)
     - +9.5 ps
   * - Clock tree, after setup repair
     - +10.4 ps
   * - Clock tree, after hold repair
     - -48.0 ps (``tu_req_addr[125]`` into ``g_port[3].u_port.input_limit_below[11]``)

The compare met the period until hold repair. The path after it shows where the time went:

::

   tu_req_addr[125] (in)                                 3.4   909.2
   input9898/Y (BUFx3_ASAP7_75t_L)                      33.5   942.7
   hold12317/Y (BUFx2_ASAP7_75t_R)       fanout 3       62.7  1009.6
   _30888_/Y (BUFx3_ASAP7_75t_SL)        fanout 10      39.9  1057.2
   ...
   slack (VIOLATED)                                           -63.3   (placement estimate, slow corner)

Every pin path needs delay for hold, because the input's minimum delay of 0 counts from the clock at a register near the spine's mean arrival, early (0.95), and the pin register is clocked late (1.05): on the fill data pin ``l2_fill_data[105]``, with its hold buffers taken out, hold missed by 37.6 ps at the slow corner and 35.0 ps at the fast one. ``repair_timing -hold`` puts that delay at the first driver on the path, the pin's own input buffer, whose loads are the plain pin register and the compare alike, so the compare's setup path carried a 62.7 ps hold buffer. On the fill data pin, where the first trial had eight hold buffers and a setup miss of -145.0 ps at global route, the same repair run again from scratch inserted five and left +21.0 ps of hold (fast) and +94.0 ps of setup. Commit f749aed gives each register that misses hold from an input its own buffers at its D pin, a buffer a round while its setup slack has 40 ps of room, ahead of ``repair_timing -hold`` (``repair_input_hold`` in ``flow/lib/hold.tcl``). On the third trial's database, with a margin of 60 ps, two rounds found 476 and 378 endpoints and inserted 506 buffers, the plain pin register ``input_addr[14]`` then holding by 61.5 ps.

The same tree put the register that the pins' budgets count from, ``g_return[0].u_station.station_data[193]``, and ``fill_valid[3]`` on the late leaves' tap, whose net reached one leaf through 76.7 ps of wire with 230 ps of slew. The clock stage now repeats that net (``repair_clock_nets``) before it balances the taps.

Slice ECO: routing after the slew repair
----------------------------------------

The ECO stage with the DRT-1231 retry (commit 6d3b2c9) was run to its end: its first attempt stopped on the same two scan enable pins, and the second routed 64 iterations and ended at 114 violations, the same from its fourth iteration on (52 metal spacing, 40 shorts, 18 end-of-line keep-out, 3 end-of-line spacing, 1 cut spacing): shorts of the nets routed again (the net of the resized inverter among them) with their neighbours in the slice's dense core, and the clock nets' double spacing at clock buffer pins against the supply rails. The placement beside the markers was unchanged from the routed database, and the stage went on regardless, because the routing procedure did not read the router's count. Commit 04f5977 stops the stage on any violation left, and keeps a free site on each side of a new or resized cell; run again with that, the first attempt stopped on DRT-1231 at the same two pins, so the padding does not cure it. The 72 slew pins are loads of one placement buffer's net (``net7239``, BUFx24, 147 loads); a faster flavour of that buffer took them from 388.4 to 386.6 ps only, since the wire dominates. The slice's ECO stage now repairs hold only (none was needed: +10.1 ps) and leaves slew as routed, which stays open in ``signoff/pending``. The threshold swaps took the flow's worst path from -37.3 ps (the ``bist_select`` paths that sign-off holds constant) to +0.7 ps with 396 cells swapped to SLVT.

Slice sign-off
--------------

The slice's final database is the routed slice of this run with the ECO stage's threshold swaps (396 cells to SLVT) and no new cell; its flow files are those of commit f749aed. ``signoff run signoff/vinson_tc_slice.toml -j 4 --record`` ended SIGNOFF FAIL only because two rows of ``signoff/pending`` had nothing failing under them (port skew and IR drop), which commit 4533df1 removed; run again without ``--record`` on the same database it ended:

::

   SIGNOFF OPEN vinson_tc_slice (not signed off): 26 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Class
     - Second pass
     - Closure run
   * - Setup, SS
     - -3.0 ps (``func``), tag stage into the side macro's address
     - -4.3 ps (``func`` and ``mbist``, 2 and 3 endpoints): ``req_valid`` into ``u_control.bist_walk``, a pin path with two hold buffers (63 ps) at the pin's own buffer
   * - Setup, TT and FF
     - +156 and +220 ps
     - +107.1 and +152.4 ps
   * - Hold, worst corner
     - +5.8 ps (FF)
     - +10.5 ps (FF)
   * - Port skew, SS
     - 57 ps on 12 of 1,234 port registers (bar 44.4 ps)
     - 23.7 ps, 0 of 1,250 over
   * - Clock slew, TT
     - under 60 ps
     - 45.2 ps, 0 of 4,119 pins over
   * - Mean clock latency, SS
     -
     - 230.4 ps (skew 49.0 ps)
   * - Slew
     - 38 pins up to 0.344 ns
     - 52 (SS) to 70 (FF) pins up to 0.388 ns, all loads of ``net7239``
   * - Capacitance
     - met
     - met (19.5 fF of 23.0 at worst)
   * - IR drop, VDD / VSS
     - 1.66 / 1.60 %
     - 0.745 / 0.623 % (limit 1 %), at tag macro 0; the specification's derivation predicted 0.75 / 0.62 %
   * - Power (workload, TT)
     -
     - 53.6 mW
   * - Routing, DRC, LVS, antenna
     - clean
     - clean (0 router violations; the deck's 258 rules; LVS with 35,062 nets)
   * - Function
     - pass
     - bench 14 of 14, coverage, mutants, gate-level simulation of the synthesized and final netlists from every start, equivalence, rtl, crossings

The hold buffers on ``req_valid`` are the same effect that the third trial showed at the top; the slice's flow does not yet repair pin hold at each register.

Top of the closure run
----------------------

The top was built with ``make top-final`` at 8 threads on the slice's final views, from the flow of commit 73ebb64 (its RTL text is the loop form of the range flags; see below). Stage times: synthesis 30 s, floorplan 3.2 min, global placement 5.5 min, placement 2.6 min, clock tree 17.2 min, global route 5.6 min, detailed route 85.8 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup, ``func``
     - Notes
   * - Synthesis
     -
     - 21,443 cells
   * - Detailed placement (ideal clocks)
     - +7.7 ps
     - both collar paths timed
   * - Clock tree
     - +8.5 ps in the stage's session; -0.5 ps (setup) and -5.1 ps (hold, a scan input of ``station_data[193]``) read again in a session of its own
     - 2,191 buffers at the input registers and 75 at scan enable pins (``repair_input_hold``), 148 from ``repair_timing -hold``; slice registers' target 486.4 ps
   * - Global route
     - -34.3 ps, ``tu_req_addr[4]`` into ``g_port[0].u_port.input_limit_low[3]`` (8 levels), not repaired at this stage
     - no overflow; 249 hold buffers
   * - Detailed route
     - -12.8 ps (extracted, the flow's view)
     - 0 violations after 5 iterations (10,480, 1,508, 972, 42, 0); no Rect Only marker with the trunk at the minimum width
   * - ECO, hold
     -
     - -12.1 ps before, +5.0 ps after, 5 hold buffers; 16 slew pins left as routed

The clock stage's own figures read better than the same database in a session of its own (+8.5 against -0.5 ps), because the stage reports before its last legalization has been estimated again; the stage's figure is not used for decisions any more.

The ECO's legalization moved 452 cells, not 5: the buffers that ``insert_buffer`` added in the clock stage are not in the PLACED state, so the ECO did not lock them, and with the new padding of a site on each side they were moved (up to 15.8 um) and their 900 nets routed again.

The first ECO run stopped in its slew repair (``invalid command name "NULL"``): the repair looks an instance up by its printed name, which fails on the top's escaped hierarchical names. The top's ECO stage now repairs hold only (commit after 3055598), and the 16 routed slew pins stay open; the fix belongs in ``flow/lib/eco.tcl``, which the slice's ECO stage hashes too, so it waits for the slice's next build.

The four-state reset check (Icarus) did not elaborate the loop form of the range flags (``[n][k]`` on a packed array inside a loop), and CI failed on it at commit 7be125c. Commit 3055598 writes the flags as flat vectors with the same bits; the 400,000-vector comparison passes on it, and its synthesis gives 21,479 cells against the loop form's 21,443 (synthesis of one text repeats exactly). The top's databases of this run come from the loop form, and sign-off's equivalence check compares them with the flat form.

Top sign-off and the checks across both levels
----------------------------------------------

The top's ECO routed its 900 nets again in five iterations (939, then down to 0 violations) and its threshold swaps took the flow's worst path from -12.9 to +0.7 ps with 67 cells. ``signoff run signoff/vinson_tc.toml -j 8 --record`` on the final database:

.. list-table::
   :header-rows: 1

   * - Class
     - Second pass
     - Closure run
   * - Setup, SS / TT / FF (``func``, ``mbist``)
     - +1.1 / +125 / +190 ps after 16 rounds of swaps
     - +1.8 / +115.6 / +187.1 ps
   * - Hold
     - -1.5 ps (FF, 1 endpoint)
     - -3.9 ps (FF, 2 endpoints: ``tu_req_addr[29]`` into ``g_port[0].u_port.input_addr[29]``), +3.2 ps (SS)
   * - Slew
     - 28 pins up to 0.404 ns
     - 16 pins up to 0.401 ns (SS), 1 at TT and FF
   * - Clock slew, TT
     - 63 pins up to 149 ps
     - 39 of 6,297 pins up to 114.9 ps (``u_mbist.fail_in[17]``)
   * - IR drop, VDD / VSS
     - 7.18 / 7.54 %
     - 1.35 / 1.61 % (limit 2 %; the specification's derivation gave 1.38 / 1.62 %)
   * - Routing, LVS, equivalence, rtl, crossings, gate-level simulation
     - pass
     - pass; ``equiv`` and ``rtl`` against the flat text of commit 3055598

The project's own checks (``make checks CHECKS_STAGE=signoff`` on copies of the final databases, with sign-off's netlists and parasitics):

::

   clock tree SS: insertion 555.6 ps (limit 595), skew 85.2 ps (limit 100) over 22095 sinks  PASS
   clock tree FF: insertion 409.6 ps (limit 595), skew 82.6 ps (limit 100) over 22095 sinks  PASS
   setup func SS: worst -62.1 ps, total -186.5 ps, 10 endpoints failing  FAIL
   hold func FF: worst 4.0 ps, total 0.0 ps, 0 endpoints failing  PASS
   setup shift SS: worst 485.3 ps, total 0.0 ps, 0 endpoints failing  PASS
   hold shift FF: worst 5.3 ps, total 0.0 ps, 0 endpoints failing  PASS
   both levels, top and 4 slices: 13223 SLVT of 168858 cells, 7.8 %  PASS

Floorplan (utilization 51.2 %, channels 10.00 um, keep-outs, pin sides, macro orientation, 14 slice chains of 294 to 295 flops and 21 spine chains of 291 to 373, routing layers), the one-gate rule at 2,236 macro pins and the shift simulation through all 77 chains pass. The flat setup misses are the slices' first scan flops behind the top's scan ports, timed with the core clock in ``func`` and ``mbist``, and two of the top's pin paths (-10.1 and -9.0 ps) that the top's own sign-off meets: the flat reference register for the pins' budgets is the mean over both levels. The spine's 35,520 cells split into 20,080 logic, 4,629 hold buffers (2,266 of them from ``repair_input_hold``), 3,863 placement and repair buffers, 1,714 port buffers, 436 clock buffers and 4,798 taps (``scripts/cell_counts.py``, which now counts ``input_hold_`` buffers as hold buffers).

The top's run ended, after its DRC deck (58 minutes on 212 of 1,058 windows):

::

   SIGNOFF FAIL vinson_tc (not signed off): 23 passed; failed: ir, levels; open: drc, slack, clocks, electrical
   fail rule/M4.S.2: 66 of 'Min. horizontal spacing between M4 : 40nm' at (132.89, 20.66) in vinson_tc ...
   fail rule/M4.W.3: 2221 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (47.78, 6.80) in vinson_tc ...
   fail vinson_tc_slice: build/signoff/vinson_tc_slice_2/report.json says OPEN, but changed since: rtl/top/vinson_tc_request_port.sv

``ir`` failed only on its stale pending row (removed). ``levels`` failed because the slice's report predates commit 3055598, which changed a file of the slice's design list; the slice's sign-off must be run again. The M4 markers are new in this run and were not traced to their source before the stop.
