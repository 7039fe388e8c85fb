#!/usr/bin/env python3
# ============================================================================
# check_spares.py    Spare groups of the final layout
# ============================================================================

import argparse
import re
import sys
from collections import Counter

import numpy

import layout_reader

UNITS = 1000
FILL = ("FILLER", "DECAP")
NAME = re.compile(r"(spare_g\d+)_(?:(tielo)|([a-z0-9]+)_(\d+))$")


def net_text(path):
    """Pins and routed segments of each net of a DEF, by name."""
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
                head, _, options = text.partition("+")
                pins = Counter((instance.replace("\\", ""), pin)
                               for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                at = options.find("ROUTED")
                segments = Counter()
                if at >= 0:
                    routed = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY)\b", options[at + len("ROUTED"):])[0]
                    segments = Counter(segment.strip() for segment in routed.rstrip("; ").split(" NEW "))
                found[head.split()[1].replace("\\", "")] = (pins, segments)
    return found


def placements(path):
    """Master, location and orientation of each spare of a DEF."""
    found = {}
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if len(words) > 2 and words[0] == "-" and NAME.match(words[1]):
                at = next((at for at, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
                found[words[1]] = (words[2], *(words[at + 2:at + 4] + words[at + 5:at + 6] if at else []))
            elif words[:1] == ["END"] and words[1:2] == ["COMPONENTS"]:
                break
    return found


def change_list(path):
    """Used spares, and the nets that the list cuts or joins."""
    used = set()
    cuts = []
    joins = []
    with open(path) as changes:
        for number, line in enumerate(changes, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "use" and len(words) == 2:
                used.add(words[1])
            elif words[0] in ("cut", "connect") and len(words) == 4:
                (cuts if words[0] == "cut" else joins).append(tuple(words[1:]))
            elif words[0] == "register" and len(words) == 3:
                # A name for the equivalence proof, which changes no pin
                continue
            else:
                sys.exit(f"check_spares: {path}:{number}: cannot read '{line.strip()}'")
    return used, cuts, joins


ROW = re.compile(r"reach (\w+) ([0-9]+(?:\.[0-9])?) um, ([0-9]+) cells? beyond ([0-9]+(?:\.[0-9]+)?) um: \S")


def open_rows(path, limit):
    """Farthest distance and count beyond the reach of each type that a
    check_spares row of the open items lets stand."""
    rows = {}
    with open(path) as pending:
        for number, line in enumerate(pending, 1):
            key, _, reason = line.strip().partition(" ")
            if key != "check_spares":
                continue
            found = ROW.match(reason.strip())
            if not found or float(found.group(4)) != limit or found.group(1) in rows:
                sys.exit(f"check_spares: FAIL, {path}:{number}: cannot read the row as "
                         f"'reach TYPE D um, N cells beyond {limit:g} um: reason', one row a type")
            rows[found.group(1)] = (float(found.group(2)), int(found.group(3)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--group", nargs="+", required=True, help="ROLE:MASTER:COUNT of a group")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--base", required=True, help="DEF of the layout that this one starts from")
    parser.add_argument("--changes", help="change list of a metal-only ECO on the base layout")
    parser.add_argument("--pending", help="open items, whose check_spares rows give the reach misses that may stand")
    parser.add_argument("definition")
    args = parser.parse_args()

    rows = open_rows(args.pending, args.reach) if args.pending else {}
    layout = layout_reader.load(args.tech_lef, args.lef, args.definition)
    library = layout.library
    failures = []

    def check(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:28s} {detail}")
        if not ok:
            failures.append(name)

    used, cuts, joins = change_list(args.changes) if args.changes else (set(), [], [])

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

    unknown = sorted(name for name in used if name not in spares or spares[name][1] == "tielo")
    check("listed spares exist", not unknown,
          f"{len(used)} spares used by the change list; not a spare gate: {', '.join(unknown[:5]) or 'none'}")

    # ------------------------------------------------------------------------
    # Reach from every placed cell to an unused spare of every type
    # ------------------------------------------------------------------------

    def centre(component):
        master = library.masters[component.master]
        return (component.x / UNITS + master.width / 2, component.y / UNITS + master.height / 2)

    cells = numpy.array([centre(component) for component in layout.components.values()
                         if library.masters[component.master].kind.startswith("CORE")
                         and not component.master.startswith(FILL)])
    reach = {}
    for role, (master, count) in wanted.items():
        points = [centre(component) for name, (_, kind, component) in spares.items()
                  if kind == role and name not in used]
        distance = numpy.full(len(cells), numpy.inf)
        for x, y in points:
            distance = numpy.minimum(distance, numpy.abs(cells[:, 0] - x) + numpy.abs(cells[:, 1] - y))
        beyond = int(numpy.count_nonzero(distance > args.reach))
        farthest = round(float(distance.max()), 1) if points and len(cells) else numpy.inf
        where = cells[distance.argmax()] if points else (0, 0)
        check(f"spares left {role}", bool(points), f"{len(points)} unused {master}")
        if points:
            reach[role] = (farthest, beyond)
            check(f"reach {role}", beyond == 0,
                  f"the farthest of {len(cells)} cells, at ({where[0]:.1f}, {where[1]:.1f}), "
                  f"is {farthest:.1f} um from a {master}; {beyond} beyond {args.reach:g} um")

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
    taken_tied = []
    taken_open = []
    for name, (prefix, role, component) in spares.items():
        master = library.masters[component.master]
        tie = f"{prefix}_tie"
        for pin, info in master.pins.items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if pin == "CLK":
                clocks.append((name, net))
            elif name in used:
                # A used spare reads and drives logic nets, and its output has
                # a load.
                if info["direction"] == "OUTPUT":
                    if net is None or len(net.pins) < 2:
                        taken_open.append(f"{name}/{pin}")
                elif net is None or net.name == tie:
                    taken_tied.append(f"{name}/{pin}")
            elif info["direction"] == "OUTPUT":
                # The tie cell drives its group's tie net, every other output is open.
                if role == "tielo":
                    if net is None or net.name != tie:
                        untied.append(f"{name}/{pin}")
                elif net is not None:
                    driven.append(f"{name}/{pin} on {net.name}")
            elif net is None or net.name != tie:
                untied.append(f"{name}/{pin}")
    ties = [net for net in layout.nets.values() if re.fullmatch(r"spare_g\d+_tie", net.name)]
    foreign = [f"{net.name}: {instance}" for net in ties for instance, pin in net.pins
               if not instance.startswith(net.name[:-len("_tie")] + "_")]
    check("inputs on tie nets", not untied and not foreign,
          f"{sum(len(net.pins) for net in ties)} pins on {len(ties)} tie nets; untied: "
          f"{', '.join(untied[:5]) or 'none'}; other cells: {', '.join(foreign[:3]) or 'none'}")
    check("outputs open", not driven, f"connected: {', '.join(driven[:5]) or 'none'}")
    if used:
        check("used spares connected", not taken_tied and not taken_open,
              f"{len(used)} used; inputs tied or open: {', '.join(taken_tied[:5]) or 'none'}; "
              f"outputs without a load: {', '.join(taken_open[:5]) or 'none'}")

    # Every statement of the change list holds in the layout.
    missed = [f"{instance}/{pin} on {net}" for instance, pin, net in joins
              if net_of.get((instance, pin)) is None or net_of[(instance, pin)].name != net]
    missed += [f"{instance}/{pin} still on {net}" for instance, pin, net in cuts
               if net_of.get((instance, pin)) is not None and net_of[(instance, pin)].name == net]
    if args.changes:
        check("change list applied", not missed,
              f"{len(joins)} connections, {len(cuts)} cuts; missing: {', '.join(missed[:4]) or 'none'}")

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

    # No chain passes an unused spare flop: its scan input is tied, and no
    # scan input of the design reads a spare's output, which the open outputs
    # show.
    chained = [name for name, (prefix, role, component) in spares.items()
               if name not in used and component.master.startswith("SDF")
               and net_of.get((name, "SI")) is not None and net_of[(name, "SI")].name != f"{prefix}_tie"]
    check("no unused spare on a chain", not chained, f"on a chain: {', '.join(chained[:5]) or 'none'}")

    loose = [name for name, (_, _, component) in spares.items() if component.status != "FIXED"]
    check("spares fixed", bool(spares) and not loose, f"{len(spares)} spares; not fixed: {', '.join(loose[:5]) or 'none'}")

    # ------------------------------------------------------------------------
    # Spares and wires of the base layout
    # ------------------------------------------------------------------------

    earlier = placements(args.base)
    now = placements(args.definition)
    shifted = [name for name, place in earlier.items() if now.get(name) != place]
    added = [name for name in now if earlier and name not in earlier]
    check("spares in place", not shifted and not added,
          f"{len(earlier)} spares of the base layout; moved, resized or removed: {', '.join(shifted[:5]) or 'none'}; "
          f"added: {', '.join(added[:5]) or 'none'}")

    # The nets that the change list names may change, and so may the tie net
    # that a used spare leaves. A metal-only change keeps every other net as
    # it was. Without a change list the layout may add pins and wires to the
    # base nets, as the spare stage does at the leaf nets that it joins.
    touched = {net for _, _, net in cuts + joins}
    touched |= {f"{spares[name][0]}_tie" for name in used if name in spares}
    before = net_text(args.base)
    after = net_text(args.definition)
    changed = []
    grown = []
    for name, (pins, segments) in before.items():
        if name in touched:
            continue
        now_pins, now_segments = after.get(name, (Counter(), Counter()))
        if pins - now_pins or segments - now_segments:
            changed.append(name)
        elif now_pins != pins or now_segments != segments:
            grown.append(name)
    new_nets = [name for name in after if name not in before and name not in touched]
    if args.changes:
        changed += grown + new_nets
        check("other nets kept", not changed,
              f"{len(before) - len(touched & set(before))} nets compared, {len(touched)} nets of the change list left out; "
              f"changed or added: {', '.join(changed[:5]) or 'none'}")
    else:
        check("earlier wires kept", not changed,
              f"{len(before)} nets compared, {len(grown)} with joins added; changed: "
              f"{', '.join(changed[:5]) or 'none'}")

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------

    # A reach miss stands only where a row of the open items names its type,
    # and only while the layout is no worse than the row's figures.
    standing = []
    for role, (distance, count) in sorted(rows.items()):
        if role not in reach:
            check(f"listed reach {role}", False, "the row names no type with unused spares")
            continue
        farthest, beyond = reach[role]
        if beyond == 0:
            check(f"listed reach {role}", False,
                  f"{farthest:.1f} um, no cell beyond {args.reach:g} um: the reach is met and the row must go")
            continue
        worse = farthest > distance or beyond > count
        check(f"listed reach {role}", not worse,
              f"{farthest:.1f} um and {beyond} cells beyond {args.reach:g} um, "
              f"against the row's {distance:.1f} um and {count}")
        if not worse:
            standing.append(f"reach {role}")
    unlisted = [name for name in failures if name not in standing]
    if unlisted:
        print(f"check_spares: FAIL of {', '.join(unlisted)}")
        sys.exit(1)
    if standing:
        print(f"check_spares: OPEN, {', '.join(standing)} within the figures of signoff/pending; "
              f"every other target met")
        return
    print("check_spares: PASS")


if __name__ == "__main__":
    main()
