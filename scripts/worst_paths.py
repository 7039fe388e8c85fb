#!/usr/bin/env python3
# ============================================================================
# worst_paths.py    Worst-path tables from the timing sessions
# ============================================================================

import argparse
import json
import re
import sys
import textwrap

PATH_COUNT = 10
# Every line is rounded to the femtosecond, so a sum over a long path may
# drift by this much.
SUM_TOLERANCE = 0.05
# Largest difference from the sign-off figures, in ps
SIGNOFF_TOLERANCE = 0.5

NUMBER = r"-?\d+\.\d{3}"
DELAY_LINE = re.compile(rf"^\s*({NUMBER})\s*({NUMBER})\s+(?:([\^v])\s+)?(\S.*)$")
TIME_LINE = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)$")
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
WORST_LINE = re.compile(rf"^worst slack (max|min) ({NUMBER})$")
POINT_LINE = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")

CHECKS = {
    "library setup time": "setup",
    "library hold time": "hold",
    "library recovery time": "recovery",
    "library removal time": "removal",
    "output external delay": "output",
    "clock gating setup time": "gating",
    "clock gating hold time": "gating",
}
BOUNDS = {"max_delay": "max delay", "min_delay": "min delay"}
CAPTURE_LABELS = set(CHECKS) | set(BOUNDS) | {
    "clock uncertainty", "clock reconvergence pessimism", "clock source latency", "clock network delay (ideal)",
    "clock network delay (propagated)", "time borrowed from endpoint",
}


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Report reading
# ----------------------------------------------------------------------------

def unit(name, is_port):
    if is_port:
        return name
    scopes = []
    depth = 0
    begin = 0
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            scopes.append(name[begin:index])
            begin = index + 1
    # A generate block (g_*) is no unit, so its registers count to the module
    # around it.
    while scopes and scopes[-1].startswith("g_"):
        scopes.pop()
    return ".".join(scopes) if scopes else "top"


def instance_of(description):
    pin = description.split(" ")[0]
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_path(lines, where):
    path = {"start": None, "end": None, "start_port": False, "end_port": False}
    rows = []
    arrival = required = slack = None
    section = "launch"
    pending = None
    for number, line in lines:
        text = line.rstrip()
        if not text.strip() or set(text.strip()) == {"-"} or text.strip().startswith("Delay"):
            continue
        match = POINT_LINE.match(text)
        if match:
            key = "start" if match.group(1) == "Startpoint" else "end"
            path[key] = match.group(2)
            pending = key
            if match.group(3) is not None:
                path[key + "_port"] = match.group(3).startswith(("input port", "output port"))
            continue
        if pending and text.startswith(" ") and text.strip().startswith("(") and text.strip().endswith(")"):
            path[pending + "_port"] = text.strip()[1:].startswith(("input port", "output port"))
            pending = None
            continue
        pending = None
        if text.startswith("Path Group: "):
            path["group"] = text[len("Path Group: "):]
            continue
        if text.startswith("Path Type: "):
            path["type"] = text[len("Path Type: "):]
            continue
        match = TIME_LINE.match(text)
        if match:
            if match.group(2) == "data arrival time" and section == "launch":
                arrival = float(match.group(1))
                section = "capture"
            elif match.group(2) == "data required time" and section == "capture":
                required = float(match.group(1))
                section = "summary"
            elif section != "summary":
                raise ParseError(f"{where}:{number}: {match.group(2)} out of order")
            continue
        match = SLACK_LINE.match(text)
        if match:
            slack = float(match.group(1))
            continue
        match = DELAY_LINE.match(text)
        if match and section in ("launch", "capture"):
            rows.append((section, float(match.group(1)), float(match.group(2)), match.group(3), match.group(4).strip(), number))
            continue
        raise ParseError(f"{where}:{number}: unexpected line: {text.strip()}")

    first = lines[0][0] if lines else "?"
    for key in ("start", "end", "group", "type"):
        if path.get(key) is None:
            raise ParseError(f"{where}:{first}: path without {key}")
    if arrival is None or required is None or slack is None:
        raise ParseError(f"{where}:{first}: path {path['start']} to {path['end']} lacks arrival, required time or slack")
    launch = [row for row in rows if row[0] == "launch"]
    capture = [row for row in rows if row[0] == "capture"]
    return measure(path, launch, capture, arrival, required, slack, where)


def measure(path, launch, capture, arrival, required, slack, where):
    name = f"{where}: path {path['start']} to {path['end']}"

    # Launch clock and start of the data path
    launch_edge = None
    start = None
    for index, (_, delay, time, edge, description, _) in enumerate(launch):
        match = CLOCK_EDGE.match(description)
        if match:
            launch_edge = time
        elif path["start_port"] and description == "input external delay":
            start = index
            break
        elif not path["start_port"] and edge and instance_of(description) == path["start"]:
            start = index
            break
    if start is None:
        raise ParseError(f"{name}: no start of the data path")
    _, start_delay, start_time, _, start_description, _ = launch[start]
    if path["start_port"]:
        launch_clock = start_time - start_delay
    else:
        launch_clock = start_time

    # Data path, split into cell, wire and external delay
    cell = wire = external = 0.0
    previous = None
    data_rows = launch[start:] if path["start_port"] else launch[start + 1:]
    if not path["start_port"]:
        previous = instance_of(start_description)
    for _, delay, _, edge, description, number in data_rows:
        if description == "input external delay":
            external += delay
            continue
        if not edge:
            raise ParseError(f"{where}:{number}: unexpected step in the data path: {description}")
        if description.endswith("(in)"):
            cell += delay
        elif description.endswith("(out)"):
            wire += delay
        elif instance_of(description) == previous:
            cell += delay
        else:
            wire += delay
        previous = instance_of(description)
    data_start = start_time - start_delay if path["start_port"] else start_time
    if abs(data_start + external + cell + wire - arrival) > SUM_TOLERANCE:
        raise ParseError(f"{name}: delays sum to {data_start + external + cell + wire:.3f}, "
                         f"not to the arrival {arrival:.3f}")

    # Capture clock, pessimism removal and check
    capture_edge = None
    capture_clock = None
    pessimism = 0.0
    check = None
    bound = None
    for _, delay, time, edge, description, number in capture:
        match = CLOCK_EDGE.match(description)
        if match:
            capture_edge = time
            capture_clock = time
        elif description == "clock reconvergence pessimism":
            pessimism = delay
        elif description in CHECKS:
            check = CHECKS[description]
        elif description in BOUNDS:
            bound = BOUNDS[description]
        elif description in CAPTURE_LABELS:
            if description.startswith(("clock source", "clock network")) and check is None:
                capture_clock = time
        elif edge and check is None:
            capture_clock = time
        else:
            raise ParseError(f"{where}:{number}: unexpected step in the capture clock: {description}")
    if check is None and bound is None:
        raise ParseError(f"{name}: no check at the endpoint")
    if path["type"] == "max":
        computed = required - arrival
    elif path["type"] == "min":
        computed = arrival - required
    else:
        raise ParseError(f"{name}: unknown path type {path['type']}")
    if abs(computed - slack) > SUM_TOLERANCE:
        raise ParseError(f"{name}: slack {slack:.3f} does not follow from its times ({computed:.3f})")

    if launch_edge is None or capture_edge is None:
        skew = None
    else:
        skew = (capture_clock - capture_edge) + pessimism - (launch_clock - launch_edge)
    return {
        "start": unit(path["start"], path["start_port"]),
        "end": unit(path["end"], path["end_port"]),
        "check": bound or check,
        "group": path["group"],
        "slack": slack,
        "cell": cell,
        "wire": wire,
        "external": external,
        "skew": skew,
    }


def parse_report(file_name):
    try:
        with open(file_name) as handle:
            lines = list(enumerate(handle.read().split("\n"), start=1))
    except OSError as error:
        raise ParseError(f"{file_name}: {error.strerror}")
    report = {"file": file_name, "worst": {}, "paths": {}, "liberty": []}
    section = "header"
    block = []
    blocks = []
    for number, line in lines:
        text = line.rstrip()
        if text.startswith("[WARNING") or text.startswith("[INFO"):
            continue
        if text.startswith("[ERROR") or text.startswith("Error"):
            raise ParseError(f"{file_name}:{number}: the session reported an error: {text}")
        if section == "header":
            if text.startswith("worst "):
                section = "worst"
            elif text:
                key, _, value = text.partition(" ")
                if key == "liberty":
                    report["liberty"].append(value)
                elif key in ("mode", "corner", "units", "layout", "parasitics"):
                    report[key] = value
                else:
                    raise ParseError(f"{file_name}:{number}: unexpected header line: {text}")
                continue
        if section == "worst":
            match = WORST_LINE.match(text)
            if match:
                report["worst"][match.group(1)] = float(match.group(2))
                continue
            if text in ("worst max", "worst min", ""):
                continue
            if text.startswith("paths "):
                section = "between"
            else:
                raise ParseError(f"{file_name}:{number}: unexpected line: {text}")
        if section == "between":
            match = re.match(r"^paths (max|min)$", text)
            if match:
                delay = match.group(1)
                section = "paths"
                blocks = []
                block = []
                continue
            if text:
                raise ParseError(f"{file_name}:{number}: unexpected line: {text}")
            continue
        if section == "paths":
            if text == f"end paths {delay}":
                if block:
                    blocks.append(block)
                report["paths"][delay] = [parse_path(found, file_name) for found in blocks]
                section = "between"
                continue
            if text.startswith("Startpoint: ") and block:
                blocks.append(block)
                block = []
            if text.startswith("Startpoint: ") or block:
                block.append((number, text))
            elif text:
                raise ParseError(f"{file_name}:{number}: unexpected line before a path: {text}")
    if section != "between":
        raise ParseError(f"{file_name}: report ends inside its {section} section")
    for key in ("mode", "corner", "units"):
        if key not in report:
            raise ParseError(f"{file_name}: no {key} in the header")
    if report["units"] != "ps":
        raise ParseError(f"{file_name}: times in {report['units']}, not ps")
    for delay in ("max", "min"):
        if delay not in report["worst"]:
            raise ParseError(f"{file_name}: no worst {delay} slack")
        if not report["paths"].get(delay):
            raise ParseError(f"{file_name}: no {delay} paths")
        worst = min(path["slack"] for path in report["paths"][delay])
        if abs(worst - report["worst"][delay]) > SUM_TOLERANCE:
            raise ParseError(f"{file_name}: worst {delay} path {worst:.3f} differs from the worst slack "
                             f"{report['worst'][delay]:.3f}")
    return report


# ----------------------------------------------------------------------------
# Comparison with the sign-off report
# ----------------------------------------------------------------------------

def compare(reports, file_name):
    try:
        with open(file_name) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise ParseError(f"{file_name}: cannot read the sign-off figures ({error})")
    lines = []
    failed = False
    for report in reports:
        for delay, check in (("max", "setup"), ("min", "hold")):
            key = f"{check}_slack_{report['mode']}_{report['corner']}_ns"
            if key not in figures:
                raise ParseError(f"{file_name}: no figure {key}")
            signoff = figures[key] * 1000.0
            ours = report["worst"][delay]
            difference = ours - signoff
            agree = abs(difference) <= SIGNOFF_TOLERANCE
            failed |= not agree
            lines.append(f"{report['mode']:<6}{report['corner']:<7}{check:<6}{ours:>10.3f}{signoff:>10.3f}"
                         f"{difference:>+9.3f}  {'ok' if agree else 'DIFFERS'}")
    return lines, failed


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        parts = [str(cell).ljust(width) if side == "<" else str(cell).rjust(width)
                 for cell, width, side in zip(cells, widths, align)]
        return "  ".join(parts).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def literal(name):
    return f"``{name}``"


def path_table(paths):
    header = ["#", "Start", "End", "Check", "Slack (ps)", "Cell (ps)", "Wire (ps)", "Skew (ps)"]
    rows = []
    for rank, path in enumerate(paths, start=1):
        skew = "n/a" if path["skew"] is None else f"{path['skew']:+.1f}"
        rows.append([rank, literal(path["start"]), literal(path["end"]), path["check"], f"{path['slack']:.1f}",
                     f"{path['cell']:.1f}", f"{path['wire']:.1f}", skew])
    return table(header, rows, "<<<<>>>>")


def paragraph(text):
    return textwrap.wrap(text, width=78, break_long_words=False, break_on_hyphens=False) + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


MODE_NAMES = {"func": "functional mode", "shift": "shift mode"}


def document(reports, signoff_folder):
    by_key = {(report["mode"], report["corner"]): report for report in reports}
    modes = [mode for mode in ("func", "shift") if any(key[0] == mode for key in by_key)]
    out = heading("Worst timing paths", "=")
    out += paragraph(f"The paths were timed on the sign-off layout in {literal(signoff_folder)} with its "
                     "extracted parasitics, the derates of the constraints, propagated clocks and clock "
                     "reconvergence pessimism removal. Each mode and corner was timed in a session of its own.")

    out += heading("1 Worst slack", "-")
    out += paragraph("The following table gives the worst setup and hold slack of each mode and corner.")
    rows = []
    for mode in modes:
        for corner in ("SS", "FF"):
            if (mode, corner) in by_key:
                worst = by_key[(mode, corner)]["worst"]
                rows.append([mode, corner, f"{worst['max']:.1f}", f"{worst['min']:.1f}"])
    out += table(["Mode", "Corner", "Setup (ps)", "Hold (ps)"], rows, "<<>>")
    out.append("")
    out += paragraph(f"Every figure agrees with the worst slack of the sign-off report within "
                     f"{SIGNOFF_TOLERANCE} ps.")

    out += heading("2 Path figures", "-")
    out += paragraph("A register is named by the unit that contains it, and a port by its own name. The data "
                     "path delay is split into cell delay and wire delay. Wire delay is the delay along the nets "
                     "alone, because the load of the wires is part of the cell delay, and the external delay of a "
                     "port is in neither. Skew is the capture clock arrival minus the launch clock arrival, with "
                     "the reconvergence pessimism removed, so a positive skew helps setup and hurts hold. A path "
                     "that is bounded by set_max_delay without clock latency has no skew.")

    sections = [("SS", "max", "Setup paths at SS"), ("FF", "min", "Hold paths at FF"),
                ("SS", "min", "Hold paths at SS")]
    number = 3
    for corner, delay, title in sections:
        present = [mode for mode in modes if (mode, corner) in by_key]
        if corner == "SS" and delay == "min":
            present = [mode for mode in present if mode == "func"]
        if not present:
            continue
        out += heading(f"{number} {title}", "-")
        for index, mode in enumerate(present, start=1):
            out += heading(f"{number}.{index} {MODE_NAMES[mode].capitalize()}", "~")
            check = "setup" if delay == "max" else "hold"
            paths = sorted(by_key[(mode, corner)]["paths"][delay], key=lambda path: path["slack"])[:PATH_COUNT]
            count = "ten" if len(paths) == 10 else str(len(paths))
            out += paragraph(f"The following table lists the {count} worst {check} paths of the "
                             f"{MODE_NAMES[mode]} at {corner}.")
            out += path_table(paths)
            out.append("")
        number += 1
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Worst-path tables from the timing sessions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run")
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    try:
        reports = [parse_report(name) for name in arguments.reports]
        keys = [(report["mode"], report["corner"]) for report in reports]
        if len(set(keys)) != len(keys):
            raise ParseError("two reports of the same mode and corner")
        lines, failed = compare(reports, arguments.signoff_report)
    except ParseError as error:
        print(f"worst_paths: FAIL, {error}", file=sys.stderr)
        return 1

    print("worst_paths: worst slack (ps) against the sign-off report")
    print(f"{'mode':<6}{'corner':<7}{'check':<6}{'session':>10}{'signoff':>10}{'diff':>9}")
    for line in lines:
        print(line)
    if failed:
        print(f"worst_paths: FAIL, a worst slack differs from the sign-off report by over {SIGNOFF_TOLERANCE} ps",
              file=sys.stderr)
        return 1

    folder = reports[0].get("layout", "").rsplit("/layout/", 1)[0]
    with open(arguments.out, "w") as handle:
        handle.write(document(reports, folder))
    print(f"worst_paths: tables written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
