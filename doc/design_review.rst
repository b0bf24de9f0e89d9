Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it step by step and reported only faults that
they could show with a failing case. Every fix below is in the specification, except where a row says that
a part is open. A second review of the corrected plan found five more cases, listed after the first table.

The table names the run that covers each case. A bench run is a run of the top-level testbench
(``test=NAME``, all passing in ``make bench``), the barrier model and the pipeline model run under
``make model`` (both found no error in the design as specified), and ``check-latency`` is the latency script.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``chN_ready`` registered, the output stage learns one edge late whether its word left. Either valid
       drops every other cycle, so a queue drains at 57.5 M words a second against 100 M written, or a single
       cycle of low ready loses a word, which may be a barrier marker that is then never acknowledged.
     - high
     - ``chN_ready`` and ``st_ready`` enable the load of the output register directly (4.03 ns and 6.20 ns left
       inside the block), with a two-word prefetch behind it.
     - test=backpressure (random single-cycle ready drops on every channel and the status stream), workload run
       (event_rate_meps at least 100 with ready high)
   * - R2
     - A one-bit rate epoch aliases. A region with 5,000 events in one timestep, none in the next and one in the
       third reads 5,000 and is taken as hottest. At power-up about half the entries match the epoch with a
       random count, and forwarding on the address alone carries a count across the barrier.
     - high
     - A 256-bit counted-region vector, cleared by the barrier slot and by the core reset, makes an uncounted
       entry read as zero. Counts saturate at 16 bits, and forwarding treats a write from before the barrier as
       zero.
     - test=rate (hit, idle timestep, hit reads 1; back-to-back events across a barrier; read-back after reset
       from an all-ones memory), pipeline model
   * - R3
     - The hold also dropped MEN on the queues. With queue 3 full, its read port stops, the queue never drains
       and the hold never clears. Or the event in C7, which is not held, loses its eight writes.
     - high
     - The hold gates only ``u_remap``, port A of ``u_rate`` and the four banks. Queue port A follows C7 and
       port B the drain logic.
     - test=backpressure (one core holds ready low until its queue is full, then releases it; an eight-target
       event followed by events with two targets on one core)
   * - R4
     - An event with a new tick waited in the ingress register for its barrier slot, left C0 at e2 and was
       written at e9, one cycle over the limit on every timestep.
     - medium
     - The tick change is seen at the head of the ingress FIFO, and the barrier token is loaded one edge ahead
       of the event. C4 and C5 may merge if a wire stage is needed.
     - check-latency (8 of 8 cycles for ordinary events and for the event that opens a timestep), test=latency
   * - R5
     - A region is the pending move to core 6, and during the next timestep the host writes its entry as
       replica 3, pinned. The move then writes replica 6 into a pinned region and undoes the host's write.
     - medium
     - A remap write to the pending region cancels the move (counted), and a remap write to the region that is
       hottest so far blocks its move. The move writes only the replica bits, through the bit mask.
     - test=barrier (host write to the pending region in the word before the next barrier; pinning the region
       that is hottest, which the barrier model showed needs its own block), test=config
   * - R6
     - A core is reset after taking a marker and never acknowledges it. With C0 held for acknowledges, the
       camera link and configuration stop for ever. After a router reset, a late acknowledge from before it
       counts for the next barrier and stays one ahead.
     - high
     - A per-core count of markers handed over minus acknowledges, never below zero. Stray acknowledges are
       ignored and counted, C0 is never held for acknowledges, a router reset clears the counts, and the host
       clears a lost acknowledge through ``ACK_STATE``, which forgives only the markers already handed over.
     - barrier model (core reset and router reset), test=barrier (stray, missing and late acknowledges at full
       rate), test=reset (acknowledge from before a core reset)
   * - R7
     - With bit 31 alone marking configuration, a camera reset between header and payload leaves C0 waiting for
       a payload. The next header is then written into the remap table and its payload parsed as a header. A
       core reset after a header does the same.
     - high
     - Bit 30 marks a header with the packet length. An orphan payload is dropped and counted, an event or
       header inside an open packet aborts it (counted), and the reset that clears the FIFO's core side closes
       an open packet.
     - test=reset (camera reset between header and payload, core reset after a header, a packet in the first
       cycle after release), test=config (orphans, aborts, bad packets), test=model

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset asserted asynchronously reaches the flops that drive macro address, data and enable pins in the
       middle of a cycle while MEN is high. The macro then sees a changed address or data inside its setup and
       hold window and writes a wrong entry into a remap, record or rate table that must survive the reset.
     - high
     - Each reset is synchronized on assertion as well as release. In the first cycle of a core reset the
       channels refuse transfers and every MEN is forced low, and the camera domain, which samples the core
       reset through its own synchronizer, drops ``cam_ready`` and reports back. The core logic is reset only
       after that report. On release the logic leaves reset first and MEN follows. The FIFOs reset by a
       handshake between the domains.
     - test=reset (each reset alone and both overlapping in mid-traffic, tables read back after the reset, a
       word in the first cycle after each reset ends); test=corereset (core resets and BIST starts at many
       phases with the link busy, ``cam_ready`` within its bound); ``make check-crossing`` (no word taken at the
       camera link while the core logic is in reset, in every bench run); ``make check-reset-handshake``
   * - S2
     - A move was skipped whenever its barrier was not fully acknowledged before the next barrier. A core that
       stays overloaded keeps its queue nearly full, so its acknowledge always comes after the next barrier and
       no move ever happens, which is exactly when balancing is needed.
     - medium
     - A snapshot is kept until every core has acknowledged its marker, and the move is applied at the first
       barrier after that. A barrier that finds a snapshot pending takes none and counts it
       (``SNAPSHOTS_SKIPPED``).
     - barrier model, test=barrier (an overloaded core takes its markers after two later barriers, and the move
       is still applied)
   * - S3
     - Region R is the hottest unpinned region of timestep t, and the host writes its remap entry with another
       replica and the pinned bit set. If only a write to the region of a pending snapshot cancels the move,
       barrier t still takes R, the move is computed after the acknowledges, and barrier t+1 writes a replica
       into R through the bit mask, so R stays pinned to the wrong core. A host write between barrier t and the
       last acknowledge fails in the same way.
     - medium
     - A remap write to the region that is hottest so far in the running timestep blocks its move, so the
       barrier takes a snapshot without a move and counts it in ``MOVES_CANCELLED``. A remap write to the region
       of a pending snapshot cancels the move, whether or not every core has acknowledged, and releases the
       snapshot. The move writes only the replica bits.
     - test=barrier (a write of another replica with the pinned bit to the hot region as the last word of
       timestep t, directly behind the event that opens t+1, and after every core but one has acknowledged,
       each followed by two more barriers with no move of R and the host's entry read back)
   * - S4
     - All eight acknowledge counts are zero when barrier t writes its markers. The marker of core 3 waits
       behind 200 words while the other cores take theirs and acknowledge. If a marker is counted only when it
       is handed over, the count of core 3 is also zero, so the move is computed before core 3 has seen the
       marker. With markers t and t+1 both queued, the acknowledge of t then passes for t+1.
     - high
     - At the snapshot, ``need[N]`` counts every marker of core N that is on its way to the queue, in the queue,
       or handed over and not yet acknowledged, marker t included. Each acknowledge lowers it by one, and the
       move is ready only when all eight are zero, so it waits for the acknowledge of marker t itself.
       ``outstanding[N]`` counts from the hand-over and only tells stray acknowledges apart.
     - test=barrier (core 3 holds ready low with 200 words ahead of its marker and two of its markers queued at
       the snapshot. ``ACK_STATE`` shows the move waiting after the other cores acknowledge, after the older
       marker is acknowledged alone and after marker t is taken, and ready only after its acknowledge)
   * - S5
     - The host holds ``st_ready`` low and sends more read commands than the status FIFO holds. The next answer
       then finds no room and is lost. If the pipeline stalls instead, ``cam_ready`` falls, and a host that
       finishes sending its commands before it raises ``st_ready`` waits for ever.
     - high
     - A read waits in C6 until the status FIFO has room for its answer, with the answers still in flight
       counted, so no answer is dropped while the camera domain runs. The words behind it wait in the pipeline
       and the ingress FIFO, and the link backs up. A rate report never waits, and one that finds no room is
       dropped and counted in ``REPORTS_DROPPED``. The interface note (Status stream) requires the host to
       take status words without waiting for ``cam_ready``, which rules out the deadlock of the second host.
     - test=backpressure (with ``st_ready`` low, 40 events, 24 reads, 30 events, 8 reads and 20 events. The
       link stops with words still to send and takes none for 1,000 cycles, the events ahead of the reads
       reach their channels, nothing behind the waiting read does, and every answer arrives once, in order,
       after ``st_ready`` rises. Before that, 64 barriers send reports into a full FIFO, and the reports that
       never arrive must match ``REPORTS_DROPPED``.), test=reset (reads that wait at a camera reset are dropped
       and counted)

Cancel signals
--------------

These two rows are not review findings. They record two balancer signals of release 1.0.1 that looked
unreachable on reading the RTL, and the proof and run that settled each (see the note Balancer cancel
signals: proof and functional ECO).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - ``cancel1``: a remap write in C1 to the hot region of a barrier that is taken in C2 cancels the move. A
       remap write never follows a barrier directly, and a taken barrier leaves the move pending and not yet
       known, so the term looked unreachable: logic that no test can reach and that serves nothing.
     - low
     - Proved never to assert and removed: from the RTL (release 1.1) and, by a functional ECO, from the
       routed layout of release 1.0.1.
     - ``make formal`` (task ``cancel_prove``, k-induction; ``cancel_cover_cancel1`` unreached; Yosys
       equivalence of release 1.1's RTL with release 1.0.1's with ``cancel1`` at 0), ``make formal-fault``
       (``fault_head`` reaches it once the ingress rule is dropped; the equivalence with it free fails), sign-off's
       equivalence check of the ECO layout against the changed RTL (run 027), ``make feco-fault`` (the
       ECO's proof rejects the opposite constant)
   * - B2
     - ``fill_cancel0``: a remap write in C0 to the hot region of a barrier that is taken in C2 cancels the
       move. No bench run reached it: tied low, all eleven earlier runs still passed.
     - medium
     - None needed: it serves the function (reached in the proof model, also with a move that would otherwise
       be applied), and a bench run now reaches it from the ports.
     - test=cancel (queue 7 full holds the barrier in C0, a camera reset flushes its opening event, the host's
       remap write to the hot region follows; ``MOVES_CANCELLED`` 1, ``MOVES_APPLIED`` 0 and the host's entry
       read back), ``make formal`` (task ``cancel_cover``, and ``cancel_cover_rel11`` on release 1.1's RTL),
       ``make formal-fault`` (``fault_fill``, ``fault_fill_ready``, ``fault_fill_rel11``)
