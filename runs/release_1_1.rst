Release 1.1 runs
================

Release 1.1 keeps release 1.0's RTL, testbench and targets, and takes the flow changes of the records "Hold repair with delay cells and chains by clock leaf" and "Outline of release 1.1". Each run below started with an empty ``build/`` in a clean clone, at 8 threads.

First run: the slice from commit 01944a3
-----------------------------------------

``make signoff`` from commit 01944a3 (feed points of commit 345afca) built the slice on its new outline and signed it off beside the top's layout, which was stopped in its global placement, because the top's clock stage of that commit could not trace the spine's chains (record "Hold repair with delay cells and chains by clock leaf", section Top trial).

The slice reached global route at -70.7 ps and -19.6 ps after repair, all on the decompressor's ``position0[5]`` fan-out. Detailed routing ended at 0 violations after 7 iterations (13,086, 2,345, 1,874, 63, 1, 1, 0), in 24.3 min. The ECO found 63 pins over the 304 ps slew aim on one net and buffered its far loads, found hold at 7.1 ps, and its router, in a session of its own, routed the two changed nets to 0 violations. Its threshold swaps took the extracted slice from -52.7 ps to +8.5 ps (499 cells to SLVT). Sign-off then failed on slack alone:

::

   FAIL  slack        49 of 54 items passed, 167 s
           fail output_setup/func/SS: -0.009502 ns (at least 0), rsp_data[251]$_DFF_P_/QN to scan_out[5]; 1 of 328 endpoints miss
           fail hold/func/FF: -0.00512 ns (at least 0), fill_meta[1] to u_miss.beat_meta[1]$_DFFE_PP_/D; 10 of 8794 endpoints miss

The hold miss came from the order in which the ECO read its inputs. The SDC picks the ports' reference register when it is read, and the slice's ECO read it before the extracted parasitics, so its reference stood on unloaded clock wires. On the same final database, read with the SDC first the path has +11.8 ps and the worst hold is +6.9 ps; read with the SPEF first, as sign-off reads it, the worst hold is -5.1 ps on that path. The top's ECO had met the same cause in release 1.0 and reads the parasitics first. Since commit a7d0042 the slice's clock stage, global route and ECO do the same.

The setup miss is the path from chain 5's last register to its ``scan_out`` pin about 100 um away, which the 610 ps scan budget left 251 ps. The scan group's outside figure holds the top's own 266 ps scan budget, so it now takes the measured 583.3 ps rounded up to 590 ps, without the 25 ps margin of the other groups.

Everything else passed: electrical (worst slew 0.256 ns at SS, 20 % under the limit), clocks (clock slew 32.4 ps at TT, port skew 36.4 ps), IR drop 0.740 %, DRC, LVS, equivalence, bench, coverage and mutants. The slice held 674 hold cells (68.8 um2), 4,265.1 um2 of standard cells and 51.9 % utilization. Its power on the workload was 53.80 mW against release 1.0's 53.69 mW: the clock network took 5.34 mW (5.12 mW in 1.0), the registers 4.78 mW (4.71), the other cells 3.42 mW (3.63) and the macros 40.25 mW (40.23).

Second run: both levels from commit 6fb382a
--------------------------------------------

``make signoff`` started at commit a7d0042 with an empty ``build/`` and was moved to commit 6fb382a while the slice was in global placement. The two commits differ only in the top's global route script, which no slice stage reads, so every stage ran on the files of 6fb382a. The slice took 56 min and the top 83 min, at 8 threads.

Slice. The clock stage ended at +9.9 ps with 489 hold cells, global route at -105.0 ps and -12.8 ps after repair, and detailed routing at 0 violations after 7 iterations (12,893, 2,142, 1,866, 74, 2, 2, 0) in 27.3 min. Read with its parasitics first, the ECO found hold at -5.2 ps on the fill_meta inputs and repaired it to 8.1 ps with one delay cell, and its threshold swaps took the extracted slice from -9.6 ps to +8.4 ps (110 cells to SLVT). Sign-off passed every check but the record, whose stored figures are release 1.0's (cell area 4,284.5 against 4,487.1 um2, core 14,951 against 15,524 um2, die 15,549 against 16,134 um2). A run of its own with ``--record`` stores the new figures.

Top. The clock stage stitched 6,007 of 6,266 hops within one clock net and removed 34 hop buffers, and ended at -19.8 ps. Global route's new setup repair took the top from -110.3 ps to -16.3 ps, with 279 slew buffers in 193 nets before it. Detailed routing ended at 0 violations after 7 iterations (10,449, 1,262, 814, 14, 4, 4, 0) in 29.9 min. The ECO swapped 2 slew drivers, buffered the far loads of 164 pins over the 304 ps aim, repaired hold from -8.7 ps to 8.0 ps, changed 239 cells and routed 478 nets in one session to 0 violations (6,304, 162, 133, 0) in 23.1 min. Its swaps took the extracted top from -29.4 ps to +10.2 ps (267 cells to SLVT). Sign-off failed on four groups:

::

   fail slew/func/SS: 1 pins over; worst place7410/A 0.3212 ns (at most 0.32)
   fail rule/V7.AUX.1: 287 of 'V7 must be inside M7 and M8' at (31.04, 141.51) in vinson_tc, (31.12, 141.51) in vinson_tc, (31.19, 141.51) in vinson_tc and 284 more; stock blocks have none
   fail vinson_tc_slice: build/signoff/vinson_tc_slice/report.json says FAIL
   fail core_area_um2: 95575, recorded as 99678 (within 1.99e+03)

The V7 markers stand where the spine's M7 straps end below the NW slice. The spine's VDD strap at x = 31.0 um ends at y = 141.539 um, 1.07 um below the slice, and the M8 VDD strap of y = 141.509 to 142.309 um overlaps it by 30 nm, where the grid generator put a 0.544 x 0.027 um V7 array (``via7_8_544_27_1_7_78_78``), smaller than one cut. The 66 um spine of release 1.0 put no M8 strap across the strap ends, so the 63.5 um spine brought the fault. Since commit 696ba5a the top's grid removes, after the generator, every V7 array that no M7 and no M8 shape of its net holds whole. On a top floorplan of the new outline (slice views of this run) it removed 74 arrays, every one of them ``via7_8_544_27_1_7_78_78``, and ``check_supply`` found every supply pin connected. The top has not been rebuilt with it, so DRC and the drop have not judged it.

The slew miss is one pin, 1.2 ps over the limit, that the ECO's repair on the flow's extraction did not see over the 304 ps aim, and the 304 ps aim is missed at the top with it (0.321 ns). The levels and record failures follow from the slice's record.

Everything else passed at the top: slack in every mode and corner, clocks (port skew 37.6 ps for ``clk``, 66.3 ps for ``hclk``, clock slew 45.6 ps at TT), IR drop 1.82 % VSS and 1.32 % VDD, routing, LVS, equivalence, crossings, bench, coverage, mutants and gate-level simulation.

Changes after the second run
----------------------------

Each change below was judged at the clock stage or global route on copies of the second run's databases (commit 6fb382a), and all went into commit 6c97707.

Clock skew. The flat clock check of the second run gave 117.8 ps at SS. Its sink dump puts the four tag macros of each slice at 409.7 to 416.4 ps, every other sink of the slice at 450.9 to 518.0 ps, and the spine at 457.3 to 517.3 ps with one register, ``u_mbist.fail_in[9]``, at 527.5 ps. The tag macros hung four levels above their leaf, and their read paths had 17.7 ps of setup left on the signed-off slice (to the tag collar's ``functional[37]``) and 24.6 ps to the side macro's address. Hung three levels up, they came 16.6 ps later against the slice clock pin on the placement estimate (189.0 to 205.6 ps), and global route ended at +6.6 ps. The late spine register has a leaf of its own, split off 126 um west of its cluster, that came 37.1 ps after the spine's mean on the clock stage's estimate, under the 40 ps at which a leaf moves to the late tap. The next leaves stand at 35.3, 30.1 and 29.8 ps, so the bar is now 30 ps.

::

   37.1 37.1 clkbuf_leaf_56_clk_spine_tap_net_regs_split_4_split_19_split_32_split_41_net {u_mbist.fail_in\[9\]$_DFF_P_} 2
   35.3 36.2 clknet_leaf_63_clk_spine_tap_net_regs {g_return\[1\].u_station.station_data\[28\]$_DFF_P_} 32
   30.1 31.9 clknet_leaf_62_clk_spine_tap_net_regs {g_return\[1\].u_station.station_data\[93\]$_DFF_P_} 32
   29.8 29.8 clkbuf_leaf_107_clk_spine_tap_net_regs_split_10_split_23_net {fill_valid\[3\]$_SDFF_PN0_} 5

Hold cells. Every delay cell of the second run was an HB4xp67 (0.102 um2, about 42 ps at FF with a 1.4 fF load), and the top's 1,443 hold cells took 147.3 um2 against the 137.8 um2 target. HB1xp67 to HB3xp67 give 18, 25 and 33 ps for 0.058, 0.073 and 0.087 um2. ``shrink_hold_cells`` (flow/lib/hold.tcl) gives a delay cell the next smaller size where its path keeps 12 ps over the margin, a step a round, three rounds, and restores any whose path then misses the margin. With it at the clock stage and global route, the trial gave:

.. list-table::
   :header-rows: 1

   * - Global route database
     - Slice hold cells
     - Top hold cells
   * - Second run
     - 744, 75.7 um2 (738 HB4)
     - 1,328, 135.5 um2 (1,314 HB4)
   * - Trial, shrunk at clock stage and global route
     - 964, 59.7 um2 (799 HB1)
     - 1,698, 115.4 um2 (1,067 HB1)

No cell needed restoring. Shrunk at the clock stage, paths stood just over the margin and global route's estimates then took 370 more cells at the top, so the flows now shrink at global route only.

Slew. The top's one slew miss, ``place7410/A`` at 0.3212 ns, lies on a 125 um spine net from a BUFx3 whose load went from 26.9 fF on the routed wires to 29.9 fF after the ECO's own routing, from the coupling of new wires beside it. The top's ECO now repairs to 290 ps, and after its routing both ECOs read slew again and give the driver of any pin over 304 ps its SLVT flavour, which keeps every wire. On the second run's routed top, the repair at 290 ps swapped 153 drivers and buffered the loads of 133 pins, and changed 221 cells against 239.

Port budgets. The second run's top took the MBIST broadcast to the NE slice in 449.9 ps and the NW slice's ``scan_out[4]`` to its pin in 606.2 ps, against 440 and 590 ps. The slice's MBIST inputs had 86.4 ps of setup left (``bist_we`` into ``bist_we_q``, behind two delay cells) and its scan outputs 41.1 ps, so the MBIST group now has 475 ps (449.9 ps and 25 ps of margin) and the scan group 610 ps (606.2 ps rounded up to 10 ps, as before).

Third run: both levels from commit 6c97707
-------------------------------------------

``SIGNOFF_RECORD=1 make signoff`` started at commit 6c97707 in a clean clone with an empty ``build/``. The slice was built and signed off on that commit. The top was stopped in its floorplan and started again at commit b6e082c, which changes only the top's global route (slew repaired 30 % inside the limit, record above), and the partial top was deleted first. The top's ECO found a port skew miss, and commit 31ee167 added the port register move to the top's ECO, so ``make signoff`` was run again in the same build at 31ee167. Make reran the top from its ECO repair stage, since the content of no earlier input had changed, and both sign-off runs and the own checks ran again.

Slice (commit 6c97707, 36 min at 8 threads). The clock stage hung the tag macros three levels up and ended at +9.9 ps. Global route ended at -78.4 ps and at +6.6 ps after repair, and its hold cells went down 1,406 steps, with none restored. Detailed routing ended at 0 violations after 7 iterations (13,222, 2,326, 1,999, 56, 5, 5, 0) in 24.5 min. The ECO found hold at +6.0 ps and nothing over the slew aim, changed no cell, and its threshold swaps took the extracted slice to +10.9 ps (87 cells to SLVT). Sign-off, with ``--record``:

::

   SIGNOFF PASS vinson_tc_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Setup +10.9 ps at SS (tag 0's write enable register to data macro 3's ``ce_in``), hold +3.0 ps at FF (``fill_meta[23]`` to ``u_miss.beat_meta[23]``), worst slew 0.2665 ns, IR drop 0.740 % (VDD) and 0.606 % (VSS), port skew 33.5 ps, clock slew 55.9 ps at TT (``u_pool.bitmap[211]``), power 53.66 mW (macros 40.27, clock network 5.32, registers 4.77, other cells 3.31). ``signoff run --release`` on the same databases, with the record of this run:

::

   SIGNOFF PASS vinson_tc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

``scripts/cell_counts.py`` on the final slice: 33,629 cells, 4,232.9 um2 of standard cells, 632 hold cells of 43.9 um2 (312 HB1xp67, 221 HB2xp67, 28 HB3xp67, 67 HB4xp67, 4 BUFx2).

Top, commit b6e082c. The clock stage moved 16 leaves to the late tap and ended at +9.1 ps. Global route ended at -198.3 ps and at +10.9 ps after repair, with 1,157 hold cells of 85.4 um2 after 2,196 steps down. Detailed routing ended at 0 violations after 6 iterations (9,917, 1,361, 832, 26, 1, 0) in 29.1 min. The ECO swapped 227 slew drivers, buffered the loads of 332 pins over the 290 ps aim, repaired hold from -13.9 ps to 8.2 ps and routed 789 nets, to 0 violations in its second session after DRT-1231 in the first (48.5 min). After its routing 7 drivers of pins over 304 ps went to SLVT, and its swaps ended at +10.8 ps. Sign-off failed on the clocks group and on four pending rows whose misses had gone:

::

   fail port_skew/func/SS/clk: 0.053774 ns (at most 0.0444), fill_valid[3]$_SDFF_PN0_/CLK at 0.488, mean 0.4342; 2 of 1792 port registers over
   fail port_skew/func/TT/clk: 0.046185 ns (at most 0.0444), fill_valid[3]$_SDFF_PN0_/CLK at 0.3905, mean 0.3444; 1 of 1792 port registers over
   fail pending/rule/V7.AUX.1: nothing fails under the pending row vinson_tc:drc:rule/V7.AUX.1: remove the row
   fail pending/slew/*/SS: nothing fails under the pending row vinson_tc:electrical:slew/*/SS: remove the row

DRC passed with the grid of commit 696ba5a, and the worst slew was 0.2913 ns at SS (``slew_buffer_177/A``). The late register is one of the L2 fill port column, on a leaf of the late tap that the 30 ps bar of commit 6c97707 gathered. On the routed top the fill port registers ``fill_valid[3]``, ``fill_meta[21]``, ``fill_sector[0]``, ``fill_meta[24]``, ``fill_meta[5]`` and ``fill_meta[10]`` stood at 516.9 to 519.4 ps and the MBIST status registers ``fail_in[19]`` and ``fail_in[7]`` at 513.7 and 517.1 ps, against a mean of 463.1 ps over every register and 498.8 ps for the next. The flat clock check passed at 99.3 ps of skew at SS (tag macros at 420.1 ps, ``fill_valid[3]`` at 519.4 ps) and 73.9 ps at FF, flat timing passed every mode and corner (setup +10.9 ps at SS, hold +2.4 ps at FF), and the top held 1,360 hold cells of 106.1 um2 and 4,455.6 um2 of standard cells.

The ECO of commit 31ee167 moves the clock pin of every port register more than 40 ps after the mean of all registers to the nearest leaf whose registers lie within 15 ps of that mean. A port register is one whose data comes from an input port, or whose output goes to an output port, through buffers alone. On the routed top this took ``fill_valid[3]`` (517.7 ps) and ``fill_meta[10]`` (515.2 ps) to a leaf at 448.3 ps, 25.3 and 4.2 um away, and the other four fill registers stay, since they are not port registers by that rule, and sign-off did not count them either.

Top, commit 31ee167. ``SIGNOFF_RECORD=1 make signoff`` in the same build reran the top from its ECO repair, which moved the clock pins of ``fill_valid[3]`` (517.7 ps) and ``fill_meta[10]`` (515.2 ps) to ``clknet_leaf_106_clk_spine_tap_net_regs`` (448.3 ps). The repair then went as in the b6e082c build (227 slew drivers to SLVT, 332 pins buffered, hold from -13.9 ps to 8.2 ps, 792 nets without wires), the router reached 0 violations in its second session, and the swaps ended at +10.7 ps. The run ended with "signoff: every step passed":

::

   SIGNOFF PASS vinson_tc_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vinson_tc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   clock tree SS: insertion 518.2 ps (limit 595), skew 98.1 ps (limit 100) over 22095 sinks  PASS
   clock tree FF: insertion 371.0 ps (limit 595), skew 73.9 ps (limit 100) over 22095 sinks  PASS
   flat timing: 6 mode and corner sessions, propagated clocks  PASS

The top's port register skew is 32.7 ps at SS (``g_port[2].u_port.input_mask[1]``), and the latest sink of both levels is now ``fill_meta[21]`` at 518.2 ps. Setup +10.5 ps at SS, hold +2.5 ps at FF, worst slew 0.2913 ns at SS, IR drop 1.82 % (VSS) and 1.32 % (VDD), clock slew 39.9 ps, power 235.69 mW (spine 21.05 mW: clock network 5.82, registers 9.19, other cells 6.05). ``scripts/cell_counts.py``: 4,455.6 um2 of standard cells, 1,360 hold cells of 106.1 um2 (276 HB4xp67, 337 HB3xp67, 283 HB2xp67, 431 HB1xp67, 23 BUFx2 and 10 SLVT HB4xp67).

``signoff run --release`` on both levels, with the record of that run:

::

   SIGNOFF PASS vinson_tc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS vinson_tc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` wrote 22 views and read them back (PASS, top ``clk`` insertion 502.5, 406.1 and 354.9 ps slow, typical and fast), and ``make port-budgets`` found every port group within its budget at every slice instance (least margin +0.6 ps, the NE slice's ``inval_start``).

Against release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Hold cells, slice
     - 4,326 (315.5 um2)
     - 632 (43.9 um2)
   * - Hold cells, spine
     - 3,776 (275.6 um2)
     - 1,360 (106.1 um2)
   * - Standard cells, slice and spine
     - 4,487.1 and 4,531.0 um2
     - 4,232.9 and 4,455.6 um2
   * - Power, slice and all
     - 53.69 and 236.3 mW
     - 53.66 and 235.69 mW
   * - Die
     - 102,595 um2
     - 98,431 um2
   * - Worst slew at SS, slice and top
     - 0.320 ns (top)
     - 0.2665 and 0.2913 ns
   * - Skew across both levels at SS
     - 92.7 ps
     - 98.1 ps

Not checked again: the slice pin order and the clock insertion table of the integration notes, which keep release 1.0's figures. The build did not start empty at commit 31ee167 itself (see above).
