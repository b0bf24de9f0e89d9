014 Frozen design routed, and the ECO's open clock nets
=======================================================

We ran the back end on the frozen placement of run 013 in ``build/evr`` (``make -f
mk/backend.mk cts route final eco views``, 6 threads): the clock tree of version B0, detailed
routing, antenna repair, fill, GDS and the ECO stage. Then we ran the whole sign-off on the ECO's
layout (``signoff run signoff/evr.toml -D layout=build/evr/eco -j 8``), twice: on the first ECO
(full2, stopped in DRC once routing and LVS had reported) and on the ECO after the fix below
(full3).

What the tools said
-------------------

Detailed routing reached 0 violations in eight iterations, and three rounds of antenna repair
took 41 nets to 0. The route stage took 68 minutes, the ECO 29. The flow's own final report,
with its extraction scaled to each corner::

   clock core_clk slow: insertion 3.103 ns, skew 1.035 ns (4492 pins, earliest 2.069, median 2.505)
   clock core_clk fast: insertion 1.466 ns, skew 0.552 ns (4492 pins, earliest 0.914, median 1.134)
   timing slow: setup WNS -0.450 ns, TNS -10.908 ns; hold WNS -0.100 ns, TNS -0.270 ns
   timing fast: setup WNS 2.602 ns, TNS 0.000 ns; hold WNS -0.137 ns, TNS -3.998 ns

The registers on the north-west tap's leaves were the latest, at 2.97 ns with the flow's
extraction. The tree nets above them were routed two to five times the length of their pins' box
(clknet_4_11_0 of that tap: 2,110 um for a 509 um box), as run 013 found at global route.

Sign-off on the first ECO (full2)::

   FAIL  routing   opens: 104 of 42359 signal nets open: clknet_2_1_0_u_core.gen_queue[0]...
                   rules/Min_Area/Metal4: 51, rules/Min_Area/Metal5: 144, all on clock nets
   FAIL  lvs       opens: 104 opens
   FAIL  parasitics 104 of 42358 loaded nets have no or partial parasitics

The flow's extraction of the layout before the ECO had no open net, and the ECO had changed none
of the 104 nets' cells.

Diagnosis
---------

- The ECO's incremental global route ran without the clock layers (``set_routing_layers
  -clock``), which the route stage sets in ``pre_global_route.tcl``. Its detailed route then
  repaired wide-rule clock nets in place and left 104 of them in pieces, with Min_Area stubs on
  Metal4 and Metal5, and reported no violation.
- With the clock late on one tap, setup at slow misses on the paths that leave those registers,
  and the ECO's sizing alone took the flow's figure from -0.450 ns to -0.312 ns.

Fix
---

``eco.tcl`` sets the clock layers again and routes every wide-rule net afresh, as the route stage
does (1,598 nets in place of 573). The views now come from the ECO's layout, which is the final
one; they had been taken from the layout before the ECO.

Sign-off on the fixed ECO (full3)::

   PASS  parasitics  3 of 3
   FAIL  routing     only the pending row of the old grid short, under which nothing fails
   FAIL  lvs         the same: no open, no short
   FAIL  slack       setup func slow -0.221 ns, u_core_reset.stop_q to u_core.u_queue0 A_MEN
                     setup shift and bist slow -0.426 ns, core_rst_n to u_core.u_queue0 A_MEN
                     hold func, shift and bist fast -0.016 ns, u_core.c5[23] to u_core.c6[23]
   OPEN  electrical  capacitance: fanout18366/X 325.5 fF, fanout18364/X 310.1 fF (at most 300)

The two buf_1 cells over their load are on the reset tree into the queue macros' MEN pins, and
they take 3.2 ns of the 7.9 ns on the shift-mode path. The ECO's own extraction, taken before its
routes, gave them less than 300 fF, so the ECO did not size them. Run 015 repairs them.

Not checked
-----------

- check-clock and check-current-density were not run on full2 or full3; see run 015.
