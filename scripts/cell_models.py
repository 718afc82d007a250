#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells that netlists use"""

import argparse
import glob
import gzip
import re
import sys

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:L|R|SL))\s+(\S+)\s*\((.*)$")


def used_cells(netlists):
    cells = {}
    for path in netlists:
        with open(path) as stream:
            for line in stream:
                match = CELL_NAME.match(line)
                if match:
                    name = match.group(1)
                    has_pins = "." in match.group(3) or not match.group(3).startswith(")")
                    cells[name] = cells.get(name, False) or has_pins
    return cells


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(path, wanted):
    """Collect pins, functions and state groups of the wanted cells."""
    found = {}
    cell = None
    group = None
    depth = 0
    with open_text(path) as stream:
        for line in stream:
            text = line.strip()
            if depth == 1:
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match:
                    name = match.group(1)
                    cell = {"pins": {}, "ff": None, "icg": False, "latch": False} if name in wanted else None
                    if cell is not None:
                        found[name] = cell
            if cell is not None:
                if depth == 2:
                    match = re.match(r"(pin|ff|latch|statetable)\s*\(([^)]*)\)", text)
                    group = None
                    if match:
                        kind, argument = match.groups()
                        if kind == "pin":
                            group = cell["pins"].setdefault(argument.strip().strip('"'), {})
                        elif kind in ("latch", "statetable"):
                            cell["latch"] = True
                        elif kind == "ff":
                            state, inverse = [part.strip() for part in argument.split(",")]
                            cell["ff"] = {"state": state, "inverse": inverse}
                            group = cell["ff"]
                    if text.startswith("clock_gating_integrated_cell"):
                        cell["icg"] = True
                if depth == 3 and group is not None:
                    match = re.match(r"(direction|function|clocked_on|next_state|clear|preset)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                    if match:
                        group[match.group(1)] = match.group(2).strip()
            depth += text.count("{") - text.count("}")
            if depth <= 1:
                cell = None
    return found


def tokens(expression):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", expression)


def to_verilog(expression):
    """Translate a Liberty function into a Verilog expression."""
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            return f"~{primary()}"
        if item == "(":
            text = either()
            take()
            if " " in text:
                text = f"({text})"
        elif item in ("0", "1"):
            text = f"1'b{item}"
        else:
            text = item
        while peek() == "'":
            take()
            text = f"~{text}"
        return text

    def exclusive():
        parts = [primary()]
        while peek() == "^":
            take()
            parts.append(primary())
        return " ^ ".join(parts)

    def conjunction():
        parts = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            part = exclusive()
            parts.append(part)
        return " & ".join(f"({part})" if "^" in part and len(parts) > 1 else part for part in parts)

    def either():
        parts = [conjunction()]
        while peek() in ("+", "|"):
            take()
            parts.append(conjunction())
        return " | ".join(parts)

    return either()


def model(name, cell):
    if (cell["latch"] and not cell["icg"]) or (cell["ff"] and ("clear" in cell["ff"] or "preset" in cell["ff"])):
        raise ValueError(f"no model for {name}: latches and flops with set or reset are not handled")
    pins = {pin: data for pin, data in cell["pins"].items() if data.get("direction") in ("input", "output")}
    ports = sorted(pins)
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]['direction']} {pin};")

    # Latch the enable while the clock is low
    if cell["icg"]:
        lines += [
            "  reg enable_latch;",
            "  always @(CLK or ENA or SE)",
            "    if (!CLK)",
            "      enable_latch = ENA | SE;",
            "  assign GCLK = CLK & enable_latch;",
            "endmodule",
        ]
        return "\n".join(lines)

    # Update the state after every clock tree delta has settled
    if cell["ff"]:
        ff = cell["ff"]
        clock = ff["clocked_on"]
        edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
        lines.append(f"  reg {ff['state']};")
        lines.append(f"  wire {ff['inverse']} = ~{ff['state']};")
        lines.append(f"  always @({edge})")
        lines.append(f"    {ff['state']} <= {to_verilog(ff['next_state'])};")
    for pin in ports:
        if pins[pin]["direction"] == "output":
            lines.append(f"  assign {pin} = {to_verilog(pins[pin]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    cells = used_cells(arguments.netlists)
    print(f"cell models: {len(cells)} cell types in {len(arguments.netlists)} netlists")

    # Read only the typical views of the flavors in use
    flavors = sorted({name.rsplit("_", 1)[1] for name in cells})
    found = {}
    for flavor in flavors:
        pattern = f"{arguments.lib_dir}/asap7sc7p5t_*_{FLAVORS[flavor]}_TT_nldm_*.lib*"
        for path in sorted(glob.glob(pattern)):
            found.update(read_liberty(path, cells))

    modules = []
    missing = []
    for name in sorted(cells):
        if name in found:
            try:
                modules.append(model(name, found[name]))
            except ValueError as error:
                print(f"cell models: {error}", file=sys.stderr)
                return 1
        elif not cells[name]:
            modules.append(f"module {name} ();\nendmodule")
        else:
            missing.append(name)
    if missing:
        print(f"cell models: no Liberty view of {' '.join(missing)}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as stream:
        stream.write("// ASAP7 cell models from Liberty functions\n\n")
        stream.write("\n\n".join(modules) + "\n")
    empty = sum(1 for name in cells if name not in found)
    print(f"cell models: {len(modules)} written to {arguments.output}, {empty} without pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
