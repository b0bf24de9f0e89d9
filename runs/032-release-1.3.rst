Run 032: release 1.3, a new layout for the core reset order
===========================================================

Release 1.2's core reset let the camera link go on after the core logic reset had begun. The camera side
learnt of the reset only through the ingress FIFO's reset handshake, which starts at the same edge as the
core logic reset, so ``cam_ready`` fell 6 to 8 camera edges after ``core_rst_n`` (55 to 75 ns) and two or three
words were taken at the link after the core logic was in reset. The BIST soft reset had the same order.

The change
----------

- ``evr_link_stop`` (camera domain) samples ``core_rst_n`` and the BIST soft reset request through two-flop
  synchronizers of its own, drops ``cam_ready`` through a new input of ``evr_link_in`` at its third edge, and
  raises a stop acknowledge at the same edge. A camera domain in reset acknowledges through the flop's reset.
- ``evr_reset_sync`` (core instance, ``WAIT_PEER``) holds the logic reset until the acknowledge has crossed
  back through ``u_link_stopped_sync``, and keeps ``stop`` until the acknowledge has fallen again, so a later
  request never meets an acknowledge left from an earlier one.
- Seven flops more (5,152 registers). The constraints needed no new exception: the existing crossing bound and
  the reset-pin bound cover the new synchronizers. Sign-off lists the two new one-bit crossings.

Checks of the change, on the RTL:

- Bench case ``corereset``: 340 core resets at phases 0.25 ns apart and 24 BIST starts, link busy. On the RTL of
  9bf97e4 it fails (318 of 340 resets and 6 of 24 starts miss the ``cam_ready`` bound); on the new RTL it
  passes, ``cam_ready`` low at most 29.9 ns after the pin and 52.9 ns after ``bist_start``, the core logic reset
  21.8 to 52.7 ns after the pin and at least 17.4 ns after ``cam_ready`` fell.
- ``make check-crossing``: a checker bound into ``evr`` fails any word taken at the link while the core logic
  is in reset. 12 of 12 runs pass; with the RTL of 9bf97e4 it fails (words at 20,835, 20,845 and 20,855 ns).
- ``make check-reset-handshake``: 736 steps from RELEASED, 492 glitched, 35,008 camera edges in a core logic
  reset with the link checked, 0 errors; ``make formal`` and ``make formal-fault`` as expected (4 min 44 s).
- Mutants: the control draw first left one survivor in the new logic (``soft_stop_q`` held in its linger
  term, which stops the core side in a camera reset in test mode). The bist run now checks that a camera reset
  in test mode lets every queued word leave, and catches it: 28 of 30 and 20 of 20.

A limit found by a one-off ingress proof (not committed): a ``core_rst_n`` pulse shorter than a cycle that only
the camera domain samples can leave an acknowledge for a later reset, which then starts one edge after
``stop``. Such pulses break the 8-cycle rule, and with that rule assumed the same property was proved.

Layout A: the first run from rtl/
---------------------------------

``make eco`` with the flow of release 1.0.1 and ``rtl/`` as its input (8 threads up to placement, 6 after).
No global route overflow. The flow's own timing::

   after CTS            timing slow: setup WNS 0.153 ns, TNS 0.000 ns; hold WNS 0.050 ns
   routed, before ECO   timing slow: setup WNS -0.462 ns, TNS -3.423 ns; fast hold WNS -0.035 ns
   after ECO round 2    timing slow: setup WNS 0.057 ns, TNS 0.000 ns; hold WNS 0.257 ns
                        timing fast: hold WNS 0.089 ns

Sign-off on it (pre1) failed two checks::

   FAIL  crossings    8 of 11 items passed
        fail unlisted/func: 2 crossings with no [[crossing]] entry: u_bist.soft_reset (core_clk) to
        u_link_stop.u_soft_sync.meta_q (cam_clk), u_link_stop.stopped_n_q (cam_clk) to u_link_stopped_sync.meta_q (core_clk)
   FAIL  electrical   27 of 28 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]

The scan_in ports have no load at synthesis, so the flow buffers none of them, and the scan stitch wired each
port straight to its chain's first flop. In release 1.0.1's layouts the hold repair had put a delay cell behind
every port; here chain 7 begins with the new ``u_link_stop.u_soft_sync.meta_q`` near its pin and needed none.
The stitch now places a buffer at every scan_in port that has none, which changes the placement stage, so the
layout was built again from placement. The two crossings were listed (two-flop synchronizers of one-bit levels).

Layout B: the release layout
----------------------------

The same flow from placement with the stitch's buffers::

   after CTS            timing slow: setup WNS 0.108 ns, TNS 0.000 ns; hold WNS 0.050 ns
   routed, before ECO   timing slow: setup WNS -0.058 ns, TNS -0.058 ns; fast hold WNS -0.039 ns, TNS -0.095 ns
   after ECO round 1    timing slow: setup WNS -0.068 ns; hold WNS 0.279 ns
   after ECO round 2    timing slow: setup WNS 0.001 ns, TNS 0.000 ns; hold WNS 0.280 ns
                        timing fast: setup WNS 2.493 ns; hold WNS 0.098 ns

Sign-off (pre2, ``-j 6``, 28 min) passed every check but ``rebuilt`` (the patterns were not yet written) and
``record`` (the figures of the new layout against release 1.1's). Its slacks, extracted with 5% OCV:

=======  ============  ============  ============  ======  ======  ======
mode     setup slow    setup typ     setup fast    hold    hold    hold
                                                   slow    typ     fast
=======  ============  ============  ============  ======  ======  ======
func     +0.069        +1.734        +2.577        +0.187  +0.101  +0.041
shift    +0.921        +3.736        +5.289        +0.187  +0.101  +0.041
bist     +0.069        +1.734        +2.577        +0.187  +0.101  +0.041
=======  ============  ============  ============  ======  ======  ======

Against release 1.1 (run 027): setup at slow +0.069 ns (+0.160), hold at fast +0.041 ns (+0.100), 133.64 mW
(132.97), cell area 715,422 um2 (709,354), 35,421 synthesized cells (35,467). ``runs/signoff.csv`` was
recorded from this layout (``--record`` with the checks that give the figures).

make signoff
------------

``make signoff`` in this checkout, whose build folder began empty in this session: synthesis and floorplan
are the session's first run (their inputs did not change after), placement onwards layout B. Every stage
reported its inputs unchanged, ``make atpg`` too (its stage check is new in this release).

- First run (at 29dd2c1, 04:12 to 04:52): **SIGNOFF PASS evr: 31 passed** (not applicable: frozen,
  levels, faults; DRC 1,713 s), and every own check passed but ``check-views``::

     FAIL lib slow late: core_rst_n has arcs to cam_clk, core_clk, not to core_clk
     FAIL views in /work/main/build/evr/views: 6 faults

  The view check expected arcs of ``core_rst_n`` to ``core_clk`` alone, while the camera domain now samples
  the pin too. The check now expects both clocks; it passes on these views and still rejects its three
  planted faults.
- Second run (at 6b58768, 04:54 to 05:37, the release run): **SIGNOFF PASS evr: 31 passed** (DRC 1,832 s), and
  every own check passed, the view check with 0 faults. Excerpts in ``runs/032-signoff-excerpt.txt``.
- ``signoff run signoff/evr.toml --release -D layout=build/evr/eco`` on the same layout: **SIGNOFF PASS evr:
  31 passed**.
- Own checks (both runs alike): scan 8 of 8 chains, 5,152 of 5,152 flops; BIST done, no fail, 5,139 cycles, stuck
  bit caught; clock insertion 2.729 ns and skew 0.515 ns at slow (1.210 and 0.267 ns at fast); current
  density 51.9% of the DC limit, static drop 8.80 mV at 1.25 times; patterns 64 of 64, 0 mismatches, 0
  unknowns; latency 8 and 8 cycles; four-state reset 0 unknown samples; reset handshake 736 steps, 492
  glitched, 0 errors; crossings 12 of 12; floorplan 0 failures.

Patterns
--------

``make atpg`` on layout B's netlist (seed 1, 8 threads, 3,537 s of a 4,800 s limit): chain test and 1,782
capture patterns (1,618 on ``core_clk``, 164 on ``cam_clk``), 1,268,414 tester cycles, 63.4 ms at 20 MHz.
279,936 faults (167,959 collapsed): fault coverage 78.74%, test coverage 85.27% (release 1.2: 78.98% and
85.47%). Not detected: 1,438 scan enable faults (1,288 collapsed), 546 aborted, 36,094 behind or at the
macros. STIL SHA-256 ``686dc6b2...``, ``views/evr.stil.gz`` ``5707bea8...``.

What was not run
----------------

- ``make check-fault-classes`` and the whole pattern set through the netlist were not run on release 1.3's
  netlist (about 1.5 h and 2 h); ``make signoff`` ran the chain test and 63 capture patterns.
- The release run is this checkout's, not a fresh clone's. CI ran on a fresh clone of 181b06b (18 passed).
