Run 028: the cancel proofs on release 1.1's RTL, and the RTL equivalence of the removal
======================================================================================

Added after the release commit; the RTL, the layout and sign-off's inputs are those of release 1.1.

- ``formal/cancel.sby`` gained three tasks that read ``rtl/`` (release 1.1, ``cancel1`` removed) in place of
  release 1.0.1's RTL in ``build/base_rtl``; the harness holds its own ``cancel1`` at 0 under the macro
  ``REL11``.
- ``formal/rtl_equiv.tcl`` (``make formal-equiv``) compares release 1.0.1's RTL, with the one line that
  assigns ``cancel1`` replaced by 0, with release 1.1's RTL in Yosys (flattened whole, ``equiv_make``,
  ``equiv_simple -seq 2``, ``equiv_status -assert``).

``make -j4 formal``: 10 min 58 s, every run as expected (four jobs side by side; the two ingress proofs set
the time).

==========================  =======================================================  ========
run                         outcome                                                  time
==========================  =======================================================  ========
``cancel_prove_rel11``      pass, k-induction at depth 4 (release 1.1's RTL)         1 s
``cancel_cover_rel11``      both covers reached, steps 7 and 8 (release 1.1's RTL)   3 s
``cancel_prove``            pass, k-induction at depth 4                             1 s
``cancel_cover``            both covers reached, steps 7 and 8                       2 s
``cancel_cover_cancel1``    both covers unreached in 30 cycles, as expected          45 s
``formal-equiv``            18,804 of 18,804 signal pairs proven                     30 s [1]_
``ingress_prove``           pass (PDR)                                               655 s
``ingress_narrow``          pass (PDR)                                               568 s
==========================  =======================================================  ========

``make -j4 formal-fault``: 45 s. ``fault_head``, ``fault_fill``, ``fault_fill_ready``, the new
``fault_fill_rel11`` (``fill_cancel0`` written as an assertion on release 1.1's RTL, failed at step 7) and
the ingress fault each failed with a counterexample; ``formal-equiv-fault`` (release 1.0.1's RTL with
``cancel1`` free) left 7 pairs unproven (``pending``, ``pending_after``, ``fill_cancel0`` and
``snapshot_pending`` of the balancer, ``snapshot_pending``, ``c1_out[0]`` and ``c2[0]`` of the core), as
intended.

Both equivalence rules were also seen to fail on a planted bad input: ``formal-equiv`` given the unmodified
release 1.0.1 balancer (7 pairs unproven, exit 2), and ``formal-equiv-fault`` given the modified RTL
(everything proven, so the rule failed).

What it settles: on release 1.1's RTL, ``fill_cancel0`` still cancels a move that would otherwise be applied,
and the invariants and the rule that it asserts only behind a flush of the ingress FIFO still hold. The two
releases' RTL differ only where ``cancel1`` is 1, which ``cancel_prove`` shows no reachable state of the
model gives. The model's cuts (note Balancer cancel signals: proof and functional ECO) still apply: the
lanes, crossbar, queue controls and configuration are free inputs there, which covers their behaviour and
more.

.. [1] Not timed inside this run; ``make formal-equiv formal-equiv-fault`` took 59 s together when run alone
   just before it.
