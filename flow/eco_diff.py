#!/usr/bin/env python3
"""Functional patch for the layout ECO, from two synthesized netlists.

Usage: eco_diff.py LAYOUT.v ECO.v PATCH LIBERTY...

LAYOUT.v is the routed base netlist. Synthesis of the patched RTL maps unchanged logic to other gates and pin orders
than the base's, and repair in the layout has added buffers and inverters and renamed nets, so nets are matched by
function: both netlists are simulated on the same random patterns, with registers, clock gates and SRAMs, which keep
their names, and the ports as shared inputs. An ECO net matches the layout net that gives the same values on every
pattern. Nets that are almost always 0 or 1 on random patterns match nothing, since equal values prove little there.
Each register whose data input then has no match in its base net gets the unmatched logic of its cone, which becomes
the patch. Nets are named by their driver in the layout (instance and pin), and the earliest driver of equal values
is taken, ahead of the buffers behind it. Final equivalence with the ECO's synthesis is
proved at sign-off.
"""

import gzip
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
KEPT_PREFIXES = ("DFF", "SDF", "ICG")


def read_liberty(paths):
    """Output functions of every cell, as Python expressions over the input pin names."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            cell = None
            pin = None
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    if text in ("0", "1"):
                        functions[cell][pin] = "0" if text == "0" else str(MASK)
                        continue
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return functions


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    ports = {}
    cells = {}
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w\s,]+)$", statement)
        if match:
            direction, _, high, low, names = match.groups()
            for name in names.replace(",", " ").split():
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        name = clean(match.group(2))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = clean(net)
        cells[name] = {"master": match.group(1), "pins": pins}
    return ports, cells


def kept(cell):
    return cell["master"].startswith(KEPT_PREFIXES) or cell["master"].startswith("fakeram")


def outputs(cell, functions):
    if cell["master"].startswith("fakeram"):
        return [pin for pin in cell["pins"] if pin.startswith("rd_out")]
    return [pin for pin in cell["pins"] if pin in functions.get(cell["master"], {}) or pin in ("QN", "Q", "GCLK")]


def simulate(ports, cells, functions, sources):
    """Values of every net on the random patterns; sources gives those of ports and kept cells' outputs."""
    values = {}
    for name, direction in ports.items():
        if direction == "input":
            values[name] = sources(("port", name))
    driver = {}
    for name, cell in cells.items():
        for pin in outputs(cell, functions):
            if kept(cell):
                values[cell["pins"][pin]] = sources(("cell", name, pin))
            else:
                driver[cell["pins"][pin]] = name
    order = []
    state = {}
    for name, cell in cells.items():
        if kept(cell) or name in state:
            continue
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                state[current] = "done"
                order.append(current)
                continue
            if state.get(current) is not None:
                continue
            state[current] = "open"
            stack.append((current, True))
            cell = cells[current]
            for pin, net in cell["pins"].items():
                if pin in outputs(cell, functions):
                    continue
                upstream = driver.get(net)
                if upstream is not None and state.get(upstream) is None:
                    stack.append((upstream, False))
    for name in order:
        cell = cells[name]
        inputs = {pin: values.get(net, 0) for pin, net in cell["pins"].items() if pin not in outputs(cell, functions)}
        for pin in outputs(cell, functions):
            expression = functions[cell["master"]][pin]
            values[cell["pins"][pin]] = eval(expression, {}, {"v": inputs}) & MASK
    return values, driver


def main():
    base_ports, base = read_netlist(sys.argv[1])
    eco_ports, eco = read_netlist(sys.argv[2])
    patch_path = sys.argv[3]
    functions = read_liberty(sys.argv[4:])
    if base_ports != eco_ports:
        raise SystemExit("eco_diff: the two netlists differ in their ports")
    missing = {cell["master"] for cell in list(base.values()) + list(eco.values())
               if not kept(cell) and cell["master"] not in functions}
    if missing:
        raise SystemExit(f"eco_diff: no Liberty function for {sorted(missing)}")

    # shared random inputs: ports, and the outputs of cells kept by name in both netlists
    generator = random.Random(1)
    drawn = {}

    def source_for(netlist):
        def source(key):
            if key[0] == "cell" and key[1] not in (base if netlist is eco else eco):
                key = (netlist is eco,) + key
            if key not in drawn:
                drawn[key] = generator.getrandbits(PATTERNS)
            return drawn[key]
        return source

    base_values, base_driver = simulate(base_ports, base, functions, source_for(base))
    eco_values, eco_driver = simulate(eco_ports, eco, functions, source_for(eco))

    # base nets by their values; a net driven by a gate is preferred to one driven by a buffer of it
    base_cell_driver = {}
    for name, cell in base.items():
        for pin in outputs(cell, functions):
            base_cell_driver[cell["pins"][pin]] = (name, pin)
    by_value = {}
    for net, value in base_values.items():
        ones = bin(value).count("1")
        if ones < PATTERNS // 64 or ones > PATTERNS - PATTERNS // 64:
            continue
        by_value.setdefault(value, net)
    matched = {}
    for net, value in eco_values.items():
        if value in by_value:
            matched[net] = by_value[value]

    def base_net_of(net):
        value = base_values.get(net)
        return by_value.get(value) if value is not None else None

    # registers whose data input has no match, and their unmatched cones
    needed = set()
    stack = []
    rewires = []
    for name, cell in eco.items():
        if not kept(cell) or "D" not in cell["pins"]:
            continue
        data = cell["pins"]["D"]
        if name in base and eco_values.get(data) == base_values.get(base[name]["pins"].get("D")):
            continue
        stack.append(data)
        if name in base:
            rewires.append(name)
    # Scan outputs are tied low in the RTL and driven by the chains in the layout, so they are left out.
    for name, direction in eco_ports.items():
        if direction == "output" and not name.startswith("scan_out") and eco_values.get(name) != base_values.get(name):
            stack.append(name)
    while stack:
        net = stack.pop()
        if net in matched or net in needed:
            continue
        needed.add(net)
        if net not in eco_driver:
            continue
        cell = eco[eco_driver[net]]
        for pin, other in cell["pins"].items():
            if pin not in outputs(cell, functions):
                stack.append(other)

    def reference(net):
        if net in matched:
            target = matched[net]
            if target in base_ports:
                return f"port {target}"
            owner, pin = base_cell_driver[target]
            return f"driver {{{owner}}} {pin} {{{target}}}"
        if net in eco_ports:
            return f"port {net}"
        for name, cell in eco.items():
            if kept(cell) and name in base:
                for pin in outputs(cell, functions):
                    if cell["pins"][pin] == net:
                        return f"driver {{{name}}} {pin} {{{base[name]['pins'].get(pin, '')}}}"
        return f"new {{eco_{re.sub(r'[^A-Za-z0-9]', '_', net)}}}"

    lines = ["# generated by flow/eco_diff.py from the base and ECO synthesized netlists; the layout ECO reads it"]
    added = sorted({eco_driver[net] for net in needed if net in eco_driver})
    registers = sorted(name for name, cell in eco.items() if kept(cell) and name not in base)
    for name in added + registers:
        cell = eco[name]
        pins = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(cell["pins"].items()))
        lines.append(f"add {{{name}}} {cell['master']} {{{pins}}}")
    for name in sorted(rewires):
        lines.append(f"rewire {{{name}}} D {{{reference(eco[name]['pins']['D'])}}}")
    for name, cell in sorted(base.items()):
        if kept(cell) and name not in eco:
            lines.append(f"remove {{{name}}}")
    with open(patch_path, "w") as patch:
        patch.write("\n".join(lines) + "\n")
    print(f"eco_diff: {len(added)} gates and {len(registers)} registers added, {len(rewires)} registers rewired, "
          f"{sum(1 for line in lines if line.startswith('remove'))} registers removed")


if __name__ == "__main__":
    main()
