#!/usr/bin/env python3
# ============================================================================
# check_spares.py    Spare groups of the final layout
# ============================================================================

import argparse
import re
import sys

import numpy

import layout_reader

UNITS = 1000
FILL = ("FILLER", "DECAP")
NAME = re.compile(r"(spare_g\d+)_(?:(tielo)|([a-z0-9]+)_(\d+))$")


def routed_text(path):
    """Routed wiring of each net of a DEF, as text, by name."""
    found = {}
    with open(path) as definition:
        in_nets = False
        buffer = []
        for line in definition:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            buffer.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(buffer)
                buffer = []
                at = text.find("+ ROUTED")
                found[text.split()[1]] = text[at:].rstrip(";").strip() if at >= 0 else ""
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--group", nargs="+", required=True, help="ROLE:MASTER:COUNT of a group")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--base", required=True, help="DEF of the layout before the spares")
    parser.add_argument("--pending", help="open items; a row keyed check_spares lets the reach misses stand")
    parser.add_argument("definition")
    args = parser.parse_args()

    layout = layout_reader.load(args.tech_lef, args.lef, args.definition)
    library = layout.library
    failures = []

    def check(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:28s} {detail}")
        if not ok:
            failures.append(name)

    # ------------------------------------------------------------------------
    # Groups and their cells
    # ------------------------------------------------------------------------

    wanted = {}
    for entry in args.group:
        role, master, count = entry.split(":")
        wanted[role] = (master, int(count))
    groups = {}
    spares = {}
    for name, component in layout.components.items():
        found = NAME.match(name)
        if not found:
            continue
        prefix, tie, role, copy = found.groups()
        role = tie or role
        groups.setdefault(prefix, {}).setdefault(role, []).append(name)
        spares[name] = (prefix, role, component)
    wrong = []
    for prefix, roles in sorted(groups.items()):
        for role, (master, count) in wanted.items():
            names = roles.get(role, [])
            if len(names) != count or any(spares[name][2].master != master for name in names):
                wrong.append(f"{prefix} {role}")
        wrong += [f"{prefix} {role}" for role in roles if role not in wanted]
    check("group contents", bool(groups) and not wrong,
          f"{len(groups)} groups of {sum(count for _, count in wanted.values())} cells; "
          f"wrong: {', '.join(wrong[:5]) or 'none'}")

    # ------------------------------------------------------------------------
    # Reach from every placed cell to a spare of every type
    # ------------------------------------------------------------------------

    def centre(component):
        master = library.masters[component.master]
        return (component.x / UNITS + master.width / 2, component.y / UNITS + master.height / 2)

    cells = numpy.array([centre(component) for component in layout.components.values()
                         if library.masters[component.master].kind.startswith("CORE")
                         and not component.master.startswith(FILL)])
    for role, (master, count) in wanted.items():
        points = [centre(component) for _, kind, component in spares.values() if kind == role]
        distance = numpy.full(len(cells), numpy.inf)
        for x, y in points:
            distance = numpy.minimum(distance, numpy.abs(cells[:, 0] - x) + numpy.abs(cells[:, 1] - y))
        beyond = numpy.count_nonzero(distance > args.reach)
        farthest = distance.max() if len(cells) else numpy.inf
        where = cells[distance.argmax()] if points else (0, 0)
        check(f"reach {role}", bool(points) and beyond == 0,
              f"farthest of {len(cells)} cells {farthest:.1f} um from a {master} at ({where[0]:.1f}, "
              f"{where[1]:.1f}); {beyond} beyond {args.reach:g} um")

    # ------------------------------------------------------------------------
    # Connections
    # ------------------------------------------------------------------------

    net_of = {}
    for net in layout.nets.values():
        for instance, pin in net.pins:
            net_of[(instance, pin)] = net
    untied = []
    driven = []
    clocks = []
    for name, (prefix, role, component) in spares.items():
        master = library.masters[component.master]
        for pin, info in master.pins.items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if info["direction"] == "OUTPUT":
                # The tie cell drives its group's tie net, every other output is open.
                if role == "tielo":
                    if net is None or net.name != f"{prefix}_tie":
                        untied.append(f"{name}/{pin}")
                elif net is not None:
                    driven.append(f"{name}/{pin} on {net.name}")
            elif pin == "CLK":
                clocks.append((name, net))
            elif net is None or net.name != f"{prefix}_tie":
                untied.append(f"{name}/{pin}")
    ties = [net for net in layout.nets.values() if re.fullmatch(r"spare_g\d+_tie", net.name)]
    foreign = [f"{net.name}: {instance}" for net in ties for instance, pin in net.pins
               if not instance.startswith(net.name[:-len("_tie")] + "_")]
    check("inputs on tie nets", not untied and not foreign,
          f"{sum(len(net.pins) for net in ties)} pins on {len(ties)} tie nets; untied: "
          f"{', '.join(untied[:5]) or 'none'}; other cells: {', '.join(foreign[:3]) or 'none'}")
    check("outputs open", not driven, f"connected: {', '.join(driven[:5]) or 'none'}")

    # A leaf net is driven by a buffer or inverter of the tree and clocks
    # registers of the design.
    registers = {name for name, component in layout.components.items()
                 if name not in spares and component.master.startswith(("SDF", "DFF", "ASYNC"))}
    bad_clocks = []
    for name, net in clocks:
        if net is None:
            bad_clocks.append(f"{name} unclocked")
            continue
        drivers = [layout.components[instance].master for instance, pin in net.pins
                   if instance in layout.components and pin in ("Y", "GCLK")]
        sinks = [instance for instance, pin in net.pins if instance in registers and pin == "CLK"]
        if not drivers or not drivers[0].startswith(("BUF", "INV", "ICG")) or not sinks:
            bad_clocks.append(f"{name} on {net.name}")
    check("spare flop clocks", bool(clocks) and not bad_clocks,
          f"{len(clocks)} spare flops on {len({net.name for _, net in clocks if net})} leaf nets; "
          f"wrong: {', '.join(bad_clocks[:5]) or 'none'}")

    # No chain passes a spare flop: its scan input is tied, and no scan input
    # of the design reads a spare's output, which the open outputs show.
    chained = [name for name, (prefix, role, component) in spares.items()
               if component.master.startswith("SDF") and net_of.get((name, "SI")) is not None
               and net_of[(name, "SI")].name != f"{prefix}_tie"]
    check("no spare on a chain", not chained, f"on a chain: {', '.join(chained[:5]) or 'none'}")

    loose = [name for name, (_, _, component) in spares.items() if component.status != "FIXED"]
    check("spares fixed", bool(spares) and not loose, f"{len(spares)} spares; not fixed: {', '.join(loose[:5]) or 'none'}")

    # ------------------------------------------------------------------------
    # Wires of the layout before the spares
    # ------------------------------------------------------------------------

    before = routed_text(args.base)
    after = routed_text(args.definition)
    moved = [name for name, text in before.items() if not after.get(name, "").startswith(text)]
    grown = [name for name, text in before.items() if name not in moved and after[name] != text]
    check("earlier wires kept", not moved,
          f"{len(before)} nets compared, {len(grown)} leaf nets with joins added; changed: "
          f"{', '.join(moved[:5]) or 'none'}")

    listed = False
    if args.pending:
        with open(args.pending) as pending:
            listed = any(line.split()[:1] == ["check_spares"] for line in pending)
    reach = [name for name in failures if name.startswith("reach ")]
    if failures and listed and len(reach) == len(failures):
        print(f"check_spares: FAIL of {', '.join(reach)}, listed in signoff/pending as check_spares; "
              f"every other target met")
        return
    if failures:
        print(f"check_spares: FAIL, {len(failures)} targets failed")
        sys.exit(1)
    print("check_spares: PASS")


if __name__ == "__main__":
    main()
