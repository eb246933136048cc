"""Pin table of doc/plan.rst and the LEF, DEF, Liberty and Verilog readers that the view scripts share."""

import re

EDGES = ("west", "east", "north", "south")


def list_tables(text):
    """Rows of every list-table in an RST text, each row a list of cell texts."""
    tables = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        if not lines[index].startswith(".. list-table::"):
            index += 1
            continue
        index += 1
        rows = []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            line = lines[index].strip()
            if line.startswith("* - "):
                rows.append([line[4:]])
            elif line.startswith("- ") and rows:
                rows[-1].append(line[2:])
            elif line and rows and not line.startswith(":"):
                rows[-1][-1] += " " + line
            index += 1
        tables.append(rows)
    return tables


def plan_pin_rows(plan_path):
    """Rows (edge, span, names) of the plan's pin table, and the pin layer of each edge."""
    text = open(plan_path).read()
    layers = re.search(r"Pins stand on (M\d) on the west and east edges and on (M\d) on the north and south edges",
                       re.sub(r"\s+", " ", text))
    if not layers:
        raise ValueError(f"{plan_path}: no sentence that gives the pin layers")
    edge_layer = {"west": layers.group(1), "east": layers.group(1),
                  "north": layers.group(2), "south": layers.group(2)}
    for table in list_tables(text):
        if table and table[0] == ["Edge", "Span", "Pins, in order"]:
            rows = []
            for edge, span, pins in table[1:]:
                rows.append((edge.lower(), span, pins))
            return rows, edge_layer
    raise ValueError(f"{plan_path}: no pin table with the columns Edge, Span and Pins, in order")


def expand_names(pins_text, widths):
    """Port bits of one row in order. A bus goes in ascending bit order, and NAME[i] repeats over 'chains A to B'."""
    names = re.findall(r"``([^`]+)``", pins_text)
    indexed = [name for name in names if name.endswith("[i]")]
    bits = []
    if indexed:
        chains = re.search(r"chains (\d+) to (\d+)", pins_text)
        if not chains:
            raise ValueError(f"no chain range for {indexed} in '{pins_text}'")
        for name in names:
            if name not in indexed:
                bits.append(name)
        for chain in range(int(chains.group(1)), int(chains.group(2)) + 1):
            bits += [name.replace("[i]", f"[{chain}]") for name in indexed]
        return bits
    for name in names:
        if name in widths and widths[name] > 1:
            bits += [f"{name}[{bit}]" for bit in range(widths[name])]
        else:
            bits.append(name)
    return bits


def team_order(plan_path, widths):
    """Every signal pin in the order of the plan's pin table."""
    rows, _ = plan_pin_rows(plan_path)
    order = []
    for _, _, pins in rows:
        order += expand_names(pins, widths)
    return order


def widths_of(names):
    """Bus widths from a set of bit names such as in_data[5]."""
    widths = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
        else:
            widths.setdefault(name, 1)
    return widths


def read_lef(path):
    """Size, pins (direction, use, shapes) and obstruction layers of the one macro in a LEF."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    macro = {"name": re.search(r"^MACRO\s+(\S+)", text, re.M).group(1),
             "size": (float(size.group(1)), float(size.group(2))), "pins": {}, "order": [], "obstructions": []}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        macro["pins"][name] = {"direction": direction.group(1).lower() if direction else None,
                               "use": use.group(1).lower() if use else "signal", "shapes": shapes}
        macro["order"].append(name)
    obstructions = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.M | re.S)
    if obstructions:
        macro["obstructions"] = re.findall(r"LAYER\s+(\S+)\s*;", obstructions.group(1))
    return macro


def read_def_pins(path):
    """Die size and pins (direction, shapes in microns) of a DEF, read up to the end of its PINS section."""
    pins = {}
    units = 1000.0
    die = None
    section = []
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                section.append(line)
    for block in re.split(r"^\s+- ", "".join(section), flags=re.M)[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        use = re.search(r"\+ USE (\w+)", block)
        shapes = []
        # A pin may have several ports, each with its shapes and then its placement
        for port in re.split(r"\+ PORT", block)[1:] or [block]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            if place.group(3) != "N":
                raise ValueError(f"{path}: pin {name} has orientation {place.group(3)}, which this reader does not turn")
            x0, y0 = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \w+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, (round((x0 + int(x1)) / units, 3), round((y0 + int(y1)) / units, 3),
                                       round((x0 + int(x2)) / units, 3), round((y0 + int(y2)) / units, 3))))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1).lower() if use else "signal", "shapes": shapes}
    return die, pins


def read_liberty_pins(path):
    """Cell name and the direction of every pin bit of the one cell in a Liberty file, with its clock pins."""
    text = open(path).read()
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    body = text[cell.end():]
    pins = {}
    clocks = set()
    for match in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;(\s*clock\s*:\s*true)?',
                             body):
        pins[match.group(1)] = match.group(2)
        if match.group(3):
            clocks.add(match.group(1))
    return cell.group(1), pins, clocks


def read_verilog_ports(path, module="cpb"):
    """Direction of every port bit of one module in a Verilog netlist."""
    ports = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["module", module] or line.startswith(f"module {module}("):
                inside = True
            elif not inside:
                continue
            elif words[:1] == ["endmodule"]:
                break
            elif words[:1] and words[0] in ("input", "output", "inout"):
                declaration = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*);", line)
                direction, high, low, names = declaration.groups()
                for name in (name.strip() for name in names.split(",")):
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = direction
            elif words[:1] in (["wire"], ["assign"]) or ("(" in line and "." in line):
                break
    return ports


def side_of(shape, size, tolerance=0.1):
    """Edge of the die that a pin shape touches."""
    _, (x1, y1, x2, y2) = shape
    width, height = size
    if x1 <= tolerance:
        return "west"
    if x2 >= width - tolerance:
        return "east"
    if y1 <= tolerance:
        return "south"
    if y2 >= height - tolerance:
        return "north"
    return None


def along(shape, edge):
    """Position of a pin shape's centre along its edge: y on the west and east edges, x on the others."""
    _, (x1, y1, x2, y2) = shape
    return (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
