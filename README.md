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

Figures are from the runs named in `runs/`. The final layout is release 1.3's (run 032): a new layout run
from the RTL with the core reset order changed, on the floorplan fixed at the RTL freeze. The whole `signoff run` on it, in `make signoff`,
gives **SIGNOFF PASS evr: 31 passed** (timing met in every mode and corner, DRC 0, LVS clean, equivalence
with the RTL; nothing is frozen, since the layout is new), and every own script passes on the same layout:
scan, netlist BIST, four-state reset, reset handshake, latency, clock, current density, views, crossings,
patterns and floorplan. Nothing is pending in sign-off; the open items are under Status.

| target | limit | measured | run |
|---|---|---|---|
| setup, func and bist, slow corner, extracted | 8.695 ns (115 MHz), no negative slack | +0.069 ns WNS, 0 TNS | sign-off, run 032 |
| setup, shift, slow corner | no negative slack, `scan_en` within 8.0 ns of every register | +0.921 ns (the `scan_en` bound) | sign-off, run 032 |
| setup, typical and fast corners | no negative slack | func and bist +1.734 / +2.577 ns, shift +3.736 / +5.289 ns | sign-off, run 032 |
| hold, every mode | no negative slack | +0.187 ns slow, +0.101 ns typical, +0.041 ns fast | sign-off, run 032 |
| camera clock | 10.0 ns (100 MHz), asynchronous | met; crossings bounded at 8.0 ns, crossings check passes | sign-off, run 032 |
| port budgets | camera 4.5 ns, status 3.5 ns, channels 4.8 / 4.4 ns, test 20% | in the SDC; sdc, constrained, exceptions and clocks pass; port skew 0.113 ns | sign-off, run 032 |
| clock insertion and skew, macro pins counted | at most 3.0 ns, within 0.6 ns | 2.729 ns and 0.515 ns at slow, 1.210 and 0.267 ns at fast | `make check-clock`, run 032 |
| clock pin slew at typical | at most 150 ps | 49.1 ps | sign-off, run 032 |
| throughput | at least 100 M events/s | 100.000 (`FIGURE event_rate_meps`) | `make bench`, test=workload; sign-off, run 032 |
| latency, ingress register to queue write | at most 8 cycles | 8 (ordinary events and the event that opens a timestep) | `make check-latency`, run 032 |
| outline | 1.5:1 at 53% starting utilization | core 2386.56 x 1591.38 um (1.500:1), die goal met, 55% placed, 57.2% routed | run 013, sign-off run 032 |
| static IR drop per rail | 1.6% (19.2 mV) at the workload's power | 0.587% (7.04 mV) at 133.6 mW | sign-off, run 032 |
| static IR drop at 1.25 times the workload | 2% | 0.73% (8.80 mV) | `make check-current-density`, run 032 |
| current density at 1.25 times the workload | under 70% of the DC limit | 51.9% worst | `make check-current-density`, run 032 |
| DRC and LVS | no marker | DRC 0, LVS clean (macros are the kit's black boxes; density not checked) | sign-off, run 032 |
| routing, antennas | no violation | 0 router violations, routing and antenna checks pass | sign-off, run 032 |
| slew, capacitance, fanout | Liberty and SDC limits | all met | sign-off, run 032 |
| scan | 8 chains shift through the final netlist | 8 of 8 chains, 5,152 of 5,152 flops | `make check-scan`, run 032 |
| scan patterns | stuck-at patterns through the final netlist's scan ports, aim 95% test coverage | 85.27% test coverage, 78.74% fault coverage (aim missed, see Status); chain test and 1,782 capture patterns, 63.4 ms at 20 MHz; chain test and 63 capture patterns through the netlist with 0 mismatches (the whole set ran on release 1.2's netlist only); fault classes not checked on this netlist (release 1.2's: 394 of 400 agree, 6 undecided, check fails) | `make atpg`, `make check-patterns`, run 032; `make check-fault-classes`, run 031 |
| BIST | all 14 macros pass on the final netlist, a planted fault caught | pass, stuck bit caught; `bist_done` rises at the 5,137th `core_clk` edge after the first edge that samples `bist_start` (the check reports 5,139 edges: from the first that samples `bist_start` high up to and including the first that finds `bist_done` high, one edge after it rises) | `make check-bist`, run 032 |
| four-state reset | no control output unknown after reset | 0 unknown samples | `make check-reset-x`, run 032 |
| reset handshake | no transfer or early clear when the two-bit reset step is seen as 00 or 11; camera link stopped while the core logic is in reset | pass, 492 of 736 steps glitched, 35,008 camera edges in a core logic reset checked | `make check-reset-handshake`, run 032 |
| crossings | one-bit steps of Gray pointers and handshake states; no word taken at the camera link while the core logic is in reset | 12 of 12 bench runs with the checkers pass | `make check-crossing`, run 032 |
| hand-off views | LEF and Liberty of the final layout, committed and rebuilt; no port more optimistic than sign-off by over 10 ps | rebuilt check passes; largest excess +0.007 ns (inputs), outputs below sign-off | `make check-views`, run 032 |
| cells | about 31,000 planned | 35,421 synthesized, 27,437 logic cells, 5,152 registers | sign-off, run 032 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30) and 100% (20 of 20); survivors 6 and 16 change no port (Verification) | sign-off, run 032 |
| coverage | 90% lines and branches | 100% lines and branches with three reasoned exclusions | sign-off, run 032 |

![Clock nets of the final layout over the macro outlines](runs/evr_clock_run018.png)

## Verification

Sign-off draws 30 mutants over all modules and 20 more in control logic. The bench catches 28 of the 30 and all
20. The two survivors change no sequence at any port, so no test can catch them. They stay in the draw, and the
reason is recorded here.

Mutant 6 inverts bit 38 of the constant that `evr_issue` loads into the ingress register for a payload word
that does not close an open packet (an orphan payload, or any payload of a packet but its last). The
multiplexer carries 49 bits of the slot (kind, opcode, operand and word), and bit 38 is bit 6 of the operand.
The slot always has kind NONE, so the mutant only turns its operand from 0x000 into 0x040 on its way from C0
to C6. For a slot of kind NONE the operand reaches the places below, and none of them acts on it.

| stage | use of the operand | why nothing changes |
|---|---|---|
| C0 | address of `u_remap` and of port A of `u_rate` | MEN is low, since the slot is no event and no remap or rate command |
| C0, C1 | region that the balancer's cancel logic compares | only a remap write is compared |
| C1 | counted-bit lookup for the slot's rate count | only an event or a rate read uses that count |
| C2 | bank address (operand bits 11:3) | MEN of every bank is low |
| C2 | rate write address, forwarding and hot-region registers | each needs an event or a remap write |
| C5, C6 | record lane, register address, status word, marker tick | these use bits 2:0, 3:0 or a barrier's tick, and only a read or a barrier pushes a status word |

Bad packets already send NONE slots with any operand down the same path, so nothing relies on a zero operand
there.

Mutant 16 inverts the clock at the CLK pin of `u_config.u_tick_gate`. The `TICK` register and its known flag
then load at the falling edge of `core_clk`, half a cycle before the rising edge at which the design loads
them. Their enable (an event retiring from C6) and their data (that event's tick) come from flops on the rising
edge, so the value loaded is the same. Only a `REGISTER_READ` of `TICK` reads the register, and its answer is
loaded into the status word register at a rising edge. At a rising edge where the two values differ, C6 holds
the retiring event, which pushes no status word, and at every other rising edge they are equal. A core reset
clears both versions alike. The barrier logic uses the tick kept in `evr_issue` on an ungated clock, and the
rate counts use no tick, so neither sees the mutant. Raising `scan_en` would open the gate in every cycle, but
in the netlist the flops then shift scan data, so no functional run raises it.

Both arguments were checked in simulation (run 024). The RTL with each mutant applied by hand ran the eleven
bench runs and `test=random` with seeds 2 to 200, with every output traced at each change. In all 210 runs of
each mutant the traces equal those of the design. Probes inside showed mutant 6 active in 5 of the 11 bench
runs and in every random run, and mutant 16 active in every run, and every internal difference fell where the
argument puts it. The argument for mutant 16 holds at the level of clock edges, without delays, and no formal
equivalence of either mutant was proven on the whole design.

## Status

Landed: the specification and interface note, the review table, two Murphi protocol models, a Python
reference model, the full RTL (LANES = 8, frozen), a self-checking testbench of twelve runs with mutants
and coverage in CI, crossing assertions, constraints of the three modes, the flow from synthesis to GDS
with our own floorplan, pins, grid, scan, a clock tree by floorplan area and a two-round ECO, the hand-off
views (LEF and Liberty committed under `views/`), integration notes, and our own checks for floorplan,
scan, latency, four-state reset, reset handshake, netlist BIST, clock, current density, views and crossings;
SymbiYosys proofs of the balancer's cancel signals (`make formal`) and the functional ECO of release 1.1; the
stuck-at pattern generator, its tests, the committed patterns and their check in the netlist simulation
(release 1.2); the core reset order that stops the camera link before the core logic reset, with its bench
case, checks and a new layout (release 1.3).

Open:

- `make formal` runs outside CI, so CI does not repeat the cancel proofs, the proofs on release 1.1's RTL
  or the RTL equivalence of the removal (run 028). The proofs model the core clock domain with the lanes,
  crossbar, queue controls and configuration left free (note Balancer cancel signals: proof and functional
  ECO).
- Release 1.1's functional ECO routed the wide-rule clock nets again as a whole, because routing only its own
  nets left 93 clock nets in pieces (run 027). The cause inside the detailed router was not found. Release
  1.3 no longer uses that ECO.
- The stuck-at patterns of release 1.3's netlist reach 85.27% test coverage, short of the 95% aim (run 032;
  85.47% on release 1.2's netlist, run 031). The faults at the SRAM pins or in logic seen only through them
  (36,094) would need a test wrapper at the macro pins (about 2,900 cells), which is not part of this
  release. 1,438 faults on scan enables stay undetected when the test runs in order from an unknown power-up
  state (1,288 collapsed).
- `make signoff` runs the chain test and the first 63 capture patterns through the netlist. The whole set
  ran once, on release 1.2's netlist (run 029), and not on release 1.3's. At-speed (transition) patterns were
  not generated.
- The fault-class check does not pass (run 031, on release 1.2's netlist): of 400 drawn faults 394 agree with
  the netlist simulation and none disagrees, but six scan enables stuck at 0, listed as not detected, are
  undecided. The generator classes such a fault by the whole test run in order, and the check must run it
  serially from the chain test; the six show no mismatch through pattern 250 of 1,787, and the whole set would
  take about 7.6 hours a fault in Icarus, which was not run. The check was not run on release 1.3's netlist
  and patterns. The coverage rests on the generator's own figures.
- A `core_rst_n` pulse shorter than the 8 cycles that the pin must stay low can reach the camera domain alone
  and leave a stop acknowledge that a later reset meets, which then starts the core logic reset one edge after
  `stop`, with the camera link not yet stopped (a one-off ingress proof without the 8-cycle rule, run 032).
  The specification puts such pulses outside the rules; with the rule assumed the order was proved. A core
  reset also needs `cam_clk` running or the camera domain in reset to complete.
- Capture with layout delays was not simulated: Icarus leaves out the kit flop model's clock-to-output arc
  with `SCE` low, so captures race in the SDF runs (run 029).
- The ECO's `scan_en` step judges the bound on its own extraction and sizes the scan enable tree until every
  path clears its 0.5 ns margin there; sign-off read +0.397 ns (run 021), +0.373 ns (run 027) and +0.921 ns
  (run 032) on the worst path, so the margin is an estimate.
- Sign-off's mutant draw leaves two survivors, 6 and 16, which change no port's sequence (Verification).
- The design is flat, so no flat-timing script across levels applies.

## Release 1.3

Release 1.3 is commit 6b58768. It changes the core reset order and lays the block out again from its RTL
(run 032).

- Reset order: on a core reset, and on the soft reset of a BIST start, the camera domain samples the request
  through its own two-flop synchronizers (`evr_link_stop`), drops `cam_ready` and acknowledges, and the core
  logic is reset only once the acknowledge has crossed back. `cam_ready` is low from the fourth `cam_clk` edge
  after `core_rst_n` falls (at most 29.9 ns in the bench), and no word is taken at the camera link while the
  core logic is in reset. Before, `cam_ready` fell 6 to 8 camera edges after the pin and two or three words
  were taken after the core logic reset had begun. A core reset now completes only while `cam_clk` runs or
  the camera domain is in reset, and `core_rst_n` pulses shorter than the 8 cycles that the pin must stay
  low are outside the rules (specification, Resets).
- Checks: bench case `corereset` (340 core resets and 24 BIST starts at phases across both clocks, link busy)
  fails on the RTL of 9bf97e4 and passes now; `make check-crossing` fails any word taken while the core logic
  is in reset (fails on the old RTL, passes now); `make check-reset-handshake` follows the new path. The
  bench's reset bounds are those of the interface note (`cam_ready` 4 camera cycles after either pin,
  `chN_valid` 4 core cycles, `st_valid` 4 and 8 camera cycles).
- Layout: a new run from `rtl/` on release 1.0's floorplan, with the same flow and its two ECO rounds. A
  first run (layout A) showed that the scan stitch left `scan_in[7]` wired straight to a flop, so the stitch
  now buffers every `scan_in` port, and layout B is the release. Release 1.1's functional ECO and its
  checks are outside the build (see Using it).
- Documents: the interface note, integration notes and specification give the new order and the output
  bounds by clock, and state rules that had been left open (the `ACK_STATE` procedure under traffic, the
  pinning row, unnamed bits, the exact BIST duration, status order and FIFO depth, and more).

- Release run: this checkout's `make signoff` at 6b58768, with a build folder that began empty in this
  session and every stage reporting its inputs unchanged, gave **SIGNOFF PASS evr: 31 passed** and every own
  check passing (run 032); `signoff run signoff/evr.toml --release` on the same layout: **SIGNOFF PASS evr:
  31 passed**. Setup at slow +0.069 ns, hold at fast +0.041 ns, 133.64 mW, 35,421 synthesized cells. The
  first make signoff (at 29dd2c1) failed only the own view check, which expected arcs of `core_rst_n` to
  `core_clk` alone; the check now expects both clocks.
- Patterns of the new netlist (`make atpg`, run 032): chain test and 1,782 capture patterns, test coverage
  85.27%, fault coverage 78.74%. `make signoff` ran the chain test and 63 capture patterns through the
  netlist with 0 mismatches; the whole set and the fault-class check were not run on this netlist.

## Release 1.2

Release 1.2 is commit 84acdd5. Its layout and netlist are release 1.1's; it adds the block's stuck-at scan
patterns with their coverage (run 029) and settles the camera-reset case that the specification left open.

- Patterns: `make atpg` runs our own generator (`atpg/`: a netlist reader in Python and PODEM, fault
  simulation and STIL output in C++, seed 1, 8 threads, 1,800 s limit) on the final netlist and writes
  `views/evr.stil.gz`: the chain test and 1,787 capture patterns, 1,263,024 tester cycles, 63.2 ms at 20 MHz.
  Each capture pulses one clock, `core_clk` (1,620 patterns) or `cam_clk` (167), because bist mode times
  capture paths with the clocks asynchronous (integration notes, Stuck-at patterns).
- Coverage of 279,264 faults (167,936 collapsed): fault coverage 78.76%, test coverage 85.24%, short of the
  95% aim. Detected by the chain test 51,726 and by capture 168,226; tied 9,797; redundant 11,420 (10,290
  of them unconnected `Q_N` pins); blocked by a macro 35,974; aborted 408; not detected 1,713 (scan enables
  stuck at 0). The macro shadow, 12.9% of all faults, would need a test wrapper at the SRAM pins (about
  2,900 cells, run 029); it is not part of this release.
- Simulation: all 1,788 patterns ran once through the final netlist's scan ports in Icarus with the kit's
  cell and SRAM models, 0 mismatches and 0 unknowns (`make check-patterns`, run 029, 2 h 1 min on 8 jobs);
  `make signoff` runs the chain test and the first 63 capture patterns (about 6 minutes). A flipped expected
  bit and two swapped chains each fail the check. With SDF from the final layout the chain test passes at the
  slow and fast corners, but captures fail, because Icarus does not apply the kit flop model's `ifnone`
  clock-to-output arc (with `SCE` low); capture with layout delays was not shown.
- Fault classes against the netlist simulation (`make check-fault-classes`): 200 of 200 faults drawn from
  the detected classes give a mismatch, and 202 of 210 drawn from the other classes give none. The eight that
  disagree are seven scan enables stuck at 0, all the not-detected faults drawn, which the check's parallel
  load cannot follow, and one blocked fault that shows only through an SRAM model's real data where the
  generator reads unknown (run 029). These disagreements are open, so the coverage figures are not yet
  confirmed by the check.
- The generator's own tests (`make atpg-test`, in CI) check a hand-typed circuit of 23 cells
  (`tests/cases/atpg_small.v`) against 28 hand-derived fault classes, repeatability across seeds and thread
  counts, the time limit, and the pattern check on its patterns, which must fail on a flipped expected bit and
  on two swapped chains. At the release commit one of them fails: a second seed moves a scan enable stuck at
  0 between not detected and detected, because only the cycle simulation through the first patterns detects
  such a fault, and the test allowed no change of class. The test was corrected after the release (671896e);
  the generator did not change.
- Specification: a barrier token in the ingress register survives a camera reset that loses its opening
  event. Its marker goes to every queue, `TICK` keeps the tick of the last routed event, and the lost event
  is neither routed nor counted (specification, Resets). The bench case `camreset` resets the camera domain at
  that point in mid-traffic and checks the channels and `TICK`; it runs in the sign-off run `test=reset,camreset`,
  because sign-off allows twelve runs, and a copy of the RTL that clears the token fails it.
- Release run (run 030): a clean clone ran `make signoff` once (67 min, after its release 1.0.1 and ECO
  stages were built at the previous commit and reported unchanged): `make atpg` wrote the same STIL file as
  run 029, **SIGNOFF PASS evr: 32 passed** (the rebuilt check compares the committed patterns), every own
  check passing, the chain test and 63 capture patterns through the netlist with 0 mismatches. `signoff run
  signoff/evr.toml --release` on that layout: **SIGNOFF PASS evr: 32 passed**. The final DEF and netlist equal
  release 1.1's (SHA-256 `936a67ac...` and `5a700bbb...`).

After release 1.2, with the same netlist, layout and STIL file (run 031): the generator simulates the scan
enable faults through the whole test in order from power-up instead of through eight patterns each from an
unknown state, and lists them in `sequential.txt` with the pattern that decides each; 1,474 collapsed faults
change class, all of them scan enable faults, and test coverage rises from 85.24% to 85.47%. `make atpg`, part of
`make signoff`, now allows 4,800 s and took 2,608 s and 3,260 s on 8 threads in run 031's two runs (12 min in
run 030), with the same output byte for byte. `make check-fault-classes` runs those faults serially in order through
their deciding pattern, at most pattern 50, and gives 394 of 400 agreeing, 0 disagreeing and 6 undecided
(FAIL); see Status. The generator's tests in CI now force every fault of the small circuit in the same check
(349 of 349 agree) and see a wrong class and an undecided fault fail.

## Release 1.1

Release 1.1 is commit 828cf31. It settles the balancer's two cancel signals by proof (note Balancer cancel
signals: proof and functional ECO; review rows B1 and B2) and applies the outcome to release 1.0.1's routed
layout as a functional ECO:

- `cancel1` never asserts (`make formal`, task `cancel_prove`, k-induction), so it and the terms that only it
  fed are removed from `rtl/` (`eco/cancel1.patch`). `fill_cancel0` is reached (task `cancel_cover`) and stays,
  with the bench run `cancel` that reaches it from the ports. The bench, mutants and coverage pass on the
  changed RTL (run 026).
- Added after the release commit, with no change to the RTL or the layout (run 028): `make formal` also
  runs the cancel proofs on release 1.1's RTL (`fill_cancel0` still reached, the invariants still proved)
  and proves with Yosys that release 1.1's RTL equals release 1.0.1's with `cancel1` held at 0 (all 18,804
  signal pairs); with `cancel_prove`, the removal is equivalent at the RTL on every reachable state.
- The ECO: `eco/functional_patch.py` found 87 changed endpoints between the released netlist and the changed
  RTL's, and one net of the released netlist, `_22841_` (the compare of `cancel1`: the C1 slot is a remap
  write to the hot region), that held at 0 gives the new function at all 87, proven by ABC. Its two loads
  read two tie cells, and the 15 cells that fed only it are removed; no other cell moved or changed size.
  The patch step routed the touched nets and the wide-rule clock nets again (1,281 nets; sign-off counts
  134 nets whose routing changed), and no timing round was needed. Runs 026 and 027 record the two earlier
  attempts, which copied the new netlist's cones and missed setup by 1.446 ns.
- A clean clone of 828cf31 ran `make signoff` once (run 027, 57 min; release 1.0.1's stages, built from an
  empty build folder in that clone in run 026, reported their inputs unchanged, and the ECO, views, sign-off
  and own checks ran anew): **SIGNOFF PASS evr: 32 passed** (not applicable: levels, faults), the rebuilt
  views equal to the committed ones, every own check passing, exit 0. `signoff run signoff/evr.toml
  --release` on that layout gave **SIGNOFF PASS evr: 32 passed** (17 min; the kit's extra DRC rules are
  left out of a release of this size, and the full run above ran them).
- Figures (sign-off, run 027), against release 1.0.1: setup at slow +0.160 ns (+0.133), hold at fast
  +0.100 ns (+0.098), cell area 709,354 um2 (709,498), 42,107 placed cells (42,120), 132.97 mW (132.99),
  `core_clk` insertion 2.449 ns and skew 0.385 ns at slow (`make check-clock`; 2.472 and 0.408 ns in run
  022). `runs/signoff.csv` was recorded from the same layout in the working tree (run 027).

## Release 1.0.1

Release 1.0.1 is commit 522e5ed. Its layout is release 1.0's; what changed is the hand-off views. Each
Liberty view is now measured again with sign-off's constraints and derates, as a late and an early file a
corner, with the mean register latency in the arcs, so that a chip-level STA reads no port margin above
sign-off's slack (inputs within +0.007 ns, outputs 0.09 to 0.21 ns below, views run 023 against full9). The
LEF's supply pins are the ten tap landings on TopMetal1. Comments in `rtl/` changed and the netlist did not
(run 024).

A clean checkout of 522e5ed ran `make signoff` once (run 025, 2 h 2 min): every stage was rebuilt, the whole
sign-off gave **SIGNOFF PASS evr: 31 passed** (the lock check among them; not applicable: frozen, levels,
faults), every own check passed, and the rebuilt views equalled the committed ones. `signoff run
signoff/evr.toml --release` on that layout gave **SIGNOFF PASS evr: 31 passed**. Setup +0.133 ns, hold
+0.098 ns, 132.99 mW, equal to run 022 within the record check. The final DEF was not compared with release
1.0's, whose build was not kept.

## Release 1.0

Release 1.0 is commit f9b16a7. A clean checkout of it ran `make signoff` once (run 022): every stage from
synthesis to the ECO and the hand-off views was rebuilt from the committed files, the whole `signoff run`
judged the result (sign-off run full9), and every own check ran on it. `signoff run signoff/evr.toml
--release` then ran on that layout: **SIGNOFF PASS evr: 30 passed** (not applicable: lock, which has nothing
to compare in a clone outside the project's folder, frozen, levels, faults). Later commits add only the records of these runs and
the documents.

Signed off: every check of `signoff run`, in the three modes `func`, `shift` and `bist` at slow, typical and
fast with extracted parasitics: timing with the port budgets, clocks, electrical limits, crossings,
equivalence, gate-level simulation, mutants and coverage of the bench, DRC with the kit's deck, LVS, antennas,
routing, power, static IR drop, and the rebuilt check of the committed views.

Not signed off, and why:

- DRC leaves out density (sign-off's note), and DRC and LVS take the 14 SRAMs as the kit's black boxes. The
  release run leaves out the kit's extra DRC rules, as the tool does for a release of over 10,000 cells;
  full9, on the same GDS, ran them with no marker.
- Power is at the typical corner from a zero-delay activity, so glitch power is left out; the SRAMs' power
  comes from their Liberty tables.
- The Liberty views are models of the block alone, without the chip's derates (see Open), and no flat
  timing of the chip was run.
- Pending rows: none. `signoff/pending` was removed in run 021, when shift mode began to time `scan_en`
  with an 8.0 ns bound from the pin (+0.397 ns at slow).

Hand-off views: `make views` builds them from the final layout into `build/evr/views`: the GDS, the LEF
abstract, a Liberty model at slow, typical and fast (each written in a session with only its corner loaded),
the netlist, SPEF at each corner and the SDC of each mode. `views/` holds the committed LEF and Liberty
files, which sign-off's rebuilt check compares with the built ones; `make check-views` reads them against the
floorplan and the port budgets, and `doc/integration.rst` is the note for the chip team.

## RTL freeze

The RTL was frozen at commit 8b6f94e. Release 1.0.1 changed only comments in `rtl/` (the FIFO's reset
clear), and its synthesized netlist equals release 1.0's once the source line attributes are set aside (run
024). Release 1.1 removed `cancel1` and the terms that only it fed from `evr_balancer` and `evr_core`
(`eco/cancel1.patch`), because the k-induction proof of `make formal` (task `cancel_prove`, note Balancer
cancel signals: proof and functional ECO) shows that it never asserts, and its layout followed by a functional
ECO of release 1.0.1's. Release 1.3 changes the reset path (`evr_reset_sync`, `evr_link_in` and the new
`evr_link_stop`), because the camera link took words after the core logic reset had begun (bench case
`corereset`), and its layout is a new run from `rtl/` on the same floorplan, so the outline fixed at the
freeze stands: 53% starting utilization, core 2386.56 x 1591.38 um, die 2406.72 x 1614.06 um, 1.500:1 (`make -f
mk/flow.mk outline`, see Floorplan and power grid, Outline). A later RTL change needs a reason from a report,
a review finding, a proof or a failing test.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

Hand-off views: `make views` builds them from the final layout into `build/evr/views` (GDS, LEF, Liberty at
slow, typical and fast, netlist, SPEF at each corner, SDC of each mode), `make check-views` reads them against
the floorplan and the port budgets, and `make views-commit` copies the LEF and the Liberty files into `views/`.

Other targets: `make bench` (testbench on the RTL), `make place` (synthesis to placement in `build/evr`),
`make early` (constraint checks on the placed database), `make model` (the protocol models, outside CI),
and `make signoff`, which builds the layout from the committed files and the hand-off views, runs `signoff
run` on it and then every own check. `make eco` builds the layout from `rtl/` into `build/evr` and its
two-round timing ECO into `build/evr/eco`, the final layout (about 1 h 15 min on 6 to 8 threads). A stage runs
again only when the content of its inputs changes.

Release 1.1's functional ECO (`mk/feco.mk`, `eco/`, `flow/scripts/functional_eco.tcl`) is no longer part of
the build: release 1.3 is a new layout run from its RTL. Those rules ran in `make signoff` up to commit 9bf97e4
and are kept with the [frozen] section of that time (`eco/evr_frozen.toml`). `make formal` takes release 1.0.1's
and release 1.1's RTL from the repository's history and checks them against `eco/base_rtl.sha256` and
`eco/rel11_rtl.sha256`.

Stuck-at patterns: `make atpg` writes them from the final netlist into `build/atpg` (`evr.stil`,
`faults.txt` with every collapsed fault's class and first detecting pattern, `report.txt`) and into the views
as `evr.stil.gz`, about 60 minutes on 8 threads (run 032), and runs again only when the content of its inputs changes. `make check-patterns` runs them through the netlist in Icarus
with the kit's cell and SRAM models (`PATTERNS_RANGE=FIRST:LAST`, up to 8 jobs; the whole set takes about 90
minutes on 8 jobs), `make check-patterns-fault` shows that check failing on a flipped bit and on swapped
chains, and `make check-fault-classes` forces faults drawn from the list in the same simulation.

Tools the project needs: the `signoff` command, which is the project's sign-off and the only judge of it
(only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, a C++17 compiler (g++) for the pattern
generator, and the IHP SG13G2 kit in `$PDK_ROOT`. The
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
| `tests/cases/` | test inputs that the project generates, and the small circuit of the pattern generator's tests |
| `tests/` (other folders) | benches of the own checks: scan, netlist BIST, four-state reset, reset handshake, latency, patterns; the pattern generator's tests |
| `formal/` | SymbiYosys harnesses and tasks of the cancel and ingress proofs, the RTL equivalence script |
| `eco/` | release 1.1's RTL change and functional ECO (outside the build since release 1.3), the RTL digests of releases 1.0.1 and 1.1 |
| `views/` | committed LEF, Liberty and stuck-at patterns (STIL) of the final layout |
| `atpg/` | the stuck-at pattern generator (netlist reader, C++ sources) and its configuration |
| `mk/` | make rules, by stage |
