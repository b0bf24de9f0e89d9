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
FAULT_ARC = ("slow", "ch0_ready", 0.1)
FAULT_SUPPLY = ("VDD", 691.96, 807.03)
# The chip clocks its interface registers at the block's mean register latency, and derates that clock
# path by the constraints' 5%, as sign-off derates the path to its reference register.
CHIP_DERATE = 0.05
# Liberty margins may exceed sign-off's slack by this much at most.
SLACK_TOLERANCE = 0.010
SESSION_TIMEOUT = 1800
# Every tap must carry a whole rail at 1.25 times the design power (150 mW at 1.2 V), through TopVia2
# cuts of 0.9 um at 1.06 um spacing, enclosed by 0.5 um, at 70% of their DC limit of 10 mA.
TAP_CURRENT = 1.25 * 125.0
CUT_CURRENT = 7.0
CUT_WIDTH, CUT_SPACING, CUT_ENCLOSURE = 0.9, 1.06, 0.5
RESET_NOTE = "bounded pin to register by sign-off (8.0 ns, clock latency ignored), which a check arc cannot carry"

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


# The camera domain samples core_rst_n too, to stop the camera link ahead of a core reset
def port_related_clocks(name):
    if name == "core_rst_n":
        return {"core_clk", "cam_clk"}
    return {port_clock(name)}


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
    # Each rail's pin is its five tap landings on TopMetal1, one square on each, large enough for the
    # TopVia2 cuts of a whole rail's current.
    offset = die["tap_offset"]
    taps = [(width / 4, 5.0), (width / 4, height - 5.0), (3 * width / 4, 5.0), (3 * width / 4, height - 5.0),
            (width / 2, height / 2)]
    needed = math.ceil(TAP_CURRENT / CUT_CURRENT)
    supplies = {"VDD": ("power", -offset), "VSS": ("ground", offset)}
    for net, (use, shift) in supplies.items():
        pin = lef["pins"].get(net)
        if pin is None:
            fail(f"lef supply pin {net} is missing")
            continue
        if pin["use"] != use:
            fail(f"lef supply pin {net} has USE {pin['use']}, not {use}")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            fail(f"lef supply pin {net} on {', '.join(layers)}, not on {SUPPLY_LAYER} alone")
        if len(pin["shapes"]) != len(taps):
            fail(f"lef supply pin {net} has {len(pin['shapes'])} landings, not the {len(taps)} taps")
        wanted = [(round(tap_x + shift, 3), round(tap_y, 3)) for tap_x, tap_y in taps]
        for x, y in wanted:
            landing = [rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER and
                       abs(centre(rect)[0] - x) <= TOLERANCE and abs(centre(rect)[1] - y) <= TOLERANCE]
            if len(landing) != 1:
                fail(f"lef supply pin {net} has {len(landing)} landings centred on the tap at ({x}, {y}), not one")
                continue
            rect = landing[0]
            across = [int((side - 2 * CUT_ENCLOSURE + CUT_SPACING) // (CUT_WIDTH + CUT_SPACING))
                      for side in (rect[2] - rect[0], rect[3] - rect[1])]
            if across[0] * across[1] < needed:
                fail(f"lef supply pin {net} at ({x}, {y}) holds {across[0]} x {across[1]} TopVia2 cuts, "
                     f"fewer than the {needed} for {TAP_CURRENT:.0f} mA")
        for layer, rect in pin["shapes"]:
            x, y = centre(rect)
            if not any(abs(x - tap_x) <= TOLERANCE and abs(y - tap_y) <= TOLERANCE for tap_x, tap_y in wanted):
                fail(f"lef supply pin {net} has a landing at ({x:.3f}, {y:.3f}) on {layer}, which is no tap")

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


def check_liberty(path, corner, side, ports, die, constant):
    library = parse_liberty(path)
    label = f"lib {corner} {side}"
    wanted = f"evr_{corner}" if side == "late" else f"evr_{corner}_early"
    if library.args != [wanted]:
        fail(f"{label}: library {' '.join(library.args)}, not {wanted}")
    means = dict((clock, float(value)) for clock, value in
                 re.findall(r"(core_clk|cam_clk) ([0-9.]+) ns", library.attributes.get("comment", "")))
    if not library.attributes.get("comment", "").startswith(f"{side} arcs") or set(means) != {"core_clk", "cam_clk"}:
        fail(f"{label}: the comment does not give the {side} arcs and the mean register latency of both clocks")
        return {}, {}
    _, voltage, temperature = CORNERS[corner]
    if abs(float(library.attributes.get("nom_voltage", "nan")) - voltage) > 1e-6 or \
            abs(float(library.attributes.get("nom_temperature", "nan")) - temperature) > 1e-6:
        fail(f"{label}: nominal {library.attributes.get('nom_voltage')} V, {library.attributes.get('nom_temperature')} C, "
             f"not {voltage} V, {temperature} C")
    cells = [cell for cell in library.find("cell") if cell.args == ["evr"]]
    if len(cells) != 1:
        fail(f"{label}: no cell evr")
        return {}, means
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

    # ARCS
    # The worse of the rising and falling data for each check; clock to output at the constraints' load
    arcs = {}
    for name in sorted(set(ports) & set(pins)):
        base = base_name(name)
        if base in ("core_clk", "cam_clk"):
            continue
        timings = pins[name].find("timing")
        found = {}
        for timing in timings:
            found.setdefault(timing.attributes.get("timing_type"), []).append(timing)
        clock = port_clock(name)
        related = {timing.attributes.get("related_pin") for timing in timings}
        if base in HELD_PORTS or name in constant:
            if timings:
                fail(f"{label}: {name} is held or constant in functional mode but has arcs")
            continue
        expected = port_related_clocks(name)
        if related != expected:
            fail(f"{label}: {name} has arcs to {', '.join(sorted(map(str, related))) or 'no clock'}, "
                 f"not to {', '.join(sorted(expected))}")
            continue
        if base in RESET_PORTS:
            if "setup_rising" not in found:
                fail(f"{label}: {name} has no arc to {clock}")
            continue
        if ports[name] == "input":
            if "setup_rising" not in found or "hold_rising" not in found:
                fail(f"{label}: {name} lacks a setup or hold arc to {clock}")
                continue
            arcs[name] = (max(constraint(timing) for timing in found["setup_rising"]),
                          max(constraint(timing) for timing in found["hold_rising"]))
        else:
            if "rising_edge" not in found:
                fail(f"{label}: {name} has no clock to output arc from {clock}")
                continue
            delays = [at_load(group, LOAD_PF) for timing in found["rising_edge"]
                      for table in ("cell_rise", "cell_fall") for group in timing.find(table)]
            arcs[name] = (max(delays), min(delays))
    if insertion:
        text = ", ".join(f"{clock} {low:.3f} to {high:.3f} ns" for clock, (low, high) in insertion.items())
        print(f"{label}: {len(pins)} pins, clock tree paths {text}, mean register latency "
              f"{', '.join(f'{clock} {value:.3f} ns' for clock, value in means.items())}")
    return arcs, means


# CHIP MARGINS
# The chip launches an input its budget after its own register's clock, which comes at the block's mean
# register latency with the chip's late derate, and captures an output at the same latency with the early
# one. The late view serves setup and the early view hold. Setup uncertainty is 3% of the period and hold
# uncertainty 50 ps, as in the constraints.
def chip_margins(corner, late, early, means, ports):
    margins = {}
    for name in sorted(set(late) | set(early)):
        if name not in late or name not in early:
            fail(f"lib {corner}: {name} has arcs in one of the late and early views only")
            continue
        clock = port_clock(name)
        mean = means[clock]
        room = MODES["func"]["periods"][clock] - setup_uncertainty(clock) - port_budget(name, ports[name])
        if ports[name] == "input":
            setup = room - mean * (1 + CHIP_DERATE) - late[name][0]
            hold = mean * (1 - CHIP_DERATE) - HOLD_UNCERTAINTY - early[name][1]
        else:
            setup = room + mean * (1 - CHIP_DERATE) - late[name][0]
            hold = early[name][1] - mean * (1 + CHIP_DERATE) - HOLD_UNCERTAINTY
        margins[name] = (setup, hold)
        for check, margin in (("setup", setup), ("hold", hold)):
            if margin < 0:
                fail(f"lib {corner}: {name} misses {check} at the chip by {-margin:.3f} ns with its "
                     f"{port_budget(name, ports[name])} ns budget")
    return margins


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


# SIGN-OFF SLACKS
# Output slacks come from sign-off's own timing report of the functional mode. Sign-off reports an
# input's paths only under their endpoints, so each input's worst slack comes from a session set up
# as sign-off's, which must give every output the report's slack as well.
def signoff_slacks(run, scratch, ports):
    jobs, logs = [], {}
    for corner, (name, _, _) in CORNERS.items():
        script = run / "timing/func" / name / "sta.tcl"
        sim_tools.require(script, run / "timing/func" / name / "sta.tsv")
        logs[corner] = scratch / f"port_slack_{corner}.log"
        jobs.append((["env", f"EVR_SIGNOFF_STA={script}", f"EVR_ROOT={ROOT}", "openroad", "-exit", "-no_init",
                      "-threads", "1", str(ROOT / "scripts/port_slack.tcl")], logs[corner]))
    scratch.mkdir(parents=True, exist_ok=True)
    elapsed = sim_tools.run_together(jobs, SESSION_TIMEOUT)
    print(f"sign-off slacks: three sessions in {elapsed:.0f} s")

    slacks = {}
    for corner, (name, _, _) in CORNERS.items():
        lines = logs[corner].read_text().splitlines()
        if "ports done" not in lines:
            raise CheckError(f"the port session of {corner} did not finish (log {logs[corner]})")
        session = {}
        for line in lines:
            if not line.startswith("port\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 9:
                raise CheckError(f"unparsed line in {logs[corner]}: {line}")
            _, port, direction, _, delay, slack, _, role, _ = fields
            if slack == "none" or role not in ("setup", "hold", "output setup", "output hold"):
                continue
            check = "setup" if delay == "max" else "hold"
            value = float(slack)
            session.setdefault(port, {})
            session[port][check] = min(value, session[port].get(check, value))

        report = {}
        for line in (run / "timing/func" / name / "sta.tsv").read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "slack" and fields[2] in ("output setup", "output hold"):
                check = fields[2].split()[1]
                port, value = fields[5], float(fields[4])
                report.setdefault(port, {})
                report[port][check] = min(value, report[port].get(check, value))
        for port, checks in sorted(report.items()):
            for check, value in checks.items():
                if abs(session.get(port, {}).get(check, math.inf) - value) > 0.001:
                    fail(f"sign-off {corner}: the session reads {check} slack "
                         f"{session.get(port, {}).get(check, 'none')} ns on {port}, the report {value:.3f} ns")
            session[port] = checks
        for port in sorted(set(session) - set(report)):
            if ports.get(port) == "output":
                fail(f"sign-off {corner}: the report gives no slack of output {port}")
        slacks[corner] = session
    return slacks


def compare(corner, margins, slacks, ports):
    rows = {}
    for name in sorted(set(margins) | set(slacks)):
        if base_name(name) in RESET_PORTS:
            continue
        if name not in margins:
            fail(f"compare {corner}: sign-off times {name}, the views give it no arcs")
            continue
        if name not in slacks or set(slacks[name]) != {"setup", "hold"}:
            fail(f"compare {corner}: the views give {name} arcs, sign-off no setup and hold slack")
            continue
        key = interface(name)
        for check, margin in zip(("setup", "hold"), margins[name]):
            slack = slacks[name][check]
            excess = margin - slack
            if excess > SLACK_TOLERANCE:
                fail(f"compare {corner}: {name} {check} margin {margin:+.3f} ns in the views, "
                     f"{slack:+.3f} ns at sign-off, optimistic by {excess:.3f} ns")
            worst = rows.setdefault((key, check), {"worst": (name, margin, slack), "excess": (name, excess)})
            if margin < worst["worst"][1]:
                worst["worst"] = (name, margin, slack)
            if excess > worst["excess"][1]:
                worst["excess"] = (name, excess)
    for key in ("camera link", "status stream", "channels out", "channels in", "test"):
        for check in ("setup", "hold"):
            if (key, check) in rows:
                (name, margin, slack), (other, excess) = rows[key, check]["worst"], rows[key, check]["excess"]
                print(f"compare {corner} {key} {check}: worst {name} views {margin:+.3f} ns, sign-off {slack:+.3f} ns; "
                      f"largest excess {other} {excess:+.3f} ns")
    print(f"compare {corner}: reset pins {', '.join(RESET_PORTS)} left out, {RESET_NOTE}")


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


def same_layout(gds, report):
    judged = [digest for path, digest in json.loads(Path(report).read_text()).get("inputs", {}).items()
              if path.endswith(".gds")]
    digest = hashlib.sha256(Path(gds).read_bytes()).hexdigest()
    if digest not in judged:
        fail(f"{gds.name} is not the layout that {report} judged, so its slacks do not apply")


def plant_fault(views, scratch, kind):
    faulty = scratch / "views"
    if faulty.exists():
        shutil.rmtree(faulty)
    faulty.mkdir(parents=True)
    for item in views.iterdir():
        if item.is_file():
            (faulty / item.name).symlink_to(item.resolve())
    if kind == "pin":
        name = "evr.lef"
        text = (views / name).read_text()
        pattern = rf"(  PIN {re.escape(FAULT_PIN)}\n(?:(?!  END).*\n)*?      LAYER )Metal3( ;)"
        planted, count = re.subn(pattern, r"\1TopMetal2\2", text)
        what = f"pin {FAULT_PIN} moved to TopMetal2"
    elif kind == "supply":
        net, x, y = FAULT_SUPPLY
        name = "evr.lef"
        text = (views / name).read_text()
        extra = f"        RECT  {x - 5:.3f} {y - 5:.3f} {x + 5:.3f} {y + 5:.3f} ;\n"
        planted, count = re.subn(rf"(  PIN {net}\n(?:(?!  END).*\n)*?      LAYER TopMetal1 ;\n)", rf"\1{extra}", text)
        what = f"an extra {net} landing at ({x}, {y})"
    else:
        corner, port, step = FAULT_ARC
        name = f"evr_{corner}.lib"
        text = (views / name).read_text()
        lines, pin, kind, count = [], None, None, 0
        for line in text.splitlines(keepends=True):
            found = re.match(r'\s*pin\("(.+)"\) \{', line)
            pin = found.group(1) if found else pin
            found = re.search(r"timing_type : (\w+);", line)
            kind = found.group(1) if found else kind
            found = re.match(r'(\s*values\(")([-0-9.]+)("\);)', line)
            if found and pin == port and kind == "setup_rising":
                line = f"{found.group(1)}{float(found.group(2)) - step:.5f}{found.group(3)}\n"
                count = 1
            lines.append(line)
        planted = "".join(lines)
        what = f"the setup arc of {port} lowered by {step} ns in {name}"
    if count != 1:
        raise CheckError(f"the fault could not be planted: {what}")
    (faulty / name).unlink()
    (faulty / name).write_text(planted)
    print(f"views: fault planted, {what}")
    return faulty


def main():
    parser = argparse.ArgumentParser(description="Hand-off views read as the chip's integrator reads them")
    parser.add_argument("views", nargs="?", default=str(ROOT / "build/evr/views"), help="folder of the views")
    parser.add_argument("--signoff-run", default=str(ROOT / "build/signoff/evr"),
                        help="sign-off run of the same layout, whose slacks the views must not exceed")
    parser.add_argument("--config", default=str(ROOT / "flow/config.mk"))
    parser.add_argument("--scratch", default=str(ROOT / "build/checks/views"))
    parser.add_argument("--fault", action="store_true", help="plant the fault that --fault-kind names")
    parser.add_argument("--fault-kind", default="pin", choices=("pin", "supply", "arc"),
                        help="a signal pin on the chip's layer, an extra supply landing, or an optimistic setup arc")
    args = parser.parse_args()

    views = Path(args.views)
    run = Path(args.signoff_run)
    scratch = Path(args.scratch)
    try:
        settings = read_settings(args.config)
        settings.update(read_settings(ROOT / "flow/backend.mk"))
        die = outline(settings)
        ports = rtl_ports(ROOT / "rtl/evr.sv")
        if args.fault:
            views = plant_fault(views, scratch, args.fault_kind)
        sim_tools.require(run / "report.json")

        # A missing view is a fault, and the others are still read.
        libraries = [f"evr_{corner}{suffix}.lib" for corner in CORNERS for suffix in ("", "_early")]
        wanted = ["evr.lef", *libraries, "evr.v", "evr.gds"] + [f"evr_{corner}.spef" for corner in CORNERS] + \
            [f"evr_{mode}.sdc" for mode in MODES]
        present = {name for name in wanted if (views / name).is_file()}
        for name in wanted:
            if name not in present:
                fail(f"{name} is missing from {views}")
        for name in sorted(present & {"evr.lef", *libraries}):
            with open(views / name) as handle:
                if "generated by make views" not in handle.readline():
                    fail(f"{name} does not begin with the line that names make views")

        if "evr.lef" in present:
            check_lef(views / "evr.lef", ports, die)
        constant = constant_outputs(ROOT / "signoff/evr.toml")
        margins = {}
        late_delays = {}
        for corner in CORNERS:
            sides = {}
            for side, suffix in (("late", ""), ("early", "_early")):
                if f"evr_{corner}{suffix}.lib" in present:
                    sides[side] = check_liberty(views / f"evr_{corner}{suffix}.lib", corner, side, ports, die, constant)
            if len(sides) != 2:
                continue
            (late, late_means), (early, early_means) = sides["late"], sides["early"]
            if late_means != early_means or not late_means:
                fail(f"lib {corner}: the late and early views give different mean register latencies")
                continue
            margins[corner] = chip_margins(corner, late, early, late_means, ports)
            late_delays[corner] = late
        # With more than one corner loaded, every view gets the slow clock to output.
        if len(late_delays) == len(CORNERS):
            for name, (slow, _) in late_delays["slow"].items():
                if ports[name] != "output" or name not in late_delays["typ"] or name not in late_delays["fast"]:
                    continue
                typical, fast = late_delays["typ"][name][0], late_delays["fast"][name][0]
                if not fast < typical < slow:
                    fail(f"lib: {name} clock to output {slow:.3f} / {typical:.3f} / {fast:.3f} ns at slow, typical "
                         f"and fast, not falling from slow to fast")

        # The views against sign-off, port by port and corner by corner
        slacks = signoff_slacks(run, scratch, ports)
        for corner in CORNERS:
            if corner not in margins:
                fail(f"compare {corner}: the views give no margins")
                continue
            compare(corner, margins[corner], slacks[corner], ports)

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
            same_layout(views / "evr.gds", run / "report.json")
    except (CheckError, ValueError, OSError, KeyError) as error:
        sim_tools.finish(False, f"views: {error}")
    sim_tools.finish(not failures, f"views in {views}: {len(failures)} faults")


if __name__ == "__main__":
    main()
