023 Hand-off views that never read more margin than sign-off
============================================================

Release 1.0's Liberty views read ``ch0_ready`` at slow with +0.419 ns of setup margin, where an OpenSTA session
with sign-off's constraints and parasitics read +0.20 ns (run 021). We traced the difference to three causes:

- ``write_timing_model`` moves the constraints' derates aside while it builds the model, so every arc was
  nominal. The 5% derates on data and capture clock paths were missing from the inputs' setup and hold arcs.
- The old check launched inputs and captured outputs at the mean arrival without a derate, where sign-off
  launches from its reference register's late arrival.
- The model holds one clock to output arc, the late one, so the output hold margins used the late figure too.

The fix puts the causes into the model. A second OpenROAD session at each corner (``views.tcl``, step
``arcs``) reads sign-off's constraints of the functional mode, derates included, sets every port to zero delay
against its clock at the pin and drops the uncertainty. Each slack then reads as an arc: setup is the period
less the setup slack, hold the negated hold slack, and the clock to output the period less the setup slack
(late) or the hold slack (early). The setup and hold arcs replace the nominal ones, and each clock to output
table is shifted to the measured figure at the 20 fF load. The late figures go into ``evr_CORNER.lib`` and the
early ones into a new ``evr_CORNER_early.lib``. The mean register latency of each clock, measured from the pin
in the same session, goes into the library comment, because the chip's interface registers must match it.

``make check-views`` now computes each port's chip-level margin from the views (chip register at the mean
latency with the chip's own 5% derate, the constraints' budgets and uncertainty) and compares it with
sign-off's slack, port by port, for setup and hold at slow, typical and fast. Output slacks come from
sign-off's report (``sta.tsv``), input slacks from a session set up as sign-off's (``scripts/port_slack.tcl``),
which must reproduce every output slack of the report to 1 ps.

The LEF's VDD and VSS pins were the whole TopMetal1 mesh. They are now the ten tap landings, 10 x 10 um
squares centred on the tap points of the floorplan, each with room for 5 x 5 TopVia2 cuts (175 mA at 7 mA a
cut, more than a whole rail's 156 mA at 1.25 times the design power).

The layout did not change: ``make views`` ran on release 1.0's ECO database, and ``make check-views`` compared
the views with release 1.0's sign-off run full9.

Results
-------

=============================  =====================  =================  ==============
figure                         views 021 (before)     views 023 (after)  sign-off full9
=============================  =====================  =================  ==============
``ch0_ready`` setup at slow    +0.419 ns              +0.208 ns          +0.201 ns
``ch0_data[17]`` hold at slow  +0.297 ns              +0.148 ns          +0.356 ns
``ch0_data[17]`` hold at fast  +0.098 ns              +0.021 ns          +0.111 ns
largest excess over sign-off   +0.218 ns (1)          +0.007 ns          n/a
supply pin shapes              62 mesh pieces         10 tap landings    n/a
=============================  =====================  =================  ==============

(1) ``ch0_ready``, the only port that was compared with sign-off before.

Lines of the check::

   compare slow channels in setup: worst ch0_ready views +0.208 ns, sign-off +0.201 ns; largest excess ch2_ready +0.007 ns
   compare slow channels out hold: worst ch0_data[17] views +0.148 ns, sign-off +0.356 ns; largest excess ch0_data[18] -0.208 ns
   compare fast channels out hold: worst ch0_data[17] views +0.021 ns, sign-off +0.111 ns; largest excess ch3_data[1] -0.090 ns
   PASS views in build/evr/views: 0 faults

Outputs read 0.1 times the mean register latency lower in the views than at sign-off. Sign-off takes an output's
reference register at the same side as the launch (late for setup, early for hold), while the chip derates
the clock of its capturing register to the other side. A path report of ``ch0_data[17]`` in the sign-off
session shows the reference at 2.258 ns for setup and 2.043 ns for hold around its nominal 2.15 ns.

Planted faults (``make check-views-fault``), each rejected:

- ``cam_valid`` moved to TopMetal2: ``FAIL lef pin cam_valid on TopMetal2``.
- an extra VDD landing at (691.96, 807.03): ``FAIL lef supply pin VDD has 6 landings, not the 5 taps``.
- the setup arc of ``ch0_ready`` at slow lowered by 0.1 ns: ``FAIL compare slow: ch0_ready setup margin
  +0.308 ns in the views, +0.201 ns at sign-off, optimistic by 0.107 ns``.

By hand, a views folder without ``evr_fast_early.lib`` failed with ``FAIL compare fast: the views give no
margins``, and one whose ``ch2_ready`` had lost its arcs at typical failed with ``FAIL compare typ: sign-off
times ch2_ready, the views give it no arcs``.

Not checked: the reset pins, which sign-off bounds from pin to register, are left out of the comparison. No
chip netlist was timed with the views; the margins are computed from the Liberty as described in the
integration notes (Interface timing).
