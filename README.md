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

![Placed layout](runs/evr_placed.png)

## Targets and measured results

Figures are from the runs named in `runs/`. The design is **not signed off**: no `signoff run` has given
SIGNOFF PASS, the first routed layout (run 009) misses its clock targets, and the figures below are placed
or routed estimates from the flow, RTL simulations, or the checks that `signoff run --only` has made.

| target | limit | measured | run |
|---|---|---|---|
| core clock, func, slow corner, placed | 8.695 ns (115 MHz), setup slack within -0.43 ns placed | +0.53 ns WNS, 0 TNS | run 008 |
| scan shift and BIST modes, slow corner, placed | 50 ns and 8.695 ns | +0.84 ns and +0.53 ns WNS | run 008 |
| hold, fast corner, placed, ideal clocks | 0 | -0.17 ns, all at SRAM inputs, repaired after the tree | run 008 |
| camera clock | 10.0 ns (100 MHz), asynchronous | constrained, crossings bounded at 8.0 ns | early run on run 008 |
| port budgets | camera 4.5 ns, status 3.5 ns, channels 4.8 / 4.4 ns, test 20% | in the SDC; early sign-off sdc, constrained, exceptions pass | early run on run 008 |
| throughput | at least 100 M events/s | 100.000 (`FIGURE event_rate_meps`) | `make bench`, test=workload |
| latency, ingress register to queue write | at most 8 cycles | 8 (ordinary events and the event that opens a timestep) | `make check-latency` |
| outline | 1.5:1 at 53% starting utilization | core 2384.16 x 1591.38 um (1.498:1), 55% placed | run 007, run 008 |
| static IR drop per rail | 1.6% (19.2 mV) at the workload's power | 0.534% (6.41 mV, VSS) at 132.4 mW, routed | sign-off run, run 010 |
| static IR drop at 1.25 times the workload | 2% | 0.67% (8.0 mV, VSS) | `make check-current-density`, run 010 |
| clock insertion and skew, macro pins counted | at most 3.0 ns, within 0.6 ns | after the tree 2.66 / 0.56 ns; routed 3.26 / 1.00 ns at slow (missed) | run 009 |
| core clock, func, slow corner, routed | 8.695 ns | -0.56 ns WNS after the ECO (missed, from the clock) | run 009 |
| routing | no violation, no antenna | 0 router violations, 0 antenna violations | run 009 |
| current density at 1.25 times the workload | under 70% of the DC limit | 52.5% worst (a cell's Metal1 pin), vias 9.6% read per cut | `make check-current-density`, run 010 |
| DRC and LVS | no marker | 7 DRC markers (one grid short, six TopMetal1 slit markers), LVS one VDD to VSS short | sign-off run, run 010 |
| timing, every mode, slow and fast, extracted | no negative slack | setup -0.56 ns (func, bist), -0.14 ns (shift); hold -0.04 ns (shift, bist, fast) | sign-off run, run 010 |
| cells | about 31,000 planned | 21,589 mapped without buffering, 34,990 in the flow netlist | Specification of the event router, Budgets |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | `make function` |
| coverage | 90% lines and branches | 99.7% lines, 99.0% branches | `make function` |


## Status

Landed: the specification and interface note, the review table, two Murphi protocol models, a Python
reference model, the full RTL (LANES = 8), a self-checking testbench of eleven runs with mutants and
coverage in CI, constraints of the three modes, the flow through placement with our own floorplan,
pins, grid and scan, the back end (own clock tree, routing, antenna repair, GDS, ECO, views), and our
own checks for floorplan, scan, latency, four-state reset and netlist BIST.

Open:

- The routed clock tree misses its insertion and skew targets at the slow corner, which costs setup
  after routing (run 009). Clock nets on the upper metals with a wider rule brought the global-route
  estimate to 2.45 ns and 0.69 ns (run 012); that change is not yet in the committed flow.
- The fixes of run 011 (grid short, macro pin slew and load, test-mode repair) and the 28 um TopMetal1
  tap straps are committed but have not been routed yet.
- The first whole `signoff run` (run 010) failed slack, clocks, electrical, routing, DRC and LVS
  on the first routed layout; each miss stands in `signoff/pending` with its figure and cause.
  Power, IR, gate simulation, equivalence, coverage and mutants passed there.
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
`make early` (constraint checks on the placed database), `make model` (the protocol models, outside CI).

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
