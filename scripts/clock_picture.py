#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "Metal2": 0x3060ff, "Metal3": 0x20b020, "Metal4": 0xe08000, "Metal5": 0xd02020,
    "TopMetal1": 0x8020c0, "TopMetal2": 0x404040,
}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def macro_sizes(lef_dir):
    sizes = {}
    for lef in Path(lef_dir).glob("*.lef"):
        name = None
        for line in lef.read_text(errors="replace").splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name:
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path, sizes):
    units, die, macros, wires = 1000, None, [], []
    section, clock, pending = None, False, []
    with open(path, errors="replace") as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = int(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif fields[0] in ("COMPONENTS", "NETS") and len(fields) > 1:
                section = fields[0]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "COMPONENTS" and fields[0] == "-" and fields[2] in sizes:
                place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                x, y = int(place.group(1)) / units, int(place.group(2)) / units
                width, height = sizes[fields[2]]
                macros.append((x, y, x + width, y + height))
            elif section == "NETS":
                if fields[0] == "-":
                    pending = [line]
                    clock = False
                else:
                    pending.append(line)
                if "+ USE CLOCK" in line:
                    clock = True
                if clock and ("ROUTED" in line or line.lstrip().startswith("NEW")):
                    layer = fields[fields.index("ROUTED") + 1] if "ROUTED" in fields else fields[1]
                    points = POINT.findall(line)
                    if len(points) == 2 and layer in COLOURS:
                        (x0, y0), (x1, y1) = points
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        wires.append((layer, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
    if die is None:
        sys.exit(f"clock_picture: no DIEAREA in {path}")
    return die, macros, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "ihp-sg13g2/libs.ref/sg13g2_sram/lef"))
    parser.add_argument("--width", type=int, default=1800)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef_dir)
    if not sizes:
        sys.exit(f"clock_picture: no macro LEF in {args.lef_dir}")
    die, macros, wires = read_def(args.def_file, sizes)
    if not macros or not wires:
        sys.exit(f"clock_picture: {len(macros)} macros and {len(wires)} clock wires read, both are needed")

    # DRAWING
    # Wires are drawn 4 um wide so that the picture shows them at die scale.
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("clock")
    outline = layout.layer(1, 0, "outline")
    blocks = layout.layer(2, 0, "macros")
    top.shapes(outline).insert(db.DBox(*die))
    for box in macros:
        top.shapes(blocks).insert(db.DBox(*box))
    layers = {name: layout.layer(10 + index, 0, name) for index, name in enumerate(COLOURS)}
    for layer, x0, y0, x1, y1 in wires:
        top.shapes(layers[layer]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 4.0))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    styles = [(outline, 0x000000, False), (blocks, 0x909090, True)]
    styles += [(layers[name], colour, True) for name, colour in COLOURS.items()]
    for index, colour, filled in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)
    counts = {}
    for layer, *_ in wires:
        counts[layer] = counts.get(layer, 0) + 1
    print(f"clock_picture: {len(wires)} clock wire segments ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))}), "
          f"{len(macros)} macros, written to {args.png}")


if __name__ == "__main__":
    main()
