Outline of release 1.1
======================

With hold repaired by delay cells and the chains stitched by clock leaf (record "Hold repair with delay cells and chains by clock leaf"), a slice holds about 235 um2 less of standard cells than in release 1.0, and at 1.0's outline its utilization would have fallen to about 50 %, below the 52 % target's 1 point. The slice outline, the spine height and the die were therefore derived again.

Slice
-----

The slice's core area is the macros plus the synthesized cells, grown for the repair, tree and hold buffers and taps still to come, over 52 %. Release 1.0's routed slice had grown 20 % over its synthesized 3,796.9 um2, and trial A of the record above came to 4,317.6 um2 with its taps at global route, 14 % over it. With ``cell_growth`` 0.14 the floorplan stage of commit 01944a3 gave:

::

   floorplan: macros 3432.5 um2, cells with scan flops 3796.9 um2, core 14924.9 um2 at 52 %
   floorplan: slice 202.068 x 76.950 um, 277 rows

Spine
-----

The spine's height is set by the horizontal wires through its busiest cut. A count of the routed segments that cross vertical cuts inside the spine's band (y from 80.2 to 146.2 um) on the final database of release 1.0 gave:

.. list-table::
   :header-rows: 1

   * - Cut (x, um)
     - M2
     - M4
     - M6
     - Nets
   * - 27.2, west mouth
     - 513
     - 817
     - 384
     - 1,686
   * - 120.0, over the west slices
     - 364
     - 306
     - 201
     - 868
   * - 226.4, channel
     - 547
     - 524
     - 103
     - 1,174
   * - 340.0, over the east slices
     - 287
     - 297
     - 53
     - 636

The west mouth carries the most. M2 also serves the spine's own cells, so the height is taken from M4 and M6 alone: 1,201 nets at 55 % of M4's 20.8 tracks an um and M6's 15.6 tracks an um less the 12 % under its straps need 63.3 um, and the spine is 63.5 um (66 um in release 1.0, where those layers ran at 53 % at the mouth).

Die
---

The top floorplan on the new slice abstract gave a die of 443.502 x 221.940 um (98,431 um2, 1.998:1), against 452.898 x 226.530 um (102,595 um2) in release 1.0, with the 25 um port column and the 10 um channel as before.

The feed points of sign-off's drop analysis depend on the die and the slice origins, so ``scripts/power_sources.py`` wrote them again from that top floorplan and the slice's floorplan database (commit 345afca): 50 VDD and 40 VSS bumps on M9 for the top, and 518 M7 crossings a rail on the slice's M6 pins (532 in release 1.0).
