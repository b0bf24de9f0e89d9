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

Figures are from the runs named in `runs/`. The whole `signoff run` on the final layout gives
**SIGNOFF PASS** (full5, run 016: 30 checks pass, timing met in every mode and corner, DRC 0, LVS
clean). The design is still **not signed off**, because our own clock check fails: insertion and skew
at the slow corner miss their targets (run 015). That miss stands in `signoff/pending` with its figures.

| target | limit | measured | run |
|---|---|---|---|
| setup, func and bist, slow corner, extracted | 8.695 ns (115 MHz), no negative slack | +0.010 ns WNS, 0 TNS (port ch2_ready into a queue clock gate) | sign-off full4, run 015 |
| setup, shift, slow corner | no negative slack | +0.741 ns | sign-off full4, run 015 |
| setup, typical and fast corners | no negative slack | func and bist +1.645 / +2.528 ns, shift +3.647 / +5.222 ns | sign-off full4, run 015 |
| hold, every mode | no negative slack | +0.230 ns slow, +0.172 ns typical, +0.090 ns fast | sign-off full4, run 015 |
| camera clock | 10.0 ns (100 MHz), asynchronous | met; crossings bounded at 8.0 ns, crossings check passes | sign-off full4, run 015 |
| port budgets | camera 4.5 ns, status 3.5 ns, channels 4.8 / 4.4 ns, test 20% | in the SDC; sdc, constrained, exceptions and clocks pass; port skew 0.222 ns | sign-off full4, run 015 |
| clock insertion and skew, macro pins counted | at most 3.0 ns, within 0.6 ns | 3.134 ns and 1.049 ns at slow, 1.483 and 0.549 ns at fast (missed) | `make check-clock`, full4, run 015 |
| clock pin slew at typical | at most 150 ps | 51 ps | sign-off full4, run 015 |
| throughput | at least 100 M events/s | 100.000 (`FIGURE event_rate_meps`) | `make bench`, test=workload; sign-off full4 |
| latency, ingress register to queue write | at most 8 cycles | 8 (ordinary events and the event that opens a timestep) | `make check-latency` |
| outline | 1.5:1 at 53% starting utilization | core 2386.56 x 1591.38 um (1.500:1), 54.8% placed, 57.1% routed | run 013, sign-off full4 |
| static IR drop per rail | 1.6% (19.2 mV) at the workload's power | 0.522% (6.26 mV) at 133.1 mW | sign-off full4, run 015 |
| static IR drop at 1.25 times the workload | 2% | 0.65% (7.83 mV, VSS) | `make check-current-density`, full4 |
| current density at 1.25 times the workload | under 70% of the DC limit | 63.0% worst (a cell's Metal1 pin), vias 9.9% | `make check-current-density`, full4 |
| DRC and LVS | no marker | DRC 0, LVS clean (macros are the kit's black boxes) | sign-off full4, run 015 |
| routing, antennas | no violation | 0 router violations, routing and antenna checks pass | sign-off full4, run 015 |
| slew, capacitance, fanout | Liberty and SDC limits | all met | sign-off full4, run 015 |
| scan | 8 chains shift through the final netlist | 8 of 8 chains, 5,145 of 5,145 flops | `make check-scan` on the run 015 layout |
| BIST | all 14 macros pass on the final netlist, a planted fault caught | pass in 5,139 cycles, stuck bit caught | `make check-bist` on the run 015 layout |
| four-state reset | no control output unknown after reset | 0 unknown samples | `make check-reset-x` |
| crossings | one-bit steps of Gray pointers and handshake states | 11 of 11 bench runs with the checker pass | `make check-crossing` |
| cells | about 31,000 planned | 35,572 synthesized, 27,587 logic cells, 5,145 registers | sign-off full4 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 100% (sign-off draw); 28 of 30 and 19 of 20 in `make function` | sign-off full4, `make function` |
| coverage | 90% lines and branches | 100% lines and branches with three reasoned exclusions | sign-off full4 |

## Status

Landed: the specification and interface note, the review table, two Murphi protocol models, a Python
reference model, the full RTL (LANES = 8, frozen), a self-checking testbench of eleven runs with mutants
and coverage in CI, crossing assertions, constraints of the three modes, the flow from synthesis to GDS
with our own floorplan, pins, grid, scan, clock tree and a two-round ECO, the hand-off views, and our
own checks for floorplan, scan, latency, four-state reset, netlist BIST, clock, current density and
crossings.

Open:

- The clock tree misses its insertion and skew targets at slow (`make check-clock`, run 015). The
  tree nets of the north-west tap join sinks on both sides of the north bank row, and the router
  takes them round it, two to five times their length, so that tap's leaves come about 0.5 ns after
  the median. Bank 0's clock pins arrive after its row registers. A tree whose nets stay on one
  side of each macro row is the next change. Timing is met with this tree.
- Setup at slow is met by 0.010 ns only, on the input port ch2_ready into a queue's clock gate.
- The design is flat, so no flat-timing script across levels applies.
- The locked planned size (62,000 cells) is twice the requirements' estimate; see `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 8b6f94e, the last change to `rtl/`. Its netlist fixed the outline at 53%
starting utilization: core 2386.56 x 1591.38 um, die 2406.72 x 1614.06 um, 1.500:1 (`make -f mk/flow.mk
outline`, see Floorplan and power grid, Outline). A later RTL change needs a reason from a report, a review
finding or a failing test.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

Other targets: `make bench` (testbench on the RTL), `make place` (synthesis to placement in `build/evr`),
`make early` (constraint checks on the placed database), `make model` (the protocol models, outside CI),
and `make signoff`, which builds the layout from the committed files through the ECO and the hand-off
views (about two and a half hours on 6 to 8 threads), runs `signoff run` on it and then every own check.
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
