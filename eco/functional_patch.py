#!/usr/bin/env python3
"""Functional ECO patch: from a routed database and a resynthesised netlist, the cells to add and remove.

Run with 'openroad -python'. The routed database (the released layout) and the netlist of the changed
RTL share their registers, macros and ports by name. Both are simulated with the same random values
on those boundary signals, bit-parallel over WIDTH patterns, and built into one and-inverter graph. An
endpoint (a register's data pin, a clock gate's enable, a macro input or an output port) that ABC's SAT
sweeping does not prove equal in the two is changed.

The patch is then found in one of two ways:
- constant (the default): a net of the database in the fan-in of every changed endpoint that, held at 0 or
  1, makes every endpoint equal to the new netlist's. Candidates are screened by simulation of their
  fan-out and the chosen one is proven by ABC. Its loads move to tie cells, and the cells that then drive
  nothing are swept. This is the patch for a change that holds a signal of the old RTL at a constant.
- cones (where no such net exists, or with --method cones): each changed endpoint's fan-in cone is copied
  from the new netlist, down to nets whose values equal a net of the database, which are reused. The
  endpoint's pin is moved to the copy, and cells of the database that then drive nothing are swept.

Sign-off's equivalence check of the patched layout against the resynthesised netlist is the proof of the
whole.

Writes a Tcl script of odb edits (sourced by flow/scripts/functional_eco.tcl between the incremental global
route's start and end) and a summary.
"""
import argparse
import fnmatch
import json
import random
import re
import subprocess
import sys

import odb


# LIBERTY FUNCTIONS
def parse_liberty(paths):
    """Cell name -> {'pins': {pin: direction}, 'functions': {pin: expression}, 'sequential': bool,
    'clocks': set of clock pins}."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"pins": {}, "functions": {}, "clocks": set(), "sequential": False}
            cell["sequential"] = bool(re.search(r"\n\s*(ff|latch|statetable|memory)\s*\(", body))
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_\[\]:]+)"?\s*\)\s*\{', body):
                pin_name = pin.group(1)
                pin_start = pin.end()
                depth = 1
                pin_index = pin_start
                while depth and pin_index < len(body):
                    char = body[pin_index]
                    if char == "{":
                        depth += 1
                    elif char == "}":
                        depth -= 1
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                cell["pins"][pin_name] = direction.group(1) if direction else "internal"
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                if function:
                    cell["functions"][pin_name] = function.group(1)
                if re.search(r'\n\s*clock\s*:\s*"?true"?', pin_body):
                    cell["clocks"].add(pin_name)
            # bus pins of the macros
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                bus_start = bus.end()
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', body[bus_start:bus_start + 400])
                bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', body[bus_start:bus_start + 400])
                width = 0
                if bus_type:
                    type_def = re.search(r'type\s*\(\s*"?%s"?\s*\)\s*\{[^}]*bit_width\s*:\s*(\d+)' % bus_type.group(1), text)
                    width = int(type_def.group(1)) if type_def else 0
                for bit in range(width):
                    cell["pins"][f"{bus.group(1)}[{bit}]"] = direction.group(1) if direction else "internal"
            cells[name] = cell
    return cells


def compile_function(expression):
    """Liberty function -> Python expression over pin names, M being the all-ones mask."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^01]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        left = parse_xor()
        while peek() == "+":
            take()
            left = f"({left}|{parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left}^{parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() == "*":
            take()
            left = f"({left}&{parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(M^{parse_not()})"
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(expression)
            return inner
        if token == "0":
            return "Z"
        if token == "1":
            return "M"
        return f"v[{token!r}]"

    result = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"unparsed function {expression}")
    return compile(result, expression, "eval")


# NETLISTS
class Netlist:
    """A flat netlist: drivers[net] = (cell, pin); cells[name] = (type, {pin: net}); ports."""

    def __init__(self):
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = {}    # port name -> net
        self.outputs = {}   # port name -> net
        self.constants = {}  # net -> 0 or 1


def clean(name):
    return name.replace("\\", "")


def read_database(block, library):
    netlist = Netlist()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getIoType() == "INPUT":
            netlist.inputs[clean(bterm.getName())] = net.getName()
        else:
            netlist.outputs[clean(bterm.getName())] = net.getName()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            pins[iterm.getMTerm().getName()] = net.getName()
        netlist.cells[clean(inst.getName())] = (master, pins)
    index(netlist, library)
    return netlist


def read_json(path, library):
    netlist = Netlist()
    module = json.load(open(path))["modules"]["evr"]

    def bit_net(bit):
        if bit in ("0", "1"):
            netlist.constants[f"const{bit}"] = int(bit)
            return f"const{bit}"
        if bit == "x" or bit == "z":
            netlist.constants["const0"] = 0
            return "const0"
        return f"n{bit}"

    for name, port in module["ports"].items():
        for position, bit in enumerate(port["bits"]):
            port_name = name if len(port["bits"]) == 1 else f"{name}[{position}]"
            if port["direction"] == "input":
                netlist.inputs[port_name] = bit_net(bit)
            else:
                netlist.outputs[port_name] = bit_net(bit)
    for name, cell in module["cells"].items():
        pins = {}
        for pin, bits in cell["connections"].items():
            if len(bits) == 1:
                pins[pin] = bit_net(bits[0])
            else:
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{position}]"] = bit_net(bit)
        netlist.cells[clean(name)] = (cell["type"], pins)
    index(netlist, library)
    return netlist


def index(netlist, library):
    for name, (master, pins) in netlist.cells.items():
        cell = library.get(master)
        for pin, net in pins.items():
            direction = cell["pins"].get(pin, "internal") if cell else "internal"
            if direction == "output":
                netlist.drivers[net] = (name, pin)
            elif direction == "input":
                netlist.loads.setdefault(net, []).append((name, pin))


# SIMULATION
def boundary_key(netlist, library, net):
    """The shared name of a boundary net, or None for a net that a combinational cell drives."""
    if net in netlist.constants:
        return None
    driver = netlist.drivers.get(net)
    if driver is None:
        for port, port_net in netlist.inputs.items():
            if port_net == net:
                return f"port {port}"
        return f"undriven {net}"
    name, pin = driver
    master = netlist.cells[name][0]
    cell = library.get(master)
    if cell is None or cell["sequential"] or pin not in cell["functions"]:
        return f"cell {name}/{pin}"
    return None


def simulate(netlist, library, values_of, mask, zero=0, forced=None):
    """Value of every net: bit-parallel integers, or AIG literals (mask and zero the constants).
    FORCED maps nets to values that replace their drivers' (a rectification point held constant)."""
    value = dict()
    for net, constant in netlist.constants.items():
        value[net] = mask if constant else zero
    value.update(forced or {})
    compiled = {}

    def evaluate(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in value:
                stack.pop()
                continue
            key = boundary_key(netlist, library, net)
            if key is not None:
                value[net] = values_of(key)
                stack.pop()
                continue
            name, pin = netlist.drivers[net]
            master, pins = netlist.cells[name]
            expression = library[master]["functions"][pin]
            needed = [p for p in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)]
            missing = [pins[p] for p in needed if pins.get(p) is not None and pins[p] not in value]
            if missing:
                stack.extend(missing)
                continue
            code = compiled.setdefault(expression, compile_function(expression))
            inputs = {p: value[pins[p]] if pins.get(p) is not None else zero for p in needed}
            value[net] = eval(code, {"M": mask, "Z": zero}, {"v": inputs})
            stack.pop()

    for net in list(netlist.drivers) + list(netlist.loads):
        evaluate(net)
    return value


# AND-INVERTER GRAPH
class Graph:
    """A structurally hashed AIG; literals are 2 * node + complement, node 0 the constant."""

    def __init__(self):
        self.inputs = []
        self.ands = []          # (node, left, right)
        self.table = {}
        self.nodes = 1

    def input(self):
        node = self.nodes
        self.nodes += 1
        self.inputs.append(node)
        return Literal(self, 2 * node)

    def conjoin(self, left, right):
        if left > right:
            left, right = right, left
        if left == 0:
            return 0
        if left == 1:
            return right
        if left == right:
            return left
        if left ^ 1 == right:
            return 0
        key = (left, right)
        if key not in self.table:
            node = self.nodes
            self.nodes += 1
            self.ands.append((node, left, right))
            self.table[key] = 2 * node
        return self.table[key]

    def write(self, path, outputs):
        """Binary AIGER, inputs numbered first and gates in creation order (which is topological)."""
        order = {0: 0}
        for index, node in enumerate(self.inputs):
            order[node] = index + 1
        for index, (node, _, _) in enumerate(self.ands):
            order[node] = len(self.inputs) + index + 1

        def renumber(literal):
            return 2 * order[literal >> 1] + (literal & 1)

        top = len(self.inputs) + len(self.ands)
        with open(path, "wb") as handle:
            handle.write(f"aig {top} {len(self.inputs)} 0 {len(outputs)} {len(self.ands)}\n".encode())
            for literal in outputs:
                handle.write(f"{renumber(literal)}\n".encode())
            data = bytearray()
            for node, left, right in self.ands:
                lhs = 2 * order[node]
                first, second = renumber(right), renumber(left)
                if first < second:
                    first, second = second, first
                for delta in (lhs - first, first - second):
                    while delta >= 0x80:
                        data.append((delta & 0x7F) | 0x80)
                        delta >>= 7
                    data.append(delta)
            handle.write(bytes(data))


class Literal:
    def __init__(self, graph, value):
        self.graph = graph
        self.value = value

    def _wrap(self, value):
        return Literal(self.graph, value)

    def __and__(self, other):
        return self._wrap(self.graph.conjoin(self.value, other.value))

    def __or__(self, other):
        return self._wrap(self.graph.conjoin(self.value ^ 1, other.value ^ 1) ^ 1)

    def __xor__(self, other):
        both = self.graph.conjoin(self.value, other.value)
        neither = self.graph.conjoin(self.value ^ 1, other.value ^ 1)
        return self._wrap(self.graph.conjoin(both ^ 1, neither ^ 1))


def read_aiger_outputs(path):
    """The output literals of a binary AIGER file (header and output lines are text)."""
    with open(path, "rb") as handle:
        header = handle.readline().split()
        outputs = int(header[4])
        latches = int(header[3])
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline()) for _ in range(outputs)]


def prove_equal(pairs, work, abc, conflicts, graph):
    """For (left, right) literal pairs, whether ABC's SAT sweeping merges them."""
    outputs = [(left ^ right).value for left, right in pairs]
    graph.write(f"{work}/miter.aig", outputs)
    command = f"read {work}/miter.aig; fraig -C {conflicts}; write_aiger {work}/swept.aig"
    result = subprocess.run([abc, "-c", command], capture_output=True, text=True)
    with open(f"{work}/abc.log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"functional_patch: ABC failed (exit {result.returncode}), see {work}/abc.log")
    swept = read_aiger_outputs(f"{work}/swept.aig")
    if len(swept) != len(pairs):
        sys.exit(f"functional_patch: ABC wrote {len(swept)} outputs for {len(pairs)} pairs")
    return [literal == 0 for literal in swept]



# RECTIFICATION BY A CONSTANT
def fanin_cone(netlist, library, start):
    """Nets that a combinational cell drives in the fan-in of START, START included."""
    seen = {start}
    stack = [start]
    while stack:
        net = stack.pop()
        if boundary_key(netlist, library, net) is not None or net not in netlist.drivers:
            continue
        name, _ = netlist.drivers[net]
        master, pins = netlist.cells[name]
        for pin, input_net in pins.items():
            if library[master]["pins"].get(pin) == "input" and input_net not in seen:
                seen.add(input_net)
                stack.append(input_net)
    return {net for net in seen if net in netlist.drivers and boundary_key(netlist, library, net) is None}


def fanout_cone(netlist, library, start):
    """START and the nets of combinational cells in its fan-out, up to registers, macros and ports."""
    seen = {start}
    stack = [start]
    while stack:
        net = stack.pop()
        for name, _ in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            cell = library.get(master)
            if cell is None or cell["sequential"] or not cell["functions"]:
                continue
            for pin, output_net in pins.items():
                if pin in cell["functions"] and output_net not in seen:
                    seen.add(output_net)
                    stack.append(output_net)
    return seen


def resimulate(netlist, library, base, forced, cone, mask):
    """Values of the nets in CONE with FORCED held, every other net at its BASE value."""
    value = dict(forced)
    compiled = {}
    for start in cone:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in value:
                stack.pop()
                continue
            if net not in cone:
                value[net] = base[net]
                stack.pop()
                continue
            name, pin = netlist.drivers[net]
            master, pins = netlist.cells[name]
            expression = library[master]["functions"][pin]
            needed = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)
            missing = [pins[p] for p in needed if pins.get(p) is not None and pins[p] not in value]
            if missing:
                stack.extend(missing)
                continue
            code = compiled.setdefault(expression, compile_function(expression))
            inputs = {p: value[pins[p]] if pins.get(p) is not None else 0 for p in needed}
            value[net] = eval(code, {"M": mask, "Z": 0}, {"v": inputs})
            stack.pop()
    return value


def sweep_size(netlist, library, start):
    """How many combinational cells drive nothing once every load of START has moved (diodes aside)."""
    removed = set()
    work = [start]
    dropped = {start: len(netlist.loads.get(start, []))}
    while work:
        net = work.pop()
        real = [l for l in netlist.loads.get(net, []) if netlist.cells[l[0]][0] != "sg13g2_antennanp"
                and l[0] not in removed]
        if net != start and real:
            continue
        driver = netlist.drivers.get(net)
        if driver is None or boundary_key(netlist, library, net) is not None or driver[0] in removed:
            continue
        name = driver[0]
        master, pins = netlist.cells[name]
        outputs = [n for p, n in pins.items() if library[master]["pins"].get(p) == "output"]
        if any(n != start and [l for l in netlist.loads.get(n, []) if l[0] not in removed
                               and netlist.cells[l[0]][0] != "sg13g2_antennanp"] for n in outputs):
            continue
        removed.add(name)
        for pin, n in pins.items():
            if library[master]["pins"].get(pin) == "input":
                work.append(n)
    return len(removed)

# ENDPOINTS
def endpoints(netlist, library):
    """(kind, name) -> net for every register, latch, clock gate and macro input and every output port."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        cell = library.get(master)
        if cell is None or not (cell["sequential"] or not cell["functions"]):
            continue
        for pin, net in pins.items():
            if cell["pins"].get(pin) == "input" and pin not in cell["clocks"]:
                found[f"{name}/{pin}"] = net
    for port, net in netlist.outputs.items():
        found[f"port {port}"] = net
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--netlist", required=True, help="yosys JSON of the resynthesised netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--work", required=True, help="folder for ABC's files")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--conflicts", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--method", choices=["constant", "cones"], default="constant",
                        help="constant: hold one net of the database at a constant where that suffices")
    parser.add_argument("--plant-opposite", action="store_true",
                        help="planted fault: prove the best constant points at the wrong value; each must be rejected")
    parser.add_argument("--tie-low", nargs=2, default=["sg13g2_tielo", "L_LO"])
    parser.add_argument("--tie-high", nargs=2, default=["sg13g2_tiehi", "L_HI"])
    parser.add_argument("--inserted-ports", nargs="*", default=["scan_out*"],
                        help="output ports that scan rewired after synthesis; not compared")
    parser.add_argument("--ignore-pins", nargs="*", default=["SCD", "SCE"],
                        help="scan pins of the database's registers, which the new netlist lacks")
    args = parser.parse_args()

    library = parse_liberty(args.liberty)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    old = read_database(block, library)
    new = read_json(args.netlist, library)
    print(f"functional_patch: database {len(old.cells)} cells, new netlist {len(new.cells)} cells")

    # SIGNATURES
    mask = (1 << args.width) - 1
    generator = random.Random(args.seed)
    shared = {}

    def values_of(key):
        if key not in shared:
            shared[key] = generator.getrandbits(args.width)
        return shared[key]

    old_value = simulate(old, library, values_of, mask)
    new_value = simulate(new, library, values_of, mask)

    # THE SAME SIGNALS AS A GRAPH
    graph = Graph()
    graph_inputs = {}

    def literal_of(key):
        if key not in graph_inputs:
            graph_inputs[key] = graph.input()
        return graph_inputs[key]

    true = Literal(graph, 1)
    false = Literal(graph, 0)
    old_literal = simulate(old, library, literal_of, true, false)
    new_literal = simulate(new, library, literal_of, true, false)

    old_ends = endpoints(old, library)
    new_ends = endpoints(new, library)
    compared = []
    unmatched = []
    for key, net in sorted(new_ends.items()):
        if key.startswith("port ") and any(fnmatch.fnmatchcase(key[5:], p) for p in args.inserted_ports):
            continue
        if key not in old_ends:
            unmatched.append(key)
            continue
        compared.append(key)
    skipped = [key for key in old_ends if key not in new_ends
               and key.rsplit("/", 1)[-1] not in args.ignore_pins]
    if unmatched:
        sys.exit("functional_patch: endpoints missing from the database: " + " ".join(unmatched[:20]))

    # Nets of the database that a copied cone may reuse: signal nets off the clock tree, paired with
    # the new netlist's nets of the same signature.
    reusable = {}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal():
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or net.getNonDefaultRule() is not None:
                continue
            reusable.setdefault(old_value.get(net.getName()), net.getName())
    for port, net in old.inputs.items():
        reusable.setdefault(old_value.get(net), net)
    candidates = []
    for net in new.drivers:
        if boundary_key(new, library, net) is not None:
            continue
        if new_value.get(net) in reusable:
            candidates.append((net, reusable[new_value[net]], False))
        elif new_value.get(net) ^ mask in reusable:
            candidates.append((net, reusable[new_value[net] ^ mask], True))

    # PROOF
    # Every endpoint pair and every candidate pair goes to ABC's SAT sweeping; a pair that it does not
    # merge is taken as different.
    pairs = [(new_literal[new_ends[key]], old_literal[old_ends[key]]) for key in compared]
    pairs += [(new_literal[net], old_literal[db_net] ^ true if inverted else old_literal[db_net])
              for net, db_net, inverted in candidates]
    merged = prove_equal(pairs, args.work, args.abc, args.conflicts, graph)
    changed = [key for key, same in zip(compared, merged) if not same]
    proven = {net: (db_net, inverted) for (net, db_net, inverted), same in zip(candidates, merged[len(compared):])
              if same}
    print(f"functional_patch: {len(compared)} endpoints compared, {len(changed)} changed, "
          f"{len(skipped)} of the database's not in the new netlist; {len(candidates)} candidate nets, "
          f"{len(proven)} proven equal to a net of the database")
    db_boundary = {}
    for net in list(old.drivers) + list(old.loads):
        key = boundary_key(old, library, net)
        if key is not None:
            db_boundary[key] = net

    # A CONSTANT AT ONE NET
    # The cheapest patch holds one net of the database at a constant: the nets in the fan-in of every
    # changed endpoint are tried with each value, by simulation of their fan-out against the new netlist's
    # values at every compared endpoint, and the first that agrees everywhere is proven by ABC. Of those
    # that pass, the one whose driver cone is swept furthest is taken. Its loads move to tie cells.
    point = None
    if args.method == "constant" and changed:
        common = None
        for key in changed:
            cone = fanin_cone(old, library, old_ends[key])
            common = cone if common is None else common & cone
        ends_by_net = {}
        for key in compared:
            ends_by_net.setdefault(old_ends[key], []).append(key)
        passing = []
        for net in sorted(common):
            cone = fanout_cone(old, library, net)
            keys = [key for cone_net in cone for key in ends_by_net.get(cone_net, [])]
            for constant in (0, mask):
                value = resimulate(old, library, old_value, {net: constant}, cone, mask)
                if all(value[old_ends[key]] == new_value[new_ends[key]] for key in keys):
                    real = [l for l in old.loads.get(net, []) if old.cells[l[0]][0] != "sg13g2_antennanp"]
                    passing.append((-sweep_size(old, library, net), len(real), net, 1 if constant else 0, keys))
        passing.sort()
        print(f"functional_patch: {len(common)} nets in the fan-in of every changed endpoint, "
              f"{len(passing)} constant points agree in simulation")
        if args.plant_opposite:
            # Planted fault: the first points whose opposite constant the simulation's screen rejected, at
            # that constant, past the screen. The proof must reject every one.
            agreed = {(entry[2], entry[3]) for entry in passing}
            tried = [entry for entry in passing if (entry[2], 1 - entry[3]) not in agreed][:5]
            rejected = 0
            for size, loads_count, net, constant, keys in tried:
                held = simulate(old, library, literal_of, true, false, {net: false if constant else true})
                same = prove_equal([(new_literal[new_ends[key]], held[old_ends[key]]) for key in keys],
                                   args.work, args.abc, args.conflicts, graph)
                print(f"functional_patch: planted {net} = {1 - constant}: {sum(same)} of {len(keys)} "
                      f"endpoints proven equal")
                rejected += not all(same)
            if not tried or rejected != len(tried):
                sys.exit(f"functional_patch: planted: {rejected} of {len(tried)} wrong constants rejected")
            print(f"functional_patch: planted: all {len(tried)} wrong constants rejected by the proof")
            return
        for rank, (size, loads_count, net, constant, keys) in enumerate(passing):
            held = simulate(old, library, literal_of, true, false, {net: true if constant else false})
            same = prove_equal([(new_literal[new_ends[key]], held[old_ends[key]]) for key in keys],
                               args.work, args.abc, args.conflicts, graph)
            print(f"functional_patch: point {net} = {constant} ({loads_count} loads, {-size} cells swept): "
                  f"{sum(same)} of {len(keys)} endpoints proven equal")
            if all(same):
                point = (net, constant, keys)
                break
            if rank >= 20:
                break
        if point is None:
            print("functional_patch: no single constant point; the changed endpoints' cones are copied")

    # COPY THE CONES
    mapped = {}   # new net -> database net (existing or created)
    new_insts = []
    new_nets = []
    counter = [0]

    def map_net(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            key = boundary_key(new, library, current)
            if key is not None:
                if key not in db_boundary:
                    sys.exit(f"functional_patch: boundary {key} of the new netlist has no net in the database")
                mapped[current] = ("old", db_boundary[key])
                stack.pop()
                continue
            if current in proven and not proven[current][1]:
                mapped[current] = ("old", proven[current][0])
                stack.pop()
                continue
            if current in proven:
                # the complement of a net of the database, through a new inverter
                counter[0] += 1
                inst_name = f"{args.prefix}{counter[0]}"
                net_name = f"{args.prefix}n{counter[0]}"
                new_insts.append((inst_name, args.inverter, {"A": proven[current][0], "Y": net_name},
                                  f"complement of {proven[current][0]}"))
                new_nets.append(net_name)
                mapped[current] = ("new", net_name)
                stack.pop()
                continue
            name, pin = new.drivers[current]
            master, pins = new.cells[name]
            inputs = [n for p, n in pins.items() if library[master]["pins"].get(p) == "input"]
            missing = [n for n in inputs if n not in mapped]
            if missing:
                stack.extend(missing)
                continue
            counter[0] += 1
            inst_name = f"{args.prefix}{counter[0]}"
            net_name = f"{args.prefix}n{counter[0]}"
            connections = {p: mapped[n][1] for p, n in pins.items() if library[master]["pins"].get(p) == "input"}
            connections[pin] = net_name
            new_insts.append((inst_name, master, connections, name))
            new_nets.append(net_name)
            mapped[current] = ("new", net_name)
            stack.pop()

    moves = []
    if point is not None:
        net, constant, _ = point
        tie = args.tie_high if constant else args.tie_low
        for load_name, pin in sorted(old.loads.get(net, [])):
            if old.cells[load_name][0] == "sg13g2_antennanp":
                continue
            counter[0] += 1
            inst_name = f"{args.prefix}{counter[0]}"
            net_name = f"{args.prefix}n{counter[0]}"
            new_insts.append((inst_name, tie[0], {tie[1]: net_name}, f"constant {constant} for {net}"))
            new_nets.append(net_name)
            moves.append((load_name, pin, net, net_name))
    for key in (changed if point is None else []):
        map_net(new_ends[key])
        if key.startswith("port "):
            sys.exit(f"functional_patch: output port {key} changed; the patch moves only cell pins")
        inst_name, pin = key.rsplit("/", 1)
        moves.append((inst_name, pin, old_ends[key], mapped[new_ends[key]][1]))

    # SWEEP
    # Cells whose outputs drive nothing once the endpoints have moved, antenna diodes aside.
    loads = {net: [l for l in lst] for net, lst in old.loads.items()}
    for inst_name, pin, old_net, _ in moves:
        loads[old_net] = [l for l in loads.get(old_net, []) if l != (inst_name, pin)]
    for _, _, connections, _ in new_insts:
        pass
    reused = {net for _, _, connections, _ in new_insts for net in connections.values()}
    reused |= {target for _, _, _, target in moves}
    output_nets = set(old.outputs.values())
    removed = []
    removed_set = set()
    work = [old_net for _, _, old_net, _ in moves]
    while work:
        net = work.pop()
        if net in output_nets or net in reused:
            continue
        real = [l for l in loads.get(net, []) if old.cells[l[0]][0] != "sg13g2_antennanp" and l[0] not in removed_set]
        if real:
            continue
        driver = old.drivers.get(net)
        if driver is None:
            continue
        name = driver[0]
        master, pins = old.cells[name]
        cell = library.get(master)
        if cell is None or cell["sequential"] or name in removed_set or not cell["functions"]:
            continue
        outputs = [n for p, n in pins.items() if cell["pins"].get(p) == "output"]
        if any([l for l in loads.get(n, []) if old.cells[l[0]][0] != "sg13g2_antennanp"
                and l[0] not in removed_set] or n in output_nets or n in reused for n in outputs):
            continue
        removed.append(name)
        removed_set.add(name)
        for n in outputs:
            for load_name, _ in loads.get(n, []):
                if old.cells[load_name][0] == "sg13g2_antennanp" and load_name not in removed_set:
                    removed.append(load_name)
                    removed_set.add(load_name)
        for p, n in pins.items():
            if cell["pins"].get(p) == "input":
                loads[n] = [l for l in loads.get(n, []) if l[0] != name]
                work.append(n)

    # PLACES
    # A new cell starts at the mean place of the database cells on its nets; detailed placement
    # then legalises it with every other cell fixed.
    def inst_of(name):
        for candidate in (name,):
            inst = block.findInst(candidate)
            if inst is not None:
                return inst
        return None

    insts_by_clean = {clean(inst.getName()): inst for inst in block.getInsts()}
    net_places = {}
    for net_name in set(reused) | {m[2] for m in moves}:
        net = block.findNet(net_name)
        if net is None:
            continue
        points = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if clean(inst.getName()) in removed_set:
                continue
            box = inst.getBBox()
            points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
        net_places[net_name] = points
    for _, _, _, target in moves:
        pass
    endpoint_places = {}
    for inst_name, pin, old_net, target in moves:
        box = insts_by_clean[inst_name].getBBox()
        endpoint_places.setdefault(target, []).append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    places = {}
    for inst_name, master, connections, _ in new_insts:
        points = []
        for net in connections.values():
            points += net_places.get(net, [])
            if net in places:
                points.append(places[net])
        out_net = [n for p, n in connections.items() if library[master]["pins"].get(p) == "output"][0]
        points += endpoint_places.get(out_net, [])
        if not points:
            points = [(0, 0)]
        x = sum(p[0] for p in points) // len(points)
        y = sum(p[1] for p in points) // len(points)
        places[out_net] = (x, y)
    # Cells that feed later cells move toward their loads once.
    for inst_name, master, connections, _ in reversed(new_insts):
        out_net = [n for p, n in connections.items() if library[master]["pins"].get(p) == "output"][0]
        sinks = [places[c[2][p]] for c in new_insts for p in c[2]
                 if c[2][p] == out_net and library[c[1]]["pins"].get(p) == "input"]
        sinks += endpoint_places.get(out_net, [])
        if sinks:
            x, y = places[out_net]
            places[out_net] = ((x + sum(s[0] for s in sinks) // len(sinks)) // 2,
                               (y + sum(s[1] for s in sinks) // len(sinks)) // 2)

    # PATCH
    touched = set(new_nets) | set(reused) | {m[2] for m in moves}
    for name in removed:
        for iterm in insts_by_clean[name].getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                touched.add(net.getName())
    with open(args.patch, "w") as handle:
        handle.write("# Generated by eco/functional_patch.py: odb edits of the functional ECO.\n")
        handle.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
        handle.write("proc eco_net {name} {\n  set net [[ord::get_db_block] findNet $name]\n"
                     "  if { $net eq \"NULL\" } { utl::error FLW 950 \"eco: no net $name\" }\n  return $net\n}\n")
        handle.write("proc eco_inst {name} {\n  set inst [[ord::get_db_block] findInst $name]\n"
                     "  if { $inst eq \"NULL\" } { utl::error FLW 951 \"eco: no instance $name\" }\n  return $inst\n}\n")
        for net_name in new_nets:
            handle.write(f"odb::dbNet_create $block {{{net_name}}}\n")
        for inst_name, master, connections, source in new_insts:
            x, y = places[[n for p, n in connections.items() if library[master]["pins"].get(p) == "output"][0]]
            handle.write(f"# {inst_name} from {source}\n")
            handle.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {{{inst_name}}}]\n")
            handle.write(f"$inst setLocation {x} {y}\n$inst setPlacementStatus PLACED\n")
            for pin, net in connections.items():
                handle.write(f"[$inst findITerm {pin}] connect [eco_net {{{net}}}]\n")
        for inst_name, pin, old_net, target in moves:
            db_name = insts_by_clean[inst_name].getName()
            handle.write(f"set iterm [[eco_inst {{{db_name}}}] findITerm {pin}]\n")
            handle.write(f"$iterm disconnect\n$iterm connect [eco_net {{{target}}}]\n")
        for name in removed:
            handle.write(f"odb::dbInst_destroy [eco_inst {{{insts_by_clean[name].getName()}}}]\n")
        handle.write("set eco_touched_nets {\n")
        for net_name in sorted(touched):
            handle.write(f"  {{{net_name}}}\n")
        handle.write("}\n")
        handle.write(f"set eco_added {{{' '.join(sorted(i[0] for i in new_insts))}}}\n")

    summary = {
        "endpoints_compared": len(new_ends),
        "changed_endpoints": changed,
        "cells_added": [{"name": i[0], "master": i[1], "from": i[3]} for i in new_insts],
        "cells_removed": [{"name": n, "master": old.cells[n][0]} for n in removed],
        "nets_created": new_nets,
        "nets_touched": sorted(touched),
        "method": "constant" if point is not None else "cones",
        "constant_point": {"net": point[0], "value": point[1], "endpoints": len(point[2])} if point else None,
        "width": args.width,
        "seed": args.seed,
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"functional_patch: {len(changed)} endpoints changed: {' '.join(changed[:40])}")
    print(f"functional_patch: {len(new_insts)} cells added, {len(removed)} removed, "
          f"{len(touched)} nets touched")


if __name__ == "__main__":
    main()
