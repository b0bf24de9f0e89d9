# Sandbag-EVR

Sandbag-EVR is the event router and core balancer of an event-camera vision processor. It takes 32-bit
address-event words from the camera receiver at up to one per 100 MHz camera clock, maps each event to one of
256 pixel regions and its replica core, reads up to eight SEC-DED protected target records, forms one neuron
address per target and writes it into the queue of one of eight neuron cores, which drain on 32-bit
valid/ready channels at 115 MHz. It counts events per region and, at each timestep barrier, moves the hottest
region to the least-loaded core once every core has acknowledged. Configuration arrives in-band on the camera
link, and read-back answers and rate reports leave on a status stream.

The block is implemented flat in IHP SG13G2 as the level `evr`, with 14 SRAM macros (remap table, rate table,
four fan-out banks, eight core queues) and about 35,000 standard cells.

![Routed layout](runs/evr_routed.png)

## Targets and measured results

Figures are from the runs named in `runs/`. The whole `signoff run` on the final layout gives **SIGNOFF
PASS** (full7, run 019: 30 checks pass, timing met in every mode and corner, DRC 0, LVS clean), and every
own script passes on the same layout: scan, netlist BIST, four-state reset, reset handshake, latency, clock,
current density, views, crossings and floorplan. The layout was rebuilt by `make` from the committed files,
every stage from synthesis on. The clean-checkout `make signoff` of this commit is still to run; the one of
commit df0a98e reproduced every sign-off figure of run 018, whose layout is the same (run 019). One item
stays open in `signoff/pending` (scan_en_shift, see Open).

| target | limit | measured | run |
|---|---|---|---|
| setup, func and bist, slow corner, extracted | 8.695 ns (115 MHz), no negative slack | +0.084 ns WNS, 0 TNS | sign-off full7, run 019 |
| setup, shift, slow corner | no negative slack | +0.510 ns | sign-off full7, run 019 |
| setup, typical and fast corners | no negative slack | func and bist +1.725 / +2.592 ns, shift +3.394 / +4.996 ns | sign-off full7, run 019 |
| hold, every mode | no negative slack | +0.239 ns slow, +0.153 ns typical, +0.100 ns fast | sign-off full7, run 019 |
| camera clock | 10.0 ns (100 MHz), asynchronous | met; crossings bounded at 8.0 ns, crossings check passes | sign-off full7, run 019 |
| port budgets | camera 4.5 ns, status 3.5 ns, channels 4.8 / 4.4 ns, test 20% | in the SDC; sdc, constrained, exceptions and clocks pass; port skew 0.122 ns | sign-off full7, run 019 |
| clock insertion and skew, macro pins counted | at most 3.0 ns, within 0.6 ns | 2.471 ns and 0.407 ns at slow, 1.055 and 0.192 ns at fast | `make check-clock`, full7, run 019 |
| clock pin slew at typical | at most 150 ps | 47.7 ps | sign-off full7, run 019 |
| throughput | at least 100 M events/s | 100.000 (`FIGURE event_rate_meps`) | `make bench`, test=workload; sign-off full7 |
| latency, ingress register to queue write | at most 8 cycles | 8 (ordinary events and the event that opens a timestep) | `make check-latency` on run 019 |
| outline | 1.5:1 at 53% starting utilization | core 2386.56 x 1591.38 um (1.500:1), die goal met, 55% placed, 57.0% routed | run 013, sign-off full7 |
| static IR drop per rail | 1.6% (19.2 mV) at the workload's power | 0.554% (6.64 mV) at 133.0 mW | sign-off full7, run 019 |
| static IR drop at 1.25 times the workload | 2% | 0.69% (8.30 mV, VSS) | `make check-current-density`, full7 |
| current density at 1.25 times the workload | under 70% of the DC limit | 63.4% worst (a cell's Metal1 pin), vias 10.0% | `make check-current-density`, full7 |
| DRC and LVS | no marker | DRC 0, LVS clean (macros are the kit's black boxes) | sign-off full7, run 019 |
| routing, antennas | no violation | 0 router violations, routing and antenna checks pass | sign-off full7, run 019 |
| slew, capacitance, fanout | Liberty and SDC limits | all met | sign-off full7, run 019 |
| scan | 8 chains shift through the final netlist | 8 of 8 chains, 5,145 of 5,145 flops | `make check-scan` on the run 019 layout |
| BIST | all 14 macros pass on the final netlist, a planted fault caught | pass in 5,139 cycles, stuck bit caught | `make check-bist` on the run 019 layout |
| four-state reset | no control output unknown after reset | 0 unknown samples | `make check-reset-x` |
| reset handshake | no transfer or early clear when the two-bit reset step is seen as 00 or 11 | pass, 648 of 972 steps glitched | `make check-reset-handshake` |
| crossings | one-bit steps of Gray pointers and handshake states | 11 of 11 bench runs with the checker pass | `make check-crossing` |
| hand-off views | LEF and Liberty of the final layout, committed and rebuilt | rebuilt check passes, `make check-views` passes | sign-off full7, run 019 |
| cells | about 31,000 planned | 35,572 synthesized, 27,587 logic cells, 5,145 registers | sign-off full7 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 100% (sign-off draw) | sign-off full7 |
| coverage | 90% lines and branches | 100% lines and branches with three reasoned exclusions | sign-off full7 |

![Clock nets of the final layout over the macro outlines](runs/evr_clock_run018.png)

## Status

Landed: the specification and interface note, the review table, two Murphi protocol models, a Python
reference model, the full RTL (LANES = 8, frozen), a self-checking testbench of eleven runs with mutants
and coverage in CI, crossing assertions, constraints of the three modes, the flow from synthesis to GDS
with our own floorplan, pins, grid, scan, a clock tree by floorplan area and a two-round ECO, the hand-off
views (LEF and Liberty committed under `views/`), integration notes, and our own checks for floorplan,
scan, latency, four-state reset, reset handshake, netlist BIST, clock, current density, views and crossings.

Open:

- Sign-off does not time the scan enable tree: shift mode holds `scan_en` at 1, as in run 016. Left free
  with its 10 ns budget against each clock it reaches (run 018), it broke sign-off's rule that every crossing
  carry a bound of at most 8.0 ns, whichever of three ways it was written; our own timing of that layout gave
  +30.10 ns setup and +1.25 ns hold at slow (`signoff/pending`, scan_en_shift). Shift mode with the two
  clocks related, as the tester drives them, is the next step.
- The Liberty views count port delays from the mean clock arrival with no chip-side derating, so their
  margins are optimistic against sign-off's (`ch0_ready`: +0.424 ns in the Liberty, +0.206 ns at sign-off);
  output hold uses one clock-to-output arc a corner. The LEF offers the whole TopMetal1 mesh as supply pins,
  while the drop figures assume the ten tap squares (integration notes).
- The reset side of a FIFO handshake asserts its clear while the other side may already be released, with
  its own pointer at zero, so nothing moves (`make check-reset-handshake` counts 716 such clears); the FIFO's
  comment that the other side is halted then is not exact. Two balancer signals (`cancel1`, `fill_cancel0`)
  look unreachable from reading the code; no test shows it either way.
- The design is flat, so no flat-timing script across levels applies.
- Release 1.0 is not made yet: the clean-checkout `make signoff` and `signoff run --release` are still to run
  on the final commit.

## RTL freeze

The RTL is frozen at commit 8b6f94e, the last change to `rtl/`. Its netlist fixed the outline at 53%
starting utilization: core 2386.56 x 1591.38 um, die 2406.72 x 1614.06 um, 1.500:1 (`make -f mk/flow.mk
outline`, see Floorplan and power grid, Outline). A later RTL change needs a reason from a report, a review
finding or a failing test.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

Hand-off views: `make views` builds them from the final layout into `build/evr/views` (GDS, LEF, Liberty at
slow, typical and fast, netlist, SPEF at each corner, SDC of each mode), `make check-views` reads them against
the floorplan and the port budgets, and `make views-commit` copies the LEF and the Liberty files into `views/`.

Other targets: `make bench` (testbench on the RTL), `make place` (synthesis to placement in `build/evr`),
`make early` (constraint checks on the placed database), `make model` (the protocol models, outside CI),
and `make signoff`, which builds the layout from the committed files through the ECO and the hand-off
views (about an hour and three quarters on 6 to 8 threads), runs `signoff run` on it and then every own check.
A stage runs again only when the content of its inputs changes.

Tools the project needs: the `signoff` command, which is the project's sign-off and the only judge of it
(only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. The
protocol models need Debian's `rumur`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, vector generator, Murphi protocol models |
| `constraints/` | SDC of the modes `func`, `shift` and `bist` |
| `flow/` | ORFS configuration and our own floorplan, pin, grid, scan and placement scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | our own checks (floorplan and scan rules, CI steps) |
| `doc/` | specification, interface, design review, constraints and floorplan notes |
| `runs/` | table of runs, run records and the layout picture |
| `tests/cases/` | test inputs that the project generates |
