Link model
==========

The L2 link carries miss requests out and fill beats back, each under credits, and restarts after a core reset by the ``l2_link_active`` and ``l2_link_clear`` handshake. The Murphi model ``model/murphi/link.m`` checks this protocol at the level of messages. It is run by ``make model`` (rumur, with the generated C compiled at ``-O2 -mcx16``) and must finish in under five minutes.

Protocol
--------

After its core reset ends, the block keeps ``l2_link_active`` low for at least 32 more cycles. Only then does it sample ``l2_link_clear``, and when it sees it high it raises ``l2_link_active`` and grants its eight fill credits, one a cycle. ``l2_link_active`` then stays high until the next core reset.

While the link is up, L2 grants request credits, and the block spends one on each miss request. The request carries an id (slice and miss entry) that is open from the request until the beat with ``l2_fill_last`` that answers it. L2 answers with beats under fill credits. The block puts each beat whose id is open into its fill buffer, hands it to the slice, and returns one fill credit for every beat that leaves the buffer. Beats of one response come in order, and responses interleave freely.

A beat that arrives while its id is not open is a stray. The block drops it, counts it in ``STRAY_FILL_COUNT`` and returns its credit.

Rules of the block
------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - ``l2_link_active`` is low in core reset and for at least 32 cycles after it
     - Any high ``l2_link_clear`` seen after that belongs to the current restart (see `Stale clear after a short reset`_)
   * - The request credit counter is held at zero while ``l2_link_active`` is low, so a credit pulse that arrives then is dropped
     - L2 has zeroed its side of the count (see `Request credit across a reset`_)
   * - No miss request leaves, and no fill credit is returned, while ``l2_link_active`` is low
     - L2 takes neither while it discards
   * - A fill beat that arrives while ``l2_link_active`` is low is ignored. It is not counted as a stray and gets no credit
     - It belongs to the responses that L2 discards, and L2 has zeroed its fill credits
   * - An id is reused only after the beat with ``l2_fill_last`` for its previous request has been taken
     - Ids are unique among open requests
   * - The open-id table, the fill buffer, the owed fill credits and the request credits are cleared by a core reset
     - L2 discards every response that is still in flight

Rules of L2
-----------

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - Lower ``l2_link_clear`` within 16 cycles of seeing ``l2_link_active`` high
     - Together with the 16-cycle round trip, this keeps an old clear from outliving the block's 32-cycle wait
   * - Make a lowering that is still due before raising ``l2_link_clear`` again, even when ``l2_link_active`` has fallen in the meantime
     - A lowering made after the new raise leaves the block waiting for a clear that never comes (see `Late lowering of clear`_)
   * - Raise ``l2_link_clear`` only after seeing ``l2_link_active`` low and then discarding every response to this core and zeroing both credit counts for it
     - A high clear tells the block that nothing of the previous link is still coming
   * - Grant request credits and send fill beats only while ``l2_link_active`` is seen high
     - 
   * - Never grant more request credits than the request queue holds, and never send a beat without a fill credit
     - 
   * - Never send a beat for an id that has no open request
     - The block cannot tell such a beat from a fill once the id is open again (see `Stray fill on a reused id`_)

Every wire of one direction must have the same latency from register to register. The wire latency out and back, without L2's own reaction time, must be at most 16 cycles.

Model
-----

The model has the block (link state, request credit counter, miss entries, open-id table, fill buffer, owed fill credits) and L2 (serving, discarding or cleared, a lowering of clear still due, request queue, granted request credits, fill credits), joined by one ordered channel in each direction. A message that a side does not expect in its current state is an error. Time is not modelled. The 32-cycle wait appears as its effect under the 16-cycle bounds: the block leaves its wait only when the fall of ``l2_link_active`` has reached L2, L2 has lowered clear for the last rise that it saw, and everything that L2 sent before it saw the fall, or in answer to a rise from before it, has reached the block. L2 marks each such message, and the check needs nothing more.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - Block
   * - Ids
     - 2
     - 16
   * - Lines
     - 2
     - 2^33
   * - Beats per response
     - 1 or 2
     - 1 to 4
   * - Request credits
     - 2
     - up to 16
   * - Fill buffer and fill credits
     - 2
     - 8
   * - Core resets
     - 3, at any point
     - any
   * - Stray beats
     - 1
     - any

Two ids, two lines and two credits are the smallest size at which two misses are open at once, their fills interleave, and a reset hands an id to another line while an old fill for it is still in flight.

The model checks these properties.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - An id is sent only while it is not open, and L2 never holds two requests with one id. A beat is stored only into the entry that asked for it, and a stray beat is never stored
   * - Data
     - A beat never completes a miss for another line, in particular after a reset has reused its id
   * - Order
     - Beats reach their entry in order, and ``l2_fill_last`` marks the line's final beat
   * - Credits
     - No request arrives at L2 without a credit or beyond its queue, no beat arrives without room in the fill buffer, and fill credits add up to the buffer size while both sides are up and the link is quiet
   * - Deadlock
     - No reachable state is stuck, and from every state the link can come back up with every miss answered (a liveness property)

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - Link model as ``make model`` builds it (4 verifier threads)
     - 1,181,585
     - 4,171,637
     - 23 s
     - no error found

What the model leaves out
-------------------------

- Cycle timing. The 32-cycle wait, the 16-cycle round trip and L2's 16-cycle reaction are represented only by the guard on the end of the wait, so the model does not show that 32 cycles are enough. That margin follows from the two 16-cycle bounds, and the tests below exercise it.
- Beat contents. Data, metadata, masks, sectors against segments, and compressed beat counts are reduced to a beat index and a count of one or two.
- The slices and the spine queues. A miss entry is only idle, queued or open, the miss queues and arbiter may send in any order, and the fill buffer hands beats to the slices whenever it holds one.
- The rate of one message per cycle on each wire, and the pipeline stages between the pins and the fill buffer.
- Resets of L2 and fabric resets, neither of which touches the link.

Counterexamples and their tests
-------------------------------

Each counterexample was found while the model was written. The four switches at the top of the model bring each one back when set to false.

Request credit across a reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Switch ``COUNT_CREDITS_ONLY_WHILE_ACTIVE``. L2 grants a request credit, and the block goes into a core reset before the pulse arrives. The pulse reaches the block after the reset but during the wait, and a counter that only the reset clears keeps it. L2 sees the fall of ``l2_link_active``, zeroes its count and raises clear. After the restart the block holds one credit more than L2 granted, and its next request reaches L2 without a credit and overruns the request queue.

Fix: the block holds its request credit counter at zero while ``l2_link_active`` is low. This changes the protocol as first planned, in which only the core reset zeroed the counter.

Test: the testbench's L2 model grants a request credit and delays its pulse by its largest link latency. The core reset is asserted for the shortest time allowed, just after the grant. After the restart, L2's model flags any request beyond the credits that it has granted since it saw ``l2_link_active`` high, and the run sends enough misses to spend every credit.

Stale clear after a short reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Switch ``WAIT_FOR_ROUND_TRIP``. The link comes up and a short core reset follows at once. ``l2_link_clear`` is still high from the handshake just finished, because L2 has not yet seen the rise of ``l2_link_active``. A block that samples clear straight after its reset takes that old high as a new clear and raises ``l2_link_active`` again while beats and credits of the old link are still on their way. The model stops where such an old beat arrives as a stray and the block owes more fill credits than its buffer holds. Other paths raise ``l2_link_active`` while L2 is still discarding, and with a reused id an old beat would be stored as a fill.

Fix: the 32-cycle wait after the core reset, as planned, with L2's 16-cycle rule for lowering clear.

Test: L2's model lowers ``l2_link_clear`` 16 cycles after it sees ``l2_link_active`` high and keeps old responses coming until it sees it low. The core reset is asserted one cycle after ``l2_link_active`` rises, for the shortest time allowed. The model flags a rise of ``l2_link_active`` while it has not cleared, and the run checks every return against the line's current data.

Stray fill on a reused id
^^^^^^^^^^^^^^^^^^^^^^^^^

Switch ``STRAY_ONLY_ON_IDLE_ID``. L2 sends a beat for an id that is not open. Before the beat arrives the slice takes that id for a new miss and its request leaves, so the id is open when the beat comes, and the beat is stored as the new miss's fill. The open-id check catches only a stray whose id is still closed when it arrives, so the stray count is a diagnostic and not a protection.

Fix: none in the block. L2 must never send a beat for an id that it has not been asked for. The testbench's stray beat uses an id of a slice that has no miss in flight and gets no request until the beat has been dropped.

Test: with no request for slice s in flight, the testbench sends one beat with id ``{s, 0}`` and ``l2_fill_last`` high. ``STRAY_FILL_COUNT`` must rise by one, one extra fill credit must come back, and no return beat may appear. Traffic to slice s then resumes and every return is checked.

Late lowering of clear
^^^^^^^^^^^^^^^^^^^^^^

Switch ``LOWER_BEFORE_RAISE``. L2 sees ``l2_link_active`` rise and means to lower clear within its 16 cycles, but a short core reset makes the link fall first. L2 discards quickly and raises clear for the restart, and only then makes the lowering that was still due. The block, still in its wait, ends up seeing clear low, and L2 waits for ``l2_link_active`` to rise. The link stays down for good, which the model reports as a deadlock.

Fix: L2 makes a lowering that is still due before it raises clear again. This is a rule for L2 that the first plan did not state.

Test: L2's model lowers clear as late as its 16 cycles allow, finishes its discard within a few cycles, and the core reset is asserted for the shortest time allowed right after ``l2_link_active`` rises. The link must come up again, and traffic after it must complete.

Fills in flight across a reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This case passes in the model and is listed because the design depends on it. Misses are open and beats are in flight when the core reset comes. The block ignores every beat until its link is up again, and L2 has sent all of them before it raised clear, so none of them reaches a slice.

Test: the run opens misses on every slice, then asserts the core reset while L2's model is sending their beats and keeps sending until it sees ``l2_link_active`` low. After the restart the same lines are requested again, with L2's model changing each line's data between the two requests, and every return must carry the new data. L2's model also checks that its fill credits come back to eight once the traffic ends.
