#!/usr/bin/env python3
# =============================================================================
# eco_cones.py : fan-in cones of the ECO registers
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def cell_class(master):
    match = re.match(r"^(.*?)x(p?\d+)[a-z]*_ASAP7_75t_\w+$", master)
    if not match:
        raise ValueError(f"unparsed cell name {master}")
    return match.group(1)


def is_output(pin):
    return pin in OUTPUT_PINS or re.match(r"^\w+_out(\[\d+\])?$", pin) is not None


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_tie(master):
    return master.startswith("TIE")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = set()
        current = None
        with open(path) as source:
            for line in source:
                if current is not None:
                    if line.strip() == ");":
                        self.add(*current)
                        current = None
                        continue
                    match = CONNECTION.match(line)
                    if not match:
                        raise ValueError(f"{path}: unparsed connection: {line.strip()}")
                    pin, value = match.group(1), match.group(2).strip()
                    if value.startswith("{"):
                        bits = [unescape(bit) for bit in value.strip("{} ").split(" , ")]
                        for index, bit in enumerate(bits):
                            current[2][f"{pin}[{len(bits) - 1 - index}]"] = bit
                    else:
                        current[2][pin] = unescape(value)
                    continue
                words = line.split()
                if words and words[0] in ("input", "output"):
                    for word in " ".join(words[1:]).rstrip(";").split(","):
                        name = unescape(word.split()[-1]) if word.strip() else ""
                        if name:
                            self.ports.add(name)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = (match.group(1), unescape(match.group(2)), {})
        if current is not None:
            raise ValueError(f"{path}: instance {current[1]} not closed")

    def add(self, master, name, pins):
        self.cells[name] = (master, pins)
        outputs = [pin for pin in pins if is_output(pin)]
        if not outputs:
            raise ValueError(f"cell {name} ({master}) has no known output pin")
        for pin, net in pins.items():
            if is_output(pin):
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def register(self, base_name):
        found = [name for name, (master, _) in self.cells.items()
                 if is_register(master) and name.split("$")[0] == base_name]
        if len(found) != 1:
            raise ValueError(f"register {base_name}: {len(found)} matches in the netlist")
        return found[0]


# -----------------------------------------------------------------------------
# Structural signatures
# -----------------------------------------------------------------------------
# A net's signature is its leaf (register output, port or constant) or its
# driving gate's class with the signatures of its inputs by pin. Equal
# signatures in two netlists are the same logic.
class Signatures:
    table = {}

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def intern(self, key):
        return Signatures.table.setdefault(key, len(Signatures.table))

    def leaf(self, net):
        if re.fullmatch(r"\d+'b[01]", net):
            return ("const", net[-1])
        if net not in self.netlist.driver:
            if net in self.netlist.ports or re.sub(r"\[\d+\]$", "", net) in self.netlist.ports:
                return ("port", net)
            raise ValueError(f"net {net} has no driver")
        name, pin = self.netlist.driver[net]
        master = self.netlist.cells[name][0]
        if is_tie(master):
            return ("const", "1" if master.startswith("TIEHI") else "0")
        if is_register(master) or master.startswith(("fake", "ICG")):
            return ("register", name.split("$")[0], pin)
        return None

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = self.intern(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            master, pins = self.netlist.cells[name]
            inputs = [(p, n) for p, n in sorted(pins.items()) if not is_output(p)]
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if cell_class(master) == "BUF":
                self.memo[top] = self.memo[inputs[0][1]]
            else:
                self.memo[top] = self.intern((cell_class(master), pin,
                                              tuple((p, self.memo[n]) for p, n in inputs)))
            stack.pop()
        return self.memo[net]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="register table of the ECO")
    parser.add_argument("--database", required=True, help="instances of the routed database")
    parser.add_argument("--output", required=True, help="Tcl data for eco_patch.tcl")
    args = parser.parse_args()

    base = Netlist(args.base)
    new = Netlist(args.new)
    database = {}
    with open(args.database) as source:
        for line in source:
            name, master = line.rstrip("\n").rsplit(" ", 1)
            database[name.replace("\\[", "[").replace("\\]", "]")] = master

    # Registers by their RTL name. Yosys appends the cell type it inferred
    # ($_SDFFE_PN0P_), which can change with the logic in front of the
    # register, so a register is found by the name before the '$'.
    registers_by_name = {}
    for name, master in database.items():
        if is_register(master):
            registers_by_name.setdefault(name.split("$")[0], []).append(name)
    for name, found in registers_by_name.items():
        if len(found) != 1:
            raise ValueError(f"register {name} is {len(found)} instances in the database")

    def in_database(register):
        found = registers_by_name.get(register.split("$")[0])
        return found[0] if found else None

    # Registers of the ECO
    registers = []
    with open(args.registers) as source:
        for line in source:
            line = line.split("#")[0].strip()
            if not line:
                continue
            name, kind, neighbour = line.split()
            if kind not in ("new", "changed"):
                raise ValueError(f"register {name}: kind {kind}")
            instance = new.register(name)
            if kind == "changed" and in_database(instance) is None:
                raise ValueError(f"changed register {instance} is not in the database")
            if kind == "new" and in_database(instance) is not None:
                raise ValueError(f"new register {instance} is already in the database")
            neighbour = in_database(new.register(neighbour))
            if neighbour is None:
                raise ValueError(f"register {name}: its neighbour is not in the database")
            registers.append((instance, kind, neighbour))
    new_flops = {instance for instance, kind, _ in registers if kind == "new"}

    # Every register of the patched netlist but the new ones must be in the
    # database under its name
    for name, (master, _) in new.cells.items():
        if is_register(master) and name not in new_flops and in_database(name) is None:
            raise ValueError(f"register {name} of the patched netlist is not in the database")

    # Base gates by signature, kept only where the database still has them
    base_signatures = Signatures(base)
    by_signature = {}
    for net, (name, pin) in base.driver.items():
        master = base.cells[name][0]
        if is_register(master) or is_tie(master) or master.startswith(("fake", "ICG")):
            continue
        if name not in database or cell_class(database[name]) != cell_class(master):
            continue
        by_signature.setdefault(base_signatures.of(net), (name, pin))

    # Cones: copy each gate that the base lacks, reuse the rest
    new_signatures = Signatures(new)
    cells = {}
    leaves = {}
    aliases = {}
    reused = set()

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    owners = {}

    def cone(net, owner):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in leaves:
                continue
            if re.fullmatch(r"\d+'b[01]", net):
                leaves[net] = ("const", net[-1])
                continue
            if net not in new.driver:
                leaves[net] = ("port", net)
                continue
            name, pin = new.driver[net]
            master, pins = new.cells[name]
            if name in cells:
                continue
            if is_tie(master):
                leaves[net] = ("const", "1" if master.startswith("TIEHI") else "0")
                continue
            if is_register(master) or master.startswith(("fake", "ICG")):
                if master.startswith("ICG"):
                    raise ValueError(f"cone reaches the clock gate {name}")
                if name in new_flops:
                    leaves[net] = ("new", name, pin)
                elif master.startswith("fake"):
                    leaves[net] = ("register", name, pin)
                else:
                    leaves[net] = ("register", in_database(name), pin)
                continue
            signature = new_signatures.of(net)
            if signature in by_signature:
                gate, gate_pin = by_signature[signature]
                leaves[net] = ("gate", gate, gate_pin)
                reused.add(gate)
                continue
            # Buffers of synthesis are passed through
            if cell_class(master) == "BUF":
                aliases[net] = pins["A"]
                stack.append(pins["A"])
                continue
            cells[name] = (master, pins)
            owners[name] = owner
            for input_pin, input_net in pins.items():
                if not is_output(input_pin):
                    stack.append(input_net)

    targets = []
    for instance, kind, neighbour in registers:
        master, pins = new.cells[instance]
        placed = instance if kind == "new" else in_database(instance)
        cone(pins["D"], placed)
        targets.append((placed, kind, master, neighbour, pins["D"], pins["QN"]))

    # Tcl data
    # Instance names as the database writes them, with escaped brackets
    def word(text):
        return "{" + text + "}"

    def instance_word(text):
        return word(text.replace("[", "\\[").replace("]", "\\]"))

    with open(args.output, "w") as output:
        output.write("# Written by flow/eco_cones.py\n")
        output.write("set eco_registers {\n")
        for instance, kind, master, neighbour, d_net, q_net in targets:
            output.write(f"    {{{instance_word(instance)} {kind} {master} {instance_word(neighbour)} "
                         f"{word(resolve(d_net))} {word(q_net)}}}\n")
        output.write("}\n")
        output.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = cells[name]
            connections = " ".join(f"{pin} {word(net if is_output(pin) else resolve(net))}"
                                   for pin, net in sorted(pins.items()))
            output.write(f"    {{{word(name)} {master} {instance_word(owners[name])} {{{connections}}}}}\n")
        output.write("}\n")
        output.write("set eco_leaves {\n")
        for net in sorted(leaves):
            kind, *rest = leaves[net]
            parts = [instance_word(rest[0])] + [word(part) for part in rest[1:]] if kind in ("register", "new", "gate") \
                else [word(part) for part in rest]
            output.write(f"    {word(net)} {{{kind} {' '.join(parts)}}}\n")
        output.write("}\n")

    # Whole fan-in cone of each register, up to registers and ports, with
    # synthesis buffers left out: in the patched netlist, and for a changed
    # register in the frozen one too
    def cone_size(netlist, instance):
        seen = set()
        stack = [netlist.cells[instance][1]["D"]]
        while stack:
            net = stack.pop()
            if net not in netlist.driver:
                continue
            name, _ = netlist.driver[net]
            master, pins = netlist.cells[name]
            if name in seen or is_register(master) or is_tie(master) or master.startswith(("fake", "ICG")):
                continue
            seen.add(name)
            stack.extend(n for p, n in pins.items() if not is_output(p))
        return sum(1 for name in seen if cell_class(netlist.cells[name][0]) != "BUF")

    for instance, kind, _ in registers:
        text = f"ECO cone of {instance} ({kind}): {cone_size(new, instance)} gates in the patched netlist"
        if kind == "changed":
            text += f", {cone_size(base, base.register(instance.split('$')[0]))} in the frozen one"
        print(text)

    print(f"ECO cones: {len(targets)} registers, {len(cells)} gates copied, "
          f"{len(reused)} base gates reused, {len(leaves)} leaf nets")
    classes = defaultdict(int)
    for master, _ in cells.values():
        classes[cell_class(master)] += 1
    for name in sorted(classes):
        print(f"  {name:10s} {classes[name]}")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, OSError) as error:
        print(f"eco_cones: FAIL ({error})")
        sys.exit(1)
