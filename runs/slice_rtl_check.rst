Slice netlist against the RTL
=============================

Sign-off's ``rtl`` check failed on the first routed slice while ``equiv`` (final netlist against the synthesized one) passed:

::

   unmatched outputs bist_fail[1]
   unmatched macros u_tag.g_tag[3].u_tag.u_macro/addr_in[0]
   ...

7 outputs, 1,131 register next states and 66 macro inputs were unmatched. The same check on a database made from the synthesized netlist alone (no layout) failed the same way, with 12 outputs, 1,223 register next states and 62 macro inputs, so the cause lay in synthesis and each try took 2 to 3 minutes instead of a layout run.

Cause
-----

Only a few points were reported as different: the PLRU tree (``u_tag.u_plru.tree``), two free pool registers (``first_group_q[0]``, ``last_group_q[0]``) and two decompressor registers. Every other point was unmatched only because it reaches these through registers that the check could not pair with the RTL.

- Yosys's memory passes reshape small register arrays before they become flops. ``memory_share`` joined the two elements of arrays such as the free pool's ``first_group_q`` into one wide word, and ``memory_dff`` folded address registers into read ports (the PLRU tree, the input buffer, the reclaim queue, the miss masks and the decompressor queues), which ``memory_map`` then rebuilt as flops under generated names. The check reads the RTL with one register per element under its own name.
- The PLRU's touch set was loaded every cycle from the compare's set, the same value that the miss entries' allocation line register loads, so synthesis merged the two and the RTL's touch set had no partner.

The function is the same, which is why module proofs and a random co-simulation of both readings had found no difference.

Fix
---

Synthesis maps register arrays to flops before ``synth`` (``memory_collect`` and ``memory_map``, the step that ``synth`` runs later anyway), and the PLRU loads its touch registers only on a touch. The PLRU change was proved equal to the old module from reset with sby (abc pdr), and the same proof fails on a copy with a broken enable. The synthesis change was compared by ``equiv`` between the netlists of the old and new scripts: nothing differs, with 3 of 4,219 register next states undecided.

.. list-table::
   :header-rows: 1

   * - Try (synthesized slice)
     - Outputs
     - Register next states
     - Macro inputs
     - rtl
   * - as before
     - 12
     - 1,223
     - 62
     - fail
   * - arrays mapped before synth
     - 7
     - 811 (all behind the PLRU tree)
     - 0
     - fail
   * - touch registers loaded on a touch
     - 8
     - 1,088
     - 62
     - fail
   * - both
     - 0
     - 0
     - 0
     - pass (7 of 13,562 points settled by the check's random runs)

Not yet run: the check on a routed slice built with both changes.
