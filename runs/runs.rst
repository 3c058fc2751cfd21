Runs
====

Every run here stops at detailed placement, at the slow corner (SS Liberty, the SRAMs' typical view derated by 10 %), with ideal clocks and placement-estimated wires. Hold is not analysed before the clock tree, and overflow and DRC need routing, so those columns stay empty until the first full pass. Slack is in ps. The area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS ``func`` / ``mbist``
     - TNS ``func``
     - Hold
     - Overflow
     - DRC
     - Cells, area
   * - First full-size placement, RTL before the timing fixes
     - slice
     - detailed placement
     - -80.6 / -80.6
     - -28,478
     - not analysed
     - not routed
     - not routed
     - 36,277, 4,583 um2
   * - Miss allocation and pool bookkeeping off the compare cycle (tree of commit e8ab311 before its last decompressor edit)
     - slice
     - detailed placement
     - -7.7 / -1.3
     - -44.5
     - not analysed
     - not routed
     - not routed
     - 35,372, 4,590 um2
   * - Landing, commit 5632232
     - slice
     - detailed placement
     - -17.4 / -17.4
     - -106.5
     - not analysed
     - not routed
     - not routed
     - 33,368, 4,424 um2
   * - First top placement, slice from its placed abstract
     - top
     - detailed placement
     - -183.0 / -183.0
     - -4,471
     - not analysed
     - not routed
     - not routed
     - 
   * - Top, an intermediate revision of the flow (its changes were not recorded one by one)
     - top
     - detailed placement
     - -10.1 / -10.1
     - -29.9
     - not analysed
     - not routed
     - not routed
     - 
   * - Landing, commit 5632232
     - top
     - detailed placement
     - +2.8 / +2.8
     - 0
     - not analysed
     - not routed
     - not routed
     - 25,774, 4,076 um2

Records of the runs that decided something:

- Slice placed timing (``slice_placement_timing.rst``)
- Top port timing (``top_port_timing.rst``)
- Cell counts at first synthesis (``first_synthesis.rst``)
- RTL read by Yosys (``yosys_read.rst``)
- Flow and floorplan checks on bad inputs (``flow_checks.rst``)
- The project's own checks (``own_checks.rst``)
