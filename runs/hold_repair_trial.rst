Hold repair with delay cells and chains by clock leaf
====================================================

Release 1.0 placed 21,080 hold buffers over the block, 12.4 % of its placed cells. This record reads where they stood, tests each cause on a trial slice to global route, and gives the flow changes of commit 01944a3 that followed.

Where the hold buffers stood
----------------------------

Each hold buffer of the final databases of release 1.0 was followed through other hold buffers and BUFx2 cells to the pins it delays (probe on ``final.odb`` of each level):

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - Scan data pins (SI)
     - Collar muxes in front of macro pins
     - Register data pins
     - Other
   * - slice
     - 4,326 (315.5 um2)
     - 2,836
     - 1,362
     - 33
     - 95
   * - spine
     - 3,776 (275.6 um2)
     - 1,092, and 381 shared with logic
     - none
     - 1,950
     - 353

Every one was a BUFx2. The slice's collar buffers sit on the paths from the MBIST and fill input pins, whose minimum input delay is 0, to the macros' 50 ps hold. The spine's register data pins are its port registers behind the top's input pins, which count from the mean clock arrival with a minimum delay of 0.

Causes
------

Delay cells. Both flows bar ``*xp*_ASAP7*``, the kit's stock pattern, which also bars the delay cells HB1xp67 to HB4xp67. ``report_buffers`` on the placed slice names the buffer that hold repair takes:

::

   BUFx2_ASAP7_75t_R is the buffer chosen for hold fixing          (stock dont_use)
   HB4xp67_ASAP7_75t_R is the buffer chosen for hold fixing        (after unset_dont_use HB*xp67_ASAP7_75t_R)

HB4xp67 gives about 45 ps at FF (BUFx2 23 ps) and 88 ps at SS (BUFx2 45 ps) for 0.102 um2 (BUFx2 0.073 um2), so it costs the same setup per ps of hold, in larger steps. The flows now lift the bar for hold repair alone (``repair_hold_with_delay_cells`` in ``flow/lib/hold.tcl``) and then run the same repair once more with buffers alone, for paths without setup room for a whole delay cell.

Chain hops. The chains were stitched after global placement in strips, so a hop joined two registers on different clock leaves about as often as on one. A hop between registers on one leaf meets hold at FF on its own: QN at 33.5 ps, SI hold -3 to 5 ps, 10 ps of uncertainty. After the tree, ``scan_restitch`` (``scripts/scan_insert.tcl``) stitches each clock's chains again leaf by leaf, with the leaves in the same strips and each leaf's registers in nearest-neighbour order, on the same ports:

::

   scan_restitch: 3752 of 4105 hops within one clock net

A later clock at the macros. It was proposed that a later clock at a macro whose read paths have setup slack would remove hold repair at its inputs. A later capture clock moves the hold requirement later, so it adds hold repair at the macro's inputs, and it costs the read paths what it adds. An earlier clock removes input hold repair and costs the input paths. Neither has room, read on the signed-off slice of release 1.0 (SS, sign-off's extraction, mean register arrival 242.6 ps):

.. list-table::
   :header-rows: 1

   * - Macros
     - Clock at the macro (ps)
     - Worst read path (ps)
     - Worst input setup (ps)
     - Worst input hold, FF (ps)
   * - tag (4)
     - 181.4 to 185.0
     - +15.1
     - +147.7
     - +76.4
   * - data (4)
     - 225.6 to 243.9
     - +15.6
     - +27.1
     - +18.8
   * - side
     - 244.1
     - +32.4 (the chain hop included)
     - +12.4
     - +21.2

The tag macros already run 58 ps ahead of the registers and need no hold repair. The data and side macros have 12 to 33 ps of setup on either side, less than the 50 ps that their inputs' hold needs. The clocks of the macros therefore stay as they are, and the specification's clock budget says so.

Hold margins. The slice repaired hold to 15 ps at the clock and global route stages. On the routed slice of release 1.0 the worst hold slack was 7.8 ps before the ECO, so detailed routing took 7.2 ps. The clock stage now repairs only what misses (0 ps), since global route measures every path again, and global route repairs to 10 ps in the slice and to 8 ps in the top (as before). The ECO keeps 5 ps in the slice and 8 ps in the top, where a 5 ps repair had read -0.8 ps at sign-off.

Placement buffers. Of the slice's 3,518 placement and repair buffers, 3,348 came from global placement's timing-driven mode, which removed 2,573 synthesis buffers and inserted 3,502 of its own (``GPL-0107 Timing-driven: repair_design delta area: 128.450 um^2``). Trial B kept those changes virtual (``-keep_resize_below_overflow 0``).

Trials
------

Both trials ran the slice from synthesis to global route at 6 threads, side by side, with the port budgets of ``constraints/vinson_tc_slice/port_budgets.tcl``. Trial A has the flow of commit 01944a3, and trial B the same with global placement's timing-driven buffers virtual. Cells are from ``scripts/cell_counts.py``, and the area is that of the standard cells without taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial A
     - Trial B
   * - Hold cells after the clock stage
     - 3,691
     - 437 (362 at pins, 75 by repair_timing)
     - 412
   * - Setup after the clock stage
     -
     - +10.4 ps
     - +4.5 ps
   * - Setup at global route, before and after repair
     - -35.4 / -3.3 ps
     - -32.4 / +10.1 ps
     - -49.1 / -25.1 ps
   * - Hold cells after global route
     - 4,326 (315.5 um2)
     - 720 (73.3 um2)
     - 729 (74.3 um2)
   * - Placement and repair buffers after global route
     - 3,518 (344.5 um2)
     - 3,651 (358.3 um2)
     - 918 (132.1 um2)
   * - Standard cells after global route
     - 4,487.1 um2
     - 4,251.6 um2
     - 4,220.5 um2
   * - Worst hold at global route, FF
     -
     - +5.9 ps (scan_en, left to the ECO)
     -

Trial B placed with 1,183 endpoints failing at -406.9 ps before setup repair, and ended global route 25.1 ps short for 31 um2 less area, so global placement keeps its buffers. Trial A was taken. Its hold cells came to 17 % of release 1.0's by count and 23 % by area, and the second, buffers-only pass found nothing left at the pins. The outline of the slice was derived again from trial A's growth (record "Outline of release 1.1").

Top trial
---------

The top was taken to global route on the new outline (record "Outline of release 1.1") with the slice abstract of the new floorplan and release 1.0's slice timing views, at 4 and 5 threads. Its first clock stage stopped in ``scan_restitch``: 56 of the top's 77 scan inputs feed the slices' own chains, and one spine chain reached its ``scan_out`` through placement's wire buffers. With the tracing fixed (commit 293e250):

::

   scan_restitch: 6009 of 6266 hops within one clock net, 29 hop buffers removed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top
     - Trial top
   * - Hold cells after the clock stage
     - 3,308
     - 892 (624 at pins, 268 by repair_timing)
   * - Hold cells after global route
     - 3,584 (261.6 um2), and 3,776 at the end
     - 1,343 (136.9 um2): 821 at register data pins behind the input pins, 62 at scan inputs
   * - Setup at global route, before and after repair
     - -33.3 / -35.5 ps
     - -179.2 / -46.2 ps

The top's global route did no setup repair, because in release 1.0 setup repair had spent over ten minutes there without moving the worst slack. On the trial's repaired database it took the worst paths (crossbar paths from ``g_port[3].u_port.input_addr[0]`` and a chain's long wire to ``scan_out[16]``) from -46.2 to +2.4 ps in 35 s, and left hold at -36.0 ps, so since commit 6fb382a the stage repairs setup before its hold repair.

Not checked here: the delay cells' pin access and slew on a routed level, which the full run reads.
