#!/usr/bin/env python3
"""Put the routed patch nets' wiring into the patched DEF"""

import argparse
import re


def sections(lines, name):
    first = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END " + name))
    return first, end


def entries(lines):
    found, current = [], []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            found.append(current)
            current = []
    return found


def name_of(entry):
    return re.match(r"\s*-\s+(\S+)", entry[0]).group(1).replace("\\", "")


def wiring_lines(entry):
    """Return the lines from the first '+ ROUTED' on, without the end ';'."""
    for index, line in enumerate(entry):
        if re.match(r"\s*\+\s+ROUTED\b", line):
            lines = [text.rstrip("\n") for text in entry[index:]]
            lines[-1] = re.sub(r"\s*;\s*$", "", lines[-1])
            return [text for text in lines if text.strip()]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    kinds = {}
    with open(args.nets) as stream:
        next(stream)
        for line in stream:
            fields = line.split()
            kinds[fields[0]] = fields[1]

    patched = open(args.patched).readlines()
    routed = open(args.routed).readlines()

    # New via definitions that the routes use
    via_first, via_end = sections(patched, "VIAS")
    known = {re.match(r"\s*-\s+(\S+)", line).group(1): line for line in patched[via_first + 1:via_end] if line.strip().startswith("-")}
    routed_via_first, routed_via_end = sections(routed, "VIAS")
    routed_vias = [line for line in routed[routed_via_first + 1:routed_via_end] if line.strip().startswith("-")]

    first, end = sections(routed, "NETS")
    wiring = {}
    for entry in entries(routed[first + 1:end]):
        name = name_of(entry)
        if name in kinds:
            wiring[name] = wiring_lines(entry)
    first, end = sections(patched, "NETS")
    pin_counts = {}
    for entry in entries(patched[first + 1:end]):
        name = name_of(entry)
        if name in kinds:
            head = "".join(entry).split("+ ")[0]
            pin_counts[name] = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))

    # A released net left with its driver alone needs no wiring
    single = [name for name in kinds if pin_counts.get(name, 0) < 2]
    missing = [name for name in kinds if not wiring.get(name) and name not in single]
    if missing:
        raise SystemExit(f"splice: the routed DEF has no wiring for {missing}")
    used = {token for lines in wiring.values() for line in lines for token in line.split()}
    new_vias = [line for line in routed_vias if re.match(r"\s*-\s+(\S+)", line).group(1) in used - set(known)]

    output = []
    spliced = 0
    for entry in entries(patched[first + 1:end]):
        name = name_of(entry)
        if name not in kinds:
            output.extend(entry)
            continue
        if name in single:
            if wiring_lines(entry) or wiring.get(name):
                raise SystemExit(f"splice: {name} has one pin but wiring")
            output.extend(entry)
            spliced += 1
            continue
        ndr = any("+ NONDEFAULTRULE" in line for line in entry)
        lines = list(wiring[name])
        if ndr:
            # The router took the default rule, so mark each piece as such
            lines = [re.sub(r"^(\s*(?:\+ ROUTED|NEW)\s+\S+)\s+(?!TAPER)", r"\1 TAPER ", line) for line in lines]
        if kinds[name] == "branch":
            released = wiring_lines(entry)
            if not released:
                raise SystemExit(f"splice: {name} has no released wiring")
            text = "".join(entry).rstrip()
            text = re.sub(r"\s*;$", "", text)
            lines = [re.sub(r"^(\s*)\+ ROUTED\b", r"\1NEW", line) for line in lines]
            output.append(text + "\n" + "\n".join(lines) + " ;\n")
        else:
            if wiring_lines(entry):
                raise SystemExit(f"splice: {name} is routed again but still has wiring in the patched DEF")
            text = "".join(entry).rstrip()
            text = re.sub(r"\s*;$", "", text)
            output.append(text + "\n" + "\n".join(lines) + " ;\n")
        spliced += 1

    with open(args.output, "w") as stream:
        stream.writelines(patched[:via_first])
        stream.write(f"VIAS {len(known) + len(new_vias)} ;\n")
        stream.writelines(patched[via_first + 1:via_end])
        stream.writelines(new_vias)
        stream.writelines(patched[via_end:first + 1])
        stream.writelines(output)
        stream.writelines(patched[end:])
    print(f"splice: {spliced - len(single)} nets take their routed wiring, {len(single)} are left with one pin, "
          f"{len(new_vias)} new via definitions")


if __name__ == "__main__":
    main()
