022 Release 1.0: clean-checkout make signoff of commit f9b16a7, and the release run
==================================================================================

A fresh clone of commit f9b16a7, with ``build`` linked to an empty folder, ran ``make signoff`` once, from
2026-12-22 01:32:48 to 03:36:34 UTC (2 h 4 min, the back end on 6 threads and sign-off on 8). Every stage was
rebuilt from the committed files: synthesis, floorplan, placement, clock tree, routing, the two ECO rounds
and the hand-off views. ``make signoff`` then ran the whole ``signoff run`` on the ECO layout (sign-off run
full9) and every own check, and it exited with 0.

What the tool said (full9)::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        63 of 63 items passed, 166 s
   PASS  drc          3 of 3 items passed, 1585 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS evr: 30 passed; not applicable: lock, frozen, levels, faults

(Lines of the other 26 passing checks left out.) The lock check has nothing to compare in a clone outside the
project's folder; in the project's own checkout it passes (2 of 2, run 021). The record check compared every
recorded figure with ``runs/signoff.csv``, which full8 wrote.

Reproduction
------------

The placed database, the clock tree database and the flow's final database equal those of the project's own
build byte for byte, and so do the ECO's final database and DEF and the views' LEF and three Liberty files
(which equal the committed ones). The GDS files differ only in the time stamps that the writer puts in the
structure headers. Of the 108 figures in sign-off's report, every one equals full8's (run 021) but the RTL
simulation time (2.07 s against 2.12 s). The figures of run 021 therefore stand for this layout as well:

=================================  ====================
figure                             full9
=================================  ====================
setup func and bist, slow          +0.133 ns
setup shift, slow                  +0.397 ns
setup func, typical / fast         +1.722 / +2.590 ns
setup shift, typical / fast        +3.398 / +4.998 ns
hold slow / typical / fast         +0.245 / +0.156 / +0.098 ns
port skew, clock pin slew          0.110 ns, 47.9 ps
power, static IR drop              133.0 mW, 6.64 mV (0.554%)
cell area, utilization             709,498 um2, 57.0%
DRC, LVS                           0, clean (13 of 13)
=================================  ====================

Own checks in the same ``make signoff``, each passing::

   PASS scan 8 of 8 chains shift, 5145 of 5145 flops chained
   PASS bist done 1 fail 0 in 5139 cycles, stuck bit caught yes
   PASS clock slow insertion 2.472 ns skew 0.408 ns bank lead 0.118 ns, fast insertion 1.056 ns skew 0.193 ns bank lead 0.059 ns (limits 3.0 ns, 0.6 ns, lead 0 ns)
   PASS current_density worst use 63.4% of the DC limit (limit 70%), static drop 8.30 mV at 1.25 times (limit 24.0 mV)
   PASS views in /var/cache/evr/rel1/checkout/build/evr/views: 0 faults
   PASS latency ordinary 8 opening 8 cycles (limit 8)
   PASS reset_x unknown output samples 0
   PASS reset_handshake 972 steps from RELEASED, 648 with a glitch, 716 clears of a zero pointer beside a peer not halted, 0 errors
   PASS crossing test=workload (and the ten other bench runs)
   check_floorplan: PASS (0 failures)

Release run
-----------

``signoff run signoff/evr.toml --release -D layout=build/evr/eco -j 8 --out build/signoff/release`` in the
same clone, on the same layout, right after ``make signoff``:

It ended 03:47:48 UTC with exit code 0 and the verdict::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        63 of 63 items passed, 330 s
   PASS  lvs          13 of 13 items passed, 665 s
   PASS  drc          3 of 3 items passed, 668 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS evr: 30 passed; not applicable: lock, frozen, levels, faults

(Lines of the other 26 passing checks left out.) Its report marks the run as a release (``"release":
true``). As the tool documents, a release of over 10,000 cells on IHP leaves the kit's extra DRC rules out;
full9, the run of ``make signoff`` just before it on the same GDS, ran the main and the extra rules and found
no marker. Density was checked in neither run. No item is pending: ``signoff/pending`` was removed in run
021.
