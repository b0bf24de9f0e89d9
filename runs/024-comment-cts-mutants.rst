024 FIFO reset comment, clock-tree script clean-up and the two surviving mutants
================================================================================

Three changes that must leave the layout as it is.

FIFO reset clear
----------------

The comments of ``rtl/evr_async_fifo.sv`` and ``rtl/evr_reset_handshake.sv`` said that a pointer is cleared
only while the other side is halted. ``make check-reset-handshake`` counts 716 clears of a zero pointer beside
a peer that is not halted (pass, 972 steps, 648 with a glitch). All of them happen during a second reset that
arrives before the first handshake has finished, with the other side in RELEASED (296) or already in RUN (420).
The comments now say that a side in reset can assert its clear then, with its pointer at zero, so nothing
moves. The specification (Resets), the interface note (Resets) and the constraints notes say the same.

Synthesis of the changed RTL (``make synth`` into a scratch build) against release 1.0's ``1_2_yosys.v``:

- byte for byte, 4,290 lines differ, every one a ``(* src = ... *)`` attribute with the checkout's path, and 36
  of them also with the FIFO's line numbers moved by 3 (72 and 132 against 69 and 129);
- with the ``src`` attributes removed, both netlists are identical (35,586 cells, 36,129 wires);
- ``1_2_yosys.sdc``, ``1_synth.odb`` and ``1_synth.sdc`` are identical byte for byte, so the attributes never
  reach the database.

Clock-tree script
-----------------

``flow/scripts/post_cts.tcl`` added the leaf buffers of the wide clock nets to its ``chains`` list, but both
loops that read the list skip every entry that is not a gate or a macro. The entries and the list that fed
them are removed. The clock tree stage, rerun alone from release 1.0's ``3_place.odb`` with the edited script
(265 s on 4 threads), wrote ``4_1_cts.odb``, ``4_cts.odb`` and ``4_cts.sdc`` identical byte for byte to
release 1.0's, and the same 1,078 clock and timing lines in its log.

Mutant survivors 6 and 16
-------------------------

Sign-off's function checks on the current sources (``--only lock,design,bench,mutants``, 3 min 20 s) give the
same draw and verdicts as full9::

   note: survivor 6 (all): rtl/evr_issue.sv:78: bit 38 of a constant inverted in 'if (packet_open && last_payload) begin', in the logic of u_core.u_issue.next_slot (Yosys's $mux, pin A, bit 38 of 49)
   note: survivor 16 (all): rtl/evr_clock_gate.sv:9: u_core.gen_lane[0].u_lane.u_stage_gate.clk inverted at pin CLK of u_core.u_config.u_tick_gate.u_cell
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

Mutant 6 sets bit 6 of the operand of the NONE slot that a payload word makes when it does not close an open
packet. Mutant 16 clocks the ``TICK`` register at the falling edge of ``core_clk``, so it loads the same value
half a cycle early. The README (Verification) gives the argument that neither can change a port's sequence,
so no bench case is added.

Each mutant was applied by hand to a copy of the RTL (``next_slot.operand[6] = 1'b1`` ahead of the
``if (packet_open && last_payload)`` in ``evr_issue``, and ``.clk (~clk)`` on ``u_tick_gate``). The bench was
built with Verilator as sign-off builds it, with a monitor outside the project bound into ``evr`` that traced
every output change and a few internal signals at each clock edge.

=============================  ========  ============================  ============================
runs                           design    mutant 6                      mutant 16
=============================  ========  ============================  ============================
11 bench runs                  11 pass   11 pass, outputs equal,       11 pass, outputs equal,
                                         active in 5                   active in 11
``test=random``, seeds 2-200   199 pass  199 pass, outputs equal,      199 pass, outputs equal,
                                         active in 199                 active in 199
=============================  ========  ============================  ============================

Sign-off's logs show its equivalence proof of mutant 6 failing in frame 6 of the miter and its check of a
change that stays at idle RAM pins ending without a result at its 16 s limit, so the tool keeps the mutant.
Not checked: no formal proof of either equivalence was run on the whole design, and the argument for mutant 16
holds at the level of clock edges, without delays.
