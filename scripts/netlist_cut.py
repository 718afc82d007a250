#!/usr/bin/env python3
"""Copy a netlist with chosen pins left open"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def chain_flops(report, chain):
    flops = []
    current = None
    with open(report) as stream:
        for line in stream:
            if line.startswith("chain "):
                current = int(line.split()[1])
            elif current == chain and line.strip():
                flops.append(line.strip())
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", help="instance name as in the chain report, * matching any text")
    parser.add_argument("--pin", help="pin of that instance to leave open")
    parser.add_argument("--port", help="input port whose loads are all left open")
    parser.add_argument("--chain-report", help="scan chain report of the layout")
    parser.add_argument("--chain", type=int, help="cut the scan input of the middle flop of this chain")
    arguments = parser.parse_args()

    # Take the middle flop of a chain from the layout's report
    if arguments.chain_report and arguments.chain is not None:
        flops = chain_flops(arguments.chain_report, arguments.chain)
        if not flops:
            print(f"netlist cut: no chain {arguments.chain} in {arguments.chain_report}", file=sys.stderr)
            return 1
        arguments.instance = flops[len(flops) // 2]
        arguments.pin = "SI"
    if not arguments.port and not (arguments.instance and arguments.pin):
        parser.error("give --instance with --pin, or --port")

    with open(arguments.netlist) as stream:
        statements = stream.read().split(";")

    # Open one pin of the first matching instance, or every load of a port
    pattern = None
    if arguments.instance:
        pattern = re.compile(re.escape(arguments.instance.replace("\\", "")).replace(r"\*", ".*") + "$")
    cut = []
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(2) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = plain_name(match.group(3))
        if pattern and not cut and pattern.match(name):
            opened, count = re.subn(rf"\.{arguments.pin}\s*\([^()]*\)", f".{arguments.pin}()", statement)
            if count == 0:
                print(f"netlist cut: {name} has no pin {arguments.pin}", file=sys.stderr)
                return 1
            statements[index] = opened
            cut.append(f"{name}/{arguments.pin}")
        if arguments.port:
            port = re.escape(arguments.port)
            pins = re.findall(rf"\.(\w+)\s*\(\s*{port}\s*\)", statement)
            if pins:
                statements[index] = re.sub(rf"\.(\w+)\s*\(\s*{port}\s*\)", r".\1()", statement)
                cut += [f"{name}/{pin}" for pin in pins]

    if not cut:
        print("netlist cut: nothing matched", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as stream:
        stream.write(";".join(statements))
    print(f"netlist cut: {len(cut)} pins left open in {arguments.output}: {' '.join(cut[:4])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
