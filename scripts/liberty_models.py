#!/usr/bin/env python3
# ============================================================================
# liberty_models.py    Zero-delay cell models from Liberty
# ============================================================================

import argparse
import gzip
import re
import sys


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+')


def parse_groups(text):
    """Nested groups as (type, arguments, attributes, children)."""
    # A simple attribute ends at a semicolon or at the end of its line.
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token in ("\n", ";"):
                position += 1
                continue
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "\n"):
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
        return (kind, arguments, attributes, children)

    return group("file", [])


def cells_of(path):
    library = parse_groups(read_text(path))
    for kind, _, _, children in library[3]:
        if kind != "library":
            continue
        for child in children:
            if child[0] == "cell":
                yield child


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]")


def verilog_expression(function):
    tokens = FUNCTION_TOKEN.findall(function)
    words = []
    previous_operand = False
    for token in tokens:
        operand = token == "(" or token == "!" or token[0].isalnum() or token[0] == "_"
        # Two operands side by side are an AND in Liberty.
        if operand and previous_operand:
            words.append("&")
        if token == "!":
            words.append("~")
        elif token == "'":
            raise ValueError(f"postfix negation in '{function}'")
        elif token in ("*", "&"):
            words.append("&")
        elif token in ("+", "|"):
            words.append("|")
        elif token == "0":
            words.append("1'b0")
        elif token == "1":
            words.append("1'b1")
        else:
            words.append(token)
        previous_operand = token == ")" or token[0].isalnum() or token[0] == "_"
    return "(" + " ".join(words) + ")"


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def cell_model(cell):
    _, arguments, attributes, children = cell
    name = arguments[0]
    pins = [child for child in children if child[0] == "pin"]
    inputs = [pin[1][0] for pin in pins if pin[2].get("direction") == "input"]
    outputs = [pin for pin in pins if pin[2].get("direction") == "output"]
    lines = [f"module {name} ("]
    ports = [f"  input  wire {pin}" for pin in inputs]
    ports += [f"  output wire {pin[1][0]}" for pin in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")

    gating = attributes.get("clock_gating_integrated_cell", "")
    flops = [child for child in children if child[0] == "ff"]
    latches = [child for child in children if child[0] == "latch"]

    if gating.startswith("latch_posedge"):
        roles = {}
        for pin in pins:
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if pin[2].get(role) == "true":
                    roles[role] = pin[1][0]
        clock = roles["clock_gate_clock_pin"]
        enable = roles["clock_gate_enable_pin"]
        test = roles.get("clock_gate_test_pin")
        enable_term = f"{enable} | {test}" if test else enable
        lines.append("  reg enable_latch;")
        lines.append(f"  always @* if (!{clock}) enable_latch = {enable_term};")
        for pin in outputs:
            lines.append(f"  assign {pin[1][0]} = {clock} & enable_latch;")
    else:
        for flop in flops:
            state, inverse = flop[1][0], flop[1][1]
            flop_attributes = flop[2]
            clock = flop_attributes["clocked_on"].strip()
            edge = "posedge"
            if clock.startswith("!"):
                edge = "negedge"
                clock = clock[1:].strip("() ")
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            lines.append(f"  wire {state}_next = {verilog_expression(flop_attributes['next_state'])};")
            clear = flop_attributes.get("clear")
            preset = flop_attributes.get("preset")
            events = [f"{edge} {clock}"]
            if clear:
                lines.append(f"  wire {state}_clear = {verilog_expression(clear)};")
                events.append(f"posedge {state}_clear")
            if preset:
                lines.append(f"  wire {state}_preset = {verilog_expression(preset)};")
                events.append(f"posedge {state}_preset")
            lines.append(f"  always @({' or '.join(events)}) begin")
            branch = "if"
            if clear and preset:
                both = "1'b0" if flop_attributes.get("clear_preset_var1", "L") == "L" else "1'b1"
                lines.append(f"    if ({state}_clear && {state}_preset) {state} <= {both};")
                branch = "else if"
            if clear:
                lines.append(f"    {branch} ({state}_clear) {state} <= 1'b0;")
                branch = "else if"
            if preset:
                lines.append(f"    {branch} ({state}_preset) {state} <= 1'b1;")
                branch = "else if"
            if branch == "if":
                lines.append(f"    {state} <= {state}_next;")
            else:
                lines.append(f"    else {state} <= {state}_next;")
            lines.append("  end")
        for latch in latches:
            state, inverse = latch[1][0], latch[1][1]
            latch_attributes = latch[2]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            enable = verilog_expression(latch_attributes["enable"])
            data = verilog_expression(latch_attributes["data_in"])
            lines.append(f"  always @* if {enable} {state} = {data};")
        for pin in outputs:
            function = pin[2].get("function")
            if function is None:
                lines.append(f"  assign {pin[1][0]} = 1'bx;")
            else:
                lines.append(f"  assign {pin[1][0]} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--empty", action="append", default=[], help="physical cells without Liberty, given empty models")
parser.add_argument("libraries", nargs="+")
args = parser.parse_args()

written = set()
with open(args.out, "w") as out:
    out.write("// Generated by scripts/liberty_models.py\n")
    out.write("`timescale 1ns/1ps\n")
    for path in args.libraries:
        for cell in cells_of(path):
            name = cell[1][0]
            if name in written:
                continue
            if cell[2].get("dont_use") == "true" and not cell[3]:
                continue
            out.write(cell_model(cell))
            written.add(name)
    for name in args.empty:
        if name not in written:
            out.write(f"module {name} ();\nendmodule\n")
            written.add(name)
print(f"liberty_models: {len(written)} cells", file=sys.stderr)
