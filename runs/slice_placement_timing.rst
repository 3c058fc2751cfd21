Slice placed timing
===================

The first placement of the full slice at the slow corner missed the period by 80.6 ps in both ``func`` and ``mbist``, against the 44 ps (5 % of 0.888 ns) allowed at this stage. Every one of the worst paths started at the tag macros' read data and ran through the 26-bit tag compare into logic that did not need the result in that cycle.

::

   worst slack -80.6 ps, total negative slack -28478.4 ps
     -80.6     22  u_tag.g_tag[1].u_tag.u_macro/rd_out[35]   cand_segments[6]$_DFFE_PP_/D
     -78.5     21  u_tag.g_tag[1].u_tag.u_macro/rd_out[35]   free_count[8]$_SDFF_PP1_/D
     -66.2     21  u_tag.g_tag[1].u_tag.u_macro/rd_out[35]   u_tag.forward[2]$_SDFF_PN0_/D
     -63.8     19  u_tag.g_tag[1].u_tag.u_macro/rd_out[35]   u_data.u_side.u_macro/addr_in[7]
     -57.2     19  u_tag.g_tag[1].u_tag.u_macro/rd_out[35]   u_miss.mask[2][2]$_DFFE_PP_/D

The macro's clock-to-output (218 ps) and the compare (about 216 ps) leave little for what follows. The free pool's reservation, the miss entry write, the reclaim count, the pseudo-LRU update and the forwarding ways all hung on the compare in the same cycle.

The fix keeps the hit path as the plan has it (the compare still drives the head segment address in cycle 4) and moves the rest one cycle later. The pool registers its reservation and applies it in the next cycle, with the candidates it offers corrected for the last reservation. The miss entry is written from an allocation register one cycle after the decision, so a miss request leaves one cycle later. The reclaim count and the pseudo-LRU update are registered. Forwarding registers only the set match and takes the ways from the tag write register. The bench passed after each step.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Before
     - After
   * - ``cand_segments``, ``free_count``, ``cand_count``
     - -80.6 ps
     - registers removed from the compare cycle
   * - ``u_miss.mask``
     - -57.2 ps
     - removed from the compare cycle
   * - ``u_tag.forward``
     - -66.2 ps
     - flops removed, ``forward_set_q`` -0.8 ps
   * - Side macro ``addr_in`` (cycle-4 path)
     - -63.8 ps
     - -8.1 ps
   * - Worst, ``func`` / ``mbist``
     - -80.6 / -80.6 ps
     - -7.7 / -1.3 ps

The "after" figures come from the flow's placement of the tree that became commit e8ab311, before the decompressor's last edit in that commit. The final run of this landing is in the run table. A second synthesis of nearly the same logic placed at -47.2 ps, with every path left ending in the data stage and the decompressor behind the hit-queue bypass, so the margin is thin. Two changes there are known and not yet made: put the queue head last in the side address mux, and register the decompressor's segment reservation.

The pipeline model was not run again after the allocation register was added. The bench runs cover the merge window that it moves.
