Integration
===========

Vinson-TC is delivered as one hardened top level, ``vinson_tc``, that holds four instances of the hardened slice ``vinson_tc_slice``. Chip integration places the top once in each shader core. The ports, registers and protocols are specified in the Interface chapter, and this chapter lists what integration receives and the figures it must honour at the boundary.

The figures of release 1.1 come from ``make signoff`` in a build started empty at commit 6c97707 and completed at commit 31ee167 (run record "Release 1.1 runs", third run), the project's own checks on its netlists and parasitics, and ``make handoff`` and ``make port-budgets`` on its final databases. Those are the read-back below, the release 1.1 port budget table, the flat timing excerpt and the port register skew. The clock insertion table, the slice geometry and the release 1.0 port budget table keep the figures of release 1.0 (``make signoff`` from commit 2894cee) and were not measured again. The slice pin order was not written again for release 1.1; its order of pins is the same, and their positions on the narrower slice were not measured. Both levels are signed off (README, section Status). Figures that rest on the kit's fakeram SRAM views are marked as estimates, because those views are typical-only for timing and carry placeholder power.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/`` from the final databases in ``build/vinson_tc_slice/`` and ``build/vinson_tc/`` (``HANDOFF_SLICE`` and ``HANDOFF_TOP`` point it at other copies of them). A view is written again only when the content of its inputs changes. Nothing in ``build/handoff/`` is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
     - Written by
   * - Top layout, slice layout merged
     - ``vinson_tc/vinson_tc.gds``
     - GDS stage of the top (``flow/lib/gds.sh``)
   * - Top abstract
     - ``vinson_tc/vinson_tc.lef``
     - hand-off views stage (``flow/vinson_tc/views.tcl``), ``write_abstract_lef``
   * - Top timing, SS, TT and FF
     - ``vinson_tc/vinson_tc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - hand-off views stage, ``write_timing_model``, one corner a session
   * - Top netlist
     - ``vinson_tc/vinson_tc.v``
     - finish stage of the top
   * - Top parasitics
     - ``vinson_tc/vinson_tc.spef``
     - finish stage of the top
   * - Top constraints
     - ``vinson_tc/func.sdc``, ``mbist.sdc``, ``shift.sdc``, ``chain_clock.tcl``
     - ``constraints/vinson_tc/``
   * - Slice layout
     - ``vinson_tc_slice/vinson_tc_slice.gds``
     - GDS stage of the slice
   * - Slice abstract
     - ``vinson_tc_slice/vinson_tc_slice.lef``
     - slice views stage (``flow/vinson_tc_slice/views.tcl``)
   * - Slice timing, SS, TT and FF
     - ``vinson_tc_slice/vinson_tc_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - slice views stage, one corner a session
   * - Slice netlist
     - ``vinson_tc_slice/vinson_tc_slice.v``
     - finish stage of the slice
   * - Slice parasitics
     - ``vinson_tc_slice/vinson_tc_slice.spef``
     - finish stage of the slice, read under each slice instance path
   * - Slice constraints
     - ``vinson_tc_slice/func.sdc``, ``mbist.sdc``, ``shift.sdc``
     - ``constraints/vinson_tc_slice/``
   * - List of views, read-back result
     - ``manifest.txt``, ``readback.txt``
     - ``make handoff``
   * - Register latency behind each clock pin
     - ``reports/clock_slow.txt``, ``_typical.txt``, ``_fast.txt``
     - hand-off views stage

The top's timing views are written from the ``func`` constraints with ``scan_en`` left free, so that shift is timed against the same views, and without the SDC's ``set_driving_cell``, because ``write_timing_model`` would count the clock port's driver into every arc. The slice enters them as a macro through its own view of the same corner. Each corner is written in an OpenROAD session of its own, because with several corners loaded every view gets the slow delays. In the top's timing views VDD and VSS are power pins at the corner's voltage. The slice's views, which only the top reads, keep them as plain input pins.

The kit's extraction rules hold a single corner, so one SPEF a level serves the slow, typical and fast views. Sign-off does the same, and its SS, TT and FF parasitics are that one extraction.

The constraints are read from the project's root. They take the reference pin at the mean clock arrival from the sign-off tool's SDC helper, and the top's constraints read ``constraints/vinson_tc/chain_clock.tcl``.

``make handoff`` ends with ``scripts/handoff_readback.tcl``, which fails the target when a listed view is missing or empty, when the pins of an abstract or a timing view differ from the ports of the netlist (and, for the top, of the RTL's top module), when the clock insertion of the three timing views is not ordered slow, typical, fast, when a view's earliest clock insertion comes after its latest, or when a level's SPEF leaves a driven net of its netlist without parasitics. On this build's databases every view passes:

::

   readback files: 22 views listed  PASS
   readback vinson_tc abstract: 1812 signal pins and VDD, VSS as in the netlist  PASS
   readback vinson_tc timing: clock pins clk and hclk, ports as in the netlist and the RTL, clk insertion 502.5, 406.1, 354.9 ps (slow, typical, fast)  PASS
   readback vinson_tc parasitics: every driven net annotated  PASS
   readback vinson_tc_slice abstract: 688 signal pins and VDD, VSS as in the netlist  PASS
   readback vinson_tc_slice timing: clock pins clk, ports as in the netlist, clk insertion 219.4, 180.1, 159.9 ps (slow, typical, fast)  PASS
   readback vinson_tc_slice parasitics: every driven net annotated  PASS
   readback: PASS

In the closure run's fast view ``write_timing_model`` gave the ``clk`` pin a latest clock insertion (``max_clock_tree_path``) of 219.7 ps and an earliest (``min_clock_tree_path``) of 299.6 ps, while ``report_clock_latency`` on the same database at the fast corner puts the top's registers between 284.6 and 393.4 ps. ``write_timing_model`` chooses the earliest and the latest sink by their total latency, a slice's own tree included, but writes only the network delay to the chosen sink. The latest sink is a slice register, so its value lost the slice's tree. A two-level probe showed the same (a block behind one buffer: 14.3 ps written for a total of 110.8 ps). The top's view stage now rewrites both groups with the total latencies that ``report_clock_latency -include_internal_latency`` gives in the same session, and stops when it rewrites fewer than four values. The views of this build were written that way.

The fakeram views of the kit have no layout, so their cells are empty in both GDS files and must be replaced by the real macros' layout at chip assembly. Their Liberty is a typical view only, which is why every constraint set derates them by 10 %.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func`` and ``mbist``
     - ``shift``
     - Mean insertion, SS / TT / FF
     - Registers at SS
   * - ``clk``
     - south edge at the west corner, M5, 3.18 um from the corner
     - 0.888 ns
     - 10 ns
     - 426.7 / 338.4 / 290.6 ps
     - 409.8 to 450.0 ps
   * - ``hclk``
     - east edge, M4, 98.46 um from the south edge
     - 2.0 ns, asynchronous to ``clk``
     - 10 ns
     - 232.9 / 180.4 / 151.8 ps
     - 227.8 to 317.0 ps

The insertion is the mean latency from the pin to the top's registers, each taken midway between its early and late arrival, with no driver on the pin (hand-off views). The spine's tree is balanced to the mean of the slices' registers. Every port budget counts from this mean, so the chip's clock tree must treat the ``clk`` pin as a sink with 426.7 ps of its own insertion at SS and balance it with the registers of the texture unit and of L2 that exchange data with the block. The block's port registers on ``clk`` stand within 32.7 ps of the mean at SS (top sign-off of release 1.1, against the specification's 44.4 ps), and those on ``hclk`` within 67.7 ps (bar 100 ps). Every arc of the timing views counts from the clock pin and includes the block's latency, so that chip timing with the views sees it. The same holds for ``hclk`` against the AHB-Lite master.

Across both levels the insertion reaches 509.9 ps and the skew 92.7 ps at SS, and 370.1 ps and 66.5 ps at FF (flat clock check on the sign-off netlists and parasitics), against the specification's 595 ps and 100 ps.

``hclk`` has no phase relation to ``clk``, and the chip need not balance the two. Every crossing between them is synchronized inside the block and bounded to one core period.

In shift the tester drives ``clk`` and ``hclk`` at 10 ns. No scan chain mixes the two clocks and no shift path crosses between them, so they need no balance in shift either.

Timing at the boundary
^^^^^^^^^^^^^^^^^^^^^^

Every top port is registered in the spine next to its pin, and no path runs combinationally from an input to an output. The input and output delays count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output budget outside the block
   * - Texture unit (``tu_``)
     - ``clk``
     - 355 ps
   * - L2 link (``l2_``)
     - ``clk``
     - 490 ps
   * - AHB-Lite (``ahb_``)
     - ``hclk``
     - 1,000 ps
   * - Scan (``scan_``)
     - ``clk`` or ``hclk`` by chain
     - 30 % of the period in ``func`` and ``mbist``, 3 ns in ``shift``

Slice port budgets
------------------

Every slice port meets a spine register on the other side of the slice boundary, except the scan ports, which meet the top's scan pins and carry the top's own 30 % scan budget. The slice SDC (``constraints/vinson_tc_slice/port_budgets.tcl``, sourced by the ``func`` and ``mbist`` SDCs) gives the outside of each port group a budget in both directions, and the slice keeps the rest of the 888 ps cycle between its pin and its own register. Each budget is the largest outside delay of the group over the four slice instances, measured by ``make port-budgets`` on the top of release 1.0, with 25 ps of margin, rounded up to 5 ps. The MBIST and scan groups were measured again on the first top of release 1.1 (commit 6fb382a), whose shorter spine took the MBIST broadcast further than 1.0's margin. The scan group's figure holds the top's own scan budget, so it is rounded up to 10 ps without the margin. The slice's sign-off holds its SDC to these budgets (``signoff/vinson_tc_slice.toml``). The delays count from the slice's mean clock arrival, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Measured outside delay (ps)
     - Outside budget (ps)
     - Inside (ps)
   * - request
     - ``req_*``
     - 348.4
     - 375
     - 513
   * - return
     - ``rsp_*``
     - 476.7
     - 505
     - 383
   * - miss
     - ``miss_*``
     - 478.5
     - 505
     - 383
   * - fill
     - ``fill_*``
     - 467.9
     - 495
     - 393
   * - control
     - ``rst_n``, ``test_mode``, ``inval_*``, ``stat_*``
     - 390.6
     - 420
     - 468
   * - MBIST
     - ``bist_*``
     - 449.9 (1.1, first top)
     - 475
     - 413
   * - scan
     - ``scan_*``
     - 606.2 (1.1, first top), the top's 266 ps scan budget included
     - 610
     - 278

In release 1.0 every group had 355 ps outside (scan 266 ps), and the miss, fill, return, control and MBIST groups closed only on margin that the slice left inside.

``make port-budgets`` (``scripts/port_budgets.tcl``) loads the flat design of both levels as the flat timing check does, at SS with propagated clocks, and measures the spine's side of every slice port against the mean clock arrival at that slice instance's registers. For an input it takes the latest arrival at the first cells inside the slice, and for an output the cycle less the required time at the slice's driver, so the wire across the boundary counts to the spine. Each row gives the port with the least budget left in its group. A negative figure means that the spine takes more than its share, and the path then closes only on margin that the slice leaves inside. The slice's own sign-off against its SDC does not see that.

Top built with the flow of commit 6345f1a on the signed-off slice, ``func`` and ``mbist`` (``make port-budgets``):

.. list-table::
   :header-rows: 1

   * - Slice
     - Ports
     - Inside (ps)
     - Outside (ps)
     - Spine ``func`` (ps)
     - Left ``func`` (ps)
     - Spine ``mbist`` (ps)
     - Left ``mbist`` (ps)
     - Worst port (``func``)
   * - ``u_slice_nw``
     - request
     - 533
     - 355
     - 163.1
     - +191.9
     - 163.1
     - +191.9
     - ``req_line[11]``
   * - ``u_slice_nw``
     - return
     - 533
     - 355
     - 146.0
     - +209.0
     - 146.0
     - +209.0
     - ``rsp_last``
   * - ``u_slice_nw``
     - miss
     - 533
     - 355
     - 409.0
     - -54.0
     - 409.0
     - -54.0
     - ``miss_valid``
   * - ``u_slice_nw``
     - fill
     - 533
     - 355
     - 467.9
     - -112.9
     - 467.9
     - -112.9
     - ``fill_data[156]``
   * - ``u_slice_nw``
     - control
     - 533
     - 355
     - 284.1
     - +70.9
     - 284.1
     - +70.9
     - ``rst_n``
   * - ``u_slice_nw``
     - MBIST
     - 533
     - 355
     - 265.6
     - +89.4
     - 265.6
     - +89.4
     - ``bist_drain``
   * - ``u_slice_nw``
     - scan
     - 622
     - 266
     - 583.3
     - -317.3
     - 583.3
     - -317.3
     - ``scan_in[11]``
   * - ``u_slice_ne``
     - request
     - 533
     - 355
     - 348.4
     - +6.6
     - 348.4
     - +6.6
     - ``req_line[8]``
   * - ``u_slice_ne``
     - return
     - 533
     - 355
     - 476.7
     - -121.7
     - 476.7
     - -121.7
     - ``rsp_valid``
   * - ``u_slice_ne``
     - miss
     - 533
     - 355
     - 349.5
     - +5.5
     - 349.5
     - +5.5
     - ``miss_valid``
   * - ``u_slice_ne``
     - fill
     - 533
     - 355
     - 271.3
     - +83.7
     - 271.3
     - +83.7
     - ``fill_data[4]``
   * - ``u_slice_ne``
     - control
     - 533
     - 355
     - 390.6
     - -35.6
     - 390.6
     - -35.6
     - ``inval_start``
   * - ``u_slice_ne``
     - MBIST
     - 533
     - 355
     - 411.6
     - -56.6
     - 411.6
     - -56.6
     - ``bist_addr[5]``
   * - ``u_slice_ne``
     - scan
     - 622
     - 266
     - 434.6
     - -168.6
     - 434.6
     - -168.6
     - ``scan_out[8]``
   * - ``u_slice_sw``
     - request
     - 533
     - 355
     - 182.8
     - +172.2
     - 182.8
     - +172.2
     - ``req_line[21]``
   * - ``u_slice_sw``
     - return
     - 533
     - 355
     - 125.3
     - +229.7
     - 125.3
     - +229.7
     - ``rsp_data[202]``
   * - ``u_slice_sw``
     - miss
     - 533
     - 355
     - 478.5
     - -123.5
     - 478.5
     - -123.5
     - ``miss_valid``
   * - ``u_slice_sw``
     - fill
     - 533
     - 355
     - 465.3
     - -110.3
     - 465.3
     - -110.3
     - ``fill_data[156]``
   * - ``u_slice_sw``
     - control
     - 533
     - 355
     - 286.2
     - +68.8
     - 286.2
     - +68.8
     - ``rst_n``
   * - ``u_slice_sw``
     - MBIST
     - 533
     - 355
     - 216.0
     - +139.0
     - 216.0
     - +139.0
     - ``bist_ce``
   * - ``u_slice_sw``
     - scan
     - 622
     - 266
     - 579.9
     - -313.9
     - 579.9
     - -313.9
     - ``scan_in[10]``
   * - ``u_slice_se``
     - request
     - 533
     - 355
     - 342.9
     - +12.1
     - 342.9
     - +12.1
     - ``req_mask[0]``
   * - ``u_slice_se``
     - return
     - 533
     - 355
     - 59.7
     - +295.3
     - 59.7
     - +295.3
     - ``rsp_data[38]``
   * - ``u_slice_se``
     - miss
     - 533
     - 355
     - 281.3
     - +73.7
     - 281.3
     - +73.7
     - ``miss_valid``
   * - ``u_slice_se``
     - fill
     - 533
     - 355
     - 341.2
     - +13.8
     - 341.2
     - +13.8
     - ``fill_data[4]``
   * - ``u_slice_se``
     - control
     - 533
     - 355
     - 389.2
     - -34.2
     - 389.2
     - -34.2
     - ``inval_start``
   * - ``u_slice_se``
     - MBIST
     - 533
     - 355
     - 410.8
     - -55.8
     - 410.8
     - -55.8
     - ``bist_ce``
   * - ``u_slice_se``
     - scan
     - 622
     - 266
     - 380.8
     - -114.8
     - 380.8
     - -114.8
     - ``scan_in[6]``

The far slices are the ones to watch. The miss valid takes up to 478.5 ps from the SW slice into the miss arbiter, and the fill bus reaches the west slices in up to 467.9 ps from the east pins. From the NE slice the return valid takes 476.7 ps to its return station, the MBIST broadcast reaches the east slices in up to 411.6 ps, and the invalidate start reaches them in up to 390.6 ps. Each of these closes on the margin that the slice leaves inside, which the flat timing check measures across both levels with the port budgets counted from the spine's registers, as the top's sign-off counts them. The scan rows carry the top's own output delay of 266 ps across the spine, so they include the chip's share, and scan shifts at 10 ns.

Release 1.1
^^^^^^^^^^^

With the budgets by group above, on the top and slice of release 1.1 (``make signoff`` completed at commit 31ee167, run record "Release 1.1 runs", third run), ``make port-budgets`` gave:

.. list-table::
   :header-rows: 1

   * - Slice
     - Ports
     - Inside (ps)
     - Outside (ps)
     - Spine ``func`` (ps)
     - Left ``func`` (ps)
     - Spine ``mbist`` (ps)
     - Left ``mbist`` (ps)
     - Worst port (``func``)
   * - ``u_slice_nw``
     - request
     - 513
     - 375
     - 191.5
     - +183.5
     - 191.5
     - +183.5
     - ``req_line[9]``
   * - ``u_slice_nw``
     - return
     - 383
     - 505
     - 136.6
     - +368.4
     - 136.6
     - +368.4
     - ``rsp_sector[1]``
   * - ``u_slice_nw``
     - miss
     - 383
     - 505
     - 418.8
     - +86.2
     - 418.8
     - +86.2
     - ``miss_valid``
   * - ``u_slice_nw``
     - fill
     - 393
     - 495
     - 452.3
     - +42.7
     - 452.3
     - +42.7
     - ``fill_data[159]``
   * - ``u_slice_nw``
     - control
     - 468
     - 420
     - 281.0
     - +139.0
     - 281.0
     - +139.0
     - ``rst_n``
   * - ``u_slice_nw``
     - MBIST
     - 413
     - 475
     - 246.3
     - +228.7
     - 246.3
     - +228.7
     - ``bist_we``
   * - ``u_slice_nw``
     - scan
     - 278
     - 610
     - 576.4
     - +33.6
     - 576.4
     - +33.6
     - ``scan_out[13]``
   * - ``u_slice_ne``
     - request
     - 513
     - 375
     - 305.6
     - +69.4
     - 305.6
     - +69.4
     - ``req_valid``
   * - ``u_slice_ne``
     - return
     - 383
     - 505
     - 457.0
     - +48.0
     - 457.0
     - +48.0
     - ``rsp_valid``
   * - ``u_slice_ne``
     - miss
     - 383
     - 505
     - 380.9
     - +124.1
     - 380.9
     - +124.1
     - ``miss_valid``
   * - ``u_slice_ne``
     - fill
     - 393
     - 495
     - 250.7
     - +244.3
     - 250.7
     - +244.3
     - ``fill_data[120]``
   * - ``u_slice_ne``
     - control
     - 468
     - 420
     - 419.4
     - +0.6
     - 419.4
     - +0.6
     - ``inval_start``
   * - ``u_slice_ne``
     - MBIST
     - 413
     - 475
     - 456.9
     - +18.1
     - 456.9
     - +18.1
     - ``bist_we``
   * - ``u_slice_ne``
     - scan
     - 278
     - 610
     - 400.2
     - +209.8
     - 400.2
     - +209.8
     - ``scan_in[0]``
   * - ``u_slice_sw``
     - request
     - 513
     - 375
     - 152.6
     - +222.4
     - 152.6
     - +222.4
     - ``req_line[28]``
   * - ``u_slice_sw``
     - return
     - 383
     - 505
     - 172.2
     - +332.8
     - 172.2
     - +332.8
     - ``rsp_sector[1]``
   * - ``u_slice_sw``
     - miss
     - 383
     - 505
     - 442.9
     - +62.1
     - 442.9
     - +62.1
     - ``miss_valid``
   * - ``u_slice_sw``
     - fill
     - 393
     - 495
     - 448.0
     - +47.0
     - 448.0
     - +47.0
     - ``fill_data[122]``
   * - ``u_slice_sw``
     - control
     - 468
     - 420
     - 285.7
     - +134.3
     - 285.7
     - +134.3
     - ``rst_n``
   * - ``u_slice_sw``
     - MBIST
     - 413
     - 475
     - 243.4
     - +231.6
     - 243.4
     - +231.6
     - ``bist_we``
   * - ``u_slice_sw``
     - scan
     - 278
     - 610
     - 560.5
     - +49.5
     - 560.5
     - +49.5
     - ``scan_in[6]``
   * - ``u_slice_se``
     - request
     - 513
     - 375
     - 297.7
     - +77.3
     - 297.7
     - +77.3
     - ``req_line[29]``
   * - ``u_slice_se``
     - return
     - 383
     - 505
     - 77.2
     - +427.8
     - 77.2
     - +427.8
     - ``rsp_data[43]``
   * - ``u_slice_se``
     - miss
     - 383
     - 505
     - 383.7
     - +121.3
     - 383.7
     - +121.3
     - ``miss_valid``
   * - ``u_slice_se``
     - fill
     - 393
     - 495
     - 306.6
     - +188.4
     - 306.6
     - +188.4
     - ``fill_data[0]``
   * - ``u_slice_se``
     - control
     - 468
     - 420
     - 418.2
     - +1.8
     - 418.2
     - +1.8
     - ``inval_start``
   * - ``u_slice_se``
     - MBIST
     - 413
     - 475
     - 458.8
     - +16.2
     - 458.8
     - +16.2
     - ``bist_we``
   * - ``u_slice_se``
     - scan
     - 278
     - 610
     - 392.3
     - +217.7
     - 392.3
     - +217.7
     - ``scan_in[5]``

No row is negative in ``func`` or ``mbist``. The least margin is the invalidate start into the east slices (+0.6 ps on the NE slice and +1.8 ps on the SE slice, of the 420 ps control budget), then the MBIST broadcast's write enable into the same slices (+16.2 and +18.1 ps).

Flat timing
^^^^^^^^^^^

``scripts/flat_timing.tcl`` on sign-off's netlists and parasitics of release 1.1, the worst path of the flat design and the worst path across each slice boundary (setup at SS, hold at FF, ``mbist`` gives the same paths as ``func``):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - From
     - To
   * - setup ``func``, SS
     - +10.5
     - ``tu_req_addr[83]``
     - ``g_port[2].u_port.input_base_above[6]``
   * - setup across ``u_slice_nw``, SS
     - +53.5
     - ``u_slice_nw/u_input.entry[2][0]``
     - ``scan_out[21]``
   * - setup across ``u_slice_ne``, SS
     - +122.3
     - ``slice_req_valid[1]``
     - ``u_slice_ne/u_control.bist_walk``
   * - setup across ``u_slice_sw``, SS
     - +58.1
     - ``u_slice_sw/u_data.u_decompressor.queue_upper[0][0]``
     - ``scan_out[51]``
   * - setup across ``u_slice_se``, SS
     - +148.5
     - ``slice_req_valid[3]``
     - ``u_slice_se/u_control.bist_walk``
   * - hold ``func``, FF
     - +2.5
     - ``tu_req_addr[45]``
     - ``g_port[1].u_port.input_base_equal[6]``
   * - hold across ``u_slice_nw``, FF
     - +25.8
     - ``u_slice_nw/rsp_data[247]``
     - ``g_return[0].u_station.station_data[247]``
   * - hold across ``u_slice_ne``, FF
     - +24.5
     - ``u_slice_ne/rsp_data[230]``
     - ``g_return[1].u_station.station_data[230]``
   * - hold across ``u_slice_sw``, FF
     - +8.4
     - ``u_slice_sw/u_tag.g_tag[1].u_tag.bist_fail``
     - ``u_mbist.fail_in[19]``
   * - hold across ``u_slice_se``, FF
     - +16.3
     - ``u_slice_se/rsp_data[217]``
     - ``g_return[3].u_station.station_data[217]``
   * - setup ``shift``, SS
     - +505.9
     - ``hresetn``
     - ``u_handshake_reset.delayed_n``
   * - hold ``shift``, FF
     - +2.8
     - ``tu_req_addr[45]``
     - ``g_port[1].u_port.input_base_equal[6]``

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) may be asserted at any time. Each must stay low for at least 4 cycles of its own clock. Each is asserted asynchronously into a reset synchronizer and released synchronously. A reset takes effect within four cycles after its pin falls and ends within six cycles after it rises. The paths from both pins to their synchronizers are bounded to one core period. In shift, ``test_mode`` takes both resets from their pins directly, past the synchronizers, so the tester drives them.

A core reset alone clears the slices, the crossbar, the return path, the fill and miss paths and the L2 link state. Requests already accepted are dropped, a return in progress stops, and ``tu_req_ready``, ``l2_req_valid``, ``l2_fill_credit`` and ``l2_link_active`` are low from the cycle in which the reset takes effect. After the reset each slice walks its 32 sets to mark every line invalid, and ``tu_req_ready`` stays low until every slice has done so and the core has taken a fresh copy of the AHB configuration. The AHB registers keep their values. An invalidate-all or MBIST run in progress is dropped, and so is a command that the core receives while it is in reset.

A fabric reset alone returns every AHB register to its default and leaves the core domain running with its lines and in-flight work. Since ``CTRL.enable`` resets to 0, the crossbar stops granting once the core has taken the default configuration, and accepted requests wait until software sets ``CTRL.enable`` again. A command that the core had already received runs to completion, but the result of an MBIST run that the reset cut into is not reported. A start written while that run is still going is held in the core and runs after it. During the fabric reset ``ahb_hreadyout`` is high and every transfer is ignored.

After a core reset the L2 link restarts by handshake, as the Interface chapter specifies in section L2 link restart. The block holds ``l2_link_active`` low through the reset and for at least 32 cycles after it, then raises it when it sees ``l2_link_clear`` high. L2 must keep these rules for the restart to be safe:

- It raises ``l2_link_clear`` only after it has seen ``l2_link_active`` low and has then discarded every response to this core and zeroed its credit counters for it.
- It lowers ``l2_link_clear`` within 16 cycles of seeing ``l2_link_active`` high.
- It grants request credits only while it sees ``l2_link_active`` high, and sends no fill beat while it sees it low.
- It never sends a fill beat for an id that has no open request.
- The round trip from ``l2_link_active`` leaving the block to ``l2_link_clear`` reaching it is at most 16 cycles.

Power
-----

The block has one supply, VDD, nominally 0.70 V, and ground VSS. Its supply pins are the top's M9 straps, 82 for each net, 1.6 um wide and 5.4 um apart, VSS from 9.65 um to 447.05 um from the west edge and VDD 2.6 um east of each VSS strap, each running from 2.15 um to 224.38 um (abstract of the closure databases). The top drops from its M8 and M9 mesh through M7 straps onto the slices' M6 supply pins, and has its own M1 to M6 grid in the spine.

The static drop is judged with current entering at flip-chip micro-bump sites over the M9 straps, as the Specification chapter describes in section Power feed points: 16 um pads 50 um apart along the straps in columns 21.6 um apart, 50 VDD and 44 VSS bumps. The chip's bump map over the block must be at least as dense.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Current per rail at 0.70 V
   * - Whole block
     - 236.3 mW
     - 338 mA
   * - One slice
     - 53.7 mW, of which 40.2 mW in its nine macros
     - 77 mA
   * - Spine
     - 21.5 mW
     - 31 mA

The power comes from the sign-off power runs of both levels at the typical corner, with the activity of the bench's workload. All of it is an estimate, because the kit's fakeram views carry about 3 mW of placeholder internal power each, to which sign-off adds the specification's macro power. A tag macro then draws 3.67 mW against the 0.5 mW specified.

The block takes 3 % of the supply per rail, 21 mV at 0.70 V, from its bump sites to its cells, of which 1 % is inside a slice and 2 % in the top, because the two add. The chip's own static drop budget must leave that share. The sign-off runs give 0.745 % inside the slice and 1.61 % in the top (VSS; VDD 1.35 %), the worse rail of each, both within their shares and both estimates.

Routing
-------

The slices route signals on M1 to M6 and the top on M1 to M7 (M2 to M7 in use). M8 and M9 carry only power. The top's abstract obstructs every layer from M1 to M9 from its south edge to 224.43 um, the top of its shapes, so the chip connects only at the pins and should keep its wires off the remaining 2.1 um strip along the north edge as well. The block is 452.898 x 226.53 um and keeps its cells 2.16 um inside its edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
   * - West
     - M4
     - 1,204 texture unit pins: south slices' returns, requests (75.5 to 150.5 um), north slices' returns
     - 2.2 to 224.3 um from the south edge
   * - East
     - M4 and M6 (427 and 179 pins)
     - 606 pins: scan (82.3 to 97.8 um), ``test_mode``, ``scan_en``, ``hresetn``, ``hclk``, AHB-Lite (98.6 to 110.0 um), L2 fill, L2 request and link (110.1 to 144.2 um)
     - 82.3 to 144.2 um, the spine's mouth
   * - South
     - M5
     - ``clk`` and ``rst_n``
     - 3.18 and 14.65 um from the west edge

Slice pin order
^^^^^^^^^^^^^^^

The slice is 202.608 x 77.220 um at commit 711c63c (202.068 x 76.950 um in release 1.1, 206.766 x 78.03 um in release 1.0), and its abstract allows mirroring in X and Y. All 688 slice signal pins lie on its spine (south) edge on M5. West to east, at the positions of release 1.0, they are the request (from 1.1 um), the return (14.5 to 102.1 um), then clock, reset, control, MBIST and scan near the middle (103.4 to 119.3 um), then the miss request (119.5 to 129.5 um) and the fill (to 205.5 um). Its supply pins are 14 M6 straps for each net, 5.4 um apart.

``doc/slice_pin_order.txt``, generated by ``make doc/slice_pin_order.txt`` (``scripts/slice_pin_order.py``) from the routed slice and top, gives every pin with its order, position and layer, and the edge it faces in each orientation in which the top places the slice. The top places the northern slices R0 and the southern ones MX, so the four slices share one pin order and every pin faces the spine:

::

   #   u_slice_nw  R0   at (27.168, 146.208) um, pins on the south edge
   #   u_slice_ne  R0   at (243.936, 146.208) um, pins on the south edge
   #   u_slice_sw  MX   at (27.168, 2.160) um, pins on the north edge
   #   u_slice_se  MX   at (243.936, 2.160) um, pins on the north edge

Test
----

Scan needs ``test_mode`` and ``scan_en`` high and shifts at 10 ns. Both are 0 in functional operation and MBIST. ``test_mode`` bypasses the reset synchronizers, and ``scan_en`` holds every scan flop on its scan input and every clock gate open. ``scan_en`` must settle 3.7 ns before the ``clk`` edge at SS (slow timing view of the closure databases), because it fans out to every scan flop of both levels.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
     - Flops a chain
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - 2 in the spine
     - ``hclk``
     - 373
   * - ``scan_in[20:2]``, ``scan_out[20:2]``
     - 19 in the spine
     - ``clk``
     - 291 to 292
   * - ``[34:21]``, ``[48:35]``, ``[62:49]``, ``[76:63]``
     - 14 in each slice, NW, NE, SW, SE
     - ``clk``
     - 294 to 295

The 77 chains hold 22,763 flops, so a load takes 373 shift cycles. ASAP7's scan flop has only an inverted output, so a chain inverts at every stage, and a chain of an odd number of flops returns its input inverted. The scan shift simulation of the closure run's final databases gives every chain's length, clock and polarity. Reset synchronizers and first synchronizer stages are not on any chain.

MBIST runs at the core clock and is started and read over AHB-Lite. Software writes 0x0000_0002 to ``COMMAND``, polls ``MBIST_STATUS`` until done, and then reads pass, or fail with the code of the first failing macro and the failing-macro map in ``MBIST_FAIL_LO`` and ``MBIST_FAIL_HI``. The registers, the code of each of the 36 macros and the run procedure are in the Interface chapter, section MBIST. A run takes about 5,200 ``clk`` cycles from the start write to done (5,211 in the bench on the RTL of commit 711c63c), against the specification's 30,000.
