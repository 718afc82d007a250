#!/usr/bin/env python3
"""Routing copy of a patched DEF in which only the patch's nets can move"""

import argparse
import re
import sys

WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def read_entries(lines):
    """Split a NETS or SPECIALNETS body into entries of whole lines."""
    entries, current = [], []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = []
    if current:
        raise SystemExit("held nets: an entry does not end with ';'")
    return entries


def entry_name(entry):
    match = re.match(r"\s*-\s+(\S+)", entry[0])
    if not match:
        raise SystemExit(f"held nets: cannot read the entry '{entry[0].strip()}'")
    return match.group(1)


def split_entry(entry):
    """Return the connection lines, the options and the wiring lines."""
    text = "".join(entry).rstrip().rstrip(";")
    start = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    head = text if start is None else text[:start.start()]
    wiring = "" if start is None else text[start.start():]
    return head, wiring


def wire_rects(wiring, name):
    """Turn regular wiring into rectangles and vias on absolute points."""
    shapes = []
    if not wiring:
        return shapes
    for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\s+|\bNEW\s+", wiring):
        part = part.strip()
        if not part:
            continue
        tokens = part.split(None, 1)
        layer, rest = tokens[0], tokens[1] if len(tokens) > 1 else ""
        rest = re.sub(r"^(TAPER|TAPERRULE\s+\S+|STYLE\s+\d+)\s*", "", rest)
        if layer not in WIDTHS:
            raise SystemExit(f"held nets: {name} has wiring on {layer}")
        width = WIDTHS[layer]
        points = POINT.findall(rest)
        if not points:
            raise SystemExit(f"held nets: {name} has wiring without a point: {part}")
        x, y = int(points[0][0]), int(points[0][1])
        tail = POINT.sub("", rest, count=1).strip()
        if len(points) >= 2 and not tail.startswith("RECT"):
            previous = (x, y, points[0][2])
            for px, py, pext in points[1:]:
                nx = previous[0] if px == "*" else int(px)
                ny = previous[1] if py == "*" else int(py)
                begin = width // 2 if previous[2] == "" else int(previous[2])
                end = width // 2 if pext == "" else int(pext)
                if ny == previous[1]:
                    low, high = sorted((previous[0], nx))
                    first = begin if previous[0] <= nx else end
                    last = end if previous[0] <= nx else begin
                    shapes.append(("RECT", layer, low - first, ny - width // 2, high + last, ny + width // 2))
                elif nx == previous[0]:
                    low, high = sorted((previous[1], ny))
                    first = begin if previous[1] <= ny else end
                    last = end if previous[1] <= ny else begin
                    shapes.append(("RECT", layer, nx - width // 2, low - first, nx + width // 2, high + last))
                else:
                    raise SystemExit(f"held nets: {name} has a diagonal wire: {part}")
                previous = (nx, ny, pext)
            tail = POINT.sub("", rest).strip()
            if tail:
                raise SystemExit(f"held nets: {name} has a wire with '{tail}' after its points")
        elif tail.startswith("RECT"):
            box = [int(value) for value in re.findall(r"-?\d+", tail)]
            if len(box) != 4:
                raise SystemExit(f"held nets: {name} has a patch that cannot be read: {part}")
            shapes.append(("RECT", layer, x + box[0], y + box[1], x + box[2], y + box[3]))
        elif re.fullmatch(r"\S+", tail):
            shapes.append(("VIA", layer, x, y, tail))
        else:
            raise SystemExit(f"held nets: {name} has wiring that cannot be read: {part}")
    return shapes


def branch_pins(connections, added):
    """Keep the pins that the patch adds to a released net."""
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    new = [(inst, pin) for inst, pin in pins if f"{inst.replace(chr(92), '')}/{pin}" in added]
    if len(new) != len(added):
        raise SystemExit(f"held nets: cannot find the branch pins {added}")
    return "".join(f" ( {inst} {pin} )" for inst, pin in new)


def special_entry(name, connections, shapes):
    lines = [f"    - {name}{connections}\n", "      + USE SIGNAL\n"]
    first = True
    for shape in shapes:
        keyword = "+ ROUTED" if first else "NEW"
        if shape[0] == "RECT":
            _, layer, xl, yl, xh, yh = shape
            lines.append(f"      + RECT {layer} ( {xl} {yl} ) ( {xh} {yh} )\n")
        else:
            _, layer, x, y, via = shape
            lines.append(f"      {keyword} {layer} 0 ( {x} {y} ) {via}\n")
            first = False
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="patched DEF")
    parser.add_argument("nets", help="the patch's net list (net, kind, pins)")
    parser.add_argument("output", help="routing copy")
    parser.add_argument("--released-pins", required=True, help="list of the branch nets' released pins")
    args = parser.parse_args()

    kinds, added = {}, {}
    with open(args.nets) as stream:
        next(stream)
        for line in stream:
            fields = line.split()
            kinds[fields[0]] = fields[1]
            added[fields[0]] = [pin.replace("\\", "") for pin in fields[2][1:].split(",") if pin]

    with open(args.patched) as stream:
        lines = stream.readlines()
    bounds = {}
    for index, line in enumerate(lines):
        for section in ("SPECIALNETS", "NETS"):
            if line.startswith(section + " "):
                bounds[section] = [index]
            elif line.startswith("END " + section):
                bounds[section].append(index)
    if set(bounds) != {"SPECIALNETS", "NETS"} or any(len(value) != 2 for value in bounds.values()):
        raise SystemExit("held nets: the DEF needs one SPECIALNETS and one NETS section")
    special_first, special_end = bounds["SPECIALNETS"]
    nets_first, nets_end = bounds["NETS"]

    specials = read_entries(lines[special_first + 1:special_end])
    regular = []
    held = 0
    seen = set()
    released_pins = []
    for entry in read_entries(lines[nets_first + 1:nets_end]):
        name = entry_name(entry)
        name_plain = name.replace("\\", "")
        head, wiring = split_entry(entry)
        connections = head[head.index(name) + len(name):]
        connections = re.sub(r"\+\s+USE\s+\w+|\+\s+NONDEFAULTRULE\s+\S+", "", connections).rstrip()
        kind = kinds.get(name_plain)
        if kind is None:
            specials.append(special_entry(name, connections, wire_rects(wiring, name)))
            held += 1
            continue
        seen.add(name_plain)
        if kind == "branch":
            # Route only the new pins, to a tap on the released wiring that
            # the routing session adds, and keep that wiring as the net's own
            # special wiring
            specials.append(special_entry(name, "", wire_rects(wiring, name)))
            released_pins.extend((name, inst, pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                                 if f"{inst.replace(chr(92), '')}/{pin}" not in added[name_plain])
            connections = branch_pins(connections, added[name_plain])
        regular.append([f"    - {name}{connections} ;\n"])
    missing = set(kinds) - seen
    if missing:
        raise SystemExit(f"held nets: the patch's nets {sorted(missing)} are not in the DEF")

    with open(args.output, "w") as stream:
        stream.writelines(lines[:special_first])
        stream.write(f"SPECIALNETS {len(specials)} ;\n")
        for entry in specials:
            stream.writelines(entry)
        stream.write("END SPECIALNETS\n")
        stream.writelines(lines[special_end + 1:nets_first])
        stream.write(f"NETS {len(regular)} ;\n")
        for entry in regular:
            stream.writelines(entry)
        stream.writelines(lines[nets_end:])
    with open(args.released_pins, "w") as stream:
        for name, inst, pin in released_pins:
            stream.write(f"{name} {inst} {pin}\n")
    print(f"held nets: {held} nets held as special nets, {len(kinds)} nets of the patch to route")


if __name__ == "__main__":
    main()
