Flow and floorplan checks on bad inputs
=======================================

The flow stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin, and ``scripts/check_floorplan.py`` holds the placed database to the floorplan and scan targets. Each was run once on a damaged copy to see it fail.

.. list-table::
   :header-rows: 1

   * - Damage
     - What failed
   * - One data macro of the placed slice turned to MY
     - ``FAIL macro orientation: u_data.g_data\[1\].u_data.u_macro (MY) turns its pins to u_data.g_data\[2\].u_data.u_macro``
   * - A macro unfixed and moved onto another
     - ``28 illegal macros: u_tag.g_tag\[0\].u_tag.u_macro is not fixed; u_data.g_data\[0\].u_data.u_macro overlaps u_tag.g_tag\[0\].u_tag.u_macro``
   * - A supply pin of an end cap left unconnected
     - ``1 unconnected supply pins, first PHY_EDGE_ROW_134_6_Right_0/VDD``
   * - The output delays taken out of the SDC
     - ``check_setup found 630 lines of problems``
   * - An SDC that names a port that does not exist
     - ``names 1 objects that do not exist``

The same checks passed on the undamaged databases of commit 5632232, in CI (``make slice-check``) and in the placement run of both levels.
