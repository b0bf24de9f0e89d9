Run 028: the cancel proofs on release 1.1's RTL
===============================================

``formal/cancel.sby`` gained three tasks that read ``rtl/`` (release 1.1, ``cancel1`` removed) in place of
release 1.0.1's RTL in ``build/base_rtl``; the harness holds its own ``cancel1`` at 0 under the macro
``REL11``. Nothing else changed: the RTL, the layout and sign-off's inputs are those of release 1.1.

- ``make -j4 formal``: 7 min 53 s, every run as expected.

  =========================  =======================================================  ========
  task                       outcome                                                  time
  =========================  =======================================================  ========
  ``cancel_prove_rel11``     pass, k-induction at depth 4 (release 1.1's RTL)         1 s
  ``cancel_cover_rel11``     both covers reached, steps 7 and 8 (release 1.1's RTL)   3 s
  ``cancel_prove``           pass, k-induction at depth 4                             1 s
  ``cancel_cover``           both covers reached, steps 7 and 8                       2 s
  ``cancel_cover_cancel1``   both covers unreached in 30 cycles, as expected          50 s
  ``ingress_prove``          pass (PDR)                                               470 s
  ``ingress_narrow``         pass (PDR)                                               444 s
  =========================  =======================================================  ========

- ``make -j4 formal-fault``: 35 s. ``fault_head``, ``fault_fill``, ``fault_fill_ready``, the new
  ``fault_fill_rel11`` (``fill_cancel0`` written as an assertion on release 1.1's RTL, failed at step 7) and
  the ingress fault each failed with a counterexample, as intended.

What it settles: on release 1.1's RTL, ``fill_cancel0`` still cancels a move that would otherwise be applied,
and the invariants and the rule that it asserts only behind a flush of the ingress FIFO still hold. It does
not prove ``cancel1``'s removal equivalent at the RTL; that rests on sign-off's equivalence check of the ECO
layout against the changed RTL and the ECO's own ABC proof (run 027).
