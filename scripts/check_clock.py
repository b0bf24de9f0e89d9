#!/usr/bin/env python3
import argparse
import os
import re
from pathlib import Path

import sim_tools
from sim_tools import CheckError, ROOT, FLOW_HOME, MACROS, PDK

INSERTION_LIMIT = 3.0
SKEW_LIMIT = 0.6
MACRO_CLOCK_PINS = 46
FAULT_BANK = "u_core.u_bank2.g_macro.u_macro"
SIGNOFF_PARASITICS = ROOT / "build/signoff/evr/parasitics"
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C", SIGNOFF_PARASITICS / "slow_1p08V_125C.spef"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C", SIGNOFF_PARASITICS / "fast_1p32V_m40C.spef"),
}
SCRIPT = ROOT / "scripts/check_clock.tcl"
PROCEDURES = ROOT / "flow/scripts/clock_report.tcl"


def liberty_files(corner):
    cells, macro_corner, _ = CORNERS[corner]
    files = [FLOW_HOME / "platforms/ihp-sg13g2/lib" / cells]
    files += [PDK / "libs.ref/sg13g2_sram/lib" / f"{name}_{macro_corner}.lib" for name in MACROS]
    sim_tools.require(*files)
    return files


def read_session(log):
    kinds, rows, arrivals, planted = {}, {}, {}, []
    done = False
    for line in Path(log).read_text(errors="replace").splitlines():
        fields = line.split()
        if line.startswith("PIN ") and len(fields) == 3:
            kinds[fields[2]] = fields[1]
        elif line.startswith("ROW ") and len(fields) == 3:
            rows.setdefault(fields[1], []).append(fields[2])
        elif line.startswith("ARRIVAL ") and len(fields) == 4:
            arrivals.setdefault(fields[1], {})[fields[2]] = float(fields[3])
        elif line.startswith("FAULT ") and len(fields) == 2:
            planted.append(fields[1])
        elif line == "CLOCK PINS DONE":
            done = True
        elif re.match(r"\[ERROR|Error", line):
            raise CheckError(f"openroad: {line} (log {log})")
    if not done:
        raise CheckError(f"the clock session did not finish (log {log})")
    if len(arrivals) != 1:
        raise CheckError(f"{len(arrivals)} scenes in the session, 1 expected (log {log})")
    return kinds, rows, next(iter(arrivals.values())), planted


def judge(corner, kinds, rows, arrivals):
    failures = []
    macros = [name for name, kind in kinds.items() if kind == "macro"]
    registers = [name for name, kind in kinds.items() if kind == "register"]
    missing = [name for name in kinds if name not in arrivals]
    if len(macros) != MACRO_CLOCK_PINS:
        failures.append(f"clock {corner}: {len(macros)} macro clock pins, {MACRO_CLOCK_PINS} expected")
    if not registers:
        failures.append(f"clock {corner}: no register clock pin on core_clk")
    if missing:
        failures.append(f"clock {corner}: {len(missing)} clock pins without a propagated arrival, such as {missing[0]}")
    if len(rows) != 4 or any(not names for names in rows.values()):
        failures.append(f"clock {corner}: row registers found for {len(rows)} of 4 banks")

    times = [arrivals[name] for name in kinds if name in arrivals]
    if not times:
        raise CheckError(f"clock {corner}: no clock arrival at all")
    late, early = max(times), min(times)
    skew = late - early
    macro_times = [arrivals[name] for name in macros if name in arrivals]
    register_times = [arrivals[name] for name in registers if name in arrivals]
    print(f"clock {corner}: insertion {late:.3f} ns, skew {skew:.3f} ns ({len(times)} pins, earliest {early:.3f})")
    if register_times:
        print(f"  registers  {len(register_times):5d}: {min(register_times):.3f} to {max(register_times):.3f} ns")
    if macro_times:
        print(f"  macro pins {len(macro_times):5d}: {min(macro_times):.3f} to {max(macro_times):.3f} ns")
    if late > INSERTION_LIMIT:
        failures.append(f"clock {corner}: insertion {late:.3f} ns over {INSERTION_LIMIT} ns")
    if skew > SKEW_LIMIT:
        failures.append(f"clock {corner}: skew {skew:.3f} ns over {SKEW_LIMIT} ns")

    worst_lead = None
    for bank in sorted(rows):
        pins = [arrivals[name] for name in macros if name.startswith(bank + "/") and name in arrivals]
        registers = [arrivals[name] for name in rows[bank] if name in arrivals]
        if not pins or not registers:
            failures.append(f"clock {corner}: bank {bank} has {len(pins)} clock pins and {len(registers)} row registers "
                            f"with arrivals")
            continue
        lead = min(registers) - max(pins)
        worst_lead = lead if worst_lead is None else min(worst_lead, lead)
        print(f"  {bank}: clock pins by {max(pins):.3f} ns, {len(registers)} row registers from {min(registers):.3f} ns, "
              f"lead {lead:.3f} ns")
        if lead < 0:
            failures.append(f"clock bank {bank} {corner}: clock pins {-lead:.3f} ns after its row registers")
    return failures, (late, skew, worst_lead)


def main():
    parser = argparse.ArgumentParser(description="Insertion, skew and bank clock order of the routed core clock tree")
    parser.add_argument("database", nargs="?", default=str(ROOT / "build/signoff/evr/layout/final.odb"), help="routed database (.odb)")
    parser.add_argument("--slow-spef", default=str(CORNERS["slow"][2]), help="extracted parasitics, slow corner")
    parser.add_argument("--fast-spef", default=str(CORNERS["fast"][2]), help="extracted parasitics, fast corner")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/func.sdc"))
    parser.add_argument("--scratch", default=str(ROOT / "build/checks/clock"))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--fault", action="store_true", help="give the clock pins of bank 2 1 ns more wire delay")
    args = parser.parse_args()
    scratch = Path(args.scratch) / ("fault" if args.fault else "clean")
    scratch.mkdir(parents=True, exist_ok=True)
    spefs = {"slow": args.slow_spef, "fast": args.fast_spef}

    failures, figures = [], {}
    try:
        sim_tools.require(args.database, args.sdc, SCRIPT, PROCEDURES, *spefs.values())
        jobs = []
        environment = dict(os.environ)
        for corner in CORNERS:
            environment.update({
                "CHECK_CLOCK_PROCS": str(PROCEDURES),
                "CHECK_CLOCK_DB": str(Path(args.database).resolve()),
                "CHECK_CLOCK_SDC": str(Path(args.sdc).resolve()),
                "CHECK_CLOCK_SPEF": str(Path(spefs[corner]).resolve()),
                "CHECK_CLOCK_LIBERTY": " ".join(str(path) for path in liberty_files(corner)),
            })
            if args.fault:
                environment["CHECK_CLOCK_FAULT_BANK"] = FAULT_BANK
            (scratch / corner).mkdir(exist_ok=True)
            script = scratch / f"{corner}.sh"
            exports = "".join(f"export {key}='{environment[key]}'\n" for key in sorted(environment)
                              if key.startswith("CHECK_CLOCK_"))
            script.write_text(exports + f"cd {scratch / corner}\nexec openroad -no_init -no_splash -threads 1 -exit {SCRIPT}\n")
            jobs.append((["bash", str(script)], scratch / f"{corner}.log"))
        seconds = sim_tools.run_together(jobs, args.timeout)

        for corner in CORNERS:
            kinds, rows, arrivals, planted = read_session(scratch / f"{corner}.log")
            if args.fault:
                if len(planted) < 2:
                    raise CheckError(f"the fault was planted on {len(planted)} clock pins of {FAULT_BANK}")
                print(f"clock {corner}: fault planted, 1 ns on the wires into {len(planted)} clock pins of {FAULT_BANK}")
            found, figures[corner] = judge(corner, kinds, rows, arrivals)
            failures += found
    except (CheckError, ValueError, OSError) as error:
        sim_tools.finish(False, f"clock: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock: two corners in {seconds:.0f} s")
    summary = ", ".join(f"{corner} insertion {late:.3f} ns skew {skew:.3f} ns bank lead "
                        + ("none" if lead is None else f"{lead:.3f} ns")
                        for corner, (late, skew, lead) in figures.items())
    sim_tools.finish(not failures, f"clock {summary} (limits {INSERTION_LIMIT} ns, {SKEW_LIMIT} ns, lead 0 ns)")


if __name__ == "__main__":
    main()
