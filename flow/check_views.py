#!/usr/bin/env python3
# =============================================================================
# check_views.py : hand-off views of crw against RTL and block
# =============================================================================

import argparse
import bisect
import filecmp
import os
import re
import sys

# A model is read against the block's own timing with the SDC's derates,
# which the models carry. The tolerance covers rounding in the model and in
# the port timing. Clock to output is the latest arrival in the SS model and
# the earliest in the FF one, read as OpenSTA reads it at the top.
TOLERANCE_PS   = 2.0
OUTPUT_SIDE    = {"ss": "output_max", "ff": "output_min"}

OBS_LAYERS     = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
SUPPLY_LAYER   = "M9"
EDGE_MARGIN_UM = 1.0
GRID           = (120, 60)

failures = []


def result(item, ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
    if not ok:
        failures.append(item)


# =============================================================================
# Readers
# =============================================================================
def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise RuntimeError(f"{path} is missing or empty")
    with open(path) as handle:
        return handle.read()


def verilog_ports(path, module):
    """{name: (direction, msb, lsb)} of a module, ANSI or port-list style."""
    text = read_text(path)
    start = re.search(r"\bmodule\s+" + module + r"\s*\(", text)
    if not start:
        raise RuntimeError(f"no module {module} in {path}")
    end = text.find("endmodule", start.end())
    body = re.sub(r"//[^\n]*", "", text[start.end():end])
    ports = {}
    declaration = re.compile(
        r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)")
    for match in declaration.finditer(body):
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = (direction, None, None)
        else:
            ports[name] = (direction, int(msb), int(lsb))
    if not ports:
        raise RuntimeError(f"no ports of {module} read from {path}")
    return ports


def group_bits(bits):
    """{bit name: direction} to {port: (direction, msb, lsb)}, or an error text."""
    grouped = {}
    for bit, direction in bits.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        grouped.setdefault(name, []).append((index, direction))
    ports = {}
    for name, members in grouped.items():
        directions = {direction for _, direction in members}
        indices = sorted(index for index, _ in members)
        if len(directions) != 1:
            ports[name] = ("mixed", None, None)
        elif indices == [None]:
            ports[name] = (directions.pop(), None, None)
        elif None in indices or indices != list(range(indices[0], indices[-1] + 1)):
            ports[name] = (directions.pop(), "gap", len(indices))
        else:
            ports[name] = (directions.pop(), indices[-1], indices[0])
    return ports


def read_lef(path, macro):
    text = read_text(path)
    start = re.search(r"^MACRO\s+" + macro + r"\s*$", text, re.M)
    if not start:
        raise RuntimeError(f"no MACRO {macro} in {path}")
    lines = text[start.end():].splitlines()
    lef = {"size": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    for raw in lines:
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        if words[0] == "SIZE" and pin is None and not in_obs:
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            lef["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in lef["pins"]:
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                lef["obs"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
    if lef["size"] is None:
        raise RuntimeError(f"no SIZE for {macro} in {path}")
    return lef


def read_liberty(path, cell):
    """Types, and the cell's pins: direction and timing groups."""
    text = read_text(path)
    group_start = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$")
    simple = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
    complex_attribute = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;?\s*$')
    stack = []
    types = {}
    pins = {}
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("/*") or line.startswith("//"):
            continue
        match = group_start.match(line)
        if match:
            kind, argument = match.group(1), match.group(2).strip().strip('"')
            node = {"kind": kind, "name": argument, "attributes": {}, "children": []}
            if stack:
                stack[-1]["children"].append(node)
            stack.append(node)
            continue
        if line == "}":
            if not stack:
                raise RuntimeError(f"{path}:{number}: unbalanced brace")
            node = stack.pop()
            if not stack:
                root = node
            continue
        match = simple.match(line)
        if match and stack:
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip().strip('"')
            continue
        match = complex_attribute.match(line)
        if match and stack:
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip()
            continue
        raise RuntimeError(f"{path}:{number}: unread line '{line}'")
    if stack:
        raise RuntimeError(f"{path}: unclosed group {stack[-1]['kind']}")

    for node in root["children"]:
        if node["kind"] == "type":
            attributes = node["attributes"]
            types[node["name"]] = (int(attributes["bit_from"]), int(attributes["bit_to"]),
                                   int(attributes["bit_width"]))
    cells = [node for node in root["children"] if node["kind"] == "cell" and node["name"] == cell]
    if len(cells) != 1:
        raise RuntimeError(f"{path}: expected one cell {cell}, found {len(cells)}")

    def add_pin(node, direction):
        attributes = node["attributes"]
        pins[node["name"]] = {
            "direction": attributes.get("direction", direction),
            "capacitance": float(attributes.get("capacitance", 0.0)),
            "timing": [child for child in node["children"] if child["kind"] == "timing"],
        }

    buses = {}
    for node in cells[0]["children"]:
        if node["kind"] == "pin":
            add_pin(node, None)
        elif node["kind"] == "bus":
            bus_type = node["attributes"].get("bus_type")
            if bus_type not in types:
                raise RuntimeError(f"{path}: bus {node['name']} has unknown type {bus_type}")
            buses[node["name"]] = (node["attributes"].get("direction"), types[bus_type])
            for child in node["children"]:
                if child["kind"] == "pin":
                    add_pin(child, node["attributes"].get("direction"))
    return {"pins": pins, "buses": buses, "area": cells[0]["attributes"].get("area")}


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def liberty_value(timing, table, load):
    """Scalar value, or a load table read linearly at load."""
    tables = [child for child in timing["children"] if child["kind"] == table]
    if len(tables) != 1:
        return None
    attributes = tables[0]["attributes"]
    values = numbers(attributes["values"])
    if "index_1" not in attributes:
        return values[0] if len(values) == 1 else None
    index = numbers(attributes["index_1"])
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_reference(path):
    reference = {"die": None, "keepout": {}, "pins": {}, "timing": [], "latency": []}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "die":
            reference["die"] = tuple(float(value) for value in words[1:5])
        elif words[0] == "keepout":
            reference["keepout"][words[1]] = tuple(float(value) for value in words[2:6])
        elif words[0] == "pin":
            reference["pins"].setdefault(words[1], []).append(
                (words[2], words[3], tuple(float(value) for value in words[4:8])))
        elif words[0] == "timing" and len(words) == 7:
            reference["timing"].append(words[1:])
        elif words[0] == "latency" and len(words) == 6:
            reference["latency"].append(words[1:])
        else:
            raise RuntimeError(f"{path}:{number}: unread line '{line}'")
    if reference["die"] is None:
        raise RuntimeError(f"{path}: no die line")
    if not reference["timing"] or not reference["latency"]:
        raise RuntimeError(f"{path}: no port timing or no clock latency")
    return reference


def read_cell_pins(paths):
    """{cell: {pin: direction}} of the kit's LEF macros, bus pins also by name."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for raw in read_text(path).splitlines():
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], {})
            elif words[0] == "PIN" and cell is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                direction = words[1].lower()
                cell[pin] = direction
                cell.setdefault(re.sub(r"\[\d+\]$", "", pin), direction)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not cells:
        raise RuntimeError(f"no cells read from {', '.join(paths)}")
    return cells


NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def netlist_nets(path, top, cells):
    """Net bits of the top module that cells read and that something drives."""
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    tokens = NETLIST_TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise RuntimeError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise RuntimeError(f"{path}: '{expected}' expected, '{token}' found")
        position += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    ranges = {}

    def expand(net, high, low):
        step = 1 if low >= high else -1
        return [f"{net}[{index}]" for index in range(high, low + step, step)]

    def bits():
        """Net bits of one expression, constants left out."""
        token = take()
        if token == "{":
            found = bits()
            while take() == ",":
                found += bits()
            if tokens[position - 1] != "}":
                raise RuntimeError(f"{path}: unread concatenation near '{tokens[position - 1]}'")
            return found
        if re.fullmatch(r"\d*'.*|\d+", token):
            return []
        net = name(token)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            high = int(take())
            low = high
            if tokens[position] == ":":
                take(":")
                low = int(take())
            take("]")
            return expand(net, high, low)
        if net in ranges:
            return expand(net, *ranges[net])
        return [net]

    drivers = set()
    readers = {}
    instances = 0
    in_top = False
    while position < len(tokens):
        token = take()
        if token == "module":
            module = name(take())
            if module != top:
                raise RuntimeError(f"{path}: module {module} besides {top}; only a flat netlist is read")
            in_top = True
            while take() != ";":
                pass
        elif token == "endmodule":
            in_top = False
        elif not in_top:
            raise RuntimeError(f"{path}: '{token}' outside module {top}")
        elif token in ("input", "output", "inout", "wire"):
            declared = []
            span = None
            while True:
                item = take()
                if item == ";":
                    break
                if item == "[":
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    span = (high, low)
                elif item != ",":
                    declared.append(name(item))
            for net in declared:
                if span is not None:
                    ranges[net] = span
                declared_bits = expand(net, *span) if span else [net]
                if token in ("input", "inout"):
                    drivers.update(declared_bits)
                if token in ("output", "inout"):
                    for bit in declared_bits:
                        readers.setdefault(bit, f"output port {net}")
        elif token == "assign":
            targets = bits()
            take("=")
            sources = bits()
            take(";")
            drivers.update(targets)
            for bit in sources:
                readers.setdefault(bit, f"assign to {targets[0] if targets else 'a constant'}")
        else:
            master = name(token)
            if master not in cells:
                raise RuntimeError(f"{path}: cell {master} is in no LEF given")
            instance = name(take())
            take("(")
            instances += 1
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                connected = [] if tokens[position] == ")" else bits()
                take(")")
                if tokens[position] == ",":
                    take(",")
                direction = cells[master].get(pin)
                if direction is None:
                    raise RuntimeError(f"{path}: {master} has no pin {pin} ({instance})")
                if direction in ("output", "inout"):
                    drivers.update(connected)
                if direction in ("input", "inout"):
                    for bit in connected:
                        readers.setdefault(bit, f"{instance}/{pin}")
            take(")")
            take(";")
    if instances == 0:
        raise RuntimeError(f"{path}: no instances in module {top}")
    return instances, drivers, readers


def sdc_load(path):
    loads = re.findall(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", read_text(path), re.M)
    if len(loads) != 1:
        raise RuntimeError(f"{path}: expected one set_load on all outputs")
    return float(loads[0])


# =============================================================================
# Checks
# =============================================================================
def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def describe(port):
    direction, msb, lsb = port
    return direction if msb is None else f"{direction} [{msb}:{lsb}]"


def compare_ports(item, rtl, view):
    missing = sorted(set(rtl) - set(view))
    extra = sorted(set(view) - set(rtl))
    differ = sorted(name for name in set(rtl) & set(view) if rtl[name] != view[name])
    text = f"{len(view)} ports against {len(rtl)} in the RTL"
    if missing:
        text += f"; missing {', '.join(missing[:5])}"
    if extra:
        text += f"; extra {', '.join(extra[:5])}"
    for name in differ[:5]:
        text += f"; {name} is {describe(view[name])}, RTL {describe(rtl[name])}"
    result(item, not (missing or extra or differ), text)


def check_lef(lef, reference):
    x0, y0, x1, y1 = reference["die"]
    width, height = x1 - x0, y1 - y0
    result("lef-size", abs(lef["size"][0] - width) < 5e-4 and abs(lef["size"][1] - height) < 5e-4,
           f"SIZE {lef['size'][0]} BY {lef['size'][1]}, die {width:.3f} x {height:.3f} um")

    # Signal pins where the database has them
    moved = []
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = sorted((layer, rect) for _, layer, rect in reference["pins"].get(name, []))
        drawn = sorted(pin["shapes"])
        same = len(expected) == len(drawn) and all(
            a[0] == b[0] and all(abs(p - q) < 5e-4 for p, q in zip(a[1], b[1]))
            for a, b in zip(expected, drawn))
        if not same:
            moved.append(name)
    result("lef-pins", not moved,
           f"{len(lef['pins'])} pins, {len(moved)} not on the database's layer and shape"
           + (f" ({', '.join(moved[:5])})" if moved else ""))

    # Supply pins on the top layer only
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    layers = {layer for pin in supplies.values() for layer, _ in pin["shapes"]}
    uses = sorted(pin["use"] for pin in supplies.values())
    result("lef-supply", uses == ["GROUND", "POWER"] and layers == {SUPPLY_LAYER},
           f"supply pins {', '.join(sorted(supplies))} on {', '.join(sorted(layers)) or 'no layer'}")

    # Obstructions: every layer covered, the keep-out open below M5, pins clear
    keepout = reference["keepout"].get("M1")
    if keepout is None:
        result("lef-obs", False, "the database has no keep-out obstruction on M1")
        return
    problems = []
    for layer in OBS_LAYERS:
        rects = lef["obs"].get(layer, [])
        if not rects:
            problems.append(f"no OBS on {layer}")
            continue
        if layer in KEEPOUT_LAYERS and any(overlaps(rect, keepout) for rect in rects):
            problems.append(f"OBS on {layer} inside the keep-out")
        open_points = 0
        for i in range(GRID[0]):
            x = x0 + EDGE_MARGIN_UM + (width - 2 * EDGE_MARGIN_UM) * (i + 0.5) / GRID[0]
            for j in range(GRID[1]):
                y = y0 + EDGE_MARGIN_UM + (height - 2 * EDGE_MARGIN_UM) * (j + 0.5) / GRID[1]
                inside = keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]
                if layer in KEEPOUT_LAYERS and inside:
                    continue
                if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                    open_points += 1
        if open_points:
            problems.append(f"{open_points} open points on {layer}")
        for name, pin in lef["pins"].items():
            for pin_layer, rect in pin["shapes"]:
                if pin_layer == layer and any(overlaps(rect, obs) for obs in rects):
                    problems.append(f"OBS over pin {name} on {layer}")
    # M8 keeps room between its straps for the top's routes
    if any(rect[0] <= x0 and rect[1] <= y0 and rect[2] >= x1 and rect[3] >= y1
           for rect in lef["obs"].get("M8", [])):
        problems.append("OBS over the whole die on M8")
    if SUPPLY_LAYER in lef["obs"]:
        problems.append(f"OBS on {SUPPLY_LAYER}")
    result("lef-obs", not problems,
           f"{', '.join(OBS_LAYERS)} covered on a {GRID[0]} x {GRID[1]} grid, keep-out "
           f"{keepout[0]:g} {keepout[1]:g} {keepout[2]:g} {keepout[3]:g} open on {', '.join(KEEPOUT_LAYERS)}"
           + (f"; {'; '.join(problems[:5])}" if problems else ""))


def liberty_ports(liberty):
    ports = {}
    scalars = {name: pin["direction"] for name, pin in liberty["pins"].items() if "[" not in name}
    for name, direction in scalars.items():
        ports[name] = (direction, None, None)
    bits = {name: pin["direction"] for name, pin in liberty["pins"].items() if "[" in name}
    for name, port in group_bits(bits).items():
        ports[name] = port
    for name, (direction, (bit_from, bit_to, bit_width)) in liberty["buses"].items():
        members = ports.get(name)
        if members != (direction, bit_from, bit_to) or abs(bit_from - bit_to) + 1 != bit_width:
            ports[name] = ("bus type differs", bit_from, bit_to)
    return ports


def check_timing(corner, liberty, reference, load):
    kinds = {"setup": ("setup_rising", "constraint"), "hold": ("hold_rising", "constraint"),
             "output_max": ("rising_edge", "cell"), "output_min": ("rising_edge", "cell")}
    compared = []
    problems = []
    beyond = []

    def compare(where, model, block, optimistic):
        difference = model - block
        compared.append((abs(difference), where))
        if abs(difference) > TOLERANCE_PS:
            side = "optimistic" if difference * optimistic > 0 else "pessimistic"
            beyond.append((abs(difference), f"{where}: model {model:.1f}, block {block:.1f} ps, "
                                            f"{abs(difference):.1f} ps {side}"))

    # Setup, hold and clock to output at the sampled ports
    for name, direction, kind, transition, clock, value in reference["timing"]:
        if kind.startswith("output") and kind != OUTPUT_SIDE[corner]:
            continue
        where = f"{name} {kind} {transition}"
        if value == "none":
            problems.append(f"{where}: no path in the block")
            continue
        timing_type, table = kinds[kind]
        pin = liberty["pins"].get(name)
        arcs = [] if pin is None else [t for t in pin["timing"]
                                       if t["attributes"].get("timing_type") == timing_type
                                       and t["attributes"].get("related_pin") == clock]
        # OpenSTA reads a clock to output table at the pin's own capacitance
        # plus the load
        if len(arcs) != 1:
            model = None
        elif table == "constraint":
            model = liberty_value(arcs[0], f"{transition}_constraint", 0.0)
        else:
            model = liberty_value(arcs[0], f"cell_{transition}", pin["capacitance"] + load)
        if model is None:
            problems.append(f"{where}: no {timing_type} arc to {clock}")
            continue
        # A smaller setup, hold or latest output arrival, or a larger earliest
        # one, is optimistic
        compare(where, model, float(value), 1 if kind == "output_min" else -1)

    # Clock tree latency, by edge at the clock port and at the registers
    for port, column, source_edge, end_edge, value in reference["latency"]:
        where = f"{port} {column}_clock_tree_path {source_edge} to {end_edge}"
        sense = "positive_unate" if source_edge == end_edge else "negative_unate"
        pin = liberty["pins"].get(port)
        arcs = [] if pin is None else [t for t in pin["timing"]
                                       if t["attributes"].get("timing_type") == f"{column}_clock_tree_path"
                                       and t["attributes"].get("timing_sense", "positive_unate") == sense]
        model = liberty_value(arcs[0], f"cell_{end_edge}", load) if len(arcs) == 1 else None
        if model is None:
            problems.append(f"{where}: no arc in the model")
            continue
        compare(where, model, float(value), 1 if column == "min" else -1)

    worst, where = max(compared) if compared else (0.0, "")
    text = (f"{len(compared)} values at {len(set(t[0] for t in reference['timing']))} ports and "
            f"{len(set(t[0] for t in reference['latency']))} clocks, worst difference {worst:.2f} ps"
            + (f" ({where})" if compared else "")
            + f" against the block with its derates (tolerance {TOLERANCE_PS:g} ps, "
              f"outputs at their own capacitance and {load:g} fF)")
    if not compared:
        problems.append("nothing compared")
    if beyond:
        problems.append(f"{len(beyond)} of them beyond the tolerance, largest first: "
                        + "; ".join(line for _, line in sorted(beyond, reverse=True)[:4]))
    result(f"liberty-timing-{corner}", not problems,
           text + (f"; {'; '.join(problems[:6])}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", default="crw")
    parser.add_argument("--sdc", required=True, help="view SDC, for the output load")
    parser.add_argument("--reference", required=True, nargs=2, metavar=("SS", "FF"),
                        help="port timing of the block at SS and FF")
    parser.add_argument("--cell-lefs", required=True, nargs="+",
                        help="LEF of the kit's cells and macros, for pin directions")
    arguments = parser.parse_args()
    views = arguments.views
    top = arguments.top

    rtl = verilog_ports(arguments.rtl, top)
    reference = {"ss": read_reference(arguments.reference[0]),
                 "ff": read_reference(arguments.reference[1])}
    load = sdc_load(arguments.sdc)

    # Files
    names = [f"{top}.gds", f"{top}.lef", f"{top}_ss.lib", f"{top}_ff.lib", f"{top}.v",
             f"{top}_physical.v", f"{top}_ss.spef", f"{top}_ff.spef",
             f"{top}_func.sdc", f"{top}_shift.sdc", f"{top}_bist.sdc"]
    missing = [name for name in names
               if not os.path.isfile(os.path.join(views, name)) or os.path.getsize(os.path.join(views, name)) == 0]
    result("files", not missing, f"{len(names) - len(missing)} of {len(names)} views present"
           + (f"; missing {', '.join(missing)}" if missing else ""))

    # LEF
    lef = read_lef(os.path.join(views, f"{top}.lef"), top)
    lef_bits = {name: pin["direction"] for name, pin in lef["pins"].items()
                if pin["use"] not in ("POWER", "GROUND")}
    compare_ports("lef-ports", rtl, group_bits(lef_bits))
    check_lef(lef, reference["ss"])

    # Liberty
    for corner in ("ss", "ff"):
        liberty = read_liberty(os.path.join(views, f"{top}_{corner}.lib"), top)
        compare_ports(f"liberty-ports-{corner}", rtl, liberty_ports(liberty))
        check_timing(corner, liberty, reference[corner], load)

    # Netlists. Every net that a cell reads must be driven, also in the
    # netlist without physical-only cells, which keeps the tie cells.
    cells = read_cell_pins(arguments.cell_lefs)
    for name in (f"{top}.v", f"{top}_physical.v"):
        path = os.path.join(views, name)
        compare_ports(f"netlist-ports {name}", rtl, verilog_ports(path, top))
        instances, drivers, readers = netlist_nets(path, top, cells)
        undriven = sorted(bit for bit in readers if bit not in drivers)
        result(f"netlist-driven {name}", not undriven,
               f"{instances} instances, {len(readers)} nets read, {len(undriven)} of them undriven"
               + (f"; {', '.join(f'{bit} read by {readers[bit]}' for bit in undriven[:5])}" if undriven else ""))

    # Parasitics
    same = filecmp.cmp(os.path.join(views, f"{top}_ss.spef"), os.path.join(views, f"{top}_ff.spef"), shallow=False)
    print(f"NOTE spef: the SS and FF files are {'one' if same else 'two different'} extraction{'' if same else 's'}")

    print(f"check_views: {'FAIL' if failures else 'PASS'} ({len(failures)} failed: {', '.join(failures)})"
          if failures else "check_views: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL check_views: {error}")
        print("check_views: FAIL (the check could not run)")
        sys.exit(1)
