Run 031: scan enable faults through the whole test, and the fault-class check again
===================================================================================

Run 029 classed a scan enable stuck at 0 from a cycle simulation of the first eight capture patterns, each
started from an unknown state, and its fault-class check could not follow such a fault through the whole
set. This run changes both. The netlist, the layout and the patterns do not change.

Generator
---------

A scan enable fault is now simulated through the whole test in its order from an unknown power-up state, as
a tester and a serial netlist simulation run it: the chain test, then for each pattern its load (which
unloads the pattern before), its capture with the output strobe, and after the last pattern the final
unload. Sixty-three faults run beside the good machine in each group; detected faults are dropped after each
pattern and the others are packed into fewer groups with their states. A shift cycle evaluates only the
cells that a shift can depend on for the faults of its group (the clock network, the cones of every flop's
clock, reset, scan enable and scan data pins and of the scan outputs, and the data cones of the flops whose
scan enable a fault reaches): 8,679 of 36,771 cells on average in the first groups. The good machine is held
to the capture model at every expected unload bit and output strobe, and a difference would end the run; none
was found. Every fault simulated this way is listed in ``sequential.txt`` with the pattern that decides it:
the first pattern whose unload or strobe detects it, or the last pattern.

Command: ``build/atpg/bin2/evr_atpg_b --model build/atpg/evr.model --config atpg/evr.atpg --out
build/atpg_seq2 --seed 1 --threads 8 --time-limit 9000``, the binary of ``make atpg-bin`` built from commit
6cec60a and the model that ``make atpg`` writes from the final netlist, so the same run as ``make atpg`` at
that commit but for the time limit. It took 2,608.5 s on 8 threads, of which 2,395 s went to the scan enable
faults (``make atpg`` now allows 4,800 s). ``make atpg`` itself, run afterwards at commit a0ecfce beside a
one-job pattern simulation, took 3,259.8 s and wrote the same STIL, fault list, ``sequential.txt``,
``uniform.txt`` and ``undetected.txt`` byte for byte, and the same report but for its run time; its
``views/evr.stil.gz`` equals the committed one (SHA-256 ``44a4f96b236c221bff48f29843c22c9bf932a65605037c3d3d1c25ef26c9e2ff``). The STIL file is byte for byte the one of run 029 and of
``views/evr.stil.gz`` (SHA-256 ``29220aec5f2810f8f9523e53708a8a6c769243d6d84fa58f612ab1e5ae5eb9e1``), and
``uniform.txt`` is unchanged.

Of 4,697 collapsed scan enable faults, 3,708 are detected (half of them by pattern 2, nine in ten by pattern
21, the last by pattern 1,515) and 989 are not. 1,474 collapsed faults change class against run 029, all of
them in ``sequential.txt``: 981 from detected by capture to detected by the chain test (run in order, the
chain test's unload already shows them), 491 from not detected to detected by capture and 2 from not detected
to detected by the chain test.

================================  ===========  =========
class                             uncollapsed  collapsed
================================  ===========  =========
detected by the chain test             52,869     42,111
detected by capture patterns          167,696     92,139
tied by a test-mode constant            9,797      4,901
proven redundant                       11,420     10,870
blocked by a macro                     35,974     16,756
aborted                                   408        170
not detected                            1,100        989
all                                   279,264    167,936
================================  ===========  =========

Fault coverage 78.98% (collapsed 79.94%), test coverage 85.47% (collapsed 88.23%). The 95% aim is still
missed: the macro shadow and the macro pins (35,974) are unchanged.

Of the 989 collapsed faults not detected, 882 are scan enable pins of flops and 107 pins of the scan enable
buffers. Read from the netlist (a script outside the repository that traces each flop's data cone back to
flops, ports and macro pins): 544 of the 882 flops take data only from SRAM outputs, which the patterns read
as unknown, so the flop that captures instead of shifting passes only unknowns down its chain; a bypass of
the SRAM outputs in test mode (the wrapper of run 029) would make them testable. 182 hold their own output in
their data cone and 156 have other data cones. This breakdown is a reading of the cones, not a simulation.

Fault-class check
-----------------

``make check-fault-classes`` now runs a fault of ``sequential.txt`` serially from the chain test through the
pattern that decides it, as the generator classes it, instead of the parallel load, which bypasses a broken
shift. A serial run of the whole set takes about 15 hours in Icarus (1,263,024 cycles at the 23 cycles per
second of run 029's serial jobs), so a fault is run through pattern 50 at most: one decided later that shows
no mismatch by then is undecided, and the check fails. The cleared start of the uniform chain-test faults also
opens every clock gate's latch to 0, because a latch behind a stuck clock pin kept its unknown power-up value
(found on the small circuit below, ``clk_gate/CLK`` stuck at 1).

On the generator's small circuit every one of its 349 collapsed faults was forced (``make atpg-test``,
in CI): 349 of 349 agree, among them the two scan enable faults run in order, one detected at pattern 7 and
one not detected through all 12 patterns. Listed as detected by the chain test, the undetected one gives a
disagreement, and with the limit at pattern 2 it is undecided; both runs fail, as they must.

On the block (``make check-fault-classes``, seed 1, 8 jobs, limit pattern 50, on the fault list and STIL file
of the generator run above; 1 h 33 min): 200 faults drawn from the detected classes and 200 from the others.
The fault-free runs of all 77 vector sets pass. ::

    fault_classes: DC: 67 of 67 agree, 3 with unknown outputs
    fault_classes: DT: 133 of 133 agree, 7 with unknown outputs
    fault_classes: TI: 26 of 26 agree, 0 with unknown outputs
    fault_classes: RE: 66 of 66 agree, 0 with unknown outputs
    fault_classes: MB: 101 of 101 agree, 1 with unknown outputs
    fault_classes: AB: 1 of 1 agree, 0 with unknown outputs
    fault_classes: ND: 0 of 6 agree, 6 with unknown outputs, 6 undecided
    fault_classes: 15 faults ran serially in order from the chain test, as the generator classes them
    FAIL fault_classes 394 of 400 agree, 0 disagree, 6 undecided, seed 1

No drawn fault disagrees. Fifteen drawn faults are scan enable faults of ``sequential.txt``. The nine of them
listed as detected (decided by patterns 0 to 7) give a mismatch, run in order from the chain test. The six
listed as not detected are the scan enables of ``gen_queue[4].u_queue_ctrl.ch_data[3]``,
``gen_queue[2].u_queue_ctrl.capture[5]``, ``gen_bank_capture[0].captured[31]``,
``gen_queue[1].u_queue_ctrl.prefetch_0[20]``, ``gen_queue[3].u_queue_ctrl.capture[4]`` and
``gen_queue[3].u_queue_ctrl.ch_data[26]`` stuck at 0 (flops of the queue and bank read paths): they give no
mismatch through pattern 50, where the check stops them, so they are undecided and the check fails. The same
six, run again alone with the limit at pattern 250 (``--sequential-limit 250``, 7 jobs, about 3,850 s each,
46 cycles per second), give no mismatch through pattern 250 either (128,413 to 157,993 unknown bits each).
The whole set, 1,263,024 cycles, would take about 7.6 hours a fault at that speed, and was not run.

So the classes agree with the netlist simulation wherever the simulation decided them, but six of the 200
drawn faults of the undetected classes are decided only through pattern 250 of 1,787, and the class check does
not pass.

What was not run
----------------

- No scan enable fault listed as not detected was simulated in the netlist through the whole set.
- ``make signoff`` and a release run were not repeated: the netlist, the layout and the STIL view did not
  change.
