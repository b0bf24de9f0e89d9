Run 025: release 1.0.1 from a clean checkout
============================================

A clone of commit 522e5ed, with the locked limits beside it, an empty build folder and an empty home folder,
ran ``make signoff`` once (14:18 to 16:20, 2 h 2 min), then ``signoff run signoff/evr.toml --release`` on the
ECO layout that it built (16:20 to 16:31).

Results
-------

- ``make signoff``: every stage from synthesis to the ECO and the views was rebuilt. The whole sign-off run
  gave ``SIGNOFF PASS evr: 31 passed; not applicable: frozen, levels, faults``, with lock 2 of 2, rebuilt
  7 of 7 (the committed views equal the ones just built, so ``views-commit`` changed nothing and the clone's
  ``git status`` stayed clean), equiv 6 of 6, slack 63 of 63, LVS 13 of 13, DRC 3 of 3 and record 19 of 19.
- Every own check passed: floorplan, scan (8 of 8 chains, 5,145 flops), BIST (5,139 cycles, stuck bit caught),
  clock, current density (63.4% of the DC limit, 8.30 mV), views (0 faults), latency (8 and 8 cycles), reset-x
  (0 unknown samples), reset handshake (972 steps, 648 glitched, 0 errors) and crossings (11 of 11).
- ``--release``: ``SIGNOFF PASS evr: 31 passed; not applicable: frozen, levels, faults``.

Figures of the release run, equal to run 022's within the record check's 2%:

=====================  ==========
figure                 run 025
=====================  ==========
setup slack            +0.133 ns
hold slack             +0.098 ns
cell area              709,500 um2 (as the report rounds it)
power                  132.99 mW
synthesized cells      35,572
event rate             100 M/s
timed endpoints        49,460
=====================  ==========

Not checked
-----------

The final DEF was not compared byte for byte with release 1.0's, because release 1.0's build folder was not
kept on this machine. The layout is the same as far as the record check (19 figures within 2%) and the
rebuilt views show: the views are derived from the final layout and equal the committed ones.
