Interface of the event router
=============================

The block takes address-event words from the camera receiver on ``cam_clk``, maps each event to a pixel
region and a replica core, reads up to eight target records and writes one neuron address per target into
the queue of the neuron core that serves it. The queues drain on eight 32-bit channels on ``core_clk``.
Configuration arrives in-band on the camera link as tagged packets, and read-back answers and rate reports
leave on the status stream. This note gives everything seen at the ports and registers. The internal
structure is in the specification.

Ports
-----

Every output comes straight from a register. Every transfer is a valid/ready handshake: a word moves at each
rising edge of its clock at which valid and ready are both high. A sender keeps valid and data steady until the
word has moved. While ``chN_valid`` or ``st_valid`` is low, its data holds the last value.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``cam_clk``
     - in
     - 1
     -
     - camera receiver clock, 100 MHz, asynchronous to ``core_clk``
   * - ``cam_rst_n``
     - in
     - 1
     -
     - camera domain reset, active low, asynchronous
   * - ``cam_valid``, ``cam_data``
     - in
     - 1, 32
     - cam_clk
     - camera link word
   * - ``cam_ready``
     - out
     - 1
     - cam_clk
     - the ingress FIFO has room for a word at this edge
   * - ``st_valid``, ``st_data``
     - out
     - 1, 32
     - cam_clk
     - status stream word
   * - ``st_ready``
     - in
     - 1
     - cam_clk
     - the receiver takes the status word at this edge
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core domain reset, active low, asynchronous
   * - ``chN_valid``, ``chN_data``
     - out
     - 1, 32
     - core_clk
     - queue word for neuron core N (N = 0 to 7)
   * - ``chN_ready``
     - in
     - 1
     - core_clk
     - core N takes the word at this edge
   * - ``chN_ack``
     - in
     - 1
     - core_clk
     - core N has taken a barrier marker (one cycle high for each marker)
   * - ``test_mode``
     - in
     - 1
     -
     - test mode (scan and BIST), static in functional mode
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chains 0 to 7 (chains 0 to 6 on ``core_clk``, chain 7 on ``cam_clk``)
   * - ``bist_start``
     - in
     - 1
     - core_clk
     - a rising edge with ``test_mode`` high starts the memory BIST
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - core_clk
     - BIST finished, and at least one macro failed

Camera link words
-----------------

Bit 31 tells an event from a configuration word.

.. list-table:: Event word (bit 31 = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 30:21
     - x, 0 to 1023
   * - 20:11
     - y, 0 to 1023
   * - 10
     - polarity
   * - 9:0
     - timestep tick, wrapping

.. list-table:: Configuration header (bits 31:30 = 11)
   :header-rows: 1

   * - Bits
     - Field
   * - 29:26
     - opcode
   * - 25:23
     - length, the number of payload words that follow
   * - 22:12
     - reserved, write 0
   * - 11:0
     - operand

A payload word has bits 31:30 = 10 and carries data in bits 29:0.

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 8 22 8 22 40

   * - Code
     - Name
     - Length
     - Operand
     - Action
   * - 1
     - ``REMAP_WRITE``
     - 1
     - region in 7:0
     - write payload bits 15:0 into the remap entry
   * - 2
     - ``REMAP_READ``
     - 0
     - region in 7:0
     - answer the remap entry
   * - 3
     - ``RECORD_WRITE``
     - 1
     - row in 11:3, record in 2:0
     - encode payload bits 25:0 as a target record and write it
   * - 4
     - ``RECORD_RAW_WRITE``
     - 2
     - row in 11:3, record in 2:0
     - write the 32-bit codeword as given, low half from bits 15:0 of the first payload word and high half from
       bits 15:0 of the second (for error injection)
   * - 5
     - ``RECORD_READ``
     - 0
     - row in 11:3, record in 2:0
     - answer the decoded record with its error flags
   * - 6
     - ``RATE_READ``
     - 0
     - region in 7:0
     - answer the region's count in the current timestep
   * - 7
     - ``REGISTER_WRITE``
     - 1
     - register in 3:0
     - write payload bits 15:0 into the register
   * - 8
     - ``REGISTER_READ``
     - 0
     - register in 3:0
     - answer the register

A packet takes effect in the slot of its last word: the header for length 0, else the last payload word.
Opcodes 0 and 9 to 15, and a header whose length differs from the opcode's, make a bad packet. Its payload words
are consumed, it has no effect, and ``BAD_PACKETS`` counts it in the slot of its last word. A bad packet that is
aborted counts only as aborted. Reserved header bits and operand bits above each operand field are ignored.

Packet framing
~~~~~~~~~~~~~~

- A header opens a packet that expects the number of payload words given by its length.
- A payload word with no open packet is an orphan. It is dropped and ``ORPHAN_PAYLOADS`` counts it.
- An event or a header that arrives while a packet is open aborts that packet, which then has no effect, and
  ``ABORTED_PACKETS`` counts it. The event or header is then taken as usual.
- The reset that clears the core side of the ingress FIFO (a reset of either domain) also closes an open packet
  without counting it.

Tables
------

Regions and remap entries
~~~~~~~~~~~~~~~~~~~~~~~~~

The region of an event is ``{y[9:6], x[9:6]}`` (y in the high nibble), one of 256 tiles of 64 x 64 pixels. The
pixel's position inside its tile is ``x_local = x[5:0]`` and ``y_local = y[5:0]``. The remap table has one
16-bit entry per region.

.. list-table:: Remap entry
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - fan-out row, 0 to 511
   * - 11:9
     - replica core
   * - 12
     - pinned, which keeps the balancer from moving the region
   * - 15:13
     - spare, stored and read back

Target records
~~~~~~~~~~~~~~

A fan-out row holds eight target records. Record n of row r is lane n's target. The record's 26 data bits are:

.. list-table:: Record data
   :header-rows: 1

   * - Bits
     - Field
   * - 25
     - valid
   * - 24:22
     - core offset
   * - 21:6
     - neuron base
   * - 5:3
     - kernel shift s, 0 to 7
   * - 2:0
     - kernel width code w, width = 8 (w + 1), so 8 to 64

For a valid record the target core is ``(replica + offset) mod 8`` and the neuron address is

``base + ((((y_local >> s) * width + (x_local >> s)) << 1) | polarity)``, modulo 2^16.

Each record is stored as a 32-bit SEC-DED codeword ``c``. Bits ``c[1]`` to ``c[31]`` form a Hamming code
with the check bits at positions 1, 2, 4, 8 and 16 and the data bits d0 to d25 at the other positions (3, 5, 6, 7,
9 to 15, 17 to 31) in ascending order. Check bit ``c[2^k]`` is the XOR of every other ``c[i]``, i from 1 to
31, whose index has bit k set. ``c[0]`` is the XOR of ``c[1]`` to ``c[31]``, so the whole word has even parity.

On a read, the syndrome is the XOR of the indices i (1 to 31) of the set bits ``c[i]``, and the parity is the
XOR of all 32 bits.

.. list-table:: Decoding
   :header-rows: 1

   * - Syndrome
     - Parity
     - Outcome
   * - 0
     - 0
     - no error
   * - any
     - 1
     - single error at position syndrome (0 means ``c[0]``), corrected, counted in ``ECC_CORRECTED``
   * - not 0
     - 0
     - double error, uncorrectable, counted in ``ECC_UNCORRECTABLE``; an event then treats the record as not valid

Every lane decodes its record on every routed event, valid or not, and each lane's error counts once, so one
event can add up to eight. Nothing is written back, so a stored error counts again on every event that reads it.

Rate counts
~~~~~~~~~~~

Each routed event adds one to its region's count in the current timestep, saturating at 65,535. The barrier
that closes a timestep starts every count again from zero. ``RATE_READ`` answers the count at the read's slot.
A count never reads the memory's contents from before a reset or a barrier.

Event routing
-------------

An event is routed only while ``CONTROL.route_enable`` is set. Otherwise it is dropped and counted in
``EVENTS_DROPPED``. Like any event it still aborts an open packet, and it changes nothing else. After a core reset routing is disabled, so the host configures
the tables first.

For a routed event the block:

1. finds its region and reads the remap entry,
2. reads the eight records of the entry's fan-out row,
3. for each valid record (lane order 0 to 7) writes one queue word into the target core's queue,
4. adds one to the region's rate count.

A record that is not valid, or uncorrectable, gives no word. ``EVENTS_ROUTED`` counts routed events.

Latency from the core-side ingress register to the queue write is at most 8 ``core_clk`` cycles when no
queue is full and no earlier event needs a second crossbar cycle. This includes the event that opens a
timestep. The ingress register is not seen at the ports, and there the event that opens a timestep leaves one
``core_clk`` cycle later than it would without the tick change, because its barrier token takes the ingress
register in the cycle before it. Throughput is one event per core cycle when every event's targets go to different cores, which
covers one event per ``cam_clk`` cycle at full fan-out. An event takes as many crossbar cycles as its largest
number of targets on one core.

Queue words
~~~~~~~~~~~

.. list-table:: Channel word (``chN_data``)
   :header-rows: 1

   * - Bits
     - Event word
     - Barrier marker
   * - 31
     - 0
     - 1
   * - 30:26
     - 0
     - 0
   * - 25:16
     - tick of the event
     - tick of the timestep that the marker closes
   * - 15:0
     - neuron address
     - 0

Order on a channel: words leave in the order in which they were written. Events are written in arrival order.
The targets of one event that share a core are written in lane order in consecutive crossbar cycles. The marker
of a barrier follows every word of the timestep it closes and precedes every word of the next, in all eight
queues. Each queue holds 256 words, and the channel's output register and a two-word prefetch hold up to three
more.

Timesteps and barriers
----------------------

The block keeps the current tick and a flag that says whether it is known. A core reset clears the flag. The
first routed event after that sets the tick without a barrier. A routed event whose tick differs from the
current tick closes the timestep: a barrier slot goes ahead of it, and the event then sets the current tick.

The barrier slot:

- writes a marker into all eight queues in one crossbar cycle, waiting until all eight have room,
- restarts the rate counts,
- takes a snapshot for the balancer (below),
- applies a move that is ready (below),
- sends a rate report when ``CONTROL.report_enable`` is set.

Acknowledges
~~~~~~~~~~~~

Core N raises ``chN_ack`` for one cycle for each marker that it has taken, at an edge after the marker's
transfer edge. The block keeps ``outstanding[N]``, the markers handed over on channel N minus the acknowledges.
An acknowledge at an edge where ``outstanding[N]`` (before that edge's hand-over) is zero is stray: it is
ignored and counted in ``STRAY_ACKS``. ``outstanding[N]`` saturates at 255. The event path never waits for acknowledges.

Balancer
~~~~~~~~

While ``CONTROL.balance_enable`` is set, the balancer moves the hottest region of a timestep to the least-loaded
core once every core has acknowledged that timestep's marker.

- The hottest region of a timestep is the region with the highest count among events whose remap entry was not
  pinned. On each such event the region's whole count in the timestep, pinned events included, is compared with
  the hottest region's count at its last unpinned event (that event included), and only a greater count
  replaces it, so on a tie the
  region that reached that count first wins.
- The load of core N is the number of event words written into queue N in the timestep, saturating at 65,535.
  The least-loaded core is the one with the smallest load, the lowest index on a tie.
- A barrier takes a snapshot (hottest region and loads) when no snapshot is pending. Otherwise it takes none,
  and ``SNAPSHOTS_SKIPPED`` counts it.
- With a snapshot taken at marker t, ``need[N]`` is set to the markers of core N written or handed over but not
  acknowledged, marker t included. Each acknowledge of core N lowers ``need[N]``. When every ``need[N]`` is zero,
  the move (hottest region to least-loaded core) is ready. With the last acknowledge sampled at ``core_clk``
  edge E, a barrier whose slot ends at edge E+2 or later finds the move ready, or a snapshot without a move
  released, and one whose slot ends at edge E+1 or earlier finds the old state. An ``ACK_STATE`` read whose slot
  ends at edge E+2 or later shows bit 9 set, and bit 8 of a snapshot without a move clears for a read whose slot
  ends at edge E+3 or later.
- A ready move is applied in the slot of the next barrier. It writes only the replica bits of the region's remap
  entry, and ``MOVES_APPLIED`` counts it. Events after that barrier use the new replica, so no timestep sees a
  region served by two replicas. The snapshot is then released.
- In one barrier slot a ready move is applied first, which releases its snapshot, so the same slot can take the
  next snapshot. A move counts even when the region already sits on the least-loaded core.
- A timestep with no unpinned routed event gives no move, and its snapshot is released once acknowledged.
- A ``REMAP_WRITE`` to the region of a pending snapshot cancels its move, ready or not, so the host's write wins.
  ``MOVES_CANCELLED`` counts it, and the snapshot is released.
- A ``REMAP_WRITE`` to the region that is hottest so far in the running timestep blocks that region's move. If it
  is still the hottest at the barrier, the snapshot carries no move and ``MOVES_CANCELLED`` counts it. A region
  that later passes its count becomes the hottest and clears the block. More events to the blocked region keep
  it blocked. The block counts in ``MOVES_CANCELLED`` only at a barrier that takes a snapshot. This keeps a
  region that the host pins during its hottest timestep in place.
- A snapshot that carries no move because its region was blocked is held until every core has acknowledged, like
  a timestep without an unpinned event. A later ``REMAP_WRITE`` to that region neither cancels nor counts.
- While ``balance_enable`` is clear no snapshot is taken, nothing is counted in ``SNAPSHOTS_SKIPPED``, and a ready
  move is dropped at the next barrier without being counted.

A core must acknowledge a marker within 8 ``core_clk`` cycles of taking it, or not at all if it is reset in
between. A core that is reset after taking a marker never acknowledges it, so its ``outstanding`` stays one too
high. Moves then wait, or come one barrier late, until the host clears the count by writing a 1 to that core's
bit of ``ACK_STATE`` while it holds the core in reset, and only then. The write cannot pass an event that waits
for the held core's queue, so the host first stops events on the link and waits for the answer of a read sent
after them, with the core still taking words, and only then holds the core in reset for the write. The write sets ``outstanding[N]`` to
zero and lowers ``need[N]`` by the old ``outstanding[N]``, so markers still in the queue keep their need. A core
reset of the router clears every count, and acknowledges that arrive while it is in reset are ignored. With the
8-cycle rule and a reset of at least 8 cycles, an acknowledge from before a router reset can never count for a
later marker. While routing is disabled no event is routed, so no barrier is issued.

Registers
---------

Sixteen 16-bit registers are written by ``REGISTER_WRITE`` and read by ``REGISTER_READ``. Counters saturate at
65,535. A core reset clears every register, and writing 1 to ``CONTROL.clear_counters`` clears the counters
(addresses 4 to 15). Writes to read-only registers are ignored. Registers are read and updated in arrival order, so ``TICK`` shows the last routed event
ahead of the read.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 60

   * - Addr
     - Name
     - Access
     - Content
   * - 0
     - ``CONTROL``
     - rw
     - bit 0 ``route_enable``, bit 1 ``balance_enable``, bit 2 ``report_enable``, bit 3 ``clear_counters``
       (write 1, reads 0), bits 15:4 read 0
   * - 1
     - ``ACK_STATE``
     - rw
     - read: bits 7:0 cores with ``outstanding`` above zero, bit 8 snapshot pending, bit 9 move ready, bits 15:10
       read 0; write: a 1 in bit N sets ``outstanding[N]`` to zero and lowers ``need[N]`` by the old
       ``outstanding[N]``
   * - 2
     - ``BIST_RESULT``
     - ro
     - bits 13:0 fail flag of each macro, bit 14 done, bit 15 any fail
   * - 3
     - ``TICK``
     - ro
     - bits 9:0 tick of the last routed event, bit 10 tick known, bits 15:11 read 0
   * - 4
     - ``EVENTS_ROUTED``
     - ro
     - routed events
   * - 5
     - ``EVENTS_DROPPED``
     - ro
     - events dropped while routing is disabled
   * - 6
     - ``ORPHAN_PAYLOADS``
     - ro
     - payload words with no open packet
   * - 7
     - ``ABORTED_PACKETS``
     - ro
     - packets cut short by an event or a header
   * - 8
     - ``BAD_PACKETS``
     - ro
     - unknown opcode or wrong length
   * - 9
     - ``STRAY_ACKS``
     - ro
     - acknowledges with nothing outstanding
   * - 10
     - ``MOVES_APPLIED``
     - ro
     - moves written into the remap table
   * - 11
     - ``SNAPSHOTS_SKIPPED``
     - ro
     - barriers that took no snapshot because one was pending
   * - 12
     - ``MOVES_CANCELLED``
     - ro
     - moves cancelled by a host remap write
   * - 13
     - ``ECC_CORRECTED``
     - ro
     - single errors corrected (events and ``RECORD_READ``)
   * - 14
     - ``ECC_UNCORRECTABLE``
     - ro
     - double errors found
   * - 15
     - ``REPORTS_DROPPED``
     - ro
     - answers and rate reports dropped (status FIFO without room, or in reset)

Bits that no field names read 0. An ``ACK_STATE`` read shows each of bits 7:0 as it was in some cycle between
the request's transfer on the link and its answer.

Macro index for the BIST flags: 0 remap table, 1 rate table, 2 to 5 banks 0 to 3, 6 to 13 queues 0 to 7.

Status stream
-------------

Bits 31:28 of a status word give its type.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Tag
     - Type
     - Bits 27:0
   * - 1
     - remap entry
     - 23:16 region, 15:0 entry, 27:24 read 0
   * - 2
     - record
     - 27 uncorrectable, 26 corrected, 25:0 record data after correction (as stored when uncorrectable)
   * - 3
     - rate count
     - 23:16 region, 15:0 count, 27:24 read 0
   * - 4
     - register
     - 19:16 address, 15:0 value, 27:20 read 0
   * - 5
     - rate report
     - 27 an unpinned event was routed in the timestep, 26:24 least-loaded core, 23:16 hottest region, 15:0 its
       count at its last unpinned event, that event included (region and count read 0 when bit 27 is 0)

Rate reports are sent whether balancing is on or not. Answers and rate reports leave in the order of their slots.
With ``st_ready`` low the status path holds 19 words: the status FIFO of 16 words, a two-word prefetch and the
``st_data`` output register. A read request waits in the pipeline until
the status FIFO has room for its answer, so an answer is never dropped while the camera domain is running. Rate reports never hold
the pipeline. A report that finds no room is dropped and counted.

A read that waits for room also holds every word behind it, so the camera link stops (``cam_ready`` low) until
the host takes a status word. The host must therefore keep ``st_ready`` independent of ``cam_ready``: it must take
status words while it still has words to send, and never wait for the link to accept its last word before it
raises ``st_ready``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Back-to-back events to one region
     - Every event is counted once. The count read by the next event or by ``RATE_READ`` is exact.
   * - Events to one region across a barrier
     - The first event after the barrier counts 1, whatever the count before it.
   * - A configuration write and an event on the same entry or row
     - Arrival order on the link decides. An event sees every write that arrived before it and none after.
   * - A host remap write and a pending move on the same region
     - The host's write wins and the move is cancelled. A move applied earlier is overwritten by a later host
       write, in arrival order.
   * - Pinning the region that is hottest in the current timestep
     - The pinning write blocks the region's move, so the region stays in place.
   * - Barrier with a full queue
     - The barrier waits until all eight queues have room. Events behind it wait, and the camera link backs up.
   * - An event whose target queue is full
     - The event waits. No word is lost.
   * - Two targets of one event on one core
     - Written in lane order in consecutive cycles.
   * - Stray, missing and late acknowledges
     - A stray one is ignored and counted. A missing one keeps moves waiting until the host clears it. A late one
       counts for the oldest marker outstanding on that channel.
   * - Acknowledge in the cycle of a marker's hand-over
     - It is compared with ``outstanding`` before the hand-over.
   * - Status FIFO full
     - Read requests wait, reports are dropped and counted.
   * - ``CONTROL`` write and events
     - Arrival order. The word after the write sees the new value.
   * - BIST started during traffic
     - The core logic is held in reset for the run. Words in the FIFOs, the pipeline and the queues are lost.

Resets
------

Both resets are asynchronous at the pins and are synchronized in their own domain on assertion as well as on
release. Each clock must run for at least 8 cycles while its reset is low, and may then stop until the reset is
released. In test mode the synchronizers are bypassed.

On a core reset, the core side first refuses every transfer (``cam_ready`` and every ``chN_valid`` low) and
stops every memory access. The camera domain samples ``core_rst_n`` through a synchronizer of its own and reports
back when ``cam_ready`` is low, and only then is the core logic reset, so no word is taken at the camera link
once the core logic is in reset. A core reset or a BIST start therefore resets the core logic only while
``cam_clk`` runs or ``cam_rst_n`` is low. A reset of either domain resets both
sides of both FIFOs by a handshake. The side that is not in reset stops its transfers before either side clears
a pointer that is not zero, and neither side accepts a transfer until both domains are out of reset and each side has seen the
other's release.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Camera reset alone
     - Core reset alone
   * - ``cam_ready``
     - low
     - low
   * - ``st_valid``
     - low, status FIFO emptied
     - low, status FIFO emptied
   * - ``chN_valid``
     - unchanged, queues go on draining
     - low, queues emptied
   * - Ingress FIFO
     - emptied, an open packet is closed
     - emptied, an open packet is closed
   * - Pipeline
     - words past the ingress register finish
     - cleared
   * - Answers and reports
     - dropped and counted while the status FIFO is in reset
     - cleared
   * - Registers, counters, tick, acknowledge counts, snapshot
     - kept
     - cleared (routing disabled)
   * - Remap, record and rate memories
     - kept
     - kept (rate counts read as zero)
   * - BIST result
     - kept
     - cleared

The outputs fall within these bounds of the reset pin's falling edge:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Output
     - ``cam_rst_n``
     - ``core_rst_n``
   * - ``cam_ready``
     - 4 ``cam_clk`` cycles
     - 4 ``cam_clk`` cycles
   * - ``st_valid``
     - 4 ``cam_clk`` cycles
     - 8 ``cam_clk`` cycles
   * - ``chN_valid``
     - not affected
     - 4 ``core_clk`` cycles

Words accepted before ``cam_ready`` falls and status words already pushed may be lost, and ``st_valid`` may fall
without a transfer. Until a reset has been low for four cycles of its clock after power-up, the outputs of that
domain are unknown. A word offered in the first cycle
after a reset ends is accepted as soon as ``cam_ready`` is high, and it is handled like any other word.

Test
----

Scan uses ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``, with eight chains (0 to 6 on ``core_clk``,
7 on ``cam_clk``). In test mode the reset synchronizers pass the reset pins through, so ``core_rst_n`` resets
the core logic at once, without the camera link's stop ahead of it.

Memory BIST runs at ``core_clk`` on all 14 macros at once through their BIST ports. A rising edge of
``bist_start`` while ``test_mode`` is high starts it, and a rising edge during a run, or with ``test_mode`` low,
is ignored. The core logic is held in reset for the whole run by the order of a core reset, so every
``chN_valid`` is low, ``cam_ready`` is low within 3 ``core_clk`` and 4 ``cam_clk`` cycles of ``bist_start``, and
no word is taken at the camera link once the core logic is in reset.

Each macro is run through March C- (write 0; up: read 0 write 1; up: read 1 write 0; down: read 0 write 1; down:
read 1 write 0; read 0) with solid data backgrounds, on both ports of the two-port macros, 512 addresses and 10
operations each. On the two-port macros every read uses both ports at the same address, and the writes use port
B in elements 1, 3 and 4 and port A in elements 2 and 5.

``bist_done`` rises at the 5,137th ``core_clk`` edge after the first edge that samples ``bist_start`` high.
``bist_fail`` then shows whether any macro failed, and ``BIST_RESULT`` holds the flag of each macro.
``bist_done``, ``bist_fail`` and ``BIST_RESULT`` stay until the next start or a core reset. After the run the
tables are undefined and routing is disabled, so the host configures them again. A core reset during a run ends
it: ``bist_done``, ``bist_fail`` and ``BIST_RESULT`` clear, and the tables are undefined.
