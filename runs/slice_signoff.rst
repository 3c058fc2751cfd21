Slice sign-off and the top on the rebuilt slice
===============================================

The build folder of the earlier runs was lost with its machine, so both levels were built again from a clean checkout of commit a5c710b, with the changes below made before the stages that they touch. The slice ran at 8 threads to its first ECO, and its second ECO at 14. The top's runs are described in their own section.

Pin hold buffers on the path
----------------------------

Every setup miss of the slice's earlier sign-offs was a pin path into a register with an enable (``req_valid`` into ``u_control.bist_walk``, ``fill_valid`` into the fill writer's data register), and in each the hold buffers stood in front of the register's data pin. The enable mux sits in front of that pin, so the delay meant for the data pin's hold also fell on the valid pin's setup path, which had the least room of the two. ``repair_input_hold`` now puts each buffer in front of the input pin on the failing hold path that has the most setup slack, the mux's data input in these cases, and still only where that slack leaves 45 ps for the buffer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Second rebuild (buffers at the data pin)
     - This run (buffers on the path)
   * - Clock tree, worst setup (placement estimate)
     - +10.4 ps; 1,132 pin hold buffers
     - +10.4 ps; 948 pin hold buffers, 2,743 other hold buffers
   * - Global route, worst setup
     - -35.4 ps before repair, -3.3 ps after
     - -39.8 ps before repair, -10.7 ps after, on two ``rst_n`` endpoints (the next at +8.5 ps); 469 more pin hold buffers
   * - Detailed route
     - 0 violations after 7 iterations, 104 minutes
     - 14,383, 2,727, 2,350, 104, 3, then 0; 68 minutes
   * - ECO, extracted wires
     - setup +2.7 ps after 68 swaps; hold +7.8 ps; no slew pin
     - setup -1.8 ps, +1.5 ps after 9 swaps; hold +7.8 ps; 2 slew pins

No pin path is among the twenty worst after the clock tree. The two endpoints under zero at global route are the synchronous reset's fan-out into the free pool bitmap, behind a hold buffer that ``repair_timing -hold`` put at ``rst_n``'s own buffer (``rst_n`` is left to it, being a fan-out of thousands).

First sign-off of the rebuilt slice
-----------------------------------

``signoff run signoff/vinson_tc_slice.toml -j 4 --record``, on the databases of the ECO above (commit 1316fd3 flow):

::

   FAIL  slack        54 of 55 items passed, 885 s
           fail pending/setup/*/SS: nothing fails under the pending row vinson_tc_slice:slack:setup/*/SS: remove the row
   OPEN  electrical   16 of 19 items passed, 884 s
           fail slew/func/SS: 2 pins over; worst output7586/A 0.3435 ns (at most 0.32), _48927_/Y 0.3399 ns (at most 0.32)
   SIGNOFF FAIL vinson_tc_slice (not signed off): 25 passed; failed: slack; open: electrical

Every other group passed, drc, lvs, ir, clocks, routing, mutants and gatesim among them. Setup was met in every mode and corner, +1.5 ps in ``func`` at SS, the same figure as the flow's ECO on its own extraction, where the earlier rebuilds had read 6 to 8 ps worse at sign-off than in the flow. Hold +7.9 ps at FF, IR drop 0.745 %, clock slew 41.6 ps, port skew 30.2 ps, utilization 51.4 %, power 53.7 mW.

The two slew pins are the ends of one net: an ``INVx1`` behind the return register ``rsp_data[190]`` drives 77 um of wire (21.7 fF) to the output buffer at the spine edge, 340 ps at the slow corner. The slice's ECO had left slew as routed since the closure run.

ECO swap margin
---------------

The ECO's threshold swaps stopped after 9 cells at +1.5 ps, although paths between +1.5 and +10 ps still had RVT cells. ``swap_for_setup`` gave ``find_timing_paths`` its margin as ``10e-12``, but the command takes the user's unit, ps here, so the swaps only ever took failing paths. This is why the second rebuild also stopped short of its 10 ps aim. The margin is now passed in ps, and the cells of all chosen paths are gathered before any swap. The slice's ECO repairs slew again: a driver over the limit is sized up (``INVx1`` to ``INVx8`` here), and its net gets no load buffer.

Slew repair on the routed slice
-------------------------------

The first attempt sized the ``INVx1`` up to ``INVx8``. The ECO's detailed routing of its two nets then passed over the whole slice and reported 89 and 79 spacing markers on M1 and M2 in its first two iterations (14 threads, about 8 minutes each), and was stopped. The SLVT flavour of the same inverter drives the 77 um in 239 ps (340 ps before), in the same outline, which a probe on the ECO database measured with the extracted wires in place, so the repair now tries the driver's SLVT flavour first.

The second attempt swapped the inverter inside global route's incremental mode, which took the wires off both of its nets, and since no cell had moved the ECO did not route. Sign-off's ``lvs`` found them:

::

   FAIL  lvs          6 of 7 items passed, 213 s
           fail opens: 2 of 35488 nets open: net7586 (_48927_/Y on M1 at 152.075 3.546 um does not reach output7586/A), _02438_ (hold11554/A on M1 at 152.262 4.518 um does not reach _48927_/A)

The swap now comes before the incremental mode, and the ECO counts the signal nets without wires when it ends (2 on that database) and routes the level when there are any.

Slice signed off
----------------

With the flow of commit 710b81c the ECO swapped the inverter's flavour before the incremental mode, found no net without wires, and took 93 threshold swaps against the 10 ps margin: setup +10.2 ps, hold +7.8 ps and no slew pin on the flow's extraction. ``make signoff`` then ran ``signoff run signoff/vinson_tc_slice.toml -j 3 --record`` on that database, with both of the slice's pending rows removed:

::

   SIGNOFF PASS vinson_tc_slice: 27 passed

.. list-table::
   :header-rows: 1

   * - Figure (``runs/signoff.csv``)
     - First sign-off (commit 1316fd3 flow)
     - Signed off (commit 710b81c flow)
   * - Setup, ``func`` SS
     - +1.5 ps
     - +10.2 ps
   * - Hold, FF
     - +7.9 ps
     - +7.9 ps
   * - Slew pins over 0.32 ns
     - 2
     - 0
   * - Cell area
     - not recorded
     - 4,487.1 um2
   * - Power
     - 53.7 mW
     - 53.7 mW

The report folder of that run was lost with the machine before its other figures were copied out, so the IR drop, clock and utilization figures above are the first sign-off's, on the same placement and tree.

Top on the signed-off slice
---------------------------

The same ``make signoff`` went on to the top with 12 threads: floorplan 203 s, global placement 216 s, placement 167 s, clock tree 755 s. Global route then stopped in the repair step:

::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its first pass had ended with 31 overflowed edges (M2 7, M4 13, M6 11), which the stage allows, and the router's own hint was to reduce the layer adjustment from 25 % to 9 %. The repair's ``global_route -end_incremental`` then found the added hold and repair buffers' nets too crowded. The top has not been routed on the signed-off slice, and its sign-off and the project's own checks were not run.

The slice on a new machine
--------------------------

The build folder was lost with its machine once more, so the slice was built again from a clean checkout of commit f11bbe9, whose slice flow is that of commit 710b81c, at 8 threads: 43 minutes from synthesis to its timing views, detailed routing 25 minutes of it. Every figure repeated: global route -39.8 ps before repair and -10.7 ps after, 0 router violations, ECO +10.2 ps setup and +7.8 ps hold after 93 swaps. ``signoff run signoff/vinson_tc_slice.toml -j 4 --record`` passed again (``SIGNOFF PASS vinson_tc_slice: 27 passed``) and wrote the same figures to ``runs/signoff.csv``. Its report gives the rest:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Setup, SS / TT / FF (``func`` and ``mbist`` alike)
     - +10.2 / +158.5 / +227.0 ps
   * - Setup, ``shift``, SS
     - +5,831.9 ps
   * - Hold, SS / TT / FF (every mode)
     - +16.4 / +11.7 / +7.9 ps
   * - Clock latency, skew, port skew, clock slew
     - 233.8 ps, 59.7 ps, 30.2 ps, 41.6 ps
   * - IR drop
     - 0.745 % (5.2 mV)
   * - Utilization, placed cells
     - 51.4 %, 34,970
   * - DRC
     - 0 markers judged (21,095 in 13 rules that stock blocks break too)
   * - Power
     - 53.7 mW, 40.2 mW of it in the macros (estimate)

The top's global route
----------------------

A trial of the top on timing views written from the new slice's global-route database (placement-estimated, not committed) found three faults behind the stop.

GRT-0232 comes from the router's incremental updates during repair, not from its first pass. ``global_route -start_incremental`` takes ``-allow_congestion`` for itself, and the stage gave it only to the first pass. With the flag there, the trial passed the stage.

The trial's first pass left 107 overflowed edges, all on horizontal edges within 12 um of the east edge, between y = 120 and 150 um, where the 256 ``l2_fill_data`` pins enter. Every overflowed gcell listed hold buffers from ``repair_input_hold`` among its nets, 2,280 of them in the clock stage, seven on each fill data pin. On the clock stage's database that fill path had +87.6 ps of hold at FF and -72.8 ps of setup at SS. Printed round by round, the repair saw -50.4, -39.0, -27.7, -16.4, -5.1, +6.2 ps, about 11 ps a buffer, because each round's buffers stood stacked at their pins with no wire between them. Once legalized, each buffer gave 17 to 21 ps. The repair now legalizes every round before it measures it, in the clock stage and in global route. The slice's flow keeps the stacked rounds, since its database is signed off and the change would rebuild it.

The trial also showed the collar select's setup paths at -384.4 ps, although the flow makes them false. OpenSTA drops an exception whose ``-from`` is a register's output pin (``[WARNING STA-1554] ... 'bist_select$_SDFFE_PN0P_/QN' is not a valid start point``), so the exception now names the register. A session with the change showed no select path among the worst.

.. list-table::
   :header-rows: 1

   * - Top, flow stage
     - Trial (stacked rounds, select exception dropped)
     - Build (commit bf380af)
   * - Clock tree: pin hold buffers, other hold buffers
     - 2,280, 1,849
     - 1,937, 1,675
   * - Clock tree: worst setup (placement estimate)
     - -384.4 ps (collar select), -48.0 ps on fill data
     - +10.0 ps
   * - Global route: overflow of the first pass
     - 107 (east pin mouth)
     - 0
   * - Global route: worst setup after repair
     - -433.0 ps (collar select)
     - -40.5 ps (``tu_req_addr`` into the ports' range registers)

After global route the worst paths are the texture unit inputs into the ports' sparse range registers. At SS the stage's report sets the reference pin's late arrival (568.1 ps) against the port register's early arrival (475.9 ps), a loss of 92 ps, although with the slow corner alone the port registers' mean (514.8 ps) equals the mean of all the top's registers (514.6 ps).

The top's first sign-off
------------------------

The top built with the flow of commit bf380af routed clean after 7 iterations (11,588, 1,628, 1,095, 65, 2, 2, 0; 34 minutes at 8 threads). Its ECO read -30.1 ps of setup and -4.4 ps of hold on the extracted wires, repaired 21 slew pins and hold to +5.0 ps with 47 buffers, routed 128 nets again (29 minutes, most of it the detailed router's passes over the whole level), and swapped 316 cells to SLVT: setup +11.5 ps, hold +4.5 ps. ``signoff run signoff/vinson_tc.toml -j 10 --record``:

::

   FAIL  slack        49 of 54 items passed, 268 s
           fail output_setup/func/SS: -0.002314 ns (at least 0), tu_rsp_data[402]$_DFF_P_/QN to scan_out[16]; 1 of 1207 endpoints miss
           fail hold/func/FF: -0.010464 ns (at least 0), tu_req_addr[101] to g_port[3].u_port.input_addr[2]$_DFF_P_/D; 73 of 14006 endpoints miss, by 0.3573 ns in all
   OPEN  clocks       21 of 24 items passed, 464 s
           fail slew/func/TT: 66.021 ps (at most 60), g_return[1].u_station.station_data[54]$_DFF_P_/CLK; 10 of 6297 pins over
   OPEN  electrical   16 of 19 items passed, 266 s
           fail slew/func/SS: 2 pins over; worst slew_buffer_8/A 0.343 ns (at most 0.32), slew_buffer_13/A 0.3353 ns (at most 0.32)
   FAIL  drc          3 of 4 items passed, 1398 s
           fail pending/*: nothing fails under the pending row vinson_tc:drc: remove the row
   SIGNOFF FAIL vinson_tc (not signed off): 25 passed; failed: drc, slack; open: clocks, electrical

DRC, LVS, IR drop (1.61 %), ``levels``, routing, equivalence and the function checks passed. The slice's macro vias no longer leave any marker in the top, so the DRC row goes. Register-to-register setup at SS was +13.5 ps.

Every hold miss is a texture unit or fill input into its port register, each with 115 to 311 ps of setup slack. The input delays count from a reference register that the SDC's helper picks when the constraints are read, the one nearest the mean clock arrival. The ECO read its constraints before its parasitics, so the register was picked on clock wires without load: ``fill_data[207]``, whose early arrival at FF is 329.0 ps once the wires are read, where sign-off, reading the wires first, picked ``g_miss[0].u_queue.line_store[0][8]`` at 312.7 ps. The flow therefore saw every input path 16 ps better at FF than sign-off did (+5.8 ps against -10.5 ps on the worst). With the parasitics read first, the flow's register (``status_mbist_map[1]``, 480.9 ps at SS and 335.6 ps at FF, midway between early and late) lies within 1 ps of sign-off's at both corners. The single setup miss is an output, whose budget counts from the same register. The clock and global route stages also read their constraints before their own parasitics, which is why global route's report set the ports' reference 92 ps after the port registers; that order is unchanged in this build.

The two slew pins are the inputs of two of the ECO's slew buffers. Each net had a single far load (``place7070``, a ``BUFx3``, driving 186 um of wire to it), and the repair puts its buffer at the centroid of the failing loads, which for one load leaves the whole wire in front of the buffer. The ten clock pins over 60 ps at TT are registers of one return station.

The top's sign-off with the ECO reading its parasitics first
------------------------------------------------------------

Only the ECO stage ran again (commit 33339c0). The repair now saw hold at -18.8 ps before it (-4.4 ps before) and setup at -22.9 ps on the routed wires, repaired hold to +5.0 ps with 206 cells added or changed, routed 410 nets again (1,330, 121, 86, 10, 4, then 0 violations) and swapped 143 cells to SLVT: setup +12.0 ps, hold +2.4 ps in the flow. ``signoff run signoff/vinson_tc.toml -j 10 --record`` then met setup and hold in every mode and corner, and failed only on the two pending rows that no longer matched a failure:

::

   FAIL  slack        54 of 55 items passed, 139 s
           fail pending/hold/*/FF: nothing fails under the pending row vinson_tc:slack:hold/*/FF: remove the row
   OPEN  electrical   16 of 19 items passed, 138 s
           fail slew/func/SS: 1 pins over; worst slew_buffer_13/A 0.3353 ns (at most 0.32)
   OPEN  clocks       21 of 24 items passed, 385 s
           fail slew/func/TT: 66.032 ps (at most 60), g_return[1].u_station.station_data[54]$_DFF_P_/CLK; 10 of 6297 pins over
   FAIL  drc          3 of 4 items passed, 1236 s
           fail pending/*: nothing fails under the pending row vinson_tc:drc: remove the row
   SIGNOFF FAIL vinson_tc (not signed off): 25 passed; failed: drc, slack; open: clocks, electrical

With those two rows removed, ``signoff run signoff/vinson_tc.toml -j 10 --only slack,drc,electrical,clocks`` (its own output folder) gave:

::

   OPEN  electrical   16 of 19 items passed, 71 s
   PASS  slack        54 of 54 items passed, 72 s
   OPEN  clocks       21 of 24 items passed, 257 s
   PASS  drc          3 of 3 items passed, 1010 s
   SIGNOFF PARTIAL vinson_tc (not signed off): 2 passed; open: clocks, electrical; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - First (ECO reads constraints first)
     - Second (ECO reads parasitics first)
   * - Setup SS / TT / FF (``func`` and ``mbist``)
     - -2.3 ps (one output) / +103.8 / +178.0 ps
     - +12.3 / +127.9 / +192.0 ps
   * - Hold SS / TT / FF
     - +8.8 / +0.3 / -10.5 ps (73 endpoints)
     - +10.1 / +6.3 / +1.5 ps
   * - ``shift`` setup SS, hold FF
     - +445.2 ps, -10.5 ps
     - +445.2 ps, +1.5 ps
   * - Slew pins over 0.32 ns
     - 2
     - 1
   * - Clock pins over 60 ps at TT
     - 10 (66.0 ps)
     - 10 (66.0 ps)
   * - IR drop, DRC, LVS
     - 1.61 %, 0 judged markers, pass
     - 1.61 %, 0 judged markers, pass
   * - Clock latency, skew, port skew (``clk``, SS)
     - 481.8 ps, 65.2 ps, 34.0 ps
     - 479.6 ps, 64.5 ps, 36.5 ps
   * - Power, placed cells
     - 236.7 mW, 29,965
     - 236.7 mW, 30,107

The project's own checks
------------------------

``make -k checks CHECKS_STAGE=signoff`` on the two sign-off runs' netlists and parasitics:

::

   PASS utilization: 51.4 % of 204.6 x 75.9 um (routed), target 52 +- 1
   PASS channels: channels between west and east slices 10.00 and 10.00 um, limit 12
   both levels, top and 4 slices: 12554 SLVT of 169987 cells, 7.4 %  PASS
   macro pins vinson_tc: 36 macros, 2236 input pins, 0 over one test gate  PASS
   scan shift vinson_tc: 77 chains, 22763 flops, 291 to 373 a chain, 437 shift cycles  PASS
   setup func SS: worst 10.2 ps, total 0.0 ps, 0 endpoints failing  PASS
   hold func FF: worst 1.5 ps, total 0.0 ps, 0 endpoints failing  PASS
   flat timing: 6 mode and corner sessions, propagated clocks  PASS
   u_slice_ne SS: 4137 sinks, 470.0 to 561.0 ps, latest u_slice_ne/u_data.side_held[7]$_DFFE_PP_/CLK
   u_slice_nw SS: 4137 sinks, 460.5 to 551.4 ps, latest u_slice_nw/u_data.side_held[7]$_DFFE_PP_/CLK
   clock tree SS: insertion 561.0 ps (limit 595), skew 100.5 ps (limit 100) over 22095 sinks  FAIL
   clock tree FF: insertion 416.4 ps (limit 595), skew 82.8 ps (limit 100) over 22095 sinks  PASS

The same checks on the first ECO's databases (``CHECKS_STAGE=final``) showed the same hold miss as sign-off, -10.5 ps on 73 endpoints, and the same output miss. The skew at SS misses by 0.5 ps: the east slices' clock pins see the clock 9.5 ps after the west slices', and inside a slice the early tag macros and the latest registers lie 91 ps apart. Neither the clock stage nor the ECO was run again for it.

Hand-off
--------

``make handoff`` wrote the 21 listed views from these databases and read them back (``readback: PASS``). The top's timing views give ``clk`` an insertion of 541.6, 447.0 and 396.2 ps at the slow, typical and fast corners, and the slice's 230.3, 188.7 and 168.6 ps. ``make port-budgets`` wrote the table that the integration notes now carry, and the slice pin order written from these databases is unchanged.

Not run
-------

The clock and global route stages of the top still read their constraints before their own parasitics, so their reports set the port paths against a reference register that is not at the mean. This build's clock tree and routing came from them, and only the ECO reads in the right order. The slice's flow has the same order in every stage. Release 1.0 was not made, since the top is not signed off.
