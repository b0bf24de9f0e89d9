013 Frozen outline and the clock tree at global route
=====================================================

We froze the RTL, took the outline from its netlist (core 2386.56 x 1591.38 um, five sites wider
than before) and ran synthesis to placement again in ``build/evr`` (``make -f mk/flow.mk place``,
8 threads). From that placement we built the clock tree and ran global routing in two folders of
their own, on 6 threads each, with the clock changes of run 012 merged onto the flow of run 011:

- B0: register groups below wide clock nets, chain trim, and the double-width rule on every tree
  net (``EVR_CLOCK_NDR_SPAN = 0``). With a 200 um floor, run 012's version B stopped in FastRoute.
- A0: the same without register groups (``EVR_CLOCK_LEAF_SPAN`` out of reach).

Both passed global routing with no overflow. Each was judged with ``estimate_parasitics
-global_routing``, which came within 0.07 ns of the routed and extracted clock in run 009.

What the tools said
-------------------

Placed, ideal clocks (``make -f mk/flow.mk place-timing``)::

   TIMING mode func corner slow setup_wns 0.163 setup_tns 0.000 hold_wns -0.448 hold_tns -28.540
   TIMING mode shift corner slow setup_wns 0.610 setup_tns 0.000 hold_wns -0.448 hold_tns -28.540
   check_floorplan: PASS (0 failures), utilization 54.8%

B0 after global route::

   clock core_clk slow: insertion 2.707 ns, skew 0.718 ns (4492 pins, earliest 1.989, median 2.360)
     u_bank0: clock pins by 2.372 ns, 64 row registers from 2.347 ns, lead -0.025 ns
   timing slow: setup WNS 0.071 ns, TNS 0.000 ns; hold WNS -0.059 ns, TNS -0.083 ns
   clock pin slew (worst over loaded scenes): 95.7 ps

A0 after global route::

   clock core_clk slow: insertion 2.598 ns, skew 0.612 ns (4492 pins, earliest 1.986, median 2.308)
   timing slow: setup WNS 0.037 ns, TNS 0.000 ns; hold WNS 0.101 ns, TNS 0.000 ns
   clock pin slew (worst over loaded scenes): 507.2 ps

The latest B0 registers sit on leaves of the north-west tap. Their tree nets came out of global
routing five to seven times longer than their pins' bounding box::

   clknet_5_19_0_clock_tap_north_west_clock_regs   5 pins, box 361 um, guides 2,686 um
   clknet_4_11_0_clock_tap_north_west_clock_regs   3 pins, box 510 um, M4 756 um, M5 1,728 um
   28 of the 1,520 clock nets have a guide on TopMetal1

Diagnosis
---------

- A0 leaves registers on wide nets that route on Metal2 and Metal3, so its clock pin slew (507 ps
  at slow) would fail sign-off's 150 ps at typical, as run 010 did. B0 keeps the slew at 96 ps,
  so B0 is the version in the flow.
- B0's skew comes from its late tail and its early banks. The tree nets of the north-west tap
  join sinks on both sides of the north bank row. Over a macro, Metal2 and Metal4 are blocked, so
  only TopMetal1 crosses a bank row vertically, and the global router hardly uses it: the net
  above runs west on Metal5 to the west strip, down on Metal4 and back east. Registers alone span
  2.143 to 2.707 ns (0.564 ns); the banks' 0.25 ns lead adds the rest.
- Moving the global-route adjustment of TopMetal1 to 0 in ``pre_global_route.tcl`` left every
  layer's resource and demand unchanged, so it is not kept. Letting clock nets use Metal2 and
  Metal3 (``EVR_CLOCK_LAYERS = Metal2-TopMetal1``) put the repair at -0.71 ns and was stopped.

Fix
---

B0 went into the flow (``EVR_CLOCK_NDR_SPAN = 0``) and on to detailed routing in ``build/evr``
(run 014). The bank-row crossing is not fixed. A tree whose nets stay on one side of each macro
row (taps between the rows) is the next change for the skew.

Not checked
-----------

- Neither version was routed in detail here. No sign-off check was run on them.
- The skew figures are global-route estimates.
