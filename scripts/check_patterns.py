#!/usr/bin/env python3
import argparse
import bisect
import re
import subprocess
import time
from collections import defaultdict
from pathlib import Path

import check_scan
import sim_tools
from sim_tools import CheckError, ROOT

BENCH = ROOT / "tests/patterns/evr_pattern_tb.sv"
JOBS_MAX = 8
REPORTED = 20
CLOCK_TO_Q_NS = 1.0
FILL = "0011"
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])\w*$")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)\w*$")
RESET_PORT = re.compile(r"\w*rst_n$")


# STIL READER
# The reader takes the subset that the ATPG writes and stops at anything else, so a construct that it
# does not know can never be skipped silently.

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*)
  | (?P<note>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expression>'[^'\n]*')
  | (?P<mark>[{};:=])
  | (?P<word>[^\s{};:="']+)
""", re.X | re.S)

INPUT_EVENTS = {"0": "D", "1": "U"}
OUTPUT_EVENTS = {"L": "L", "H": "H"}
DATA_CHARACTERS = set("01PXLH#")


class Tokens:
    def __init__(self, text, path):
        self.path = path
        self.items = []
        line = 1
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise CheckError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
            kind = match.lastgroup
            value = match.group(kind)
            if kind not in ("space", "comment", "note"):
                self.items.append((kind, value, line))
            line += value.count("\n")
            position = match.end()
        self.index = 0

    def where(self):
        item = self.items[min(self.index, len(self.items) - 1)] if self.items else ("", "", 0)
        return f"{self.path}:{item[2]}"

    def fail(self, message):
        raise CheckError(f"{self.where()}: {message}")

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None, 0)

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] is None:
            self.fail("the file ends early")
        if (kind and item[0] != kind) or (value is not None and item[1] != value):
            wanted = value if value is not None else kind
            self.fail(f"expected {wanted}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def name(self):
        return self.take("string")[1:-1]

    def at(self, value):
        return self.peek()[1] == value

    def data(self):
        # A data string may be split over lines, so words are joined up to the semicolon.
        parts = []
        while not self.at(";"):
            parts.append(self.take("word"))
        self.take("mark", ";")
        text = "".join(parts)
        if not text or set(text) - DATA_CHARACTERS:
            self.fail(f"data {text[:40]!r} holds characters outside {''.join(sorted(DATA_CHARACTERS))}")
        return text


def picoseconds(expression, tokens):
    match = re.fullmatch(r"'\s*([0-9]+(?:\.[0-9]+)?)\s*(ns|ps)\s*'", expression)
    if not match:
        tokens.fail(f"time {expression} is not a plain ns or ps value")
    value = float(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
    return int(round(value))


class Call:
    def __init__(self, label, procedure, parameters, line):
        self.label = label
        self.procedure = procedure
        self.parameters = parameters
        self.line = line


class Stil:
    def __init__(self, path):
        self.path = path
        self.signals = {}
        self.groups = {}
        self.chains = []
        self.waveforms = {}
        self.timing = {}
        self.procedures = {}
        self.calls = []
        tokens = Tokens(Path(path).read_text(errors="replace"), path)
        tokens.take("word", "STIL")
        tokens.take("word", "1.0")
        tokens.take("mark", ";")
        blocks = {
            "Header": self.read_header,
            "Signals": self.read_signals,
            "SignalGroups": self.read_groups,
            "ScanStructures": self.read_scan,
            "Timing": self.read_timing,
            "PatternBurst": self.read_burst,
            "PatternExec": self.read_exec,
            "Procedures": self.read_procedures,
            "Pattern": self.read_pattern,
        }
        while tokens.peek()[0] is not None:
            keyword = tokens.take("word")
            if keyword not in blocks:
                tokens.fail(f"block {keyword} is not understood")
            blocks[keyword](tokens)
        for block in ("signals", "chains", "timing", "procedures", "calls"):
            if not getattr(self, block):
                raise CheckError(f"{path}: no {block}")
        self.check_waveforms()
        self.number_patterns()

    def read_header(self, tokens):
        tokens.take("mark", "{")
        while not tokens.at("}"):
            keyword = tokens.take("word")
            if keyword not in ("Title", "Source", "Date"):
                tokens.fail(f"header entry {keyword} is not understood")
            tokens.take("string")
            tokens.take("mark", ";")
        tokens.take("mark", "}")

    def read_signals(self, tokens):
        tokens.take("mark", "{")
        while not tokens.at("}"):
            name = tokens.name()
            direction = tokens.take("word")
            if direction not in ("In", "Out"):
                tokens.fail(f"signal {name} has direction {direction}")
            if name in self.signals:
                tokens.fail(f"signal {name} is declared twice")
            self.signals[name] = direction
            tokens.take("mark", ";")
        tokens.take("mark", "}")

    def members(self, expression, tokens):
        names = re.findall(r'"([^"]*)"', expression)
        rest = re.sub(r'"[^"]*"', "", expression[1:-1])
        if not names or rest.replace("+", "").strip():
            tokens.fail(f"group expression {expression[:60]} is not a sum of signals")
        for name in names:
            if name not in self.signals:
                tokens.fail(f"group member {name} is no signal")
        return names

    def read_groups(self, tokens):
        tokens.take("mark", "{")
        while not tokens.at("}"):
            name = tokens.name()
            tokens.take("mark", "=")
            self.groups[name] = self.members(tokens.take("expression"), tokens)
            tokens.take("mark", ";")
        tokens.take("mark", "}")

    def read_scan(self, tokens):
        tokens.take("mark", "{")
        while not tokens.at("}"):
            tokens.take("word", "ScanChain")
            chain = {"name": tokens.name()}
            tokens.take("mark", "{")
            while not tokens.at("}"):
                keyword = tokens.take("word")
                if keyword == "ScanLength":
                    length = tokens.take("word")
                    if not length.isdigit():
                        tokens.fail(f"ScanLength {length}")
                    chain["length"] = int(length)
                elif keyword in ("ScanIn", "ScanOut", "ScanMasterClock"):
                    chain[keyword] = tokens.name()
                elif keyword == "ScanInversion":
                    value = tokens.take("word")
                    if value not in ("0", "1"):
                        tokens.fail(f"ScanInversion {value}")
                    chain["inversion"] = value == "1"
                elif keyword == "ScanCells":
                    cells = []
                    while not tokens.at(";"):
                        cells.append(tokens.name())
                    chain["cells"] = cells
                else:
                    tokens.fail(f"scan chain entry {keyword} is not understood")
                tokens.take("mark", ";")
            tokens.take("mark", "}")
            for key in ("length", "ScanIn", "ScanOut", "ScanMasterClock", "inversion", "cells"):
                if key not in chain:
                    tokens.fail(f"scan chain {chain['name']} has no {key}")
            if chain["length"] != len(chain["cells"]):
                tokens.fail(f"scan chain {chain['name']}: ScanLength {chain['length']} but "
                            f"{len(chain['cells'])} cells")
            self.chains.append(chain)
        tokens.take("mark", "}")

    def read_timing(self, tokens):
        tokens.take("mark", "{")
        tokens.take("word", "WaveformTable")
        self.table = tokens.name()
        tokens.take("mark", "{")
        tokens.take("word", "Period")
        self.timing["period"] = picoseconds(tokens.take("expression"), tokens)
        tokens.take("mark", ";")
        tokens.take("word", "Waveforms")
        tokens.take("mark", "{")
        while not tokens.at("}"):
            target = tokens.name()
            names = self.groups.get(target, [target])
            if names == [target] and target not in self.signals:
                tokens.fail(f"waveform for unknown signal {target}")
            tokens.take("mark", "{")
            while not tokens.at("}"):
                characters = tokens.take("word")
                tokens.take("mark", "{")
                events = {character: [] for character in characters}
                while not tokens.at("}"):
                    moment = picoseconds(tokens.take("expression"), tokens)
                    kinds = tokens.take("word").split("/")
                    tokens.take("mark", ";")
                    if len(kinds) == 1:
                        kinds = kinds * len(characters)
                    if len(kinds) != len(characters):
                        tokens.fail(f"{len(kinds)} events for waveform characters {characters}")
                    for character, kind in zip(characters, kinds):
                        events[character].append((moment, kind))
                tokens.take("mark", "}")
                for name in names:
                    self.waveforms.setdefault(name, {}).update(events)
            tokens.take("mark", "}")
        tokens.take("mark", "}")
        tokens.take("mark", "}")
        tokens.take("mark", "}")

    def read_burst(self, tokens):
        self.burst = tokens.name()
        tokens.take("mark", "{")
        tokens.take("word", "PatList")
        tokens.take("mark", "{")
        self.pattern_names = []
        while not tokens.at("}"):
            self.pattern_names.append(tokens.name())
            tokens.take("mark", ";")
        tokens.take("mark", "}")
        tokens.take("mark", "}")
        if len(self.pattern_names) != 1:
            tokens.fail("the burst must list exactly one pattern")

    def read_exec(self, tokens):
        tokens.take("mark", "{")
        tokens.take("word", "PatternBurst")
        if tokens.name() != getattr(self, "burst", None):
            tokens.fail("PatternExec names another burst")
        tokens.take("mark", ";")
        tokens.take("mark", "}")

    def read_vector(self, tokens):
        tokens.take("mark", "{")
        assignments = []
        while not tokens.at("}"):
            line = tokens.peek()[2]
            target = tokens.name()
            if target not in self.signals and target not in self.groups:
                tokens.fail(f"vector assigns unknown signal {target}")
            tokens.take("mark", "=")
            data = tokens.data()
            width = len(self.groups.get(target, [target]))
            if len(data) != width:
                tokens.fail(f"{target} takes {width} characters, not {len(data)}")
            assignments.append((target, data, line))
        tokens.take("mark", "}")
        return assignments

    def read_statements(self, tokens, inside_procedure):
        statements = []
        tokens.take("mark", "{")
        while not tokens.at("}"):
            label = None
            if tokens.peek()[0] == "string":
                label = tokens.name()
                tokens.take("mark", ":")
            line = tokens.peek()[2]
            keyword = tokens.take("word")
            if keyword == "W":
                if tokens.name() != self.table:
                    tokens.fail("only one waveform table is understood")
                tokens.take("mark", ";")
            elif keyword == "V" and inside_procedure:
                statements.append(("V", self.read_vector(tokens)))
            elif keyword == "Shift" and inside_procedure:
                tokens.take("mark", "{")
                vectors = []
                while not tokens.at("}"):
                    tokens.take("word", "V")
                    vectors.append(self.read_vector(tokens))
                tokens.take("mark", "}")
                if len(vectors) != 1:
                    tokens.fail("a Shift block must hold exactly one vector")
                statements.append(("Shift", vectors[0]))
            elif keyword == "Call" and not inside_procedure:
                procedure = tokens.name()
                parameters = {}
                if tokens.at(";"):
                    tokens.take("mark", ";")
                else:
                    tokens.take("mark", "{")
                    while not tokens.at("}"):
                        name = tokens.name()
                        if name not in self.signals and name not in self.groups:
                            tokens.fail(f"parameter for unknown signal {name}")
                        if name in parameters:
                            tokens.fail(f"parameter {name} given twice")
                        tokens.take("mark", "=")
                        parameters[name] = tokens.data()
                    tokens.take("mark", "}")
                self.calls.append(Call(label, procedure, parameters, line))
            else:
                tokens.fail(f"statement {keyword} is not understood here")
            if label is not None and keyword != "Call":
                tokens.fail("only Call statements may carry a label")
        tokens.take("mark", "}")
        return statements

    def read_procedures(self, tokens):
        tokens.take("mark", "{")
        while not tokens.at("}"):
            name = tokens.name()
            self.procedures[name] = self.read_statements(tokens, True)
        tokens.take("mark", "}")

    def read_pattern(self, tokens):
        name = tokens.name()
        if name not in getattr(self, "pattern_names", []) or self.calls:
            tokens.fail(f"pattern {name} is not the one pattern of the burst")
        self.read_statements(tokens, False)

    def check_waveforms(self):
        timing = self.timing
        clocks = set()
        for name, direction in self.signals.items():
            forms = self.waveforms.get(name)
            if not forms:
                raise CheckError(f"{self.path}: signal {name} has no waveform")
            if direction == "In" and "P" in forms:
                clocks.add(name)
                if set(forms) != {"0", "P"} or any(kind != "D" for _, kind in forms["0"]):
                    raise CheckError(f"{self.path}: clock {name} waveform is not 0P with 0 held low")
                pulse = forms["P"]
                if len(pulse) != 3 or pulse[0] != (0, "D") or pulse[1][1] != "U" or pulse[2][1] != "D":
                    raise CheckError(f"{self.path}: clock {name} pulse is not low, high, low")
                shape = ("rise", pulse[1][0]), ("fall", pulse[2][0])
            elif direction == "In":
                if set(forms) != {"0", "1"}:
                    raise CheckError(f"{self.path}: input {name} has waveform characters {''.join(forms)}")
                for character, event in INPUT_EVENTS.items():
                    if forms[character] != [(0, event)]:
                        raise CheckError(f"{self.path}: input {name} does not change at 0 ns only")
                shape = ()
            else:
                if not set(forms) <= {"X", "L", "H"} or forms.get("X", [(0, "X")])[0] != (0, "X"):
                    raise CheckError(f"{self.path}: output {name} has waveform characters {''.join(forms)}")
                for character, event in OUTPUT_EVENTS.items():
                    steps = forms.get(character)
                    if not steps:
                        continue
                    if len(steps) != 3 or steps[0] != (0, "X") or steps[1][1] != event or steps[2][1] != "X":
                        raise CheckError(f"{self.path}: output {name} strobe {character} is not a window")
                strobes = [forms[character][1][0] for character in OUTPUT_EVENTS if character in forms]
                shape = tuple(("strobe", moment) for moment in strobes)
            for key, moment in shape:
                if timing.setdefault(key, moment) != moment:
                    raise CheckError(f"{self.path}: {name} has its {key} at {moment} ps, others at {timing[key]} ps")
        self.clocks = clocks
        for key in ("rise", "fall", "strobe"):
            if key not in timing:
                raise CheckError(f"{self.path}: no waveform gives the {key} time")
        if not 0 < timing["strobe"] < timing["rise"] < timing["fall"] <= timing["period"]:
            raise CheckError(f"{self.path}: timing {timing} is not strobe, rise, fall within the period")

    def number_patterns(self):
        # A call to a procedure with a Shift loads a pattern, every other call captures into it.
        self.scan_procedures = {name for name, body in self.procedures.items()
                                if any(kind == "Shift" for kind, _ in body)}
        self.patterns = {}
        self.loads = []
        current = None
        for index, call in enumerate(self.calls):
            if call.procedure not in self.procedures:
                raise CheckError(f"{self.path}:{call.line}: call of unknown procedure {call.procedure}")
            if call.procedure in self.scan_procedures:
                match = re.fullmatch(r"pattern (\d+)", call.label or "")
                if match:
                    number = int(match.group(1))
                    if current is not None and number != current + 1:
                        raise CheckError(f"{self.path}:{call.line}: pattern {number} follows {current}")
                    current = number
                    self.patterns[number] = {"load": index, "captures": [], "unload": None}
                elif call.label == "end" and index == len(self.calls) - 1:
                    current = None
                else:
                    raise CheckError(f"{self.path}:{call.line}: load call labelled {call.label!r}")
                if self.loads:
                    self.patterns[self.calls[self.loads[-1]].number]["unload"] = index
                call.number = current
                self.loads.append(index)
            else:
                if current is None:
                    raise CheckError(f"{self.path}:{call.line}: capture call outside a pattern")
                call.number = current
                self.patterns[current]["captures"].append(index)
        if self.calls[-1].label != "end":
            raise CheckError(f"{self.path}: the last call is not the unload labelled end")
        self.load_position = {index: position for position, index in enumerate(self.loads)}
        for call in self.calls:
            check_demand(self, call)
        for number, pattern in self.patterns.items():
            if pattern["unload"] is None:
                raise CheckError(f"{self.path}: pattern {number} is never unloaded")


def check_demand(stil, call):
    # Every parameter must be used up exactly by the procedure's '#' positions.
    demand = defaultdict(int)
    for kind, body in stil.procedures[call.procedure]:
        repeat = shift_uses(stil, call, body) if kind == "Shift" else 1
        for target, data, line in body:
            if "#" not in data:
                continue
            if target in call.parameters and target in stil.groups:
                demand[target] += data.count("#") * repeat
                continue
            for name, character in zip(stil.groups.get(target, [target]), data):
                if character == "#" and name in call.parameters:
                    demand[name] += repeat
    for name, data in call.parameters.items():
        if demand[name] != len(data):
            raise CheckError(f"{stil.path}:{call.line}: {name} has {len(data)} characters, "
                             f"{call.procedure} takes {demand[name]}")
        allowed = set().union(*(stil.waveforms[member] for member in stil.groups.get(name, [name])))
        if set(data) - allowed:
            raise CheckError(f"{stil.path}:{call.line}: {name} holds {''.join(sorted(set(data) - allowed))}, "
                             f"which its waveforms do not define")


def signal_stream(stil, call, signal, uses):
    # Characters that one signal takes from a call's parameters over a Shift of the given length.
    if signal in call.parameters:
        return call.parameters[signal]
    for group, members in stil.groups.items():
        if group in call.parameters and signal in members:
            position = members.index(signal)
            return call.parameters[group][position::len(members)][:uses]
    return None


# DESIGN
# Directions and bus ranges come from the kit's own models, the chains from the netlist.

def model_ports(paths):
    ports = defaultdict(dict)
    for path in paths:
        module = None
        text = re.sub(r"//[^\n]*", "", Path(path).read_text(errors="replace"))
        for statement in text.split(";"):
            match = re.search(r"\bmodule\s+(\w+)", statement)
            if match:
                module = match.group(1)
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([\w\s,]+)$", statement)
            if match and module:
                msb = int(match.group(2)) if match.group(2) else None
                lsb = int(match.group(3)) if match.group(3) else None
                for name in match.group(4).replace(",", " ").split():
                    ports[module][name] = (match.group(1), msb, lsb)
    return ports


INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s(){}]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$")


def bus_bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def plain(name):
    return name.strip().lstrip("\\")


def written(name):
    # Escaped identifiers end at white space, so one is always left after them.
    return name + " " if name.startswith("\\") else name


class Design:
    def __init__(self, path, ports):
        self.path = path
        self.ports = ports
        self.statements = Path(path).read_text().split(";")
        self.instances = {}
        self.top_ports = []
        for number, statement in enumerate(self.statements[:-1]):
            match = INSTANCE.match(statement)
            if match and match.group(2) in ports:
                cell, raw = match.group(2), match.group(3)
                pins = {}
                for pin, expression in PIN.findall(match.group(4)):
                    pins[pin] = expression.strip()
                self.instances[plain(raw)] = {"cell": cell, "raw": raw, "pins": pins, "statement": number}
                continue
            if match and not match.group(2) in ("module",):
                raise CheckError(f"{path}: instance {plain(match.group(3))} of {match.group(2)} has no model")
            match = PORT.match(statement)
            if match:
                direction, msb, lsb, name = match.groups()
                bits = [name] if msb is None else [f"{name}[{bit}]" for bit in bus_bits(int(msb), int(lsb))]
                self.top_ports.append((direction, name, msb, lsb, bits))
        if not self.instances:
            raise CheckError(f"no cell instance found in {path}")
        self.first_instance = min(entry["statement"] for entry in self.instances.values())

    def bit_elements(self, instance, pin):
        entry = self.instances[instance]
        expression = entry["pins"].get(pin)
        if expression is None:
            return None
        if expression.startswith("{"):
            return [element.strip() for element in expression[1:-1].split(",")]
        return [expression]

    def direction(self, instance, pin):
        cell = self.instances[instance]["cell"]
        base = pin.split("[")[0]
        if base not in self.ports[cell]:
            raise CheckError(f"{cell} has no pin {base} ({instance})")
        return self.ports[cell][base]


def trace_chains(design, netlist_path, count):
    outputs = {cell: {pin for pin, (direction, _, _) in pins.items() if direction == "output"}
               for cell, pins in design.ports.items()}
    netlist = check_scan.Netlist(netlist_path, outputs)
    chains = []
    for chain in range(count):
        port = f"scan_out[{chain}]"
        cells, steps = [], []
        stage = netlist.next_stage([(f"scan_in[{chain}]", False)], port)
        while True:
            if len(stage) != 1:
                raise CheckError(f"chain {chain} forks or breaks after {cells[-1] if cells else 'scan_in'}")
            name, inverted = stage[0]
            steps.append(inverted)
            if name is None:
                break
            if name in cells:
                raise CheckError(f"chain {chain} loops at {name}")
            cells.append(name)
            pins = netlist.pins[name]
            starts = [(pins.get("Q"), False), (pins.get("Q_N"), True)]
            stage = netlist.next_stage([(net, flag) for net, flag in starts if net], port)
        # steps[i] is the inversion into cell i, the last one into scan_out.
        into, parity = [], False
        for inverted in steps[:-1]:
            parity ^= inverted
            into.append(parity)
        outward, parity = [False] * len(cells), steps[-1]
        for position in range(len(cells) - 1, -1, -1):
            outward[position] = parity
            parity ^= steps[position]
        chains.append({"cells": cells, "into": into, "out": outward, "inverted": parity})
    return chains


def check_against_netlist(stil, design, chains):
    inputs = {bit for direction, _, _, _, bits in design.top_ports if direction == "input" for bit in bits}
    outputs = {bit for direction, _, _, _, bits in design.top_ports if direction == "output" for bit in bits}
    declared_in = {name for name, direction in stil.signals.items() if direction == "In"}
    declared_out = {name for name, direction in stil.signals.items() if direction == "Out"}
    if declared_in != inputs or declared_out != outputs:
        missing = sorted((inputs | outputs) - set(stil.signals))[:4]
        extra = sorted(set(stil.signals) - (inputs | outputs))[:4]
        raise CheckError(f"STIL signals differ from the netlist ports (missing {missing}, unknown {extra})")
    if len(stil.chains) != len(chains):
        raise CheckError(f"STIL has {len(stil.chains)} chains, the netlist {len(chains)}")
    for chain in stil.chains:
        match = re.fullmatch(r"scan_in\[(\d+)\]", chain["ScanIn"])
        if not match or chain["ScanOut"] != f"scan_out[{match.group(1)}]":
            raise CheckError(f"chain {chain['name']} runs from {chain['ScanIn']} to {chain['ScanOut']}")
        traced = chains[int(match.group(1))]
        if chain["cells"] != traced["cells"]:
            first = next((n for n, (a, b) in enumerate(zip(chain["cells"], traced["cells"])) if a != b),
                         min(len(chain["cells"]), len(traced["cells"])))
            raise CheckError(f"chain {chain['name']} differs from the netlist at cell {first}")
        if chain["inversion"] != traced["inverted"]:
            raise CheckError(f"chain {chain['name']}: ScanInversion {int(chain['inversion'])}, "
                             f"the netlist inverts {int(traced['inverted'])}")
        if chain["ScanMasterClock"] not in stil.clocks:
            raise CheckError(f"chain {chain['name']}: master clock {chain['ScanMasterClock']} is no clock")


# SCRATCH NETLIST
# Flop outputs reach their nets through a 1 ns delay, each scan cell's SCD pin goes through a
# multiplexer that the bench can switch to its own load value, and each sampled fault site gets a
# wire of its own that the bench forces.

class Fault:
    def __init__(self, instance, pin, value, kind=None, pattern=None, line=None):
        self.instance = instance
        self.pin = pin
        self.value = value
        self.kind = kind
        self.pattern = pattern
        self.line = line
        self.number = None

    def name(self):
        return f"{self.instance}/{self.pin} stuck-at {self.value}"


def write_scratch_netlist(design, chains, faults, target, clock_to_q, parallel, rename=False):
    statements = list(design.statements)
    declarations = ["\n reg parallel_load = 1'b0"]
    assigns = []
    edits = defaultdict(dict)

    def edit(instance, pin):
        return edits[instance].setdefault(pin, design.bit_elements(instance, pin))

    # Flop outputs
    flop_wires = {}
    if clock_to_q is not None:
        for instance, entry in design.instances.items():
            if not SEQUENTIAL.match(entry["cell"]):
                continue
            for pin in ("Q", "Q_N"):
                elements = edit(instance, pin)
                if not elements or elements[0] is None:
                    continue
                wire = f"flop_{pin.lower()}_{len(flop_wires)}"
                declarations.append(f"\n wire {wire}")
                assigns.append(f"\n assign #({clock_to_q}) {written(elements[0])} = {wire}")
                elements[0] = wire
                flop_wires[(instance, pin)] = wire

    # Fault sites
    sites = {}
    for fault in faults:
        if fault.instance not in design.instances:
            raise CheckError(f"fault site {fault.name()}: no such instance")
        key = (fault.instance, fault.pin)
        if key in flop_wires:
            sites[key] = flop_wires[key]
        if key in sites:
            fault.wire = sites[key]
            continue
        direction, msb, lsb = design.direction(fault.instance, fault.pin)
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", fault.pin)
        base, bit = match.group(1), match.group(2)
        if (bit is None) != (msb is None):
            raise CheckError(f"fault site {fault.name()}: pin width does not match the model")
        wire = f"fault_site_{len(sites)}"
        declarations.append(f"\n wire {wire}")
        width = 1 if msb is None else abs(msb - lsb) + 1
        elements = edit(fault.instance, base)
        if elements is None:
            elements = edits[fault.instance][base] = [None] * width
        if len(elements) != width:
            raise CheckError(f"fault site {fault.name()}: {len(elements)} nets on a {width}-bit pin")
        position = 0 if bit is None else (msb - int(bit) if msb >= lsb else int(bit) - msb)
        original = elements[position]
        elements[position] = wire
        if original is not None and direction == "input":
            assigns.append(f"\n assign {wire} = {written(original)}")
        elif original is not None:
            assigns.append(f"\n assign {written(original)} = {wire}")
        sites[key] = wire
        fault.wire = wire

    # Power-up clear
    # A run with +cleared holds every flop's reset low for the first nanosecond, so that a fault that stops a
    # clock leaves a known constant in its cells instead of an unknown one. In that nanosecond each clock
    # gate's clock and enable pins are held low as well, which opens its latch to a 0, since a latch
    # behind a stuck clock pin would otherwise keep its unknown power-up value.
    declarations.append("\n reg power_up_clear = 1'b0")
    for instance, entry in design.instances.items():
        if SEQUENTIAL.match(entry["cell"]):
            held = ("RESET_B",)
        elif CLOCK_GATE.match(entry["cell"]):
            held = ("CLK", "GATE", "SCE")
        else:
            continue
        for pin in held:
            elements = edit(instance, pin)
            if not elements or elements[0] is None:
                continue
            wire = f"clear_{pin.lower()}_{len(declarations)}"
            declarations.append(f"\n wire {wire}")
            assigns.append(f"\n assign {wire} = {written(elements[0])} & ~power_up_clear")
            elements[0] = wire

    # Scan loads
    reads = []
    index = 0
    for chain in chains:
        for instance in chain["cells"]:
            if parallel:
                elements = edit(instance, "SCD")
                # One register a cell, because a wide vector would wake every multiplexer at each load.
                wire = f"scan_load_{index}"
                declarations.append(f"\n wire {wire}")
                declarations.append(f"\n reg parallel_bit_{index}")
                assigns.append(f"\n assign {wire} = parallel_load ? parallel_bit_{index} : "
                               f"{written(elements[0])}")
                elements[0] = wire
            reads.append(flop_wires.get((instance, "Q")))
            index += 1

    # Icarus reads an escaped dot in an SDF instance name as a hierarchy step, so SDF runs give
    # every escaped instance a plain name.
    names = {}
    if rename:
        for instance, entry in design.instances.items():
            if entry["raw"].startswith("\\"):
                names[instance] = f"sdf_cell_{len(names)}"
                edits.setdefault(instance, {})

    for instance, pins in edits.items():
        entry = design.instances[instance]
        connections = {pin: written(expression) for pin, expression in entry["pins"].items()}
        for pin, elements in pins.items():
            if elements is None:
                continue
            texts = [written(element) if element else "" for element in elements]
            connections[pin] = texts[0] if len(texts) == 1 and not entry["pins"].get(pin, "").startswith("{") \
                else "{" + ", ".join(texts) + "}"
        body = ",\n    ".join(f".{pin}({expression})" for pin, expression in connections.items())
        raw = names.get(instance, entry["raw"])
        statements[entry["statement"]] = f"\n {entry['cell']} {written(raw)} ({body})"

    first = design.first_instance
    statements[first] = "".join(line + ";" for line in declarations) + statements[first]
    if assigns:
        statements[-2] = statements[-2] + ";" + "".join(line + ";" for line in assigns)[:-1]
    target.write_text("`timescale 1ns/1ps\n" + ";".join(statements))
    return reads, names


def sdf_instance(path, names):
    # Instance paths of the SDF follow the renamed netlist, a pin after the last unescaped dot.
    plain_text = re.sub(r"\\(.)", r"\1", path)
    if plain_text in names:
        return names[plain_text]
    split = max((n for n in range(len(path)) if path[n] == "." and (n == 0 or path[n - 1] != "\\")), default=-1)
    if split > 0:
        instance = re.sub(r"\\(.)", r"\1", path[:split])
        if instance in names:
            return names[instance] + path[split:]
    return path


BUS_PATH = re.compile(r"^(\s*)\(IOPATH (\S+) (\w+)\[\d+\] ((?:\([0-9.:-]*\)\s*)+)\)\s*$")


def widest(entries):
    # Largest value at each place of each delay triple, over the bits of one bus path.
    merged = []
    for triples in zip(*entries):
        values = [triple.strip("()").split(":") for triple in triples]
        places = []
        for place in zip(*values):
            numbers = [float(value) for value in place if value]
            places.append(f"{max(numbers):.4f}" if numbers else "")
        merged.append("(" + ":".join(places) + ")")
    return " ".join(merged)


def translate_sdf(source, target, names, known):
    """Write the SDF in the form that the SDF reader of Icarus parses, for the renamed netlist."""
    # The reader stops at the first construct that it cannot parse and drops the rest of the file.
    # It takes no bus bit in an IOPATH, so the bits of a bus path become one path with the largest
    # delays, matching the macro's full path to the bus. It stops at a single & in a COND, which
    # OpenSTA writes for a21o, so that is written as &&. Timing checks are left out, because
    # Icarus ignores them and their bus bits do not parse either. Wires to the antenna diodes, which
    # the simulated netlist leaves out, are dropped.
    buses = {}
    depth_skip = 0
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if depth_skip:
                depth_skip += line.count("(") - line.count(")")
                continue
            if line.lstrip().startswith("(TIMINGCHECK"):
                depth_skip = line.count("(") - line.count(")")
                continue
            match = BUS_PATH.match(line)
            if match:
                key = (match.group(1), match.group(2), match.group(3))
                buses.setdefault(key, []).append(re.findall(r"\([0-9.:-]*\)", match.group(4)))
                continue
            for (indent, start, end), entries in buses.items():
                writer.write(f"{indent}(IOPATH {start} {end} {widest(entries)})\n")
            buses = {}
            if line.lstrip().startswith("(COND "):
                line = line.replace(" & ", " && ")
            match = re.match(r"(\s*\(INSTANCE )(\S+)(\).*)$", line, re.S)
            if match:
                line = match.group(1) + sdf_instance(match.group(2), names) + match.group(3)
            match = re.match(r"(\s*\(INTERCONNECT )(\S+) (\S+)( .*)$", line, re.S)
            if match:
                ends = [sdf_instance(match.group(group), names) for group in (2, 3)]
                if any("." in end and re.sub(r"\\(.)", r"\1", end.rsplit(".", 1)[0]) not in known for end in ends):
                    dropped += 1
                    continue
                line = match.group(1) + ends[0] + " " + ends[1] + match.group(4)
            writer.write(line)
    return dropped


# BENCH INCLUDE

def write_include(design, stil, chains, layout, reads, faults, parallel, target):
    lines = [f"localparam int INPUTS = {len(layout['inputs'])};",
             f"localparam int OUTPUTS = {len(layout['outputs'])};",
             f"localparam int CHAINS = {len(chains)};",
             f"localparam int CELLS = {max(1, len(reads))};",
             "logic [INPUTS-1:0] pins_in;",
             "wire [OUTPUTS-1:0] pins_out;",
             "", "evr dut ("]
    connections = []
    for direction, name, msb, lsb, bits in design.top_ports:
        vector, index = ("pins_in", layout["input_index"]) if direction == "input" else \
            ("pins_out", layout["output_index"])
        parts = [f"{vector}[{index[bit]}]" for bit in bits]
        connections.append(f"  .{name}({parts[0] if msb is None else '{' + ', '.join(parts) + '}'})")
    lines.append(",\n".join(connections))
    # Static tasks on module variables, because vvp copies a whole automatic vector at each bit.
    lines += [");", "", "logic [CELLS-1:0] cells_seen;", "logic [CELLS-1:0] cell_load;", "", "task read_cells;"]
    for index, wire in enumerate(reads):
        lines.append(f"  cells_seen[{index}] = {'dut.' + wire if wire else chr(39) + 'x'};")
    lines += ["endtask", "", "task load_cells;"]
    for index in range(len(reads) if parallel else 0):
        lines.append(f"  dut.parallel_bit_{index} = cell_load[{index}];")
    lines += ["endtask", "", "task automatic apply_fault(input int fault);", "  case (fault)"]
    for fault in faults:
        lines.append(f"    {fault.number}: force dut.{fault.wire} = 1'b{fault.value};")
    lines += ["    default: ;", "  endcase", "endtask", ""]
    # SRAM outputs held unknown, as the pattern generator reads them
    lines += ["task hold_macro_outputs;"]
    for instance, entry in design.instances.items():
        if not entry["cell"].startswith("RM_IHPSG13_"):
            continue
        for pin in ("A_DOUT", "B_DOUT"):
            if pin in entry["pins"]:
                lines.append(f"  force dut.{written(entry['raw'])}.{pin} = 'x;")
    lines += ["endtask", ""]
    target.write_text("\n".join(lines))


# VECTORS

def port_layout(stil, chains):
    scan_in = [chain["ScanIn"] for chain in sorted(stil.chains, key=lambda c: int(c["ScanIn"][8:-1]))]
    scan_out = [chain["ScanOut"] for chain in sorted(stil.chains, key=lambda c: int(c["ScanOut"][9:-1]))]
    inputs = scan_in + [name for name, direction in stil.signals.items()
                        if direction == "In" and name not in scan_in]
    outputs = scan_out + [name for name, direction in stil.signals.items()
                          if direction == "Out" and name not in scan_out]
    return {"inputs": inputs, "outputs": outputs,
            "input_index": {name: n for n, name in enumerate(inputs)},
            "output_index": {name: n for n, name in enumerate(outputs)},
            "scan_in_mask": (1 << len(scan_in)) - 1, "chains": len(scan_in)}


def hexadecimal(value, width):
    return format(value, "x").zfill((width + 3) // 4)


class Writer:
    def __init__(self, stil, layout, chains, path):
        self.stil = stil
        self.layout = layout
        self.chains = chains
        self.handle = open(path, "w")
        self.drive = 0
        self.pulse = 0
        self.known = 0
        self.last = None
        self.cycles = 0
        self.segments = []
        self.inputs = len(layout["inputs"])
        self.outputs = len(layout["outputs"])
        self.all_inputs = (1 << self.inputs) - 1
        self.scan_mask = layout["scan_in_mask"]
        self.bit_of = {}
        for name in stil.signals:
            if stil.signals[name] == "In":
                self.bit_of[name] = 1 << layout["input_index"][name]
            else:
                self.bit_of[name] = 1 << layout["output_index"][name]
        self.wfcs = {name: set(forms) for name, forms in stil.waveforms.items()}
        self.cell_offset = []
        offset = 0
        for chain in chains:
            self.cell_offset.append(offset)
            offset += len(chain["cells"])
        self.cell_total = offset

    def marker(self, pattern):
        self.handle.write(f"P {pattern}\n")

    def emit(self, mask, expected, parallel=None):
        if self.known != self.all_inputs:
            missing = [name for name in self.layout["inputs"] if not self.known & self.bit_of[name]]
            raise CheckError(f"inputs {', '.join(missing[:4])} are applied before any value is assigned")
        if parallel is not None:
            cell_mask, cell_expected, cell_load = parallel
            width = self.cell_total
            self.handle.write(f"C {hexadecimal(self.drive, self.inputs)} {hexadecimal(self.pulse, self.inputs)} "
                              f"{hexadecimal(cell_mask, width)} {hexadecimal(cell_expected, width)} "
                              f"{hexadecimal(cell_load, width)}\n")
        elif (self.last is not None and self.last[1] == self.pulse
              and not (self.drive ^ self.last[0]) & ~self.scan_mask and not mask & ~self.scan_mask):
            width = self.layout["chains"]
            self.handle.write(f"S {hexadecimal(self.drive & self.scan_mask, width)} {hexadecimal(mask, width)} "
                              f"{hexadecimal(expected, width)}\n")
        else:
            self.handle.write(f"V {hexadecimal(self.drive, self.inputs)} {hexadecimal(self.pulse, self.inputs)} "
                              f"{hexadecimal(mask, self.outputs)} {hexadecimal(expected, self.outputs)}\n")
        self.last = (self.drive, self.pulse)
        self.cycles += 1

    def apply(self, assignments, call, cursors, strobe):
        mask = expected = 0
        for target, data, line in assignments:
            names = self.stil.groups.get(target, [target])
            group_data = None
            if "#" in data and call and target in call.parameters and target in self.stil.groups:
                group_data = take(call, target, data.count("#"), cursors)
            for position, (name, character) in enumerate(zip(names, data)):
                if character == "#":
                    if group_data is not None:
                        character, group_data = group_data[0], group_data[1:]
                    elif call and name in call.parameters:
                        character = take(call, name, 1, cursors)
                    else:
                        continue
                if character not in self.wfcs[name]:
                    raise CheckError(f"{self.stil.path}:{line}: {name} has no waveform character {character}")
                bit = self.bit_of[name]
                if self.stil.signals[name] == "In":
                    self.known |= bit
                    self.drive = self.drive | bit if character == "1" else self.drive & ~bit
                    self.pulse = self.pulse | bit if character == "P" else self.pulse & ~bit
                elif character != "X" and strobe:
                    mask |= bit
                    expected = expected | bit if character == "H" else expected
        return mask, expected

    def call(self, index, strobe, parallel_unload=None, parallel_load=False):
        call = self.stil.calls[index]
        cursors = {name: 0 for name in call.parameters}
        segment = {"first": self.cycles, "call": index, "shift_first": None, "shift_count": 0,
                   "parallel": parallel_unload is not None or parallel_load}
        for kind, body in self.stil.procedures[call.procedure]:
            if kind == "V":
                mask, expected = self.apply(body, call, cursors, strobe)
                self.emit(mask, expected)
                continue
            uses = shift_uses(self.stil, call, body)
            segment["shift_first"], segment["shift_count"] = self.cycles, uses
            if segment["parallel"]:
                segment["shift_count"] = 1
                self.apply(drop_data(body), call, {}, False)
                self.emit(0, 0, self.parallel_data(call, uses, parallel_unload, parallel_load))
                for name in cursors:
                    cursors[name] = len(call.parameters[name])
                continue
            for _ in range(uses):
                mask, expected = self.apply(body, call, cursors, strobe)
                self.emit(mask, expected)
        for name, used in cursors.items():
            if used != len(call.parameters[name]):
                raise CheckError(f"{self.stil.path}:{call.line}: {call.procedure} used {used} of "
                                 f"{len(call.parameters[name])} characters of {name}")
        self.segments.append(segment)

    def parallel_data(self, call, uses, unload, load):
        cell_mask = cell_expected = cell_load = 0
        for chain_index, chain in enumerate(self.chains):
            scan_chain = next(c for c in self.stil.chains if c["ScanIn"] == f"scan_in[{chain_index}]")
            offset = self.cell_offset[chain_index]
            length = len(chain["cells"])
            if unload:
                stream = signal_stream(self.stil, call, scan_chain["ScanOut"], uses)
                if stream:
                    if set(stream[length:]) - {"X"}:
                        raise CheckError(f"{self.stil.path}:{call.line}: {scan_chain['ScanOut']} strobes past "
                                         f"the chain's {length} cells, which parallel mode cannot compare")
                    for shift, character in enumerate(stream[:length]):
                        if character == "X":
                            continue
                        position = length - 1 - shift
                        bit = 1 << (offset + position)
                        cell_mask |= bit
                        if (character == "H") != chain["out"][position]:
                            cell_expected |= bit
            if load:
                stream = signal_stream(self.stil, call, scan_chain["ScanIn"], uses)
                if stream is None or len(stream) != uses:
                    raise CheckError(f"{self.stil.path}:{call.line}: no load data for {scan_chain['ScanIn']}")
                for position in range(length):
                    if (stream[uses - 1 - position] == "1") != chain["into"][position]:
                        cell_load |= 1 << (offset + position)
        return cell_mask, cell_expected, cell_load

    def close(self):
        self.handle.write("E\n")
        self.handle.close()


def take(call, name, count, cursors):
    start = cursors[name]
    if start + count > len(call.parameters[name]):
        raise CheckError(f"call at line {call.line}: parameter {name} runs out after {start} characters")
    cursors[name] = start + count
    return call.parameters[name][start:start + count]


def drop_data(assignments):
    return [(target, data, line) for target, data, line in assignments if "#" not in data]


def shift_uses(stil, call, body):
    counts = set()
    for target, data, line in body:
        if "#" not in data:
            continue
        if target in call.parameters and target in stil.groups:
            counts.add(len(call.parameters[target]) / data.count("#"))
        for name, character in zip(stil.groups.get(target, [target]), data):
            if character == "#" and name in call.parameters:
                counts.add(len(call.parameters[name]))
    if len(counts) != 1 or not float(next(iter(counts))).is_integer() or next(iter(counts)) < 1:
        raise CheckError(f"{stil.path}:{call.line}: shift data of unequal or no length ({sorted(counts)})")
    return int(counts.pop())


def parallel_ready(stil, call_index, first, last):
    # A load call may skip its shift when the pattern that it unloads and the one that it loads both
    # capture. The chain test has no capture, so it always runs through the scan path.
    call = stil.calls[call_index]
    loaded = call.number if call.label != "end" else None
    unloaded = None
    if call_index != stil.patterns[first]["load"]:
        position = stil.loads.index(call_index)
        unloaded = stil.calls[stil.loads[position - 1]].number
    for number in (loaded, unloaded):
        if number is not None and first <= number <= last and not stil.patterns[number]["captures"]:
            return False
    return True


def write_vectors(stil, layout, chains, first, last, mode, path):
    writer = Writer(stil, layout, chains, path)
    start = stil.patterns[first]["load"]
    stop = stil.patterns[last]["unload"]
    for index in range(start, stop + 1):
        call = stil.calls[index]
        if call.procedure in stil.scan_procedures:
            unloaded = None
            if index != start:
                unloaded = stil.calls[stil.loads[stil.load_position[index] - 1]].number
            writer.marker(unloaded if unloaded is not None else -1)
            parallel = mode == "parallel" and parallel_ready(stil, index, first, last)
            loads = index != stop
            writer.call(index, index != start, unloaded is not None if parallel else None,
                        parallel and loads)
        else:
            writer.marker(call.number)
            writer.call(index, True)
    writer.close()
    return writer


# CHAIN TEST

def write_chain_test(design, chains, path):
    inputs = [bit for direction, _, _, _, bits in design.top_ports if direction == "input" for bit in bits]
    outputs = [bit for direction, _, _, _, bits in design.top_ports if direction == "output" for bit in bits]
    clocks = ["core_clk", "cam_clk"]
    scan_in = [f"scan_in[{chain}]" for chain in range(len(chains))]
    scan_out = [f"scan_out[{chain}]" for chain in range(len(chains))]
    functional = [name for name in inputs if name not in clocks + ["test_mode", "scan_en"] + scan_in]
    longest = max(len(chain["cells"]) for chain in chains)

    def group(names):
        return "'" + " + ".join(f'"{name}"' for name in names) + "'"

    def held():
        return "".join("1" if RESET_PORT.match(name) else "0" for name in functional)

    lines = ["STIL 1.0;", 'Header { Title "evr chain test"; Source "check_patterns.py"; }', "Signals {"]
    lines += [f'  "{name}" In;' for name in inputs] + [f'  "{name}" Out;' for name in outputs] + ["}"]
    lines += ["SignalGroups {", f'  "func_in" = {group(functional)};', f'  "all_out" = {group(outputs)};',
              f'  "si" = {group(scan_in)};', f'  "so" = {group(scan_out)};', "}", "ScanStructures {"]
    for chain, entry in enumerate(chains):
        cells = " ".join(f'"{name}"' for name in entry["cells"])
        clock = "cam_clk" if chain == len(chains) - 1 else "core_clk"
        lines.append(f'  ScanChain "chain{chain}" {{ ScanLength {len(entry["cells"])}; ScanIn "scan_in[{chain}]"; '
                     f'ScanOut "scan_out[{chain}]"; ScanMasterClock "{clock}"; '
                     f'ScanInversion {int(entry["inverted"])}; ScanCells {cells}; }}')
    lines += ["}", "Timing {", '  WaveformTable "wft" {', "    Period '50ns';", "    Waveforms {"]
    for clock in clocks:
        lines.append(f"      \"{clock}\" {{ 0P {{ '0ns' D; '25ns' D/U; '40ns' D; }} }}")
    for name in ["test_mode", "scan_en", "func_in", "si"]:
        lines.append(f"      \"{name}\" {{ 01 {{ '0ns' D/U; }} }}")
    lines.append("      \"all_out\" { XLH { '0ns' X; '20ns' X/L/H; '21ns' X; } }")
    lines += ["    }", "  }", "}", 'PatternBurst "burst" { PatList { "evr_chain_test"; } }',
              'PatternExec { PatternBurst "burst"; }', "Procedures {", '  "load_unload" {', '    W "wft";']
    # Pulses hold until changed, so the vector after the shift returns both clocks low.
    lines.append(f'    V {{ "test_mode" = 1; "scan_en" = 1; "core_clk" = 0; "cam_clk" = 0; '
                 f'"func_in" = {held()}; "si" = {"0" * len(chains)}; "all_out" = {"X" * len(outputs)}; }}')
    lines.append(f'    Shift {{ V {{ "si" = {"#" * len(chains)}; "so" = {"#" * len(chains)}; '
                 f'"core_clk" = P; "cam_clk" = P; }} }}')
    lines.append(f'    V {{ "core_clk" = 0; "cam_clk" = 0; "all_out" = {"X" * len(outputs)}; }}')
    lines += ["  }", "}", 'Pattern "evr_chain_test" {', '  W "wft";']
    loads, unloads = [], []
    for chain, entry in enumerate(chains):
        length = len(entry["cells"])
        body = list((FILL * (length // len(FILL) + 1))[:length])
        marker = format(0xE04D | (chain << 9), "016b")
        body[length // 2:length // 2 + 16] = marker
        data = "".join(body)
        loads.append("0" * (longest - length) + data)
        cells = "".join("1" if (bit == "1") != entry["into"][length - 1 - n] else "0" for n, bit in enumerate(data))
        seen = "".join("H" if (bit == "1") != entry["out"][length - 1 - n] else "L" for n, bit in enumerate(cells))
        unloads.append(seen + "X" * (longest - length))
    lines.append('  "pattern 0": Call "load_unload" {')
    lines += [f'    "scan_in[{chain}]" = {data};' for chain, data in enumerate(loads)]
    lines += ["  }", '  "end": Call "load_unload" {']
    lines += [f'    "scan_out[{chain}]" = {data};' for chain, data in enumerate(unloads)]
    lines += ["  }", "}", ""]
    Path(path).write_text("\n".join(lines))


# PLANTED FAULTS

def plant(stil, kind, first, last):
    if kind == "swap":
        # Only the loads are swapped, because a chain test would pass with its unloads swapped as well.
        swapped = 0
        for index in range(stil.patterns[first]["load"], stil.patterns[last]["unload"] + 1):
            call = stil.calls[index]
            zero = signal_stream(stil, call, "scan_in[0]", 10 ** 9)
            one = signal_stream(stil, call, "scan_in[1]", 10 ** 9)
            if zero is None or one is None or zero == one:
                continue
            for name, data in (("scan_in[0]", one), ("scan_in[1]", zero)):
                if name in call.parameters:
                    call.parameters[name] = data
                    continue
                group = next(group for group, members in stil.groups.items()
                             if group in call.parameters and name in members)
                members = stil.groups[group]
                text = list(call.parameters[group])
                text[members.index(name)::len(members)] = data
                call.parameters[group] = "".join(text)
            swapped += 1
        if not swapped:
            raise CheckError("no call in the selected patterns loads chains 0 and 1 with different data")
        return f"load data of chains 0 and 1 swapped in {swapped} calls"
    for number in range(first, last + 1):
        call = stil.calls[stil.patterns[number]["unload"]]
        for name in sorted(call.parameters):
            if stil.signals.get(name) != "Out":
                continue
            data = call.parameters[name]
            position = next((n for n, character in enumerate(data) if character in "LH"), None)
            if position is not None:
                flipped = "H" if data[position] == "L" else "L"
                call.parameters[name] = data[:position] + flipped + data[position + 1:]
                return (f"expected {data[position]} flipped to {flipped} at {name} shift {position} "
                        f"of pattern {number}'s unload")
    raise CheckError("no expected L or H in the selected unloads to flip")


# SIMULATION

def compile_bench(scratch, netlist, include_dir, timeout, timing_paths):
    image = scratch / "evr_pattern_tb.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "evr_pattern_tb", "-I", str(include_dir)]
    if timing_paths:
        command += ["-gspecify", "-ginterconnect"]
    command += [str(BENCH), str(netlist)]
    command += [str(path) for path in sim_tools.rtl_cell_models() + sim_tools.kit_models()]
    seconds = sim_tools.run(command, scratch / "compile.log", timeout)
    return image, seconds


def run_jobs(jobs, timeout, limit=JOBS_MAX):
    # Each job is (command, log). At most limit run at once, and a job over its time is killed.
    waiting = list(enumerate(jobs))
    running = {}
    seconds = [0.0] * len(jobs)
    failure = None
    try:
        while waiting or running:
            while waiting and len(running) < limit:
                number, (command, log) = waiting.pop(0)
                handle = open(log, "w")
                try:
                    process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
                except FileNotFoundError:
                    handle.close()
                    raise CheckError(f"{command[0]} is not installed")
                running[number] = (process, handle, log, time.monotonic())
            for number, (process, handle, log, started) in list(running.items()):
                code = process.poll()
                elapsed = time.monotonic() - started
                if code is None and elapsed < timeout:
                    continue
                if code is None:
                    process.kill()
                    process.wait()
                    failure = failure or f"vvp timed out after {timeout} s (log {log})"
                elif code != 0:
                    failure = failure or f"vvp exited with {code} (log {log})"
                handle.close()
                seconds[number] = elapsed
                del running[number]
            if failure:
                break
            time.sleep(0.2)
    finally:
        for process, handle, log, started in running.values():
            process.kill()
            process.wait()
            handle.close()
    if failure:
        raise CheckError(failure)
    return seconds


def simulation_command(image, vectors, timing, fault=0, sdf=None, report=REPORTED, stop=False, cleared=False,
                       macro_x=False):
    command = ["vvp", "-n", str(image), f"+vectors={vectors}", f"+period_ps={timing['period']}",
               f"+strobe_ps={timing['strobe']}", f"+rise_ps={timing['rise']}", f"+fall_ps={timing['fall']}",
               f"+fault={fault}", f"+report={report}"]
    if cleared:
        command.append("+cleared")
    if macro_x:
        command.append("+macro_x")
    if sdf:
        command.append(f"+sdf={sdf}")
    if stop:
        command.append("+stop")
    return command


def read_result(log, cycles):
    text = Path(log).read_text(errors="replace")
    done = re.search(r"^PATTERNS DONE cycles (\d+) mismatches (\d+) unknowns (\d+)$", text, re.M)
    stopped = re.search(r"^PATTERNS STOPPED cycles (\d+) mismatches (\d+) unknowns (\d+)$", text, re.M)
    if re.search(r"^VECTOR ERROR", text, re.M) or not (done or stopped):
        raise CheckError(f"the bench did not finish its vectors (log {log})")
    final = done or stopped
    if done and int(done.group(1)) != cycles:
        raise CheckError(f"the bench ran {done.group(1)} of {cycles} cycles (log {log})")
    mismatches = [dict(cycle=int(m.group(1)), pattern=int(m.group(2)), kind=m.group(3), index=int(m.group(4)),
                       expected=m.group(5), seen=m.group(6))
                  for m in re.finditer(r"^MISMATCH cycle (\d+) pattern (-?\d+) (OUT|CELL) (\d+) "
                                       r"expected (\S) seen (\S)$", text, re.M)]
    failing = {int(m.group(1)): (int(m.group(2)), int(m.group(3)))
               for m in re.finditer(r"^PATTERN (-?\d+) mismatches (\d+) unknowns (\d+)$", text, re.M)}
    return {"mismatches": int(final.group(2)), "unknowns": int(final.group(3)), "reported": mismatches,
            "failing": failing, "stopped": bool(stopped)}


def tester_cycle(stil, segment, cycle):
    # Cycle number in a serial run of the whole file, so that the numbers of every job and mode agree.
    if not hasattr(stil, "call_cycles"):
        stil.call_cycles, total = [], 0
        for call in stil.calls:
            stil.call_cycles.append(total)
            total += sum(shift_uses(stil, call, body) if kind == "Shift" else 1
                         for kind, body in stil.procedures[call.procedure])
    offset = cycle - segment["first"]
    if segment["parallel"] and segment["shift_first"] is not None:
        before = segment["shift_first"] - segment["first"]
        uses = shift_uses(stil, stil.calls[segment["call"]], next(
            body for kind, body in stil.procedures[stil.calls[segment["call"]].procedure] if kind == "Shift"))
        if offset > before:
            offset += uses - 1
    return stil.call_cycles[segment["call"]] + offset


def describe(mismatch, writer, stil, layout, chains):
    firsts = [segment["first"] for segment in writer.segments]
    segment = writer.segments[bisect.bisect_right(firsts, mismatch["cycle"]) - 1]
    cycle = tester_cycle(stil, segment, mismatch["cycle"])
    if mismatch["kind"] == "CELL":
        for chain_index, offset in enumerate(writer.cell_offset):
            length = len(chains[chain_index]["cells"])
            if offset <= mismatch["index"] < offset + length:
                position = mismatch["index"] - offset
                shift = length - 1 - position
                return (f"pattern {mismatch['pattern']} cycle {cycle + shift} scan_out[{chain_index}] unload "
                        f"shift {shift} cell {chains[chain_index]['cells'][position]} (read directly)")
    text = f"pattern {mismatch['pattern']} cycle {cycle}"
    signal = layout["outputs"][mismatch["index"]]
    text += f" {signal}"
    if segment["shift_first"] is not None and signal.startswith("scan_out["):
        shift = mismatch["cycle"] - segment["shift_first"]
        chain = int(signal[9:-1])
        length = len(chains[chain]["cells"])
        if 0 <= shift < length:
            text += f" unload shift {shift} cell {chains[chain]['cells'][length - 1 - shift]}"
    return text


def split_ranges(numbers, jobs):
    jobs = max(1, min(jobs, len(numbers)))
    size, extra = divmod(len(numbers), jobs)
    ranges, start = [], 0
    for job in range(jobs):
        stop = start + size + (1 if job < extra else 0)
        ranges.append((numbers[start], numbers[stop - 1]))
        start = stop
    return ranges


def selected_patterns(stil, text):
    numbers = sorted(stil.patterns)
    if not text:
        return numbers
    match = re.fullmatch(r"(\d+):(\d+)", text)
    if not match:
        raise CheckError(f"--patterns {text} is not FIRST:LAST")
    first, last = int(match.group(1)), int(match.group(2))
    if first not in stil.patterns or last not in stil.patterns or first > last:
        raise CheckError(f"--patterns {text} is outside patterns {numbers[0]} to {numbers[-1]}")
    return [number for number in numbers if first <= number <= last]


def prepare(args, scratch):
    sim_tools.require(BENCH, args.stil)
    stil = Stil(args.stil)
    netlist = sim_tools.netlist_path(args.netlist, scratch)
    ports = model_ports(sim_tools.rtl_cell_models() + sim_tools.kit_models())
    design = Design(netlist, ports)
    chains = trace_chains(design, netlist, len(stil.chains))
    check_against_netlist(stil, design, chains)
    layout = port_layout(stil, chains)
    return stil, design, chains, layout


def build(design, stil, chains, layout, faults, scratch, clock_to_q, parallel, timeout, sdf=None):
    for number, fault in enumerate(faults, start=1):
        fault.number = number
    include_dir = scratch / "include"
    include_dir.mkdir(parents=True, exist_ok=True)
    scratch_netlist = scratch / "evr_patterns_netlist.v"
    reads, names = write_scratch_netlist(design, chains, faults, scratch_netlist, clock_to_q, parallel, bool(sdf))
    write_include(design, stil, chains, layout, reads, faults, parallel, include_dir / "evr_pattern_design.svh")
    if sdf:
        known = {names.get(instance, instance) for instance in design.instances}
        dropped = translate_sdf(sdf, scratch / "evr_patterns.sdf", names, known)
        print(f"patterns: SDF for Icarus in {scratch / 'evr_patterns.sdf'}, {dropped} wires to cells "
              f"outside the netlist left out")
    return compile_bench(scratch, scratch_netlist, include_dir, timeout, bool(sdf))


def main():
    parser = argparse.ArgumentParser(description="Scan patterns in STIL through the scan ports of a netlist")
    parser.add_argument("stil", help="STIL patterns (with --chain-test: written there from the netlist)")
    parser.add_argument("netlist", help="netlist (.v) or routed database (.odb)")
    parser.add_argument("--patterns", help="FIRST:LAST, the load of FIRST to the unload of LAST")
    parser.add_argument("--jobs", type=int, default=1, help=f"simulations at once, at most {JOBS_MAX}")
    parser.add_argument("--mode", choices=("serial", "parallel"), default="serial")
    parser.add_argument("--fault", nargs=2, metavar=("PIN", "VALUE"), help="stuck-at fault at INSTANCE/PIN")
    parser.add_argument("--sdf", help="SDF to annotate instead of the flops' 1 ns clock-to-output delay")
    parser.add_argument("--zero-delay", action="store_true", help="run the flops without any output delay")
    parser.add_argument("--chain-test", action="store_true", help="write a chain test for the netlist first")
    parser.add_argument("--fault-test", choices=("flip", "swap"), help="plant a wrong expected bit or chain swap")
    parser.add_argument("--scratch", default=str(ROOT / "build/patsim/check"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the compile and for each run")
    args = parser.parse_args()
    scratch = Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)

    try:
        if not 1 <= args.jobs <= JOBS_MAX:
            raise CheckError(f"--jobs {args.jobs} is not 1 to {JOBS_MAX}")
        special = [name for name, value in (("--sdf", args.sdf), ("--zero-delay", args.zero_delay)) if value]
        if len(special) > 1 or (special and (args.mode == "parallel" or args.fault)):
            raise CheckError(f"{' and '.join(special)} run serial and fault-free only, one at a time")
        if args.chain_test:
            sim_tools.require(BENCH)
            netlist = sim_tools.netlist_path(args.netlist, scratch)
            ports = model_ports(sim_tools.rtl_cell_models() + sim_tools.kit_models())
            design = Design(netlist, ports)
            count = next(len(bits) for _, name, _, _, bits in design.top_ports if name == "scan_in")
            write_chain_test(design, trace_chains(design, netlist, count), args.stil)
            print(f"patterns: chain test written to {args.stil}")
        stil, design, chains, layout = prepare(args, scratch)
        numbers = selected_patterns(stil, args.patterns)
        if args.fault_test:
            print(f"patterns: planted fault, {plant(stil, args.fault_test, numbers[0], numbers[-1])}")
        faults = []
        if args.fault:
            instance, _, pin = args.fault[0].rpartition("/")
            if args.fault[1] not in ("0", "1") or not instance:
                raise CheckError("--fault takes INSTANCE/PIN and 0 or 1")
            faults = [Fault(instance, pin, args.fault[1])]
        if args.sdf:
            sim_tools.require(args.sdf)
        clock_to_q = None if (args.sdf or args.zero_delay) else CLOCK_TO_Q_NS
        image, compile_seconds = build(design, stil, chains, layout, faults, scratch, clock_to_q,
                                       args.mode == "parallel", args.timeout, args.sdf)

        ranges = split_ranges(numbers, args.jobs)
        writers, jobs = [], []
        for first, last in ranges:
            vectors = scratch / f"vectors_{args.mode}_{first}_{last}.txt"
            writers.append(write_vectors(stil, layout, chains, first, last, args.mode, vectors))
            jobs.append((simulation_command(image, vectors, stil.timing, 1 if faults else 0,
                                            (scratch / "evr_patterns.sdf").resolve() if args.sdf else None),
                         scratch / f"run_{args.mode}_{first}_{last}.log"))
        seconds = run_jobs(jobs, args.timeout)
        results = [read_result(log, writer.cycles) for (_, log), writer in zip(jobs, writers)]
    except (CheckError, OSError) as error:
        sim_tools.finish(False, f"patterns: {error}")

    total_mismatches = total_unknowns = failing = 0
    reported = []
    for (first, last), writer, result, elapsed in zip(ranges, writers, results, seconds):
        count = sum(1 for number in numbers if first <= number <= last)
        bad = len(result["failing"])
        failing += bad
        total_mismatches += result["mismatches"]
        total_unknowns += result["unknowns"]
        reported += [(writer, mismatch) for mismatch in result["reported"]]
        print(f"patterns {first}:{last}: {count - bad} of {count} pass, {result['mismatches']} mismatches, "
              f"{result['unknowns']} unknowns, {writer.cycles} cycles in {elapsed:.1f} s "
              f"({writer.cycles / max(elapsed, 1e-3):.0f} cycles/s)")
    for writer, mismatch in reported[:REPORTED]:
        kind = "unknown" if mismatch["seen"] in "xz" else "mismatch"
        print(f"patterns: {kind} {describe(mismatch, writer, stil, layout, chains)}: expected "
              f"{'H' if mismatch['expected'] == '1' else 'L'}, seen {mismatch['seen']}")
    total = len(numbers)
    timing = f"{args.mode}, {len(ranges)} job{'s' if len(ranges) > 1 else ''}, compile {compile_seconds:.1f} s, " \
             f"simulation {max(seconds):.1f} s"
    if args.sdf:
        timing += f", SDF {Path(args.sdf).name}"
    if args.zero_delay:
        timing += ", zero delay"
    passed = failing == 0 and total_mismatches == 0 and total_unknowns == 0
    sim_tools.finish(passed, f"patterns {total - failing} of {total}, {total_mismatches} mismatches, "
                             f"{total_unknowns} unknowns, {timing}")


if __name__ == "__main__":
    main()
