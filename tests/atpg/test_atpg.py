import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import sim_tools  # noqa: E402

SCRATCH = ROOT / "build/atpgtest"
NETLIST = ROOT / "tests/cases/atpg_small.v"
CONFIG = ROOT / "tests/cases/atpg_small.atpg"
EXPECTED = ROOT / "tests/cases/atpg_small.expected"
GENERATOR = SCRATCH / "evr_atpg"
MACRO_MODEL = sim_tools.SRAM_MODELS / "RM_IHPSG13_1P_256x16_c2_bm_bist.v"
CHECK_PATTERNS = ROOT / "scripts/check_patterns.py"
CLASSES = ("DC", "DT", "TI", "RE", "MB", "AB", "ND")
TIME_LIMIT = 60


# HELPERS

def fresh(name):
    folder = SCRATCH / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def run(command, timeout=300):
    return subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True,
                          timeout=timeout)


def final_line(result):
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    return lines[-1] if lines else "(no PASS or FAIL line)"


def output(result):
    return (result.stdout + result.stderr)[-4000:]


def write_model(netlist, target):
    for path in (sim_tools.STDCELL_LIBERTY, MACRO_MODEL):
        assert path.exists(), f"missing kit file {path}"
    result = run([sys.executable, ROOT / "atpg/netlist_model.py", netlist, "--liberty", sim_tools.STDCELL_LIBERTY,
                  "--macro-model", MACRO_MODEL, "--out", target])
    assert result.returncode == 0, output(result)
    return target


def generate(name, model, config=CONFIG, seed=1, threads=1, time_limit=TIME_LIMIT):
    folder = fresh(name)
    result = run([GENERATOR, "--model", model, "--config", config, "--out", folder, "--seed", seed,
                  "--threads", threads, "--time-limit", time_limit])
    return folder, result


def assert_passed(result):
    assert result.returncode == 0 and final_line(result).startswith("PASS atpg"), output(result)


def read_faults(path):
    faults = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        assert len(fields) == 5, f"{path}: unreadable line {line!r}"
        key = tuple(fields[:3])
        assert key not in faults, f"{path}: {' '.join(key)} is listed twice"
        faults[key] = (fields[3], fields[4])
    return faults


def read_expected(path):
    expected = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        assert len(fields) == 4, f"{path.name}:{number}: not instance pin value class"
        expected.append(tuple(fields))
    return expected


def class_differences(expected_path, faults_path):
    listed = read_faults(faults_path)
    differences = []
    for instance, pin, value, kind in read_expected(expected_path):
        found = listed.get((instance, pin, value))
        if found is None:
            differences.append(f"{instance} {pin} {value}: not in the fault list")
        elif found[0] != kind:
            differences.append(f"{instance} {pin} {value}: expected {kind}, reported {found[0]}")
    return differences


def read_report(path):
    text = Path(path).read_text()
    lines = text.splitlines()
    assert lines and lines[0].split() == ["class", "uncollapsed", "collapsed"], f"{path}: no class table"
    counts = {}
    for line in lines[1:]:
        row = re.fullmatch(r"([A-Z]{2}) \D+?\s+(\d+)\s+(\d+)", line)
        if not row:
            break
        assert row.group(1) not in counts, f"{path}: class {row.group(1)} listed twice"
        counts[row.group(1)] = (int(row.group(2)), int(row.group(3)))
    totals = re.search(r"^faults (\d+) uncollapsed, (\d+) collapsed$", text, re.M)
    fault_coverage = re.search(r"^fault coverage ([\d.]+)% uncollapsed, ([\d.]+)% collapsed$", text, re.M)
    test_coverage = re.search(r"^test coverage ([\d.]+)% uncollapsed, ([\d.]+)% collapsed$", text, re.M)
    patterns = re.search(r"^patterns: chain test and (\d+) capture patterns", text, re.M)
    assert set(counts) == set(CLASSES), f"{path}: class rows {sorted(counts)}"
    assert totals and fault_coverage and test_coverage and patterns, f"{path}: totals or coverage missing"
    return {"counts": counts, "uncollapsed": int(totals.group(1)), "collapsed": int(totals.group(2)),
            "fault_coverage": fault_coverage.groups(), "test_coverage": test_coverage.groups(),
            "patterns": int(patterns.group(1))}


def coverage(counts, total):
    detected = counts["DC"] + counts["DT"]
    return f"{100.0 * detected / total:.2f}", f"{100.0 * detected / (total - counts['TI'] - counts['RE']):.2f}"


# BUILD AND REFERENCE RUN

@pytest.fixture(scope="module")
def generator():
    SCRATCH.mkdir(parents=True, exist_ok=True)
    sources = sorted((ROOT / "atpg/src").glob("*.cpp"))
    assert sources, "no sources in atpg/src"
    result = run(["g++", "-O2", "-std=c++17", "-pthread", "-o", GENERATOR, *sources])
    assert result.returncode == 0, output(result)
    return GENERATOR


@pytest.fixture(scope="module")
def model(generator):
    return write_model(NETLIST, SCRATCH / "small.model")


@pytest.fixture(scope="module")
def reference(model):
    return generate("seed1_threads1", model)


def test_run_passes(reference):
    folder, result = reference
    assert_passed(result)
    for name in ("evr.stil", "faults.txt", "report.txt"):
        assert (folder / name).is_file(), f"{name} not written"


# CLASSES

def test_expected_classes(reference):
    folder, result = reference
    assert_passed(result)
    differences = class_differences(EXPECTED, folder / "faults.txt")
    assert not differences, "\n".join(differences)


def test_comparison_sees_a_changed_class(reference):
    folder, result = reference
    assert_passed(result)
    listed = read_faults(folder / "faults.txt")
    matching = [entry for entry in read_expected(EXPECTED) if listed.get(entry[:3], ("",))[0] == entry[3]]
    assert matching, "no expected class matches the fault list, so nothing can be changed"
    instance, pin, value, kind = matching[0]
    other = "ND" if kind != "ND" else "DT"
    lines = []
    for line in (folder / "faults.txt").read_text().splitlines():
        fields = line.split()
        if fields[:3] == [instance, pin, value]:
            fields[3] = other
            line = " ".join(fields)
        lines.append(line)
    changed = fresh("changed_class") / "faults.txt"
    changed.write_text("\n".join(lines) + "\n")

    before = class_differences(EXPECTED, folder / "faults.txt")
    after = class_differences(EXPECTED, changed)
    assert f"{instance} {pin} {value}: expected {kind}, reported {other}" in after
    assert len(after) == len(before) + 1


def test_every_fault_has_a_class(reference):
    folder, result = reference
    assert_passed(result)
    listed = read_faults(folder / "faults.txt")
    report = read_report(folder / "report.txt")
    assert len(listed) == report["collapsed"]
    problems = []
    for (instance, pin, value), (kind, pattern) in listed.items():
        name = f"{instance} {pin} {value}"
        if value not in ("0", "1"):
            problems.append(f"{name}: stuck value {value}")
        if kind not in CLASSES:
            problems.append(f"{name}: class {kind}")
        elif kind == "DC" and pattern != "0":
            problems.append(f"{name}: DC with pattern {pattern}")
        elif kind == "DT" and not (pattern.isdigit() and 1 <= int(pattern) <= report["patterns"]):
            problems.append(f"{name}: DT with pattern {pattern} of {report['patterns']}")
        elif kind not in ("DC", "DT") and pattern != "-":
            problems.append(f"{name}: {kind} with pattern {pattern}")
    assert not problems, "\n".join(problems[:20])


# COUNTS AND COVERAGE

def test_report_counts_add_up(reference):
    folder, result = reference
    assert_passed(result)
    tally = Counter(kind for kind, _ in read_faults(folder / "faults.txt").values())
    report = read_report(folder / "report.txt")
    for kind in CLASSES:
        assert report["counts"][kind][1] == tally[kind], f"{kind}: report {report['counts'][kind][1]}, list {tally[kind]}"
    assert sum(collapsed for _, collapsed in report["counts"].values()) == report["collapsed"]
    assert sum(full for full, _ in report["counts"].values()) == report["uncollapsed"]


def test_coverage_follows_from_the_fault_list(reference):
    folder, result = reference
    assert_passed(result)
    listed = read_faults(folder / "faults.txt")
    tally = Counter(kind for kind, _ in listed.values())
    report = read_report(folder / "report.txt")
    fault_coverage, test_coverage = coverage(tally, len(listed))
    assert report["fault_coverage"][1] == fault_coverage
    assert report["test_coverage"][1] == test_coverage

    full = {kind: counts[0] for kind, counts in report["counts"].items()}
    fault_coverage, test_coverage = coverage(full, report["uncollapsed"])
    assert report["fault_coverage"][0] == fault_coverage
    assert report["test_coverage"][0] == test_coverage


# REPEATABILITY

def assert_same_files(first, second):
    for name in ("evr.stil", "faults.txt"):
        assert (first / name).read_bytes() == (second / name).read_bytes(), f"{name} differs between {first.name} and {second.name}"


def test_same_seed_gives_same_files(reference, model):
    folder, _ = reference
    again, result = generate("seed1_threads1_again", model)
    assert_passed(result)
    assert_same_files(folder, again)


def test_thread_count_gives_same_files(reference, model):
    folder, _ = reference
    threaded, result = generate("seed1_threads4", model, threads=4)
    assert_passed(result)
    assert_same_files(folder, threaded)


def test_other_seed_passes(reference, model):
    folder, _ = reference
    other, result = generate("seed7_threads1", model, seed=7)
    assert_passed(result)
    # Every class of this circuit is decided by proof but that of a scan enable stuck at 0, which only a
    # cycle simulation of the first patterns can detect, so the seed may move such a fault between ND and DT.
    first = {key: kind for key, (kind, _) in read_faults(folder / "faults.txt").items()}
    second = {key: kind for key, (kind, _) in read_faults(other / "faults.txt").items()}
    changed = [f"{' '.join(key)}: {first[key]} with seed 1, {second.get(key)} with seed 7"
               for key in first if second.get(key) != first[key]
               and not (key[1] == "SCE" and key[2] == "0" and {first[key], second.get(key)} <= {"ND", "DT"})]
    assert first.keys() == second.keys() and not changed, "\n".join(changed[:20])


# FAILURES

def test_time_limit_zero_fails(model):
    _, result = generate("time_limit", model, time_limit=0)
    assert result.returncode == 1, output(result)
    assert re.match(r"FAIL atpg: time limit of 0 s passed during ", final_line(result)), output(result)


def test_missing_chain_port_fails(model):
    folder = fresh("bad_config")
    config = folder / "missing_port.atpg"
    text = CONFIG.read_text()
    assert "chain si[1] so[1]" in text
    config.write_text(text.replace("chain si[1] so[1]", "chain si[2] so[2]"))
    _, result = generate("bad_config/out", model, config=config)
    assert result.returncode == 1, output(result)
    assert re.match(r"FAIL atpg: .*s[io]\[2\]", final_line(result)), output(result)


# PATTERN SIMULATION
# check_patterns.py drives the block as module evr through scan_in and scan_out, so these runs use a
# copy of the circuit with those names and patterns generated from that copy.

@pytest.fixture(scope="module")
def renamed(generator):
    if not CHECK_PATTERNS.exists():
        pytest.skip("scripts/check_patterns.py is missing, so the patterns were not simulated")
    folder = fresh("patterns")
    text = re.sub(r"\bmodule small\b", "module evr", NETLIST.read_text())
    text = re.sub(r"\bsi\b", "scan_in", text)
    text = re.sub(r"\bso\b", "scan_out", text)
    netlist = folder / "evr.v"
    netlist.write_text(text)
    config = folder / "evr.atpg"
    config.write_text(CONFIG.read_text().replace("si[", "scan_in[").replace("so[", "scan_out["))
    model = write_model(netlist, folder / "evr.model")
    patterns, result = generate("patterns/atpg", model, config=config)
    assert_passed(result)
    return netlist, patterns / "evr.stil"


def simulate(renamed, name, *options):
    netlist, stil = renamed
    return run([sys.executable, CHECK_PATTERNS, stil, netlist, "--jobs", 1, "--scratch",
                fresh(f"patterns/{name}"), "--timeout", 120, *options])


@pytest.fixture(scope="module")
def clean_simulation(renamed):
    return simulate(renamed, "clean")


def test_patterns_pass_in_simulation(clean_simulation):
    assert clean_simulation.returncode == 0, output(clean_simulation)
    assert final_line(clean_simulation).startswith("PASS patterns"), output(clean_simulation)


# The chains are 4 and 2 cells long. Every load is padded to the longer chain, so the swap gives chain 1
# the last two bits of chain 0's load and chain 0 the padding zeros followed by chain 1's bits.
@pytest.mark.parametrize("kind", ["flip", "swap"])
def test_planted_pattern_fault_fails(renamed, clean_simulation, kind):
    assert final_line(clean_simulation).startswith("PASS patterns"), \
        "the patterns fail without a planted fault, so a failure with one shows nothing"
    result = simulate(renamed, kind, "--fault-test", kind)
    assert "patterns: planted fault" in result.stdout, output(result)
    found = re.match(r"FAIL patterns \d+ of \d+, (\d+) mismatches, (\d+) unknowns", final_line(result))
    assert result.returncode == 1 and found and int(found.group(1)) > 0, output(result)


# FAULT CLASSES IN SIMULATION
# Every collapsed fault of the small circuit is forced in the netlist simulation of its patterns, as
# make check-fault-classes does with a sample of the block's faults: the detected ones must give a
# mismatch and the others none. The scan enable faults, which the generator classes by the test in
# order, run serially from the chain test.

CHECK_CLASSES = ROOT / "scripts/check_fault_classes.py"


def check_classes(renamed, name, faults):
    netlist, stil = renamed
    listed = [line.split() for line in faults.read_text().splitlines() if line.strip() and not line.startswith("#")]
    detected = sum(1 for fields in listed if fields[3] in ("DC", "DT"))
    return run([sys.executable, CHECK_CLASSES, faults, stil, netlist, "--detected", detected,
                "--undetected", len(listed) - detected, "--jobs", 4, "--macro-x",
                "--uniform", stil.parent / "uniform.txt", "--sequential", stil.parent / "sequential.txt",
                "--timeout", 120, "--scratch", fresh(f"patterns/{name}")], timeout=900)


@pytest.fixture(scope="module")
def all_classes(renamed):
    return check_classes(renamed, "classes", renamed[1].parent / "faults.txt")


def test_every_class_agrees_in_simulation(all_classes):
    assert all_classes.returncode == 0, output(all_classes)
    assert final_line(all_classes).startswith("PASS fault_classes"), output(all_classes)
    assert "ran serially in order from the chain test" in all_classes.stdout, output(all_classes)


# The scan enable of a1 stuck at 0 is not detected by the test in order; listed as detected by the
# chain test, the simulation must disagree.
def test_class_check_sees_a_wrong_class(renamed, all_classes):
    assert final_line(all_classes).startswith("PASS fault_classes"), \
        "the classes disagree without a planted change, so a failure with one shows nothing"
    faults = renamed[1].parent / "faults.txt"
    lines = []
    for line in faults.read_text().splitlines():
        fields = line.split()
        if fields[:4] == ["a1", "SCE", "0", "ND"]:
            lines.append(" ".join(fields[:3] + ["DC", "0"]))
    assert len(lines) == 1, "a1 SCE stuck-at 0 is not listed as ND"
    folder = fresh("patterns/wrong_class_list")
    planted = folder / "faults.txt"
    planted.write_text("\n".join(lines) + "\n")
    sequential = (renamed[1].parent / "sequential.txt").read_text()
    assert re.search(r"^a1 SCE 0 \d+$", sequential, re.M), "a1 SCE stuck-at 0 is not in sequential.txt"
    # Listed as detected by the chain test, its test in order ends at pattern 0.
    (folder / "sequential.txt").write_text(re.sub(r"^a1 SCE 0 \d+$", "a1 SCE 0 0", sequential, flags=re.M))
    (folder / "uniform.txt").write_text((renamed[1].parent / "uniform.txt").read_text())
    netlist, stil = renamed
    result = run([sys.executable, CHECK_CLASSES, planted, stil, netlist, "--detected", 1, "--undetected", 0,
                  "--jobs", 1, "--macro-x", "--uniform", folder / "uniform.txt", "--sequential",
                  folder / "sequential.txt", "--timeout", 120, "--scratch", fresh("patterns/wrong_class")])
    assert result.returncode == 1, output(result)
    assert "disagrees: a1/SCE stuck-at 0 listed DC" in result.stdout, output(result)


# A fault of the test in order that the limit cuts short, with no mismatch by then, is undecided and the
# check fails.
def test_class_check_fails_on_an_undecided_fault(renamed, all_classes):
    assert final_line(all_classes).startswith("PASS fault_classes"), \
        "the classes disagree without a limit, so a failure with one shows nothing"
    netlist, stil = renamed
    folder = fresh("patterns/undecided_list")
    lines = [line for line in (stil.parent / "faults.txt").read_text().splitlines()
             if line.split()[:4] == ["a1", "SCE", "0", "ND"]]
    assert len(lines) == 1, "a1 SCE stuck-at 0 is not listed as ND"
    (folder / "faults.txt").write_text(lines[0] + "\n")
    result = run([sys.executable, CHECK_CLASSES, folder / "faults.txt", stil, netlist, "--detected", 0,
                  "--undetected", 1, "--jobs", 1, "--macro-x", "--sequential", stil.parent / "sequential.txt",
                  "--sequential-limit", 2, "--timeout", 120, "--scratch", fresh("patterns/undecided")])
    assert result.returncode == 1, output(result)
    assert "undecided: a1/SCE stuck-at 0 listed ND" in result.stdout, output(result)
    assert re.search(r"FAIL fault_classes 0 of 1 agree, 0 disagree, 1 undecided", result.stdout), output(result)
