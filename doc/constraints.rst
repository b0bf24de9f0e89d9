Timing constraints
==================

The block has two clocks that never meet except in the ingress and status FIFOs. Everything but the camera side
runs on ``core_clk``, including all 14 macros. We time three modes, each from its own SDC in ``constraints/``.
``func.sdc`` holds the clocks, budgets and exceptions of every mode. ``shift.sdc`` and ``bist.sdc`` set their own
case analysis, name their mode and source it. The flow reads ``func.sdc`` and sources it again after the clock tree
with ``::clock_tree_built`` set, so that port delays then count from the mean clock arrival at the port registers.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - core_clk
     - cam_clk
     - Setup uncertainty
   * - func
     - test_mode 0, scan_en 0, bist_start 0
     - 8.695 ns
     - 10.0 ns
     - 0.261 ns, 0.300 ns
   * - shift
     - test_mode 1 (scan_en bounded from its pin)
     - 50.0 ns
     - 50.0 ns
     - 1.5 ns on both
   * - bist
     - test_mode 1, scan_en 0
     - 8.695 ns
     - 10.0 ns
     - 0.261 ns, 0.300 ns

Setup uncertainty is 3% of the period, rounded up to the picosecond, and hold uncertainty is 50 ps in every mode.
Cell and net delays carry derates of 0.95 early and 1.05 late. Inputs are driven by sg13g2_buf_4, the clock ports
by sg13g2_buf_8, and every output carries 20 fF.

Port budgets
------------

Every port delay is taken against the clock's mean arrival at the port registers (``at_mean_arrival``). Before the
tree this is the ideal clock edge. Minimum delays are 0 on every port, so each port keeps its hold check.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - camera link
     - cam_valid, cam_data, cam_ready
     - cam_clk
     - 4.5 ns
     - 4.5 ns
   * - status stream
     - st_ready, st_valid, st_data
     - cam_clk
     - 3.5 ns
     - 3.5 ns
   * - core channels
     - chN_ready, chN_ack, chN_valid, chN_data
     - core_clk
     - 4.4 ns
     - 4.8 ns
   * - test, core side
     - test_mode, scan_en, bist_start, scan_in[6:0], scan_out[6:0], bist_done, bist_fail
     - core_clk
     - 20% of the period
     - 20% of the period
   * - test, camera side
     - scan_in[7], scan_out[7]
     - cam_clk
     - 20% of the period
     - 20% of the period

In shift mode every port has 20% of the 50 ns period (10 ns) in place of its interface budget, except
``scan_en``. ``test_mode`` is held by case analysis in every mode, so its delays time nothing. ``scan_en`` is held
at 0 in functional and BIST mode, and left free in shift mode.

The tester changes ``scan_en`` only while both clocks are stopped, at least one shift period (50 ns) after the last
rising edge and before the next one (integration notes, Test). The pin therefore has no fixed phase to either shift
clock. In shift mode it takes no input delay (``func.sdc`` leaves it out of the test pins there), and
``shift.sdc`` bounds its path to every register at 8.0 ns with ``set_max_delay -ignore_clock_latency``, as for
the reset pins, and cuts its hold. The bound covers the scan enable of every scan flop and clock gate, and the reset
bypass, through which ``scan_en`` reaches every register's reset pin in test mode (``evr_reset_sync``). 8.0 ns is
the specification's longest ``set_max_delay``, and it is far inside the 50 ns that the tester leaves.

Before run 021 the path missed the bound. Run 018 timed three ways on its layout:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Constraint
     - Result
   * - a 10 ns delay against each clock (``-add_delay``), each cut to the other clock's registers by a false path
     - sign-off's constrained check fails: 699 paths from ``core_clk`` to ``cam_clk`` and 6,430 back have no bound,
       since the pin enables chain 7 on ``cam_clk`` as well as the ``core_clk`` chains, and the two clocks are
       asynchronous
   * - the same, with the cut replaced by an 8.0 ns ``set_max_delay -ignore_clock_latency``
     - the bound fails by 9.45 ns at slow, since the 10 ns input delay counts
   * - no budget, an 8.0 ns pin-to-register bound as for the resets
     - fails by 0.14 ns at slow: 7.81 ns through the reset bypass into a queue register's RESET_B

Runs 019 and 020 held ``scan_en`` at 1 in shift mode instead, so no mode timed the scan enable tree. The third way
failed only because the flow cuts the pin's setup (see Flow SDC after the clock tree) and leaves sg13g2_buf_1 cells
on its trees, with slews up to 1.13 ns at slow. Run 021 keeps the third way and sizes the buffers up in the ECO:
a session with ``shift.sdc`` at slow lists every sg13g2_buf_1 and sg13g2_buf_2 on a path from the pin with less
than 0.5 ns of slack, and the repair step replaces each with sg13g2_buf_4 (154 buffers in the first round, none in
the second). The bound then passes at every corner: +0.397 ns at slow, into the scan enable of a queue's output
register (sign-off full8, run 021).

Relating the two clocks in shift mode, as a tester that drives both from one source would, was timed on the run 019
layout with our own OpenSTA session and not taken: every crossing from ``cam_clk`` into ``core_clk`` then gets a
hold check across the two trees, and 117 endpoints (the ingress pointer and handshake synchronizers) missed it by up
to 0.50 ns at fast and 1.05 ns at slow, because the ``cam_clk`` tree is the shorter of the two. These are
capture paths with ``scan_en`` low, which BIST mode times with the clocks asynchronous.

``bist_start`` is timed on ``core_clk`` and also passes a two-flop synchronizer inside the BIST sequencer, which
costs nothing at the pin.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Exception
     - Reason
     - Proof
   * - case analysis on test_mode, scan_en (func and bist), bist_start
     - the chip ties the test pins in each mode, so paths of the other modes are left to those modes
     - each of the three modes times what its case analysis leaves out, and the ``[[inserted]]`` entry holds the
       same values for the equivalence check
   * - ``set_max_delay 8.0 -ignore_clock_latency`` and ``set_false_path -hold`` from core_rst_n and cam_rst_n
     - the resets are asynchronous at the pins and are sampled by two flops in their own domain (in test mode the
       pins reach every register through the bypass)
     - the crossing check finds the raw reset only at the reset synchronizers in functional mode, and the bound
       holds the bypass within one period in the test modes
   * - ``set_max_delay 8.0 -ignore_clock_latency`` and ``set_false_path -hold`` from scan_en, shift mode only
     - the tester changes the pin only while both clocks are stopped, a shift period from either edge
     - the bound holds the scan enables and the reset bypass within 8.0 ns of the pin at every corner, and no clock
       edge falls while the pin changes
   * - ``set_max_delay 8.0 -ignore_clock_latency`` and ``set_false_path -hold`` between core_clk and cam_clk, both ways
     - the clocks have no fixed phase and meet only in the two FIFOs
     - the crossing check proves the Gray pointers and the handshake states go into two-flop synchronizers and the
       FIFO words are read only under a synchronized pointer

The crossing bound of 8.0 ns is the specification's longest ``set_max_delay``. It lies below the shorter source
period (8.695 ns), so the bits of one Gray pointer reach the synchronizer within one source cycle of each other. A
FIFO word is read at least two destination cycles after its pointer was sampled, so the same bound covers the word.

The crossing check does not judge Gray coding or the one-bit steps of the reset handshake. The checker in
``tb/evr_crossing_checks.sv`` is bound to every instance of ``evr_async_fifo`` and ``evr_reset_handshake``, and
it fails a run when a Gray pointer or a handshake state changes more than one bit at a source clock edge, except
at a clear of a pointer that is not zero, which happens while the other side is halted. Sign-off does not accept a bind in its bench,
so ``make check-crossing`` builds the bench with the checker and repeats every bench run, and
``make check-crossing-fault`` shows the checker failing on a write pointer that crosses in binary.

The reset of a handshake side is not judged, and one reset step changes two bits: from ``RELEASED`` (01) to
``HALT`` (10). The other side's synchronizer can then sample 00 or 11 once before it sees 10.
``make check-reset-handshake`` runs both FIFOs in Icarus with their reset synchronizers connected as in the block.
At the edge where the other side's first synchronizer stage samples the step, the bench forces that stage to 00 or
11 and releases it at once, so the handshake sees the value for exactly one cycle. A sweep of reset offsets and
clock phases brings the step to the other side in ``RUN`` and, on ``cam_clk`` only, in ``RELEASED``. It never
arrives in ``CLEARED``, because the reset side spends at least two of its own cycles in ``CLEARED`` and
``RELEASED``, which is longer than one cycle of either clock. A side in ``RELEASED`` that reads 00 steps to
``RUN`` and halts at the next edge with ``active`` low, and one that reads 11 waits in ``RELEASED``. A side in
``RUN`` halts on 11 as it would on 10, and on 00 it runs one more cycle as it would on 01. The check passes, with
648 of 972 steps glitched. No side is active or moves a word after the glitch until the handshake completes, the
read outputs hold, no word is lost or repeated, and no clear moves a pointer while the other side is not halted.
The reset side does assert its clear while the other side is already in ``RELEASED`` or ``RUN``, because it still
sees that side's ``CLEARED``, but its pointer is zero then. ``make check-reset-handshake-fault`` takes the halt
from the whole ``HALT`` code instead of bit 1, and the bench then fails in the glitch cycle of 11.

No multicycle path is used, and no false path lies inside one clock.

What was run
------------

The SDCs were read by OpenSTA and OpenROAD on two scratch netlists: a small stand-in with the block's ports, and one
synthesized by Yosys from the whole RTL with the 14 macros. On both, ``signoff run --early`` passed lock, sdc,
constrained and exceptions in all three modes, and the crossing check passed on the second. Re-sourcing
``func.sdc`` with ``::clock_tree_built`` set gave every port delay a reference pin. With the camera link's budget
cut to 4.0 ns and the reasons of the crossing exceptions removed, the early run failed sdc and exceptions. The
early run passes in CI on every placed database. The whole sign-off runs of run 010 and run 014 passed sdc,
constrained, exceptions, corners and crossings on routed layouts, with slack misses that the run records list.

Flow SDC after the clock tree
-----------------------------

The flow repairs timing with one SDC. Up to placement it is ``func.sdc``, which holds ``test_mode``,
``scan_en`` and ``bist_start`` at 0, so the test-mode reset bypass and the ``bist_start`` synchronizer were never
repaired, and sign-off found them short in shift mode. From the clock tree on, the flow lifts that case analysis
and cuts the paths that start at ``test_mode``, which is constant in every mode that sign-off times, so repair sees
the paths through the logic it selects. The ``scan_en`` net is buffered and its hold repaired as any high-fanout
net. Its setup paths are cut in the flow only, because the flow times one SDC at the functional period while
``scan_en`` switches only in shift mode: at 8.695 ns its path into the reset bypass of every register (about 10 ns
through the reset tree) failed by 2.8 ns and stopped hold repair. The ECO then sizes up the small buffers on its
paths against the shift-mode bound (Port budgets). The Liberty views are written with the test ports at 0, and the
views' mode SDCs are sign-off's, written out by OpenSTA with their reference pins resolved.
