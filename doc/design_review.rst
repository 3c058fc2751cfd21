Design review
=============

The plan was reviewed against the requirements before design work started, and again later from a second reading of the plan. Each row is a fault that was shown with a worked case. The fix is in the specification, and the last column names the test or run that covers it. Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A slice holds 64 raw lines (all 256 segments) and has invalid ways. A miss takes an invalid way, so nothing is reclaimed. Its first fill beat finds no free segment, and the forced eviction waits behind that miss in the in-order data stage, so the stuck beat blocks the shared fill buffer for every slice
     - serious
     - A miss reserves its worst-case segments before its L2 request leaves. Forced evictions pass through the hit queue ahead of it. Fills never wait on the pool
     - Bench run ``pool``, pipeline model (fill buffer shared)
   * - Raw line, mask 4'b1000. Sector 3 lies three chain hops from the head, so the first beat came at cycle 14. A compressed line with sub-blocks 6 and 7 in the fourth segment did the same
     - serious
     - Latency counted at the ports. Raw and sparse heads map every sector. Sub-block offsets come from the head's header. The tag compare drives the segment address. Worst case 12 at ``DECODE_TEXELS`` 8, so that 4 stays within 13
     - ``FIGURE hit_latency_cycles`` over every format and first-sector position on every slice, bounded at 13 by a goal
   * - The tag macros keep stale words through reset and MBIST. A request in the first cycle after ``rst_n`` reads a way with ``pending`` set and no miss entry and waits for ever, or hits a stale line whose segments the cleared bitmap has given to a fill
     - serious
     - A 32-set invalidation walk after every reset and every MBIST run, with ``tu_req_ready`` low until it ends
     - Bench runs ``resets`` (access in the first ready cycle) and ``mbist_traffic`` (traffic right after MBIST)
   * - Id 9 asks for line X, ``rst_n`` pulses, the first new miss to line Y takes id 9 again, and X's late fill is stored and returned as Y
     - serious
     - The link restarts by the ``l2_link_active`` and ``l2_link_clear`` handshake. A fill for no open entry is dropped and counted
     - Bench runs ``resets`` (L2 model keeps answering until it sees the handshake) and ``link`` (stray fill), link model
   * - Two ports ask for line X one cycle apart. The second reads the tags before the first's miss writes them, so X gets two ways and two fills
     - serious
     - Tag writes in flight are forwarded into every same-set compare, and a tag write takes its port cycle by a stated stall
     - Bench run ``collide`` (same line and same set in adjacent cycles, victim hits included), pipeline model
   * - R1 misses sector 0 of sparse line X. R2 asks for sector 1 while X is pending and either waits for a fill that never carries its sector, or issues a second miss whose fill overwrites the first's head and loses a segment
     - serious
     - Sectors are merged into the pending entry before its L2 request leaves, otherwise the second request waits for the fill and then extends the head's sector map by a sector miss
     - Bench run ``sparse``, pipeline model
   * - A steady request stream never leaves a slice idle, so invalidate never runs. Caught in a gap, the walk lets a later request hit a line not yet cleared whose segments are already free. MBIST start under traffic drops fill beats
     - serious
     - Stop grants, drain, clear or test, walk the tags, reopen. Busy bits over AHB-Lite. The MBIST select changes only with every macro idle, asserted in the RTL
     - Bench runs ``invalidate`` and ``mbist_traffic`` in mid-traffic, with that assertion
   * - All 1,204 texture-unit wires cross the spine's west mouth and about 1,140 its middle. A 50 um spine offers about 1,700 usable horizontal tracks, a load of 66 to 70 % before clock, scan and local wiring
     - serious
     - Spine about 66 um, slices about 188 x 70 um, die about 411 x 206 um
     - The top's global route with no overflow, and its congestion map read at the first full pass
   * - The side word needed next pointer 8 + header 24 + sparse sector index 2 = 34 bits
     - minor
     - A sparse line's head sector is kept in the tag word's two spare bits, and its other sectors in the head's sector map
     - Tag and side word tables in the specification, bench run ``sparse``
   * - About 600 um of route from the south-west corner to the north-east slice's far macros gives 450 to 500 ps of insertion with stock wires, against 595
     - moderate
     - About 300 ps for trunk and H-tree and 200 ps inside a slice, trunk on M6 and M7 at double width and spacing, slice clock pin at the middle of its spine edge
     - The project's insertion and skew script on the routed design, flat across both levels
   * - The pool has one free segment. A sparse miss to line A, sector 0, reserves it and waits for an L2 credit. A request for sector 1 of A then ORs its sector in with nothing reserved, so L2 returns two sectors for one segment
     - serious
     - A merge is allowed only if one free segment per added sector is reserved in the same cycle. Otherwise the request waits for the fill and issues a sector miss
     - Bench run ``sparse`` (merge with the pool nearly empty), pipeline model
   * - Line A of a sparse range has only sector 0 filled. ``hresetn`` alone pulses, the ranges return to their defaults, and a request for sector 1 of A is no longer sparse, matches the tag, and was taken as a hit on a sector never filled
     - serious
     - Presence is decided on every tag match from the stored sector mask, whatever the current range check says, and an absent sector is fetched by a sector miss
     - Bench runs ``sparse`` (range rewritten while lines are partly filled) and ``resets``
   * - L2 may hold ``l2_link_clear`` high until it next sees ``l2_link_active`` low. A two-cycle ``rst_n`` pulse right after the link came up lets the block see the old high clear, raise active and grant credits that L2 then zeroes, or accept an old response on a reused id
     - serious
     - L2 lowers clear within 16 cycles of seeing active high, and raises it only after a later low and a complete discard. The block keeps active low for 32 cycles after its reset before it samples clear
     - Bench run ``link`` (short core reset right after link-up, stale clear), link model
   * - Software sets enable and a sparse range, then ``rst_n`` alone pulses. Core copies of the configuration reset to defaults while the AHB registers keep their values, so the core stalls or fetches whole sparse lines
     - serious
     - The configuration transfer runs continuously, so the core takes the complete configuration again after every core reset, and ``tu_req_ready`` stays low until it has
     - Bench run ``resets`` (traffic resumes with no register write, sparse ranges still in force)
   * - Software writes invalidate-all and reads its busy bit in the next AHB transfer. The command has not yet crossed to the core, so the read returns 0, and a second MBIST run shows the first run's done and pass
     - serious
     - The AHB write sets busy (and clears MBIST done and pass) in the ``hclk`` domain at once. Busy clears only when the core reports completion of that command
     - Bench runs ``invalidate``, ``mbist`` and ``mbist_traffic`` (busy read in the transfer right after the write)
   * - ``rst_n`` falls just before a ``clk`` edge. The synchronizer clears asynchronously and its output reaches the synchronous-reset flops across the spine untimed, so ``l2_req_valid``, ``l2_fill_credit`` or ``l2_link_active`` can glitch towards the L2, which is not in reset. ``hresetn`` has the same fault towards the bus
     - serious
     - Each reset synchronizer's output passes through two plain flops before any logic uses it, so assertion is launched from the clock and timed like release
     - Timing of the reset flops in every mode (the reset tree is a timed path from the two plain flops), and the structure of the reset path read in the synthesized netlist
   * - The eight-beat fill buffer of the plan never holds more than one beat, because every slice writes a fill beat in the cycle it arrives. Its 2,304 flops and read mux serve no function
     - minor
     - Two entries, with the eight fill credits kept, so L2 still sends one beat a cycle across the round trip
     - Assertion that the buffer never overflows, in every bench run. Bench runs ``link`` and ``workload`` (fills back to back)
   * - A credit pulse from L2 still on the wire during the 32-cycle wait after a core reset was counted, so after the restart the block held one request credit more than L2 and overran L2's request queue
     - serious
     - The request credit count is held at zero while ``l2_link_active`` is low
     - Link model (counterexample with that rule switched off), bench run ``link``
   * - L2 raised ``l2_link_clear`` for a restart before making a lowering it still owed from the previous link-up. Clear then fell and never rose again, so the link stayed down
     - serious
     - L2 rule: a lowering still due is made before clear is raised again
     - Link model, and the bench's L2 model, which keeps the rule
   * - A sector miss on a sparse line with two stored sectors must extend the head's sector map, but the slice control never sees the head's side word and cannot rebuild the segment numbers kept there
     - serious
     - The sector miss sends a map fetch through the hit queue ahead of its own read. The data stage walks it like an eviction and hands its segments to the miss entry, which writes the merged map after the fill
     - Pipeline model (map fetch queued behind its read deadlocks), bench run ``sparse``
   * - Extracting a sub-block and adding its deltas in the one cycle after the segment read missed the period at the slow corner by about 570 ps
     - moderate
     - The delta add moved behind the decompressor register, and sub-block starts of sectors 2 and 3 are summed one cycle later. First sectors 1 to 3 of a compressed line can take one or two cycles more, with the worst case unchanged at 12 (13 at ``DECODE_TEXELS`` 4)
     - ``FIGURE hit_latency_cycles`` (12), the hit latency table of the Interface chapter
