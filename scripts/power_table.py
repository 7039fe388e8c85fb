#!/usr/bin/env python3
# ============================================================================
# power_table.py    Power tables from a sign-off output folder
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys
import tomllib

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PARTS = [
    ("SRAMs", "macro_power_mw"),
    ("registers", "sequential_power_mw"),
    ("clock network", "clock_power_mw"),
    ("other logic", "combinational_power_mw"),
]
# Largest difference between a sum of parts and its total, in mW
SUM_TOLERANCE = 0.05

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def open_file(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return open(path)


def read_text(path):
    with open_file(path) as file:
        return file.read()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    wanted = [key for _, key in PARTS] + ["power_mw", "leakage_power_mw", "pad_power_mw", "workload_ns"]
    for key in wanted:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: no figure {key}")
    if "name" not in report:
        fail(f"{path}: no design name")
    return report["name"], figures


# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

def read_instances(path, cells):
    instances = {}
    with open_file(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            fail(f"{path}: header {header} is not {INSTANCE_HEADER}")
        for count, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_HEADER):
                fail(f"{path}:{count}: {len(fields)} fields, not {len(INSTANCE_HEADER)}")
            figures = [number(field, f"{path}:{count}") for field in fields[2:]]
            if fields[1] in cells:
                instances[fields[0]] = (fields[1], *figures)
    if not instances:
        fail(f"{path}: no instance of {', '.join(sorted(cells))}")
    return instances


# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-!\[\]]+|[(){}:;,]', text)


def liberty_groups(tokens, path):
    # Each group is (kind, arguments, attributes, subgroups).
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            fail(f"{path}: expected '{token}', found '{found}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        expect(")")
        return values

    def body():
        nonlocal position
        attributes = collections.defaultdict(list)
        groups = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                expect(";")
                attributes[name].append(" ".join(value))
            elif position < len(tokens) and tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = body()
                    expect("}")
                    groups.append((name, values, inner_attributes, inner_groups))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes[name].append(values)
            else:
                fail(f"{path}: cannot read the statement at '{name}'")
        return attributes, groups

    attributes, groups = body()
    if position != len(tokens):
        fail(f"{path}: unbalanced '}}'")
    return attributes, groups


def unit(text, symbol, path):
    found = re.fullmatch(rf"([0-9.]+)([fpnum]?){symbol}", text.replace(" ", "").lower())
    if not found:
        fail(f"{path}: cannot read the unit '{text}'")
    return float(found.group(1)) * UNITS[found.group(2)]


def table_values(group, path, where):
    values = group[2].get("values")
    if not values or not isinstance(values[0], list):
        fail(f"{path}: {where} has no values")
    numbers = [number(item, f"{path}: {where}") for row in values[0] for item in row.split(",")]
    # The folder records no slew at the pin, so the energy must not depend on it.
    if max(numbers) != min(numbers):
        fail(f"{path}: {where} changes with slew ({min(numbers)} to {max(numbers)}), no single energy")
    return numbers[0]


def read_macro_view(path):
    tokens = liberty_tokens(read_text(path))
    _, libraries = liberty_groups(tokens, path)
    if len(libraries) != 1 or libraries[0][0] != "library":
        fail(f"{path}: expected one library group")
    attributes = libraries[0][2]
    if "capacitive_load_unit" not in attributes or "voltage_unit" not in attributes:
        fail(f"{path}: no capacitive_load_unit or voltage_unit")
    farad = unit("".join(attributes["capacitive_load_unit"][0]), "f", path)
    volt = unit(attributes["voltage_unit"][0], "v", path)
    joule = farad * volt * volt

    views = {}
    for cell in (group for group in libraries[0][3] if group[0] == "cell"):
        name = cell[1][0]
        clock_pins = {}
        for pin in (group for group in cell[3] if group[0] == "pin"):
            if pin[2].get("clock", ["false"])[0] != "true":
                continue
            powers = [group for group in pin[3] if group[0] == "internal_power"]
            if len(powers) != 1 or "when" in powers[0][2]:
                fail(f"{path}: clock pin {name}/{pin[1][0]} needs exactly one unconditional internal_power")
            edges = {group[0]: group for group in powers[0][3]}
            if set(edges) != {"rise_power", "fall_power"}:
                fail(f"{path}: clock pin {name}/{pin[1][0]} lacks rise_power or fall_power")
            rise = table_values(edges["rise_power"], path, f"{name}/{pin[1][0]} rise_power")
            fall = table_values(edges["fall_power"], path, f"{name}/{pin[1][0]} fall_power")
            clock_pins[pin[1][0]] = (rise * joule, fall * joule)
        if not clock_pins:
            fail(f"{path}: cell {name} has no clock pin")
        views[name] = clock_pins
    if not views:
        fail(f"{path}: no cell")
    return views


# ----------------------------------------------------------------------------
# Activity and fixed loads
# ----------------------------------------------------------------------------

def read_activity(path, wanted):
    rates = {}
    with open_file(path) as activity:
        for count, line in enumerate(activity, 1):
            # The file ends with the loop that applies the rates.
            if line.startswith("foreach "):
                break
            found = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not found:
                fail(f"{path}:{count}: cannot read '{line.strip()[:80]}'")
            name = found.group(1).replace("\\", "").replace("/", ".")
            if name in wanted:
                rates[name] = number(found.group(2), f"{path}:{count}")
    missing = sorted(set(wanted) - set(rates))
    if missing:
        fail(f"{path}: no activity for {len(missing)} clock pins, first {missing[0]}")
    return rates


def read_fixed_loads(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    loads = limits.get("power", {}).get("macro_mw")
    if not isinstance(loads, dict):
        fail(f"{path}: no [power.macro_mw] table")
    return loads


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            numeric = column > 0 and re.fullmatch(r"[-+0-9.,]+", str(value))
            cells.append(str(value).rjust(widths[column]) if numeric else str(value).ljust(widths[column]))
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


parser = argparse.ArgumentParser()
parser.add_argument("folder", help="sign-off output folder of one design")
parser.add_argument("--limits", help="limits file with [power.macro_mw], by default signoff/NAME.limits.toml or the limits file that signoff/NAME.toml includes")
args = parser.parse_args()

name, figures = read_report(args.folder)

# Power by part
parts = [(label, figures[key]) for label, key in PARTS]
if figures["pad_power_mw"]:
    parts.append(("pads", figures["pad_power_mw"]))
total = figures["power_mw"]
if abs(sum(value for _, value in parts) - total) > SUM_TOLERANCE:
    fail(f"the parts sum to {sum(value for _, value in parts):.3f} mW, the total is {total:.3f} mW")

# SRAM views and instances
power_folder = os.path.join(args.folder, "power")
view_paths = sorted(os.path.join(power_folder, entry) for entry in os.listdir(power_folder)
                    if re.fullmatch(r"macro\d*\.lib", entry)) if os.path.isdir(power_folder) else []
if not view_paths:
    fail(f"no macro views in {power_folder}")
views = {}
for path in view_paths:
    views.update(read_macro_view(path))
macros = read_instances(os.path.join(power_folder, "instances.tsv"), views)

def default_limits(name):
    """The limits file of configuration NAME: signoff/NAME.limits.toml, or else
    the first file that signoff/NAME.toml includes with a name ending in
    .limits.toml (the ECO configuration includes the release limits)."""
    own = os.path.join(REPO, "signoff", f"{name}.limits.toml")
    if os.path.isfile(own):
        return own
    config = os.path.join(REPO, "signoff", f"{name}.toml")
    if not os.path.isfile(config):
        fail(f"no file {own} and no configuration {config}")
    includes = tomllib.loads(read_text(config)).get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for entry in includes:
        if entry.endswith(".limits.toml"):
            return os.path.join(REPO, entry)
    fail(f"{config} includes no .limits.toml file")


limits_path = args.limits or default_limits(name)
fixed_loads = read_fixed_loads(limits_path)
for cell in sorted({cell for cell, *_ in macros.values()}):
    if not isinstance(fixed_loads.get(cell), (int, float)):
        fail(f"{limits_path}: no fixed load for {cell}")

# Clock pins
pins = {}
for instance, (cell, *_) in sorted(macros.items()):
    for pin in sorted(views[cell]):
        pins[f"{instance}.{pin}".replace("/", ".")] = (instance, cell, pin)
rates = read_activity(os.path.join(args.folder, "activity", "activity.tcl"), pins)

pin_rows = []
by_cell = collections.defaultdict(collections.Counter)
for key, (instance, cell, pin) in pins.items():
    rise, fall = views[cell][pin]
    power_mw = rates[key] * (rise + fall) / 2 * 1e3
    pin_rows.append((instance, pin, rates[key], (rise + fall) / 2, power_mw))
    by_cell[cell]["clock"] += power_mw
for cell, _, _, leakage, instance_total in macros.values():
    by_cell[cell]["count"] += 1
    by_cell[cell]["leakage"] += leakage * 1e3
    by_cell[cell]["instances"] += instance_total * 1e3
    by_cell[cell]["fixed"] += fixed_loads[cell]

clock_mw = sum(row[4] for row in pin_rows)
leakage_mw = sum(entry["leakage"] for entry in by_cell.values())
fixed_mw = sum(entry["fixed"] for entry in by_cell.values())
instances_mw = sum(entry["instances"] for entry in by_cell.values())
other_mw = instances_mw - clock_mw - leakage_mw
sram_mw = instances_mw + fixed_mw
if abs(sram_mw - figures["macro_power_mw"]) > SUM_TOLERANCE:
    fail(f"the SRAM instances and fixed loads sum to {sram_mw:.3f} mW, the report gives "
         f"{figures['macro_power_mw']:.3f} mW")

# Tables
print(f".. Power by part, {name}, {figures['workload_ns']:.1f} ns of workload")
print()
rows = [(label, f"{value:.2f}", f"{100 * value / total:.1f}") for label, value in parts]
rows.append(("total", f"{total:.2f}", "100.0"))
rows.append(("leakage, within the parts", f"{figures['leakage_power_mw']:.2f}",
             f"{100 * figures['leakage_power_mw'] / total:.1f}"))
print(rst_table(("Part", "Power (mW)", "Share (%)"), rows))
print()

print(f".. SRAM power by macro type, {name}")
print()
rows = []
for cell in sorted(by_cell):
    entry = by_cell[cell]
    other = entry["instances"] - entry["clock"] - entry["leakage"]
    rows.append((f"``{cell}``", f"{entry['count']}", f"{entry['clock']:.2f}", f"{other:.2f}",
                 f"{entry['leakage']:.2f}", f"{entry['fixed']:.2f}", f"{entry['instances'] + entry['fixed']:.2f}"))
rows.append(("total", f"{len(macros)}", f"{clock_mw:.2f}", f"{other_mw:.2f}", f"{leakage_mw:.2f}",
             f"{fixed_mw:.2f}", f"{sram_mw:.2f}"))
print(rst_table(("Macro", "Count", "Clock pins (mW)", "Other pins (mW)", "Leakage (mW)", "Fixed load (mW)",
                 "Total (mW)"), rows))
print()

print(f".. SRAM clock-pin power by pin, {name}")
print()
rows = [(f"``{instance}``", pin, f"{rate / 1e6:.2f}", f"{energy * 1e12:.3f}", f"{power:.3f}")
        for instance, pin, rate, energy, power in pin_rows]
rows.append(("clock pins", "", "", "", f"{clock_mw:.3f}"))
rows.append(("other pins", "", "", "", f"{other_mw:.3f}"))
rows.append(("leakage", "", "", "", f"{leakage_mw:.3f}"))
rows.append(("fixed loads", "", "", "", f"{fixed_mw:.3f}"))
rows.append(("SRAMs", "", "", "", f"{sram_mw:.3f}"))
print(rst_table(("Instance", "Pin", "Edges (M/s)", "Energy (pJ)", "Power (mW)"), rows))
