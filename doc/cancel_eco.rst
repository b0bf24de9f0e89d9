Balancer cancel signals: proof and functional ECO
==================================================

Two signals of the balancer (``rtl/evr_balancer.sv`` in release 1.0.1) looked unreachable on reading the
code, and no bench run showed them either way:

- ``cancel1``: a remap write in C1 to the hot region of a barrier that is taken in C2 cancels the move;
- ``fill_cancel0``: the same with the remap write in C0.

Either one serves the function and a test must reach it, or it is logic that serves nothing. This note
gives the proofs that settled both, the bench run that reaches the one that serves, and the functional ECO
that took the other out of the routed layout of release 1.0.1 to make release 1.1.

Proof
-----

Model
~~~~~

``formal/cancel.sby`` runs SymbiYosys (Yosys with read_slang, the smtbmc engine with Yices) on
``formal/evr_core_formal.sv``: the core clock domain (``evr_core`` with its reset synchronizer) of release
1.0.1's RTL, which ``make`` rebuilds in ``build/base_rtl`` (see Functional ECO). The ports of the harness
are the core's inputs: the ingress FIFO's head word, valid and flush, the status FIFO's free count, the
eight channels' ready and acknowledge, the soft reset and the pin reset.

Assumptions, from the interface note's rules for the camera link as the core side sees them through the
ingress FIFO:

- while the core's logic is in reset or stopped, the FIFO is flushed, and a flushed FIFO shows no word;
- a head word that is shown and not popped stays, with the same data, until it is popped or the FIFO is
  flushed by a reset of either domain.

The second rule is not taken on trust: ``formal/ingress.sby`` proves it of the real ingress path
(``evr_link_in``, ``evr_async_fifo`` with its reset handshakes and pointer synchronizers, both reset
synchronizers) with the two clocks unrelated except that each has at most two rising edges between two of
the other's, and reset pins held low for at least eight cycles of their own clock (ABC's PDR engine).

Cuts, and what they leave out:

- The lanes, the crossbar, the queue controls, the configuration block and the SRAM wrappers are black
  boxes whose outputs are free inputs at every cycle (``--blackboxed-module`` and ``cutpoint -blackbox``).
  Queue fullness, channel hand-over, the configuration registers (balancing on or off among them) and every
  SRAM read are therefore any value at any time, which covers every behaviour of the real blocks and more.
  A cover reached in this model may need states that the real blocks never reach, so each reached cover
  needs a bench run in the full design (below); an assertion proved here holds for the real blocks too.
- The ingress proof uses a FIFO of four words in place of the design's depth and leaves scan and BIST
  out; the narrow task also cuts the data to a few bits.

Properties
~~~~~~~~~~

- ``cover``: ``fill_cancel0``, and ``fill_cancel0`` followed, before the next snapshot, by a barrier in C0
  with balancing on at which every term of ``move_ready`` but ``pending`` holds, so that the move would
  otherwise have been applied there.
- ``cover_cancel1``: the same two covers for ``cancel1``.
- ``prove``: ``cancel1`` never asserts, by k-induction at depth 4, with strengthening invariants of the
  ingress register and the slots behind a barrier (a barrier in C0 that saw no flush has its opening event
  still at the FIFO's head with a known tick; no remap write follows a barrier directly; a taken barrier in
  C1 or C2 leaves the move pending and not yet known). It also proves that ``fill_cancel0`` asserts only
  behind a flush of the ingress FIFO and never with ``move_ready``.
- Release 1.1's RTL (tasks ``cover_rel11``, ``prove_rel11``): the same harness on ``rtl/``, where ``cancel1``
  is gone, with the macro ``REL11`` holding the harness's ``cancel1`` at 0. ``cover_rel11`` is ``cover``, and
  ``prove_rel11`` is ``prove`` without the assertion on ``cancel1``: the invariants of the ingress register
  and of the slots behind a barrier, and ``fill_cancel0`` only behind a flush and never with ``move_ready``.
  Its planted failure is ``fault_fill_rel11`` (``fault_fill`` on that RTL).
- Planted failures (``make formal-fault``): the head-word assumption dropped (``fault_head``, which makes
  ``cancel1`` reachable), ``fill_cancel0`` and its otherwise-ready case written as assertions
  (``fault_fill``, ``fault_fill_ready``), and a wrong level in the ingress model (``ingress fault``). Each
  must fail with a counterexample; the make rule fails if one passes.

RTL equivalence of the removal (``make formal-equiv``, part of ``make formal``): ``formal/rtl_equiv.tcl`` runs
Yosys on release 1.0.1's RTL with the one line that assigns ``cancel1`` replaced by 0 (the make rule checks
that exactly one line matched) against release 1.1's RTL in ``rtl/``. Both are flattened whole (top ``evr``,
the SRAM macros and the kit's clock gate kept as cells), memories are mapped to registers, ``equiv_make``
pairs the signals by name and ``equiv_simple`` proves every pair. With ``cancel_prove``, which shows that
``cancel1`` is 0 in every reachable state of the model, this gives the removal's equivalence at the RTL: the
two releases differ only in states that the model cannot reach. Its planted failure (``make
formal-equiv-fault``, part of ``make formal-fault``) compares the unmodified release 1.0.1 RTL, where
``cancel1`` is free, and must end in unproven pairs of the balancer; both rules were also seen to fail on a
planted bad input (the unmodified RTL given to ``formal-equiv``, the modified one to the planted rule).

``make formal`` and ``make formal-fault`` run outside CI, like the protocol models. The rules read sby's
status and log: a pass must show no failed assertion, an unreached cover must be listed as unreached with
no reached cover and no failed assertion, and a planted task must end in a failed assertion with a
counterexample. A time-out, an error or any other outcome fails the target. Each rule was also seen to fail
on a planted bad input (an assertion that the design can break in a pass task, an unreached cover made
reachable, a time-out, a planted task without its fault).

Outcome
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Task
     - Result
     - Meaning
   * - ``cancel_prove``
     - pass (k-induction, depth 4)
     - ``cancel1`` is low in every reachable state: it is logic that serves nothing
   * - ``cancel_cover_cancel1``
     - both covers unreached in 30 cycles
     - consistent with the proof; the proof, not the bound, settles it
   * - ``cancel_cover``
     - both covers reached (steps 7 and 8)
     - ``fill_cancel0`` serves the function: a remap write to the hot region cancels a move that would
       otherwise be applied
   * - ``cancel_prove_rel11``
     - pass (k-induction, depth 4)
     - on release 1.1's RTL, the invariants still hold and ``fill_cancel0`` asserts only behind a flush of
       the ingress FIFO and never with ``move_ready``
   * - ``cancel_cover_rel11``
     - both covers reached (steps 7 and 8)
     - ``fill_cancel0`` still cancels a move that would otherwise be applied on release 1.1's RTL
   * - ``formal-equiv``
     - all 18,804 signal pairs proven
     - release 1.1's RTL equals release 1.0.1's with ``cancel1`` held at 0
   * - ``ingress_prove``, ``ingress_narrow``
     - pass (PDR)
     - the head-word assumption holds of the real ingress path
   * - ``make formal-fault``
     - all five planted tasks fail with a counterexample, and the equivalence with ``cancel1`` free is not
       proven (7 pairs of the balancer and the slots unproven)
     - the harness and the equivalence can see what they claim to exclude

Figures and times are those of the runs named in the README (Release 1.1); the ``rel11`` tasks and the RTL
equivalence are those of run 028.

Bench run for the reached cover
-------------------------------

The trace of ``cancel_cover`` needs a barrier that stays in C0 while the ingress FIFO is flushed behind it,
so that the remap write that follows meets the barrier's hot region in C2. The bench run ``cancel``
(``tb/evr_tb.sv``, listed in ``design.json``) builds that from the ports: it holds ``ch7_ready`` low with
events to region 37 (one word each to core 7) until queue 7 is full, steps the channel so that the barrier
sits in C0, resets the camera domain for 12 cycles, which flushes the barrier's opening event, and then sends
the host's ``REMAP_WRITE`` to region 37. It checks at the ports that ``MOVES_CANCELLED`` is 1 and
``MOVES_APPLIED`` is 0, the ``ACK_STATE`` word, and that a ``REMAP_READ`` returns the host's entry, not the
move's. With ``fill_cancel0`` tied low the run fails (5 errors) while the eleven other runs pass, so it is
the only run that sees the signal.

The specification does not say whether a barrier in the ingress register survives a camera reset that drops
its opening event. The RTL keeps it, and ``TICK`` then reports a tick with no routed event; the bench's
model follows the RTL. This is listed as open in the README.

Functional ECO
--------------

``cancel1`` and every term that only it fed were removed from the RTL (``eco/cancel1.patch`` is the change,
``rtl/`` holds the result). Release 1.1's layout is release 1.0.1's routed layout with that change applied
as an ECO, every other cell and wire left where it was.

How make built it
~~~~~~~~~~~~~~~~~

Release 1.3 builds its layout from ``rtl/`` and no longer runs these steps. They ran in ``make signoff`` up to
commit 9bf97e4, whose ``rtl/`` is release 1.1's, and ``mk/feco.mk`` keeps their rules.

1. ``build/base_rtl``: ``rtl/`` with ``eco/cancel1.patch`` taken back out, checked file by file against
   ``eco/base_rtl.sha256``, the digests of release 1.0.1's RTL. ``make base-rtl`` (``mk/formal.mk``) now takes
   that RTL from the release commit in the repository's history and checks the same digests, for the proofs.
2. ``build/evr``: release 1.0.1's flow from that RTL, from synthesis through the two-round timing ECO
   (``build/evr/eco``, the released layout).
3. ``build/synth``: the repository's RTL synthesised alone with the same settings (``make synth-new``).
4. ``eco/functional_patch.py`` (OpenROAD's Python) reads the released database and the new netlist. Both
   share their registers, macros and ports by name. It builds one and-inverter graph of both, with those
   shared signals as its inputs, and hands ABC (``fraig``, SAT sweeping) one miter output for each endpoint
   (register data pin, clock-gate enable, macro input, output port). An endpoint that ABC does not prove
   equal is changed. The patch is then found in one of two ways:

   - *A constant at one net* (the method that release 1.1 uses). The change holds a signal of the old RTL at
     0, so some net of the released netlist, held at a constant, should give the new function. Every net in
     the fan-in of all the changed endpoints is a candidate at 0 and at 1. Random simulation of its fan-out
     screens and orders them (by the number of cells that the constant leaves driving nothing); the screen is
     weak here, since the ``cancel1`` term needs five conditions and an 8-bit compare to hold and random
     values seldom give it, so ABC's proof decides. The first candidate that ABC proves equal at every
     compared endpoint in its fan-out is taken. Its loads move to tie cells (one for each load, placed at
     the load), and the cells that then drive nothing are removed, back to the first cell that still has a
     load. ``make feco-fault`` shows the proof rejecting the chosen net at the opposite constant.
   - *Copied cones* (where no such net exists). Each changed endpoint's fan-in cone is copied from the new
     netlist down to nets proven equal to a net of the database, which are reused. This was the method of
     the two attempts that missed timing (run 026).

   The script writes the odb edits as a Tcl file and a summary.
5. ``flow/scripts/functional_eco.tcl``, step ``patch``: reads the released database, removes the filler
   cells, starts incremental global routing, applies the edits, legalises the new cells with every other
   cell locked, removes the wires of every net that the edits touched and of every wide-rule clock net,
   routes those nets (global, detailed, antenna repair), puts the fill back and writes the database; the
   flow's report and stream steps make its ``6_final.odb`` and GDS. The clock nets are routed again as a
   whole, as in the release's own ECO rounds, because the detailed router otherwise breaks some of them:
   a patch step that routed only its own 32 nets left 93 clock nets in pieces, which sign-off's LVS
   reported as opens (run 027).
6. The ECO's extraction (``flow/scripts/eco.tcl``, step ``extract``) of that layout, then step ``repair`` of
   ``functional_eco.tcl``. Where the patched layout meets setup and hold at every corner and breaks no slew
   or capacitance limit, the step writes it unchanged. Otherwise it is a timing round like the release's
   own ECO rounds: the resizer may size released cells too (holding them stopped its buffering, RSZ-3006,
   in a trial), cells that no longer fit are legalised with the others locked, and the nets of new, resized
   or moved cells are routed again, with the wide-rule clock nets as a whole (without them the detailed
   router left clock pins unvisited, DRT-0206, in a trial). For release 1.1 the patched layout needed no
   round. ``build/evr/feco`` is the final layout.

Sign-off judges ``build/evr/feco`` against ``build/synth/1_2_yosys.v`` (its equivalence check) and against
the released layout (``[frozen]``, in ``signoff/evr_frozen.toml``: ports, pins, pin order, outline and clock
tree kept). ``make check-feco-placement``, part of ``make signoff``, runs the same frozen check with
placement kept on the patch step's layout, with the removed cells excepted (the section is generated from
the patch's summary into the build folder): every other released cell must keep its place.

Status
~~~~~~

Release 1.1 is the ECO layout of run 027: ``_22841_``, the output of ``cancel1``'s compare (the C1 slot is a
remap write to the hot region), held at 0 through two tie cells, and the 15 cells that fed only it removed.
Sign-off passes on it, with its equivalence check against the resynthesised RTL and its frozen check against
release 1.0.1's layout, and setup at slow is +0.160 ns against release 1.0.1's +0.133 ns. Run 026 records the
two earlier attempts, which copied the new netlist's cones (550 cells removed, 706 added) and missed setup by
1.446 ns.
