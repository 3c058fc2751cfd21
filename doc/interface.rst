Interface
=========

Vinson-TC is seen from outside through five interfaces: four texture unit request ports, four return ports (one per slice), the L2 link, an AHB-Lite slave for configuration and status, and the test ports. Everything except the AHB-Lite slave runs on the core clock ``clk``. This chapter states what a user sees at these ports and registers, fully enough to build a testbench from it. Where two requests can meet on one address or resource, it gives the outcome or states that the order is free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 0.888 ns in functional and MBIST operation, 10 ns in scan shift. Enters at the south-west corner.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion. Hold low for at least 4 ``clk`` cycles.
   * - ``hclk``
     - in
     - Fabric clock, 2.0 ns, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - Fabric reset, active low, asynchronous assertion. Hold low for at least 4 ``hclk`` cycles.

Each reset is synchronized to its own clock. The synchronized reset passes through two more flops before it reaches any logic, so a reset takes effect within four cycles after its pin falls and ends within six cycles after its pin rises.

A core reset alone clears the slices, the crossbar, the return path, the fill and miss paths and the L2 link state. Requests accepted before the core reset are dropped, a return in progress stops, and no return beat appears until the reset has ended. After the reset each slice walks its 32 sets to mark every line invalid. ``tu_req_ready`` stays low until every slice has finished that walk and the core domain has received a complete copy of the AHB configuration registers (the copy is sent again after every core reset, so the registers never need to be rewritten). The AHB registers keep their values. A command in progress (invalidate-all or MBIST) is dropped and its busy bit clears, and an MBIST run cut short this way leaves ``MBIST_STATUS`` with done at 0. A command that the core receives while it is in reset is dropped the same way, and one that it receives after the reset has ended runs. The L2 link restarts by the handshake described under `L2 link restart`_.

A fabric reset alone returns every AHB register to its default. The core domain keeps its lines and in-flight work and takes the default configuration through its normal configuration transfer. Since ``CTRL.enable`` resets to 0, the crossbar stops granting once that copy has arrived, and requests that were already accepted wait in the port buffers until software sets ``CTRL.enable`` again. A command that the core had already received (invalidate-all, MBIST) runs to completion. The result of an MBIST run that a fabric reset cut into is not reported, and ``MBIST_STATUS`` reads 0 until the next start. A start written while that run is still in progress in the core (busy then reads 0) is held in the core and runs after that run ends, and ``MBIST_STATUS`` reports the later run's result.

While a domain is in reset, none of its ports accepts a transfer. ``tu_req_ready``, ``l2_req_valid``, ``l2_fill_credit`` and ``l2_link_active`` are low from the cycle in which the core reset takes effect, and ``tu_rsp_valid`` from the cycle after it, since the output registers at the west edge copy the return stations, which the reset clears (still within four cycles after ``rst_n`` falls). In fabric reset ``ahb_hreadyout`` is high and the slave ignores every transfer.

Texture unit requests
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``tu_req_valid[p]``
     - 1 per port
     - in
     - Request valid on port p (0 to 3)
   * - ``tu_req_ready[p]``
     - 1 per port
     - out
     - The port can take a request in this cycle (registered)
   * - ``tu_req_addr[33p+32:33p]``
     - 33 per port
     - in
     - Line address of a 128-byte line
   * - ``tu_req_mask[4p+3:4p]``
     - 4 per port
     - in
     - Sectors wanted (bit k is sector k)

A request is transferred in every cycle in which ``tu_req_valid[p]`` and ``tu_req_ready[p]`` are both high, and in no other. ``tu_req_valid``, the address and the mask may change in any cycle. ``tu_req_ready`` is low while the core holds ``CTRL.enable`` at 0. It may fall in any cycle and does not depend on ``tu_req_valid`` in the same cycle. Each port has a two-entry buffer, so a port keeps accepting one request a cycle as long as its requests are granted. A zero mask is taken as 4'b1111.

The line address ``a`` selects slice ``a[1:0]`` (0 NW, 1 NE, 2 SW, 3 SE), set ``a[6:2]`` inside the slice and tag ``a[32:7]``. Every slice grants at most one request a cycle, round-robin over the ports whose oldest request maps to it. A port's requests are granted in the order in which they were accepted, so a request waiting for a busy slice also holds back the port's later requests to other slices.

A request is sparse when its line address lies in an enabled sparse range (see ``SPARSE_BASE_n``) in the cycle in which its port accepts it. A sparse request fetches from L2 only its own missing sectors. Any other request that misses fetches a whole line. On a line held in part, a request fetches the sectors that it asks for and the line lacks.

Texture unit returns
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``tu_rsp_valid[s]``
     - 1 per slice
     - out
     - Return beat valid from slice s
   * - ``tu_rsp_data[256s+255:256s]``
     - 256 per slice
     - out
     - Eight texels of one sector
   * - ``tu_rsp_port[2s+1:2s]``
     - 2 per slice
     - out
     - Request port of the beat
   * - ``tu_rsp_sector[2s+1:2s]``
     - 2 per slice
     - out
     - Sector index of the beat
   * - ``tu_rsp_last[s]``
     - 1 per slice
     - out
     - Last beat of the return

Each accepted request gets exactly one return on the port of the slice that holds its line. The return carries exactly the requested sectors, in ascending sector order, one beat per sector, with ``tu_rsp_last`` on the final beat. Beats of one return can have idle cycles between them, but returns of one slice never interleave. There is no back-pressure.

Returns of one request port from one slice keep request order. Returns from different slices have no mutual order, and returns to different ports from one slice are in the order in which that slice granted them, which is free.

Hit latency
^^^^^^^^^^^

The request handshake is cycle 0. The hit latency is the cycle in which the first return beat is valid on ``tu_rsp``, for a request that hits and meets no contention. A fill write, or a reclaim read of an evicted line, in the cycle of a hit's read delays that read by a cycle. For a compressed line, ``s`` is the segment of the line's stream that holds the last bit of the first requested sector (0 to 3), and ``m`` is 0 when the first requested sector is sector 0, 1 when it is sector 1, and 2 when it is sector 2 or 3.

.. list-table::
   :header-rows: 1

   * - Line format
     - First requested sector
     - Latency at ``DECODE_TEXELS`` 8
     - Latency at ``DECODE_TEXELS`` 4
   * - Raw, whole line
     - Sector 0
     - 9
     - 9
   * - Raw, whole line
     - Sector 1, 2 or 3
     - 10
     - 10
   * - Sparse
     - The line's head sector (the first sector filled)
     - 9
     - 9
   * - Sparse
     - Any other sector
     - 10
     - 10
   * - Compressed
     - Any
     - 9 + max(s, m), at most 12
     - 10 + max(s, m), at most 13

Under sustained hits one slice returns a whole raw or sparse line every four cycles (one beat a cycle), and a whole compressed line every four cycles at ``DECODE_TEXELS`` 8 and every eight at 4. In a stream that mixes formats, each line takes its own format's interval. Under sustained hits that each ask only for the head sector of a raw line, a slice takes a request and returns a beat every cycle.

Line format
-----------

A line is an 8x4 tile of RGBA8 texels, 128 bytes. Sector k (32 bytes) holds a 4x2 block of texels. Sectors 0 and 1 are the upper two rows, left and right, and sectors 2 and 3 the lower two rows. A sector is two 2x2 quads, the left one first. Inside a quad, texel t is numbered 0 top left, 1 top right, 2 bottom left, 3 bottom right. Sub-block j of a line is the quad j, so sector k holds sub-blocks 2k and 2k+1.

A texel is 32 bits with R in bits 7:0, G in 15:8, B in 23:16 and A in 31:24. A return beat, a raw fill beat and a raw segment all carry one sector in the same layout: texel t of sub-block 2k in bits [32t+31:32t], and texel t of sub-block 2k+1 in bits [128+32t+31:128+32t].

A compressed line is a bit stream of eight sub-blocks, sub-block j starting at bit

    offset(j) = sum over i < j of (32 + 16 w(i))

where w(i) is sub-block i's delta width. A sub-block is a 32-bit base texel in bits [offset+31:offset], followed by sixteen deltas: the delta of texel t, channel c (0 R, 1 G, 2 B, 3 A) is a w-bit two's-complement field at offset + 32 + (4t + c) w. Each channel of texel t is base + delta modulo 256, and w = 0 means all four texels equal the base. The width codes 0 to 7 mean w = 0, 1, 2, 3, 4, 5, 6 and 8. The stream takes 256 + 16 (w(0) + ... + w(7)) bits, at most 1,024, so a compressed line fills one to four 256-bit segments. Bit n of the stream is bit n mod 256 of segment n / 256. L2 stores a line that would need more than 1,024 bits as raw.

The 25-bit line metadata ``l2_fill_meta`` holds the format in bit 24 (1 compressed, 0 raw) and the header in bits 23:0, with sub-block j's width code in bits [3j+2:3j]. The header is ignored for a raw line.

L2 link
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``l2_req_valid``
     - 1
     - out
     - Miss request, one cycle per request
   * - ``l2_req_addr``
     - 33
     - out
     - Line address
   * - ``l2_req_mask``
     - 4
     - out
     - Sectors to fetch
   * - ``l2_req_id``
     - 4
     - out
     - Request id: slice in bits 3:2, the slice's miss entry in bits 1:0
   * - ``l2_req_credit``
     - 1
     - in
     - One request credit from L2 in each cycle it is high
   * - ``l2_link_active``
     - 1
     - out
     - The block's side of the link is up
   * - ``l2_link_clear``
     - 1
     - in
     - L2 has discarded every response for this core and zeroed its credit counters
   * - ``l2_fill_valid``
     - 1
     - in
     - Fill beat valid
   * - ``l2_fill_id``
     - 4
     - in
     - Id of the request that the beat answers
   * - ``l2_fill_sector``
     - 2
     - in
     - Raw line: the sector index. Compressed line: the segment index
   * - ``l2_fill_last``
     - 1
     - in
     - Last beat of the response
   * - ``l2_fill_meta``
     - 25
     - in
     - Line metadata, equal on every beat of a response
   * - ``l2_fill_data``
     - 256
     - in
     - One sector (raw) or one segment of the stream (compressed)
   * - ``l2_fill_credit``
     - 1
     - out
     - One fill credit to L2 in each cycle it is high

Requests
^^^^^^^^

The block sends a request only while it holds a request credit and ``l2_link_active`` is high, and spends one credit on each. It holds at most 16 request credits, and L2 must not grant more than 16 that are unspent. Ids are unique among the requests that are still open: an id is open from its request until the beat with ``l2_fill_last`` that answers it. Each slice has four miss entries, so at most 16 requests are open.

A request for a whole line has mask 4'b1111. A sparse request, or a sector miss on a line that already holds some sectors, has the mask of the sectors it fetches. The block never asks for a sector that the line already holds or that an open request for that line already carries.

Fills
^^^^^

L2 may send a fill beat only while it holds a fill credit, and spends one on each. Every slice writes a fill beat in the cycle it arrives, so beats never wait in the block. The block grants its eight credits one a cycle within ten cycles after ``l2_link_active`` rises. It then returns one credit for every beat it takes, stray beats included, four cycles after the beat arrives (a stray beat's can come a cycle sooner), so L2 can send one beat a cycle only while the wires both ways and L2's own reaction take at most four cycles. Over a longer link it sends eight beats per round trip.

L2 answers a request with mask 4'b1111 either raw, as four beats for sectors 0 to 3, or compressed, as one beat per segment of the stream, in segment order. It answers any other mask raw, with one beat for each sector of the mask, in ascending sector order. ``l2_fill_last`` marks the final beat. Beats of different requests may interleave in any way, and responses may come back in any order relative to the requests.

The block takes a response as compressed only when its request had mask 4'b1111 and ``l2_fill_meta[24]`` is 1. On the beats of any other response ``l2_fill_meta`` is ignored, since such a response is always raw.

A beat that arrives while the link is up and whose id is not open is a stray fill. The block drops it, returns its credit, and counts it in ``STRAY_FILL_COUNT``. A stray beat whose id has been opened again by a new request before the beat arrives cannot be told from that request's fill, so L2 must never send a beat for an id that has no open request. A beat that arrives while ``l2_link_active`` is low is ignored. It is not counted and gets no credit, because L2 has zeroed its fill credits.

L2 link restart
^^^^^^^^^^^^^^^

The block holds ``l2_link_active`` low while the core is in reset and for at least 32 cycles after the reset has ended. Only then does it look at ``l2_link_clear``. When it sees ``l2_link_clear`` high, it raises ``l2_link_active``, which then stays high until the next core reset, and grants its eight fill credits. The block's request credit count is held at zero while ``l2_link_active`` is low, so a credit pulse that arrives during a reset or the wait after it is dropped.

L2 must keep these rules for the restart to be safe.

- L2 lowers ``l2_link_clear`` within 16 cycles of seeing ``l2_link_active`` high. A lowering that is still due must be made before L2 raises the clear again.
- L2 raises ``l2_link_clear`` only after it has seen ``l2_link_active`` low and has then discarded every response to this core and zeroed its credit counters for it.
- L2 grants request credits only while it sees ``l2_link_active`` high.
- L2 sends no fill beat while it sees ``l2_link_active`` low, and never a beat for an id that has no open request.
- The round trip from ``l2_link_active`` leaving the block to the answer on ``l2_link_clear`` reaching it is at most 16 cycles.

The 32-cycle wait covers the case in which a short core reset comes right after the link came up, while ``l2_link_clear`` is still high from the previous handshake. By the end of the wait L2 has lowered that old clear, so any high clear that the block sees belongs to the current restart.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ahb_hsel``
     - 1
     - in
     - Slave select
   * - ``ahb_haddr``
     - 32
     - in
     - Address. Bits 11:0 select the register, higher bits are ignored
   * - ``ahb_htrans``
     - 2
     - in
     - Transfer type. NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - 1
     - in
     - Write
   * - ``ahb_hsize``
     - 3
     - in
     - Transfer size. Only 3'b010 (word) is accepted
   * - ``ahb_hburst``
     - 3
     - in
     - Burst type, ignored
   * - ``ahb_hprot``
     - 4
     - in
     - Protection, ignored
   * - ``ahb_hwdata``
     - 32
     - in
     - Write data
   * - ``ahb_hready``
     - 1
     - in
     - Previous transfer complete
   * - ``ahb_hreadyout``
     - 1
     - out
     - Slave ready
   * - ``ahb_hrdata``
     - 32
     - out
     - Read data
   * - ``ahb_hresp``
     - 1
     - out
     - 0 OKAY, 1 ERROR

The slave follows AHB-Lite. A transfer is taken in a cycle with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high. Word transfers to the register map complete with no wait state. A transfer with any other size, or to an address that is not word aligned or that lies outside 0x000 to 0x05C, gets the two-cycle ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high), and a write is then ignored. Reserved words inside the map read 0 and ignore writes.

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5654_0100
     - Block identifier and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - Bit 0 enable. Other bits read 0
   * - 0x008
     - ``COMMAND``
     - WO
     - 0x0000_0000
     - Bit 0 starts invalidate-all, bit 1 starts MBIST. Reads 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x0000_0000
     - Bit 0 invalidate busy, bit 1 MBIST busy, bit 2 configured, bit 3 link active
   * - 0x010 + 8n
     - ``SPARSE_BASE_n``
     - RW
     - 0x0000_0000
     - Bit 31 range enable, bits 28:0 first block of range n (n = 0 to 3)
   * - 0x014 + 8n
     - ``SPARSE_LIMIT_n``
     - RW
     - 0x0000_0000
     - Bits 28:0 last block of range n, inclusive
   * - 0x030 to 0x03C
     - reserved
     - 
     - 
     - Reads 0
   * - 0x040
     - ``MBIST_STATUS``
     - RO
     - 0x0000_0000
     - Bit 0 busy, bit 1 done, bit 2 pass, bit 3 fail, bits 13:8 first failing macro
   * - 0x044
     - ``MBIST_FAIL_LO``
     - RO
     - 0x0000_0000
     - Failing-macro map, macros 31 to 0
   * - 0x048
     - ``MBIST_FAIL_HI``
     - RO
     - 0x0000_0000
     - Failing-macro map, macros 35 to 32 in bits 3:0
   * - 0x04C
     - reserved
     - 
     - 
     - Reads 0
   * - 0x050
     - ``HIT_COUNT``
     - RO
     - 0
     - Requests that needed no L2 request of their own
   * - 0x054
     - ``MISS_COUNT``
     - RO
     - 0
     - Requests that needed an L2 request of their own
   * - 0x058
     - ``STRAY_FILL_COUNT``
     - RO
     - 0
     - Fill beats dropped because their id was not open
   * - 0x05C
     - reserved
     - 
     - 
     - Reads 0

Bits not named read 0 and ignore writes. ``ahb_hrdata`` is 0 outside the data phase of a read.

A block is 16 lines, and a range names line address bits 32:4. A line address ``a`` is sparse when some range n has its enable set and ``SPARSE_BASE_n[28:0] <= a[32:4] <= SPARSE_LIMIT_n[28:0]``.

A request counts as a miss when the slice had to send an L2 request for it: a new line, a sector miss, or sectors merged into a pending sparse request. Every other accepted request counts as a hit, including one that waits for another request's fill. The three counters wrap at 2^32 and are cleared by a core reset, not by a fabric reset.

Configuration and status timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The core domain receives ``CTRL`` and the sparse ranges through a transfer that repeats continuously, and reports its status and counters back the same way. A register write takes effect in the core within 40 ``clk`` cycles after its AHB data phase. ``STATUS.configured`` is 0 from a write to ``CTRL`` or a sparse range until the core holds the written value, and is 0 while the core is in reset or has not yet received a copy since its reset. A counter or status read can lag the core by up to 40 ``clk`` cycles. After a fabric reset, ``STATUS`` bits 2 and 3 and the counters read 0 until the first status transfer, at most 40 ``clk`` cycles after the reset ends.

Writing 1 to ``COMMAND`` bit 0 sets ``STATUS`` bit 0 in the same write, and writing 1 to bit 1 sets ``STATUS`` bit 1 and ``MBIST_STATUS.busy`` and clears ``MBIST_STATUS`` bits 3:1 in the same write. A busy bit clears only after the core has received that command and completed it. A read issued right after the write therefore already returns busy.

Invalidate-all
^^^^^^^^^^^^^^

Invalidate-all stops the crossbar from granting, lets each slice finish every request it has accepted together with their fills, then marks every line invalid and frees every segment, and reopens. After ``STATUS`` bit 0 reads 0 again, no line that was held before the command is held any more. A request accepted after that read therefore misses, unless a request accepted earlier has fetched the same line again. A request accepted between the write and that read, or waiting in a port buffer, may hit or miss, which is free. Its data is correct either way.

MBIST
^^^^^

MBIST start drains the slices in the same way, then tests all 36 macros at once with March C- in two data backgrounds (solid and checkerboard), at the core clock. It ends with each slice walking its tags invalid and freeing every segment, and ``MBIST_STATUS`` shows done only after every slice has finished that walk, so every line is invalid and every segment free when done is read. Done comes with either pass, or fail with the failing-macro map and the code of the first failing macro. Requests that wait while MBIST runs are served after it, as misses.

.. list-table::
   :header-rows: 1

   * - Register
     - Offset
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - ``COMMAND``
     - 0x008
     - 1
     - MBIST start
     - WO
     - 0
     - Writing 1 starts a run. Written only while busy is 0
   * - ``STATUS``
     - 0x00C
     - 1
     - MBIST busy
     - RO
     - 0
     - The same bit as ``MBIST_STATUS.busy``
   * - ``MBIST_STATUS``
     - 0x040
     - 0
     - busy
     - RO
     - 0
     - Set by the start write, cleared once the core has finished the run and its result is loaded
   * - 
     - 
     - 1
     - done
     - RO
     - 0
     - The last run completed. Cleared by the start write
   * - 
     - 
     - 2
     - pass
     - RO
     - 0
     - The last run completed and no macro failed. Cleared by the start write
   * - 
     - 
     - 3
     - fail
     - RO
     - 0
     - The last run completed and at least one macro failed. Cleared by the start write
   * - 
     - 
     - 13:8
     - first
     - RO
     - 0
     - Code of the first failing macro, 0 after a pass
   * - ``MBIST_FAIL_LO``
     - 0x044
     - 31:0
     - map
     - RO
     - 0
     - Bit c set when the macro of code c failed, codes 31 to 0. All 0 after a pass
   * - ``MBIST_FAIL_HI``
     - 0x048
     - 3:0
     - map
     - RO
     - 0
     - The same for codes 35 to 32

The other bits of these registers read 0. The start write clears done, pass and fail, but ``first`` and the map keep the previous run's result until the new run's result is loaded, so they are read only after done.

When several macros fail, the first failing code is the lowest code among those that failed at the earliest failing read. In the checkerboard background adjacent bits of every word differ, and each bit alternates between adjacent addresses, so a short between neighbouring bits of any word is reported.

Macro codes
"""""""""""

The code of a macro is 9s + m for slice s (0 NW, 1 NE, 2 SW, 3 SE) and local index m. The path is the instance under the slice instance, the same in the RTL and in the netlists (``u_slice_ne.u_data.u_side.u_macro`` in the RTL is ``u_slice_ne/u_data.u_side.u_macro`` in the top's netlist).

.. list-table::
   :header-rows: 1

   * - m
     - Macro
     - Master
     - Path under the slice
     - ``u_slice_nw``
     - ``u_slice_ne``
     - ``u_slice_sw``
     - ``u_slice_se``
   * - 0
     - Tag array, way 0
     - ``fakeram_32x46``
     - ``u_tag.g_tag[0].u_tag.u_macro``
     - 0
     - 9
     - 18
     - 27
   * - 1
     - Tag array, way 1
     - ``fakeram_32x46``
     - ``u_tag.g_tag[1].u_tag.u_macro``
     - 1
     - 10
     - 19
     - 28
   * - 2
     - Tag array, way 2
     - ``fakeram_32x46``
     - ``u_tag.g_tag[2].u_tag.u_macro``
     - 2
     - 11
     - 20
     - 29
   * - 3
     - Tag array, way 3
     - ``fakeram_32x46``
     - ``u_tag.g_tag[3].u_tag.u_macro``
     - 3
     - 12
     - 21
     - 30
   * - 4
     - Data segment macro 0, bits [63:0] of each segment
     - ``fakeram_256x64``
     - ``u_data.g_data[0].u_data.u_macro``
     - 4
     - 13
     - 22
     - 31
   * - 5
     - Data segment macro 1, bits [127:64] of each segment
     - ``fakeram_256x64``
     - ``u_data.g_data[1].u_data.u_macro``
     - 5
     - 14
     - 23
     - 32
   * - 6
     - Data segment macro 2, bits [191:128] of each segment
     - ``fakeram_256x64``
     - ``u_data.g_data[2].u_data.u_macro``
     - 6
     - 15
     - 24
     - 33
   * - 7
     - Data segment macro 3, bits [255:192] of each segment
     - ``fakeram_256x64``
     - ``u_data.g_data[3].u_data.u_macro``
     - 7
     - 16
     - 25
     - 34
   * - 8
     - Side array
     - ``fakeram7_256x32``
     - ``u_data.u_side.u_macro``
     - 8
     - 17
     - 26
     - 35

Run procedure
"""""""""""""

1. Write 0x0000_0002 to ``COMMAND``. A read right after the write returns ``MBIST_STATUS`` with busy set and done, pass and fail clear, and ``STATUS`` bit 1 set.
2. Poll ``MBIST_STATUS`` until done is 1. During the run exactly one of busy and done is set.
3. Read pass and fail. After a fail, read ``first`` and the map in ``MBIST_FAIL_LO`` and ``MBIST_FAIL_HI``.

March C- takes 2,560 ``clk`` cycles in each background (256 + 4 x 512 + 256 operations, one a cycle), 5,120 for both, and the drain, the closing tag walk and the crossings of the command and the result add the rest. A run takes about 5,200 ``clk`` cycles from the ``COMMAND`` write to the read that returns done (bench figure ``mbist_cycles``), against the specification's 30,000. A core reset during a run ends it, and ``MBIST_STATUS`` then reads done at 0 (see `Clocks and resets`_).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests to one line, on one port or two, in any cycles
     - Both are answered with the line's data. The line takes one way and L2 sees one request for it
   * - Requests to different lines of one set
     - Each line takes its own way. A line held in the set is not fetched again while it stays valid
   * - A miss in a set whose four lines are valid and none pending
     - It replaces the line picked by a pseudo-LRU tree per set, which every hit, and every miss when it takes its way, updates. After four lines of a set are missed in the order A, B, C, D, a fifth line replaces A. If A and then B are hit before the fifth line misses, it replaces C. If A and then C are hit, it replaces B
   * - A request to a line whose fill is still in flight
     - It waits for that fill and sends no request of its own if the fill brings its sectors
   * - A sparse request for sectors that a pending sparse request to the same line lacks
     - The sectors are merged into the pending request, or fetched by a later sector request after the fill. Which of the two is free
   * - A request to a sparse line that was partly filled, whether or not the request is sparse now
     - The request fetches the sectors that it asks for and the line lacks. The data is always the line's
   * - A request whose sparse range changes while it waits
     - It takes the ranges in force in the cycle in which its port accepted it
   * - More lines in use than a slice's 256 segments hold
     - Older lines are evicted to make room. No request waits for ever
   * - Fill beats of two requests on the link
     - Any interleaving is taken
   * - A fill beat for an id that is not open
     - Dropped and counted
   * - Invalidate-all or MBIST start while requests are in flight
     - Every accepted request is answered. See `Invalidate-all`_ and `MBIST`_
   * - A register write and a request in flight
     - The request takes the configuration in force when it passes the crossbar
   * - AHB writes and reads to one register
     - A read returns the last written value. The core sees the writes in order

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable. 0 in functional operation
   * - ``test_mode``
     - 1
     - in
     - Test mode. Bypasses the reset synchronizers. 0 in functional operation
   * - ``scan_in``
     - SCAN_CHAINS
     - in
     - Chain inputs. The spine's chains come first, then each slice's in slice order
   * - ``scan_out``
     - SCAN_CHAINS
     - out
     - Chain outputs, in the same order

Scan flops shift on ``clk`` for the core chains and on ``hclk`` for the fabric chains, at 10 ns in shift mode. The chain counts are in the package ``vinson_tc_pkg``.
