#!/usr/bin/env python3
"""Worst paths of a sign-off run"""

import argparse
import json
import os
import re
import sys

CLOCKED = re.compile(r"clocked by (\S+?)\)")
NUMBER = re.compile(r"^-?\d+(?:\.\d+)?$")
PIN = re.compile(r"^(\S+) \([^()]*\)$")
SPECIAL = ("input external delay", "output external delay", "max_delay", "min_delay")
PATH_LINES = 12


class ReportError(Exception):
    pass


class Row:
    """One line of a path, split into its numbers and its description."""

    def __init__(self, text):
        self.text = text
        words = text.split()
        numbers = []
        while words and NUMBER.match(words[0]):
            numbers.append(float(words.pop(0)))
        self.numbers = numbers
        if words and words[0] in ("^", "v"):
            words.pop(0)
        self.description = " ".join(words)
        match = PIN.match(self.description)
        self.pin = match.group(1) if match else None
        self.driver = self.pin is not None and len(numbers) == 5

    @property
    def delay(self):
        return self.numbers[-2] if len(self.numbers) >= 2 else 0.0

    def instance(self):
        return self.pin.rsplit("/", 1)[0] if self.pin and "/" in self.pin else None


class Path:
    def __init__(self, start, end, group, kind, header, arrival, required, slack):
        self.start_line = start[0]
        self.end_line = end[0]
        self.start = start[0].split()[1]
        self.end = end[0].split()[1]
        self.launch = clock_of(start)
        self.capture = clock_of(end)
        self.group = group
        self.kind = kind
        self.header = header
        self.arrival = arrival
        self.required = required
        self.slack_row = slack
        self.slack = slack.numbers[0]

    def same_clock(self, clock):
        return self.group != "path delay" and self.launch == clock and self.capture == clock

    def crossing(self):
        return self.group == "path delay" and "unclocked" not in (self.launch, self.capture) \
            and self.launch != self.capture

    def label(self):
        clocks = f"{self.launch} to {self.capture}"
        if self.crossing():
            return f"{clocks}, a crossing bounded by set_max_delay"
        if self.group == "path delay":
            return f"{clocks}, bounded by set_max_delay"
        return clocks

    def excerpt(self):
        """The launch, the first arc, the largest other arcs, the endpoint, the capture pin and the slack."""
        start = None
        for index, row in enumerate(self.arrival):
            if row.description == "input external delay":
                start = index
                break
            if row.pin and (row.pin == self.start or row.pin.startswith(self.start + "/")):
                start = index
                break
        if start is None:
            raise ReportError(f"path {self.start} -> {self.end}: no line for the startpoint")
        pins = [index for index, row in enumerate(self.arrival) if row.pin]
        if not pins or pins[-1] <= start:
            raise ReportError(f"path {self.start} -> {self.end}: no line for the endpoint")
        last = pins[-1]

        # Find the cell arcs between launch and endpoint
        # Without the fanout column a driver is told from an input pin only
        # by the next line, which is on the same cell for an input pin.
        between = [index for index in pins if start < index < last]
        arcs = []
        for position, index in enumerate(between):
            row = self.arrival[index]
            if row.description.endswith(("(in)", "(out)")):
                continue
            following = self.arrival[between[position + 1]] if position + 1 < len(between) else None
            if row.driver or (len(row.numbers) == 2
                              and not (following and following.instance() == row.instance())):
                arcs.append(index)

        kept = [start]
        if self.arrival[start].description == "input external delay" and start + 1 < last:
            kept.append(start + 1)
        capture = [row for row in self.required if row.pin][-1:]
        limits = [row for row in self.required if row.description in SPECIAL]
        rest = [index for index in arcs if index > kept[-1]]
        if rest:
            kept.append(rest.pop(0))
        room = PATH_LINES - 3 - len(kept) - 2 - len(capture) - len(limits)
        largest = sorted(sorted(rest, key=lambda index: -self.arrival[index].delay)[:max(room, 0)])
        kept += largest + [last]

        shown = len([index for index in kept if index in arcs])
        lines = [self.start_line, self.end_line,
                 f"Clocks: {self.launch} to {self.capture}, path group {self.group}, "
                 f"{shown} of {len(arcs)} cell arcs shown"]
        lines += [self.arrival[index].text for index in kept]
        lines += [row.text for row in capture + limits]
        lines.append(self.slack_row.text)
        return lines


def clock_of(lines):
    match = CLOCKED.search(" ".join(lines))
    return match.group(1) if match else "unclocked"


def read_paths(report):
    """Split a report_checks file into paths."""
    if not os.path.isfile(report):
        raise ReportError(f"missing report {report}")
    with open(report) as stream:
        lines = stream.read().splitlines()
    paths = []
    header = None
    index = 0
    while index < len(lines):
        if not lines[index].startswith("Startpoint:"):
            index += 1
            continue
        start = [lines[index]]
        index += 1
        while index < len(lines) and lines[index].startswith(" "):
            start.append(lines[index])
            index += 1
        if index >= len(lines) or not lines[index].startswith("Endpoint:"):
            raise ReportError(f"{report}:{index + 1}: no Endpoint after the Startpoint")
        end = [lines[index]]
        index += 1
        while index < len(lines) and lines[index].startswith(" "):
            end.append(lines[index])
            index += 1
        group = kind = None
        while index < len(lines) and not lines[index].startswith("-----"):
            if lines[index].startswith("Path Group:"):
                group = lines[index].split(":", 1)[1].strip()
            elif lines[index].startswith("Path Type:"):
                kind = lines[index].split(":", 1)[1].strip()
            elif lines[index].strip():
                header = lines[index]
            index += 1
        if group is None or kind not in ("max", "min") or index >= len(lines):
            raise ReportError(f"{report}:{index + 1}: path without a group, type or table")
        index += 1

        # Read the arrival, then the required time up to the slack
        arrival = []
        while index < len(lines) and "data arrival time" not in lines[index]:
            if lines[index].strip():
                arrival.append(Row(lines[index]))
            index += 1
        required = []
        slack = None
        while index < len(lines) and not lines[index].startswith("Startpoint:"):
            text = lines[index]
            index += 1
            if "slack (" in text:
                slack = Row(text)
                break
            if text.strip() and not text.startswith("-----") and "data arrival time" not in text:
                required.append(Row(text))
        if not arrival or slack is None or len(slack.numbers) != 1:
            raise ReportError(f"{report}:{index}: path {start[0]} has no arrival or slack")
        if "data required time" in (required[-1].description if required else ""):
            while required and "data required time" in required[-1].description:
                required.pop()
        paths.append(Path(start, end, group, kind, header, arrival, required, slack))
    if not paths:
        raise ReportError(f"no path in {report}")
    return paths


def run_finished(log):
    if not os.path.isfile(log):
        raise ReportError(f"missing timer log {log}")
    with open(log) as stream:
        if "SCRIPT FINISHED" not in stream.read():
            raise ReportError(f"{log} does not end with SCRIPT FINISHED, so the reports may be incomplete")


def block(title, path, source=None):
    lines = [title + (f" ({source})" if source else "")]
    if source:
        lines.append(f"Columns: {path.header.strip()}")
    lines += path.excerpt()
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off output folder of one level")
    parser.add_argument("output")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--clock", help="also give the worst path from this clock to itself and the worst crossing")
    parser.add_argument("--flat", help="folder of the flat timing runs (flat_MODE_SS/setup.rpt), "
                        "read only where the sign-off reports list no path of --clock to itself")
    arguments = parser.parse_args()
    folder = os.path.normpath(arguments.folder)

    try:
        timing = os.path.join(folder, "timing")
        if not os.path.isdir(timing):
            raise ReportError(f"no timing folder in {folder}")
        summary_file = os.path.join(folder, "report.json")
        if not os.path.isfile(summary_file):
            raise ReportError(f"missing {summary_file}")
        with open(summary_file) as stream:
            summary = json.load(stream)
        figures = summary.get("figures", {})
        slack_check = summary.get("checks", {}).get("slack", {})
        failed = [name for name, check in summary.get("checks", {}).items() if check.get("status") == "fail"]
        verdict = summary.get("verdict", "?") + (f" (failed: {', '.join(failed)})" if failed else "")

        out = [f"Written by scripts/signoff_paths.py from the sign-off folder {folder}.",
               f"Sign-off {summary.get('version', '?')} of {summary.get('name', '?')}, verdict {verdict}.",
               "Times are in ns as the reports give them. Each path keeps its launch, its first cell arc, "
               "its largest other cell arcs, the endpoint, the capture clock pin and the slack."]
        for note in slack_check.get("notes", []):
            out.append(f"Slack check note: {note}.")
        out.append("")
        header_line = None

        for mode in arguments.modes:
            out += [f"{mode} mode", "-" * (len(mode) + 5), ""]
            chosen = {}
            for check, corner in (("setup", "SS"), ("hold", "FF")):
                here = os.path.join(timing, mode, corner)
                run_finished(os.path.join(here, "sta.log"))
                paths = read_paths(os.path.join(here, f"{check}.rpt"))
                wanted = "max" if check == "setup" else "min"
                if any(path.kind != wanted for path in paths):
                    raise ReportError(f"{here}/{check}.rpt holds paths of the wrong type")
                worst = min(paths, key=lambda path: path.slack)
                header_line = header_line or worst.header

                # Hold the worst path to the run's own figure
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise ReportError(f"{summary_file} has no figure {key}")
                if abs(worst.slack - figures[key]) > 1e-4:
                    raise ReportError(f"{here}/{check}.rpt: worst slack {worst.slack} differs from {key} = {figures[key]}")
                print(f"signoff paths: {mode} {corner} {check}, {len(paths)} paths, worst {worst.slack:+.4f} ns "
                      f"({worst.label()}), report.json {figures[key]:+.6f} ns")
                chosen[check] = (paths, worst)

            paths, worst = chosen["setup"]
            out += block(f"Setup at SS, worst path: {worst.label()}", worst)
            if arguments.clock:
                clock = arguments.clock
                own = [path for path in paths if path.same_clock(clock)]
                if own:
                    best = min(own, key=lambda path: path.slack)
                    if best is worst:
                        out += [f"Setup at SS, worst {clock} to {clock} path: the worst path above.", ""]
                    else:
                        out += block(f"Setup at SS, worst {clock} to {clock} path", best)
                else:
                    out.append(f"The sign-off setup report of {mode} at SS lists no {clock} to {clock} path.")
                    if not arguments.flat:
                        raise ReportError(f"{mode} SS: no {clock} to {clock} path in the sign-off report; give --flat")
                    flat_report = os.path.join(arguments.flat, f"flat_{mode}_SS", "setup.rpt")
                    flat = [path for path in read_paths(flat_report) if path.same_clock(clock)]
                    if not flat:
                        raise ReportError(f"no {clock} to {clock} path in {flat_report} either")
                    best = min(flat, key=lambda path: path.slack)
                    print(f"signoff paths: {mode} SS {clock} to {clock} taken from {flat_report}, slack {best.slack}")
                    out += block(f"Setup at SS, worst {clock} to {clock} path from the flat timing run, "
                                 f"times in ps", best, flat_report)
                crossings = [path for path in paths if path.crossing()]
                if not crossings:
                    raise ReportError(f"{mode} SS: the setup report lists no crossing bounded by set_max_delay")
                crossing = min(crossings, key=lambda path: path.slack)
                if crossing is worst:
                    out += ["Setup at SS, worst crossing bounded by set_max_delay: the worst path above.", ""]
                else:
                    out += block(f"Setup at SS, worst crossing bounded by set_max_delay: {crossing.launch} "
                                 f"to {crossing.capture}", crossing)
            paths, worst = chosen["hold"]
            out += block(f"Hold at FF, worst path: {worst.label()}", worst)

        # Name the columns once, ahead of the first path
        if header_line:
            first = out.index("")
            out[first + 1:first + 1] = ["Columns of the path lines:", header_line, ""]
    except (ReportError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"signoff paths: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(out).rstrip() + "\n")
    print(f"signoff paths: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
