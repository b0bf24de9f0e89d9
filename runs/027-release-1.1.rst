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

The clone of run 026 (``build/`` a link to a folder of its own, release 1.0.1's stages built there from an
empty folder at commit 389a7b4) was checked out at commit 828cf31 with no local change and ran
``HOME=$(mktemp -d) make signoff`` once (3,400 s). Every release 1.0.1 stage reported its inputs unchanged;
the new RTL's synthesis, the ECO (patch, extraction, repair step: no change needed), the views, sign-off and
every own check ran. The clone's final DEF and netlist are byte for byte those of the working tree's run
above, and so is release 1.0.1's DEF in the two build folders.

- ``signoff run``: **SIGNOFF PASS evr: 32 passed; not applicable: levels, faults**. Rebuilt 7 of 7 (the
  committed views equal the rebuilt ones), record (against release 1.0.1's figures, then still committed),
  lock, equivalence 6 of 6, frozen 5 of 5, DRC 3 of 3 (density not checked, SRAMs black boxes), LVS 13 of
  13, slack 63 of 63, and the rest. Every figure equals the working tree's run but the RTL simulation time.
- Own checks, all passed: scan 8 of 8 chains (5,145 flops), BIST (5,139 cycles, stuck bit caught), clock
  (insertion 2.449 ns and skew 0.385 ns at slow, 1.045 and 0.182 ns at fast, bank lead 0.118 / 0.059 ns),
  current density (63.4% of the DC limit, 8.30 mV at 1.25 times), views (0 faults; inputs at most +0.007 ns
  above sign-off, outputs 0.09 to 0.21 ns below), latency (8 and 8 cycles), reset-x (0 unknown samples),
  reset handshake (972 steps, 648 glitched, 0 errors), crossings (12 of 12 runs), floorplan (0 failures),
  and the ECO's placement check (frozen with placement kept on the patch step's layout, 7 of 7, with the 15
  removed cells excepted). ``make signoff`` exited 0.
- ``signoff run signoff/evr.toml --release -D layout=build/evr/feco -j 8``: **SIGNOFF PASS evr: 32 passed; not applicable: levels,
  faults** (1,011 s; its DRC leaves out the kit's extra rules, as for any release of over 10,000 cells, and
  the full run above ran them). Lines of both logs are in ``runs/027-signoff-excerpt.txt``.

Pictures: ``runs/evr_feco_before.png`` (release 1.0.1, the 15 removed cells highlighted) and
``runs/evr_feco_after.png`` (release 1.1, the two tie cells highlighted), the same frame of 155 x 47 um,
from ``make feco-image``.
