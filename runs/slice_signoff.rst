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
