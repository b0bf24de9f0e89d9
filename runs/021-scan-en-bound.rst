021 scan_en timed in shift mode: a pin-to-register bound, met by sizing its buffers in the ECO
==============================================================================================

Runs 019 and 020 held ``scan_en`` at 1 in shift mode, so no sign-off mode timed the scan enable tree. This
run times it. The tester changes ``scan_en`` only while both clocks are stopped, a shift period from either
edge, so the pin has no fixed phase to either shift clock. In shift mode it now takes no input delay
(``constraints/func.sdc`` leaves it out of the test pins in that mode), and ``constraints/shift.sdc`` bounds
its path to every register at 8.0 ns with ``set_max_delay -ignore_clock_latency`` and cuts its hold, as for
the reset pins. Functional and BIST mode still hold it at 0.

Two ways, timed on the run 019 layout
-------------------------------------

Both were timed before any layout change, on the run 019 layout and the parasitics of sign-off run full7.

- **The clocks related in shift mode** (no bound or cut between ``core_clk`` and ``cam_clk`` in shift, and
  ``scan_en`` with its 10 ns budget against ``core_clk``). ``signoff run --only constrained,crossings`` passed
  both checks, with and without a ``related_clocks`` entry. Our own OpenSTA session with the same constraints
  found 117 endpoints from ``cam_clk`` into ``core_clk`` below 0.3 ns of hold slack at fast, the worst
  -0.50 ns at fast and -1.05 ns at slow (the ingress write pointer and handshake synchronizers), and the other
  direction +0.66 ns at fast. These are capture paths with ``scan_en`` low, which BIST mode already times
  with the clocks asynchronous. A fixed phase offset of ``cam_clk`` at the tester would have to lie between
  0.50 and 0.66 ns at fast and between 1.05 and 1.60 ns at slow, so no one offset serves both corners. Not
  taken.
- **The pin-to-register bound** (the constraints above). ``signoff run --only
  sdc,constrained,crossings,exceptions,slack,clocks`` passed sdc, constrained, crossings, exceptions and
  clocks and failed slack on it alone::

     FAIL  slack        62 of 63 items passed, 110 s
          fail recovery/shift/slow_1p08V_125C: -0.13896 ns (at least 0), scan_en to u_core.gen_queue[2].u_queue_ctrl.ch_data[4]$_DFF_PN0_/RESET_B; 38 of 1994 endpoints miss, by 2.339 ns in all

  The path runs through six sg13g2_buf_1 cells of the scan enable tree into the reset bypass, and then
  through four more of the reset tree, with slews of up to 1.13 ns at slow: the flow cuts the pin's setup,
  so nothing sized them. Our own session put the worst scan enable (SCE) path at +0.57 ns. Taken.

The ECO step
------------

``flow/scripts/eco.tcl`` has a new step, ``scan_en``, that runs in each ECO round after extraction, in a
session of its own at slow: it reads ``shift.sdc`` on the round's layout and parasitics and lists every
sg13g2_buf_1 and sg13g2_buf_2 on a path from ``scan_en`` with less than 0.5 ns of slack against the bound.
The repair step replaces each with sg13g2_buf_4 before its own repairs, and legalizes and routes them with
the rest. ``func.sdc`` and ``shift.sdc`` are now inputs of the ECO stage.

From the ECO logs (``build/s1/eco/logs``)::

   eco: scan_en bound at slow: 474 registers below 0.5 ns of slack (worst -0.157 ns), 154 buffers to size up
   eco: 154 scan_en buffers sized up to sg13g2_buf_4
   eco: 1911 nets to route again
   eco: scan_en bound at slow: 0 registers below 0.5 ns of slack (worst none), 0 buffers to size up

The functional timing of the ECO came out as before (first round after routing: setup +0.134 ns at slow,
hold +0.100 ns at fast; second round +0.143 and +0.100 ns).

The first attempt at this ECO stopped at its end with ``invalid command name "sdc"``: ``eco.tcl`` was edited
while the round ran, and OpenROAD reads a script as it goes. It was run again from a copy of the scripts, and
the figures here are that run's.

Sign-off run full8
------------------

``signoff run signoff/evr.toml -D layout=$PWD/build/s1/eco -j 8 --record`` on this layout (written to
``runs/signoff.csv``). Every check but one passed::

   FAIL  rebuilt      1 of 4 items passed, 1 s
   SIGNOFF FAIL evr (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

The rebuilt check ran first, on the committed Liberty views of run 019 (24 to 38 entries differ, such as the
``ch0_ack`` capacitance, 0.1608 against 0.1672 pF at slow). The views of this layout were then committed, and
``signoff run --only rebuilt`` on the same layout passed 4 of 4. The whole run of the committed state is the
release run (run 022).

=================================  ====================  ====================
figure                             run 019 (full7)       run 021 (full8)
=================================  ====================  ====================
setup func and bist, slow          +0.084 ns             +0.133 ns
setup shift, slow                  +0.510 ns             +0.397 ns (scan_en bound)
setup func, typical / fast         +1.725 / +2.592 ns    +1.722 / +2.590 ns
setup shift, typical / fast        +3.394 / +4.996 ns    +3.398 / +4.998 ns
hold slow / typical / fast         +0.239 / +0.153 /     +0.245 / +0.156 /
                                   +0.100 ns             +0.098 ns
clock insertion / skew, slow       2.471 / 0.407 ns      2.472 / 0.408 ns
clock insertion / skew, fast       1.055 / 0.192 ns      1.056 / 0.193 ns
bank lead, slow / fast             0.116 / 0.059 ns      0.118 / 0.059 ns
clock pin slew, typical            47.7 ps               47.9 ps
port skew                          0.122 ns              0.110 ns
power                              133.0 mW              133.0 mW
static IR drop                     6.64 mV (0.554%)      6.64 mV (0.554%)
cell area, utilization             708,311 um2, 57.0%    709,498 um2, 57.0%
exceptions, excepted endpoints     13, 14,634            14, 28,998
=================================  ====================  ====================

Clock figures are ``make check-clock`` on the run's layout and parasitics; the rest are sign-off's. The worst
shift path at slow is now the bound into the scan enable of a queue output register
(``u_core.gen_queue[4].u_queue_ctrl.ch_data[27]``, 7.18 ns against 7.57 ns). The reset bypass paths that
failed by 0.14 ns pass.

Own checks on this layout: ``make check-scan`` (8 of 8 chains, 5,145 flops), ``check-bist`` (pass in 5,139
cycles, the planted stuck bit caught), ``check-clock`` (above) and ``check-current-density`` (below) pass.
``check-views`` passed every view check and failed one fault: the layout was given to sign-off by an absolute
path, so its report lists no GDS among its inputs, and the check cannot tie the views' GDS to the judged
layout (it is the same file, by sha256). The release run gives the layout by its relative path.

Peak-workload IR and current density
------------------------------------

Sign-off's static drop at the workload (``test=workload``, as in run 020): 6.64 mV (0.554%) on VSS. The drop
map ``runs/evr_ir_drop.png`` is drawn again from this run's ir folder (``python3 scripts/ir_map.py
build/signoff/s1/ir runs/evr_ir_drop.png`` on sign-off's node voltages), and ``runs/evr_routed.png`` from this
layout's GDS (``flow/scripts/layout_image.py``).

``make check-current-density`` on full8, at 1.25 times the workload (its report, unedited)::

   current_density: currents and drop scaled by 1.25, DC limits of sg13g2_tech.lef (mA/um for routing layers, mA a cut for cut layers), limit 70%
   current_density VDD: 305019 connections, 17188 vias, 0 zero-length joins (largest 0.0000 mA, no width to judge)
     VDD Metal1     63.4%  0.634 mA/um, 0.165 mA over 0.26 um at (613.07, 1595.82) to (613.24, 1595.16)
     VDD Via1       10.0%  0.0399 mA a cut, 0.160 mA over 4 cuts at (585.68, 1595.16), 276% read per um2
     VDD Metal4     21.0%  0.421 mA/um, 1.859 mA over 4.42 um at (1781.88, 83.36) to (1781.88, 90.9)
     VDD Metal5     20.4%  0.409 mA/um, 1.635 mA over 4 um at (1764.67, 63.3) to (1776.02, 63.84)
     VDD TopVia1     3.8%  0.0528 mA a cut, 6.762 mA over 128 cuts at (1187.36, 977.34), 21% read per um2
     VDD TopMetal1   5.9%  0.891 mA/um, 24.937 mA over 28 um at (1799.54, 1546.14) to (1799.54, 1600.41)
   current_density VSS: 299326 connections, 17466 vias, 0 zero-length joins (largest 0.0000 mA, no width to judge)
     VSS Metal1     42.1%  0.421 mA/um, 0.105 mA over 0.25 um at (1352.44, 903.42) to (1352.54, 903.845)
     VSS Metal4     38.7%  0.775 mA/um, 3.424 mA over 4.42 um at (627.275, 105.9) to (627.275, 108.78)
     VSS Via4        9.7%  0.0387 mA a cut, 2.786 mA over 72 cuts at (627.275, 107.58), 268% read per um2
     VSS TopVia1     5.7%  0.0798 mA a cut, 0.638 mA over 8 cuts at (605.84, 1581.93), 32% read per um2
     VSS TopMetal1   6.1%  0.908 mA/um, 25.413 mA over 28 um at (1821.04, 1600.06) to (1826.5, 1561.14)
   drop VDD: 6.16 mV at 1.25 times (0.51%, limit 24.0 mV), 4.93 mV at the workload (0.41%, limit 19.2 mV), at FILLER_177_3400 VDD (1642.3200, 680.4000)
   drop VSS: 8.30 mV at 1.25 times (0.69%, limit 24.0 mV), 6.64 mV at the workload (0.55%, limit 19.2 mV), at FILLER_251_8 VSS (14.8800, 963.9000)
   PASS current_density worst use 63.4% of the DC limit (limit 70%), static drop 8.30 mV at 1.25 times (limit 24.0 mV)

Left out of this excerpt: VDD Via2 to Via4 (10.0% each), VSS Via1 to Via3 (9.2% each) and VSS Metal5
(18.9%).
