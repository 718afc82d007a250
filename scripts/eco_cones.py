#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change alters"""

import argparse
import glob
import random
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cell_models import FLAVORS, read_liberty, to_verilog  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(.+);")
NET_NAME = re.compile(r"\b_\d+_\b")
NET = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?")


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat gate-level module: cells with their pin nets, and ports."""

    def __init__(self, path):
        self.cells = {}
        self.inputs = []
        self.outputs = []
        current = None
        with open(path) as stream:
            for line in stream:
                match = PORT.match(line)
                if match and current is None:
                    direction, msb, lsb, names = match.groups()
                    for name in [part.strip() for part in names.split(",")]:
                        bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) - 1, -1)]
                        (self.inputs if direction == "input" else self.outputs).extend(bits)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = (match.group(1), clean(match.group(2)), {})
                    continue
                if current is None:
                    continue
                match = CONNECTION.match(line)
                if match:
                    pin, text = match.groups()
                    nets = [clean(net) for net in NET.findall(text)] if text else []
                    if text.startswith("{"):
                        for bit, net in enumerate(reversed(nets)):
                            current[2][f"{pin}[{bit}]"] = net
                    elif nets:
                        current[2][pin] = nets[0]
                if line.strip().startswith(");"):
                    master, name, pins = current
                    self.cells[name] = (master, pins)
                    current = None


def read_cells(lib_dir, masters):
    flavors = sorted({name.rsplit("_", 1)[1] for name in masters if "_ASAP7_75t_" in name})
    found = {}
    for flavor in flavors:
        for path in sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_{FLAVORS[flavor]}_TT_nldm_*.lib*")):
            found.update(read_liberty(path, masters))
    return found


class Model:
    """Bit-parallel evaluation of a netlist's logic between registers."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.registers = {}
        self.gates = {}
        self.endpoints = {}
        macros = []
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                macros.append(name)
                continue
            outputs = {pin: data for pin, data in cell["pins"].items() if data.get("direction") == "output"}
            if cell["ff"] or cell["icg"]:
                self.registers[name] = master
                for pin, data in cell["pins"].items():
                    if data.get("direction") == "input" and pin in pins and pin != "CLK":
                        self.endpoints[f"{name}/{pin}"] = pins[pin]
                for pin in outputs:
                    if pin in pins:
                        self.driver[pins[pin]] = ("register", name, pin)
                continue
            self.gates[name] = master
            for pin in outputs:
                if pin in pins:
                    self.driver[pins[pin]] = ("gate", name, pin)
        for port in netlist.outputs:
            self.endpoints[port] = port

        # A macro pin on a net with no other driver is an output of the
        # macro, and any other macro pin an input
        self.macro_output = {}
        for name in macros:
            for pin, net in netlist.cells[name][1].items():
                if net in self.driver or net in netlist.inputs:
                    self.endpoints[f"{name}/{pin}"] = net
                else:
                    self.macro_output.setdefault(net, f"{name}/{pin}")
        self.functions = {}
        for master in set(self.gates.values()):
            cell = self.library[master]
            self.functions[master] = {
                pin: compile(to_verilog(data["function"]).replace("1'b0", "0").replace("1'b1", "mask"), master, "eval")
                for pin, data in cell["pins"].items() if data.get("direction") == "output"
            }

    def leaf_key(self, key):
        """Name a cone input the same way in either netlist."""
        if "/" in key or key in self.netlist.inputs:
            return key
        if key in self.macro_output:
            return self.macro_output[key]
        raise ValueError(f"undriven net {key}")

    def evaluate(self, values, width):
        mask = (1 << width) - 1
        cache = {}

        def value(net):
            if net in cache:
                return cache[net]
            source = self.driver.get(net)
            if source is None or source[0] == "register":
                key = net if source is None else f"{source[1]}/{source[2]}"
                result = values(key)
            else:
                name, pin = source[1], source[2]
                master, pins = self.netlist.cells[name]
                scope = {"mask": mask}
                for input_pin, input_net in pins.items():
                    if input_pin not in self.functions[master]:
                        scope[input_pin] = value(input_net)
                result = eval(self.functions[master][pin], {}, scope) & mask
            cache[net] = result
            return result

        return value

    def cone(self, net, reuse):
        """Gates and leaf nets in the fan-in of a net, up to registers,
        macros, ports and the nets that the layout already carries."""
        gates = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or source[0] == "register" or (current != net and current in reuse):
                leaves.add(current)
                continue
            name = source[1]
            if name not in gates:
                gates.append(name)
            master, pins = self.netlist.cells[name]
            for pin, input_net in pins.items():
                if pin not in self.functions[master]:
                    stack.append(input_net)
        return gates, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--old", required=True, help="netlist of the released RTL")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--patch", required=True, help="Tcl patch for the layout")
    parser.add_argument("--rounds", type=int, default=16)
    parser.add_argument("--width", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    print(f"eco cones: {len(old.cells)} cells in the released netlist, {len(new.cells)} in the changed one")
    masters = {master for master, _ in old.cells.values()} | {master for master, _ in new.cells.values()}
    library = read_cells(arguments.lib_dir, masters)
    old_model = Model(old, library)
    new_model = Model(new, library)

    # Registers, ports and macro pins must match by name
    missing = sorted(set(old_model.registers) ^ set(new_model.registers))
    if missing:
        print(f"eco cones: registers in one netlist only: {' '.join(missing[:20])}", file=sys.stderr)
        return 1
    if old.inputs != new.inputs or old.outputs != new.outputs:
        print("eco cones: the ports differ", file=sys.stderr)
        return 1
    endpoints = sorted(set(old_model.endpoints) & set(new_model.endpoints))
    lost = sorted(set(old_model.endpoints) ^ set(new_model.endpoints))
    if lost:
        print(f"eco cones: endpoints in one netlist only: {' '.join(lost[:20])}", file=sys.stderr)
        return 1

    # Find the endpoints whose function differs on random states
    generator = random.Random(arguments.seed)
    changed = set()
    old_signature = {}
    new_signature = {}
    for round_index in range(arguments.rounds):
        leaves = {}

        def values(key):
            if key not in leaves:
                leaves[key] = generator.getrandbits(arguments.width)
            return leaves[key]

        # Cone inputs are named by their driver, so that both netlists read
        # the same random value for the same register, port or macro pin
        old_value = old_model.evaluate(lambda key: values(old_model.leaf_key(key)), arguments.width)
        new_value = new_model.evaluate(lambda key: values(new_model.leaf_key(key)), arguments.width)
        for endpoint in endpoints:
            if old_value(old_model.endpoints[endpoint]) != new_value(new_model.endpoints[endpoint]):
                changed.add(endpoint)
        print(f"eco cones: round {round_index + 1}, {len(changed)} endpoints differ")

        # Sign every gate output of both netlists with the values of all rounds
        for model, value, signature in ((old_model, old_value, old_signature), (new_model, new_value, new_signature)):
            for net, source in model.driver.items():
                if source[0] == "gate":
                    signature[net] = hash((signature.get(net), value(net)))
    if not changed:
        print("eco cones: no endpoint differs, so there is nothing to patch", file=sys.stderr)
        return 1

    # A net of the new netlist whose values equal those of a released net
    # that the layout still carries is taken from the layout. Equivalence
    # of the final netlist is proved at sign-off, so a false match fails there.
    layout_nets = set(NET_NAME.findall(open(arguments.layout).read()))
    released = {}
    for net, signature in old_signature.items():
        if net in layout_nets:
            released.setdefault(signature, net)
    reuse = {net: released[signature] for net, signature in new_signature.items() if signature in released}

    # Collect the changed endpoints' cones in the new netlist
    gates = []
    leaves = set()
    for endpoint in sorted(changed):
        cone_gates, cone_leaves = new_model.cone(new_model.endpoints[endpoint], reuse)
        gates += [gate for gate in cone_gates if gate not in gates]
        leaves |= cone_leaves
    gates.sort()
    print(f"eco cones: {len(changed)} endpoints, {len(gates)} gates, {len(leaves)} cone inputs")
    for endpoint in sorted(changed):
        print(f"eco cones: changed {endpoint}")

    # Write the patch
    net_names = {}

    def net_ref(net):
        if net in reuse and net not in [new_model.endpoints[endpoint] for endpoint in changed]:
            return f"net {{{reuse[net]}}}"
        source = new_model.driver.get(net)
        if source is None:
            if net in new.inputs:
                return f"port {{{net}}}"
            name, pin = new_model.leaf_key(net).rsplit("/", 1)
            return f"pin {{{name}}} {{{pin}}}"
        if source[0] == "register":
            return f"pin {{{source[1]}}} {{{source[2]}}}"
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names)}"
        return f"new {net_names[net]}"

    cell_names = {gate: f"eco_cell_{index}" for index, gate in enumerate(gates)}
    with open(arguments.patch, "w") as stream:
        stream.write("# ECO patch, written by scripts/eco_cones.py from the netlists of both releases\n")
        for gate in gates:
            master, pins = new.cells[gate]
            stream.write(f"eco_cell {cell_names[gate]} {master} {{{gate}}}\n")
            for pin, net in sorted(pins.items()):
                stream.write(f"eco_pin {cell_names[gate]} {pin} {net_ref(net)}\n")
        for endpoint in sorted(changed):
            if "/" not in endpoint:
                print(f"eco cones: port {endpoint} changed, which the patch cannot take", file=sys.stderr)
                return 1
            name, pin = endpoint.rsplit("/", 1)
            stream.write(f"eco_rewire {{{name}}} {pin} {net_ref(new_model.endpoints[endpoint])}\n")
    print(f"eco cones: wrote {len(gates)} cells and {len(net_names)} nets to {arguments.patch}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
