Run 026: the cancel signals settled by proof, and release 1.1's functional ECO (not signed off)
================================================================================================

Proofs, bench, mutants and coverage
-----------------------------------

- ``make -j4 formal`` on release 1.0.1's RTL (rebuilt in ``build/base_rtl``): 7 min 33 s. ``cancel_prove``
  passed by k-induction (1 s): ``cancel1`` never asserts. ``cancel_cover`` reached ``fill_cancel0`` at step 7
  and with an otherwise-ready move at step 8 (2 s). ``cancel_cover_cancel1``: both covers unreached in 30
  cycles (30 s), as expected. ``ingress_prove`` passed in 232 s and ``ingress_narrow`` in 452 s.
- ``make -j4 formal-fault``: 33 s; ``fault_head``, ``fault_fill``, ``fault_fill_ready`` and the ingress fault
  each failed with a counterexample, as intended.
- ``make function`` on the changed RTL (``cancel1`` removed): bench 16 of 16 items, its twelve runs with
  ``test=cancel`` among them; coverage 100% of 755 lines and 294 branches, each of the three exclusions still
  matching 2 points (none made void); mutants 93.3% (28 of 30) and 100% (20 of 20) in control logic, with the
  same two survivors, 6 and 16.
- ``make base-rtl`` rebuilt release 1.0.1's RTL from ``rtl/`` and ``eco/cancel1.patch``, and its digests equal
  those of the release commit; ``make base-rtl-fault`` showed a copy with one changed line rejected.

Release 1.0.1's layout, rebuilt
-------------------------------

``make eco`` from the rebuilt RTL, then ``signoff run`` (timing and layout groups) on ``build/evr/eco``:
setup +0.133 ns (slow, func and bist), hold +0.098 ns (fast), 132.99 mW, 709,497.5 um2 of cells, clock
insertion 2.151 ns and skew 0.344 ns: the figures of run 025. The same layout was rebuilt in the clean clone
below.

Functional ECO
--------------

``eco/functional_patch.py`` compared 14,540 endpoints of the new netlist with the released database: 87
changed (the data pins of ``u_core.c1[0..2]``, ``u_core.c2[0]``, ``known``, ``move_valid``,
``snapshot_pending`` and the 80 bits of ``need``), the same 87 registers that sign-off's equivalence check
listed when it was run on the two synthesised netlists. Of 25,854 candidate nets, 24,645 were proven equal
to a net of the database (or its complement) and reused.

Attempts, on the same patch of 550 removed cells:

=====================================  ==========================  ===========================  ==========
attempt                                patch                       timing round                 slow setup
=====================================  ==========================  ===========================  ==========
A: synthesis buffers not copied        607 added, 1,246 nets       48 added, 77 resized         -1.745 ns
B: buffers copied (commit cffcef2)     706 added, 1,345 nets       12 added, 121 resized        -1.446 ns
C: B, repair on estimated parasitics   n/a                         stopped: EST-0104            none
=====================================  ==========================  ===========================  ==========

A's figure is the flow's report after its timing round (local trial); B's is sign-off's. A trial of the
timing round that held every released cell stopped the resizer's buffering (RSZ-3006, every net has released
loads); the first trial of B's timing round without the wide-rule clock nets left clock pins unvisited
(DRT-0206). In A the equivalence check passed (6 of 6) and 12 resized released cells were moved; B moved
none (82 released and 39 patch cells resized).

Clean clone of cffcef2
----------------------

A clone with an empty build folder and an empty home folder ran ``make eco`` (release 1.0.1's layout from the
rebuilt RTL) at commit 389a7b4 and then, at cffcef2 (which changed only the ECO's files and documents;
every release 1.0.1 stage reported its inputs unchanged), ``make signoff`` (22:00 to 23:38). The ECO
layout's sign-off ended ``SIGNOFF FAIL evr: 29 passed; failed: slack, rebuilt, record; not applicable:
levels, faults``:

- passed: equiv 6 of 6 (the layout against the resynthesised RTL), frozen 5 of 5 (ports, pins, pin order,
  outline and clock tree of release 1.0.1), rtl, gatesim, bench, coverage, mutants, structure, crossings,
  placement, routing, antenna, grid, power, ir, electrical, clocks, corners, parasitics, sdc, constrained,
  exceptions, macros, goals, LVS 13 of 13, DRC 3 of 3 (density not checked, SRAMs black boxes);
- failed: slack, 61 of 63: setup at slow misses by 1.446 ns in func and bist, 61 of 12,420 endpoints, 22.23 ns
  in all, all on ``need`` registers, from ``need[32]`` to ``need[15]``; rebuilt, 1 of 7, since the views of the
  new layout differ from release 1.0.1's committed ones (they were not recommitted, the layout not being
  signed off); record, 17 of 19: setup slack and wire length (2.975e6 um against 2.886e6, +3.1%, the
  timing round having rerouted the wide-rule clock nets) are outside the recorded figures.
- Own checks on the ECO layout, all passed: scan (8 of 8 chains, 5,145 flops), BIST (5,139 cycles, stuck bit
  caught), clock (2.462 / 0.398 ns slow, 1.047 / 0.185 ns fast), current density (63.4%, 8.30 mV), views (0
  faults), latency (8 and 8), reset-x (0), reset handshake (972 steps, 648 glitched, 0 errors), crossings (12
  of 12 runs, ``test=cancel`` among them), floorplan, and ``check-feco-placement``: sign-off's frozen check
  with placement kept passed 7 of 7 on the patch step's layout, every released cell in its place but the
  550 removed ones. ``make signoff`` exited 2, because the sign-off run failed.

Figures, release 1.0.1 (rebuilt) against the ECO layout of B. Slow setup is sign-off's for both; the rest is
the flow's final report of each layout, the same measure on both sides:

==========================  ====================  ======================
figure                      release 1.0.1         ECO layout (B)
==========================  ====================  ======================
setup, slow (sign-off)      +0.133 ns             -1.446 ns (func, bist)
setup, fast                 +2.609 ns             +2.610 ns
hold, slow / fast           +0.245 / +0.098 ns    +0.242 / +0.100 ns
core_clk insertion, skew    2.472, 0.408 ns       2.462, 0.398 ns (slow)
                            1.056, 0.193 ns       1.047, 0.185 ns (fast)
cells removed / added       n/a                   550 / 706, then 12
nets rerouted               n/a                   1,345 (patch), 1,560 (timing round)
==========================  ====================  ======================

Sign-off's other figures: hold +0.098 ns against +0.100 ns (fast), cell area 709,498 um2 against 712,384
um2, power 132.99 mW against 133.05 mW, synthesised cells 35,572 against 35,467, placed cells 42,120 against
42,321, static drop 0.554% against 0.553%.

``--release`` was started after it and stopped: the layout is not signed off.

What limits it
--------------

The copied cone of the ``need`` update (the zero detect over the 80 ``need`` bits and its enable) sits
where legalisation found room with every other cell fixed, starting from the mean place of each cell's
neighbours. Its first four gates (``nand4``/``nor4``, sizes 1 and 2) each drive 40 to 54 fF of wire, 0.8 to
0.96 ns a stage, and the last ``a21oi_2`` drives 198 fF (1.04 ns). The resizer could size but not rebuffer on
the extracted parasitics (``makeBufferedNet failed``). The next attempt should place the copied cells by an
incremental placement of the new cells alone, and buffer them on estimated parasitics before the patch is
routed.
