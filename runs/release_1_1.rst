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
