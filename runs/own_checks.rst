The project's own checks
========================

Five scripts cover targets that ``signoff`` does not measure (``make checks``). They were first run on placed databases, before any clock tree or routing, so only the SLVT share, the one-gate rule and the scan shift simulation give figures that stand. Flat timing and clock insertion ran with ideal clocks and placement-estimated wires, and their results there only show that the scripts run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on placed databases
     - Seen to fail on
   * - SLVT share (``check_slvt.py``)
     - 9.9 % of the synthesized slice of commit 5632232, PASS
     - a copy with every RVT cell turned SLVT (69.7 %), an empty netlist
   * - One gate on macro pins (``check_macro_pins.py``)
     - 0 of 559 macro input pins over one test gate on the synthesized slice of commit 5632232, PASS
     - a copy with an extra gate on ``scan_en`` in front of a data macro's ``addr_in[7]``
   * - Scan shift (``scan_shift_sim.py``)
     - 72 chains, 20,956 flops, 248 to 311 a chain, each shifted correctly, on an earlier placement of both levels
     - a copy with one flop's scan enable tied low (chain 6, 28 of 65 bits wrong)
   * - Flat timing (``flat_timing.tcl``)
     - ran with ideal clocks, not judged
     - a truncated slice SPEF, the top's SPEF given as the slice's
   * - Clock insertion and skew (``clock_tree_check.tcl``)
     - no clock tree yet, not judged
     - a copy with one slice's clock pin disconnected

The one-gate rule first failed on 212 pins: synthesis had folded ``bist_select`` into the functional logic as an OR ahead of the collar's mux, which put two test gates on one path. The collar mux is now built from kit cells (an AO22 per pin and one inverter on the select), which synthesis keeps as they are, and the rule holds.
