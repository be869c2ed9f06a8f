#!/usr/bin/env python3
"""usage: tests/views_check/check.py VIEWS_FOLDER"""
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
EDGES = ("north", "east", "south", "west")
SUPPLY_LAYER = "TopMetal1"
TOP_LAYER = "TopMetal2"

problems = []


def fail(message):
    problems.append(message)


def present(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise FileNotFoundError(f"{path} is missing or empty")


def read(path):
    present(path)
    return path.read_text()


def bits(name, high, low):
    if high is None:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# netlist ports
def netlist_ports(path):
    text = read(path)
    module = re.search(r"\bmodule\s+pim\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module pim")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            for bit in bits(name, int(high) if high else None, int(low) if low else None):
                ports[bit] = direction
    if not ports:
        raise ValueError(f"{path}: module pim declares no ports")
    return ports


# lef pins
def lef_pins(path):
    text = read(path)
    macro = re.search(r"^MACRO\s+pim\s*$(.*?)^END\s+pim\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO pim")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                values = [float(value) for value in line.rstrip(";").split()[1:5]]
                shapes.append((layer, values))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstruction_layers = set(re.findall(r"LAYER\s+(\S+)\s*;", obstructions.group(1))) if obstructions else set()
    return width, height, pins, obstruction_layers


def edges_touched(values, width, height):
    x_low, y_low, x_high, y_high = values
    found = []
    if abs(y_high - height) < 1e-6:
        found.append("north")
    if abs(x_high - width) < 1e-6:
        found.append("east")
    if abs(y_low) < 1e-6:
        found.append("south")
    if abs(x_low) < 1e-6:
        found.append("west")
    return found


# liberty pins
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s{}();:,"]+|[{}();:,]', text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return items
            name = token
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                value = tokens[position]
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                items.append(("attribute", name, value.strip('"')))
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append(("group", name, arguments, group()))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
                    items.append(("complex", name, arguments))
                else:
                    items.append(("complex", name, arguments))
            else:
                raise ValueError(f"unexpected token {name!r} near token {position}")
        return items

    return group()


def liberty_pins(path):
    items = liberty_groups(read(path))
    library = next((item for item in items if item[0] == "group" and item[1] == "library"), None)
    if library is None:
        raise ValueError(f"{path}: no library group")
    types = {}
    cell = None
    for item in library[3]:
        if item[0] == "group" and item[1] == "type":
            attributes = {entry[1]: entry[2] for entry in item[3] if entry[0] == "attribute"}
            types[item[2][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
        if item[0] == "group" and item[1] == "cell" and item[2] and item[2][0] == "pim":
            cell = item
    if cell is None:
        raise ValueError(f"{path}: no cell pim")
    pins = {}
    arcs = 0

    def attributes_of(entries):
        return {entry[1]: entry[2] for entry in entries if entry[0] == "attribute"}

    def count_arcs(entries):
        return sum(1 for entry in entries if entry[0] == "group" and entry[1] == "timing")

    for item in cell[3]:
        if item[0] != "group":
            continue
        if item[1] == "pin":
            direction = attributes_of(item[3]).get("direction")
            for name in item[2]:
                pins[name] = direction
            arcs += count_arcs(item[3])
        elif item[1] == "bus":
            bus_attributes = attributes_of(item[3])
            members = [entry for entry in item[3] if entry[0] == "group" and entry[1] == "pin"]
            for member in members:
                direction = attributes_of(member[3]).get("direction", bus_attributes.get("direction"))
                for name in member[2]:
                    pins[name] = direction
                arcs += count_arcs(member[3])
            if not members:
                high, low = types[bus_attributes["bus_type"]]
                for bit in bits(item[2][0], high, low):
                    pins[bit] = bus_attributes.get("direction")
            arcs += count_arcs(item[3])
    return pins, arcs


# pin order file
def pin_order(path):
    rows = {}
    order = {edge: [] for edge in EDGES}
    last_edge = -1
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or fields[0] not in EDGES:
            raise ValueError(f"{path}:{number}: cannot read {line!r}")
        edge, name, layer = fields[:3]
        x, y = float(fields[3]), float(fields[4])
        if EDGES.index(edge) < last_edge:
            fail(f"pin order: {name} on {edge} comes after the {EDGES[last_edge]} edge")
        last_edge = EDGES.index(edge)
        if name in rows:
            fail(f"pin order: {name} is listed twice")
        rows[name] = (edge, layer, x, y)
        order[edge].append((x if edge in ("north", "south") else y, name))
    for edge, entries in order.items():
        positions = [position for position, name in entries]
        if positions != sorted(positions):
            fail(f"pin order: the {edge} edge is not in order of position")
    return rows


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1])
        return 2
    folder = Path(sys.argv[1])
    try:
        ports = netlist_ports(folder / "pim.v")
        power_ports = netlist_ports(folder / "pim_power.v")
        width, height, pins, obstruction_layers = lef_pins(folder / "pim.lef")
        order = pin_order(folder / "pim.pins")
        libraries = {corner: liberty_pins(folder / f"pim_{corner}.lib") for corner in CORNERS}
        for name in ["pim.gds", "func.sdc", "shift.sdc"] + [f"pim_{corner}.spef" for corner in CORNERS]:
            present(folder / name)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL views_check: {error}")
        return 1

    # netlists
    supplies = {"VDD": "inout", "VSS": "inout"}
    expected = {**ports, **supplies}
    for name in sorted(set(expected) | set(power_ports)):
        if expected.get(name) != power_ports.get(name):
            fail(f"netlists: {name} is {power_ports.get(name)} in pim_power.v, expected {expected.get(name)}")

    # lef against the netlist
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name, direction in sorted(ports.items()):
        if name not in signal_pins:
            fail(f"lef: no pin {name}")
        elif signal_pins[name]["direction"] != direction:
            fail(f"lef: {name} is {signal_pins[name]['direction']}, the netlist has {direction}")
    for name in sorted(set(signal_pins) - set(ports)):
        fail(f"lef: pin {name} is no port of the netlist")

    # supplies
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            fail(f"lef: no {use.lower()} pin {net}")
            continue
        layers = {layer for layer, values in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            fail(f"lef: {net} has shapes on {sorted(layers)}, expected {SUPPLY_LAYER} alone")
    if TOP_LAYER in obstruction_layers or any(
            layer == TOP_LAYER for pin in pins.values() for layer, values in pin["shapes"]):
        fail(f"lef: {TOP_LAYER} is used, but it is left to the top")

    # lef pins on the edges of the pin order file
    for name, pin in sorted(signal_pins.items()):
        if name not in order:
            fail(f"pin order: no entry for {name}")
            continue
        edge, layer, x, y = order[name]
        if len(pin["shapes"]) != 1:
            fail(f"lef: {name} has {len(pin['shapes'])} shapes, expected 1")
            continue
        shape_layer, values = pin["shapes"][0]
        touched = edges_touched(values, width, height)
        if touched != [edge]:
            fail(f"lef: {name} lies on {touched or 'no edge'}, the pin order file gives {edge}")
        if shape_layer != layer:
            fail(f"lef: {name} is on {shape_layer}, the pin order file gives {layer}")
        if not (values[0] - 1e-3 <= x <= values[2] + 1e-3 and values[1] - 1e-3 <= y <= values[3] + 1e-3):
            fail(f"lef: {name} does not cover the pin order file's position ({x}, {y})")
    for name in sorted(set(order) - set(signal_pins)):
        fail(f"pin order: {name} is no pin of the lef")

    # liberty against the netlist
    for corner, (library_pins, arcs) in libraries.items():
        for name, direction in sorted(ports.items()):
            if name not in library_pins:
                fail(f"liberty {corner}: no pin {name}")
            elif library_pins[name] != direction:
                fail(f"liberty {corner}: {name} is {library_pins[name]}, the netlist has {direction}")
        for name in sorted(set(library_pins) - set(ports)):
            fail(f"liberty {corner}: pin {name} is no port of the netlist")
        if arcs == 0:
            fail(f"liberty {corner}: no timing arcs")

    if problems:
        for problem in problems[:40]:
            print(f"FAIL views_check: {problem}")
        if len(problems) > 40:
            print(f"FAIL views_check: {len(problems) - 40} more")
        return 1

    counts = {edge: 0 for edge in EDGES}
    for edge, layer, x, y in order.values():
        counts[edge] += 1
    print(f"ports {len(ports)}, lef {width} x {height} um, "
          + ", ".join(f"{edge} {count}" for edge, count in counts.items()))
    print("liberty arcs " + ", ".join(f"{corner} {libraries[corner][1]}" for corner in CORNERS))
    print("PASS views_check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
