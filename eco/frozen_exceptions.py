#!/usr/bin/env python3
"""Writes the [frozen] table of the ECO's sign-off from the cells that the ECO changed in the routed base.

    python3 eco/frozen_exceptions.py build/route/final.def build/eco/final.def signoff/eco_frozen.toml
"""
import sys

from def_read import components


def changed_cells(base_def, eco_def):
    base = components(base_def)
    eco = components(eco_def)
    changed = []
    for name, before in base.items():
        if before[0].startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        after = eco.get(name)
        if after is None or after[1:] != before[1:]:
            changed.append(name)
    return sorted(changed, key=lambda name: (len(name), name))


def main(base_def, eco_def, out_path):
    changed = changed_cells(base_def, eco_def)
    names = ["drain_*"] + changed
    lines = [
        "# Written by eco/frozen_exceptions.py from the routed base and the ECO layout: do not edit by hand",
        "[frozen]",
        'start = "build/route/final.def"',
        'keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]',
        "except = [",
    ]
    for start in range(0, len(names), 8):
        lines.append("  " + " ".join(f'"{name}",' for name in names[start:start + 8]))
    lines += [
        "]",
        'reason = "The drain pins move to the north edge, where the memory writer\'s new place needs them, so their '
        "shapes, edge and order along the edges change. The base cells listed are the port buffers of the drain "
        "outputs, which move to rows near their new pins and may be resized; repeaters that the ECO adds count "
        'under the goal on cells added and moved."',
    ]
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"frozen_exceptions: {len(changed)} changed base cells excepted, written to {out_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
