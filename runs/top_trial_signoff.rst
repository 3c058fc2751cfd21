Top level: routed trial and a first sign-off of it
==================================================

The top was taken from synthesis to GDS by its stage scripts, run by hand, on the slice views of the first full pass, to see every class of the top's sign-off misses before the final run. It carried the crossbar's ready register and the four-deep slice input buffer, but not yet the port ring (see the specification's list of changes since the RTL freeze). The port column had its own clock tap, and global route kept its hold repair.

Layout
------

Global route ended without overflow after the router dropped the non-default rule of the two branch nets. Hold repair there inserted 413 buffers, and detailed routing went from 8,596 violations in its first pass to none. The ECO stage's threshold swaps took setup from -89.6 to -11.2 ps.

::

   route func: worst setup slack -89.6 ps
   eco round 0: 873 cells to SLVT, worst setup slack -40.8 ps
   ...
   eco func: worst setup slack -11.2 ps

The worst paths before the ECO were L2 fill inputs (``l2_fill_data`` into the fill beat register). An input's minimum delay is 0 from the mean clock arrival, so with 5 % derates the fast corner wants about 60 ps on each input path, and the hold buffers that give it cost about 300 ps at the slow corner, out of the 371 ps that the 490 ps budget leaves. The threshold swaps recovered them.

Sign-off
--------

``signoff run signoff/vinson_tc.toml`` with every check but the function group, rtl and drc, on the trial's final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - size, placement, grid, equiv, macros, parasitics, corners, crossings, lvs, routing, power, exceptions, constrained, sdc
     - pass
     -
   * - structure
     - 30 unread inputs
     - upper AHB address bits, burst, protection, ``htrans[0]`` and two data bits that no register holds; listed under ``[[allow]]`` with that reason
   * - ir
     - VDD 45.0 % (315 mV), VSS 6.9 % (48 mV at the NW slice)
     - the spine's last row under each north slice shares a VDD rail that the core straps stopped short of, so its cells were fed along 200 um of M1; the slices' grid halo is now 1 um inside the rows' 2 um halo, and the straps reach that rail
   * - slack
     - setup -11.2 ps (``func``, ``mbist``); reset paths in ``shift``
     - the sparse-range check from a port's address into the crossbar's request register; the shift SDC gave the reset pins a 3 ns input delay inside the one-period bound between the clocks, and now bounds them as the functional SDC does
   * - clocks
     - ``hclk`` port registers up to 160 ps from the domain's mean, clock slew 101 ps at TT
     - placement pulls the AHB-Lite register file 350 um west of its pins, and the tree from its centroid reached the port registers at the east mouth late; those registers now get a tap of their own by the hclk pin, delayed to the domain's mean
   * - electrical
     - 42 pins over the slew limit, up to 0.997 ns
     - ``test_mode`` was left unbuffered (under case analysis), and the crossbar's request nets to the east slices; the port buffers now see ``test_mode`` free, and global route repairs slew 10 % inside the limit

Two attempts to move the fabric logic by fences were tried on this placement and dropped: a fence for the AHB-Lite slave at the east mouth pulled the core's configuration copy east with it (placement ended at -351 ps before repair), and a second fence keeping that copy in the west left placement at -146 ps.

Own checks on the trial
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock insertion and skew across both levels, SS
     - 568.3 ps (limit 595), skew 101.8 ps (limit 100); spine 466.5 to 568.3 ps, slices 492 to 554 ps
   * - Flat timing, ``func``
     - setup -33.1 ps at SS (the slice's own tag paths of the first pass), hold +20.9 ps (SS) and +6.5 ps (FF), setup +161.2 ps at FF

The first pass had 714.6 ps of insertion and 220.4 ps of skew. Not run on the trial: drc, rtl, gatesim and the function group.
