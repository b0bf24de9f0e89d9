#!/usr/bin/env python3
"""Cells that the functional ECO removed and added, from the released and the final database.

Run with 'openroad -python' (make feco-image). Filler and decap cells are left out, since the ECO takes the
fill out and puts it back. Writes the two lists, one name a line, and the frame around both sets of cells
in microns (x0 y0 x1 y1, with a margin), and prints the counts by cell type. Cells that kept their name
but changed type or place are counted as changed.
"""
import argparse
from collections import Counter

import odb


def cells(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        box = inst.getBBox()
        found[inst.getName()] = (master, tuple(inst.getLocation()), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found, block.getDbUnitsPerMicron()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--added", required=True)
    parser.add_argument("--frame", required=True)
    parser.add_argument("--margin", type=float, default=12.0)
    args = parser.parse_args()
    before, dbu = cells(args.before)
    after, _ = cells(args.after)
    removed = sorted(name for name in before if name not in after)
    added = sorted(name for name in after if name not in before)
    changed = sorted(name for name in after if name in before and after[name][:2] != before[name][:2])
    with open(args.removed, "w") as handle:
        handle.writelines(f"{name}\n" for name in removed)
    with open(args.added, "w") as handle:
        handle.writelines(f"{name}\n" for name in added)
    boxes = [before[name][2] for name in removed] + [after[name][2] for name in added]
    if not boxes:
        raise SystemExit("feco_cells: the two databases have the same cells")
    frame = (min(b[0] for b in boxes) / dbu - args.margin, min(b[1] for b in boxes) / dbu - args.margin,
             max(b[2] for b in boxes) / dbu + args.margin, max(b[3] for b in boxes) / dbu + args.margin)
    with open(args.frame, "w") as handle:
        handle.write(" ".join(f"{value:.2f}" for value in frame) + "\n")
    print(f"feco_cells: removed {len(removed)}: {dict(Counter(before[n][0] for n in removed))}")
    print(f"feco_cells: added {len(added)}: {dict(Counter(after[n][0] for n in added))}")
    print(f"feco_cells: changed in type or place {len(changed)}")
    print(f"feco_cells: frame {' '.join(f'{value:.2f}' for value in frame)} um")


if __name__ == "__main__":
    main()
