#!/usr/bin/env python3
"""Instances that the ECO added, removed, moved or resized, base DEF against ECO DEF, with a count by kind.

    python3 eco/touched_cells.py build/route/final.def build/eco/final.def build/eco/report/touched_cells.txt
"""
import sys
from collections import Counter

from def_read import components, pins


def kind(master):
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    return "logic"


def main(base_def, eco_def, out_path):
    base = components(base_def)
    eco = components(eco_def)
    rows = []
    for name in sorted(base.keys() | eco.keys()):
        before = base.get(name)
        after = eco.get(name)
        if before is None:
            rows.append(("added", kind(after[0]), name, "", after[0], after[1:3]))
        elif after is None:
            rows.append(("removed", kind(before[0]), name, before[0], "", before[1:3]))
        else:
            if before[0] != after[0]:
                rows.append(("resized", kind(after[0]), name, before[0], after[0], after[1:3]))
            if before[1:] != after[1:]:
                rows.append(("moved", kind(after[0]), name, before[0], after[0], after[1:3]))

    base_pins = pins(base_def)
    eco_pins = pins(eco_def)
    moved_pins = sorted(name for name in base_pins if eco_pins.get(name) != base_pins[name])

    counts = Counter((change, cell_kind) for change, cell_kind, *_ in rows)
    logic_base = sum(1 for master, *_ in base.values() if kind(master) in ("logic", "macro"))
    added_moved = counts["added", "logic"] + counts["moved", "logic"]
    summary = [
        f"base {len(base)} instances ({logic_base} logic cells and macros), ECO {len(eco)}",
        *(f"{change:8} {cell_kind:6} {counts[change, cell_kind]}" for change in ("added", "removed", "moved", "resized")
          for cell_kind in ("logic", "fill", "tap", "macro") if counts[change, cell_kind]),
        f"logic cells added and moved: {added_moved}, {100.0 * added_moved / logic_base:.2f}% of the base's logic cells",
        f"pins moved: {len(moved_pins)}, {sum(1 for name in moved_pins if not name.startswith('drain_'))} of them "
        "off the drain link",
    ]
    with open(out_path, "w") as out:
        out.write("\n".join(summary) + "\n\n")
        out.write(f"{'change':8} {'kind':6} {'instance':40} {'base cell':28} {'ECO cell':28} place (dbu)\n")
        for change, cell_kind, name, before, after, place in rows:
            out.write(f"{change:8} {cell_kind:6} {name:40} {before:28} {after:28} {place[0]} {place[1]}\n")
        out.write("\n" + "\n".join(f"pin moved {name}" for name in moved_pins) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
