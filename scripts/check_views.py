#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import re
import shutil
import tomllib
from pathlib import Path

import sim_tools
from sim_tools import CheckError, ROOT

CORNERS = {
    "slow": ("slow_1p08V_125C", 1.08, 125.0),
    "typ": ("typ_1p20V_25C", 1.20, 25.0),
    "fast": ("fast_1p32V_m40C", 1.32, -40.0),
}
MODES = {
    "func": {"periods": {"core_clk": 8.695, "cam_clk": 10.0}, "held": {"test_mode": 0, "scan_en": 0, "bist_start": 0}},
    "shift": {"periods": {"core_clk": 50.0, "cam_clk": 50.0}, "held": {"test_mode": 1}},
    "bist": {"periods": {"core_clk": 8.695, "cam_clk": 10.0}, "held": {"test_mode": 1, "scan_en": 0}},
}
SIGNAL_LAYERS = {"north": "Metal2", "south": "Metal2", "west": "Metal3", "east": "Metal3"}
TRACK_PITCH = {"Metal2": 0.48, "Metal3": 0.42}
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"
SUPPLY_LAYER = "TopMetal1"
GDS_LAYERS = {"TopMetal2": (134, 0), "TopVia2": (133, 0)}
QUEUE_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CHANNEL_PITCH = 2.88
WEST_PITCH = 5.04
EAST_PITCH = 10.08
CLOCK_PITCH = 9.6
HELD_PORTS = ("test_mode", "scan_en", "bist_start")
RESET_PORTS = ("core_rst_n", "cam_rst_n")
LOAD_PF = 0.020
HOLD_UNCERTAINTY = 0.05
TOLERANCE = 0.005
FAULT_PIN = "cam_valid"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# DESIGN FACTS
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*([^$#]*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def outline(settings):
    core_width = float(settings["EVR_CORE_WIDTH"])
    core_height = float(settings["EVR_CORE_HEIGHT"])
    margin_x = float(settings["EVR_MARGIN_X"])
    margin_y = float(settings["EVR_MARGIN_Y"])
    return {
        "width": round(core_width + 2 * margin_x, 3),
        "height": round(core_height + 2 * margin_y, 3),
        "core": (margin_x, margin_y, margin_x + core_width, margin_y + core_height),
        "west_strip": float(settings["EVR_WEST_STRIP"]),
        "east_strip": float(settings["EVR_EAST_STRIP"]),
        "tap_offset": (float(settings["EVR_TAP_COLUMN_WIDTH"]) + float(settings["EVR_PAIR_SPACING"])) / 2,
        "tap_width": float(settings["EVR_TAP_COLUMN_WIDTH"]),
    }


def rtl_ports(path):
    ports = {}
    text = Path(path).read_text()
    header = text[text.index("module evr"):text.index(");")]
    for match in re.finditer(r"\b(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckError(f"no ports found in {path}")
    return ports


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def port_side(name):
    base = base_name(name)
    channel = re.match(r"ch(\d)_", base)
    if channel:
        return "north" if int(channel.group(1)) < 4 else "south"
    if base in ("core_clk", "core_rst_n"):
        return "north"
    if base.startswith(("cam_", "st_")):
        return "west"
    return "east"


def port_clock(name):
    base = base_name(name)
    if base.startswith(("cam_", "st_")) or name in ("scan_in[7]", "scan_out[7]"):
        return "cam_clk"
    return "core_clk"


# Budgets of the functional mode, counted from the mean clock arrival at the port registers
def port_budget(name, direction):
    base = base_name(name)
    clock = port_clock(name)
    period = MODES["func"]["periods"][clock]
    if base.startswith("cam_"):
        return 4.5
    if base.startswith("st_"):
        return 3.5
    if re.match(r"ch\d_", base):
        return 4.8 if direction == "output" else 4.4
    return round(0.2 * period, 3)


def setup_uncertainty(clock, mode="func"):
    return math.ceil(30.0 * MODES[mode]["periods"][clock]) / 1000.0


# LEF
def read_lef(path):
    lef = {"macro": None, "class": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            lef["macro"] = words[1]
        elif key == "CLASS" and pin is None and not in_obs:
            lef["class"] = words[1]
        elif key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            lef["pins"][words[1]] = pin
        elif key == "OBS":
            in_obs = True
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif key == "USE" and pin is not None:
            pin["use"] = words[1].lower()
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            try:
                rect = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise CheckError(f"{path} line {number} is not understood: {line.strip()}")
            if in_obs:
                lef["obstructions"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
            else:
                raise CheckError(f"{path} line {number}: a RECT outside any PIN or OBS")
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in lef["pins"]:
            pin = None
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif key in ("POLYGON", "VIA"):
            raise CheckError(f"{path} line {number}: {key} shapes are not read by this check")
    if lef["macro"] is None or lef["size"] is None:
        raise CheckError(f"{path} has no MACRO with a SIZE")
    return lef


def queue_width():
    path = sim_tools.PDK / f"libs.ref/sg13g2_sram/lef/{QUEUE_MACRO}.lef"
    sim_tools.require(path)
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "SIZE":
            return float(words[1])
    raise CheckError(f"no SIZE in {path}")


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def covers(rect, x, y):
    return rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE


# Pins are snapped to their own tracks one at a time, so a step may be one track longer or shorter.
def check_group(label, names, positions, pitch, track, wanted_centre, slack):
    along = [positions[name] for name in names if name in positions]
    if len(along) != len(names):
        return
    steps = [round(second - first, 3) for first, second in zip(along, along[1:])]
    wrong = [step for step in steps if abs(step - pitch) > track + TOLERANCE]
    if wrong:
        fail(f"lef group {label}: a step of {wrong[0]} um where the pitch is {pitch} um, in order")
    middle = (along[0] + along[-1]) / 2
    if abs(middle - wanted_centre) > slack:
        fail(f"lef group {label}: centred at {middle:.2f} um, not at {wanted_centre:.2f} um")
    return middle


def check_lef(path, ports, die):
    lef = read_lef(path)
    width, height = die["width"], die["height"]
    if lef["macro"] != "evr" or lef["class"] != "BLOCK":
        fail(f"lef macro {lef['macro']} of class {lef['class']}, not evr of class BLOCK")
    if abs(lef["size"][0] - width) > TOLERANCE or abs(lef["size"][1] - height) > TOLERANCE:
        fail(f"lef size {lef['size'][0]} x {lef['size'][1]} um, not the die {width} x {height} um")

    # SIGNAL PINS
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("power", "ground")}
    for name in sorted(set(ports) - set(signals)):
        fail(f"lef pin {name} is missing")
    for name in sorted(set(signals) - set(ports)):
        fail(f"lef pin {name} is not a port of the RTL")
    positions = {}
    for name in sorted(set(signals) & set(ports)):
        pin = signals[name]
        if pin["direction"] != ports[name]:
            fail(f"lef pin {name} is {pin['direction']}, the RTL port is {ports[name]}")
        if len(pin["shapes"]) != 1:
            fail(f"lef pin {name} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, rect = pin["shapes"][0]
        side = port_side(name)
        if layer != SIGNAL_LAYERS[side]:
            fail(f"lef pin {name} on {layer}, not on {SIGNAL_LAYERS[side]} of the {side} side")
        edges = {"west": rect[0], "east": width - rect[2], "south": rect[1], "north": height - rect[3]}
        if abs(edges[side]) > TOLERANCE or rect[0] < -TOLERANCE or rect[1] < -TOLERANCE or \
                rect[2] > width + TOLERANCE or rect[3] > height + TOLERANCE:
            fail(f"lef pin {name} at {rect} does not end on the {side} die edge")
            continue
        x, y = centre(rect)
        positions[name] = x if side in ("north", "south") else y

    def ordered(pattern):
        return sorted((name for name in ports if re.fullmatch(pattern, name)),
                      key=lambda name: (base_name(name), bit_index(name) or 0))

    # Channel groups lie at the quarter points of the queue columns, channels 0 to 3 (and 4 to 7) west to east.
    core_x0, core_y0, core_x1, core_y1 = die["core"]
    queue = queue_width()
    west_column = core_x0 + die["west_strip"] + queue / 2
    east_column = core_x1 - die["east_strip"] - queue / 2
    slots = [west_column - queue / 4, west_column + queue / 4, east_column - queue / 4, east_column + queue / 4]
    for channel in range(8):
        names = ordered(rf"ch{channel}_ready") + ordered(rf"ch{channel}_ack") + ordered(rf"ch{channel}_valid") + \
            ordered(rf"ch{channel}_data\[\d+\]")
        check_group(f"ch{channel}", names, positions, CHANNEL_PITCH, TRACK_PITCH["Metal2"], slots[channel % 4],
                    CHANNEL_PITCH)
    check_group("core clock", ["core_clk", "core_rst_n"], positions, CLOCK_PITCH, TRACK_PITCH["Metal2"], width / 2,
                CLOCK_PITCH)

    # West: status south of the camera clock and reset, camera link north of them
    west = ordered(r"st_ready") + ordered(r"st_valid") + ordered(r"st_data\[\d+\]") + ["cam_clk", "cam_rst_n"] + \
        ordered(r"cam_valid") + ordered(r"cam_ready") + ordered(r"cam_data\[\d+\]")
    check_group("west", west, positions, WEST_PITCH, TRACK_PITCH["Metal3"], height / 2, WEST_PITCH)
    if all(name in positions for name in west):
        clock_y = min(positions["cam_clk"], positions["cam_rst_n"])
        for name in west:
            if name.startswith("st_") and positions[name] >= clock_y:
                fail(f"lef pin {name} lies north of cam_clk and cam_rst_n")
            if name.startswith("cam_") and name not in ("cam_clk", "cam_rst_n") and \
                    positions[name] <= max(positions["cam_clk"], positions["cam_rst_n"]):
                fail(f"lef pin {name} lies south of cam_clk and cam_rst_n")

    # East: a scan pair at the middle of each seventh of the core height, the other test pins at four sevenths
    stripe = (core_y1 - core_y0) / 7
    for chain in range(7):
        check_group(f"scan {chain}", [f"scan_in[{chain}]", f"scan_out[{chain}]"], positions, EAST_PITCH,
                    TRACK_PITCH["Metal3"], core_y0 + (chain + 0.5) * stripe, EAST_PITCH)
    check_group("test", ["scan_in[7]", "scan_out[7]", "scan_en", "test_mode", "bist_start", "bist_done", "bist_fail"],
                positions, EAST_PITCH, TRACK_PITCH["Metal3"], core_y0 + 4 * stripe, EAST_PITCH)

    # SUPPLY PINS
    offset = die["tap_offset"]
    taps = [(width / 4, 5.0), (width / 4, height - 5.0), (3 * width / 4, 5.0), (3 * width / 4, height - 5.0),
            (width / 2, height / 2)]
    supplies = {"VDD": ("power", -offset), "VSS": ("ground", offset)}
    for net, (use, shift) in supplies.items():
        pin = lef["pins"].get(net)
        if pin is None:
            fail(f"lef supply pin {net} is missing")
            continue
        if pin["use"] != use:
            fail(f"lef supply pin {net} has USE {pin['use']}, not {use}")
        other = lef["pins"].get("VSS" if net == "VDD" else "VDD", {"shapes": []})
        for tap_x, tap_y in taps:
            x, y = round(tap_x + shift, 3), round(tap_y, 3)
            landing = [rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER and covers(rect, x, y)
                       and rect[2] - rect[0] >= die["tap_width"] - TOLERANCE]
            if not landing:
                fail(f"lef supply pin {net} has no {SUPPLY_LAYER} tap strap under the tap at ({x}, {y})")
            if any(layer == SUPPLY_LAYER and covers(rect, x, y) for layer, rect in other["shapes"]):
                fail(f"lef tap of {net} at ({x}, {y}) lies on the other rail")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            fail(f"lef supply pin {net} on {', '.join(layers)}, not on {SUPPLY_LAYER} alone")

    # OBSTRUCTIONS AND THE CHIP'S LAYER
    for layer in OBSTRUCTED:
        rects = lef["obstructions"].get(layer, [])
        if not rects:
            fail(f"lef has no obstruction on {layer}")
    for layer in sorted(set(lef["obstructions"]) - set(OBSTRUCTED)):
        fail(f"lef has obstructions on {layer}, which is left to the chip")
    for name, pin in sorted(lef["pins"].items()):
        for layer, rect in pin["shapes"]:
            if layer == CHIP_LAYER:
                fail(f"lef pin {name} on {CHIP_LAYER}")
    print(f"lef {path.name}: {lef['size'][0]} x {lef['size'][1]} um, {len(signals)} signal pins, supply pins "
          f"{', '.join(net for net in supplies if net in lef['pins'])}, obstructions on "
          f"{', '.join(sorted(lef['obstructions']))}")
    return lef


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*\w+\s*:[^;{]*$", line):
            fail(f"lib {Path(path).name} line {number}: no semicolon after '{line.strip()}'")
            break
    tokens = liberty_tokens(text)
    position = 0

    # Group bodies, simple attributes (name : value ;) and complex attributes (name (args) ;)
    def parse_body(group, top):
        nonlocal position
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}":
                return
            if tokens[position] == ":":
                group.attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                args = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    parse_body(child, False)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, args)
                    group.complex.setdefault(name, []).append(args)
            else:
                raise CheckError(f"{path}: '{tokens[position]}' after {name} is not understood")
        if not top:
            raise CheckError(f"{path} ends inside a group")

    root = Group("root", [])
    try:
        parse_body(root, True)
    except (IndexError, ValueError):
        raise CheckError(f"{path} ends inside a statement")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def table_values(group):
    values = group.attributes.get("values")
    if values is None:
        raise CheckError(f"a {group.kind} table has no values")
    return [[float(value) for value in row.split(",")] for row in values]


# A clock to output table runs over the output load alone; anything else is read at its worst entry.
def at_load(group, load):
    rows = table_values(group)
    index = group.attributes.get("index_1")
    if index is None or len(rows) != 1:
        return max(max(row) for row in rows)
    loads = [float(value) for value in index[0].split(",")]
    values = rows[0]
    for low, high, first, second in zip(loads, loads[1:], values, values[1:]):
        if low <= load <= high:
            return first + (second - first) * (load - low) / (high - low)
    return values[0] if load < loads[0] else values[-1]


def constraint(timing):
    worst = None
    for table in ("rise_constraint", "fall_constraint"):
        for group in timing.find(table):
            value = max(max(row) for row in table_values(group))
            worst = value if worst is None else max(worst, value)
    return worst


def liberty_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
    return pins


def check_liberty(path, corner, ports, arrivals, die, constant):
    library = parse_liberty(path)
    label = f"lib {corner}"
    _, voltage, temperature = CORNERS[corner]
    if abs(float(library.attributes.get("nom_voltage", "nan")) - voltage) > 1e-6 or \
            abs(float(library.attributes.get("nom_temperature", "nan")) - temperature) > 1e-6:
        fail(f"{label}: nominal {library.attributes.get('nom_voltage')} V, {library.attributes.get('nom_temperature')} C, "
             f"not {voltage} V, {temperature} C")
    cells = [cell for cell in library.find("cell") if cell.args == ["evr"]]
    if len(cells) != 1:
        fail(f"{label}: no cell evr")
        return {}
    pins = liberty_pins(cells[0])
    area = float(cells[0].attributes.get("area", "0"))
    if abs(area - die["width"] * die["height"]) > 0.01:
        fail(f"{label}: area {area} um2, not the outline's {die['width'] * die['height']:.4f} um2")

    # SUPPLY PINS
    supplies = {group.args[0]: group for group in cells[0].find("pg_pin")}
    mapped = {args[0]: float(args[1]) for args in library.complex.get("voltage_map", []) if len(args) == 2}
    for net, kind, level in (("VDD", "primary_power", voltage), ("VSS", "primary_ground", 0.0)):
        if net not in supplies or supplies[net].attributes.get("pg_type") != kind:
            fail(f"{label}: no {kind} pin {net}")
        if net not in mapped or abs(mapped[net] - level) > 1e-6:
            fail(f"{label}: voltage map of {net} is {mapped.get(net)}, not {level} V")

    for name in sorted(set(ports) - set(pins)):
        fail(f"{label}: pin {name} is missing")
    for name in sorted(set(pins) - set(ports)):
        fail(f"{label}: pin {name} is not a port of the RTL")

    # CLOCK PINS
    insertion = {}
    for clock in ("core_clk", "cam_clk"):
        pin = pins.get(clock)
        if pin is None:
            continue
        if pin.attributes.get("clock") != "true":
            fail(f"{label}: {clock} is not marked as a clock")
        paths = {timing.attributes.get("timing_type"): mean_delay(timing) for timing in pin.find("timing")}
        if "min_clock_tree_path" not in paths or "max_clock_tree_path" not in paths:
            fail(f"{label}: {clock} has no clock tree path arcs")
        else:
            insertion[clock] = (paths["min_clock_tree_path"], paths["max_clock_tree_path"])

    # ARCS AND BUDGETS
    # An input must meet setup when the chip launches it its budget after the mean arrival, and hold
    # when it changes right at the mean arrival. An output must reach the chip's register, clocked at
    # the mean arrival, its budget before the next edge. The output hold figure uses the faster of
    # the rising and falling clock to output, since the model holds no early arc.
    figures = {}
    for name in sorted(set(ports) & set(pins)):
        base = base_name(name)
        if base in ("core_clk", "cam_clk"):
            continue
        timings = pins[name].find("timing")
        arcs = {}
        for timing in timings:
            arcs.setdefault(timing.attributes.get("timing_type"), []).append(timing)
        clock = port_clock(name)
        related = {timing.attributes.get("related_pin") for timing in timings}
        if base in HELD_PORTS or name in constant:
            if timings:
                fail(f"{label}: {name} is held or constant in functional mode but has arcs")
            continue
        if related != {clock}:
            fail(f"{label}: {name} has arcs to {', '.join(sorted(map(str, related))) or 'no clock'}, not to {clock}")
            continue
        if base in RESET_PORTS:
            if "setup_rising" not in arcs:
                fail(f"{label}: {name} has no arc to {clock}")
            continue
        mean = arrivals[clock, corner]
        room = MODES["func"]["periods"][clock] - setup_uncertainty(clock) - port_budget(name, ports[name])
        if ports[name] == "input":
            if "setup_rising" not in arcs or "hold_rising" not in arcs:
                fail(f"{label}: {name} lacks a setup or hold arc to {clock}")
                continue
            late = max(constraint(timing) for timing in arcs["setup_rising"])
            early = max(constraint(timing) for timing in arcs["hold_rising"])
            margin = room - mean - late
            hold_margin = mean - HOLD_UNCERTAINTY - early
        else:
            if "rising_edge" not in arcs:
                fail(f"{label}: {name} has no clock to output arc from {clock}")
                continue
            delays = [at_load(group, LOAD_PF) for timing in arcs["rising_edge"]
                      for table in ("cell_rise", "cell_fall") for group in timing.find(table)]
            late, early = max(delays), min(delays)
            margin = room + mean - late
            hold_margin = early - mean - HOLD_UNCERTAINTY
        figures[name] = (late, margin, early, hold_margin)
        if margin < 0:
            fail(f"{label}: {name} {'setup' if ports[name] == 'input' else 'clock to output'} {late:.3f} ns misses "
                 f"its {port_budget(name, ports[name])} ns budget by {-margin:.3f} ns")
        if hold_margin < 0:
            fail(f"{label}: {name} {'hold' if ports[name] == 'input' else 'early clock to output'} {early:.3f} ns "
                 f"misses hold at the mean arrival by {-hold_margin:.3f} ns")
    if insertion:
        text = ", ".join(f"{clock} {low:.3f} to {high:.3f} ns" for clock, (low, high) in insertion.items())
        print(f"{label}: {len(pins)} pins, clock tree paths {text}")
    return figures


def mean_delay(timing):
    values = []
    for table in ("cell_rise", "cell_fall"):
        for group in timing.find(table):
            values += [value for row in table_values(group) for value in row]
    return sum(values) / len(values) if values else None


def interface(name):
    base = base_name(name)
    if base in ("cam_valid", "cam_data", "cam_ready"):
        return "camera link"
    if base.startswith("st_"):
        return "status stream"
    if re.match(r"ch\d_(valid|data)", base):
        return "channels out"
    if re.match(r"ch\d_(ready|ack)", base):
        return "channels in"
    return "test"


def summarise(all_figures, arrivals):
    for corner, figures in all_figures.items():
        means = ", ".join(f"{clock} {arrivals[clock, corner]:.3f}" for clock in ("core_clk", "cam_clk"))
        print(f"budget {corner}: mean arrivals {means} ns")
        setup, hold = {}, {}
        for name, (late, margin, early, hold_margin) in figures.items():
            key = interface(name)
            if key not in setup or margin < setup[key][1]:
                setup[key] = (name, margin, late)
            if key not in hold or hold_margin < hold[key][1]:
                hold[key] = (name, hold_margin, early)
        for key in ("camera link", "status stream", "channels out", "channels in", "test"):
            if key in setup:
                print(f"budget {corner} {key}: worst {setup[key][0]} {setup[key][2]:.3f} ns, margin "
                      f"{setup[key][1]:+.3f} ns; hold {hold[key][0]} {hold[key][2]:.3f} ns, margin {hold[key][1]:+.3f} ns")


# NETLIST, PARASITICS, CONSTRAINTS, STREAM
def check_netlist(path, ports):
    text = Path(path).read_text()
    match = re.search(r"\bmodule\s+evr\s*\(", text)
    if not match:
        fail(f"netlist {path.name} has no module evr")
        return
    found = {}
    for declaration in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([\w\\\[\]\.$]+)\s*;", text, re.M):
        direction, _, high, low, name = declaration.groups()
        if high is None:
            found[name] = direction
        else:
            for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                found[f"{name}[{bit}]"] = direction
    if found != ports:
        missing = sorted(set(ports) - set(found))
        extra = sorted(set(found) - set(ports))
        fail(f"netlist {path.name} ports differ from the RTL's (missing {missing[:4]}, extra {extra[:4]})")
    if re.search(r"\bsg13g2_(fill|decap)", text):
        fail(f"netlist {path.name} still holds fill or decap cells")
    print(f"netlist {path.name}: {len(found)} port bits")


def check_spef(path, corner, scale):
    with open(path) as handle:
        header = [next(handle, "") for _ in range(40)]
    design = [line for line in header if line.startswith("*DESIGN ")]
    unit = [line for line in header if line.startswith("*C_UNIT")]
    if not design or '"evr"' not in design[0]:
        fail(f"spef {corner}: no *DESIGN \"evr\" in its header")
    if not unit:
        fail(f"spef {corner}: no *C_UNIT in its header")
        return
    value = float(unit[0].split()[1])
    if abs(value - scale) > 1e-6:
        fail(f"spef {corner}: *C_UNIT {value}, not {scale} (the corner's capacitance scale)")
    print(f"spef {corner}: {unit[0].strip()}")


def check_sdc(path, mode, ports):
    text = Path(path).read_text()
    wanted = MODES[mode]
    for clock, period in wanted["periods"].items():
        match = re.search(rf"create_clock -name {clock} -period ([0-9.]+)", text)
        if not match:
            fail(f"sdc {mode}: no clock {clock}")
        elif abs(float(match.group(1)) - period) > 1e-4:
            fail(f"sdc {mode}: {clock} period {match.group(1)} ns, not {period} ns")
    for port, value in wanted["held"].items():
        if not re.search(rf"set_case_analysis {value} \[get_ports \{{?{re.escape(port)}\}}?\]", text):
            fail(f"sdc {mode}: {port} is not held at {value}")
    if "/opt/signoff" in text or "at_mean_arrival" in text:
        fail(f"sdc {mode}: refers to the sign-off tool")
    constrained = set()
    for match in re.finditer(r"set_(input|output)_delay .*\[get_ports \{([^}]*)\}\]", text):
        constrained.update(match.group(2).split())
    unconstrained = sorted(name for name in ports if name not in constrained and base_name(name) not in
                           ("core_clk", "cam_clk", "core_rst_n", "cam_rst_n", "test_mode", "scan_en"))
    if unconstrained:
        fail(f"sdc {mode}: no port delay on {', '.join(unconstrained[:4])}")
    print(f"sdc {mode}: clocks {', '.join(f'{c} {p} ns' for c, p in wanted['periods'].items())}, "
          f"{len(constrained)} ports with delays")


def check_gds(path, die):
    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckError("the klayout Python module is not installed")
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["evr"]:
        fail(f"gds top cells {tops}, not evr alone")
        return
    top = layout.top_cells()[0]
    box = top.dbbox()
    if abs(box.left) > TOLERANCE or abs(box.bottom) > TOLERANCE or abs(box.right - die["width"]) > TOLERANCE or \
            abs(box.top - die["height"]) > TOLERANCE:
        fail(f"gds extent {box}, not the die 0 0 {die['width']} {die['height']}")
    for name, (layer, datatype) in GDS_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            fail(f"gds has shapes on {name} ({layer}/{datatype}), which is left to the chip")
    print(f"gds {path.name}: top cell evr, {box.width():.2f} x {box.height():.2f} um, nothing on "
          f"{' or '.join(GDS_LAYERS)}")


# Outputs that sign-off allows to be constant carry no arc.
def constant_outputs(config):
    entries = tomllib.loads(Path(config).read_text()).get("allow", [])
    return {name for entry in entries if entry.get("what") == "constant_output" for name in entry.get("names", [])}


def read_arrivals(report):
    sim_tools.require(report)
    figures = json.loads(Path(report).read_text()).get("figures", {})
    arrivals = {}
    for clock in ("core_clk", "cam_clk"):
        for corner, (name, _, _) in CORNERS.items():
            key = f"clock_arrival_{clock}_func_{name}_ns"
            if key not in figures:
                raise CheckError(f"{report} has no figure {key}")
            arrivals[clock, corner] = float(figures[key])
    return arrivals


def same_layout(gds, report):
    judged = [digest for path, digest in json.loads(Path(report).read_text()).get("inputs", {}).items()
              if path.endswith(".gds")]
    digest = hashlib.sha256(Path(gds).read_bytes()).hexdigest()
    if digest not in judged:
        fail(f"{gds.name} is not the layout that {report} judged, so its clock arrivals do not apply")


def plant_fault(views, scratch):
    faulty = scratch / "views"
    if faulty.exists():
        shutil.rmtree(faulty)
    faulty.mkdir(parents=True)
    for item in views.iterdir():
        if item.is_file():
            (faulty / item.name).symlink_to(item.resolve())
    lef = faulty / "evr.lef"
    lef.unlink()
    text = (views / "evr.lef").read_text()
    pattern = rf"(  PIN {re.escape(FAULT_PIN)}\n(?:(?!  END).*\n)*?      LAYER )Metal3( ;)"
    planted, count = re.subn(pattern, r"\1TopMetal2\2", text)
    if count != 1:
        raise CheckError(f"the fault could not be planted on {FAULT_PIN}")
    lef.write_text(planted)
    print(f"views: fault planted, pin {FAULT_PIN} moved to TopMetal2 in {lef}")
    return faulty


def main():
    parser = argparse.ArgumentParser(description="Hand-off views read as the chip's integrator reads them")
    parser.add_argument("views", nargs="?", default=str(ROOT / "build/evr/views"), help="folder of the views")
    parser.add_argument("--signoff-run", default=str(ROOT / "build/signoff/evr"),
                        help="sign-off run of the same layout, whose report gives the mean clock arrivals")
    parser.add_argument("--config", default=str(ROOT / "flow/config.mk"))
    parser.add_argument("--committed", action="store_true", help="the committed copies, LEF and Liberty only")
    parser.add_argument("--scratch", default=str(ROOT / "build/checks/views"))
    parser.add_argument("--fault", action="store_true", help=f"move pin {FAULT_PIN} to {CHIP_LAYER}")
    args = parser.parse_args()

    views = Path(args.views)
    try:
        settings = read_settings(args.config)
        settings.update(read_settings(ROOT / "flow/backend.mk"))
        die = outline(settings)
        ports = rtl_ports(ROOT / "rtl/evr.sv")
        if args.fault:
            views = plant_fault(views, Path(args.scratch))
        arrivals = read_arrivals(Path(args.signoff_run) / "report.json")

        # A missing view is a fault, and the others are still read.
        wanted = ["evr.lef"] + [f"evr_{corner}.lib" for corner in CORNERS]
        if not args.committed:
            wanted += ["evr.v", "evr.gds"] + [f"evr_{corner}.spef" for corner in CORNERS] + \
                [f"evr_{mode}.sdc" for mode in MODES]
        present = {name for name in wanted if (views / name).is_file()}
        for name in wanted:
            if name not in present:
                fail(f"{name} is missing from {views}")
        for name in sorted(present & {"evr.lef", *[f"evr_{corner}.lib" for corner in CORNERS]}):
            with open(views / name) as handle:
                if "generated by make views" not in handle.readline():
                    fail(f"{name} does not begin with the line that names make views")

        if "evr.lef" in present:
            check_lef(views / "evr.lef", ports, die)
        constant = constant_outputs(ROOT / "signoff/evr.toml")
        figures = {corner: check_liberty(views / f"evr_{corner}.lib", corner, ports, arrivals, die, constant)
                   for corner in CORNERS if f"evr_{corner}.lib" in present}
        # With more than one corner loaded, every view gets the slow clock to output.
        if len(figures) == len(CORNERS):
            for name in figures["slow"]:
                if ports[name] != "output" or name not in figures["typ"] or name not in figures["fast"]:
                    continue
                slow, typical, fast = (figures[corner][name][0] for corner in ("slow", "typ", "fast"))
                if not fast < typical < slow:
                    fail(f"lib: {name} clock to output {slow:.3f} / {typical:.3f} / {fast:.3f} ns at slow, typical "
                         f"and fast, not falling from slow to fast")
        summarise(figures, arrivals)

        if "evr.v" in present:
            check_netlist(views / "evr.v", ports)
        scales = {"slow": float(settings["EVR_SPEF_SCALE_SLOW"]), "typ": 1.0,
                  "fast": float(settings["EVR_SPEF_SCALE_FAST"])}
        for corner, scale in scales.items():
            if f"evr_{corner}.spef" in present:
                check_spef(views / f"evr_{corner}.spef", corner, scale)
        for mode in MODES:
            if f"evr_{mode}.sdc" in present:
                check_sdc(views / f"evr_{mode}.sdc", mode, ports)
        if "evr.gds" in present:
            check_gds(views / "evr.gds", die)
            same_layout(views / "evr.gds", Path(args.signoff_run) / "report.json")
    except (CheckError, ValueError, OSError, KeyError) as error:
        sim_tools.finish(False, f"views: {error}")
    sim_tools.finish(not failures, f"views in {views}: {len(failures)} faults")


if __name__ == "__main__":
    main()
