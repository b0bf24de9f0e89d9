Floorplan and power grid
========================

The block is one flat rectangle of 1.5:1 with the long edges north and south. The data flow runs from
the camera link on the west edge through the region lookup in the west strip, east along the middle
of the die into the bank rows and the lane channel, and then north and south to the queues and the
core channels. The macros are placed in bands that follow this flow, and the standard cells fill the
channels between the bands.

Outline
-------

The core is sized at 53% starting utilization, counted as standard cells after scan replacement plus
the macros, over the core area. ``flow/scripts/outline.py`` (``make -f mk/flow.mk outline``) reads
the synthesized netlist, prices every flop as ``sg13g2_sdfrbp_1``, leaves out the buffers that the
floorplan step removes, adds the macro areas from their LEF and prints the core width and height,
rounded up to the site width (0.48 um) and the row height (3.78 um).

The outline is fixed from the synthesis of the frozen RTL (see the README, RTL freeze):

===================================  ===================================================================
item                                 value
===================================  ===================================================================
standard cells, less buffers         27,592 cells
flops priced as ``sg13g2_sdfrbp_1``  5,145 (68.95 um2 each, against 48.99 unscanned)
standard cells after scan            0.5562 mm2
buffers left out                     0.0648 mm2
macros (14)                          1.4562 mm2
core at 53%                          (0.5562 + 1.4562) / 0.53 = 3.7970 mm2
width                                sqrt(3.7970 x 1.5) = 2386.52 um, up to 2386.56 um (4,972 sites)
height                               2386.56 / 1.5 = 1591.04 um, up to 1591.38 um (421 rows)
core                                 2386.56 x 1591.38 um, 3.7979 mm2, 53.0%, 1.500:1
margin to the die                    10.08 um (x), 11.34 um (y)
die                                  2406.72 x 1614.06 um
===================================  ===================================================================

The outline of the runs before the freeze (core 2384.16 x 1591.38 um) came from an earlier netlist,
five sites narrower.

The margins are whole multiples of the site width and the row height, so the rows and the Metal1 to
Metal5 tracks start on the cell grid.

Bands
-----

Every SRAM has all its signal pins on the lower edge of its LEF, on Metal2 within 0.26 um of the
edge, and its supply pins as upright Metal4 columns. R0 therefore faces the pins south and MX faces
them north. Each macro is oriented so that its pins face the logic that drives and captures them.

Seen from north to south, the centre band (between the west and east strips) holds:

=====================  ==============  ==================================================
band                   height (um)     contents
=====================  ==============  ==================================================
edge strip             30              channel output registers, port buffers
queue row              136.97          ``u_queue0`` (west), ``u_queue2`` (east), R0
queue channel          75.2            pins of ``u_queue0`` and ``u_queue2``
queue row              136.97          ``u_queue1``, ``u_queue3``, R0
queue channel          75.2            pins of ``u_queue1`` and ``u_queue3``
bank row               191.34          ``u_bank0``, ``u_bank1``, R0
lane channel           300             SEC-DED, lanes and crossbar
bank row               191.34          ``u_bank2``, ``u_bank3``, MX
queue channel          75.2            pins of ``u_queue5`` and ``u_queue7``
queue row              136.97          ``u_queue5``, ``u_queue7``, MX
queue channel          75.2            pins of ``u_queue4`` and ``u_queue6``
queue row              136.97          ``u_queue4``, ``u_queue6``, MX
edge strip             30              channel output registers, port buffers
=====================  ==============  ==================================================

The edge strips and the lane channel are fixed, and the four queue channels share what is left of the
core height equally. The floorplan step stops if a queue channel falls under 60 um.

- The west strip is 600 um wide. ``u_rate`` (R0) and ``u_remap`` (MX) face each other across a spine
  channel of 120 um at the middle of the die, which opens east into the lane channel. They stand 20 um
  west of the banks. That is less than two keep-outs, so no row is left between them.
- The banks of each row are pushed to the two ends of the centre band, which leaves a vertical
  channel of 65.2 um between them for Metal2 and Metal4 wires between the lane channel and the queues.
- The queues stand in two columns aligned with the outer bank edges, 228.5 um apart.
- The east strip is 150 um wide and holds no macro.

Keep-outs and channel mouths
----------------------------

Rows are cut 10 um from every macro edge. The widest pin edge (``u_bank0``) has 348 pins over
780 um, 4.7 Metal2 tracks a pin, so 10 um is enough for each pin to leave on Metal2 and turn onto
Metal3. Soft blockages 30 um deep cover both ends of every channel of 100 um or less between two
macros (the queue channels and the gap between the banks), so the placer leaves the entries free for
the wires that escape from the pins.

Pins
----

Ports are found by name and placed by side in groups, on Metal2 tracks (north and south) and Metal3
tracks (west and east).

=================================  =======  =================================================
ports                              side     placement
=================================  =======  =================================================
``ch0`` to ``ch3``                 north    one group a channel at the quarter points of the
                                            two queue columns, 2.88 um pitch
``core_clk``, ``core_rst_n``       north    die centre
``ch4`` to ``ch7``                 south    as north
status, camera clock and link      west     one group, centred, 5.04 um pitch, status south of
                                            the clock and reset, camera link north of them
``scan_in[k]``, ``scan_out[k]``    east     for k = 0 to 6, a pair at the centre of the
                                            k-th seventh of the core height
other test ports, chain 7          east     at four sevenths of the core height, 10.08 um pitch
=================================  =======  =================================================

Power grid
----------

The supply enters at five TopMetal2 taps a rail: the quarter points of the north and south edges
and the die centre. The static drop limit of the specification is 2% at 1.25 times the peak
workload. Drop is linear in current, so this is 1.6% (19.2 mV at 1.2 V) at the workload's own
power, estimated at 120 to 150 mW. We design for 150 mW, 125 mA a rail, and split the 19.2 mV as
12 mV in the TopMetal1 and Metal5 mesh, 5 mV in via stacks and Metal1 rails, and 2 mV of margin.

The grid has four parts:

- Tap columns: a VDD strap and a VSS strap of 28 um each, 4 um apart, under each of the three tap
  columns (x = W/4, W/2, 3W/4), from the south to the north die edge. The VDD strap lies west of the
  column centre. TopMetal1 wider than 30 um needs slits (rule Slt.c.TM1), which the first sign-off
  run found on the 40 um straps of the first layout, so the straps are 28 um wide.
- TopMetal1 mesh: pairs of 8 um straps, 4 um apart, at a pitch of one sixth of the column spacing
  (100.3 um), five pairs in each span west of, between and east of the columns.
- Metal5 mesh: 2.4 um straps in every third row pair (VDD, then VSS in the next row), each lying
  between two rails so that the rail stacks stay free. The pitch is 22.68 um a net. A strap whose
  row ends at a macro keep-out runs on across the keep-out to 2 um short of the macro.
- Macros: Metal5 straps of 4 um at a pitch of 30 um a net across each SRAM, which cross its
  Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` columns. ``VDD!`` covers only the 39 to 47 um next to the
  pin edge, so a VDD strap crosses it in every orientation. The straps start 6 um into the grid,
  because at 4 um a VDD strap overlapped the ends of the queues' ``VDD!`` columns by 0.04 um.

The west strip is the reason for the strap extension. Its rows end at the keep-out of the west bank
and queue column, 10 um short of the macros, while the first tap column pair is centred on W/4, 9 um
east of that row end, so the VSS column lies over the keep-out and the macros. Without the extension
no west-strip VSS strap reached a VSS column, and the west strip drew its VSS current through the
lane channel and edge rows. The extended straps cross the VSS column for 5 um inside the keep-out
and join it there.

Metal1 rails (0.44 um) join TopMetal1 by stacks of at most four cuts across, and Metal5 joins
TopMetal1 at every crossing.

Mesh drop. The worst point is the west edge at mid-height, 600 um from the nearest column. Current
spreads east to west on Metal5 alone, with a sheet resistance of 0.103 x 22.68 / 2.4 = 0.97 ohm a
square a net, and a load of 125 mA over 3.9 mm2, 3.2e-8 A/um2. One-dimensional spreading from the
column gives 3.2e-8 x 600^2 / 2 x 0.97 = 5.6 mV, and the column itself (0.021 x 800 / 40 = 0.42 ohm
from the edge tap to mid-height, a quarter of the current of the rail from each end) adds 2.6 mV. A
resistive model of the whole die at 10 um resolution, with point taps and without the rails, gives
8.0 mV at 125 mA, inside the 12 mV budget. The rails lower it to 6.2 mV.

Vias and rails. A cell row draws about 0.1 uA per um, so a rail between TopMetal1 straps 100 um
apart carries about 10 uA into each stack. A stack of four Via1 to Via4 levels with four cuts each
(20 ohm a cut) and four TopVia1 cuts is about 21 ohm, 0.2 mV, and the rail itself drops
0.04 mV. An SRAM draws at most about 10 mA at 1.25 times its power, and its macro straps land on its
Metal4 columns through several thousand Via4 cuts (19,584 on VDD for a bank), far below the Via4
limit of 0.4 mA a cut.

Measured drop. OpenROAD's static analysis (``analyze_power_grid`` with the ten tap points as
sources, 10 um each) was run on the placed database with a global activity of 0.1, which gives
150 to 154 mW at the typical corner (82 mW of it in the SRAMs). The worst drop is 13.7 mV on VDD,
at the west end of the lane channel under the VSS column, and 17.3 mV on VSS, at the west edge of
the west strip, against 19.2 mV. The clock tree, the repair buffers and decaps are not in it yet.
The VSS figure moved between 12.9 and 17.3 mV with the placement of the camera-side flops at the
west edge, so the margin there is small.

Tracks left for signals. The TopMetal1 mesh and columns take about 22% of the TopMetal1 tracks. Metal5
straps take about 25% of the Metal5 tracks over the rows and 30% over the macros, which leaves room
for the crossbar and channel wires that cross the queue and bank rows.

Taps for the IR analysis
------------------------

The flow prints one source point a rail and tap after the grid is built
(``build/evr/power_sources.toml``), on the centre line of the tap column strap. With a die of width W
and height H, the points are:

=======  =====================  ======================
rail     x (um)                 y (um)
=======  =====================  ======================
VDD      W/4 - 16, 3W/4 - 16    5 and H - 5
VDD      W/2 - 16               H/2
VSS      W/4 + 16, 3W/4 + 16    5 and H - 5
VSS      W/2 + 16               H/2
=======  =====================  ======================

For the frozen outline (W = 2406.72, H = 1614.06) this gives VDD at (585.68, 5), (585.68, 1609.06),
(1789.04, 5), (1789.04, 1609.06) and (1187.36, 807.03), and VSS at (617.68, 5), (617.68, 1609.06),
(1821.04, 5), (1821.04, 1609.06) and (1219.36, 807.03), all on TopMetal1. The floorplan target
prints them after the grid is built, and the sign-off configuration carries the same points.

Placement
---------

Global placement is timing-driven, so the loads of the registered hold and of the crossbar are
pulled together before the chains are stitched. The place stage then repairs setup at the slow
corner, after its own slew, capacitance and fanout repair and before detailed placement, because
timing must close placed. Hold is repaired after the clock tree, where the macro inputs need it.

Clock tree
----------

``core_clk`` enters at the middle of the north edge. The trunk runs to the centre gap in the north edge strip
and down the gap to the middle of the lane channel. From there every branch runs through free channels only: a
node in the centre gap for each channel, a run along each channel to a tap in the middle of each half, and runs
west to three taps in the west strip. The two queue channels next to the lane channel carry the branches to the
west strip's taps above and below its macros, and the spine channel carries the one to its middle tap. Trunk,
branches and taps are sg13g2_buf_16, at most 600 um apart, placed by ``flow/scripts/cts.tcl`` before the tree
builder runs.

Each sink moves to the tap of the area it sits in (``flow/scripts/clock_regions.tcl``). The areas are the two
halves of each of the seven channels, split at the centre gap, and the west strip above, beside and below its
macros. The east strip and the centre gap join the nearest channel, since both open into it. The tree builder
then sees one tap at a time, so no net below a tap has to cross a macro row. Clock gates, the buffers of the
wide-net register groups and the 14 macro clock buffers are hung only on nets below the tap of their own area
(for a macro, the area of its pin channel).

The taps are one to four buffers from the lane channel, and their trees differ with their sink counts. They are
balanced by padding rather than by the drivers: every register group (the registers on one clock net) is brought
to within 0.05 ns of the latest group's middle by chains of sg13g2_buf_2, each placed as high in the tree as all
groups below it allow. The macro clock pins lead the registers' middle by 0.15 ns, and a bank also leads its own
row registers, which keeps the macros inside the skew window.

The table gives each tap at the clock tree stage of the final build (slow corner, placement parasitics): its
direct sinks (registers and clock gates), the registers below it, the arrival at its input after padding and
the range of its registers.

================  =====  =========  ========  ==============
tap               sinks  registers  input     registers
================  =====  =========  ========  ==============
channel_0_west    1      1          2.018 ns  2.147 ns
channel_0_east    19     112        1.055 ns  2.074-2.203 ns
channel_1_west    52     145        1.160 ns  2.097-2.269 ns
channel_1_east    78     171        1.061 ns  2.102-2.229 ns
channel_2_west    103    103        1.522 ns  2.210-2.235 ns
channel_2_east    64     187        1.094 ns  2.102-2.314 ns
channel_3_west    441    812        0.531 ns  2.034-2.317 ns
channel_3_east    27     920        0.508 ns  2.077-2.271 ns
channel_4_west    54     54         1.314 ns  2.105-2.204 ns
channel_4_east    51     51         1.503 ns  2.167-2.260 ns
channel_5_west    87     273        0.901 ns  2.096-2.209 ns
channel_5_east    101    287        1.061 ns  2.085-2.218 ns
channel_6_west    9      9          1.732 ns  2.155-2.233 ns
channel_6_east    5      5          1.828 ns  2.160-2.162 ns
west_north        384    384        1.018 ns  2.063-2.203 ns
west_middle       231    231        1.529 ns  2.187-2.301 ns
west_south        608    701        1.012 ns  2.109-2.203 ns
================  =====  =========  ========  ==============

Channels are numbered from the south edge strip (0) to the north edge strip (6); channel 3 is the lane channel.
Tree nets above the leaves run on Metal4 to TopMetal1 with double width and spacing. Routed and extracted, the
tree has 2.472 ns of insertion and 0.408 ns of skew at slow and 1.056 ns and 0.193 ns at fast, with all 46 macro
clock pins counted (``make check-clock``, run 021; run 019 read 2.471, 0.407, 1.055 and 0.192 ns). Run 017 gives the versions that led here and their figures at
the clock tree and global route stages, and run 018 how the figures moved from there to the routed layout.

Scan
----

Every flop is swapped to ``sg13g2_sdfrbp`` with its scan enable on ``scan_en`` in the floorplan step,
before the grid is built, because ``scan_replace`` crashes on this kit once the grid exists. After
global placement the ``core_clk`` flops are split into seven horizontal stripes of equal count, one a
chain, and the ``cam_clk`` flops form chain 7. Each chain runs west along the lower half of its
stripe and back east along the upper half, between its two east pins, so no chain mixes clocks. A
flop that samples another clock's register or a reset pin (a synchronizer's first stage) never ends
a chain. The chains are listed in ``build/evr/scan_chains.txt`` for the shift simulation.
