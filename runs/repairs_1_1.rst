Repairs to release 1.1
======================

Release 1.1 (design of commit 31ee167) had three defects in its RTL and one constraint weaker than the specification asks for. Each defect shows at the block's ports and now has a bench check that failed on the RTL of release 1.1, and every check passes on the RTL of commit 711c63c. No metal change or ECO patch on the release 1.1 databases was made, since both levels were laid out again.

MBIST start
-----------

A start written right after done hung the block. The controller went from DESELECT to IDLE two cycles after the collar select fell, while each slice only then began its 32-set invalidation walk and left REOPEN only once it saw the drain low. A start in that window raised the drain again, every slice stayed in REOPEN, ``bist_idle`` never rose and the controller waited in DRAIN for ever. Done was also shown before the walk that it reports had ended. A slice now reads idle in REOPEN as well as in HOLD, the controller shows done only after it has seen every slice leave (none idle) and park again (all idle) after the select falls, and its DRAIN state takes the slices' idle only after seeing every slice leave, because a slice still waiting after the last run's walk also reads idle.

A start written after a fabric reset that cut into a run was dropped. The core turned the command into a one-cycle start that the controller takes only in IDLE, and the fabric side then loaded the result of the first snapshot that showed the core idle, which was the earlier run's. The core now holds such a start until the run ends and shows busy from the command to the end of the later run.

The bench run ``mbist_restart`` writes a start after a fabric reset 100, 1,500 and 3,000 ``clk`` cycles into a run, and chains of seven starts in which each follows the done read with 0 to 3 idle ``hclk`` cycles, at two ``hclk`` phases. On the RTL of release 1.1 it failed:

::

   ERROR cycle 5259: MBIST start after a fabric reset 100 cycles into a run, run 0: done and pass 5033 cycles after the COMMAND write, at least 5120 expected
   ERROR cycle 33521: back-to-back MBIST, hclk 0.000 ns later, run 1: MBIST_STATUS 00000001 12003 cycles after the COMMAND write, not done and pass (0x6) within 12000 cycles

Every restart chain hung at its first restart, not only in a window of a cycle or two: any start during the slices' walk hangs. On the mended RTL every run passes. A run takes 5,201 cycles from the write to the done read (5,167 before, the walk now counted), and the restarts of the chains 5,195 to 5,205. A start held behind an earlier run reads done 7,333 to 10,241 cycles after its write, since the earlier run completes first.

Hit rate of some lines
----------------------

Under sustained whole-line hits a slice lost a cycle a line in three cases. The workload run now streams these pairs on slice 0 from port 0, with every line held, and counts their intervals into the bench's interval figures:

.. list-table::
   :header-rows: 1

   * - Pair
     - Bound at ``DECODE_TEXELS`` 4
     - Release 1.1 at 4
     - 711c63c at 4
     - Bound at 8
     - Release 1.1 at 8
     - 711c63c at 8
   * - Compressed 0xfde8d8 with 0x00003f, 0xbb80af or 0x03ffff
     - 8.0
     - 8.50
     - 8.00
     - 4.0
     - 4.50
     - 4.00
   * - Raw with compressed 0xe77db6 or 0x03fdb6
     - 6.0
     - 6.00
     - 6.00
     - 4.0
     - 4.48
     - 4.00
   * - Raw lines pieced from sector fills, head sector 1, 2 or 3
     - 4.0
     - 5.00
     - 4.00
     - 4.0
     - 5.00
     - 4.00
   * - Compressed 0xfde8d8 with each of those raw lines
     - 6.0
     - not run
     - 6.00
     - 4.0
     - 4.50 (RTL of 76baff5)
     - 4.00

The decompressor released a compressed line's slots only after its last extraction, so the next line's second segment could be reserved only in the cycle after, and a release toward sector 3 waited until sector 3's start was summed. The slots are now released one cycle before the last extraction once that extraction is certain (at 8 texels when every segment has arrived and one sector is left, at 4 when the first half of the last sector is out), since nothing can stall extraction in that cycle, and sector 2's start stands in for sector 3's until the upper starts are known. A raw line taken while a compressed line's last reads are still arriving waits until the buffer's tail holds its own segment.

A raw head that is not the lowest requested sector was read only for its side word, in a cycle of its own, so a line pieced from sector fills with such a head took five cycles. A first mend took the next queue head in the cycle of the entry's last read and read its side word there. It gave 4.0 cycles a line and passed both benches, but it put the tag compare in front of the side macro's address and enable and the decompressor's line loads. The slice of commit 9a7a11a ended its ECO at -61.1 ps on those paths, and a second form that judged only a head held in the hit queue (commit f995277) gave -109.2 ps at placement, so it was taken out again (76baff5).

The mend that stands reads the map of such a head while it waits at the front of the hit queue, in a cycle in which the side macro is otherwise free: during a raw line's later reads, at the last segment of a compressed chain (which needs no next pointer), or while the decompressor has no room. The front entry is then rewritten to start at its lowest requested sector, and the map, rebased on that sector, is loaded when the entry is taken, so every read carries a beat. A map that arrives in the cycle in which the entry is taken addresses the first read directly. Each select that this adds is decided from registers. The first form (commit 4cbc623) read the map only during a raw line's reads, and the pairs of the four-segment compressed line with these lines, added to the workload run afterwards, gave 4.50 cycles a line at ``DECODE_TEXELS`` 8 on it; the chain's last segment is used since commit ce5ee82.

The first form also built the rebased map by writing slots through a variable index in a loop. On the RTL the bench passed, but the Yosys-read model that the mutant check simulates returned wrong sector data in the ``reads`` run (``data 71635604..., expected 3e6cb7e4...`` for sector 2 of line 00000205c), so the map is now built slot by slot, and the check passes.

Line cases for the pairs were added through the case generator. The five headers take the places of the last five randomly drawn compressed headers of the line table, so that every other line keeps its contents and the tests that address lines by their index are unchanged. The 21 chosen headers stay. ``scripts/bench_decode_texels.sh`` runs the bench at ``DECODE_TEXELS`` 8 from a copy of the tree.

Collar select
-------------

Each slice took ``bist_select`` straight from its pin into the slice control's flops and acted on its fall in the next cycle, while case analysis in ``func`` and ``mbist`` held it constant and the flow false-pathed its setup. The select is now registered at the slice pins with the rest of the MBIST broadcast and drives the collars and the slice control from that register. The case analysis and the false paths are removed, so every select path is timed in every mode, and ``mbist.sdc`` reads ``func.sdc``. On a trial slice of commit 2cc56fc at global route (placement parasitics), the worst setup path from the select register had +264.7 ps and the pin to the register +179.3 ps.

Slice timing
------------

The slice of commit 76baff5 missed setup by 15.0 ps at SS on 30 paths from the tag macros' read data into the side macro's address and enable, and by 8.4 ps on the reset's fan-out from its pin into the free-segment bitmap:

::

   fail setup/func/SS: -0.015 ns (at least 0), u_tag.g_tag[1].u_tag.u_macro/rd_out[20] to u_data.u_side.u_macro/addr_in[7]; 30 of 8799 endpoints miss, by 0.1484 ns in all

Read cell by cell, the side path ran from the way match through the hit decision into the eviction walk's grant, and from there through four levels of the side address multiplexer. The walk yielded to any head that the data stage could take in that cycle, including one passed straight from the compare, so the compare chose between the walk's address and the head's. The walk now yields only to an entry or a held queue head, both known from registers, and a head straight from the compare waits a cycle for a walk read already due (commit 4cbc623). The slice also registers its reset at the pin, so that the reset's fan-out has a whole cycle.

With the map read ahead in place, the slice of commit 3edc5a2 missed by 69.6 ps after global-route repair on the compare's path through the head read's segment reservation into the decompressor's room flag (``seg_space``), since the head read now also waits for the walk. Two changes followed (commit 711c63c). The room is compared for both outcomes of the reservation ahead of it, so the reservation only selects between them. The queue head's segment, which the compare selects, takes the last multiplexer in front of the data and side macro addresses, whose select is decided from registers, where it used to pass the whole priority chain. On the synthesized netlist, timed with cell delays only, the worst paths from the tag macros into the side macro, the data macros, ``seg_space`` and the decompressor went from -85.1, -93.4, -88.4 and -51.0 ps at 3edc5a2 to -4.5, -35.6, -75.8 and -35.7 ps (-121.3, -72.4, -121.0 and -71.4 ps at 76baff5).

.. list-table::
   :header-rows: 1

   * - Stage (worst setup, SS)
     - Commit 76baff5
     - Commit 711c63c
   * - Clock tree, after repair
     - -3.6 ps
     - +7.7 ps
   * - Global route, after repair
     - -17.3 ps
     - -4.9 ps (``u_tag.g_tag[0].u_tag.we`` to ``seg_space``)
   * - Detailed route
     - -15.0 ps
     - -17.6 ps (the fill's side write data)
   * - ECO on the routed slice
     - -15.0 ps
     - +4.2 ps, 352 cells to SLVT in three rounds, hold +8.3 ps

Layout and sign-off of both levels
----------------------------------

``SIGNOFF_RECORD=1 SIGNOFF_THREADS=8 make signoff FLOW_THREADS=8`` ran at commit 711c63c in a clean clone whose ``build/`` started empty. The slice took 51 minutes to its views (33 of them in detailed routing), and the top 2 hours 12 minutes more. The top routed at -0.4 ps and its ECO reached +11.8 ps, with 80 cells to SLVT, hold +5.1 ps at FF.

The slice's verdict in that run failed only on its four pending rows (slack, gate-level runs, power and IR drop), which no longer failed:

::

   fail pending/*: nothing fails under the pending row vinson_tc_slice:slack: remove the row
   SIGNOFF FAIL vinson_tc_slice (not signed off): 22 passed; failed: gatesim, power, ir, slack

The rows were removed, and ``signoff run signoff/vinson_tc_slice.toml --record`` ran again on the same databases before the top's verdict. The two verdicts printed:

::

   SIGNOFF PASS vinson_tc_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vinson_tc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Lock is not applicable because the clone stands outside the project's folder. ``signoff lock`` in the project's checkout passes.

The own checks (``make checks CHECKS_STAGE=signoff``) failed at first in flat timing: ``mbist.sdc`` now only sources ``func.sdc``, and ``flat_timing.tcl``, which replaces the SDC's reference to the mean clock arrival in the file's text, found none there (``flat timing mbist SS: the SDC takes no reference from at_mean_arrival  FAIL``). The script now reads a sourced constraints file's text in place of its ``source`` line, and the checks ran again on the same netlists and parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Commit 711c63c
   * - Slice setup, SS / FF
     - +10.9 / +124.9 ps
     - +4.2 / +126.2 ps
   * - Slice hold, SS / FF
     - +22.0 / +3.0 ps
     - +25.6 / +6.7 ps
   * - Top setup, SS / FF
     - +10.5 / +228.5 ps
     - +12.3 / +197.1 ps
   * - Top hold, SS / FF
     - +13.1 / +2.5 ps
     - +21.5 / +5.1 ps
   * - Flat setup SS, hold FF
     - +10.5, +2.5 ps
     - +4.2, +5.1 ps
   * - Slice cells, standard-cell area
     - 31,386, 4,232.9 um2
     - 31,576, 4,263.5 um2
   * - Spine cells, standard-cell area
     - 27,670, 4,455.6 um2
     - 27,677, 4,476.9 um2
   * - Hold cells, slice and spine
     - 632 and 1,360
     - 653 and 1,371
   * - Slice outline, utilization
     - 199.9 x 74.8 um core, 51.7 %
     - 200.4 x 75.1 um core, 51.6 %
   * - Die
     - 443.5 x 221.9 um
     - 444.5 x 222.5 um
   * - Power at TT, slice and all
     - 53.66 and 235.69 mW
     - 53.44 and 232.2 mW
   * - IR drop, slice and top
     - 0.740 % and 1.82 %
     - 0.747 % and 1.78 %
   * - Port registers against their mean, top ``clk`` and ``hclk``
     - 32.7 and 67.7 ps
     - 14.7 and 74.8 ps
   * - Clock insertion and skew across both levels, SS
     - 518.2 and 98.1 ps
     - 484.5 and 58.1 ps

The slice's outline follows its synthesized area, so it grew by 0.5 x 0.3 um and the die with it. ``signoff run --release``, ``make handoff`` and ``make port-budgets`` were not run on these databases.
