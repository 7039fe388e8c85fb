# ============================================================================
# eco_graft.py    Fan-in cones of changed registers, as a layout patch
# ============================================================================

"""Copies the fan-in cones of the changed and the new registers of the
patched netlist into the layout. A gate of the patched netlist that is built
exactly as a gate of the release 1.1 netlist, from inputs that match in the
same way, is not copied: the layout's net of that gate serves, where the
layout still has it. Writes a Tcl script of database edits."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^  (\S+) (\\\S+ |\S+) +\(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?:,\n|$)", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CONSTANTS = {"1'b0": "L", "1'b1": "H", "1'h0": "L", "1'h1": "H"}


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_block(master):
    return master.startswith("fake")


class Netlist:
    """Cells of a flat netlist, with the driver of every net."""

    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for match in CELL.finditer(text):
            master, name, body = match.group(1), plain(match.group(2)), match.group(3)
            pins = {}
            for pin, net in PIN.findall(body + ",\n"):
                net = net.strip()
                if net.startswith("{"):
                    pins[pin] = [plain(bit) for bit in net.strip("{} ").split(",")]
                else:
                    pins[pin] = plain(net) if net else None
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if isinstance(net, list):
                    for bit in net:
                        self.loads[bit].append((name, pin))
                elif net is None:
                    continue
                elif pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items())
                if pin not in OUTPUT_PINS and net is not None and not isinstance(net, list)]


def leaf_key(netlist, net):
    """Key of a net that a cone starts from, or None for a gate's output."""
    if net in CONSTANTS:
        return ("const", CONSTANTS[net])
    source = netlist.driver.get(net)
    if source is None:
        return ("port", net)
    name, pin = source
    master = netlist.cells[name][0]
    if is_register(master) or is_block(master) or master.startswith("ICG"):
        return ("cell", name, pin)
    if master.startswith("TIE"):
        return ("const", pin)
    return None


def gate_keys(netlist):
    """Structural key of every gate output net: the gate's master and the
    keys of its inputs, pin by pin."""
    keys = {}
    sys.setrecursionlimit(1000000)

    def key(net):
        if net in keys:
            return keys[net]
        leaf = leaf_key(netlist, net)
        if leaf is not None:
            keys[net] = leaf
            return leaf
        name, pin = netlist.driver[net]
        master = netlist.cells[name][0]
        value = (master, pin, tuple((input_pin, key(input_net)) for input_pin, input_net in netlist.inputs(name)))
        keys[net] = hash(value)
        return keys[net]

    for net in netlist.driver:
        key(net)
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 1.1 synthesized netlist")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="nets of the layout with their drivers")
    parser.add_argument("--changed", nargs="+", required=True, help="patterns of changed registers")
    parser.add_argument("--out", required=True, help="Tcl script of the edits")
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)

    # Nets of the layout by name with their drivers, and the nets on the
    # pins of registers, clock gates and macros. Names are compared without
    # escapes and written as the layout spells them.
    layout_nets = {}
    layout_pins = {}
    spelling = {}
    for line in open(args.layout):
        kind, *fields = line.rstrip("\n").split("\t")
        for field in fields:
            spelling.setdefault(plain(field), field)
        if kind == "net":
            layout_nets[plain(fields[0])] = (plain(fields[1]), fields[2])
        elif kind == "pin":
            layout_pins[(plain(fields[0]), fields[1])] = plain(fields[2])

    old_keys = gate_keys(old)
    new_keys = gate_keys(new)
    old_by_key = {}
    for net, key in old_keys.items():
        if not isinstance(key, tuple):
            old_by_key.setdefault(key, net)

    def layout_net(net):
        """Layout net that carries the same signal as a net of the patched
        netlist, or None."""
        leaf = leaf_key(new, net)
        if leaf is not None:
            if leaf[0] == "port":
                return net
            if leaf[0] == "cell":
                name, pin = leaf[1], leaf[2]
                return layout_pins.get((name, pin))
            return None
        twin = old_by_key.get(new_keys[net])
        if twin is None or twin not in layout_nets:
            return None
        driver = old.driver[twin]
        if layout_nets[twin] != (driver[0], driver[1]):
            return None
        return twin

    # Registers of the patched netlist that change or are new
    registers = []
    for name, (master, pins) in new.cells.items():
        if not is_register(master):
            continue
        known = (name, "QN") in layout_pins
        if not known or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed):
            registers.append((name, known))

    copied = {}
    new_nets = {}
    order = []

    def net_for(net):
        """Layout net name for a net of the patched netlist, copying its
        driver where no layout net serves."""
        if net in new_nets:
            return new_nets[net]
        served = layout_net(net)
        if served is not None:
            new_nets[net] = served
            return served
        leaf = leaf_key(new, net)
        if leaf is not None and leaf[0] == "cell":
            # output of a new register, created below
            name = new_nets[net] = args.prefix + "net_" + net
            return name
        name, pin = new.driver[net] if net in new.driver else (None, None)
        layout_name = args.prefix + "net_" + net
        new_nets[net] = layout_name
        if leaf is not None and leaf[0] == "const" and name is None:
            copy_name = args.prefix + "tie_" + leaf[1]
            if copy_name not in copied:
                copied[copy_name] = ("TIEHIx1_ASAP7_75t_R" if leaf[1] == "H" else "TIELOx1_ASAP7_75t_R",
                                     {leaf[1]: args.prefix + "net_const_" + leaf[1]})
                order.append(copy_name)
            new_nets[net] = args.prefix + "net_const_" + leaf[1]
            return new_nets[net]
        copy_name = args.prefix + name
        if copy_name not in copied:
            master, pins = new.cells[name]
            copied[copy_name] = (master, {})
            connections = {}
            for cell_pin, cell_net in pins.items():
                if cell_net is None or isinstance(cell_net, list):
                    continue
                if cell_pin in OUTPUT_PINS:
                    connections[cell_pin] = new_nets.get(cell_net, args.prefix + "net_" + cell_net)
                    new_nets.setdefault(cell_net, connections[cell_pin])
            copied[copy_name] = (master, connections)
            for cell_pin, cell_net in new.inputs(name):
                connections[cell_pin] = net_for(cell_net)
            order.append(copy_name)
        return new_nets[net]

    edits = []
    created_registers = []
    for name, known in registers:
        master, pins = new.cells[name]
        if known:
            target = net_for(pins["D"])
            if layout_pins.get((name, "D")) != target:
                edits.append((name, "D", target))
        else:
            created_registers.append(name)
    for name in created_registers:
        master, pins = new.cells[name]
        drive, flavour = re.match(r"DFFHQNx(\d+)_(ASAP7_75t_\w+)", master).groups()
        connections = {
            "D": net_for(pins["D"]),
            "QN": new_nets.setdefault(pins["QN"], args.prefix + "net_" + pins["QN"]),
            "CLK": layout_net(pins["CLK"]) or pins["CLK"],
            "SE": "scan_en",
        }
        copied[name] = ("SDFHx%s_%s" % (drive, flavour), connections)
        order.append(name)

    # New names take the layout's escapes of bus brackets
    def spelled(name):
        if name not in spelling:
            spelling[name] = name.replace("[", "\\[").replace("]", "\\]")
        return "{%s}" % spelling[name]

    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco_graft.py\n")
        out.write("set graft_cells {\n")
        for name in order:
            master, connections = copied[name]
            pins = " ".join("{%s %s}" % (pin, spelled(net)) for pin, net in sorted(connections.items()))
            out.write("  {%s %s {%s}}\n" % (spelled(name), master, pins))
        out.write("}\n")
        out.write("set graft_edits {\n")
        for name, pin, net in edits:
            out.write("  {%s %s %s}\n" % (spelled(name), pin, spelled(net)))
        out.write("}\n")
    print("eco_graft: %d registers change or are new, %d cells copied, %d register inputs rewired"
          % (len(registers), len(order), len(edits)))


if __name__ == "__main__":
    main()
