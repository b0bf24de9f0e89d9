Run 029: stuck-at patterns of release 1.1's netlist
===================================================

The block had chains that shift but no pattern that captures through the logic. This run adds a pattern
generator of our own (``atpg/``, C++ with a Python netlist reader) and runs it on release 1.1's final netlist
(``build/evr/feco/6_final.v``, SHA-256 ``5a700bbb02e50eb9c35520da779dd1775829c72afe18a54ca37be0b0a36b39bb``).
No package from a registry was used. The layout and the netlist do not change.

Fault model and test procedure
------------------------------

Every pin of every standard cell, and the logic side of every macro pin that has a net, carries a stuck-at 0
and a stuck-at 1 fault: 279,264 faults on 41,930 instances. Collapsing by equivalence leaves 167,936. Two
rules are used, the equivalence of faults that give one cell the same faulty function (computed from the
cell's Liberty function) and the equivalence of the driver and load pins of a net with one load that is no
output port.

A pattern is the shift procedure of the integration notes, then a capture with ``scan_en`` low and
``test_mode`` high (integration notes, Stuck-at patterns). The generator models the capture as one
combinational graph of 146,059 nodes: the loaded state, the asynchronous resets acting before the edge, the
logic, the clock gates' enables (transparent while the clock is low), one clock domain pulsed, and the resets
acting again after the edge. Both resets are inputs of the pattern, weighted towards 1 in random patterns.
Every pattern pulses one clock, ``core_clk`` or ``cam_clk``, because bist mode times capture paths with the
two clocks asynchronous. The SRAM outputs read unknown, and 850,404 of the 9,194,115 expected unload bits are
masked because their register captures an SRAM output.

The chain test shifts a flush through all chains and unloads it with the first capture pattern's load.
Faults on the shift path are simulated cycle by cycle through it, 63 faults beside the good machine in each
run, from an unknown power-up state. A fault that stops a flop's clock leaves that cell and every cell after
it at one unknown but constant value, so the clock network's faults also count as detected when they are
detected from both uniform power-up states, and a stuck scan data pin, chain output, clock pin or held reset
of a flop is detected on structure because the unload window of every chain holds both values. Scan enable
faults break the shift in ways that an unknown power-up state hides from the chain test; they are simulated
through load, capture and unload of the first eight capture patterns, again from an unknown state and with
unknown scan-in bits during the unload.

Random patterns with fault dropping come first (1,048 kept), then PODEM with a limit of 400 backtracks per
fault, first with the macros opaque and then, for a fault proven untestable, with the macros open (outputs
free, inputs observed). A fault that is untestable opaque but testable open is blocked by a macro. Each PODEM
pattern takes up to 64 more faults by dynamic compaction. Reverse-order fault simulation then keeps 1,787 of
2,467 patterns, and a last fault simulation of the kept set numbers them and gives each fault its first
detecting pattern.

Results
-------

``make atpg`` (seed 1, 8 threads, limit 1,800 s), ``build/atpg/report.txt``:

================================  ===========  =========
class                             uncollapsed  collapsed
================================  ===========  =========
detected by the chain test             51,726     41,128
detected by capture patterns          168,226     92,629
tied by a test-mode constant            9,797      4,901
proven redundant                       11,420     10,870
blocked by a macro                     35,974     16,756
aborted                                   408        170
not detected                            1,713      1,482
all                                   279,264    167,936
================================  ===========  =========

Fault coverage is 78.76% (collapsed 79.65%), and test coverage, which leaves the tied and redundant faults
out, is 85.24% (collapsed 87.90%). The set is the chain test and 1,787 capture patterns (1,620 on
``core_clk``, 167 on ``cam_clk``), 1,263,024 tester cycles, or 63.2 ms at 20 MHz. The run took 652 s on 6
threads beside other jobs (715 s on 8 threads in the release clone, run 030). The results do not depend on the thread count, and a run past the time limit fails.

Of the redundant faults, 10,290 are the unconnected ``Q_N`` outputs of the flops, 876 lie on clock tree
branches that drive no clock pin (the leaves of the port clock taps), and 254 are redundant logic. The
aborted faults count as undetected. 13,440 of the collapsed chain-test faults (flop clock pins and the clock
network) are detected only from uniform power-up states: a stopped clock leaves its cells at one unknown but
constant value, which the flush shows whichever it is.

Undetected faults by cause
--------------------------

The aim of 95% test coverage is missed by 9.8 points. The undetected faults (uncollapsed) are:

==========================  =======  ===============================================================
cause                       faults   change that would test them
==========================  =======  ===============================================================
macro shadow                 29,132  logic that reaches only SRAM inputs, or registers that capture
                                     SRAM outputs: observation registers on the 2,090 driven macro
                                     inputs and a test-mode bypass of the 816 output bits
macro pins                    6,842  the pins themselves: the same change
scan enable stuck at 0        1,713  a chain test from a known state, which needs a reset on the 3,151
                                     flops whose reset is tied, or a simulation over more patterns
aborted                         408  more PODEM effort (no design change)
==========================  =======  ===============================================================

The macro shadow and the macro pins are 12.9% of all faults, so the aim cannot be reached without access to
the macros. A wrapper that samples each driven macro input into a scan register (523 scan flops with four
inputs folded into each by three XOR cells, about 2,100 cells) and, in test mode, multiplexes each output bit
with one of those registers (816 ``mux2`` cells) would make both testable, for about 2,900 cells, 11% of the
27,418 logic cells. Wide compares and other random-resistant logic are not a
cause here: PODEM decided all but 170 collapsed faults. None of these changes is made in this release.

Validation
----------

The whole set ran once through the final netlist (``make check-patterns``, the STIL file through the scan
ports, Icarus with the kit's cell and SRAM models, 8 jobs, 2 h 1 min beside other jobs)::

    patterns 0:223: 224 of 224 pass, 0 mismatches, 0 unknowns, 158840 cycles in 7034.8 s (23 cycles/s)
    ...
    patterns 1565:1787: 223 of 223 pass, 0 mismatches, 0 unknowns, 158139 cycles in 6763.6 s (23 cycles/s)
    PASS patterns 1788 of 1788, 0 mismatches, 0 unknowns, serial, 8 jobs, compile 3.9 s, simulation 7226.9 s

The kit's models update a flop with no delay, so a flop behind a longer clock branch would sample its
neighbour's new value. The check gives every flop output a 1 ns delay in its copy of the netlist instead.
``make check-patterns-fault`` on the design: a flipped expected bit gives 1 mismatch and two swapped chains
735, and both fail. The small circuit of ``make atpg-test`` shows the same in CI.

Inside the generator, the good machine's unload of the first eight patterns, simulated cycle by cycle from an
unknown state, equals the capture model's at every unmasked bit.

Delays from the layout: SDF written by OpenROAD from the final database and the ECO's parasitics at the slow
and fast corners. The chain test passes at both (1,402 cycles, 0 mismatches, 27 min each at 1 cycle/s).
Patterns 1 and 2 fail in their capture unloads, with 31 mismatches at slow and 29 at fast, while the same
patterns pass with the 1 ns delay. The kit's flop model gives its clock-to-output path only under ``SCE``
high, and the paths for ``SCE`` low are ``ifnone`` edge paths, which Icarus leaves out with a warning. A
two-flop test showed the SDF delay applied in shift and not in capture, and with 0.3 ns added after every flop
output of the slow SDF, patterns 1 and 2 pass with 0 mismatches. So the failures are flops switching with no
delay in a capture behind a delayed clock tree. The kit's models take SDF only in part in Icarus, and capture
with the layout's own delays alone was not shown.

Fault classes (``make check-fault-classes``):

- 200 faults drawn from the detected classes (seed 1): 200 of 200 give a mismatch (65 of the chain test,
  135 of capture patterns). A chain-test fault that is detected only from uniform power-up states runs from a
  cleared state, every flop's reset held low for the first nanosecond; a first draw without that showed one
  such fault (a stopped flop clock) with 699 unknowns and no mismatch.
- 210 faults drawn from the undetected, tied, redundant and blocked classes, in two draws of 105 (seeds 2
  and 3, parallel mode, 79 and 71 min on 8 jobs): 202 give no mismatch and 8 give one. Tied 39 of 39,
  redundant 64 of 64, blocked by a macro 98 of 99, aborted 1 of 1, not detected 0 of 7. All seven not
  detected faults drawn are scan enables stuck at 0.

The disagreements have two causes. One blocked fault (``_44565_`` pin B1 stuck at 0) reaches an unmasked
cell only through logic that an SRAM output also drives, and shows a mismatch in pattern 9 only because the
SRAM model returns data that earlier captures wrote. With the SRAM outputs held unknown, as the generator
reads them, it gives no mismatch (``--macro-x``, 394 s). The others are scan enables stuck at 0, which the
check runs in parallel mode: it loads the cells by forcing their scan data pins, which a cell with its scan
enable stuck at 0 ignores, so the load itself differs from the real shift. Run serially through patterns 0 to
3, one of them gives 0 mismatches and 2,516 unknowns, and another, whose cell captures an SRAM output, 741
mismatches, all from SRAM data shifted in. The check was changed for both: ``--macro-x`` holds
the SRAM outputs unknown, and a drawn fault whose serial chain test shows unknowns but no mismatch (it
disturbs the shift) runs again serially through the chain test and the first eight capture patterns. With
those changes the eight faults agree (``PASS fault_classes 8 of 8 agree``, 15 min), but the seven scan
enables then ran through nine patterns, not the whole set, and the 200 and 210 draws were not run again with
the changed check. By the rule that a disagreement is a fault of the generator, the classes are therefore not
yet confirmed: a new draw with the changed check, and a decision on how a shift-breaking fault is checked
over the whole set (about 1.5 h a fault serially), are open.


Run 031 later simulated the scan enable faults through the whole test in order, which changed the class of
1,474 collapsed faults and the coverage figures, and ran a new draw of 200 and 200 faults with the changed
check. The figures above are this run's.

What was not run
----------------

- At-speed (transition) patterns were not generated.
- The patterns were not checked on a tester or against another pattern generator.
