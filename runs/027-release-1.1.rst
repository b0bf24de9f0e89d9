Run 027: release 1.1, the functional ECO by a constant at one net
=================================================================

Run 026's copied cones missed setup by 1.446 ns. This run replaces the patch: since the RTL change holds
``cancel1`` at 0, ``eco/functional_patch.py`` now looks for one net of release 1.0.1's netlist that, held at a
constant, gives the changed RTL at every changed endpoint, and proves it with ABC before it writes the edits.

The patch
---------

``make feco`` (``build/evr/feco/patch.log``): 14,540 endpoints compared, 87 changed (the same 87 as in run 026:
``u_core.c1[0..2]``, ``u_core.c2[0]``, ``known``, ``move_valid``, ``snapshot_pending`` and ``need[0..79]``).
41 nets lie in the fan-in of all 87; random simulation (4,096 patterns) let 30 of the 82 net and value pairs
through, because the ``cancel1`` term needs five conditions and an 8-bit compare at once and random values
seldom give it. The first in the script's order, net ``_22841_`` held at 0 (the output of a ``nor4_1``, 2
loads, 15 cells swept), was proven by ABC at all 87 endpoints. The 15 removed cells read only the C1 slot's
operand bits (``u_core.c1[40..47]``), an opcode bit (``u_core.c1[53]``), the hot region's register bits and
shared decodes: they are the compare of ``cancel1`` (the C1 slot is a remap write to the hot region). Its two
loads now read two ``sg13g2_tielo`` cells.

``make feco-fault``: the chosen net at the opposite constant (``_22841_`` = 1) and the other point whose
opposite value the simulation had rejected (``_22840_`` = 0) were each proven different at all 87 endpoints,
and the target passed. A first form of the target tried the opposite value of the first five points and
failed, since for three of them both values pass the simulation and one of those (``_22825_`` = 1) is also
proven equal by ABC; the target now tries only values that the simulation rejected.

Attempts
--------

=====================================  =============================  ============================================
attempt                                patch and routing              result
=====================================  =============================  ============================================
A, B: copied cones (run 026)           550 removed, 607 / 706 added   setup -1.745 / -1.446 ns at slow
D: one net held at 0 (commit 7a0d58e)  15 removed, 2 tie cells;       flow: setup +0.094 ns at slow; sign-off
                                       32 nets routed again           (working tree): slack passes, LVS fails with
                                                                      93 opens, all on wide-rule clock nets
E: D, clock nets rerouted (828cf31)    15 removed, 2 tie cells;       SIGNOFF PASS (below)
                                       1,281 nets routed again
=====================================  =============================  ============================================

In D, no clock net was among the 32 routed nets, yet the detailed router changed wide-rule clock nets across
the die and left 93 of them in pieces without a warning (the release's own ECO rounds and run 026's timing
round route them again as a whole for the same reason, DRT-0206 there). D's sign-off was stopped after LVS.
In E the patched layout met setup, hold, slew and capacitance limits, so the repair step wrote it unchanged
(``eco: repair: the patched layout meets setup, hold, slew and capacitance limits; no change``).

Sign-off in the working tree
----------------------------

``signoff run signoff/evr.toml -D layout=build/evr/feco -j 8 --record`` on E's layout (commit 828cf31's
files, 01:34 to 01:52): **SIGNOFF PASS evr: 31 passed** (not applicable: levels, faults, and record, since the
run wrote ``runs/signoff.csv``). Equivalence 6 of 6, frozen 5 of 5, LVS 13 of 13, DRC (density not checked,
SRAMs black boxes), slack 63 of 63.

Before and after
----------------

Release 1.0.1 is its layout rebuilt from its RTL (``build/evr/eco``, sign-off's timing and layout groups, run
026); release 1.1 is E's layout (the sign-off run above). Every figure is sign-off's.

=======================================  =================  =================
figure                                   release 1.0.1      release 1.1
=======================================  =================  =================
setup, func and bist: slow / typ / fast  +0.133 / +1.722 /  +0.160 / +1.723 /
                                         +2.590 ns          +2.591 ns
setup, shift: slow / typ / fast          +0.397 / +3.398 /  +0.373 / +3.398 /
                                         +4.998 ns          +4.998 ns
hold, every mode: slow / typ / fast      +0.245 / +0.156 /  +0.245 / +0.156 /
                                         +0.098 ns          +0.100 ns
placed cells                             42,120             42,107
synthesised cells                        35,572             35,467
cell area                                709,497.5 um2      709,354.2 um2
power (typical, workload)                132.99 mW          132.97 mW
core_clk insertion, slow / typ / fast    2.151 / 1.357 /    2.149 / 1.356 /
                                         0.919 ns           0.919 ns
clock skew (sign-off's measure)          0.344 ns           0.322 ns
wire length                              2,885,517 um       2,881,894 um
static IR drop                           0.554%             0.553%
cells removed / added / resized / moved  n/a                15 / 2 / 0 / 0
nets rerouted                            n/a                134 changed (sign-off's count); 1,281 routed
                                                            again by the step (32 of the patch, 1,249
                                                            wide-rule clock nets)
=======================================  =================  =================

Shift setup at slow is the ``scan_en`` bound (8.0 ns from the pin); it lost 24 ps with the rerouted clock nets
and stays positive.

Clean clone
-----------

To be completed from the clean clone's run.
