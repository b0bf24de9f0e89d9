Integration notes
=================

The event router is one flat hard block, ``evr``, of 2406.72 x 1614.06 um in IHP SG13G2. It uses Metal1
to TopMetal1 over the whole outline and leaves TopMetal2 to the chip. Signal pins sit on the die edge, on
Metal2 to the north and south and on Metal3 to the west and east. Each supply rail is fed from five
TopMetal2 taps of the chip. The block has two clocks, ``core_clk`` at 115 MHz and ``cam_clk`` at 100 MHz,
which are asynchronous to each other. Port behaviour is in "Interface of the event router" and is not
repeated here.

Every figure names the run that produced it. The figures come from the final layout of run 021, which sign-off
run full8 judged. Figures marked "views 021" come from the hand-off views that ``make views`` wrote from that
layout. Run 021 is the ECO that sized up the buffers on the paths from ``scan_en``, so that shift mode times
the pin. Full8 passed every check but the rebuilt check, which ran on the views of the layout before; with
this layout's views committed, the rebuilt check passed on the same layout. Release 1.0 (run 022) rebuilt the
block from a clean checkout of the release commit: its layout database, DEF and views equal run 021's, and its
sign-off run full9 (SIGNOFF PASS) and the release run gave the same figures, the RTL simulation time aside.
Run 023 wrote the views of release 1.0.1 from that same layout: Liberty arcs measured with the derates, an
early view for each corner, and supply pins cut to the tap landings. Only the views changed.

Release 1.1 (run 027) is that layout with a functional ECO: 15 cells of the balancer removed, two tie cells
added and the wide-rule clock nets routed again, with ports, pins, outline and the clock tree's cells kept
(sign-off's frozen check). Its views were written again and recommitted, and the LEF is unchanged. Sign-off's
figures of release 1.1 differ little from those below: setup at slow +0.160 ns (+0.133 ns before), hold at
fast +0.100 ns (+0.098 ns), mean ``core_clk`` register latency 2.149 / 1.356 / 0.919 ns at slow, typical and
fast (2.151 / 1.357 / 0.919 ns), port skew 0.111 ns (0.110 ns).

Release 1.3 (run 032) is a new layout from the RTL with the core reset order changed (seven flops more), on the
same floorplan, pins and grid, through the same flow and its two ECO rounds. Sign-off's figures: setup at slow
+0.069 ns, hold at fast +0.041 ns, the ``scan_en`` bound +0.921 ns at slow, 133.64 mW. The LEF is unchanged,
and the Liberty views and patterns were written again. The figures below are release 1.0's and 1.0.1's unless
they name a later run.

Views
-----

``make views`` writes the views from the final layout into ``build/evr/views``. Each Liberty view and each
mode's SDC comes from an OpenROAD session of its own, and each Liberty session loads only its own corner.

==============================================  ==============================================================
file                                            content
==============================================  ==============================================================
``evr.gds``                                     layout, the ECO's ``6_final.gds``
``evr.lef``                                     abstract: outline, pins, obstructions on Metal1 to TopMetal1
``evr_slow.lib``, ``evr_typ.lib``,              late timing models at slow_1p08V_125C, typ_1p20V_25C and
``evr_fast.lib``                                fast_1p32V_m40C, for setup
``evr_slow_early.lib``, ``evr_typ_early.lib``,  early timing models at the same corners, for hold
``evr_fast_early.lib``
``evr.v``                                       final netlist without physical-only cells (fill and decap)
``evr_slow.spef``, ``evr_typ.spef``,            parasitics from the nominal rules, with capacitance times 1.12,
``evr_fast.spef``                               1 and 0.88
``evr_func.sdc``, ``evr_shift.sdc``,            constraints of each mode, port delays against a named
``evr_bist.sdc``                                register clock pin
==============================================  ==============================================================

The LEF and the six Liberty files are also committed under ``views/`` by ``make views-commit``. Each
begins with a comment line that names ``make views``, and sign-off's rebuilt check compares the committed
copies with the ones that ``make signoff`` builds. ``make check-views`` reads the views as described
below. It fails on a pin off its side or layer, a missing port, a supply pin that is not one of the ten tap
landings, a shape on TopMetal2, an arc that misses its budget, and a port whose margin in the views is more
than 10 ps above sign-off's slack (Interface timing).

The Liberty models are built in two steps. OpenSTA's ``write_timing_model`` gives the pins, their
capacitances and the load tables of the outputs, but it sets the constraints' derates aside and writes only
the late clock to output. A second session at each corner therefore times every port again with the
constraints of the functional mode as sign-off reads them, their 5% derates included, each port at zero delay
against its clock at the block's pin and without clock uncertainty. The setup and hold arcs of an input take
the worst of these paths for a rising and for a falling input. Each clock to output table is shifted so that
it gives the late arrival (``evr_CORNER.lib``) or the early arrival (``evr_CORNER_early.lib``) at the 20 fF
load of the constraints, and keeps the slope of the port's output buffer. Both files of a corner hold the same
check arcs. The library's comment gives the mean register latency of each clock at its corner (Clocks).

Note the following for tools that read the views:

- Read ``evr_CORNER.lib`` as the maximum and ``evr_CORNER_early.lib`` as the minimum library of a corner (in
  OpenSTA, ``read_liberty -max`` and ``read_liberty -min``). The late file serves setup and the early file
  hold, because one Liberty arc cannot hold both a late and an early clock to output.
- The arcs already carry the block's 5% derates. Give the ``evr`` instance a derate of 1.0, early and late
  (``set_timing_derate -early 1.0 -late 1.0 -cell_delay`` on the instance), and apply the chip's own derates
  to the chip's cells and nets, its clock path to the interface registers included.
- The SPEF files carry the corner scale in ``*C_UNIT`` (1.12 PF at slow and 0.88 PF at fast), because the
  platform has one set of nominal extraction rules.
- The Liberty models were written with the test ports held at 0, so ``test_mode``, ``scan_en`` and
  ``bist_start`` have no arcs. ``st_data[31]`` is always 0 and has no arc either.
- The reset pins keep the nominal arc that ``write_timing_model`` gives them. They feed only the reset
  synchronizers, and sign-off bounds them at 8.0 ns from pin to register with clock latency ignored, which a
  check arc cannot carry.
- ``evr_func.sdc`` and ``evr_bist.sdc`` hold ``scan_en`` at 0 by case analysis. ``evr_shift.sdc`` leaves it
  free with no input delay and bounds its path to every register at 8.0 ns (see Scan).
- VDD and VSS are ``pg_pin`` groups with a voltage map, and the cell area is the outline, 3,884,590 um2.
- The SDC files were read on the extracted layout with the tree built. Their port delays name one register
  clock pin near the clock's mean arrival as ``-reference_pin``, so they time the block alone, not the chip.

Outline and pins
----------------

The die is 2406.72 x 1614.06 um and the core 2386.56 x 1591.38 um, with the long edges north and south (see
"Floorplan and power grid", Outline). Every signal pin is a 0.20 x 0.72 um rectangle that touches its die
edge. Positions are pin centres, measured from the south-west corner along the edge (views 021).

======  ======  ==============================================  ======================  ==========
side    layer   pins, in order along the edge                   position (um)           pitch (um)
======  ======  ==============================================  ======================  ==========
north   Metal2  ``ch0_ready``, ``ch0_ack``, ``ch0_valid``,      x 736.80 to 834.72      2.88
                ``ch0_data[0]`` to ``ch0_data[31]``
north   Metal2  channel 1, in the same order                    x 1088.16 to 1186.08    2.88
north   Metal2  ``core_clk``, ``core_rst_n``                    x 1198.56 and 1208.16   9.60
north   Metal2  channel 2, in the same order                    x 1670.40 to 1768.32    2.88
north   Metal2  channel 3, in the same order                    x 2021.76 to 2119.68    2.88
south   Metal2  channels 4 to 7, as channels 0 to 3             as channels 0 to 3      2.88
west    Metal3  ``st_ready``, ``st_valid``, ``st_data[0]`` to   y 633.36 to 799.68      5.04
                ``st_data[31]``
west    Metal3  ``cam_clk``, ``cam_rst_n``                      y 804.72 and 809.76     5.04
west    Metal3  ``cam_valid``, ``cam_ready``, ``cam_data[0]``   y 814.38 to 981.12      5.04
                to ``cam_data[31]``
east    Metal3  ``scan_in[k]`` and ``scan_out[k]`` for k = 0    see below               10.08
                to 6, one pair a seventh of the core height
east    Metal3  ``scan_in[7]``, ``scan_out[7]``, ``scan_en``,   y 890.40 to 950.88      10.08
                ``test_mode``, ``bist_start``, ``bist_done``,
                ``bist_fail``
======  ======  ==============================================  ======================  ==========

``scan_in[k]`` lies at y = 120.12, 347.34, 574.56, 802.20, 1029.42, 1256.64 and 1483.86 um for k = 0 to 6,
and ``scan_out[k]`` 10.08 um north of it.

Pins are snapped to their own tracks one at a time, so on the west edge a few steps are 4.62 or 5.46 um
(for example ``cam_rst_n`` to ``cam_valid``). The chip should take the positions from the LEF.

The obstructions cover Metal1 to TopMetal1 over the whole outline. The chip can route over the block on
TopMetal2 only, and it reaches the pins from outside the outline on their own layers.

Supply
------

Taps
~~~~

Each rail enters at five TopMetal2 taps of the chip: at the quarter points of the north and south edges and
at the die centre. Under each tap the block has a pair of TopMetal1 tap column straps, 28 um wide and 4 um
apart, which run the full die height. The VDD strap lies west of the column centre and the VSS strap east
of it. Sign-off's IR analysis feeds each rail at a 28 x 28 um square of its strap at each tap (full8).

====  ======================  =====================================
rail  strap x (um)            tap centres (um)
====  ======================  =====================================
VDD   571.68 to 599.68        (585.68, 5.00), (585.68, 1609.06)
VDD   1173.36 to 1201.36      (1187.36, 807.03)
VDD   1775.04 to 1803.04      (1789.04, 5.00), (1789.04, 1609.06)
VSS   603.68 to 631.68        (617.68, 5.00), (617.68, 1609.06)
VSS   1205.36 to 1233.36      (1219.36, 807.03)
VSS   1807.04 to 1835.04      (1821.04, 5.00), (1821.04, 1609.06)
====  ======================  =====================================

The LEF gives each supply pin as its five tap landings, squares of 10 x 10 um on TopMetal1 centred on the
tap centres above. The rest of the mesh lies under the TopMetal1 obstruction, so the chip can land its
TopMetal2 straps only where the drop figures below assume them. A landing holds a 5 x 5 array of TopVia2 cuts,
175 mA at 7.0 mA a cut (70% of the technology's DC limit). That is more than a whole rail draws at 1.25 times
the design power of 150 mW (156 mA), so a landing does not depend on how the chip's grid shares the current
among the taps.

Power and drop
~~~~~~~~~~~~~~

Power is that of the peak workload of the testbench (``test=workload``: events at the camera link's full
rate, full fan-out to all eight cores, every queue writing and draining), at the typical corner.

============================================  ======================  =======================================
figure                                        value                   run
============================================  ======================  =======================================
power, total                                  133.0 mW                sign-off full8, run 021
power of the SRAM macros                      75.2 mW                 sign-off full8, run 021
power of the clock network                    20.4 mW                 sign-off full8, run 021
current of a rail at 1.20 V                   110.8 mA                full8, from the total
current of a rail at 1.25 times               138.5 mA                full8, from the total
mean current of a tap at 1.25 times           27.7 mA                 full8, from the total over five taps
largest tap strap current at 1.25 times       25.4 mA (VSS)           ``make check-current-density``, full8
static drop at the workload, VDD and VSS      4.93 and 6.64 mV        ``make check-current-density``, full8
                                              (0.41 and 0.55%)
static drop at 1.25 times, VDD and VSS        6.16 and 8.30 mV        ``make check-current-density``, full8
                                              (0.51 and 0.69%)
worst current density at 1.25 times           63.4% of the DC limit   ``make check-current-density``, full8
worst via current density at 1.25 times       10.0% of the DC limit   ``make check-current-density``, full8
============================================  ======================  =======================================

The specification's limit is 2% at 1.25 times the workload. The block takes 0.69% of it, so the chip's grid
from its supply to the ten taps may drop at most 1.31% (15.7 mV) at 1.25 times, if the limit covers both
levels. The current density limit is 70%, and the worst point is on Metal1 at a cell's supply pin.

Clocks
------

``core_clk`` enters at the north centre and ``cam_clk`` in the middle of the west edge. Both trees are
inside the block and are propagated in the views. The port budgets count from the mean clock arrival at
the block's registers, so the chip's branch to the neuron cores' port flops (and to the camera receiver's
and status receiver's flops) must arrive at the same time as this mean. Sign-off's mean arrival counts from
the input of the buffer that the constraints place ahead of each clock port. The views' mean register latency
counts from the clock pin, because the chip's own tree delivers the clock there, and this is the latency that
the chip must match.

==========  ======  ================  ===================  ======================
clock       corner  mean arrival at   mean register        Liberty clock tree
                    sign-off (ns)     latency, views (ns)  path, min to max (ns)
==========  ======  ================  ===================  ======================
core_clk    slow    2.151             2.078                1.894 to 2.298
core_clk    typ     1.357             1.319                1.200 to 1.468
core_clk    fast    0.919             0.900                0.808 to 0.998
cam_clk     slow    0.804             0.754                0.602 to 0.792
cam_clk     typ     0.505             0.478                0.384 to 0.504
cam_clk     fast    0.342             0.328                0.262 to 0.343
==========  ======  ================  ===================  ======================

Sign-off's means are those of full9 (release 1.0), and the views' those of run 023, written from the same
layout. The mean is taken over every register of the clock, and the Liberty column is the model's clock tree
path averaged over its table, so the mean can lie outside that range (``cam_clk`` at slow and typical). The
registers on port paths lie within 0.110 ns of the mean (sign-off full9, port skew). The tree meets the
specification's insertion and skew targets. ``make check-clock`` reads an insertion of 2.472 ns against
3.0 ns and a skew of 0.408 ns against 0.6 ns at slow, macro clock pins included, and 1.056 ns and 0.193 ns
at fast (run 022). The clock pins of each SRAM bank arrive at least 0.118 ns before its row registers at slow.

Interface timing
----------------

A chip-level timing run reads each port's margin from the views as follows. The chip clocks its interface
registers at the views' mean register latency, with its own 5% derate on that clock path, late when it
launches an input and early when it captures an output for setup, and the other way round for hold. An input
arrives its budget after the launch (camera link 4.5 ns, status stream 3.5 ns, channels 4.4 ns in and 4.8 ns
out, test pins 20% of the period), and an output must reach the chip's register its budget before the next
edge, with 20 fF of load. Setup uncertainty is 3% of the period and hold uncertainty 50 ps, as in the
constraints.

``make check-views`` computes this margin from the Liberty for every port and corner, for setup from the late
view and for hold from the early one, and compares it with sign-off's slack for the same port, check and
corner in the functional mode. An output's slack comes from sign-off's timing report. Sign-off reports an
input's paths only under their endpoints, so an input's worst slack comes from an OpenSTA session set up as
sign-off's, with its libraries, layout, parasitics and constraints, which must also give every output the
report's slack. The check fails where the views exceed sign-off by more than 10 ps, and where a port or a
corner is missing on either side. The table gives the worst port of each interface and the largest excess of
any of its ports (views of run 023 against sign-off full9, the same layout).

==============  ======  =====  ==================  ==========  ==========  ==============
interface       corner  check  worst port          views       sign-off    largest excess
                                                   (ns)        (ns)        (ns)
==============  ======  =====  ==================  ==========  ==========  ==============
camera link     slow    setup  ``cam_valid``       +3.848      +3.843      +0.005
camera link     slow    hold   ``cam_ready``       +0.616      +0.692      +0.005
camera link     fast    setup  ``cam_valid``       +4.665      +4.663      +0.001
camera link     fast    hold   ``cam_ready``       +0.198      +0.231      +0.001
status stream   slow    setup  ``st_ready``        +3.455      +3.450      +0.005
status stream   slow    hold   ``st_data[0]``      +0.436      +0.512      +0.005
status stream   fast    setup  ``st_ready``        +5.130      +5.128      +0.001
status stream   fast    hold   ``st_data[0]``      +0.140      +0.173      +0.001
channels out    slow    setup  ``ch6_data[21]``    +1.684      +1.892      -0.208
channels out    slow    hold   ``ch0_data[17]``    +0.148      +0.356      -0.208
channels out    fast    setup  ``ch3_data[0]``     +2.938      +3.028      -0.090
channels out    fast    hold   ``ch0_data[17]``    +0.021      +0.111      -0.090
channels in     slow    setup  ``ch0_ready``       +0.208      +0.201      +0.007
channels in     slow    hold   ``ch5_ack``         +0.457      +0.449      +0.007
channels in     fast    setup  ``ch0_ready``       +2.592      +2.590      +0.002
channels in     fast    hold   ``ch5_ack``         +0.127      +0.125      +0.002
test pins       slow    setup  ``bist_done``       +5.043      +5.250      +0.007
test pins       slow    hold   ``scan_out[0]``     +0.256      +0.463      +0.007
test pins       fast    setup  ``bist_done``       +6.064      +6.154      +0.002
test pins       fast    hold   ``scan_out[0]``     +0.056      +0.146      +0.002
==============  ======  =====  ==================  ==========  ==========  ==============

The typical corner lies between the two (largest excess +0.004 ns, outputs -0.132 ns). No port is more
optimistic in the views than at sign-off by more than 7 ps, so the chip can use the views without a margin of
its own. The inputs' excess of 1 to 7 ps comes from the parasitics, since the views read the block's own
extraction scaled to the corner and sign-off extracts afresh, and from the clock port's buffer, which
sign-off places ahead of the pin and the views leave to the chip. Every output reads 0.1 times the mean latency
lower in the views (0.208 ns at slow, 0.132 ns at typical, 0.090 ns at fast). Sign-off times an output against
its reference register's late arrival for setup and its early arrival for hold, the same side as the launch,
while the chip derates the clock of its capturing register to the other side. The views are therefore the
tighter of the two on outputs, by the derate of the chip's own clock path.

The reset pins are left out of the comparison, for the reason given under Views.

Resets
------

Both resets are active low and asynchronous at the pins, and each is synchronized in its own domain on
assertion and on release. The chip must keep a domain's clock running for at least 8 cycles while its
reset is low, and may stop it after that until the reset is released. Either reset can be asserted alone. Transfers resume only after both domains are out of
reset and each side of the two FIFOs has seen the other's release (see "Interface of the event router",
Resets).

On a core reset the channels refuse transfers in the first cycle of the synchronized reset, and the camera
domain, which samples ``core_rst_n`` through its own synchronizer, drops ``cam_ready`` and reports back. The
core logic is reset only after that report, so no word is taken at the camera link once the core logic is in
reset. A core reset (and a BIST start) therefore completes only while ``cam_clk`` runs or ``cam_rst_n`` is low.
On release the logic leaves reset first. ``cam_ready`` is low within 4 ``cam_clk`` cycles of either reset pin,
every ``chN_valid`` within 4 ``core_clk`` cycles of ``core_rst_n``, and ``st_valid`` within 4 ``cam_clk``
cycles of ``cam_rst_n`` and 8 of ``core_rst_n``. The ports meanwhile behave as follows.

==========================  ======================================  ======================================
port                        ``cam_rst_n`` low alone                 ``core_rst_n`` low alone
==========================  ======================================  ======================================
``cam_ready``               low                                     low
``st_valid``                low, status FIFO emptied                low, status FIFO emptied
``chN_valid``               unchanged, the queues drain             low, the queues are emptied
``chN_ack``                 counted as usual                        ignored
tables in the SRAMs         kept                                    kept, routing disabled until the host
                                                                    configures the block again
==========================  ======================================  ======================================

After power-up the outputs of a domain are unknown until its reset has been low for four cycles of its
clock. A word offered in the first cycle after a reset ends is accepted as soon as ``cam_ready`` is high.

A neuron core that is reset after it has taken a barrier marker never acknowledges it. The host must then
write a 1 to that core's bit of ``ACK_STATE`` while the core is held in reset, or balancing moves wait. The write
cannot pass an event that waits for the held core's queue, so the host first stops events on the link and waits
for the answer of a read sent after them, with the core still taking words, and only then holds the core in reset
for the write.

Test
----

In functional mode the chip ties ``test_mode``, ``scan_en`` and ``bist_start`` low, as the Liberty views
assume.

Scan
~~~~

There are eight chains. Chains 0 to 6 are on ``core_clk`` and chain 7 on ``cam_clk``, so no chain mixes
clocks. ``make check-scan`` shifted a marker through every chain of the final layout's netlist (run 021).

==========  ==========  ======================================  ==========
chain       clock       ports                                   flops
==========  ==========  ======================================  ==========
0 to 5      core_clk    ``scan_in[k]``, ``scan_out[k]``         635 each
6           core_clk    ``scan_in[6]``, ``scan_out[6]``         636
7           cam_clk     ``scan_in[7]``, ``scan_out[7]``         699
==========  ==========  ======================================  ==========

The shift procedure, as ``make check-scan`` runs it:

1. Hold ``test_mode`` and ``scan_en`` high, ``bist_start`` low, and both resets high. In test mode the
   reset pins reach every register through the bypass, so a low reset clears the chains.
2. Run ``core_clk`` and ``cam_clk`` at 20 MHz (50 ns). The check runs them in phase from one source.
3. Change ``scan_in`` after each falling edge. The chains shift at the rising edge.
4. Read ``scan_out`` before the next rising edge. A full load takes 699 shifts, the length of chain 7, so
   the patterns of the shorter chains are padded at the front.

Stuck-at patterns
~~~~~~~~~~~~~~~~~

``make atpg`` writes the block's stuck-at patterns into the hand-off views as ``evr.stil.gz`` (STIL 1.0,
compressed). The file names the signals and the eight chains with their cells, gives one 50 ns waveform
table and three procedures, and holds the chain test and the capture patterns with their expected
responses. A pattern is a ``load_unload`` call, which also unloads the previous pattern, followed by one
capture procedure.

The load follows the shift procedure above. The capture procedure runs with both clocks stopped between its
steps:

1. ``scan_en`` falls and ``scan_in`` is held at 0, one period after the last shift edge.
2. The other inputs take the pattern's values (group ``func_in``, resets included). A pattern may hold
   ``core_rst_n`` or ``cam_rst_n`` low through the capture, which clears the registers behind the bypass.
3. Every output is strobed at 20 ns.
4. One clock pulses, ``core_clk`` in procedure ``capture_core_clk`` or ``cam_clk`` in
   ``capture_cam_clk``, rising at 25 ns and falling at 40 ns.
5. Both clocks stay low for one period before ``load_unload`` raises ``scan_en``.

A pattern pulses one clock domain only. Bist mode times the capture paths with ``scan_en`` low and the two
clocks asynchronous, so sign-off checks each domain's paths to its own registers but no path between them.
With the other clock stopped, the registers of that domain keep their loaded values through the capture, a
path from them into the pulsed domain is static for more than one period before the edge, and a path into
them is never sampled. The crossings therefore act as plain logic, and no capture depends on the phase of the
two clocks, which the tester can give in any order.

The SRAMs are black boxes to the patterns. Their outputs read unknown, so every register that captures an
output, directly or through logic, is masked (X) in the expected unload: 850,404 of the 9,194,115 unload
bits on release 1.2's netlist, 859,576 of 9,180,864 on release 1.3's (run 032). No output strobe is masked.

The figures below are of release 1.3's netlist (run 032). The set is the chain test and 1,782 capture
patterns, 1,618 of them on ``core_clk`` and 164 on ``cam_clk``. A load with its unload takes 701 periods and a
capture 5, so the set takes 1,268,414 periods, 63.4 ms at 20 MHz. Every pin of every standard cell and the
logic side of every macro pin carries both stuck-at faults (279,936, or 167,959 after collapsing by
equivalence). The classes, as ``make atpg`` gives them, with the scan enable faults simulated through the whole
test in order:

==========================================  ===========  ==========
class                                       faults       collapsed
==========================================  ===========  ==========
detected by the chain test                  53,198       41,999
detected by capture patterns                167,227      91,828
untestable, tied by a test-mode constant    9,800        4,902
untestable, proven redundant                11,633       10,990
blocked by a macro (undetected)             36,094       16,753
aborted (undetected)                        546          199
not detected                                1,438        1,288
==========================================  ===========  ==========

Fault coverage is 78.74% and test coverage 85.27% (detected over all faults but the tied and redundant
ones); release 1.2's netlist gave 78.98% and 85.47% (run 031). The redundant faults are mostly the flops'
unconnected ``Q_N`` outputs (10,304). The faults blocked by
a macro lie at the SRAM pins or in logic that only the SRAM pins see, and the undetected faults are stuck-at-0
faults of scan enables: with its scan enable stuck, a flop captures its data input in every shift cycle
instead of shifting, and no definite wrong value reaches a scan output or a strobed output (on release 1.2's
netlist 544 of the 882 flops concerned read only SRAM outputs at that input, run 031). ``build/atpg/sequential.txt`` lists every scan enable
fault with the pattern that decides it; a simulation that checks one must run the test in order from the
chain test to that pattern, since a broken shift carries state from one pattern into the next.

``make check-fault-classes`` forces faults drawn from the list in the same netlist simulation. It ran on
release 1.2's netlist and patterns (run 031, seed 1), not on release 1.3's: 200 of 200 drawn from the detected classes give a mismatch, and 194 of 200 drawn from the other
classes give none; no drawn fault disagrees. The other six are scan enables stuck at 0 listed as not detected,
which the check runs serially in order and which show no mismatch through pattern 250 of 1,787; the whole set
was not run for them (about 7.6 hours a fault), so they are undecided and the check fails.

``make check-patterns`` ran release 1.2's whole set once through its netlist in Icarus with the kit's cell and
SRAM models, from the STIL file through the scan ports: 1,788 patterns, 1,263,024 cycles, no mismatch and no
unknown output where a value is expected (run 029, 8 jobs, 2 h 1 min). In that run every flop has a 1 ns
clock-to-output delay from a delay file of the check, because the kit's models update the flops with no delay
and a flop behind a longer clock branch would otherwise sample its neighbour's new value. ``make signoff``
runs the chain test and the first 63 capture patterns. Delays written from the final layout (SDF at the slow and
fast corners) were annotated on the kit's models for the chain test, which passes at both corners, and for
patterns 1 and 2, which fail in their capture unloads (31 and 29 bits). Icarus warns that it does not support
the flop model's ``ifnone`` edge path, which is the clock-to-output arc with ``SCE`` low. We read the failures
as flops that switch with no delay in the capture, behind a clock tree that carries its delays, since the
shifts, which use the arc with ``SCE`` high, pass, and with 0.3 ns added after every flop output of the slow
SDF the two patterns pass. Capture with the layout's own delays alone was therefore not shown in simulation,
and its timing rests on sign-off's bist mode.

The tester must change ``scan_en`` only while both clocks are stopped, at least one shift period (50 ns)
after the last rising edge and before the next one. The pin enables chain 7 on ``cam_clk`` as well as the
``core_clk`` chains and, in test mode, holds the reset bypass open, so it has no fixed phase to either clock.
Shift mode times it as an asynchronous pin: its path to every scan enable, clock gate and, through the reset
bypass, every reset pin is bounded at 8.0 ns, and sign-off meets the bound at every corner with 0.921 ns to spare at
slow (run 032), well within the period that the tester leaves.

Memory BIST
~~~~~~~~~~~

All 14 SRAMs are tested at once at ``core_clk`` through their BIST ports with March C-.

1. Hold ``test_mode`` high and ``scan_en`` low, with both resets released.
2. Raise ``bist_start``. The sequencer takes it through a two-flop synchronizer, so the check holds it high
   for four cycles. A rising edge during a run or with ``test_mode`` low is ignored.
3. During the run ``cam_ready`` and every ``chN_valid`` are low, and words in the FIFOs, the pipeline and
   the queues are lost. ``cam_clk`` must run, or ``cam_rst_n`` be held low, because the core logic is reset
   only after the camera link has stopped.
4. ``bist_done`` rises at the 5,137th ``core_clk`` edge after the first edge that samples ``bist_start`` high
   (44.7 us at 8.695 ns). ``bist_fail`` is then valid, and ``BIST_RESULT`` holds a flag
   for each macro. All three stay until the next start or a core reset, and a core reset during a run ends it.
5. The tables are undefined after the run, and routing is disabled, so the host configures the block again.

``make check-bist`` ran this on the final netlist of run 032: all macros passed, and a stuck output bit planted
in bank 2 set ``bist_fail``. The check counts the ``core_clk`` rising edges after the falling edge at which it
raises ``bist_start``, up to and including the first rising edge at which it finds ``bist_done`` already high,
and reports 5,139. The first edge that it counts is the one that first samples ``bist_start`` high, and the last
is the 5,138th after it, one edge after ``bist_done`` rises; so the figure is the duration of step 4, counted to
the edge that sees the result.

Estimates and what was not run
------------------------------

The following figures rest on the SRAMs' abstract or typical-only models and are estimates:

- Power (133.0 mW, of which 75.2 mW in the SRAMs) is at the typical corner only, from the SRAMs' Liberty
  energies, with activity from a run without cell delays, so glitch power is left out.
- Drop and current density place each SRAM's current at its supply pins. The grid inside the macros is not
  analysed.
- Fast-corner timing pairs the standard cells at -40 C with the kit's SRAM views at -55 C, because the kit
  has no SRAM view at -40 C.
- LVS treats the SRAMs as black boxes.

What was not run:

- The DRC check of sign-off full8 left density out.
- No chip-level timing run was made with these views in a chip netlist. The interface margins above are
  computed from the Liberty by ``make check-views``, as a chip-level run would read them.
- At-speed (transition) test was not run. BIST was run fault-free and with one planted fault.
- Dynamic drop was not analysed.
