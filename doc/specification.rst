Specification of the event router
=================================

Sandbag-EVR is the event router and core balancer of the vision processor. It takes address-event words from
the camera receiver at up to one per camera clock cycle, finds the pixel region of each event, reads up to eight
target records, forms one neuron address per target and writes it into the queue of the neuron core that serves
it. Eight queues drain on eight 32-bit channels. The block counts events per region, and at each timestep barrier
it moves the hottest region to the least-loaded replica core.

The block is one flat level, ``evr``, in IHP SG13G2 at 115 MHz. It contains 14 SRAM macros and an estimated
31,700 standard cells at 8 lanes. Everything seen at the ports and registers is specified in the note
"Interface of the event router", which this specification does not repeat. The block is held to these targets.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Core clock, ``core_clk``
     - 115 MHz (8.695 ns), at the slow corner (1.08 V, 125 C) with 5% OCV, hold also at the fast corner
   * - Camera clock, ``cam_clk``
     - 100 MHz (10.0 ns), asynchronous to ``core_clk``
   * - Throughput
     - one event per camera cycle (100 million a second) with eight targets each
   * - Latency, ingress register to queue write
     - at most 8 ``core_clk`` cycles without contention
   * - Clock tree
     - insertion delay at most 3.0 ns, skew at most 0.6 ns, macro clock pins included
   * - Static IR drop
     - at most 2% per rail at 1.25 times the peak-workload power
   * - Supply current density
     - under 70% of the technology's DC limit at 1.25 times the peak-workload power
   * - Outline
     - 1.5:1 rectangle from 53% starting utilization, fixed at RTL freeze: core 2386.56 x 1591.38 um,
       die 2406.72 x 1614.06 um

The RTL is frozen at commit 8b6f94e, the last change to ``rtl/``. A later RTL change needs a reason from a report,
a review finding or a failing test, and is recorded with it.

Words and tables
----------------

Camera link words are address events in the sense of the address-event representation that the chapter
"FPGA-Based Spiking Neural Networks" (Mehrabi and van Schaik, Recent Advances in Neuromorphic Computing) describes
in its section "FPGA evolution and impacts on SNN designs", where event cameras reach an array of neurons over an
address-event bus. An event word carries x, y, polarity and the timestep tick. The chapter gives no bit layout, so
the layout is our own. Bit 31 tells an event from a configuration word, and bit 30 marks a configuration header,
which carries an opcode and a length. The bit fields, opcodes and packet framing are in "Interface of the event
router".

Every event belongs to one of 256 regions of 64 x 64 pixels, ``{y[9:6], x[9:6]}``. The block keeps three tables:

- the remap table, one 16-bit entry per region (fan-out row, replica core, pinned bit),
- the fan-out rows, 512 rows of eight 32-bit target records, each record a (32,26) SEC-DED codeword,
- the rate counts, one 16-bit saturating count per region for the current timestep.

Lane n takes record n of the row, which is half n%2 of bank n/2. For a valid record the target core is
``(replica + offset) mod 8`` and the neuron address is formed from the record's base and kernel fields and the
pixel's position inside its region. The lane count is the parameter ``LANES`` (4 to 8). Throughput needs 8,
because every event of the peak workload has 8 targets, and at two cycles an event the block reaches only
57.5 million events a second.

Pipeline
--------

The camera domain only registers the link, writes the ingress FIFO and reads the status FIFO. Everything else
runs on ``core_clk``. Edge e0 loads the core-side ingress register.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Stage
     - Work
     - Ends at
   * - C0
     - classify the word (event, configuration, tick change), region index, remap and rate read addresses to the
       macro pins
     - e1
   * - C1
     - remap read and rate read (port A), both captured in flops beside the macro pins
     - e2
   * - C2
     - row address to the four banks, rate count plus one with forwarding, written back on port B
     - e3
   * - C3
     - bank read, 256 bits captured beside the bank pins
     - e4
   * - C4
     - SEC-DED check and correction, one decoder per lane
     - e5
   * - C5
     - lane multiply
     - e6
   * - C6
     - lane add, target core, crossbar request and grant
     - e7
   * - C7
     - crossbar select to the write port of each target queue
     - e8 (queue write)

Memories are accessed only in a fixed stage, so accesses occur in arrival order. A configuration write uses
the slot of the last word of its packet, so an event sees every write that arrived before it and none after.
If a wire stage is needed elsewhere, C4 and C5 can be merged (about 5 ns of logic at the slow corner).

Stall and hold
--------------

The stall is a registered hold. C6 decides one cycle ahead whether the next event needs more than one crossbar
cycle (two targets on one core) or whether a target queue lacks room. The hold stops C0 to C6 and drops MEN on
``u_remap``, on port A of ``u_rate`` and on the four banks. A macro with MEN low does no operation and keeps
DOUT (RM_IHPSG13_1P_512x64_c2_bm_bist datasheet, Operation Tables and Timing Diagrams), so the held stage
resumes with the right data.

- The queues are never held. Port A follows the write valid of C7 and port B follows the drain logic. Holding
  them would lose the writes of the event in C7, or stop a full queue from draining, so the hold could never
  clear.
- The rate read-modify-write writes exactly once per event across a hold.
- A barrier slot waits in C6 until all eight queues have room for its marker.
- An event with k targets on one core takes k crossbar cycles, and its targets are written in lane order.

Memories
--------

Each macro sits behind a wrapper (``evr_sram_1p``, ``evr_sram_2p``) that ties A_DLY and B_DLY to 1, joins
BIST_CLK to CLK and exposes the BIST port. Sizes are from the datasheets (Area), and clock to DOUT is the slow
corner Liberty arc (1.08 V, 125 C) at a clock slew up to 0.19 ns and a load up to 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 14 28 18 18 12 10

   * - Instance
     - Macro
     - Use
     - Ports
     - Size (h x w, um)
     - Clock to DOUT (ns)
   * - ``u_remap``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - remap table
     - read per event, configuration and move writes (bit mask)
     - 118.78 x 236.80
     - 4.90 to 5.08
   * - ``u_rate``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - rate counts
     - A read, B write
     - 136.97 x 419.95
     - 4.98 to 5.16
   * - ``u_bank0`` to ``u_bank3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - fan-out rows, two records a word
     - read per event, masked record writes
     - 191.34 x 784.48
     - 6.31 to 6.50
   * - ``u_queue0`` to ``u_queue7``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - core queues
     - A write from the crossbar, B read to the channel
     - 136.97 x 702.83
     - 5.16 to 5.35

The datasheets give 6.37 and 6.48 ns (falling and rising) for a bank, 5.21 and 5.32 ns for a queue, 4.94 and
5.06 ns for the remap macro and 5.03 and 5.14 ns for the rate macro (each datasheet, Timing Characteristics).
The pin figures below are the slow-corner Liberty's, with setup and hold taken as the worst value for clock and
data slews up to 0.19 ns and 0.35 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1P 256x16
     - 1P 512x64
     - 2P 256x16 (each port)
     - 2P 256x32 (each port)
   * - Setup MEN, WEN / REN (ns)
     - 0.72 / 0.40
     - 0.72 / 0.40
     - 0.72 / 0.40
     - 0.72 / 0.40
   * - Setup ADDR / DIN and BM (ns)
     - -0.31 / -0.27
     - -0.31 / -0.52
     - -0.31 / -0.34
     - -0.31 / -0.56
   * - Hold ADDR / DIN and BM (ns)
     - 1.00 / 0.77
     - 1.00 / 1.09
     - 1.00 / 0.85
     - 1.00 / 1.07
   * - Capacitance CLK / ADDR / DIN (fF)
     - 3.8 / 7.7 / 3.6
     - 3.8 / 7.7 / 3.6
     - 3.8 / 13.0 / 4.6 to 5.0
     - 3.8 / 13.0 / 4.6 to 5.0
   * - Energy per read / write (pJ)
     - 11.9 / 15.4
     - 55.9 / 66.3
     - 11.9 / 15.4
     - 22.0 / 28.0

Path budgets
~~~~~~~~~~~~

Each macro interface is budgeted at 8.695 ns with 0.261 ns of setup uncertainty (3%) and the 5% late derate on
the macro's clock to DOUT. The capturing flop (sg13g2_sdfrbp_1) needs about 0.35 ns of setup and launches in
about 0.38 ns at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Interface
     - Arithmetic (ns)
     - Left for wire and skew
   * - Bank read, DOUT to row register
     - 8.695 - 0.261 - 6.50 x 1.05 - 0.35
     - 1.26 ns
   * - Queue read, DOUT to prefetch
     - 8.695 - 0.261 - 5.35 x 1.05 - 0.35
     - 2.47 ns
   * - Remap read, DOUT to C1 flop
     - 8.695 - 0.261 - 5.08 x 1.05 - 0.35
     - 2.75 ns
   * - Rate read, DOUT to C1 flop
     - 8.695 - 0.261 - 5.16 x 1.05 - 0.35
     - 2.67 ns
   * - Flop to MEN or WEN of any macro
     - 8.695 - 0.261 - 0.38 x 1.05 - 0.72
     - 7.31 ns

The bank read leaves about 1.3 ns, and the other reads leave 2.5 to 2.8 ns, so every DOUT goes straight into a
flop beside the pins and the decoders, adders and forwarding start in the next stage. The bank clock pins must
not arrive later than their row registers. On the input side there is ample setup time, but the hold
requirement reaches 1.0 ns at ADDR and 1.1 ns at DIN and BM against a flop launch of about 0.38 ns, so hold
buffers at the macro inputs are expected. The operation tables give no outcome for a read on one port of a
two-port macro and a write to the same address on the other in one cycle (RM_IHPSG13_2P_256x16_c2_bm_bist
datasheet, Introduction and Operation Tables), so the rate pipeline forwards instead of reading such an entry.

Barrier and balancer
--------------------

Timesteps
~~~~~~~~~

C0 keeps the current tick and a flag that says whether it is known. A routed event whose tick differs closes the
timestep. The tick change is seen at the head of the ingress FIFO, and a barrier token is loaded into the ingress
register one edge ahead of the event, so the event that opens a timestep also takes 8 cycles. The barrier slot:

- writes one marker into all eight queues in one crossbar cycle, held until all eight have room,
- clears the counted-region vector, which restarts every rate count,
- applies a ready move in its C1 slot,
- takes a snapshot for the balancer when one is due (below),
- sends a rate report when reports are enabled.

Acknowledges
~~~~~~~~~~~~

A core pulses ``chN_ack`` for one cycle after it has taken a marker from its channel. For each core we keep
``outstanding[N]``, the markers handed over on channel N (valid and ready at an edge) minus the acknowledges,
never below zero. An acknowledge that finds ``outstanding[N]`` at zero, compared before that edge's hand-over,
is stray, so it is ignored and counted in ``STRAY_ACKS``. C0 is never held for acknowledges, so a lost or late
acknowledge cannot stop the camera link or in-band configuration.

Balancer
~~~~~~~~

The balancer works only while ``CONTROL.balance_enable`` is set.

- A barrier takes a snapshot (the hottest unpinned region of the closing timestep and the eight per-core loads,
  the words written into each queue in that timestep) only if no snapshot is pending. Otherwise it takes none,
  and ``SNAPSHOTS_SKIPPED`` counts it. A second review of the plan found that skipping the move whenever the next
  barrier comes first blocks every move while a core stays overloaded, because that core's queue stays nearly full
  and its acknowledge always comes late, which is exactly when balancing is needed. The design therefore keeps the
  snapshot until it is acknowledged.
- With a snapshot taken at marker t, ``need[N]`` is set to the markers of core N that are written or handed over
  but not yet acknowledged, marker t included. Each acknowledge of core N lowers ``need[N]`` and
  ``outstanding[N]``. When every ``need[N]`` is zero, marker t is acknowledged by all cores and the move is
  ready. It takes the hottest region to the least-loaded core (lowest index on a tie).
- A ready move is applied in the C1 slot of the next barrier, whichever barrier comes first after the last
  acknowledge. It is a masked write of the replica bits of the region's remap entry, counted in
  ``MOVES_APPLIED``. Events after that barrier slot use it, so no timestep sees a region served by two replicas.
  The snapshot is then released.
- A timestep without an unpinned routed event gives no move. Its snapshot is still taken and is released by the
  acknowledges.
- A ``REMAP_WRITE`` to the region of a pending snapshot cancels the move (``MOVES_CANCELLED``) and releases the
  snapshot, so the host's write wins. The move writes only the replica bits, so a pinned bit or row written by
  the host is never overwritten.
- In one barrier slot a ready move is applied first, which releases its snapshot, so the same slot can take the
  next one.
- A ``REMAP_WRITE`` to the region that is hottest so far in the running timestep blocks that region's move, so a
  region pinned during its hottest timestep stays in place (the barrier model found the case: the pin lands
  before the snapshot, so cancelling only a pending snapshot missed it).
- A core must acknowledge a marker within 8 cycles of taking it, or never if it is reset in between. A core that
  is reset after taking a marker never acknowledges it, so its ``outstanding`` stays one too high and moves wait
  or come one barrier late. The event path goes on. The host, which resets the core, writes 1 to bit N of
  ``ACK_STATE`` while the core is held in reset. This sets ``outstanding[N]`` to zero and lowers ``need[N]`` by
  the old ``outstanding[N]``, so a marker still in the queue keeps its need (the barrier model found that
  clearing ``need`` outright let a move pass a marker that the core had not yet seen).
- A core-domain reset of the router clears ``outstanding``, ``need``, the snapshot and the pending move, and
  acknowledges that arrive during the reset are ignored. With the 8-cycle rule and a reset of at least 8 cycles,
  a late acknowledge from before the reset finds ``outstanding`` at zero and is counted as stray, so it never
  counts for a later barrier.

The barrier protocol, with a core reset and a router reset, is checked by the barrier model, and the rate
pipeline with the hold and the barrier slot by the pipeline model (``make model``).

Rate counts
~~~~~~~~~~~

Rate entries hold a 16-bit saturating count. A 256-bit counted-region vector in flops beside ``u_rate`` marks
the regions counted in the current timestep. It is cleared by the barrier slot and by ``core_rst_n``, and a clear
bit makes the entry read as zero, so the macro is never cleared and its power-up contents never show. The rate
read at C1 and the write at e3 overlap the next two events, so C2 forwards from both younger writes and treats a
write from before the barrier as zero.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - everything but the camera side, all 14 macros
   * - ``cam_clk``
     - 10.0 ns (100 MHz), asynchronous to ``core_clk``
     - link register, ingress FIFO write side, status FIFO read side

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Mode
     - Use
     - Case analysis
     - Clocks
   * - ``func``
     - functional
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_start`` 0
     - core 8.695 ns, cam 10.0 ns
   * - ``shift``
     - scan shift
     - ``test_mode`` 1; ``scan_en`` asynchronous, bounded at 8.0 ns from the pin
     - both 50.0 ns (20 MHz)
   * - ``bist``
     - memory BIST at speed
     - ``test_mode`` 1, ``scan_en`` 0
     - core 8.695 ns, cam 10.0 ns

Setup uncertainty is 3% of each period in every mode (0.261 ns on ``core_clk``, 0.300 ns on ``cam_clk``,
1.500 ns in shift), and hold uncertainty is 50 ps.

The domains meet in two asynchronous FIFOs with Gray pointers (ingress and status, 32 bits each) and in two-flop
synchronizers (``evr_sync``). Each crossing is bounded by a maximum delay of at most 8.0 ns, below the faster
period, instead of a false path.

Resets
~~~~~~

``core_rst_n`` and ``cam_rst_n`` are active low. Each is synchronized in its own domain on assertion as well as
on release by ``evr_reset_sync`` (two flops sampling the pin, with no asynchronous clear from the pin), because an
asynchronous assertion could reach a macro's pins in the middle of a cycle and corrupt a table that must survive
the reset. In test mode the synchronizer is bypassed to the reset port. Each clock must run for at least 8 cycles
while its reset is asserted.

In the core domain, assertion and release follow a fixed order:

1. In the first cycle of the synchronized reset (``stop``), the channels refuse transfers (every ``chN_valid``
   low from the fourth ``core_clk`` edge after the pin falls) and every macro's MEN is forced low. The camera
   domain samples ``core_rst_n`` through its own two-flop synchronizer (``evr_link_stop``) and drops
   ``cam_ready`` at its third edge, or its fourth when the first sample misses the fall, and in the same edge
   raises its stop acknowledge.
2. The flops that feed macro pins or running logic are reset (``hold``) once the acknowledge has passed a
   two-flop synchronizer into the core domain, so no word is taken at the camera link after the core logic
   reset has begun. This is at least one cycle after ``stop``.
3. On release, the flops leave reset first. ``stop`` and with it the forced MEN end once the acknowledge has
   fallen again, so a later reset never meets an acknowledge left from the earlier one.

The BIST sequencer's soft reset takes the same steps, with its request passed to the camera domain through a
two-flop synchronizer. A core reset therefore completes only while ``cam_clk`` runs or the camera domain is in
reset: once its own reset has taken effect, the camera domain acknowledges, also if its clock then stops. A pulse
on ``core_rst_n`` shorter than the 8 cycles that the pin must stay low can reach the camera domain alone and leave
an acknowledge that a later reset meets, so such pulses are outside the rules.

A reset of either domain resets both sides of both FIFOs by a handshake. The side whose domain is reset stops at
once. The other side learns of it through a two-flop synchronizer and stops, refusing transfers, and only then does
either side clear a pointer that is not zero. Transfers resume only after both domains have released and each side
has seen the other side's release. SRAM contents survive every reset, and ``CONTROL`` comes out of a core reset
with routing disabled until the host has configured the tables.

- A camera reset alone empties both FIFOs and closes an open configuration packet. The core pipeline finishes
  the words already past the ingress register, queues and channels go on, and registers and tables are kept.
  Answers and rate reports that meet the status FIFO in reset are dropped and counted (``REPORTS_DROPPED``).
- A core reset alone empties both FIFOs, the pipeline and the queues, closes an open packet, and clears the
  counters, the acknowledge counts, the snapshot and ``CONTROL``.

A camera reset can meet a barrier token in the ingress register while the event that opens its timestep still
waits at the head of the ingress FIFO. The window is one core cycle, unless the hold keeps the token in C0 as it
does while a queue is full. The FIFO reset loses the event, and we keep the token like every other word past the
ingress register. Its barrier slot writes a marker with the closing tick into all eight queues and does the rest
of its work as usual. C0 took the lost event's tick as its current tick when the token was loaded, but ``TICK``
shows the last routed event, so it still reads the closing tick. Later events with the lost event's tick open no
barrier, and the first of them moves ``TICK``. An event with any other tick closes the lost tick's timestep, so
every queue gets a second marker for a timestep with no routed event, and its rate report shows no hot region.
The host sees the marker but no word of the lost event, and ``EVENTS_ROUTED`` does not count it. The testbench
case ``camreset`` covers both at the channels and in ``TICK``.

A side in reset asserts its clear in every cycle in which it still sees the other side halted, and that view lags
by the synchronizer. A reset that arrives before the handshake of an earlier reset has completed can therefore
assert the clear when the other side has already been released, or has even started transfers again. The pointer
of the side in reset is still zero from the earlier clear, so nothing moves.

Ports and budgets
-----------------

Camera link and status are on the west edge, core channels 0 to 3 on the north and 4 to 7 on the south (in order
west to east), ``core_clk`` and ``core_rst_n`` at the north centre, and the test pins on the east. Inputs are
driven by sg13g2_buf_4 (clocks by sg13g2_buf_8) and outputs carry 20 fF. Budgets count from the mean clock
arrival at the port registers, and what a budget leaves inside the block is the period minus the external delay
and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 26 20

   * - Ports
     - Clock
     - Budget
     - Arithmetic (ns)
     - Left inside
   * - ``cam_valid``, ``cam_data`` in, ``cam_ready`` out
     - cam_clk
     - 4.5 ns
     - 10.0 - 4.5 - 0.300
     - 5.20 ns
   * - ``st_valid``, ``st_data`` out, ``st_ready`` in
     - cam_clk
     - 3.5 ns
     - 10.0 - 3.5 - 0.300
     - 6.20 ns
   * - ``chN_valid``, ``chN_data`` out
     - core_clk
     - 4.8 ns
     - 8.695 - 4.8 - 0.261
     - 3.63 ns
   * - ``chN_ready``, ``chN_ack`` in
     - core_clk
     - 4.4 ns
     - 8.695 - 4.4 - 0.261
     - 4.03 ns
   * - ``bist_start`` in, ``bist_done``, ``bist_fail`` out
     - core_clk
     - 20%, 1.74 ns
     - 8.695 - 1.739 - 0.261
     - 6.70 ns
   * - test pins in shift
     - both, 50 ns
     - 20%, 10.0 ns
     - 50.0 - 10.0 - 1.500
     - 38.5 ns

Every output comes straight from a register, so an output budget holds a clock to Q of about 0.38 ns, an output
buffer and the wire to the pin. Every input other than a ready reaches a register with at most a buffer between.
``chN_ready`` and ``st_ready`` enable the load of their output register directly, so a word moves at every edge
where valid and ready are both high. The 4.03 ns behind ``chN_ready`` then holds an input buffer, the load
multiplexer and the flop setup (about 1.0 ns with derate), and the rest is wire, so the output registers of each
channel are placed at its pins. The queue read takes a cycle, so a two-word prefetch sits behind each channel's
output register. ``cam_ready`` is registered from the ingress FIFO's fill with room for the word in flight.

Floorplan
---------

Core area is sized at 53% starting utilization, defined as standard cells after scan replacement plus macros,
over the core area. The estimate below sized the first floorplan. The outline was fixed at RTL freeze from the frozen
netlist's measured cell area (core 2386.56 x 1591.38 um, see the floorplan notes, Outline).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Count
     - Area (um2)
   * - RM_IHPSG13_1P_256x16_c2_bm_bist, 118.78 x 236.80
     - 1
     - 28,127
   * - RM_IHPSG13_2P_256x16_c2_bm_bist, 136.97 x 419.95
     - 1
     - 57,521
   * - RM_IHPSG13_1P_512x64_c2_bm_bist, 191.34 x 784.48
     - 4
     - 600,410
   * - RM_IHPSG13_2P_256x32_c2_bm_bist, 136.97 x 702.83
     - 8
     - 770,133
   * - Macros
     -
     - 1,456,190
   * - Standard cells after scan replacement (estimate)
     -
     - 570,000
   * - Core at 53%, (1,456,190 + 570,000) / 0.53
     -
     - 3,823,000

A 1.5:1 rectangle of 3.823 mm2 is sqrt(3.823 / 1.5) = 1.596 mm high and 2.395 mm wide. We round it to
2,400 x 1,600 um (3.84 mm2, 52.8%), with the long edges north and south.

- West strip, about 600 um wide, holds the camera side, both FIFOs, configuration, status, the balancer, and the
  remap and rate macros (236.80 and 419.95 um wide). The issue and hold control sits at its east edge.
- The centre band holds the four banks in two rows facing each other (north row R0, south row MX, pins towards
  the centre) across a lane channel of about 300 um. The 256-bit read enters the channel on Metal2 to Metal4.
  Lanes 0 to 3 sit under banks 0 and 1, lanes 4 to 7 over banks 2 and 3, and the crossbar is at the middle of
  the channel.
- The north band holds queues 0 to 3 in two columns of two (q0 and q1 west, q2 and q3 east), pins facing south.
  The crossbar outputs (about 45 nets a queue) and the channel outputs (34 nets a channel) cross the queue and
  bank rows on Metal5 (horizontal) and TopMetal1 (vertical). The south band mirrors it (MX) for queues 4 to 7.
- The east strip, about 150 um wide, holds the BIST sequencer and the test pins.

Vertically the bands take 2 x 2 x 136.97 + 2 x 191.34 + 300 = 1,231 um of the 1,600 um, which leaves 369 um for
halos, the pin channels between stacked queues and the cell rows between bands. Horizontally the centre band is
2,400 - 600 - 150 = 1,650 um wide, and a row of two banks takes 1,569 um of it. That leaves 81 um for the halos
on both sides of and between the banks, which is the tightest fit in the floorplan. A row of two queues takes
1,406 um, which leaves 244 um. Macros get halos and channels wide enough for their pin escape, and soft
blockages keep the placer out of the channel mouths. The macros' signal pins are all on Metal2 along one long
edge, and the macros block Metal1 to Metal4.

Power grid
----------

VDD and VSS each enter at five TopMetal2 taps of the chip, two on each long edge at the quarter points and one at
the centre. On a 2,400 x 1,600 um core these are (600, 0), (1800, 0), (600, 1600), (1800, 1600) and (1200, 800),
measured from the south-west corner. Under each tap we run a vertical TopMetal1 strap pair, widened where current
gathers, over a TopMetal1 and Metal5 mesh that covers the die. Metal5 straps run over the macros and cross their
Metal4 VDD!, VDDARRAY! and VSS! pins, and the Metal1 rails are joined to the mesh by via stacks. Signals use Metal2
to TopMetal1, and nothing of ours is drawn above TopMetal1. Sign-off is given the ten taps as the supply sources on
TopMetal1.

The limit of 2% static drop at 1.25 times the peak-workload power is 2% / 1.25 = 1.6% at the workload's own
power, because static drop is linear in current. At 1.20 V this is 19.2 mV per rail, split as:

- 12 mV in the TopMetal1 and Metal5 mesh,
- 5 mV in the via stacks and Metal1 rails,
- 2.2 mV of margin.

The peak workload is estimated at 120 to 150 mW. The SRAMs take about 80 mW of it, from the typical-corner
Liberty energies at 100 million events a second: one remap read (14.2 pJ), one rate read and one rate write
(14.2 and 18.5 pJ), four bank reads (4 x 68.9 pJ), eight queue writes (8 x 33.5 pJ) and eight queue reads
(8 x 26.0 pJ), 798 pJ an event. At 1.20 V the workload draws 100 to 125 mA per rail, and 125 to 156 mA at
1.25 times, about 31 mA a tap if the five taps share it evenly.

Current density is held under 70% of the DCCURRENTDENSITY AVERAGE of each layer in the technology LEF of the
platform, at 1.25 times the workload power. The cut layers' figure is read per cut.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - DC limit
     - 70% of it
     - Resistance
   * - Metal1
     - 1 mA/um
     - 0.70 mA/um
     - 0.135 ohm/sq
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.40 mA/um
     - 0.103 ohm/sq
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
     - 0.021 ohm/sq
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.28 mA a cut
     - 20 ohm a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.98 mA a cut
     - 4 ohm a cut
   * - TopVia2 (taps)
     - 10 mA a cut
     - 7.0 mA a cut
     - 2.2 ohm a cut

Via4 binds first, because every macro's supply current passes it from the Metal5 straps into the Metal4 pins. A
bank at 1.25 times the workload draws 68.9 pJ x 100 MHz x 1.25 / 1.20 V = 7.2 mA per rail, so it needs at least 7.2
/ 0.28 = 26 cuts per rail. Resistance asks for more. At the workload's own power (5.7 mA per bank), 1 mV of the 5
mV across Via4 needs 20 ohm / (1 mV / 5.7 mA) = 115 cuts per bank and rail. The bank's supply pins are Metal4
straps 2.81 um wide (68 of VSS! across its full height), so one Metal5 strap with two cuts at each crossing gives
136, and we run at least two over each bank. A queue draws 6.2 mA at 1.25 times and needs at least 23 cuts. The
standard cells are far below these figures. Their share of up to 58 mA per rail, spread over about 2.4 mm2, gives
about 14 uA a via stack at a stack pitch of 75 um. A project script checks the density from sign-off's current
files.

Clock tree
----------

``core_clk`` enters at the north centre and runs a trunk to the die centre, then an H-tree to the four quadrants.
All register clock pins and all macro clock pins are balanced together, with the macro pins on the register
tree, not on a separate macro tree. The wrappers join BIST_CLK to CLK, so the tree reaches 46 macro clock pins
(two on each single-port macro, four on each two-port macro, 3.8 fF each), all near the middle of each macro's
pin edge.

- Insertion delay is at most 3.0 ns and skew at most 0.6 ns at every corner, macro clock pins included.
- Bank clock pins must not arrive later than their row registers, because the bank read leaves about 1.3 ns.
- Leaves follow the fanout limit of 8, on clock nets too.
- The neuron cores' port flops share the chip-level branch, and the top is balanced to the same figures.
- ``cam_clk`` has a small tree in the west strip.

Test
----

Full scan uses eight chains. Chains 0 to 6 are on ``core_clk`` and chain 7 on ``cam_clk``, so no chain mixes
clocks. Flops are swapped to sg13g2_sdfrbp and stitched by location. Clock gates use ``evr_clock_gate`` around
sg13g2_slgcp_1 with SCE on ``scan_en``, on the lane stage groups, the queue output registers, the configuration
register file, the balancer and the BIST sequencer. In test mode the reset synchronizers are bypassed to the
reset ports.

Memory BIST runs at ``core_clk`` on all 14 macros at once through their BIST ports.

- A rising edge of ``bist_start`` with ``test_mode`` high starts it. The sequencer holds the core logic in a
  soft reset for the whole run, as a core reset except that the BIST result and the BIST accesses go on.
- A central sequencer in the east strip broadcasts March C- operations (address, operation and a solid data
  background) through a register stage near each macro group, on both ports of the two-port macros.
- A comparator beside each macro collects a fail flag. For the remap table and the banks it compares the
  pipeline's own capture registers one edge after they load, so no logic sits between their DOUT and a flop.
  The two-port macros compare DOUT through about four gates into a flop per byte. This is the one exception to
  the rule that DOUT goes straight into a flop, and it leaves about 2.5 ns at the slow corner after their 5.3 ns
  clock to DOUT. ``bist_done`` and ``bist_fail`` leave on the east edge,
  and the flags are held in ``BIST_RESULT`` (bit 0 remap, 1 rate, 2 to 5 banks 0 to 3, 6 to 13 queues 0 to 7).
- MEN and BIST_MEN are low for one cycle on each side of every BIST_EN change (RM_IHPSG13_2P_256x32_c2_bm_bist
  datasheet, Operation Tables).
- After BIST the tables are undefined and routing is disabled.

March C- takes 10 operations an address, so the banks take 10 x 512 = 5,120 cycles, 44.5 us at 8.695 ns. A
two-port macro run port after port takes 2 x 10 x 256 = 5,120 cycles as well.

Budgets
-------

The measured column comes from a Yosys synthesis that keeps the hierarchy and maps to the slow library with ABC,
without the flow's buffering. The flat flow netlist of the same RTL has 34,990 cells, of which about 7,900 are
buffers that ABC and the flow add. The 8-lane design is near the estimate in total, so the planned size stays at
31,000. The lanes came out at a third of the estimate because the kernel multiply is only 6 by 4 bits, while the
balancer is more than twice its estimate because of the need counts and the least-loaded tree.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Unit
     - Cells (estimate)
     - Measured
   * - Camera side, ingress and status FIFOs
     - 2,500
     - 2,942
   * - Configuration, registers, read-back, status
     - 2,500
     - 1,205
   * - Region lookup, issue and hold
     - 1,000
     - 444
   * - Rate counters, counted-region vector, hot tracker
     - 1,900
     - 1,470
   * - Row registers, 8 SEC-DED decoders, encoder
     - 3,500
     - 1,039 (row registers counted with the core glue)
   * - 8 address lanes
     - 8,000
     - 2,424
   * - Crossbar and arbitration
     - 3,500
     - 1,799
   * - 8 queue controllers and channel outputs
     - 4,000
     - 2,912
   * - Balancer and barrier
     - 1,500
     - 3,556
   * - BIST sequencer and 14 comparators
     - 3,000
     - 1,506
   * - Clock gates, synchronizers, resets
     - 300
     - 237
   * - Core glue: row and remap capture, slot registers, status words
     -
     - 2,055
   * - Total
     - 31,700
     - 21,589

Timing must close placed at the slow corner within 5% of the period (0.43 ns) before routing starts, with scan
flops, clock gates, 5% OCV and uncertainty in.

Latency
-------

Latency from the core-side ingress register to the queue write is 8 cycles without contention (e0 to e8 in the
pipeline table), which is the limit with no spare cycle. The event that opens a timestep also takes 8 cycles,
because its barrier token is loaded into the ingress register one edge ahead of it. Had the event waited for the
barrier slot after loading, it would have left C0 at e2 and written at e9. The latency script measures both kinds
of event in the testbench.
