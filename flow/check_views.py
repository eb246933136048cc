# Reads the hand-off views of one revision back and compares them with its database:
# python3 flow/check_views.py REVISION VIEWS_DIR DEF [LEF]
import os
import re
import sys
from collections import Counter

from pin_table import (along, expand_names, plan_pin_rows, read_def_pins, read_lef, read_liberty_pins,
                       read_verilog_ports, side_of, widths_of)

revision, views_dir, def_path = sys.argv[1:4]
lef_path = sys.argv[4] if len(sys.argv) > 4 else os.path.join(views_dir, "cpb.lef")
plan_path = "doc/plan.rst"
corners = ("slow", "fast")
modes = ("func", "shift")
results = []


def report(item, failures, detail):
    results.append(not failures)
    if failures:
        print(f"check-views: {item} FAILS: {len(failures)} faults, first {'; '.join(failures[:6])}")
    else:
        print(f"check-views: {item} passes: {detail}")


def glob_match(pattern, name):
    """SDC pattern match, where only * and ? are wild and brackets are part of the name."""
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def view(name):
    return os.path.join(views_dir, name)


# Database and netlist
die, def_pins = read_def_pins(def_path)
ports = read_verilog_ports(view("cpb.v"))
signals = {name for name, pin in def_pins.items() if pin["use"] not in ("power", "ground")}
supplies = set(def_pins) - signals

failures = [f"{name} is a port of the netlist and not of the DEF" for name in sorted(set(ports) - signals)]
failures += [f"{name} is a pin of the DEF and not of the netlist" for name in sorted(signals - set(ports))]
failures += [f"{name} is {ports[name]} in the netlist and {def_pins[name]['direction']} in the DEF"
             for name in sorted(signals & set(ports)) if ports[name] != def_pins[name]["direction"]]
report("netlist ports against the DEF", failures, f"{len(ports)} ports, {len(supplies)} supply pins in the DEF")

# LEF abstract against the DEF
lef = read_lef(lef_path)
failures = []
if lef["name"] != "cpb":
    failures.append(f"macro {lef['name']}")
if any(abs(size - edge) > 0.001 for size, edge in zip(lef["size"], die)):
    failures.append(f"size {lef['size']} against the die {die}")
failures += [f"{name} is missing" for name in sorted(set(def_pins) - set(lef["pins"]))]
failures += [f"{name} is not in the DEF" for name in sorted(set(lef["pins"]) - set(def_pins))]
for name in sorted(set(def_pins) & set(lef["pins"])):
    lef_pin, def_pin = lef["pins"][name], def_pins[name]
    if lef_pin["direction"] != def_pin["direction"]:
        failures.append(f"{name} is {lef_pin['direction']} against {def_pin['direction']}")
    if Counter(lef_pin["shapes"]) != Counter(def_pin["shapes"]):
        failures.append(f"{name} has shapes {lef_pin['shapes'][:2]} against {def_pin['shapes'][:2]}")
    elif name in signals and side_of(lef_pin["shapes"][0], lef["size"]) != side_of(def_pin["shapes"][0], die):
        failures.append(f"{name} lies on another side")
routing_layers = [f"M{level}" for level in range(1, 10)]
failures += [f"no obstruction on {layer}" for layer in routing_layers if layer not in lef["obstructions"]]
report("LEF pins, shapes and sides against the DEF", failures,
       f"{len(lef['pins'])} pins, obstructions on {len(lef['obstructions'])} layers")

# LEF pin order and pin places against the plan's pin table
widths = widths_of(signals)
rows, edge_layer = plan_pin_rows(plan_path)
if revision == "eco":
    rows = [("north", "eastern half, moved by the ECO", pins) if "``drain_valid``" in pins else (edge, span, pins)
            for edge, span, pins in rows]
order = [expand_names(pins, widths) for _, _, pins in rows]
flat = [name for names in order for name in names]

failures = []
duplicates = [name for name, count in Counter(flat).items() if count > 1]
failures += [f"{name} stands twice in the pin table" for name in duplicates]
failures += [f"{name} is not in the pin table" for name in sorted(signals - set(flat))]
failures += [f"{name} in the pin table is no pin" for name in sorted(set(flat) - signals)]
written = [name for name in lef["order"] if name in signals]
if written != [name for name in flat if name in signals]:
    first = next(index for index, (left, right) in enumerate(zip(written, flat)) if left != right)
    failures.append(f"LEF pin {first} is {written[first]} where the table has {flat[first]}")
report("LEF pin order against the pin table", failures, f"{len(written)} signal pins in the table's order")

failures = []
width, height = lef["size"]
edge_rows = {}
for (edge, span, _), names in zip(rows, order):
    present = [name for name in names if name in lef["pins"]]
    shapes = [lef["pins"][name]["shapes"][0] for name in present]
    for name, shape in zip(present, shapes):
        if side_of(shape, lef["size"]) != edge:
            failures.append(f"{name} is on the {side_of(shape, lef['size'])} edge, not the {edge}")
        if shape[0] != edge_layer[edge]:
            failures.append(f"{name} is on {shape[0]}, not {edge_layer[edge]}")
    places = [along(shape, edge) for shape in shapes]
    half = {"northern half": lambda place: place >= height / 2, "southern half": lambda place: place <= height / 2,
            "western half": lambda place: place <= width / 2, "eastern half": lambda place: place >= width / 2}
    for words, inside in half.items():
        if span.startswith(words):
            failures += [f"{name} at {place:.3f} um is outside the {words}"
                         for name, place in zip(present, places) if not inside(place)]
    steps = [later - earlier for earlier, later in zip(places, places[1:])]
    if "down" in span:
        direction = "descending"
    elif "moved by the ECO" in span:
        direction = "ascending" if steps and steps[0] > 0 else "descending"
    else:
        direction = "ascending"
    rising = direction == "ascending"
    failures += [f"{present[index + 1]} does not follow {present[index]} ({direction} along the {edge} edge)"
                 for index, step in enumerate(steps) if (step > 0) != rising or step == 0]
    if places:
        edge_rows.setdefault(edge, []).append((present[0], min(places), max(places)))
for edge, spans in edge_rows.items():
    spans = sorted(spans, key=lambda span: span[1])
    for (first, _, end), (second, start, _) in zip(spans, spans[1:]):
        if start <= end:
            failures.append(f"the {edge} edge's group from {second} overlaps the group before it, from {first}")
report(f"pin places against the pin table ({revision})", failures,
       f"{len(flat)} pins on {len(edge_rows)} edges, each group in order and on its span and layer")

# GDS with the kit's cells, and its pin labels at the LEF's pins
failures = []
try:
    import klayout.db as kdb

    technology = open(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")).read()
    label_layer = {(int(number), int(datatype)): name for name, number, datatype in
                   re.findall(r"'(M\d)\.LABEL : (\d+)/(\d+)'", technology)}
    layout = kdb.Layout()
    layout.read(view("cpb.gds"))
    tops = layout.top_cells()
    if [top.name for top in tops] != ["cpb"]:
        failures.append(f"top cells {[top.name for top in tops]}")
    top = tops[0]
    box = top.dbbox()
    if box.left < -0.1 or box.bottom < -0.1 or box.right > die[0] + 0.1 or box.top > die[1] + 0.1:
        failures.append(f"extent {box} beyond the die {die}")
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = label_layer.get((info.layer, info.datatype))
        if layer is None:
            continue
        for text in top.shapes(index).each(kdb.Shapes.STexts):
            labels.setdefault(text.text_string, []).append((layer, text.text_dpos.x, text.text_dpos.y))
    failures += [f"no label for {name}" for name in sorted(set(lef["pins"]) - set(labels))]
    failures += [f"label {name} is no pin" for name in sorted(set(labels) - set(lef["pins"]))]
    for name in sorted(signals & set(labels)):
        layer, (x1, y1, x2, y2) = lef["pins"][name]["shapes"][0]
        if not any(label_layer == layer and x1 - 0.001 <= x <= x2 + 0.001 and y1 - 0.001 <= y <= y2 + 0.001
                   for label_layer, x, y in labels[name]):
            failures.append(f"label {name} at {labels[name][0]} is not on its pin ({layer} {x1} {y1})")
    detail = f"top cell cpb of {len(list(layout.each_cell()))} cells, {len(labels)} pin labels on their pins"
except (ImportError, OSError, RuntimeError, IndexError) as error:
    failures.append(f"the GDS can't be read: {error}")
    detail = ""
report("GDS against the LEF", failures, detail)

# Liberty models against the netlist
for corner in corners:
    failures = []
    try:
        cell, pins, clocks = read_liberty_pins(view(f"cpb_{corner}.lib"))
    except (OSError, AttributeError) as error:
        report(f"Liberty at the {corner} corner", [f"can't be read: {error}"], "")
        continue
    if cell != "cpb":
        failures.append(f"cell {cell}")
    failures += [f"{name} is missing" for name in sorted(set(ports) - set(pins))]
    failures += [f"{name} is no port" for name in sorted(set(pins) - set(ports))]
    failures += [f"{name} is {pins[name]}, the netlist has {ports[name]}"
                 for name in sorted(set(pins) & set(ports)) if pins[name] != ports[name]]
    if clocks != {"core_clk", "hclk", "stc_clk"}:
        failures.append(f"clock pins {sorted(clocks)}")
    report(f"Liberty pins and directions at the {corner} corner", failures,
           f"{len(pins)} pins, clocks {', '.join(sorted(clocks))}")

# Parasitics of each corner
for corner in corners:
    failures = []
    names = {}
    spef_ports = set()
    design = None
    section = None
    try:
        with open(view(f"cpb_{corner}.spef")) as stream:
            for line in stream:
                if line.startswith("*D_NET"):
                    break
                if line.startswith("*DESIGN "):
                    design = line.split('"')[1]
                elif line.startswith("*NAME_MAP"):
                    section = "map"
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif section == "map" and line.startswith("*"):
                    key, value = line.split()[:2]
                    names[key] = value.replace("\\", "")
                elif section == "ports" and line.strip():
                    name = line.split()[0]
                    spef_ports.add(names.get(name, name).replace("\\", ""))
    except OSError as error:
        failures.append(f"can't be read: {error}")
    if design != "cpb":
        failures.append(f"design {design}")
    failures += [f"port {name} is missing" for name in sorted(set(ports) - spef_ports)[:6]]
    failures += [f"port {name} is not in the netlist" for name in sorted(spef_ports - set(ports))[:6]]
    report(f"SPEF at the {corner} corner", failures, f"design cpb, {len(spef_ports)} ports")

# Constraints: plain commands on the netlist's ports, with no file outside the repository
for mode in modes:
    for corner in corners:
        failures = []
        path = view(f"cpb_{mode}_{corner}.sdc")
        try:
            text = open(path).read()
        except OSError as error:
            report(f"SDC of {mode} at the {corner} corner", [f"can't be read: {error}"], "")
            continue
        commands = [line for line in text.splitlines() if line.strip() and not line.startswith("#")]
        for line in commands:
            if re.match(r"\s*source\b", line) or re.search(r"(^|\s)/\w", line):
                failures.append(f"names a file: {line[:60]}")
            if "at_mean_arrival" in line or "-reference_pin" in line or "$" in line:
                failures.append(f"not a plain constraint: {line[:60]}")
        queries = re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]", text)
        patterns = [pattern for braced, bare in queries for pattern in (braced or bare).split()]
        failures += [f"{pattern} matches no port" for pattern in sorted(set(patterns))
                     if not any(glob_match(pattern, name) for name in ports)]
        clocks = set(re.findall(r"create_clock .*\[get_ports (\w+)\]", text))
        if clocks != {"core_clk", "hclk", "stc_clk"}:
            failures.append(f"clocks on {sorted(clocks)}")
        if "set_driving_cell" not in text:
            failures.append("no driving cell")
        report(f"SDC of {mode} at the {corner} corner", failures, f"{len(commands)} commands, {len(set(patterns))} port patterns")

passed = sum(results)
print(f"check-views: {passed} passed, {len(results) - passed} failed")
sys.exit(0 if passed == len(results) else 1)
