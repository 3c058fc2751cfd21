Repairs to release 1.1
======================

Release 1.1 (design of commit 31ee167) had three defects in its RTL and one constraint weaker than the specification asks for. Each defect shows at the block's ports and now has a bench check that failed on the RTL of release 1.1. Every check passes on the RTL of commit 76baff5 except the hit rate of lines pieced from sector fills whose head is not sector 0. No metal change or ECO patch on the release 1.1 databases was made.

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

Under sustained whole-line hits a slice lost a cycle a line in three cases, of which two are mended. The workload run now streams these pairs on slice 0 from port 0, with every line held, and counts their intervals into the bench's interval figures:

.. list-table::
   :header-rows: 1

   * - Pair
     - Bound at ``DECODE_TEXELS`` 4
     - Release 1.1 at 4
     - Bound at 8
     - Release 1.1 at 8
   * - Compressed 0xfde8d8 with 0x00003f, 0xbb80af or 0x03ffff
     - 8.0
     - 8.50
     - 4.0
     - 4.50
   * - Raw with compressed 0xe77db6 or 0x03fdb6
     - 6.0
     - 6.00
     - 4.0
     - 4.48
   * - Raw lines pieced from sector fills, head sector 1, 2 or 3
     - 4.0
     - 5.00
     - 4.0
     - 5.00

The decompressor released a compressed line's slots only after its last extraction, so the next line's second segment could be reserved only in the cycle after, and a release toward sector 3 waited until sector 3's start was summed. The slots are now released one cycle before the last extraction once that extraction is certain (at 8 texels when every segment has arrived and one sector is left, at 4 when the first half of the last sector is out), since nothing can stall extraction in that cycle, and sector 2's start stands in for sector 3's until the upper starts are known. A raw line taken while a compressed line's last reads are still arriving waits until the buffer's tail holds its own segment.

A raw head that is not the lowest requested sector needs only its side word, which takes a cycle of its own, so a line pieced from sector fills with such a head takes five cycles. A mend was built and taken out again. The data stage took the next queue head in the cycle of the entry's last read and read its side word there, which gave 4.0 cycles a line at both ``DECODE_TEXELS`` values and passed both benches, but it put the tag compare in front of the side macro's address and enable and the decompressor's line loads. The slice of commit 9a7a11a ended its ECO at -61.1 ps on those paths (-48.0 ps after the clock stage), and a second form that judged only a head held in the hit queue (commit f995277) still gave -109.2 ps at placement, against -1.8 ps at placement and +9.9 ps after the clock stage without the handover (commit 2cc56fc). The cells on those paths are already SLVT, so the ECO's threshold swaps gained nothing. The data stage and the hit queue are therefore release 1.1's, and these pairs stay at 5.00 cycles a line, listed in ``signoff/pending``.

Line cases for the pairs were added through the case generator. The five headers take the places of the last five randomly drawn compressed headers of the line table, so that every other line keeps its contents and the tests that address lines by their index are unchanged. The 21 chosen headers stay. On the RTL of commit 76baff5 the compressed pairs give 8.0 at ``DECODE_TEXELS`` 4 and 4.0 at 8, the raw and compressed pairs 6.0 and 4.0, and the sparse pairs 5.00 at both (``scripts/bench_decode_texels.sh`` runs the bench at 8 from a copy of the tree).

Collar select
-------------

Each slice took ``bist_select`` straight from its pin into the slice control's flops and acted on its fall in the next cycle, while case analysis in ``func`` and ``mbist`` held it constant and the flow false-pathed its setup. The select is now registered at the slice pins with the rest of the MBIST broadcast and drives the collars and the slice control from that register. The case analysis and the false paths are removed, so every select path is timed in every mode, and ``mbist.sdc`` reads ``func.sdc``. On a trial slice of commit 2cc56fc at global route (placement parasitics), the worst setup path from the select register had +264.7 ps and the pin to the register +179.3 ps.

Slice layout
------------

The slice of commit 76baff5 was built from synthesis in a clean clone at 8 threads (``make slice-final slice-views``) and then run through ``signoff run signoff/vinson_tc_slice.toml``. The top was not laid out with it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (SS)
     - Note
   * - Placement
     - -0.6 ps
     - ideal clocks
   * - Clock tree
     - -3.6 ps
     - after repair
   * - Global route
     - -56.2 ps, -17.3 ps after repair
     - tag macro read data to the side macro's address
   * - ECO on the routed slice
     - -15.0 ps
     - 32 cells to SLVT in the first round, none in the second; hold +5.3 ps

Sign-off printed:

::

   fail setup/func/SS: -0.015 ns (at least 0), u_tag.g_tag[1].u_tag.u_macro/rd_out[20] to u_data.u_side.u_macro/addr_in[7]; 30 of 8799 endpoints miss, by 0.1484 ns in all
   SIGNOFF FAIL vinson_tc_slice (not signed off): 19 passed; failed: gatesim, power, ir, slack; open: bench, coverage, mutants

Everything else passed: electrical, clocks (clock slew 21.3 ps, port skew 28.5 ps), DRC, LVS, equivalence, routing (0 router violations), placement and grid. Standard-cell area 4,231.4 um2 at 51.7 % utilization, 27,874 cells at synthesis. The gate-level runs fail on the sparse pairs as the RTL bench does, and power and IR drop could not run, since both take the workload run's activity. The slice of commit 2cc56fc, with release 1.1's decompressor, reached +5.5 ps after global-route repair on the same paths, so the side-address paths, which start at the tag macros' read data and end at the side macro's pins, vary by about 20 ps between placements and have too little margin. That is the next work, together with the sparse pairs and the top's layout.

Bench figures on the RTL of commit 76baff5: hit latency 13 cycles, MBIST 5,201 cycles, compressed interval 8.00 cycles at ``DECODE_TEXELS`` 4, every run passing except the workload run's sparse pairs. Coverage and mutants cannot run while the workload run fails. In a scratch copy of the bench with only the sparse pairs' bound moved to 5.0 they passed at both levels, with slice survivors 7, 90 and 100 (the earlier survivor 21, the decompressor's slot release, is now killed by the line pairs).
