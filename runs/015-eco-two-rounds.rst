015 Two ECO rounds on the routed database
=========================================

The misses of run 014 (full3) were all small and local, so we changed only the ECO stage and ran
it again on the same routed layout (``make -f mk/backend.mk eco views``, 6 threads); the stages
before it were kept, since their inputs had not changed. Then we ran the whole sign-off with
``--record`` on the new layout (full4).

What the tools said
-------------------

In run 014 the ECO's repair saw none of the misses that sign-off found. Before its repair, its own
extraction of the routed layout listed no pin over its slew or load limit, and its worst hold
slack at fast was on other paths. Sign-off, on the layout that the ECO had routed, found::

   capacitance/func/slow_1p08V_125C: fanout18366/X 325.5 fF (at most 300), fanout18364/X 310.1 fF
   hold/func/fast_1p32V_m40C: -0.016391 ns, u_core.c5[23] to u_core.c6[23]

The shift-mode path through those two buf_1 cells::

   fanout18366/X (sg13g2_buf_1)   325.2 fF   slew 2.050 ns   delay 1.467 ns
   fanout18364/X (sg13g2_buf_1)   310.0 fF   slew 1.952 ns   delay 1.777 ns
   u_core.u_queue0.g_macro.u_macro/A_MEN   arrival 7.900 ns, required 7.474 ns   slack -0.426 ns

We first took the ECO's extraction to be at fault and gave it the kit's rules file, but that file
is byte for byte the platform's, and the ECO's figures did not move. Lifting the platform's
same-footprint rule for the ECO did not change its repair either. Neither change is kept.

Diagnosis
---------

- The ECO repaired against the layout before its own routes. Its incremental routes (573 changed
  nets and every wide-rule clock net) changed the loads of nets that it had judged, so what
  sign-off saw was the layout after the ECO, which no repair had seen.
- Sign-off's hold at fast was 0.07 ns worse than the ECO's estimate on the same path, since the
  ECO times new nets from wire loads (EST-0027).

Fix
---

- ``do-eco`` runs two rounds. The second extracts the first round's layout and repairs it. Round
  2 read setup -0.225 ns (TNS -0.651 ns) at slow and hold -0.019 ns at fast, within 5 ps of
  sign-off's figures for run 014.
- Before its repair, each round sizes every buffer that drives a pin over its slew or load limit
  in the extracted timing up to ``sg13g2_buf_8``. Round 2 sized ``fanout18366``, and its setup
  repair then ended at +0.083 ns.
- The ECO repairs hold with a margin of 0.10 ns (the back end keeps 0.05 ns). Round 2 added 38
  hold buffers.

Results
-------

The flow's extraction of the second round's layout::

   clock core_clk slow: insertion 3.134 ns, skew 1.049 ns (4492 pins, earliest 2.085, median 2.538)
   timing slow: setup WNS 0.081 ns, TNS 0.000 ns; hold WNS 0.230 ns, TNS 0.000 ns
   timing fast: setup WNS 2.613 ns, TNS 0.000 ns; hold WNS 0.096 ns, TNS 0.000 ns

Sign-off run full4 (``-j 8``, 39 minutes)::

   PASS  parasitics, routing, antenna, lvs (13 of 13), drc (0 markers), electrical checks of
         slew, capacitance and fanout, clocks (slew 51 ps), crossings, ir (0.522%), power
   FAIL  slack, electrical: only the pending rows of run 014, under which nothing failed any more
   SIGNOFF FAIL evr (not signed off): 27 passed; failed: slack, electrical

============================  ===============  ===============  ===============
slack (ns), full4             slow             typical          fast
============================  ===============  ===============  ===============
setup func                    +0.010           +1.645           +2.528
setup shift                   +0.741           +3.647           +5.222
setup bist                    +0.010           +1.645           +2.528
hold, every mode              +0.230           +0.172           +0.090
============================  ===============  ===============  ===============

======================================  ================  ================
figure                                  run 014 (full3)   run 015 (full4)
======================================  ================  ================
setup WNS func / shift, slow (ns)       -0.221 / -0.426   +0.010 / +0.741
hold WNS, fast (ns)                     -0.016            +0.090
capacitance misses                      2                 0
DRC markers                             0                 0
cell area (um2)                         706,709           711,624
power (mW)                              132.9             133.1
======================================  ================  ================

Our own checks on this layout: check-scan (8 of 8 chains, 5,145 flops) and check-bist (all 14
macros, stuck bit caught) on its netlist, check-current-density (63.0% of the DC limit, 7.83 mV at
1.25 times) and check-clock, which fails: insertion 3.134 ns and skew 1.049 ns at slow, bank 0's
clock pins 0.230 ns after its row registers. The pending rows of run 014 were then removed, and
the sign-off run was repeated on the same layout (run 016).

Not checked
-----------

- The worst setup path at slow, the input port ch2_ready into queue 2's prefetch clock gate, is
  met by 0.010 ns only. No margin was added for it.
