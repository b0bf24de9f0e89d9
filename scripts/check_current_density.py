#!/usr/bin/env python3
import argparse
import csv
import math
from collections import defaultdict
from pathlib import Path

import sim_tools
from sim_tools import CheckError, ROOT, FLOW_HOME

NETS = {"VDD": "power", "VSS": "ground"}
SUPPLY = 1.2
SCALE = 1.25
DENSITY_SHARE = 0.70
DROP_SHARE = 0.02
BUCKET = 20000
VIA_REACH = 10
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
FAULT_CURRENT = 5.7e-3
SIGNOFF_RUN = ROOT / "build/signoff/evr"


def read_lef(path):
    layers, order = {}, []
    layer = None
    via_layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "LAYER" and len(words) >= 2 and layer is None and via_layer is None and not line[0].isspace():
            layer = words[1]
            layers[layer] = {"type": None, "limit": None, "width": None}
            order.append(layer)
        elif words[0] == "END" and layer is not None and len(words) > 1 and words[1] == layer:
            layer = None
        elif layer is not None and words[0] == "TYPE":
            layers[layer]["type"] = words[1].rstrip(";")
        elif layer is not None and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
            layers[layer]["limit"] = float(words[2].rstrip(";"))
        elif layer is not None and words[0] == "WIDTH" and layers[layer]["type"] == "CUT":
            layers[layer]["width"] = float(words[1].rstrip(";"))
        elif words[0] in ("Via", "VIA") and len(words) >= 2 and layer is None:
            via_layer = ""
        elif via_layer is not None and words[0] == "LAYER":
            via_layer = words[1].rstrip(";")
        elif via_layer is not None and words[0] == "RECT" and via_layer in layers:
            values = [float(value) for value in words[1:5]]
            if layers[via_layer]["type"] == "CUT" and layers[via_layer]["width"] is None:
                layers[via_layer]["width"] = values[2] - values[0]
        elif via_layer is not None and words[0] == "END":
            via_layer = None
    used = [name for name in order if layers[name]["type"] in ("ROUTING", "CUT")]
    if not any(layers[name]["limit"] for name in used):
        raise CheckError(f"no DCCURRENTDENSITY AVERAGE in {path}")
    return layers, used


class Shapes:
    def __init__(self, path):
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.units = None
        ended = False
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "units":
                self.units = int(fields[1])
            elif fields[0] in ("wire", "pin") and len(fields) == 7:
                self.add(self.wires[fields[1], fields[2]], [int(value) for value in fields[3:]], None)
            elif fields[0] == "via" and len(fields) == 8:
                self.add(self.vias[fields[1], fields[2]], [int(value) for value in fields[4:]], int(fields[3]))
            elif fields[0] == "end":
                ended = True
            else:
                raise CheckError(f"{path} line {number} is not understood: {line[:80]}")
        if not ended or not self.units:
            raise CheckError(f"{path} is incomplete")

    @staticmethod
    def add(index, box, cuts):
        entry = (tuple(box), cuts)
        for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                index[column, row].append(entry)

    @staticmethod
    def under(index, x, y):
        return [entry for entry in index.get((x // BUCKET, y // BUCKET), [])
                if entry[0][0] <= x <= entry[0][2] and entry[0][1] <= y <= entry[0][3]]

    def width(self, net, layer, start, end):
        # The conductor is at least as wide as the widest shape under the whole segment.
        index = self.wires.get((net, layer), {})
        ending = {box for box, _ in self.under(index, *end)}
        boxes = [box for box, _ in self.under(index, *start) if box in ending]
        if not boxes:
            middle = ((start[0] + end[0]) // 2, (start[1] + end[1]) // 2)
            boxes = [box for box, _ in self.under(index, *middle)]
        if not boxes:
            return None
        if start[1] == end[1]:
            across = [box[3] - box[1] for box in boxes]
        elif start[0] == end[0]:
            across = [box[2] - box[0] for box in boxes]
        else:
            across = [min(box[2] - box[0], box[3] - box[1]) for box in boxes]
        return max(across) / self.units

    def via(self, net, cut_layer, start, end):
        # The solver joins a via to the nearest nodes of its two layers, which can lie a little outside
        # the via, so the connection goes to the via nearest both of its ends.
        index = self.vias.get((net, cut_layer), {})
        middle = ((start[0] + end[0]) // 2, (start[1] + end[1]) // 2)
        found = set()
        for column in range(middle[0] // BUCKET - 1, middle[0] // BUCKET + 2):
            for row in range(middle[1] // BUCKET - 1, middle[1] // BUCKET + 2):
                found.update(index.get((column, row), []))

        def distance(box, point):
            return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))

        ranked = sorted((distance(box, start) + distance(box, end), box, cuts) for box, cuts in found)
        if not ranked or ranked[0][0] > VIA_REACH * self.units:
            return None
        return ranked[0][1], ranked[0][2]


def shapes_from_database(database, scratch):
    sim_tools.require(database)
    shapes = scratch / "shapes.tsv"
    sim_tools.run(["openroad", "-python", "-no_splash", "-threads", "1", "-exit",
                   str(ROOT / "scripts/supply_shapes.py"), str(Path(database).resolve()), str(shapes)],
                  scratch / "shapes.log", 600)
    sim_tools.require(shapes)
    return shapes


def read_rows(path, columns):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip() for name in next(reader, [])]
        if header != columns:
            raise CheckError(f"{path} has the columns {header}, not {columns}")
        rows = []
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            if len(row) != len(columns):
                raise CheckError(f"{path} line {number} has {len(row)} fields")
            rows.append([value.strip() for value in row])
    if not rows:
        raise CheckError(f"{path} has no rows")
    return rows


def cut_between(layers, order, lower, upper):
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    if lower not in routing or upper not in routing:
        return None
    if routing.index(lower) > routing.index(upper):
        lower, upper = upper, lower
    if routing.index(upper) - routing.index(lower) != 1:
        return None
    between = order[order.index(lower) + 1:order.index(upper)]
    return between[0] if len(between) == 1 and layers[between[0]]["type"] == "CUT" else None


def densities(net, rows, shapes, layers, order, fault):
    units = shapes.units
    wires = {}
    via_current = defaultdict(float)
    via_cuts = {}
    joins = [0, 0.0]
    for row in rows:
        lower, upper = row[0], row[3]
        start = (round(float(row[1]) * units), round(float(row[2]) * units))
        end = (round(float(row[4]) * units), round(float(row[5]) * units))
        current = abs(float(row[6])) * SCALE * 1e3
        if lower == upper:
            if layers.get(lower, {}).get("type") != "ROUTING":
                raise CheckError(f"{net}: segment on {lower}, which is no routing layer of the LEF")
            if start == end:
                joins[0] += 1
                joins[1] = max(joins[1], current)
                continue
            width = shapes.width(net, lower, start, end)
            if width is None:
                raise CheckError(f"{net}: no {lower} shape under the segment at {row[1]}, {row[2]}")
            density = current / width
            if density > wires.get(lower, (0,))[0]:
                wires[lower] = (density, current, width, start, end)
        else:
            cut = cut_between(layers, order, lower, upper)
            if cut is None:
                raise CheckError(f"{net}: no single cut layer between {lower} and {upper}")
            found = shapes.via(net, cut, start, end)
            if found is None:
                raise CheckError(f"{net}: no {cut} via within {VIA_REACH} um of {row[1]}, {row[2]}")
            box, cuts = found
            via_current[cut, box] += current
            via_cuts[cut, box] = cuts

    # PLANTED FAULT
    # The heaviest Via4 array is cut down to one cut that carries a whole bank's rail current.
    if fault:
        candidates = [key for key in via_current if key[0] == "Via4"]
        if not candidates:
            raise CheckError(f"{net}: no Via4 to plant the fault on")
        victim = max(candidates, key=lambda key: via_current[key])
        via_current[victim] = FAULT_CURRENT * SCALE * 1e3
        via_cuts[victim] = 1
        centre = ((victim[1][0] + victim[1][2]) / 2 / units, (victim[1][1] + victim[1][3]) / 2 / units)
        print(f"current_density {net}: fault planted, the Via4 at {centre[0]:g}, {centre[1]:g} "
              f"has one cut carrying {FAULT_CURRENT * 1e3:.1f} mA")

    vias = {}
    for key, current in via_current.items():
        cut, box = key
        if via_cuts[key] < 1:
            raise CheckError(f"{net}: the {cut} via at {box[0] / units:g}, {box[1] / units:g} has no cut")
        density = current / via_cuts[key]
        if density > vias.get(cut, (0,))[0]:
            vias[cut] = (density, current, via_cuts[key], box)
    return wires, vias, joins, len(via_current)


def judge_density(net, wires, vias, layers, order, units):
    failures = []
    worst = 0.0
    for layer in order:
        limit = layers[layer]["limit"]
        if layer in wires:
            density, current, width, start, end = wires[layer]
            if not limit:
                raise CheckError(f"{layer} carries current but has no DCCURRENTDENSITY in the LEF")
            use = 100 * density / limit
            where = f"({start[0] / units:g}, {start[1] / units:g}) to ({end[0] / units:g}, {end[1] / units:g})"
            print(f"  {net} {layer:9s} {use:5.1f}%  {density:.3f} mA/um, {current:.3f} mA over {width:g} um at {where}")
        elif layer in vias:
            density, current, cuts, box = vias[layer]
            if not limit:
                raise CheckError(f"{layer} carries current but has no DCCURRENTDENSITY in the LEF")
            use = 100 * density / limit
            centre = f"({(box[0] + box[2]) / 2 / units:g}, {(box[1] + box[3]) / 2 / units:g})"
            side = layers[layer]["width"]
            area_use = f", {use / side ** 2:.0f}% read per um2" if side else ""
            print(f"  {net} {layer:9s} {use:5.1f}%  {density:.4f} mA a cut, {current:.3f} mA over {cuts} cut{'s' if cuts != 1 else ''} at "
                  f"{centre}{area_use}")
        else:
            continue
        worst = max(worst, use)
        if use >= 100 * DENSITY_SHARE:
            failures.append(f"current_density {net} {layer} at {use:.1f}% of its DC limit, not under "
                            f"{100 * DENSITY_SHARE:.0f}%")
    return failures, worst


def static_drop(net, rows):
    worst = None
    for row in rows:
        volts = float(row[5])
        if not -1e-3 <= volts <= SUPPLY + 1e-3:
            raise CheckError(f"{net}: voltage {volts} V at {row[0]} lies outside 0 to {SUPPLY} V")
        drop = SUPPLY - volts if NETS[net] == "power" else volts
        if worst is None or drop > worst[0]:
            worst = (drop, row)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Supply current density and static drop at 1.25 times the workload")
    parser.add_argument("--ir", default=str(SIGNOFF_RUN / "ir"), help="sign-off's ir folder (NET.current.csv, "
                        "NET.voltage.csv)")
    parser.add_argument("--database", default=str(SIGNOFF_RUN / "layout/final.odb"), help="the analysed layout")
    parser.add_argument("--shapes", help="supply shapes written by supply_shapes.py, in place of --database")
    parser.add_argument("--lef", default=str(FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--scratch", default=str(ROOT / "build/checks/current_density"))
    parser.add_argument("--fault", action="store_true", help="cut the heaviest Via4 array down to one cut")
    args = parser.parse_args()
    scratch = Path(args.scratch) / ("fault" if args.fault else "clean")
    scratch.mkdir(parents=True, exist_ok=True)

    failures, worst_use, drops = [], 0.0, {}
    try:
        folder = Path(args.ir)
        files = {net: (folder / f"{net}.current.csv", folder / f"{net}.voltage.csv") for net in NETS}
        sim_tools.require(args.lef, *[path for pair in files.values() for path in pair])
        layers, order = read_lef(args.lef)
        shapes = Shapes(args.shapes if args.shapes else shapes_from_database(args.database, scratch))
        print(f"current_density: currents and drop scaled by {SCALE}, DC limits of {Path(args.lef).name} "
              f"(mA/um for routing layers, mA a cut for cut layers), limit {100 * DENSITY_SHARE:.0f}%")
        for net in NETS:
            current_rows = read_rows(files[net][0], CURRENT_COLUMNS)
            wires, vias, joins, via_count = densities(net, current_rows, shapes, layers, order, args.fault)
            print(f"current_density {net}: {len(current_rows)} connections, {via_count} vias, {joins[0]} zero-length "
                  f"joins (largest {joins[1]:.4f} mA, no width to judge)")
            found, use = judge_density(net, wires, vias, layers, order, shapes.units)
            failures += found
            worst_use = max(worst_use, use)
            drops[net] = static_drop(net, read_rows(files[net][1], VOLTAGE_COLUMNS))
    except (CheckError, ValueError, OSError) as error:
        sim_tools.finish(False, f"current_density: {error}")

    drop_limit = DROP_SHARE * SUPPLY * 1e3
    for net, (drop, row) in drops.items():
        own = drop * 1e3
        scaled = own * SCALE
        print(f"drop {net}: {scaled:.2f} mV at 1.25 times ({100 * scaled / (SUPPLY * 1e3):.2f}%, limit "
              f"{drop_limit:.1f} mV), {own:.2f} mV at the workload ({100 * own / (SUPPLY * 1e3):.2f}%, limit "
              f"{drop_limit / SCALE:.1f} mV), at {row[0]} {row[1]} ({row[3]}, {row[4]})")
        if scaled > drop_limit:
            failures.append(f"drop {net} {scaled:.2f} mV at 1.25 times, over {drop_limit:.1f} mV")
    for failure in failures:
        print(f"FAIL {failure}")
    worst_drop = max(drop for drop, _ in drops.values()) * SCALE * 1e3
    sim_tools.finish(not failures, f"current_density worst use {worst_use:.1f}% of the DC limit (limit "
                     f"{100 * DENSITY_SHARE:.0f}%), static drop {worst_drop:.2f} mV at 1.25 times (limit "
                     f"{drop_limit:.1f} mV)")


if __name__ == "__main__":
    main()
