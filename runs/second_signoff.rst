Second full sign-off of both levels
===================================

Both levels were built by the flow from synthesis: the slice at commit 56db980 (``make slice-final slice-views``) and the top at commit 31626e9 (``make top-final``), on the same RTL. ``signoff run`` was then run on the slice, once plain and once with ``--record`` after its misses were listed, and once on the top with every check.

What changed since the first pass
---------------------------------

- RTL (each change in the specification's RTL freeze section): the crossbar registers the slices' ready and the slice input buffer holds four; the port buffer is a ring that the grant moves by pointers; the PLRU loads its touch registers only on a touch.
- Synthesis maps register arrays to flops before ``synth``, which lets sign-off's ``rtl`` check pair every register (see the record of the slice netlist against the RTL).
- Slice flow: tag macros clocked four levels above their nearest leaf; global route repairs slew 10 % inside the limit.
- Top flow: taps of their own for the port column and for the fabric registers by the east pins; the slices' grid halo inside the rows' halo; M7 straps over the slices' tag columns; ``test_mode`` buffered; reset bounds in the shift SDC.
- Bench: assertions held off for the first eight cycles, so that gate-level runs from random starts are judged only after reset.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, rtl, crossings, placement, macros, grid, routing, drc, lvs, corners, parasitics, power, constrained, exceptions, sdc
     - pass (gatesim from every start; rtl with 7 of 13,562 points on random cycles)
   * - slack
     - setup -3.0 ps (``func``, SS, 1 endpoint), +3.2 ps (``mbist``); hold +5.8 ps (FF)
   * - clocks
     - mean latency 229 ps, skew 76 ps, clock slew 48.6 ps; 12 port registers up to 57 ps from the mean (bar 44.4 ps)
   * - electrical
     - 38 pins up to 0.344 ns at FF against 0.320 ns
   * - ir
     - 1.66 % on VDD, 1.60 % on VSS (was 2.56 % and 2.43 %)

::

   SIGNOFF OPEN vinson_tc_slice (not signed off): 23 passed; open: ir, slack, clocks, electrical

Top
---

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, structure, equiv, rtl, crossings, placement, macros, grid, routing, lvs, corners, parasitics, power, constrained, exceptions, sdc
     - pass
   * - slack
     - setup -6.3 ps (``func`` and ``mbist``, SS, 4 endpoints through the sparse-range check); hold -1.5 ps (FF, 1 endpoint)
   * - clocks
     - port skew within the bar for ``clk`` and ``hclk``; 63 clock pins up to 149 ps of slew at TT (bar 60 ps)
   * - electrical
     - 28 pins up to 0.404 ns at SS
   * - gatesim
     - 20 of 22 runs pass; ``resets`` fails on both netlists from every start
   * - ir
     - 7.18 % on VDD, 7.54 % on VSS at the north-east slice (limit 2 %)

::

   fail setup/func/SS: -0.006298 ns (at least 0), g_port[2].u_port.input_addr[5]$_DFF_P_/QN to slice_req_sparse[0]$_DFF_P_/D; 4 of 13544 endpoints miss
   fail hold/func/FF: -0.001539 ns (at least 0), u_fill_distribution.g_entry[0].data[25]$_DFF_P_/QN to fill_data[25]$_DFF_P_/D; 1 of 13542 endpoints miss
   fail resets: BENCH FAIL: 4 errors, after: ERROR cycle 5675 (5038.956 ns): tu_req_ready did not rise again

The top's misses were entered in ``signoff/pending`` after the run, so the run itself ends SIGNOFF FAIL. Its setup miss was then closed by the ECO stage: sixteen rounds of threshold swaps instead of eight took the sparse-range paths from -6.3 ps to +1.1 ps, and a second run with ``--record`` found setup met in every mode and corner (+1.1 ps at SS):

::

   SIGNOFF OPEN vinson_tc (not signed off): 22 passed; open: gatesim, ir, drc, slack, clocks, electrical, levels

Top gate-level ``resets`` run
-----------------------------

The failing reset is the core reset with ``test_mode`` high (the bench's fourth reset, at cycle 1668). Probes in private copies of the RTL and gate-level benches matched every register up to that cycle. After it, the gate-level run asserted the fabric and handshake resets while ``hresetn`` stayed high, which cleared ``CTRL.enable``, so ``tu_req_ready`` never rose again. The netlist gate that forms ``~hresetn | ~test_mode`` for the reset bypass muxes is correct, but Verilator 5.046 computed it only in its time-zero settle function and never again, because its only inputs are interface members that the tests write. In the RTL the same mux also reads a flop output, so it is evaluated every clock and the fault stays hidden.

The bench now copies ``test_mode`` to the design by a process of its own, with a non-blocking assignment (a blocking copy was folded back by Verilator and failed the same way). Rebuilt with sign-off's own build and run commands, every run passed from all four starts on both top netlists (44 of 44 each) and on the RTL, the other runs' logs were unchanged line for line, and a copy of the RTL whose fabric reset really follows ``test_mode`` still failed ``resets`` at the same cycles. ``rst_n`` and ``hresetn`` reach the design the same way, and are safe today only because every gate they feed also reads a flop.

Own checks
----------

``make checks CHECKS_STAGE=final`` on the routed databases of both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - First pass
     - Second pass
   * - Floorplan and scan targets
     - pass
     - pass (utilization 54.2 %, channels 10.01 um, slice chains 299 to 300 flops)
   * - SLVT share
     - 13.2 %
     - 12.2 %
   * - One gate at macro pins
     - 0 of 2,236 over one
     - 0 of 2,236 over one
   * - Scan shift, 77 chains
     - pass
     - pass (22,851 flops)
   * - Clock insertion and skew, SS
     - 714.6 ps, 220.4 ps (top at global route)
     - 610.6 ps, 181.3 ps
   * - Flat setup, SS
     - -119.6 ps
     - -10.4 ps (``func``), -20.2 ps (``mbist``)
   * - Flat hold, FF
     - +4.9 ps (``func``), -211.9 ps (``shift``)
     - -2.0 ps (``func``), +2.8 ps (``shift``)

The flat timing figures come from the database after the sixteen-round ECO, the clock figures from the one before it (the extra rounds swapped data cells only). The clock skew grew inside the slices: the tag macros, now clocked about 35 ps ahead to meet their read paths, start at 429 ps, and the free pool bitmap's leaf ends at 571 ps. The spine's latest sinks are its non-scan flops on one wide leaf (610.6 ps). The MBIST broadcast into the tag macros lost the same 35 ps in flat timing.
