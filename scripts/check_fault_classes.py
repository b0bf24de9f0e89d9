#!/usr/bin/env python3
import argparse
import random
import re
from pathlib import Path

import check_patterns
import sim_tools
from check_patterns import Fault, CheckError
from sim_tools import ROOT

DETECTED = ("DC", "DT")
UNDETECTED = ("TI", "RE", "MB", "AB", "ND")
LINE = re.compile(r"^(\S+)\s+(\w+(?:\[\d+\])?)\s+([01])\s+([A-Z]{2})\s+(\d+|-)$")
REPORTED = 20


def read_faults(path):
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = LINE.match(text)
        if not match:
            raise CheckError(f"{path}:{number}: cannot read {text[:80]!r}")
        instance, pin, value, kind, pattern = match.groups()
        if kind not in DETECTED + UNDETECTED:
            raise CheckError(f"{path}:{number}: unknown class {kind}")
        if kind in DETECTED and pattern == "-":
            raise CheckError(f"{path}:{number}: class {kind} names no pattern")
        if kind == "DC" and pattern != "0":
            raise CheckError(f"{path}:{number}: class DC names pattern {pattern}, not the chain test 0")
        faults.append(Fault(instance, pin, value, kind, None if pattern == "-" else int(pattern), number))
    if not faults:
        raise CheckError(f"{path}: no faults")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Fault classes of the ATPG against a simulation of each fault")
    parser.add_argument("faults", help="fault list of the ATPG")
    parser.add_argument("stil", help="STIL patterns of the same run")
    parser.add_argument("netlist", help="netlist (.v) or routed database (.odb)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--detected", type=int, default=200, help="faults drawn from DC and DT")
    parser.add_argument("--undetected", type=int, default=200, help="faults drawn from TI, RE, MB, AB and ND")
    parser.add_argument("--jobs", type=int, default=check_patterns.JOBS_MAX)
    parser.add_argument("--scratch", default=str(ROOT / "build/patsim/faults"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the compile and for each run")
    parser.add_argument("--shift-patterns", type=int, default=8,
                        help="capture patterns after the chain test that a fault disturbing the shift runs serially")
    parser.add_argument("--sequential-limit", type=int,
                        help="last pattern that a fault of --sequential runs to; a fault decided later that shows no "
                             "mismatch by then is undecided, and the check fails")
    parser.add_argument("--macro-x", action="store_true", help="hold the SRAM outputs unknown, as the generator "
                                                                 "reads them")
    parser.add_argument("--uniform", help="chain-test faults that the ATPG detects only from uniform power-up "
                                          "states, which run from a cleared state")
    parser.add_argument("--sequential", help="faults that the ATPG classes by running the test in order from "
                                             "power-up, with the last pattern that decides them; they run serially "
                                             "from the chain test through that pattern")
    args = parser.parse_args()
    scratch = Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)

    try:
        if not 1 <= args.jobs <= check_patterns.JOBS_MAX:
            raise CheckError(f"--jobs {args.jobs} is not 1 to {check_patterns.JOBS_MAX}")
        sim_tools.require(args.faults)
        listed = read_faults(args.faults)
        uniform = set()
        if args.uniform:
            sim_tools.require(args.uniform)
            for line in Path(args.uniform).read_text().splitlines():
                if line.strip() and not line.startswith("#"):
                    instance, pin, value = line.split()
                    uniform.add((instance, pin, value))

        sequential = {}
        if args.sequential:
            sim_tools.require(args.sequential)
            for number, line in enumerate(Path(args.sequential).read_text().splitlines(), start=1):
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.split()
                if len(fields) != 4 or not fields[3].isdigit():
                    raise CheckError(f"{args.sequential}:{number}: cannot read {line[:80]!r}")
                sequential[tuple(fields[:3])] = int(fields[3])

        # Draw
        generator = random.Random(args.seed)
        detected = [fault for fault in listed if fault.kind in DETECTED]
        undetected = [fault for fault in listed if fault.kind in UNDETECTED]
        if len(detected) < args.detected or len(undetected) < args.undetected:
            raise CheckError(f"the list holds {len(detected)} detected and {len(undetected)} other faults, "
                             f"fewer than the {args.detected} and {args.undetected} asked for")
        drawn = generator.sample(detected, args.detected) + generator.sample(undetected, args.undetected)
        print(f"fault_classes: {len(listed)} faults listed, {len(detected)} detected, {len(undetected)} not; "
              f"{args.detected} and {args.undetected} drawn with seed {args.seed}")

        stil, design, chains, layout = check_patterns.prepare(args, scratch)
        for fault in drawn:
            if fault.pattern is not None and fault.pattern not in stil.patterns:
                raise CheckError(f"{args.faults}:{fault.line}: pattern {fault.pattern} is not in the STIL")
        image, compile_seconds = check_patterns.build(design, stil, chains, layout, drawn, scratch,
                                                      check_patterns.CLOCK_TO_Q_NS, True, args.timeout)

        # Vectors
        # A detected fault runs its first detecting pattern alone and serially, a fault that the generator
        # classes by the test in order runs serially from the chain test through its deciding pattern, and
        # every other fault runs the whole set in parallel mode, where the chain test still shifts.
        numbers = sorted(stil.patterns)
        vectors = {}

        def limited(through):
            return through if args.sequential_limit is None else min(through, args.sequential_limit)

        def key_of(fault):
            through = sequential.get((fault.instance, fault.pin, fault.value))
            if through is not None:
                return ("serial", numbers[0], limited(through))
            if fault.kind in DETECTED:
                return ("serial", fault.pattern, fault.pattern)
            return ("parallel", numbers[0], numbers[-1])

        for fault in drawn:
            through = sequential.get((fault.instance, fault.pin, fault.value))
            if through is None:
                continue
            if through not in stil.patterns:
                raise CheckError(f"{args.sequential}: {fault.name()} names pattern {through}, not in the STIL")
            if fault.kind in DETECTED and through != fault.pattern:
                raise CheckError(f"{fault.name()} is detected by pattern {fault.pattern} but decided in order "
                                 f"by pattern {through}")
            if fault.kind in UNDETECTED and through != numbers[-1]:
                raise CheckError(f"{fault.name()} is not detected but decided in order by pattern {through}, "
                                 f"not the last")
            if limited(through) not in stil.patterns:
                raise CheckError(f"--sequential-limit {args.sequential_limit} is not a pattern of the STIL")
        for key in sorted({key_of(fault) for fault in drawn}):
            mode, first, last = key
            path = scratch / (f"vectors_{mode}_{first}_{last}.txt" if first != last else f"vectors_{mode}_{last}.txt")
            writer = check_patterns.write_vectors(stil, layout, chains, first, last, mode, path)
            vectors[key] = (path, writer.cycles)

        # Fault-free and faulty runs
        # The fault-free runs start first, and every fault-free run must pass for the faulty ones to count.
        good_jobs = [(check_patterns.simulation_command(image, path, stil.timing),
                      scratch / f"{path.stem}_good.log") for path, _ in vectors.values()]
        fault_jobs = []
        for fault in drawn:
            cleared = fault.kind == "DC" and (fault.instance, fault.pin, fault.value) in uniform
            fault_jobs.append((check_patterns.simulation_command(image, vectors[key_of(fault)][0], stil.timing,
                                                                 fault.number, stop=True, cleared=cleared,
                                                                 macro_x=args.macro_x),
                               scratch / f"fault_{fault.number}.log"))
        all_seconds = check_patterns.run_jobs(good_jobs + fault_jobs, args.timeout, args.jobs)
        good_seconds, fault_seconds = all_seconds[:len(good_jobs)], all_seconds[len(good_jobs):]
        for (key, (path, cycles)), (_, log) in zip(vectors.items(), good_jobs):
            result = check_patterns.read_result(log, cycles)
            if result["mismatches"] or result["unknowns"]:
                raise CheckError(f"the fault-free run of {path.name} gives {result['mismatches']} mismatches "
                                 f"and {result['unknowns']} unknowns (log {log})")
        print(f"fault_classes: fault-free runs pass, {len(good_jobs)} vector sets, compile {compile_seconds:.1f} s, "
              f"longest {max(good_seconds):.1f} s")
        results = [check_patterns.read_result(log, vectors[key_of(fault)][1])
                   for fault, (_, log) in zip(drawn, fault_jobs)]
        in_order = sum(1 for fault in drawn if (fault.instance, fault.pin, fault.value) in sequential)

        # Faults that disturb the shift
        # The parallel load cannot follow a fault that changes what a shift loads, such as a stuck scan
        # enable. Such a fault leaves unknowns but no mismatch in the serial chain test at the head of
        # the parallel run, and it runs again serially through the chain test and the first capture
        # patterns instead of every pattern, because a serial run of the whole set takes hours.
        chain_test = numbers[0] if not stil.patterns[numbers[0]]["captures"] else None
        disturbed = [index for index, (fault, result) in enumerate(zip(drawn, results))
                     if fault.kind in UNDETECTED and chain_test is not None
                     and (fault.instance, fault.pin, fault.value) not in sequential
                     and result["failing"].get(chain_test, (0, 0))[0] == 0
                     and result["failing"].get(chain_test, (0, 0))[1] > 0]
        shift_last = numbers[min(args.shift_patterns, len(numbers) - 1)]
        if disturbed:
            path = scratch / f"vectors_serial_{numbers[0]}_{shift_last}.txt"
            writer = check_patterns.write_vectors(stil, layout, chains, numbers[0], shift_last, "serial", path)
            log = scratch / f"{path.stem}_good.log"
            check_patterns.run_jobs([(check_patterns.simulation_command(image, path, stil.timing), log)],
                                    args.timeout, args.jobs)
            result = check_patterns.read_result(log, writer.cycles)
            if result["mismatches"] or result["unknowns"]:
                raise CheckError(f"the fault-free run of {path.name} gives {result['mismatches']} mismatches "
                                 f"and {result['unknowns']} unknowns (log {log})")
            jobs = [(check_patterns.simulation_command(image, path, stil.timing, drawn[index].number, stop=True,
                                                       macro_x=args.macro_x),
                     scratch / f"fault_{drawn[index].number}_serial.log") for index in disturbed]
            serial_seconds = check_patterns.run_jobs(jobs, args.timeout, args.jobs)
            for index, (_, log), seconds in zip(disturbed, jobs, serial_seconds):
                results[index] = check_patterns.read_result(log, writer.cycles)
                fault_seconds[index] += seconds
    except (CheckError, OSError) as error:
        sim_tools.finish(False, f"fault_classes: {error}")

    rows = {kind: [0, 0, 0, 0] for kind in DETECTED + UNDETECTED}
    disagreements, undecided = [], []
    with open(scratch / "fault_results.txt", "w") as handle:
        for fault, result, seconds in zip(drawn, results, fault_seconds):
            seen = result["mismatches"] > 0
            agrees = seen == (fault.kind in DETECTED)
            where = f"pattern {fault.pattern}" if fault.pattern is not None else "all patterns"
            through = sequential.get((fault.instance, fault.pin, fault.value))
            cut = through is not None and limited(through) != through
            if through is not None:
                where = f"patterns {numbers[0]} to {limited(through)} serially, in order"
                if cut:
                    where += f" (decided by pattern {through}, beyond the limit)"
            # A fault cut short by the limit that shows no mismatch by then is decided neither way.
            open_case = cut and not seen
            rows[fault.kind][0] += 1
            rows[fault.kind][1] += agrees and not open_case
            rows[fault.kind][2] += result["unknowns"] > 0
            rows[fault.kind][3] += open_case
            if fault.number in {drawn[index].number for index in disturbed}:
                where = f"patterns {numbers[0]} to {shift_last} serially, as it disturbs the shift"
            if fault.kind == "DC" and (fault.instance, fault.pin, fault.value) in uniform:
                where += " from a cleared state"
            outcome = f"{'mismatch' if seen else 'no mismatch'}, {result['unknowns']} unknowns"
            handle.write(f"{fault.instance} {fault.pin} {fault.value} {fault.kind} {where}: {outcome}, "
                         f"{seconds:.1f} s\n")
            if open_case:
                undecided.append(f"{fault.name()} listed {fault.kind} ({where}): {outcome}")
            elif not agrees:
                disagreements.append(f"{fault.name()} listed {fault.kind} ({where}): {outcome}")
    for kind, (count, agreeing, unknown, open_count) in rows.items():
        if count:
            print(f"fault_classes: {kind}: {agreeing} of {count} agree, {unknown} with unknown outputs"
                  + (f", {open_count} undecided" if open_count else ""))
    if in_order:
        print(f"fault_classes: {in_order} faults ran serially in order from the chain test, as the generator "
              f"classes them")
    if disturbed:
        print(f"fault_classes: {len(disturbed)} faults disturb the shift and ran serially through patterns "
              f"{numbers[0]} to {shift_last} only")
    for line in disagreements[:REPORTED]:
        print(f"fault_classes: disagrees: {line}")
    for line in undecided[:REPORTED]:
        print(f"fault_classes: undecided: {line}")
    seconds = sorted(fault_seconds)
    print(f"fault_classes: fault runs {sum(fault_seconds):.0f} s in all, median {seconds[len(seconds) // 2]:.1f} s "
          f"(results in {scratch / 'fault_results.txt'})")
    agreeing = sum(row[1] for row in rows.values())
    sim_tools.finish(not disagreements and not undecided,
                     f"fault_classes {agreeing} of {len(drawn)} agree, {len(disagreements)} disagree, "
                     f"{len(undecided)} undecided, seed {args.seed}")


if __name__ == "__main__":
    main()
