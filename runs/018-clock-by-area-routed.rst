018 The clock tree by area routed, with scan_en free in shift mode
=================================================================

The tree of run 017 (version E) went through detailed routing, the final stage, the two-round ECO
and the views, and the whole sign-off ran on the ECO layout with ``--record`` (``signoff run
signoff/evr.toml -D layout=build/evr/eco -j 8 --record``, sign-off run full6). This run also left
``scan_en`` free in shift mode, timed against each clock it reaches.

Detailed routing ended with 0 violations, and the antenna repair after it took two rounds. The ECO
rounds left setup at slow from -0.051 ns (final stage) at +0.084 ns.

Clock tree
----------

``make check-clock`` on full6 (the layout and parasitics that sign-off extracted, every register and
all 46 macro clock pins of ``core_clk``)::

   PASS clock slow insertion 2.471 ns skew 0.407 ns bank lead 0.116 ns, fast insertion 1.055 ns
   skew 0.192 ns bank lead 0.059 ns (limits 3.0 ns, 0.6 ns, lead 0 ns)

=======================  ====================  ====================  ========================
figure                   run 015 (full4)       run 018 (full6)       limit
=======================  ====================  ====================  ========================
insertion, slow          3.134 ns              2.471 ns              3.0 ns
skew, slow               1.049 ns              0.407 ns              0.6 ns
insertion, fast          1.483 ns              1.055 ns              3.0 ns
skew, fast               0.549 ns              0.192 ns              0.6 ns
bank lead, slow / fast   -0.230 / -0.162 ns    +0.116 / +0.059 ns    0 ns
clock pin slew, typical  51 ps                 47.7 ps               150 ps
port skew                0.222 ns              0.203 ns              sign-off clocks check
=======================  ====================  ====================  ========================

From clock tree to the routed and extracted layout the tree lost 0.15 ns of insertion and 0.05 ns of
skew at slow (2.317 / 0.362 ns at the clock tree stage, 2.380 / 0.374 ns at global route, 2.449 /
0.389 ns at the final stage, 2.471 / 0.407 ns after the ECO), against 0.4 / 0.32 ns from global route
to the routed figures in runs 013 to 015. The planted fault (1 ns into bank 2's clock pins) still
fails the check (``make check-clock-fault``). ``runs/evr_clock_run018.png`` shows the clock nets of
this layout over the macro outlines, and ``runs/evr_clock_run014.png`` those of run 014 for comparison.

Margins
-------

Sign-off full6 (extracted, all three modes):

========  ===========  ==========  ==========  =========  =========  =========
mode      setup slow   setup typ   setup fast  hold slow  hold typ   hold fast
========  ===========  ==========  ==========  =========  =========  =========
func      +0.084 ns    +1.725 ns   +2.592 ns   +0.239 ns  +0.153 ns  +0.100 ns
shift     +0.510 ns    +3.394 ns   +4.996 ns   +0.239 ns  +0.153 ns  +0.100 ns
bist      +0.084 ns    +1.725 ns   +2.592 ns   +0.239 ns  +0.153 ns  +0.100 ns
========  ===========  ==========  ==========  =========  =========  =========

TNS is 0 everywhere. Endpoints within 0.1 ns of zero, from our own timing of full6 (OpenSTA on its
layout and parasitics, one mode and corner a session, ``report_checks -slack_max 0.1``):

- func and bist, setup at slow: ``u_core.c5[42]`` to ``u_core.u_issue.packet_operand[8]``, ``[9]`` and
  ``[10]``, +0.08 to +0.09 ns.
- func, shift and bist, hold at fast: ``u_core.u_config.gen_counter[6].value[4]`` to
  ``u_core.u_config.tick[2]`` (its SCD pin, a scan path), +0.100 ns.

The port path of run 015 (``ch2_ready`` into queue 2's prefetch clock gate, +0.010 ns) and its siblings
now have +0.21 ns (``ch0_ready`` into queue 0's prefetch gate) to +0.85 ns at slow. The gates hang on
nets of their own area chosen so that their registers meet the groups' middle, which leaves the gate's
clock pin less far ahead of the register arrival that the port budget counts from. No change was needed.

scan_en in shift mode
---------------------

``constraints/shift.sdc`` held only ``test_mode`` by case analysis, and ``scan_en`` carried the 10 ns
budget against ``core_clk`` and, with ``-add_delay``, against ``cam_clk`` for chain 7. Each delay was cut
to the other clock's registers by a false path. Sign-off failed on it::

   FAIL  constrained  25 of 26 items passed
        fail crossings/shift: core_clk to cam_clk: no bound on the paths to u_cam_reset.hold_q$_DFF_P_/SCE,
        u_cam_reset.pin_meta_q$_DFF_P_/SCE and 697 more; cam_clk to core_clk: no bound on the paths to
        st_free_q[0]$_DFF_PN0_/RESET_B, st_free_q[0]$_DFF_PN0_/SCE and 6428 more
   SIGNOFF FAIL evr (not signed off): 29 passed; failed: constrained

The two clocks are asynchronous in every mode, so the pin's paths to one clock's registers are
crossings whichever clock its delay names, and sign-off bounds every crossing with at most 8.0 ns.
We timed the two other ways on this layout with OpenSTA: an 8.0 ns ``set_max_delay
-ignore_clock_latency`` on the cross pairings fails by 9.45 ns at slow (the 10 ns input delay counts),
and an 8.0 ns pin-to-register bound with no budget, as for the resets, fails by 0.14 ns (7.81 ns into a
queue register's RESET_B through the reset bypass). Our own timing of the free ``scan_en`` with the
first constraint gave setup +30.10 ns and hold +1.25 ns at slow, setup +35.39 ns and hold +0.43 ns at
fast. The constraints were put back to hold ``scan_en`` in shift mode (run 019), and the item stands in
``signoff/pending`` as scan_en_shift.

Other checks
------------

Everything else in full6 passed: DRC 0 markers (the kit's deck), LVS clean (13 of 13), antenna,
routing, electrical, crossings, equivalence, gate simulation, mutants, coverage, power 133.0 mW, IR
drop 6.64 mV (0.554%), and the rebuilt check on the committed copies of the views. Our own checks on
this layout: scan 8 of 8 chains and 5,145 flops, netlist BIST pass in 5,139 cycles with the planted
stuck bit caught, reset-x 0 unknown samples, reset handshake pass, latency 8 and 8 cycles, crossings 11
of 11, floorplan pass, current density 63.4% of the DC limit and 8.30 mV at 1.25 times.

A clean clone of commit df0a98e ran ``make signoff`` at the same time, from synthesis on, in a folder of
its own. Every figure of its sign-off report equals full6's (insertion, slack, power, wire length,
vias), except the RTL simulation time. It failed the same constrained item, and also rebuilt and
record, because that commit had neither the views nor this run's record.
