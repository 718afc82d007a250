#!/usr/bin/env python3
"""Supply current per pin shape"""

import argparse
import csv
import json
import os
import re
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
MARGIN_UM = 0.0005


class InputError(Exception):
    pass


def pin_shapes(lef, net):
    """Rectangles of one supply pin in an abstract, as (layer, x0, y0, x1, y1) in um."""
    with open(lef) as stream:
        text = stream.read()
    match = re.search(rf"^\s*PIN {re.escape(net)}\s*$(.*?)^\s*END {re.escape(net)}\s*$", text, re.M | re.S)
    if not match:
        raise InputError(f"{lef} has no pin {net}")
    shapes = []
    layer = None
    for line in match.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None or len(words) != 5:
                raise InputError(f"{lef}: cannot read the {net} shape '{line.strip()}'")
            x0, y0, x1, y1 = map(float, words[1:])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not shapes:
        raise InputError(f"{lef}: pin {net} has no shape")
    return sorted(shapes, key=lambda shape: (shape[1], shape[2]))


def shape_of(shapes, layer, x, y):
    if layer != shapes[0][0] and all(layer != shape[0] for shape in shapes):
        return None
    for index, (shape_layer, x0, y0, x1, y1) in enumerate(shapes):
        if layer == shape_layer and x0 - MARGIN_UM <= x <= x1 + MARGIN_UM and y0 - MARGIN_UM <= y <= y1 + MARGIN_UM:
            return index
    return None


def feed_currents(table, shapes):
    """Add up, for each pin shape, the current of the edges that leave it."""
    if not os.path.isfile(table):
        raise InputError(f"missing current table {table}")
    currents = [0.0] * len(shapes)
    edges = [0] * len(shapes)
    between = 0
    total_rows = 0
    with open(table, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            raise InputError(f"{table}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                raise InputError(f"{table}:{number}: expected 7 fields, got {len(row)}")
            try:
                first = shape_of(shapes, row[0], float(row[1]), float(row[2]))
                second = shape_of(shapes, row[3], float(row[4]), float(row[5]))
                current = float(row[6])
            except ValueError:
                raise InputError(f"{table}:{number}: cannot read '{','.join(row)}'")
            if current < 0:
                raise InputError(f"{table}:{number}: negative current, so the table is not in magnitudes")
            total_rows += 1

            # An edge inside one shape joins two points of the same ideal source
            if first == second:
                continue
            if first is not None and second is not None:
                between += 1
                continue
            inside = first if first is not None else second
            currents[inside] += current
            edges[inside] += 1
    if total_rows == 0:
        raise InputError(f"{table} holds no edge")
    return currents, edges, between, total_rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off output folder of one level")
    parser.add_argument("--lef", required=True, help="abstract of the level, with its supply pins")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest relative error of the sum")
    parser.add_argument("--output", help="text file for the table")
    arguments = parser.parse_args()
    folder = os.path.normpath(arguments.folder)

    try:
        summary_file = os.path.join(folder, "report.json")
        if not os.path.isfile(summary_file):
            raise InputError(f"missing {summary_file}")
        with open(summary_file) as stream:
            power_mw = json.load(stream).get("figures", {}).get("power_mw")
        if power_mw is None:
            raise InputError(f"{summary_file} has no power_mw")
        expected_ma = power_mw / arguments.volts
        print(f"pin currents: {folder}, power {power_mw:.2f} mW, so {expected_ma:.2f} mA at {arguments.volts} V")

        out = [f"Written by scripts/pin_currents.py from the sign-off folder {folder} and {arguments.lef}.",
               f"Power {power_mw:.2f} mW from report.json, so {expected_ma:.2f} mA a net at {arguments.volts} V.",
               ""]
        results = {}
        for net in arguments.nets:
            shapes = pin_shapes(arguments.lef, net)
            table = os.path.join(folder, "ir", f"{net}.current.csv")
            currents, edges, between, total_rows = feed_currents(table, shapes)
            if min(edges) == 0:
                raise InputError(f"{table}: no edge leaves pin shape {edges.index(0)} of {net}")
            milliamps = [current * 1e3 for current in currents]
            total = sum(milliamps)
            error = (total - expected_ma) / expected_ma
            results[net] = (milliamps, total, error)
            print(f"pin currents: {net}, {total_rows} edges read, {sum(edges)} leave its {len(shapes)} pin shapes, "
                  f"{between} join two shapes")
            print(f"pin currents: {net} sum {total:.3f} mA against {expected_ma:.3f} mA ({error * 100:+.4f}%), "
                  f"highest {max(milliamps):.3f} mA, mean {total / len(shapes):.3f} mA, lowest {min(milliamps):.3f} mA")

            # List the shapes from west to east
            out += [f"{net}: {len(shapes)} pin shapes on {', '.join(sorted({shape[0] for shape in shapes}))}",
                    f"{'shape':>5}  {'x (um)':>9}  {'width (um)':>10}  {'edges':>5}  {'current (mA)':>12}"]
            for index, (layer, x0, y0, x1, y1) in enumerate(shapes):
                out.append(f"{index:>5}  {(x0 + x1) / 2:>9.3f}  {x1 - x0:>10.3f}  {edges[index]:>5}  "
                           f"{milliamps[index]:>12.3f}")
            out += [f"{net} sum {total:.3f} mA ({error * 100:+.4f}% from power over supply), "
                    f"highest {max(milliamps):.3f} mA (shape {milliamps.index(max(milliamps))}), "
                    f"mean {total / len(shapes):.3f} mA, lowest {min(milliamps):.3f} mA", ""]

        bad = [net for net, (_, _, error) in results.items() if abs(error) > arguments.tolerance]
        if bad:
            raise InputError(f"the sum of {', '.join(bad)} is more than {arguments.tolerance * 100:g}% "
                             f"from power over supply")
    except (InputError, OSError, ValueError) as error:
        print(f"pin currents: {error}", file=sys.stderr)
        return 1

    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write("\n".join(out).rstrip() + "\n")
        print(f"pin currents: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
