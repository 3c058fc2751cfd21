Top sign-off with the taps balanced on M6
=========================================

The flow of commit 5ddbc22 balances the top's clock taps on clock wires estimated on M6, where the nets above the leaves are routed, instead of M5. ``make signoff`` rebuilt the top from its clock stage on the unchanged slice, at 8 threads. The clock, global route and detailed route gave the same figures as the trial in the record "Top clock balance, clock slew and the routed slew repair": global route -33.3 ps and -35.5 ps after repair, detailed routing 10,424, 1,700, 1,034, 41, 2, 2 and 0 violations, routed -30.9 ps (SS, flow extraction).

ECO routing and DRT-1231
------------------------

The ECO stage read the routed top with its extracted parasitics, swapped 6 slew drivers to SLVT, repaired 9 slew pins and repaired hold from -5.1 ps to 8.0 ps with 192 buffers. It changed 199 cells and left 395 nets without wires. Detailed routing then stopped at 60 % of its first iteration:

::

   [ERROR DRT-1231] Pin g_return\[2\].u_station.station_data\[221\]$_DFF_P_/SE does not have access point
   route_routed_level: attempt 1 stopped on DRT-1231, wires of 1 nets destroyed: net11580

The pin is a scan enable on ``net11580``, a branch of the ``scan_en`` tree with 59 loads, which the ECO had not touched. No new or resized cell stood within 5 um of the register, read on the legalized database saved just before routing. The retry in the same session began at 379 violations, the count at which the first attempt had stopped, came down from 1,142 to 379 in four iterations, and then held 379 for 60 iterations (246 shorts, 145 of them on M2, along the port column and the east end of the spine). The router keeps its state between calls in one session, so the second attempt started from the first's partial routes. The stage failed, and ``make signoff`` went on to sign off the previous build's databases, which was stopped, since those verdicts would not describe this build.

Since commit 6345f1a the top's ECO saves the repaired level unrouted (``eco_unrouted.odb``, global routes included), and ``flow/vinson_tc/eco_route.tcl`` routes it in a session of its own. After DRT-1231 it destroys the wires of the nets on the named pins, saves the level and exits with status 3, and ``eco_route.sh`` starts a new session, up to three. The slice keeps the shared procedure, because a change to ``flow/lib/eco.tcl`` would rebuild the slice's views and the whole top, and its ECO has not met DRT-1231 since its rebuild. ``eco_route.tcl`` therefore repeats the DRT-1231 handling of ``route_routed_level``, and the slice should move to the same two sessions when its ECO stage next has to run again.

In ``make signoff`` from commit 6345f1a the first session stopped on the same pin, and the second routed the 396 nets:

::

   eco_route: stopped on DRT-1231, wires of 1 nets destroyed: net11580
   eco_route: attempt 2
   eco_route: 396 nets without wires
   [INFO DRT-0199]   Number of violations = 763.
   [INFO DRT-0199]   Number of violations = 127.
   [INFO DRT-0199]   Number of violations = 107.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

The routing took 30.5 min in both sessions. The ECO's threshold swaps then moved 180 cells to SLVT, for +12.6 ps of setup on the flow's extraction.

Sign-off
--------

``SIGNOFF_RECORD=1 make signoff`` at commit 6345f1a gave SIGNOFF PASS for the slice (27 groups) and, for the top, one failure only:

::

   FAIL  clocks       24 of 25 items passed, 442 s
           fail pending/port_skew/*/SS/clk: nothing fails under the pending row vinson_tc:clocks:port_skew/*/SS/clk: remove the row

The project's own checks on sign-off's netlists and parasitics all passed, the clock check across both levels among them:

::

   spine SS: 5547 sinks, 451.5 to 493.4 ps, latest g_return[1].u_station.station_data[14]$_DFF_P_/CLK
   u_slice_ne SS: 4137 sinks, 418.9 to 509.9 ps, latest u_slice_ne/u_data.side_held[7]$_DFFE_PP_/CLK
   clock tree SS: insertion 509.9 ps (limit 595), skew 92.7 ps (limit 100) over 22095 sinks  PASS
   clock tree FF: insertion 370.1 ps (limit 595), skew 66.5 ps (limit 100) over 22095 sinks  PASS

Both pending rows were removed (commit 2894cee), and ``make signoff`` ran again from that commit with no stage rebuilt (section "Final run" below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Taps balanced on M5 (commit 9511882)
     - Taps balanced on M6 (commit 6345f1a)
   * - Setup, SS / TT / FF
     - +9.9 / +134.2 / +197.7 ps
     - +12.3 / +141.1 / +198.0 ps
   * - Hold, SS / TT / FF
     - +20.3 / +12.0 / +2.0 ps
     - +24.2 / +14.8 / +7.2 ps
   * - ``shift`` setup (SS)
     - +447.8 ps
     - +445.0 ps
   * - Port skew, ``clk`` at SS
     - **44.56 ps**, ``g_port[3].u_port.input_addr[2]``
     - 23.3 ps, ``fill_valid[2]``
   * - Port skew, ``hclk`` at SS
     - 84.2 ps
     - 88.5 ps (bar 100 ps)
   * - Slew, clock slew at TT
     - 0.3188 ns, 40.9 ps
     - 0.320 ns, 40.1 ps
   * - Insertion and skew across both levels, SS
     - 519.1 ps, **106.0 ps**
     - 509.9 ps, 92.7 ps
   * - Insertion and skew across both levels, FF
     - 366.9 ps, 64.7 ps
     - 370.1 ps, 66.5 ps
   * - Spine registers, SS
     - 447.5 to 519.1 ps, latest in the port column
     - 451.5 to 493.4 ps, latest in a return station
   * - IR drop, VDD / VSS
     - 1.61 % (worst rail)
     - 1.35 % / 1.61 %
   * - Power (workload, TT)
     - 236.4 mW
     - 236.3 mW
   * - Placed cells, taps aside
     - 30,330 (4,302 hold buffers)
     - 29,772 (3,776 hold buffers)
   * - Flat timing, worst setup and hold
     - +10.2 ps (SS), +2.0 ps (FF)
     - +10.2 ps (SS), +6.8 ps (FF, ``shift``; +7.2 ps in ``func`` and ``mbist``)

The worst slew pin reads 0.32 ns against a limit of 0.32 ns at SS (``_23324_/Y``), with 0 pins over. It meets the limit with no margin to speak of.

Final run
---------

``SIGNOFF_RECORD=1 make signoff`` from commit 2894cee found every stage of both levels current, so it ran the two sign-offs and the project's own checks on the databases above. Its last lines:

::

   SIGNOFF PASS vinson_tc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vinson_tc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clock tree SS: insertion 509.9 ps (limit 595), skew 92.7 ps (limit 100) over 22095 sinks  PASS
   clock tree FF: insertion 370.1 ps (limit 595), skew 66.5 ps (limit 100) over 22095 sinks  PASS
   signoff: every step passed

Its figures equal those of the run from commit 6345f1a, and ``runs/signoff.csv`` did not change. Not checked in this record: a rebuild of either level from synthesis, since no input of those stages changed after the slice's rebuild and the top's placement.
