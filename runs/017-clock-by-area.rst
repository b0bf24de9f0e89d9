017 Clock tree by floorplan area, judged at clock tree and global route
=======================================================================

Run 015's tree missed the clock targets after routing (``make check-clock`` on sign-off run full4:
insertion 3.134 ns and skew 1.049 ns at slow). Its quadrant taps sat at the quarter points of the core,
so the north-west tap's nets joined sinks on both sides of the north bank row, and the router took
them round the row at two to five times their span. Settings had not moved it (runs 013 to 015), so
we changed the structure:

- The trunk runs from the ``core_clk`` pin to the centre gap in the north edge strip and down the
  gap to the middle of the lane channel. Branches run only through free channels: a node in the
  centre gap for each channel, a run along each channel to the taps of its two halves, and runs
  west to three taps in the west strip (above, beside and below its macros). Seventeen taps in all.
- Every sink moves to the tap of the area it sits in (``flow/scripts/clock_regions.tcl``). The east
  strip and the centre gap join the nearest channel, since both open into it.
- Clock gates, the wide-net register groups and the 14 macro clock buffers are hung only on nets
  below the tap of their own area (a macro: the area of its pin channel).
- Register groups (the registers on one clock net) are padded by buffer chains to within 0.05 ns of
  the latest group's middle. A chain goes in as high in the tree as every group below it allows,
  and four passes time the chains again, add and remove.

Each version ran the clock tree stage on run 015's placement in a folder of its own, and some went
on to global route. Figures are the flow's own clock report (``evr_clock_report``, placement or
global-route parasitics, every register and macro clock pin of ``core_clk``).

==========================================  ======================  ======================  =========================
version                                     slow insertion / skew   fast insertion / skew   verdict
==========================================  ======================  ======================  =========================
run 013 tree, global route                  2.707 / 0.718 ns        1.250 / 0.384 ns        routed 3.134 / 1.049 ns
A: area taps, taps balanced by middle       2.352 / 0.617 ns        1.006 / 0.255 ns        skew over 0.6 ns
A at global route                           2.405 / 0.648 ns        1.025 / 0.269 ns
B: A with every leaf trimmed, late moved    3.092 / 1.216 ns        1.310 / 0.494 ns        rejected
C: A with padding                           2.863 / 0.370 ns        1.250 / 0.172 ns        insertion too high
D: padding, no tap chains                   2.370 / 0.438 ns        1.034 / 0.202 ns
D at global route                           2.452 / 0.479 ns        1.053 / 0.207 ns
E: D with chain removal, macro re-hook      2.317 / 0.362 ns        1.012 / 0.173 ns        routed (run 018)
E at global route                           2.380 / 0.374 ns        1.019 / 0.160 ns
==========================================  ======================  ======================  =========================

What each step showed:

- A kept every net in its channel. At global route the guide length of the clock nets wider than
  250 um was 1.05 times their span (median), against two to five times on the north-west tap of
  run 013. Skew was still 0.65 ns, because the tree builder balances each tap and gate alone: the
  crossbar's gated tree alone spread its 203 registers over 0.43 ns.
- B moved late leaf buffers up a level: 401 moves in the first round loaded the upper nets, which
  came out later still. Rejected.
- C padded every early group, and skew fell to 0.37 ns, but insertion rose to 2.86 ns. The taps
  had first been balanced by the middle of their range, which gave the lane channel's east tap five
  delay stages, and that tap also holds the crossbar, the latest groups. Padding can only delay, so
  the latest group set insertion.
- D dropped the tap chains and left all balancing to the padding: 2.37 ns and 0.44 ns.
- E was run on the placement of the final build (the netlist of the freeze). Its first try reached
  0.595 ns of skew, because the chains were counted at 0.10 ns a stage and came out at 0.11 to
  0.14 ns, nine stages deep in the west strip. The passes now remove what overshoots (pass 2 to 4:
  96, 82 and 52 buffers added, 21, 36 and 8 removed), and a late macro moves to an earlier net of
  its area. The tree holds 608 padding buffers (sg13g2_buf_2), beside 1,408 from the tree builder and 223 register group buffers.

E at global route, the line that decided to route: the clock nets wider than 250 um have a median
guide length of 1.05 times their span and the worst 2.16 (``clock_tap_channel_5_east_clock``, 871 um
for 404 um, one net over 2). The routed figures of run 013 to run 015 came out 0.4 ns (insertion)
and 0.32 ns (skew) worse than global route, nearly all of it on nets routed round macro rows. E
leaves 0.62 ns and 0.23 ns, which is less than 0.32 ns for skew. We routed it because the detours
that made that difference are gone, and say so here.

Timing after the tree's own repair (E): setup +0.065 ns at slow, hold +0.067 ns at slow and +0.050 ns
at fast (placement parasitics).

The picture ``runs/evr_clock_run014.png`` shows the clock nets of the run 014 routed layout (before
its ECO) over the macro outlines, drawn by ``scripts/clock_picture.py`` from the routed DEF.
