import re
import sys

from check_support import CheckError, main, need

# The wires of a metal-only change against the database that it was made on: every net whose pins or wires
# differ, split into the nets of the change, which the change list moves pins onto or off, and the others, which
# the router ripped up, and the wire added.
# A clock net that differs fails the check, since the clock tree is frozen.

SEGMENT = re.compile(r"(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")


def read_nets(path):
    text = need(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        raise CheckError(f"no units or no NETS section in {path}")
    nets = {}
    for block in re.split(r"\n(?=\s*- )", section.group(1)):
        match = re.match(r"\s*- (\S+)(.*)", block, re.S)
        if not match:
            raise CheckError(f"cannot read a net of {path}: {block[:80]}")
        name, body = match.groups()
        nets[name.replace("\\", "")] = " ".join(body.split())
    return nets, int(units.group(1))


def pins(body):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]))


def wire_length(body, units):
    total = 0
    for layer, x1, y1, x2, y2 in SEGMENT.findall(body):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        total += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    return total / units


def check():
    start, units = read_nets(sys.argv[1])
    final, _ = read_nets(sys.argv[2])
    listed = set()
    for line in need(sys.argv[3]).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "pin":
            if len(fields) != 4:
                raise CheckError(f"cannot read the change line: {line}")
            listed.add(fields[3].replace("\\", ""))
    if not listed:
        raise CheckError(f"the change list {sys.argv[3]} names no net")
    changed = {name for name in final.keys() | start.keys() if final.get(name) != start.get(name)}
    # the nets that the change list moves pins onto, and those that it takes pins off
    moved = {name for name in changed if pins(start.get(name, "")) != pins(final.get(name, ""))}
    if moved - listed and not listed & moved:
        raise CheckError("no net of the change list has other pins than before")
    listed |= moved
    rerouted = changed & listed
    ripped = changed - listed
    clocks = sorted(name for name in changed if "+ USE CLOCK" in (start.get(name) or final.get(name)))
    added = sum(wire_length(final.get(name, ""), units) - wire_length(start.get(name, ""), units) for name in changed)
    unrouted = sorted(name for name in listed if name in final and len(pins(final[name])) > 1 and "ROUTED" not in final[name])
    for name in sorted(ripped):
        print(f"route_changes: ripped up {name}")
    for name in clocks:
        print(f"route_changes: clock net {name} differs")
    for name in unrouted:
        print(f"route_changes: net {name} of the change list has no wire")
    figure = (f"{len(rerouted)} nets of the change list routed again, {len(ripped)} other nets ripped up, "
              f"{len(clocks)} clock nets changed, {added:+.0f} um of wire")
    return not clocks and not unrouted, figure


main("route_changes", check)
