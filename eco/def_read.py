"""Components, pins and nets of a DEF file, read as the ECO reports need them."""
import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def statements(path, section):
    """Each statement of a DEF section as one string, from its '-' to its ';'."""
    inside = False
    current = []
    with open(path) as lines:
        for line in lines:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            stripped = line.strip()
            if stripped.startswith("- ") and current:
                yield " ".join(current)
                current = []
            current.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(current)
                current = []


def components(path):
    """{instance: (master, x, y, orientation)}"""
    found = {}
    for statement in statements(path, "COMPONENTS"):
        match = COMPONENT.match(statement)
        if match:
            name, master, _, x, y, orient = match.groups()
            found[name] = (master, int(x), int(y), orient)
    return found


def pins(path):
    """{port: text of its placement and shape}"""
    found = {}
    for statement in statements(path, "PINS"):
        name = statement.split()[1]
        found[name] = re.sub(r"\s*\+ NET \S+", "", statement[statement.index("+"):])
    return found


def nets(path, use=None):
    """{net: (set of (instance, pin) connections, routing text)}, only nets of the given USE if one is given."""
    found = {}
    for statement in statements(path, "NETS"):
        if use is not None and f"+ USE {use}" not in statement:
            continue
        name = statement.split()[1]
        head, _, routing = statement.partition("+ ROUTED")
        connections = set(CONNECTION.findall(head.split("+")[0]))
        found[name] = (connections, routing)
    return found
