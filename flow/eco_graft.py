# ============================================================================
# eco_graft.py    Fan-in cones of changed registers, as a layout patch
# ============================================================================

"""Copies the fan-in cones of the changed and the new registers of the
patched netlist into the layout. A gate of the patched netlist is not copied
where the layout already has a net of the same structure: the same function
of gate, pin by pin, over inputs that match in the same way, up to
registers, ports and macros. Buffers, pairs of inverters and cell sizes do
not count, so repair of the layout hides no match. Writes a Tcl script of
database edits."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^  (\S+) (\\\S+ |\S+) +\(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?:,\n|$)", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CONSTANTS = {"1'b0": "L", "1'b1": "H", "1'h0": "L", "1'h1": "H"}
SIZE = re.compile(r"^(.*?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def function_of(master):
    """Master without its size and threshold flavour."""
    match = SIZE.match(master)
    return match.group(1) if match else master


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_leaf_cell(master):
    return is_register(master) or master.startswith(("fake", "ICG"))


class Netlist:
    """Cells with the nets on their pins, and the driver of every net."""

    def __init__(self):
        self.cells = {}
        self.driver = {}

    def add(self, name, master, pins, outputs):
        self.cells[name] = (master, pins)
        for pin in outputs:
            net = pins.get(pin)
            if net is not None:
                self.driver[net] = (name, pin)

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items())
                if pin not in OUTPUT_PINS and net is not None and not isinstance(net, list)]

    @classmethod
    def from_verilog(cls, path):
        netlist = cls()
        text = open(path).read()
        for match in CELL.finditer(text):
            master, name, body = match.group(1), plain(match.group(2)), match.group(3)
            pins = {}
            for pin, net in PIN.findall(body + ",\n"):
                net = net.strip()
                if net.startswith("{"):
                    pins[pin] = [plain(bit) for bit in net.strip("{} ").split(",")]
                elif net:
                    pins[pin] = plain(net)
            netlist.add(name, master, pins, [pin for pin in pins if pin in OUTPUT_PINS])
        return netlist

    @classmethod
    def from_layout(cls, path):
        """Cells of the layout, one line a cell: name, master, then pins as
        >PIN=NET for outputs and <PIN=NET for inputs."""
        netlist = cls()
        spelling = {}
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            name, master = plain(fields[0]), fields[1]
            spelling[name] = fields[0]
            pins = {}
            outputs = []
            for field in fields[2:]:
                if not field:
                    continue
                pin, net = field[1:].split("=", 1)
                pins[pin] = plain(net)
                spelling[plain(net)] = net
                if field[0] == ">":
                    outputs.append(pin)
            netlist.add(name, master, pins, outputs)
        return netlist, spelling


def structural_keys(netlist):
    """Key of every net: registers, macros, ports and constants by name and
    value, gates by their function and the keys of their inputs."""
    keys = {}
    sys.setrecursionlimit(1000000)

    def key(net):
        if net in keys:
            return keys[net]
        if net in CONSTANTS:
            value = ("const", CONSTANTS[net])
        elif net not in netlist.driver:
            value = ("port", net)
        else:
            name, pin = netlist.driver[net]
            master = netlist.cells[name][0]
            function = function_of(master)
            inputs = netlist.inputs(name)
            if is_leaf_cell(master):
                value = ("cell", name, pin)
            elif master.startswith("TIE"):
                value = ("const", pin)
            elif function in BUFFERS and len(inputs) == 1:
                value = key(inputs[0][1])
            elif function == "INV" and len(inputs) == 1:
                inner = key(inputs[0][1])
                value = inner[1] if isinstance(inner, tuple) and inner[0] == "inv" else ("inv", inner)
            else:
                value = hash((function, pin, tuple((input_pin, key(input_net)) for input_pin, input_net in inputs)))
        keys[net] = value
        return value

    for net in list(netlist.driver):
        key(net)
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="cells of the layout with their nets")
    parser.add_argument("--changed", nargs="+", required=True, help="patterns of changed registers")
    parser.add_argument("--out", required=True, help="Tcl script of the edits")
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    new = Netlist.from_verilog(args.new)
    layout, spelling = Netlist.from_layout(args.layout)

    new_keys = structural_keys(new)
    layout_keys = structural_keys(layout)
    layout_by_key = {}
    for net, key in layout_keys.items():
        layout_by_key.setdefault(key, net)

    def layout_net(net):
        """Layout net that carries the same signal as a net of the patched
        netlist, or None. Constants are not shared: each cone takes its
        own tie cell."""
        if net in CONSTANTS:
            return None
        key = new_keys.get(net, ("port", net))
        if isinstance(key, tuple) and key[0] == "port":
            return net
        if isinstance(key, tuple) and key[0] == "const":
            return None
        if isinstance(key, tuple) and key[0] == "cell":
            if key[1] not in layout.cells:
                return None
            return layout.cells[key[1]][1].get(key[2])
        return layout_by_key.get(key)

    # Registers of the patched netlist that change or are new
    registers = []
    for name, (master, pins) in new.cells.items():
        if not is_register(master):
            continue
        known = name in layout.cells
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
        layout_name = new_nets[net] = args.prefix + "net_" + net
        if net in CONSTANTS:
            copy_name = args.prefix + "tie_" + CONSTANTS[net]
            if copy_name not in copied:
                master = "TIEHIx1_ASAP7_75t_R" if CONSTANTS[net] == "H" else "TIELOx1_ASAP7_75t_R"
                copied[copy_name] = (master, {CONSTANTS[net]: layout_name})
                order.append(copy_name)
            return layout_name
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        if is_register(master):
            # output of a new register, created below
            return layout_name
        copy_name = args.prefix + name
        if copy_name not in copied:
            connections = {}
            for cell_pin, cell_net in pins.items():
                if cell_pin in OUTPUT_PINS and not isinstance(cell_net, list):
                    connections[cell_pin] = new_nets.setdefault(cell_net, args.prefix + "net_" + cell_net)
            copied[copy_name] = (master, connections)
            order.append(copy_name)
            for cell_pin, cell_net in new.inputs(name):
                connections[cell_pin] = net_for(cell_net)
        return new_nets[net]

    edits = []
    created = []
    for name, known in registers:
        master, pins = new.cells[name]
        if known:
            target = net_for(pins["D"])
            if layout.cells[name][1].get("D") != target:
                edits.append((name, "D", target))
        else:
            created.append(name)
    for name in created:
        master, pins = new.cells[name]
        drive, flavour = re.match(r"DFFHQNx(\d+)_(ASAP7_75t_\w+)", master).groups()
        connections = {
            "D": net_for(pins["D"]),
            "QN": new_nets.setdefault(pins["QN"], args.prefix + "net_" + pins["QN"]),
            "CLK": layout_net(pins["CLK"]),
            "SE": "scan_en",
        }
        if connections["CLK"] is None:
            sys.exit("eco_graft: no layout net for the clock of %s" % name)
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
