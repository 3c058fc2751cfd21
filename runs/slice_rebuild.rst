Slice rebuild after the closure run
===================================

The closure run left the top with 2,221 markers of M4.W.3 and 66 of M4.S.2 in its DRC, the slice 4.3 ps short of setup and 52 to 70 pins over the slew limit, and the top with hold, slew and clock slew misses (run record "Closure run"). This run traces the DRC markers to the slice's power grid, rebuilds the slice from synthesis with that fix and the slice's other fixes, tries the top's fixes on the closure run's slice views, and writes the hand-off views and port budgets from saved copies of the closure run's final databases. Every stage ran at 8 threads, the top's trials at 5.

DRC markers of the top
----------------------

All 2,221 M4.W.3 markers and all 66 M4.S.2 markers of the top lie inside the four slices, at the macros' supply stripes. A probe of the top's GDS at the first marker, (47.78, 6.80) um, found one M4 shape, the bottom layer of a via that the grid generator put onto a data macro's stripe:

::

   VIA_via4_5_216_96_2_1_250_58 ['vinson_tc_slice', 'VIA_via4_5_216_96_2_1_250_58'] (47.566,6.75;47.782,6.846) 0.216 0.096

The kit's fakeram stripes are 96 nm high, and the generator's via fills the stripe's height, so its M4 is 96 nm high, an even multiple of M4's 24 nm minimum, which the deck's rule M4.W.3 forbids. The tag macros' vias (``VIA45_1_3_58_58``, 176 x 96 nm) break it the same way, and at the west edge of a tag macro their M4, which runs 18 nm past the cuts, comes 36 nm from a signal wire ending at the macro's edge, against M4.S.2's 40 nm. The fakeram cells have no layout, so nothing else of the stripe is drawn. The slice's own sign-off checks a sample of 36 windows and reported neither rule, while the top's, with 212 windows of 1,058, found them in every slice. The clips below show that the slice's layout breaks both rules by itself.

The KLayout deck run on 10 um clips of the slice's GDS around four marker sites, before and after the vias were changed on a copy of the routed slice (M4 rules only; the clip edges add their own width markers):

.. list-table::
   :header-rows: 1

   * - Site in the slice (um)
     - Before
     - After
   * - (105.7, 59.5)
     - M4.W.3 104, M4.S.2 10, M4.S.3 13
     - none of the three
   * - (20.6, 73.4)
     - M4.W.3 92
     - none
   * - (92.8, 40.7)
     - M4.W.3 156, M4.S.2 10, M4.S.3 18
     - none of the three
   * - (58.1, 66.2)
     - M4.W.3 104, M4.S.2 10, M4.S.3 13
     - none

The slice's grid stage (``flow/vinson_tc_slice/power_grid.tcl``) now rewrites every generated via whose M4 is an even multiple of 48 nm high: one row of cuts, 72 nm of M4 inside the stripe, and at most 11 nm of M4 beyond the cuts along it, the deck's enclosure. The specification's power grid section gives the reason.

Changes to the slice
--------------------

- The grid's vias onto the macro stripes, above.
- Pin hold at each register (``repair_input_hold``, as the top has had since commit f749aed), in the clock and global route stages. The closure run's setup miss of -4.3 ps was a pin path whose hold buffers ``repair_timing`` had put at the pin's own buffer, ahead of the fork into the control logic.
- A fanout limit of 32 for the repair at placement and global route. The closure run's slew pins were all loads of one placement buffer with 147 loads, whose routed wire came out 35 % over global route's estimate. (The limit was taken out again after the first rebuild, below.)
- The collar select is left untimed in every stage of the flow (``set_false_path -from bist_select``). Sign-off holds it constant in each mode, and the assertion ``select_while_idle`` in each SRAM wrapper checks that it changes only with the macros idle. Timed as data, its paths were the flow's worst after routing (-37.3 ps) and cost 396 threshold swaps.
- The ECO's routing locks every placed cell that the ECO did not change, whatever its state, and reports how many cells legalization moved on its own. The top's ECO of the closure run moved 452 cells that it had not changed and routed their 900 nets again, which is the likeliest cause of its hold miss at FF (-3.9 ps, after +5.0 ps on the flow's extraction before that routing).
- The slew repair finds a pin's instance by its database object (``sta::sta_to_db_inst``), so that it works on the top's escaped hierarchical names too. The top's ECO stage repairs slew again with it.

The top's clock leaves
----------------------

The top's worst clock pin in the closure run's sign-off, ``u_mbist.fail_in[17]`` at 114.9 ps of slew (TT), is the only load of a leaf buffer 118 um east of it: ``clkbuf_leaf_54_clk_spine_tap_net_regs`` at (258.9, 142.4) um drives one register at (140.5, 133.8) um. The leaf splitting of the clock stage gave the new buffer the upper half of the loads by coordinate, wherever the old buffer stood, so a buffer at the east end of its leaf could keep the west half. It now gives the new buffer the half that holds the load farthest from the old one.

On placement-estimated wires at the slow corner (a probe of each clock stage's database, all register clock pins):

.. list-table::
   :header-rows: 1

   * - Top clock stage
     - Worst clock pin slew
     - Pins over 60 ps
   * - Closure run
     - 114.0 ps, ``u_mbist.fail_in[17]``
     - 23
   * - Trial on the closure run's slice views, leaf split fixed
     - 47.4 ps, the slices' clock pins
     - 0

Flat timing reference and the scan inputs
-----------------------------------------

The flat check of the closure run missed setup by 62.1 ps in ``func`` and ``mbist`` at SS, on the slices' first scan flops and on two top pin paths that the top's own sign-off meets. The full path of the worst one showed why:

::

   u_slice_sw/u_control.inval_pending$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)   521.6
                      266.0  787.6 ^ input external delay
     1    0.9   13.1   34.0 1211.6 ^ u_slice_nw/hold11075/Y (BUFx2_ASAP7_75t_R)
                            1369.9   data arrival time
                            1307.8   data required time
                             -62.1   slack (VIOLATED)

The SDC's ``at_mean_arrival`` takes the register nearest the mean clock arrival as the reference of every port budget. In the flat design that mean takes in the slices' registers as well, and its register sat in a slice at 521.6 ps, while the top's own sign-off takes the mean of the spine's registers, 477.4 ps. The flat check now reads each mode's SDC with the reference taken as the spine register nearest the spine's mean (``scripts/flat_timing.tcl``), which is the top's sign-off reference and the specification's definition of the budgets. With it the top pin paths meet, and the scan paths missed by 18 ps: a scan input on the east edge feeds a chain that starts in the NW slice, over 306 ps of wire and the slice's own hold buffers.

No register takes scan data in ``func`` or ``mbist``, because ``scan_en`` is held low there. Three ways were tried for these paths:

- A false path from ``scan_in*`` in the top's SDCs left the first flop of a spine chain as an unconstrained endpoint at the top's placement, which the flow's constraint check rejects.
- 20 % of the period instead of 30 % as the scan inputs' budget failed the sign-off's ``sdc`` check in CI's early run (``input_delay/func: scan_in[21] ... max at least 0.2664``), which holds every port to at least 30 % of the period.
- The flat check now leaves the scan inputs untimed in ``func`` and ``mbist`` after it has traced every one of them, through buffers and into the slices, to scan data pins and nothing else (77 loads, all SI pins). The trace was seen to fail with ``scan_en`` added to the traced ports (22,878 loads, 22,801 of them not a scan data pin). The SDCs keep the 30 % budget, and the top's own sign-off times these paths against the slice's view and meets them.

The flat check on the closure run's sign-off netlists and parasitics, before and after:

.. list-table::
   :header-rows: 1

   * - Session
     - Closure run
     - Spine reference, scan inputs traced
   * - setup ``func`` and ``mbist``, SS
     - -62.1 ps, 10 endpoints
     - +1.8 ps
   * - setup ``func`` and ``mbist``, FF
     - +152.6 ps
     - +187.1 ps
   * - hold ``func`` and ``mbist``, SS
     - +13.4 ps
     - +3.2 ps
   * - hold ``func`` and ``mbist``, FF
     - +4.0 ps
     - -3.9 ps, 2 endpoints (``tu_req_addr[29]`` into ``g_port[0].u_port.input_addr[29]``, as in the top's sign-off)
   * - ``shift``, SS and FF
     - met
     - setup met; hold -2.9 ps at FF on the same two registers

The flat figures now agree with the top's own sign-off (setup +1.8 ps at SS, hold -3.9 ps at FF).

First rebuild of the slice
--------------------------

The slice was built from synthesis with the changes above (``make slice-final slice-views``, 8 threads, working tree after commit 6baa759).

.. list-table::
   :header-rows: 1

   * - Stage
     - Closure run
     - First rebuild
   * - Clock tree, worst setup (placement estimate)
     - +10.0 ps after repair
     - +10.2 ps; 847 pin hold buffers at the registers, 2,900 other hold buffers
   * - Global route, worst setup after repair
     - +10.0 ps
     - -12.7 ps; 300 more pin hold buffers, 410 other hold buffers; no overflow
   * - Detailed route
     - 0 violations after 8 iterations
     - 14,146, 2,923, 2,376, 64, 6, 6, then 0; 86 minutes
   * - ECO, extracted wires
     - hold +10.1 ps; 72 slew pins
     - hold +7.6 ps; 61 slew pins; no cell added, so no routing
   * - ECO threshold swaps
     - -37.3 ps (``bist_select`` paths) to +0.7 ps, 396 cells
     - -13.3 ps to +1.7 ps, 95 cells
   * - Cells (``scripts/cell_counts.py``)
     - 34,534 and 2,264 taps
     - 35,503 and 2,264 taps (4,457 hold buffers, 3,485 repair buffers)

The worst path at global route was a pin path from ``req_valid``, through a buffer that the fanout limit had added (``fanout8014``, BUFx2 with 32 loads and 204 ps of slew) and four pin hold buffers in front of the register. The threshold swaps of the ECO closed it.

All 61 slew pins are scan enable pins (``u_tag.hold[1][37]$_DFFE_PP_/SE`` at 357.9 ps against 320 ps, then the tag stage's other hold registers and a clock gate of the return path), loads of the ``scan_en`` tree. Global route's repair runs with ``scan_en`` held low by the functional SDC, which leaves a constant net alone, so the tree was only ever repaired at placement, where the fanout limit built it from BUFx2 cells with 32 loads each. The fanout limit is therefore taken out again. Global route's repair now sees ``scan_en`` free, as placement's does, and aims 30 % inside the slew limit instead of 10 %, since the closure run's worst net came out of routing 35 % above its global route estimate (288 to 388 ps).

The first rebuilt slice was run through ``signoff run signoff/vinson_tc_slice.toml -j 4`` into a folder of its own, for its findings only (no ``--record``):

::

   FAIL  slack        51 of 54 items passed, 1045 s
           fail hold/shift/FF: -0.006 ns (at least 0), bist_select to u_data.g_data[0].u_data.u_macro/wd_in[0]; 1 of 8797 endpoints miss, by 0.006 ns in all
           fail setup/func/SS: -0.006094 ns (at least 0), fill_valid to fw_data[101]$_DFFE_PP_/D; 3 of 8794 endpoints miss, by 0.008539 ns in all
   FAIL  ir           1 of 2 items passed, 1783 s
           fail drop/VSS: 1.5606 % (at most 1), 10.9 mV at clkbuf_4_3__f_clk_regs (36.504, 32.94)
   OPEN  electrical   16 of 19 items passed, 1039 s
           fail slew/func/SS: 61 pins over; worst u_tag.hold[1][37]$_DFFE_PP_/SE 0.3579 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 2388 s
   PASS  lvs          7 of 7 items passed, 219 s
   SIGNOFF FAIL vinson_tc_slice (not signed off): 24 passed; failed: ir, slack, record; open: electrical

(``record`` failed only because this run was not recorded.) DRC and LVS pass with the rewritten vias, utilization is 51.6 %, clock slew 43.0 ps at TT and port skew 34.1 ps. Three findings led to the second rebuild:

- Hold in ``shift`` at FF, -6 ps from ``bist_select`` into a data macro's write data. Sign-off's ``shift`` mode leaves the select free, and with the select out of the flow's timing altogether its hold was no longer repaired. The flow now drops only its setup paths (``set_false_path -setup``).
- Setup -6.1 ps on ``fill_valid`` into the fill writer's data register, where the ECO had ended at +1.7 ps on the flow's extraction (in the closure run +0.7 ps had become -4.3 ps). The threshold swaps of both levels' ECO stages now aim at the flow's 10 ps setup margin instead of zero.
- VSS drop 1.56 % (0.623 % in the closure run), at a clock buffer in the last row under data macro 0. The macro grids of the data and side macros kept the core's M5 straps at their 2 um halo, so the straps ended at y = 32.42 um and the rails of the last two rows under each macro (32.67 and 32.94 um) had no strap above them. The current of the cells there ran sideways along the rails, 16 uA over more than 9 um of M2 at the worst spot, against 2.3 uA in the closure run, whose placement had put no clock buffer there. The macro grids now keep the core's straps 0.5 um away (``macro_grid_halo``), and the straps reach y = 34.14 um, over every row. Same grid, same via counts in the region in both runs (a probe of the databases), so the rewritten vias onto the macro stripes are not the cause; the macros' own drop stayed at 4.36 mV.

Second rebuild of the slice
---------------------------

The second rebuild carries the three fixes above and, instead of the fanout limit, global route's repair with ``scan_en`` free and a 30 % slew margin. Its first attempt reached global route with setup at -36.9 ps before repair and -49.3 ps after, on five paths into the side macro's write data (every other path at +4.4 ps or better):

::

     1   19.8   38.3   29.8 1018.5 v place3950/Y (BUFx6f_ASAP7_75t_L)
     1   11.6   72.0  110.8 1129.3 v input_hold_111818/Y (BUFx2_ASAP7_75t_R)
                55.3    6.4 1135.7 v u_data.u_side.u_macro/wd_in[1] (fakeram7_256x32)
                             -49.3   slack (VIOLATED)

``repair_input_hold`` had put the hold buffer of the fill data path into ``wd_in[1]`` at the macro's origin, 18 um below the pin, and its wire took 111 ps. For a register the origin is next to the pin, which is why the top did not show it. The buffer now stands at the pin (``flow/lib/hold.tcl``), and the rebuild was started again from the clock stage; detailed routing had run for a minute.

Started again from the clock stage with the buffers at their pins, the second rebuild gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - First rebuild
     - Second rebuild
   * - Clock tree, worst setup (placement estimate)
     - +10.2 ps; 847 pin hold buffers
     - +10.4 ps; 1,132 pin hold buffers
   * - Global route, worst setup
     - -12.7 ps after repair
     - -35.4 ps before repair, -3.3 ps after; 510 more pin hold buffers; no overflow
   * - Detailed route
     - 0 violations after 7 iterations, 86 minutes
     - 14,131, 2,575, 2,206, 66, 17, 17, then 0; 104 minutes
   * - ECO, extracted wires
     - hold +7.6 ps; 61 slew pins
     - hold +7.8 ps; no slew pin over the limit; no cell added
   * - ECO threshold swaps
     - -13.3 ps to +1.7 ps, 95 cells
     - -13.0 ps to +2.7 ps, 68 cells; the second round found no cell left to swap on the failing paths, short of the 10 ps aim
   * - Cells (``scripts/cell_counts.py``)
     - 35,503 and 2,264 taps
     - 35,389 and 2,264 taps (4,742 hold buffers, 3,521 repair buffers, 774 clock cells)

The scan enable tree no longer breaks the slew limit on the flow's extraction. The second rebuild has not been through sign-off, and the top has not been built on it. Its databases stay in the build folder, so that the next ``make`` reuses them.

What was not run
----------------

- ``signoff run`` on the second rebuilt slice, and the top built on it with its ECO and sign-off (about four hours at 8 threads). The top's figures in the README are still the closure run's.
- The top trial's ECO routing, which stopped first on DRT-1231 at one net (``net11619``) and was still in its retry, so the trial's slew and hold after routing are not known.
- The own checks on the rebuilt slice (floorplan and utilization, SLVT, one-gate rule, scan shift), which run on the routed levels of both.
