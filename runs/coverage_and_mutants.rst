Coverage and mutants
====================

Runs of ``signoff run --only bench,coverage,mutants`` at both levels on the RTL of commit eb15b0c, with the default seed. The bench of eleven runs takes 5.5 s (top) to 6.6 s (slice) of simulation in all.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all (bar 26 of 30)
     - Mutants, control (bar 14 of 20)
   * - Slice, before
     - 100 %
     - 99.60 %
     - 28 of 30
     - 16 of 20
   * - Slice, after
     - 100 % (1,189 of 1,189)
     - 99.80 % (499 of 500)
     - 28 of 30
     - 18 of 20
   * - Top, before
     - 99.89 %
     - 99.57 %
     - 28 of 30
     - 19 of 20
   * - Top, after
     - 100 % (1,752 of 1,752)
     - 99.86 % (691 of 692)
     - 30 of 30
     - 20 of 20

Each survivor that the ports can reach got a check that fails on it. The mutated netlist was rebuilt with the new bench for each, and the new check failed on the mutant and passed without it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Check that now catches it
   * - top 97, ``touch_q`` inverted
     - ``collide``: after hits on lines A and C of a full set, a fifth line replaces B
   * - top 25, ``slice_open[3]`` inverted
     - ``reads``: port 0 streams hits into one slice while the other ports keep another busy, and returns stay one a cycle (the mutant gave 1.58 cycles)
   * - slice 107 and top 4, ``merge_entry_q == 2'(e)``
     - ``sparse``: a merge must leave the other misses' reserved segments alone, with L2 answering one line late so that it stays pending
   * - slice 106, ``way_pending[2]`` stuck at 0
     - ``pool``: the first sweep for segments after reset passes over three pending misses in one set
   * - slice 109, ``c_valid && c_stale`` inverted in a tag macro's enable (drawn after the RTL changes since the freeze)
     - ``pool``: a sector miss on way 3 of a full set that must wait for a sweep, with no request behind it, reads its set again after the sweep

Four slice survivors remain. Each changes nothing that the ports are specified to show, so no test can catch it, and the design is not changed to remove it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no test reaches it
   * - 8, ``slice_plru`` reset value
     - The tree picks a victim only when all four ways are valid. By then fills have rewritten every tree bit since the tag walk.
   * - 90, ``slice_control`` ``select_seen``
     - The condition that leaves the hold state already implies that the select was high.
   * - 99, ``slice_miss_entries`` ``smiss`` stuck at 0 in the head beat
     - Its only effect is a spare side-word write to a new non-head raw segment, which no later read uses.
   * - 22, ``slice_decompressor`` slot release
     - It moves a segment slot's release by one cycle. Segments arrive in order, so no data, rate or latency changes.

One branch stays uncovered: the else arm of ``if (!bist_drain)`` in the slice controller's reopen state. The MBIST controller lowers ``bist_drain`` two cycles after ``bist_select``, and a slice reaches the reopen state only after its 32-cycle walk. It is not excluded, because an exclusion matches by line text and would drop the reachable arm as well.

The MBIST controller's ``default`` arm is excluded from coverage, because its state register only ever holds the six named states.
