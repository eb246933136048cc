#!/usr/bin/env python3
"""The clock trees of the base and the ECO layout, compared: cells, places, sinks and wires from the two DEFs, and
the insertion delay that flow/check_clock_tree.tcl reports at each corner. Exits 1 on any difference in the cells,
places, sinks or wires, or on a missing report. Insertion delays are listed side by side, since the new wires that
run beside a clock wire add to its capacitance.

    python3 eco/compare_clock_tree.py BASE.def ECO.def BASE_CHECKS ECO_CHECKS OUT.txt
"""
import os
import re
import sys

from def_read import components, nets


def tree_cells(clock_nets, placed):
    """Every cell on a clock net: the buffers and gates of the tree, and the registers and macros at its ends"""
    cells = {}
    for connections, _ in clock_nets.values():
        for instance, _ in connections:
            if instance != "PIN":
                cells[instance] = placed[instance]
    return cells


def insertion(checks_dir, corner):
    path = os.path.join(checks_dir, f"clock_tree_{corner}.txt")
    if not os.path.exists(path):
        return None
    with open(path) as report:
        return [line.strip() for line in report if re.match(r"^\w+: \d+ registers", line)]


def main(base_def, eco_def, base_checks, eco_checks, out_path):
    lines = []
    differences = 0
    base_nets = nets(base_def, "CLOCK")
    eco_nets = nets(eco_def, "CLOCK")
    base_placed = components(base_def)
    eco_placed = components(eco_def)
    base_cells = tree_cells(base_nets, base_placed)
    eco_cells = tree_cells(eco_nets, eco_placed)

    lines.append(f"clock nets: base {len(base_nets)}, ECO {len(eco_nets)}")
    for name in sorted(base_nets.keys() ^ eco_nets.keys()):
        lines.append(f"  only in {'base' if name in base_nets else 'ECO'}: net {name}")
        differences += 1
    sinks = sum(len(connections) for connections, _ in base_nets.values())
    changed_sinks = [name for name in base_nets.keys() & eco_nets.keys() if base_nets[name][0] != eco_nets[name][0]]
    rerouted = [name for name in base_nets.keys() & eco_nets.keys() if base_nets[name][1] != eco_nets[name][1]]
    lines.append(f"pins on clock nets: {sinks} in the base, {len(changed_sinks)} nets with other pins in the ECO")
    lines.append(f"clock nets with other wires in the ECO: {len(rerouted)}")
    lines += [f"  pins differ: {name}" for name in sorted(changed_sinks)]
    lines += [f"  wires differ: {name}" for name in sorted(rerouted)]
    differences += len(changed_sinks) + len(rerouted)

    lines.append(f"cells on clock nets: base {len(base_cells)}, ECO {len(eco_cells)}")
    for name in sorted(base_cells.keys() | eco_cells.keys()):
        if base_cells.get(name) != eco_cells.get(name):
            lines.append(f"  differs: {name} base {base_cells.get(name)} ECO {eco_cells.get(name)}")
            differences += 1

    for corner in ("SS", "TT", "FF"):
        base_delay = insertion(base_checks, corner)
        eco_delay = insertion(eco_checks, corner)
        if base_delay is None or eco_delay is None:
            lines.append(f"insertion delay {corner}: no report (base {base_delay is not None}, ECO {eco_delay is not None})")
            differences += 1
            continue
        for before, after in zip(base_delay, eco_delay):
            lines.append(f"insertion delay {corner}: base {before}")
            lines.append(f"insertion delay {corner}: ECO  {after}")

    lines.append(f"{'CLOCK TREE UNCHANGED' if differences == 0 else 'CLOCK TREE CHANGED'}: {differences} differences")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if differences else 0


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
