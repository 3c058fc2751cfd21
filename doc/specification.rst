Specification
=============

Vinson-TC is the L1 texture cache of one shader core of a mobile GPU. It takes line requests from the texture unit's address stage on four ports, looks them up in four identical slices interleaved by line address, fetches misses from L2 over one credit link, and returns each line on the slice's own 256-bit return port, decompressed where it was stored compressed. The GPU carries twelve shader cores, each with one instance. The block is built in ASAP7 for 1.125 GHz as two levels: the slice ``vinson_tc_slice``, hardened once and placed four times, and the top ``vinson_tc``, which holds the spine and the four slice instances.

What the block shows at its ports and registers is specified in the Interface chapter. This chapter covers the structure behind it. The protocol models are described in the chapters Link model and Pipeline model.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - Slice
     - ``vinson_tc_slice``
     - ``u_slice_nw``, ``u_slice_ne``, ``u_slice_sw``, ``u_slice_se``
   * - Top
     - ``vinson_tc``
     - one per shader core

Slice ``s`` of a line address ``a`` is ``a[1:0]`` (0 NW, 1 NE, 2 SW, 3 SE). Inside a slice the set is ``a[6:2]`` and the tag ``a[32:7]``.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` and ``mbist``
     - ``shift``
     - Domain
   * - ``clk``
     - 0.888 ns
     - 10 ns
     - Core: crossbar, slices, return stations, fill distribution, miss arbiter, MBIST controller
   * - ``hclk``
     - 2.0 ns, asynchronous to ``clk``
     - 10 ns
     - Fabric: AHB-Lite slave and register file

The core period of 0.888 ns gives 1.126 GHz, which meets the required 1.125 GHz. Setup uncertainty is 27 ps and hold uncertainty 10 ps in every mode. Timing is signed off at SS, 0.63 V, 100 C with 5 % on-chip variation, and hold also at FF.

There are three modes, each with one SDC per level. The MBIST collar select is registered at each slice's pins like the rest of the MBIST broadcast and is timed like any other path in every mode, with no case analysis or false path on it. It changes only while every macro is idle, which an assertion in the RTL checks. In ``shift`` both ``scan_en`` and ``test_mode`` are held at 1.

Each reset is asserted asynchronously into a ``reset_synchronizer`` and released synchronously. The synchronizer output then passes through two plain flops before any logic uses it. Without them, an assertion at an arbitrary time would reach the synchronous-reset flops untimed, and the outputs to L2, which stays out of reset and serves twelve cores, could glitch or go metastable. With them, assertion and release are both launched by the clock and timed. Every other flop has a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset. The slices receive a registered synchronous ``rst_n`` from the spine and register it once more at their pins, so that its fan-out to every slice register has a whole cycle. A slice therefore enters and leaves reset one cycle after the spine. In the first cycle after the spine's reset ends, the slice still holds its outputs at their reset values, which the spine reads as a closed and idle slice.

A core reset alone clears every slice, the crossbar, the return stations and the fill and miss paths, and drops in-flight misses. The tag macros keep their contents through a reset, so each slice then walks its 32 sets and writes every way invalid, and frees every segment. The spine keeps ``tu_req_ready`` low until every slice has finished and the core domain has taken a complete copy of the configuration. The configuration transfer runs continuously, so after a core reset the core simply takes the next copy, and a core reset never leaves the core on defaults that differ from the AHB registers. The L2 link restarts by handshake.

A fabric reset alone returns the registers to their defaults, and the core takes them through its next configuration transfer.

Crossings
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Content
     - Scheme
   * - ``hclk``
     - ``clk``
     - ``CTRL``, the sparse ranges, one-shot commands
     - Toggle request with a two-flop synchronizer, held data qualified by it, toggle acknowledge back
   * - ``clk``
     - ``hclk``
     - Busy bits, MBIST result, counters, link state
     - The same, in the other direction
   * - ``rst_n``, ``hresetn``
     - their clocks
     - Reset
     - Reset synchronizer and two plain flops
   * - ``hresetn``
     - ``clk``
     - Reset of the core-clock ends of both handshakes
     - Reset synchronizer and two plain flops. A core reset alone leaves these ends running, so a transfer in flight is neither captured twice nor lost

The held data is stable from the request toggle until the acknowledge returns, so the receiving side captures it in the cycle in which the synchronized toggle changes. Both transfers run continuously. Each crossing path has a ``set_max_delay`` of one core period, with its hold check removed.

A command (invalidate-all, MBIST start) rides in exactly one configuration transfer. Its busy bit is set in the ``hclk`` domain by the AHB write itself, and cleared only by a status snapshot that the core took after it received the command and that shows the command complete. A read right after the write therefore returns busy, and a second MBIST run never shows the first run's result.

Top level
---------

Ports and budgets
^^^^^^^^^^^^^^^^^

The ports are listed in the Interface chapter. Every top port is registered in the spine next to its pin, and no path runs combinationally from an input to an output. Port budgets in ``func`` and ``mbist`` count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input and output delay
   * - Texture unit (``tu_``)
     - west
     - 355 ps
   * - L2 link (``l2_``)
     - east
     - 490 ps
   * - AHB-Lite (``ahb_``)
     - east
     - 1,000 ps on ``hclk``
   * - Scan (``scan_``)
     - east
     - 30 % of the period in ``func`` and ``mbist``, 3 ns in ``shift``

Spine
^^^^^

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Request crossbar
     - Sparse-range check on the pins, input register and two-entry ring buffer per port, round-robin 4:1 arbiter per slice behind a register of each slice's ready, registered request to each slice
   * - Return stations
     - One pipeline stage per slice return on the way west, then the ``tu_rsp`` output register
   * - Fill distribution
     - Fill input register, fill buffer, open-id tracking, stray-fill drop and count, routing of each beat to its slice by ``l2_fill_id``, eight fill credits
   * - Miss arbiter
     - Four-deep miss queue per slice (one place per miss entry, so it cannot overflow), round-robin over the slices, spends ``l2_req_credit``
   * - Link control
     - ``l2_link_active`` and the restart handshake
   * - MBIST controller
     - March C- over all 36 macros in parallel, two data backgrounds, broadcast to the four slices
   * - Register file
     - AHB-Lite slave on ``hclk``
   * - Clock and reset
     - Reset synchronizers, configuration and status crossings

The slice request link is a valid pulse with a registered ``req_ready`` from the slice. The crossbar registers that ready again next to its arbiters, because the wire from the east slices crosses the spine, so it sees ready two cycles late and each slice takes two more requests after it lowers ready. The slice's input buffer holds four requests and raises ready while it holds at most one, so a slice still takes one request a cycle. A slice's misses leave as a one-cycle pulse into its miss queue. Fill beats go to a slice with no back-pressure, because a slice always writes a fill beat in the cycle it arrives. The fill buffer therefore never holds more than one beat. It has two entries. The fill rate that the eight credits allow is given in Interface, Fills.

Slice
-----

Memories
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Memory
     - Wrapper
     - Macro
     - Count
     - Word
   * - Tag array, one per way
     - ``sram_32x46``
     - ``fakeram_32x46``
     - 4
     - Tag word
   * - Data segments
     - ``sram_256x64``
     - ``fakeram_256x64``
     - 4
     - One 32-byte segment is one address across all four, macro k holding bits [64k+63:64k]
   * - Side array
     - ``sram_256x32``
     - ``fakeram7_256x32``
     - 1
     - Side word

Tag word, 46 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 45:20
     - tag
     - Line address bits 32:7
   * - 19
     - valid
     - The way holds a line
   * - 18
     - pending
     - The line's fill has not completed
   * - 17
     - format
     - 1 compressed, 0 raw
   * - 16
     - sparse
     - Stored as a sparse line
   * - 15:12
     - sector mask
     - Sectors present, or fetched by the pending fill
   * - 11:4
     - head segment
     - First segment of the line
   * - 3:2
     - segment count
     - Segments in the line, minus one
   * - 1:0
     - head sector
     - Sector held by the head segment of a raw or sparse line

Side word, 32 bits, one per segment:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:24
     - next
     - Next segment in the line's chain
   * - 23:0
     - header or map
     - In a compressed line's head, the line header (eight 3-bit width codes). In a raw or sparse line's head, the segments of the other three sectors in ascending sector order, 8 bits each, the lowest in bits 7:0. Unused in other segments

A raw or sparse head maps every other sector, so any sector is one read after the head. A sparse line's head sector is in the tag word, which keeps the side word at 32 bits.

Hit pipeline
^^^^^^^^^^^^

The request handshake is cycle 0. Each row gives the cycle in which a register's output is valid.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Work in the cycle before
   * - 1
     - ``tu_req`` input register (spine, west column)
     - Port handshake and sparse-range check
   * - 2
     - Crossbar register
     - Arbitration
   * - 3
     - Slice input register (slice, west end)
     - Wire across the spine
   * - 4
     - Tag macro data
     - Tag read. The compare then drives the head segment address in the same cycle
   * - 5
     - Head segment data and side word
     - Data and side read
   * - 6
     - Decompressor register
     - Sub-block offsets from the head's header, extraction of the sub-blocks from a four-segment buffer by one rotator. Raw sectors pass
   * - 7
     - Slice return register (slice, spine edge)
     - Delta add
   * - 8
     - Return station (spine)
     - 
   * - 9
     - ``tu_rsp`` output register
     - First beat valid at the port

A whole raw line gives 9 for sector 0 and 10 for any other first sector, and a sparse line 9 for its head sector and 10 for any other. A compressed line reads its segments along the chain, one a cycle, so a first sector whose sub-blocks end in the fourth segment gives 12 at ``DECODE_TEXELS`` 8. The sub-block starts of sectors 2 and 3 are summed one cycle after those of sectors 0 and 1, so a first sector 1 gives at least 10 and a first sector 2 or 3 at least 11. At 4 the first beat takes one more decode cycle, so the bound is 13, which is the texture unit's FIFO depth. The Interface chapter gives the latency of every case. The delta add was moved behind the decompressor register, because extraction and add in one cycle missed the period at the slow corner by far. Each chain hop is one side read whose data is the side macro's own next address in the same cycle. That loop is kept short in the channel at the side macro's pins.

Throughput
^^^^^^^^^^

A raw line reads one segment a cycle, so a slice returns a whole raw or sparse line every four cycles. A raw or sparse line whose lowest requested sector is not its head sector needs the head's map before its first beat, so its head read would carry no beat. While such a line waits at the head of the hit queue, the data stage reads its head's side word in a cycle in which the side macro is free: during a raw line's later reads, at the last segment of a compressed chain, which needs no next pointer, or while the decompressor has no room. The queued line then starts at its lowest requested sector, with its map rebased on that sector, so every read carries a beat. A map that arrives in the cycle in which the line is taken addresses that first read directly. The decompressor decodes ``DECODE_TEXELS`` texels a cycle, one sub-block per four texels, so a compressed line also takes four cycles at 8, and eight at 4. ``DECODE_TEXELS`` is a parameter in ``vinson_tc_pkg``, accepted from 4 to 8.

Misses and fills
^^^^^^^^^^^^^^^^

The tag stage runs ahead of the data stage, with the hit queue between them. A miss picks an invalid way, or else the least recently used way that is not pending (pseudo-LRU per set), writes the new tag with ``pending`` set, and takes one of four miss entries, so ``l2_req_id`` is the slice and the entry. The entry is written from an allocation register one cycle after the compare decides the miss, which keeps the allocation off the compare cycle, and its request leaves the slice from the cycle after that. Tag writes of requests still in the tag stage are forwarded into every compare of the same set, so a request one or two cycles behind sees the new tag. A tag write takes its port cycle by stalling the lookup behind it.

Before its L2 request leaves, a miss reserves from the free pool every segment its fill can need: four for a whole line, one per requested sector of a sparse line. When the pool cannot cover that, the tag stage evicts valid lines that are not pending, its own victim first and then by a round-robin pointer over the sets, and the miss waits at the tag stage until reclaim has freed enough. Fills therefore never wait on the pool, and a fill returns the reserved segments that it did not use. A sparse request that finds its line pending ORs its sectors into the pending miss entry only while that entry's L2 request has not left and only if one free segment per added sector is reserved in the same cycle. Otherwise it waits until the line is filled and then issues a sector miss, whose fill extends the head's sector map. The control side never sees the head's side word, so a sector miss first sends a map fetch through the hit queue, ahead of its own read. The data stage walks it like an eviction, and the segments it finds go to the miss entry instead of the pool. The merged map is written once the fill and the fetch are both done. Presence is decided on every tag match from the stored sector mask, whatever the request's sparse bit says, so a partly filled sparse line never returns a sector that it lacks, even after the sparse ranges change.

The data stage keeps request order. A request behind a pending line waits for its fill. Every eviction, forced or not, passes through the hit queue, and its chain goes to the reclaim engine only when it reaches the data stage, after every earlier hit to that line has read its segments. A segment is at every cycle free, reserved for one miss, in one line, or being reclaimed, never two of these. The free-segment bitmap (256 flops) feeds a four-pick allocator that finds up to four free segments a cycle.

The macros are single-port, so the data and side arrays are shared by fill writes, hit reads and reclaim reads, in that priority. A head that comes straight from the tag compare, with the hit queue empty, is the one exception: a reclaim read of the side macro in that cycle goes first, and the head's read follows a cycle later. The compare's outcome then never selects the side macro's address or enable, which keeps the compare's path into the side macro within the cycle. A fill beat writes its segment and the segment's side word in one cycle, because the reserved segments of its miss are known before the fill arrives.

Invalidate-all and MBIST drain
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Invalidate-all and MBIST start take the same path. The slice stops accepting requests, drains its hit queue, miss entries, fills and reclaim, then clears (or is tested), walks its tags invalid, frees every segment, and reopens. MBIST reports done only after every slice has finished that walk. Each command has a busy bit readable over AHB-Lite.

MBIST and scan
--------------

Each macro wrapper contains its collar: one 2:1 mux in front of every macro input pin and a registered comparator on the read data with a sticky fail flag, so no functional macro pin path gains more than one gate. The controller broadcasts the select, address, operation and background to all 36 collars, and each slice registers the broadcast at its pins, so that the wires across the spine end on flops and the tag macros, which are clocked early, are driven from within the slice. The 32-word tag macros take part only at addresses below 32, which keeps each March element's order. One background of March C- takes 10 x 256 = 2,560 cycles, so two backgrounds, the drain and the closing tag walk take about 5,200 cycles of the 30,000 allowed. The status reports busy, done, pass, the 36-bit failing-macro map and the first failing macro's index.

Scan flops are swapped in and stitched by the project's own odb script, because ``scan_replace`` fails on ASAP7. Chains hold at most 400 flops, never cross a slice boundary and never mix clock domains. Each slice has its own chains on its ``scan_in`` and ``scan_out`` ports, and the spine has chains per domain. The counts were fixed after the first synthesis at about 300 flops a chain: 14 chains in each slice (4,176 flops) and 21 in the spine (6,055 flops, shared between the two clocks in proportion to their flops). Reset synchronizers and first synchronizer stages are left out of the chains. The chains are stitched after global placement, so that the CI gate can check them, and stitched again after the clock tree, leaf by leaf on the same ports: a hop between two registers on one clock leaf meets hold at the fast corner without a delay cell, and in the slice 3,734 of the 4,105 hops now join two registers on one leaf (run record "Hold repair with delay cells and chains by clock leaf"). Clock gates (wrapper ``clock_gate``, ASAP7 ICG) take ``scan_en`` on their test enable. ASAP7's scan flop has only an inverted output, so the chains invert at every stage.

Floorplan
---------

The die is a 2:1 rectangle. The spine runs east-west through the middle, with the NW and NE slices north of it and the SW and SE slices south of it, mirrored about the spine (MX). NW and NE have the same orientation, so all four slices share one pin order, and every slice port sits on the slice's spine edge. A west port column holds the ``tu`` registers and fans the 1,204 texture-unit pins out over the whole west edge. The L2 link, AHB-Lite and scan pins are on the east edge, ``clk`` and ``rst_n`` at the south-west corner.

Sizes
^^^^^

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Slice macros
     - 3,433 um2
     - 4 x 702.2 + 4 x 68.1 + 351.1
   * - Slice cells
     - about 3,400 um2
     - about 24,000 cells after placement and tree (estimate, corrected from synthesis in the run records)
   * - Slice at 52 % utilization
     - about 13,200 um2, 188 x 70 um
     - (3,433 + 3,400) / 0.52
   * - Spine height
     - about 66 um
     - about 1,200 horizontal wires at 55 % of the M4 and M6 tracks left beside the spine's own straps
   * - West port column
     - about 25 um
     - 
   * - Channel between west and east slices
     - 10 um, at most 12
     - 
   * - Die
     - about 411 x 206 um (2.0:1)
     - 25 + 2 x 188 + 10 wide, 2 x 70 + 66 high

The first synthesis corrected these sizes. The slice's core area is the macros plus the synthesized cell area with every flop counted as its scan twin, grown for the repair, tree and hold buffers and the taps still to come, over the 52 % utilization. Release 1.0 took a growth of 21 % and its routed slice grew by 20 %. With hold repaired by delay cells and the chains stitched by leaf, a trial slice grew by 14 % to global route, and release 1.1 takes 14 %: (3,432.5 + 3,796.9 x 1.14) / 0.52 = 14,925 um2. With the die held at 2:1, that gives a slice of 202.1 x 77.0 um with its margin and a die of 443.5 x 221.9 um (98,431 um2), with the 25 um port column and the 10 um channel as planned (run record "Outline of release 1.1").

The spine's height is set by the horizontal wires through its west mouth, the busiest cut of the routed top of release 1.0: 1,201 nets on M4 and M6 (and 513 on M2, which the spine's own cells also use). At 55 % of M4's 20.8 tracks an um and of M6's 15.6 tracks an um, less the 12 % under M6's straps, they need 63.3 um, and the spine is 63.5 um (66 um in release 1.0).

Measured size
"""""""""""""

The counts below are release 1.0's. Release 1.1's, from the same RTL, are in the README's targets table. The plan's 24,000 cells a slice and 15,000 in the spine were estimates before the RTL existed. The measured counts below replace them. They count standard cells without the macros, and taps separately, and come from the final databases of the slice built with the flow of commit f11bbe9 and the top built with the flow of commit 6345f1a (run record "Top sign-off with the taps balanced on M6"), synthesized at ``DECODE_TEXELS`` 4.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Placed
     - Final, taps aside
     - Taps
   * - Slice
     - 28,047 cells, 3,498.5 um2
     - 29,843 in the closure run: 25,669 synthesized, 3,491 placement and repair buffers, 683 port buffers
     - 34,970 routed: 25,669 synthesized, 4,326 hold buffers, 3,518 placement and repair buffers, 683 port buffers, 774 clock buffers
     - 2,264
   * - Spine
     - 21,475 cells
     - not counted in this build
     - 29,772 routed: 20,078 synthesized, 3,776 hold buffers, 3,792 placement and repair buffers, 1,715 port buffers, 411 clock buffers
     - 4,798

Every class in the breakdown serves a function. The port buffers isolate the 1,204 texture-unit pins, the 1,204 return pins and the L2 pins from the wires behind them (``buffer_ports``). Placement and repair buffers drive the long request, return and fill wires across the 452 um die. Hold buffers are the largest class after the logic: in the slice they sit mostly at the macros' inputs, which need about 50 ps of hold at every corner, and on scan hops; in the spine, on scan hops and at the fill buffer's gated entries, which the second pass found clocked early. About half of the spine's hold buffers stand in front of its input registers, whose paths from the pins need up to 60 ps of delay at the fast corner.

All 1,204 texture-unit wires cross the spine's west mouth, and fewer cross its middle, where the west slices' fill and miss pins meet the east slices' request and return pins. The mouth sets the spine height.

Slice pin order
^^^^^^^^^^^^^^^

Along the spine edge, west to east: request, return, then clock, reset, control, MBIST and scan near the middle, then miss request and fill. The east slices' requests and returns then cross the west half of the spine, and the fill bus crosses the east half. Inside a slice the macros stand along the outer edge with their pins facing shared channels: the tag macros at the west end near the request pins, the data and side macros next, and the fill writer, allocator and reclaim engine at the east end. The pipeline logic sits in the rows between the macros and the spine edge.

Power grid
^^^^^^^^^^

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power. The static drop limit of 3 % per rail is split between the levels, 1 % inside a slice and 2 % at the top, because the two add. The drop analysis takes its feed points at the bump sites over the die, and its macro power as 2.0 mW per 256x64, 1.2 mW per 256x32 and 0.5 mW per 32x46 macro. Sign-off adds these figures to the internal power that the kit's fakeram views already give (about 3.0 mW a macro at the core clock), so the grids are sized for the following currents.

.. list-table::
   :header-rows: 1

   * - Item
     - Power
     - Current a rail
   * - Slice
     - 55.2 mW, 40.3 mW of it in the nine macros
     - 79 mA
   * - Tag macro (32x46)
     - 3.7 mW
     - 5.2 mA
   * - Data macro (256x64)
     - 5.3 mW
     - 7.6 mA
   * - Spine
     - 22.5 mW
     - 32 mA
   * - Die
     - 243 mW
     - 348 mA

Sheet resistances are the platform's per-length wire resistances (the ASAP7 platform's RC settings) at the minimum widths of the technology LEF. Sign-off takes M7's figure for M8 and M9, above the extraction rules' 0.34 and 0.36 ohm a square, and the derivation does the same.

.. list-table::
   :header-rows: 1

   * - Layer
     - Sheet resistance
     - Cut resistance below it
   * - M1, M2
     - 1.27, 0.83 ohm/sq
     - 17.2 ohm (V1)
   * - M5
     - 0.46 ohm/sq
     - 11.8 ohm (V4)
   * - M6
     - 0.38 ohm/sq
     - 11.8 ohm (V5)
   * - M7, M8, M9
     - 0.40 ohm/sq
     - 8.2 ohm (V6, V7), 6.3 ohm (V8)

Sign-off's drop analysis feeds each supply shape of an instance at that shape's middle. A macro's M4 supply stripes are therefore fed at the macro's centre line, and each slice, at the top, draws its whole current through the middle of its M6 pins (one point a pin, 14 a rail, 5.6 mA each). Both grids place straps on those centre lines.

Slice grid
""""""""""

.. list-table::
   :header-rows: 1

   * - Layer
     - Width, spacing
     - Pitch a pair
     - Placement
   * - M1, M2
     - 0.018 um
     - rows
     - rails
   * - M5 over rows and tag macros
     - 0.12, 0.072 um
     - 2.7 um
     - offset 0.3 um, which puts a pair on the tag column's centre line
   * - M5 over data and side macros
     - 0.216, 0.072 um
     - 2.7 um
     - one pair on each macro's centre line
   * - M6, the slice's pins
     - 0.288, 0.096 um
     - 5.4 um
     - offset 0.513 um

The tag macros stand at the west end, and each draws 5.2 mA through 15 M4 stripes. A 0.12 um M5 strap has 3.9 ohm a um, so the tag column needs a strap pair on its centre line and feed points above it. The M5 pitch of 2.7 um gives the first and the M7 pair that the top puts over the tag column (below) gives the second. The 2.7 um pitch also halves the rail length from a cell to its nearest strap (M1 and M2 in parallel have 28 ohm a um). Cells in the top rows of the channels between macros are up to 4.4 um above the last M6 strap and had been fed along 2.7 um of rail. The stacked tag macros take the core's straps, because a macro grid of their own loses its straps inside each neighbour's halo. The data and side macros get 0.216 um straps of their own, at 19 % of the M5 tracks over the macros. The M5 pins on the spine edge stand between the M5 straps, so they follow the pitch, with about 45 of the 56 tracks a pitch still free.

The macros' M4 supply stripes are 96 nm high, an even multiple of M4's 24 nm minimum width, which the deck's rule M4.W.3 forbids. The grid generator's vias onto them fill the stripe's height, so every via drew a 96 nm M4 shape, and where a via's M4 ran 18 nm past its cuts it came 36 nm from a signal wire ending at the macro's edge (M4.S.2, 40 nm). The slice's sample of DRC windows missed both, and the top's found 2,221 and 66 markers in the slices. Each such via now has one row of cuts and 72 nm of M4 inside the stripe, with 11 nm of M4 beyond its cuts along the stripe, the deck's minimum enclosure. The data and side macros lose one of two cut rows a via, and the worst drop at a macro stayed at 4.36 mV in the first rebuilt slice's sign-off, as in the closure run.

The data and side macros' grids keep the core's M5 straps 0.5 um away from the macros, not the placement halo's 2 um. At 2 um the core's straps ended below the last two rows under each macro, whose rails then had no strap above them, and a clock buffer in such a row drew the first rebuilt slice's VSS drop to 1.56 %.

Top grid
""""""""

.. list-table::
   :header-rows: 1

   * - Layer
     - Width, spacing
     - Pitch a pair
     - Placement
   * - M1, M2, M5, M6 in the spine
     - rails 0.018 um, M5 0.12 and 0.072 um, M6 0.288 and 0.096 um
     - M5 and M6 at 5.4 um
     - 12 % of the spine's M6 tracks
   * - M7 in the spine and the port column
     - 0.544, 0.128 um
     - 10.8 um
     - offset 6.84 um, 11 % of the M7 tracks
   * - M7 over the slices
     - 0.544, 0.128 um
     - 5.4 um (the slices' M6 pitch)
     - one pair straddling the middle of the slice's pins, one pair over the tag column
   * - M8
     - 0.8, 0.5 um
     - 2.7 um
     - VDD straps over the pin rows of both slice rows
   * - M9
     - 1.6, 1.0 um
     - 5.4 um
     - pairs over the slices' centre lines carry no bump

The M7 pair over the middle of a slice stands 0.34 um from the pins' feed points, so the current leaves M6 after 0.34 um (0.4 ohm). At a pitch of 2.7 um the M8 straps cross every slice pin within 1 um, so V7 and V6 stack at the middle crossing. M8 at 0.8 um and 2.7 um and M9 at 1.6 um and 5.4 um each give 1.35 ohm a square a rail in their own direction, and bring the slice's current 10.8 um from the nearest bump columns to its centre line. The M8 and M9 spacings are the technology LEF's for straps of that width and length (0.5 um from 0.5 um wide, 1.0 um from 1.0 um). The offsets are computed in the flow from the placed slices, so they follow a change of outline. M6 to M7 and M8 to M9 are connected with the cut pitches that the design rules need (0.078 and 0.114 um).

Drop
""""

The drop was analysed on the pass-2 routed databases with the grids rebuilt, with the feed points of ``scripts/power_sources.py`` and the instance power of the pass-2 sign-off run (see the run record "Power grids and static drop"). The analysis repeats sign-off's to within 0.01 % on the pass-2 grids.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Pass-2 grid, VDD / VSS
     - This grid, VDD / VSS
     - Macros at the specification's power alone
   * - Slice
     - 1 %
     - 1.66 / 1.60 %
     - 0.75 / 0.62 %
     - 0.53 / 0.60 % (26.2 mW)
   * - Top
     - 2 %
     - 7.18 / 7.54 %
     - 1.38 / 1.62 %
     - 0.89 / 0.78 % (127 mW)

The closure run's slice sign-off measured 0.745 % (VDD) and 0.623 % (VSS) at tag macro 0, against the 0.75 and 0.62 % derived here. The slice's drop now peaks at tag macro 0. The top's peaks at the four slices, where the current crowds onto the middle of each pin, and most of the rest lies in the M8 and M9 path from the bump columns.

Power feed points
^^^^^^^^^^^^^^^^^

The static drop of each level is judged from the points where current enters it. ``scripts/power_sources.py`` reads them from the placed databases into ``signoff/vinson_tc.power.toml`` and ``signoff/vinson_tc_slice.power.toml``, which must be generated again when a grid, the die or a slice origin changes.

The top is fed by flip-chip micro-bumps over the die. The bumps stand in columns 21.6 um apart, on every fourth M9 strap pair, alternately VSS and VDD from the west edge, and each pad is centred on the M9 strap of its own net. Along a column the bumps are 50 um apart. VDD bumps are in line with the die's centre and VSS bumps are 25 um off it, so the two rails interleave in a staggered array. A pad that would reach past the die is left out.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Column pitch
     - 21.6 um
     - four M9 pitches
   * - Bumps of one rail
     - 43.2 um across, 50 um along the straps
     - two column pitches, and 2 x 25 um
   * - Nearest bumps of opposite rails
     - 33.0 um, 17 um between pads
     - sqrt(21.6^2 + 25^2)
   * - Pad
     - 16 um square
     -
   * - Feed points a pad
     - 9 on each strap of its net under the pad, 2 um apart on the strap's centre line
     - 16 / 2 + 1
   * - VDD
     - 50 bumps, 1,350 points
     - 10 columns of 5
   * - VSS
     - 44 bumps, 1,152 points
     - 11 columns of 4

M9 is thin, and a pad passes its current into the straps along its whole 16 um. One point a bump would push a whole bump's current through one spot and overstate the drop, and whole straps, the default without sources, would understate it.

A slice is fed by the top's M7 straps where they cross its M6 supply pins and drop onto them through V6 cuts. Its feed points are the centres of those crossings, in slice coordinates on M6, taken for the NW slice and only where the top has a V6 cut. The M7 straps of one net are 5.4 um apart over a slice, as are the slice's M6 straps, which gives 38 x 14 = 532 points for each net. The extra M7 pair over the tag column puts points at 3.78 um (VSS) and 4.46 um (VDD) from the slice's west edge, above the tag macros' centre line. The SW slice, mirrored about x, has the same crossings, and the straps are placed relative to each slice, so the east slices have them too.

Clock
-----

The clock enters at the south-west corner. A designed trunk runs north in the west column to the spine and east along the spine's centre line to an H-tree root between the four slices. Its branches have equal length to the four slice clock pins at the middle of each slice's spine edge, so the four slices see the same arrival. Each slice builds its own tree, and the spine's tree is balanced to the slices' registers and macros.

Insertion is at most 595 ps from the corner pin to every register and macro clock pin of both levels, with at most 100 ps of skew across both levels. The route from the corner to the north-east slice's far macros is about 600 um, so the budget is about 300 ps for the trunk and H-tree and 200 ps inside a slice, with 95 ps of margin. That needs the trunk and H-tree on M6 and M7 with strong buffers, at twice the minimum spacing. Port registers of the top sit within 44 ps of the mean arrival.

The flow builds the trunk by placing its buffers (BUFx24, SLVT) every 60 um along that path, then the root at the midpoint of the two west and east slice clock pins, and one branch buffer on the spine's centre line below each slice column, which drives the slice north and the slice south of it over 33 um each. Every clock net above the leaves (the trunk, root, branches, taps and the tree builder's upper levels) is routed on M6 and M7. Left to the router's choice of M4 to M7, the root ran on M4 beside the fill bus, and the east slices' clock pins saw the clock 9.5 ps after the west slices'. The trunk, root and branch nets carry a non-default rule of twice the minimum spacing on M6 and M7, at the minimum width: double width breaks the rule against widths that are even multiples of the minimum (M6.W.3), and three times the width left Rect Only violations that detailed routing never cleared where a wide wire met a via stack or a pin (the slice's clock branches, closure run). The spine's tree hangs from the trunk's end behind a chain of delay buffers, which the flow lengthens, with the clock wires estimated on M6, until the spine registers' mean arrival comes within half a buffer of the slice registers' mean (the arrival at a slice clock pin plus the slice's own mean latency, which the slice flow writes with its timing views). The port column's registers, west of the slices, have a tap of their own at the trunk's corner in the column, balanced the same way; clocked from the root 230 um east, they had come up to 200 ps after the rest of the spine. A leaf of the spine whose registers span more than 60 um is split in two, and each half's buffer stands at that half's centroid, which keeps every register clock pin under the 60 ps slew limit at TT. The fabric clock's tree is built from the hclk pin, and the fabric registers in the die's east half (the AHB-Lite port registers by the pins) hang on a tap of their own beside the pin, delayed to the mean of the rest of the domain when they run ahead of it, because placement puts the register file about 350 um west of its pins.

Inside a slice the tree builder balances the registers, including those behind the nine clock gates. The nine macro clock pins are taken off the clock before the tree is built, because the builder would give them a tree of their own that runs well ahead of the registers. Each then gets its own BUFx24 at its pin, driven from the register tree two levels above the nearest leaf buffer, and the tag macros three levels above it. The tag macros' read data runs through the compare into the data and side addresses in the same cycle, while their own inputs have about 180 ps to spare, so they are clocked ahead of the other macros, 15 ps on a trial's placement estimate. Four levels up, as in release 1.0, they came about 40 ps ahead at sign-off, which on the outline of release 1.1 took the skew across both levels to 117.8 ps. The macro clock pin is a 25 fF load and the tag macros stand up to 49 um from their nearest leaf, so a buffer on the leaf's own input clocked them about 70 ps late, on the slice's longest paths (see the run record of the slice clock tree).

Clock budget
^^^^^^^^^^^^

The budget splits the 595 ps of insertion and the 100 ps of skew between the top's trunk and branches, the slice's own tree, the early tag macros and the spine's taps. All figures are at SS.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Measured
     - Source
   * - Corner pin to each slice clock pin (trunk, root, branches)
     - 300 ps, the four pins within 10 ps
     - 267.4 ps on clock wires estimated on M6, equal at the four pins by construction; about 238 ps on the routed wires, the four pins within 1.7 ps
     - top's clock stage; the routed top with the flow's extraction
   * - Slice pin to its registers, mean
     - 200 ps
     - 193.4 ps
     - slice's slow timing view
   * - Slice pin to its registers and macros, spread
     - 60 ps
     - release 1.1: 89.5 ps, tag macros at 420.1 ps across both levels, the latest registers at 509.6 ps (NW slice); release 1.0: 92.7 ps
     - flat clock check
   * - Tag macros ahead of the other macros
     - 35 ps, inside the slice's spread
     - release 1.1: one level up, 15.1 ps ahead of the first data macro on the placement estimate of a trial (205.6 against 220.7 ps from the slice pin); release 1.0: about 60 ps, two levels up
     - flat clock check
   * - Spine registers against the slices' registers
     - within half a delay buffer (11 ps) of their mean, each tap
     - taps balanced on clock wires estimated on M6; the spine's registers at 451.5 to 493.4 ps on the routed wires, the latest in a return station
     - top's clock stage; flat clock check
   * - Sum
     - 595 ps insertion, 100 ps skew
     - release 1.1: 518.2 ps and 98.1 ps (SS), 371.0 ps and 73.9 ps (FF); release 1.0: 509.9 ps and 92.7 ps (SS), 370.1 ps and 66.5 ps (FF)
     - flat clock check on the sign-off netlists and parasitics

In release 1.1 the insertion is met with 77 ps to spare and the skew with 1.9 ps at SS (run record "Release 1.1 runs", third run), between the tag macros at 420.1 ps and the L2 fill port register ``fill_meta[21]`` at 518.2 ps. In release 1.0 they were met with 85 ps and 7.3 ps, in ``make signoff`` from commit 2894cee (run record "Top sign-off with the taps balanced on M6"). Each slice spreads its clock over about 91 ps from its tag macros to its latest registers, and the four slices start within 1.7 ps of each other, since the nets above the leaves run on M6 and M7. The tag macros, at about 417 ps, are early on purpose: their read data runs through the compare into the data and side addresses in one cycle, and with the tag macros clocked with the rest, every worst path of the slice started at their output (-42 ps at placement, second pass). The 100 ps therefore leaves about 7 ps for the spine's taps against the slices, which the balance of the taps must meet on the routed wires. The clock stage balances them with the clock wires estimated on M6, the layer that the nets above the leaves are routed on. Balanced on M5 estimates, the taps put the slice pins 58 ps late in the estimate, and the port column's registers ended 13 ps after the slices' latest, for 106.0 ps of skew.

The macros take no further offset. A later clock at a macro moves its inputs' hold requirement later and costs its read paths what it adds, and an earlier one spares hold repair at its inputs but costs its input paths. On the signed-off slice of release 1.0 (SS) the data macros have +15.6 ps on their read paths and +27.1 ps on their input paths, the side macro +32.4 ps (its chain hop included) and +12.4 ps, which is less than the 50 ps of hold that each input needs, and the tag macros, already about 58 ps ahead of the registers, need no hold repair (+76.4 ps at FF). See the run record "Hold repair with delay cells and chains by clock leaf".

RTL freeze
----------

The RTL was frozen at commit 05b1818. Every later change to ``rtl/`` must give its reason from a report, a review or a failing test in its commit message, and CI runs coverage from the freeze on. The changes since the freeze are listed below.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The crossbar registers each slice's ``req_ready``, and the slice input buffer holds four requests
     - Every top setup miss at global route (-124 ps) ran from a slice's ready across the spine through the arbiters into the port buffers
   * - The port buffer is a ring written on every taken request, so the grant moves only its pointers
     - The worst top paths after the tree (-31.3 ps) ran from a port's slice-select bits through the arbiters into the enables of the other ports' buffers
   * - The sparse-range check is split across the port's pin register: each range's base and limit are compared with four segments of the line address (8, 7, 7 and 7 bits) ahead of it, and the segments are joined behind it, and the result travels with the request
     - The top's worst routed paths ran from the pin registers through the range compare into the crossbar registers, -40.8 ps at the slow corner before the ECO stage, which needed 16 rounds of threshold swaps to reach +1.1 ps. The whole check ahead of the pin register (the first form of this change) then took 546 ps of logic from the pin, against the 533 ps that the pin budget leaves, and missed by 136.4 ps after the top's clock tree. Split into two halves of 15 and 14 bits (the second form), the halves' carry chains still missed by 66.1 ps after a trial top's clock tree, where the pins' input delay counts from a register clocked at the spine's mean and the on-chip variation derates take about 56 ps of the budget
   * - The return stations' output registers at the west edge take no reset of their own; they copy the station registers, which the core reset clears, so the pins show the reset one cycle after the stations
     - The core reset's synchronous fan-out into the port column missed by up to 125.4 ps at a trial top's global route (seven placement buffers on 250 um of wire)
   * - ``DECODE_TEXELS`` is 4 (it was 8)
     - The first synthesis gave 27,762 cells a slice at 4 and 30,387 at 8, against about 24,000 planned, and 4 keeps the hit latency at 13 cycles and the compressed line interval at 8.0 cycles, both within their bounds
   * - Each slice registers the MBIST broadcast (clear, enable, write, address, invert, background) at its pins
     - The flat mbist run missed setup by 20.2 ps at the slow corner on 45 paths from the controller's broadcast registers into the tag macros' collars, since the tag macros are clocked ahead of the slice's registers
   * - The MBIST controller shows done only after every slice has walked its tags invalid and parked again, a slice reads idle while it waits after that walk, and the controller's drain takes the slices' idle only after seeing every slice leave its park
     - A start written right after done hung the block: the controller had gone idle two cycles after the select fell, before the slices' walk, so a new drain kept every slice waiting after its walk and the controller waited for ever (bench run ``mbist_restart``)
   * - The core holds an MBIST start that finds a run still going and shows busy until the later run is done
     - A start written after a fabric reset that cut into a run was dropped, and the fabric side reported the earlier run's result as its own (bench run ``mbist_restart``)
   * - The collar select is registered at each slice's pins with the rest of the MBIST broadcast, for the collars and the slice control alike, and is timed in every mode
     - The select reached each slice's control flops straight from the spine while case analysis and a false path left it untimed, so a fall taken in different cycles by one slice's flops could leave it closed or skip its walk
   * - The decompressor releases a compressed line's slots a cycle before its last extraction, once that extraction is certain, and sector 2's start stands in for sector 3's until the upper starts are summed. A raw line waits while the buffer's tail is ahead of the write pointer
     - Alternating compressed lines lost a cycle at every change of line, because the next line's second segment could be reserved only after the last extraction (8.5 cycles a line at ``DECODE_TEXELS`` 4, 4.5 at 8), and a raw and a compressed line in turn gave 4.5 at 8 (bench run ``workload``, line pairs)
   * - The data stage reads the map of a raw head held in the hit queue ahead of its turn, and starts that head at its lowest requested sector
     - Lines pieced together by sector fills whose head is not sector 0 took five reads for four beats, 5.00 cycles a line at both ``DECODE_TEXELS`` values against 4.0 (bench run ``workload``, line pairs). Taking the next head at the last read of the one before it met the interval but missed setup on the tag compare's paths into the side macro, by 61.1 ps on a routed slice
   * - A head straight from the tag compare waits a cycle for a reclaim read of the side macro, where the reclaim read used to wait for it
     - The slice of commit 76baff5 missed setup by 15.0 ps at the slow corner on paths from the tag macros through the compare into the walk's side macro selects
   * - The slice registers its reset at its pin
     - The same slice missed setup by 8.4 ps on the reset's fan-out from the pin into the free-segment bitmap
