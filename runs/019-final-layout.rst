019 Final layout: the constraints of run 016 with the clock tree of run 018
===========================================================================

Run 018 left ``scan_en`` free in shift mode, and sign-off failed its constrained check on that alone. The
constraints went back to holding ``scan_en`` at 1 in shift mode (``constraints/shift.sdc``) and to the
``func.sdc`` of run 016. ``func.sdc`` is an input of every stage, so the whole flow ran again from synthesis
(``make views``), and the whole sign-off ran on the ECO layout with ``--record`` (sign-off run full7). The
flow still buffers the scan enable net and repairs its hold, and cuts only its setup.

The netlist and the placement came out the same as run 018's (the placed database is identical byte for
byte), and the clock tree stage gave the same figures at slow (2.317 ns insertion, 0.362 ns skew).

What the tool said::

   SIGNOFF PASS evr: 30 passed; not applicable: frozen, levels, faults, record

=================================  ====================  ====================
figure                             run 018 (full6)       run 019 (full7)
=================================  ====================  ====================
setup func and bist, slow          +0.084 ns             +0.084 ns
setup shift, slow                  +0.510 ns             +0.510 ns
setup func, typical / fast         +1.725 / +2.592 ns    +1.725 / +2.592 ns
setup shift, typical / fast        +3.394 / +4.996 ns    +3.394 / +4.996 ns
hold slow / typical / fast         +0.239 / +0.153 /     +0.239 / +0.153 /
                                   +0.100 ns             +0.100 ns
clock insertion / skew, slow       2.471 / 0.407 ns      2.471 / 0.407 ns
clock insertion / skew, fast       1.055 / 0.192 ns      1.055 / 0.192 ns
bank lead, slow / fast             0.116 / 0.059 ns      0.116 / 0.059 ns
clock pin slew, typical            47.7 ps               47.7 ps
port skew                          0.203 ns              0.122 ns
power                              133.0 mW              133.0 mW
static IR drop                     6.64 mV (0.554%)      6.64 mV (0.554%)
cell area, utilization             708,311 um2, 57.0%    708,311 um2, 57.0%
constrained                        25 of 26              passes
=================================  ====================  ====================

Clock figures are ``make check-clock`` on the run's layout and parasitics; the rest are sign-off's.
``scripts/clock_picture.py`` on this layout's DEF draws the same picture, byte for byte, as on run 018's
(``runs/evr_clock_run018.png``), and ``runs/evr_routed.png`` shows the layout (``make layout-image``).

Own checks on this layout, all passing: ``make check-scan`` (8 of 8 chains, 5,145 flops), ``check-bist``
(all 14 macros in 5,139 cycles, the planted stuck bit caught), ``check-reset-x`` (0 unknown samples),
``check-reset-handshake``, ``check-latency`` (8 and 8 cycles), ``check-crossing`` (11 of 11 runs),
``check-floorplan``, ``check-clock`` (above), ``check-current-density`` (63.4% of the DC limit, 8.30 mV at
1.25 times, run 020) and ``check-views`` (0 faults). The port skew fell from 0.203 to 0.122 ns because
``scan_en`` no longer makes every register a port register in shift mode.

Not run on it: a clean-checkout ``make signoff`` of the final commit and ``signoff run --release``. A
clean checkout of commit df0a98e had reproduced every sign-off figure of run 018 (run 018), and this
layout is the same as run 018's.
