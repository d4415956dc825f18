#!/usr/bin/env python3
"""Structural Verilog of a layout ECO patch, for synthesis onto the spare cells.

Usage: spare_patch.py PATCH OUTPUT.v LIBERTY...
"""

import gzip
import re
import sys

MODULE = "spare_patch"
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class PatchError(Exception):
    pass


def split_list(text, where):
    """Elements of a Tcl list whose words are bare or in braces, without quotes or backslashes."""
    elements = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return elements
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            if depth != 0:
                raise PatchError(f"{where}: unbalanced braces")
            if end + 1 < len(text) and not text[end + 1].isspace():
                raise PatchError(f"{where}: text right after a closing brace")
            elements.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                if text[end] in "{}\"\\":
                    raise PatchError(f"{where}: unexpected '{text[end]}' in a bare word")
                end += 1
            elements.append(text[position:end])
            position = end


def read_pins(paths):
    """Input and output pin names of every cell."""
    pins = {}
    statement = re.compile(r"\b(cell|pin|direction)\s*[(:]\s*\"?(\w+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        cell = None
        pin = None
        for match in statement.finditer(text):
            keyword, name = match.groups()
            if keyword == "cell":
                cell = name
                pins.setdefault(cell, {})
                pin = None
            elif keyword == "pin" and cell:
                pin = name
            elif keyword == "direction" and cell and pin:
                pins[cell][pin] = name
                pin = None
    return pins


def net_reference(text, where):
    """Kind and net name of a pin's reference: driver, new or port."""
    fields = split_list(text, where)
    if not fields:
        raise PatchError(f"{where}: pin has no net")
    kind = fields[0]
    if kind == "driver" and len(fields) == 4:
        name = fields[3]
    elif kind in ("new", "port") and len(fields) == 2:
        name = fields[1]
    else:
        raise PatchError(f"{where}: cannot read the net reference {{{text}}}")
    if not name or split_list(name, where) != [name]:
        raise PatchError(f"{where}: pin has no net")
    return kind, name


def read_patch(path, library):
    cells = []
    outputs = []
    taps = {}
    block_ports = []
    drivers = {}
    readers = {}

    with open(path) as source:
        lines = source.read().splitlines()

    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = split_list(line, where)
        action = fields[0]

        if action == "add" and len(fields) == 4:
            name, master, pin_text = fields[1:]
            if master not in library:
                raise PatchError(f"{where}: {master} is not a cell of the libraries")
            pin_list = split_list(pin_text, where)
            if len(pin_list) % 2:
                raise PatchError(f"{where}: pin {pin_list[-1]} of {name} has no net")
            connections = {}
            for pin, reference in zip(pin_list[0::2], pin_list[1::2]):
                direction = library[master].get(pin)
                if direction not in ("input", "output"):
                    raise PatchError(f"{where}: {master} has no signal pin {pin}")
                if pin in connections:
                    raise PatchError(f"{where}: pin {pin} of {name} is connected twice")
                kind, net = net_reference(reference, f"{where}: pin {pin} of {name}")
                if direction == "output":
                    if kind != "new":
                        raise PatchError(f"{where}: output {pin} of {name} drives an existing net {net}")
                    if net in drivers:
                        raise PatchError(f"{where}: net {net} is driven by both {drivers[net]} and {name}")
                    drivers[net] = name
                elif kind == "new":
                    readers.setdefault(net, where)
                elif kind == "driver":
                    taps[net] = True
                elif net not in block_ports:
                    block_ports.append(net)
                connections[pin] = net
            for pin, direction in library[master].items():
                if direction == "input" and pin not in connections:
                    raise PatchError(f"{where}: input {pin} of {name} has no net")
            cells.append((name, master, connections))

        elif action == "rewire" and len(fields) == 4:
            kind, net = net_reference(fields[3], f"{where}: pin {fields[2]} of {fields[1]}")
            if kind != "new":
                raise PatchError(f"{where}: a rewire must name a new net")
            readers.setdefault(net, where)
            if net not in outputs:
                outputs.append(net)

        elif action == "remove" and len(fields) == 2:
            continue

        else:
            raise PatchError(f"{where}: cannot read the line: {line}")

    for net, where in readers.items():
        if net not in drivers:
            raise PatchError(f"{where}: new net {net} has no driver in the patch")
    if not outputs:
        raise PatchError(f"{path}: no rewire line, so the patch has no outputs")
    return cells, sorted(taps), block_ports, outputs


def verilog_name(name):
    return name if PLAIN_NAME.match(name) else f"\\{name} "


def write_module(path, cells, taps, block_ports, outputs):
    inputs = block_ports + taps
    ports = [verilog_name(net) for net in inputs + outputs]
    wires = sorted({net for _, _, connections in cells for net in connections.values()} - set(inputs) - set(outputs))
    with open(path, "w") as netlist:
        netlist.write(f"module {MODULE} (\n    " + ",\n    ".join(ports) + "\n);\n")
        for net in inputs:
            netlist.write(f"  input {verilog_name(net)};\n")
        for net in outputs:
            netlist.write(f"  output {verilog_name(net)};\n")
        for net in wires:
            netlist.write(f"  wire {verilog_name(net)};\n")
        netlist.write("\n")
        for name, master, connections in cells:
            pins = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in connections.items())
            netlist.write(f"  {master} {verilog_name(name)} ({pins});\n")
        netlist.write("endmodule\n")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: spare_patch.py PATCH OUTPUT.v LIBERTY...")
    patch, output = sys.argv[1:3]
    library = read_pins(sys.argv[3:])
    try:
        cells, taps, block_ports, outputs = read_patch(patch, library)
    except PatchError as error:
        sys.exit(f"spare_patch: {error}")
    write_module(output, cells, taps, block_ports, outputs)

    registers = sum(1 for _, master, _ in cells if master.startswith("DFF"))
    print(f"spare_patch: {len(cells)} cells ({registers} flip-flops), {len(taps)} taps, {len(outputs)} outputs")
    for net in taps:
        print(f"tap {net}")


if __name__ == "__main__":
    main()
