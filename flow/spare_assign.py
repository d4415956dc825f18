#!/usr/bin/env python3
"""Assignment of a mapped ECO patch to the placed spare cells of the wide revision.

Usage: spare_assign.py START.v START.def PATCH MAPPED.v CHANGES REPORT LIBERTY...

START.v and START.def are the routed netlist and layout that the change is made on, PATCH the patch of
flow/eco_diff.py and MAPPED.v that patch mapped onto the spare functions. CHANGES is the change list that
flow/spare_eco.tcl applies and the spare check reads, REPORT the dry run: cells needed and left of each function
in each group, the cells borrowed from another group, and the length of each changed net before routing.
"""

import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

from eco_diff import read_netlist  # noqa: E402
from spare_patch import PatchError, read_pins, split_list  # noqa: E402

SPARE = re.compile(r"^spare_(victim|way\d)_(\w+?)_(\d+)$")
TIE = re.compile(r"^spare_(victim|way\d)_tie_\d+$")
POINTER = re.compile(r"^u_engine\.victim_pointer\[(\d)\]\[(\d)\]")
SELECT = re.compile(r"^u_engine\.slot_select\[(\d)\]\[(\d)\]")
VICTIM_SLOT = re.compile(r"^u_engine\.victim_slot\[(\d)\]")
REGISTER_PREFIXES = ("DFF", "SDF", "ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")


class AssignError(Exception):
    pass


def read_components(path):
    """Origin of every placed cell in um, by its netlist name."""
    places = {}
    scale = None
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
    if not places or scale is None:
        raise AssignError(f"no placed components in {path}")
    return places


def read_patch(path):
    """Tapped nets with their drivers, rewired registers with their new nets, and registers the change drops."""
    taps = {}
    rewires = {}
    dropped = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = split_list(line, f"{path}:{number}")
            if fields[0] == "add":
                pins = split_list(fields[3], f"{path}:{number}")
                for reference in pins[1::2]:
                    words = split_list(reference, f"{path}:{number}")
                    if words[0] == "driver":
                        taps[words[3]] = (words[1], words[2])
                    elif words[0] == "port" and words[1] != "clk":
                        raise AssignError(f"{path}:{number}: the patch reads port {words[1]}, which is not handled")
            elif fields[0] == "rewire":
                rewires[fields[1]] = split_list(fields[3], f"{path}:{number}")[1]
            elif fields[0] == "remove" and not SPARE.match(fields[1]):
                dropped.append(fields[1])
    return taps, rewires, dropped


def write_netlist(path, ports, cells):
    """The mapped patch as assigned, with its copies and repeaters, as a module like the mapped one."""
    wires = sorted({net for cell in cells.values() for net in cell["pins"].values()} - set(ports))
    escaped = lambda name: name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else f"\\{name} "
    text = [f"module spare_patch({', '.join(escaped(p) for p in ports)});"]
    text += [f"  {direction} {escaped(name)};" for name, direction in ports.items()]
    text += [f"  wire {escaped(name)};" for name in wires]
    for name, cell in sorted(cells.items()):
        pins = ", ".join(f".{pin}({escaped(net)})" for pin, net in sorted(cell["pins"].items()))
        text.append(f"  {cell['master']} {escaped(name)} ({pins});")
    text.append("endmodule")
    Path(path).write_text("\n".join(text) + "\n")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    if len(sys.argv) < 8:
        sys.exit(__doc__.split("\n\n")[1])
    start_netlist, start_def, patch_path, mapped_path, changes_path, report_path = sys.argv[1:7]
    directions = read_pins(sys.argv[7:])
    split_victim = os.environ.get("SPARE_SPLIT") == "victim"
    assigned_netlist = os.environ.get("SPARE_NETLIST")
    weights_file = os.environ.get("SPARE_WEIGHTS")

    start_port_names, start = read_netlist(start_netlist)
    places = read_components(start_def)
    taps, rewires, dropped = read_patch(patch_path)
    mapped_ports, mapped = read_netlist(mapped_path)

    def place(name):
        if name not in places:
            raise AssignError(f"{name} is not placed in {start_def}")
        return places[name][1:]

    def function(master):
        return re.sub(r"_ASAP7_75t_\w+$", "", master)

    def is_output(master, pin):
        return directions.get(master, {}).get(pin) == "output"

    # spares by group and function, and the tie cells
    free = {}
    spare_place = {}
    group_cells = {}
    ties = {}
    for name, cell in start.items():
        if TIE.match(name):
            ties[name] = (cell["pins"]["L"], place(name))
            continue
        match = SPARE.match(name)
        if not match:
            continue
        group, kind = match.group(1), function(cell["master"])
        free.setdefault((group, kind), []).append(name)
        group_cells.setdefault(group, []).append(name)
        spare_place[name] = place(name)
    if not free or not ties:
        raise AssignError(f"no spare cells or tie cells in {start_netlist}")
    total = {}
    total_names = {}
    for (group, kind), names in free.items():
        names.sort(key=lambda n: int(SPARE.match(n).group(3)))
        total[(group, kind)] = len(names)
        total_names[(group, kind)] = list(names)
    group_centre = {group: centre(spare_place[n] for n in names) for group, names in group_cells.items()}
    groups = sorted(group_centre)

    # the patch's nets: tapped nets are the module's inputs, the new nets into the rewired registers its outputs
    inputs = [name for name, direction in mapped_ports.items() if direction == "input" and name != "clk"]
    outputs = [name for name, direction in mapped_ports.items() if direction == "output"]
    for net in inputs:
        if net not in taps:
            raise AssignError(f"mapped input {net} is not a tapped net of the patch")
    registers = {name: cell for name, cell in mapped.items() if cell["master"].startswith(REGISTER_PREFIXES)}
    logic = {name: cell for name, cell in mapped.items() if name not in registers}
    driver = {}
    loads = {}
    for name, cell in mapped.items():
        for pin, net in cell["pins"].items():
            if is_output(cell["master"], pin):
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for net in outputs:
        if net not in driver:
            raise AssignError(f"mapped output {net} has no driver in the mapped patch")
    outside = sorted({function(c["master"]) for c in logic.values()} - {k for _, k in free})
    if outside:
        raise AssignError(f"the mapped patch uses functions that no spare has: {outside}")

    # home group of each mapped cell: the way whose pointer or slot select it reaches alone, else the victim group
    endpoint_way = {}
    for name in registers:
        match = POINTER.match(name)
        if not match:
            raise AssignError(f"mapped register {name} is not a victim pointer")
        endpoint_way[("register", name)] = f"way{match.group(1)}"
    for register, net in rewires.items():
        match = SELECT.match(register)
        endpoint_way[("output", net)] = f"way{match.group(1)}" if match else "victim"
    reach = {}

    def reached(cell_name):
        if cell_name not in reach:
            reach[cell_name] = set()
            found = set()
            cell = mapped[cell_name]
            for pin, net in cell["pins"].items():
                if not is_output(cell["master"], pin):
                    continue
                if ("output", net) in endpoint_way:
                    found.add(endpoint_way[("output", net)])
                for load, _ in loads.get(net, []):
                    found |= {endpoint_way[("register", load)]} if load in registers else reached(load)
            reach[cell_name] = found
        return reach[cell_name]

    # With SPARE_SPLIT=victim the victim slot gets its own copy of the logic that it shares with the slot selects
    # and the pointers, so that its cone runs from each way's pointers to the victim-choice registers in one hop.
    # On the wide layout the copy needs more NAND2x1 and XOR2x2 than the layout holds, so it is off by default.
    victim_outputs = {net for (kind, net), way in endpoint_way.items() if kind == "output" and way == "victim"}
    victim_cone = {name for name in logic if "victim" in reached(name)}
    shared = {name for name in victim_cone if reached(name) - {"victim"}} if split_victim else set()
    shared_driven = {net for name in shared for pin, net in mapped[name]["pins"].items()
                     if is_output(mapped[name]["master"], pin)}
    ways_copy = {net: f"{net}_ways" for net in shared_driven & victim_outputs}

    def victim_copy(net):
        return net if net in victim_outputs else f"{net}_victim"

    for name in sorted(shared):
        cell = mapped[name]
        copy = {pin: victim_copy(net) if net in shared_driven else net for pin, net in cell["pins"].items()}
        mapped[f"{name}_victim"] = {"master": cell["master"], "pins": copy}
    for name in sorted(victim_cone - shared):
        pins = mapped[name]["pins"]
        for pin, net in pins.items():
            if not is_output(mapped[name]["master"], pin) and net in shared_driven:
                pins[pin] = victim_copy(net)
    for name, cell in mapped.items():
        if name.endswith("_victim") or (name in victim_cone and name not in shared):
            continue
        for pin, net in cell["pins"].items():
            if net in ways_copy:
                cell["pins"][pin] = ways_copy[net]
    logic = {name: cell for name, cell in mapped.items() if name not in registers}
    driver = {}
    loads = {}
    for name, cell in mapped.items():
        for pin, net in cell["pins"].items():
            if is_output(cell["master"], pin):
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    reach.clear()

    home = {}
    for name in logic:
        ways = reached(name)
        home[name] = ways.pop() if len(ways) == 1 else "victim"
    for name in registers:
        home[name] = endpoint_way[("register", name)]

    # the mapped cells against the spare list, by function
    needed = {}
    for cell in logic.values():
        needed[function(cell["master"])] = needed.get(function(cell["master"]), 0) + 1
    needed["BUFx2"] = needed.get("BUFx2", 0) + len(inputs)
    held = {}
    for (group, kind), count in total.items():
        held[kind] = held.get(kind, 0) + count
    short = {kind: count - held.get(kind, 0) for kind, count in needed.items() if count > held.get(kind, 0)}
    print("spare_assign: needed " + ", ".join(f"{kind} {count} of {held.get(kind, 0)}" for kind, count in sorted(needed.items())))
    if short:
        raise AssignError("the mapped patch needs more spares than the layout holds: " +
                          ", ".join(f"{kind} {count} short" for kind, count in sorted(short.items())))

    # flip-flops: each way's two pointers to the two spare flip-flops of its group nearest its slot selects
    assigned = {}
    borrowed = []
    for way in sorted({home[n] for n in registers}):
        selects = [place(n) for n in start if SELECT.match(n) and f"way{SELECT.match(n).group(1)}" == way]
        anchor = centre(selects) if selects else group_centre[way]
        pool = free.get((way, "SDFHx1"), [])
        for name in sorted(n for n in registers if home[n] == way):
            if not pool:
                raise AssignError(f"no spare flip-flop left in group {way} for {name}")
            best = min(pool, key=lambda n: (distance(spare_place[n], anchor), n))
            pool.remove(best)
            assigned[name] = best

    # where each logic cell wants to be: the mean of the places of the pins it connects, three rounds over
    fixed_pins = {}
    for net, (owner, _) in taps.items():
        fixed_pins[net] = place(owner)
    for register, net in rewires.items():
        fixed_pins[net] = place(register)
    wanted = {name: group_centre[home[name]] for name in logic}
    for name, spare in assigned.items():
        wanted[name] = spare_place[spare]
    for _ in range(3):
        for name, cell in logic.items():
            points = []
            for pin, net in cell["pins"].items():
                if net in fixed_pins:
                    points.append(fixed_pins[net])
                if net in driver and driver[net][0] != name:
                    points.append(wanted[driver[net][0]])
                for load, _ in loads.get(net, []):
                    if load != name:
                        points.append(wanted[load])
            if points:
                wanted[name] = centre(points)

    # logic cells to the nearest free cell of their function in their home group, else in the nearest group
    for name in sorted(logic, key=lambda n: (home[n], n)):
        kind = function(logic[name]["master"])
        pool = free.get((home[name], kind), [])
        if pool:
            best = min(pool, key=lambda n: (distance(spare_place[n], wanted[name]), n))
        else:
            candidates = [(distance(group_centre[g], group_centre[home[name]]), g) for g in groups
                          if free.get((g, kind))]
            if not candidates:
                raise AssignError(f"no spare {kind} left in any group for {name}")
            lender = min(candidates)[1]
            pool = free[(lender, kind)]
            best = min(pool, key=lambda n: (distance(spare_place[n], wanted[name]), n))
            borrowed.append((name, kind, home[name], lender))
        pool.remove(best)
        assigned[name] = best

    # a buffer on each tapped net, the free BUFx2 nearest to a pin of that net
    net_pins = {}
    for name, cell in start.items():
        for pin, net in cell["pins"].items():
            net_pins.setdefault(net, []).append(name)
    tap_buffer = {}
    for net in sorted(inputs):
        if net not in net_pins:
            raise AssignError(f"tapped net {net} is not in {start_netlist}")
        points = [place(n) for n in net_pins[net] if n in places]
        pool = [n for g in groups for n in free.get((g, "BUFx2"), [])]
        if not pool:
            raise AssignError(f"no spare BUFx2 left for tapped net {net}")
        best = min(pool, key=lambda n: (min(distance(spare_place[n], p) for p in points), n))
        free[(SPARE.match(best).group(1), "BUFx2")].remove(best)
        tap_buffer[net] = best

    # Refinement by place: a cell moves to a free spare of its function, or trades spares with a cell of the same
    # function, while that shortens the patch's wires, each net's half-perimeter times its weight. A tapped net
    # counts the distance from its buffer to the nearest pin of the net. The pointers stay in their way's group.
    # With the slack of each changed net from the trials of earlier passes, a net's weight grows by one for each
    # 15 ps that its worst slack falls short of 150 ps, so that nets near the limit keep their length as well.
    slacks = {}
    slews = {}
    for path in weights_file.split() if weights_file else []:
        for line in Path(path).read_text().splitlines():
            if line and not line.startswith("#"):
                net, slack, slew = line.split()
                slacks[net] = min(float(slack), slacks.get(net, float("inf")))
                slews[net] = max(float(slew), slews.get(net, 0.0))

    def trial_name(net):
        if net in inputs:
            return f"eco_tap_{net}"
        if net in driver and driver[net][0] in registers:
            return start[assigned[driver[net][0]]]["pins"]["QN"]
        name = re.sub(r"[^A-Za-z0-9_]", "_", net)
        return name if name.startswith("eco_") else f"eco_map_{name}"

    # A net's slew above 250 ps at SS adds one for each 10 ps.
    weights = {}
    for net in set(inputs) | {n for cell in mapped.values() for n in cell["pins"].values()} - {"clk"}:
        name = trial_name(net)
        if name in slacks:
            weights[net] = 1.0 + max(0.0, 150.0 - slacks[name]) / 15.0 + max(0.0, slews[name] - 250.0) / 10.0
        else:
            weights[net] = 1.0
        if net in inputs:
            # the tapped net itself, for its branch to the buffer
            weights[("input", net)] = 1.0 + max(0.0, slews.get(net, 0.0) - 250.0) / 10.0 + \
                max(0.0, 150.0 - slacks.get(net, 150.0)) / 15.0
    if slacks:
        print(f"spare_assign: {sum(1 for w in weights.values() if w > 1)} nets weighted by the trial's slack")
    slot = dict(assigned)
    slot.update({("tap", net): buffer for net, buffer in tap_buffer.items()})
    tap_points = {net: [place(n) for n in net_pins[net] if n in places] for net in inputs}
    members = {}
    for name, cell in mapped.items():
        for pin, net in cell["pins"].items():
            if net != "clk":
                members.setdefault(net, set()).add(name)
    fixed = {net: [place(register) for register, target in rewires.items() if target == net] for net in members}
    for net in inputs:
        members[net].add(("tap", net))
    nets_of = {}
    for net, cells in members.items():
        for cell in cells:
            nets_of.setdefault(cell, set()).add(net)
    for net in inputs:
        nets_of[("tap", net)].add(("input", net))

    # A net's wire, estimated as its half-perimeter grown with the square root of half its pin count, beyond what
    # its driver can take within the slew limit at SS costs five times over: 200 um for an x1 spare and 350 um for
    # an x2 one, from the first trials' slews.
    reach_of = {}
    for net in members:
        if net in inputs:
            reach_of[net] = 350.0
        elif net in driver:
            owner = driver[net][0]
            reach_of[net] = 350.0 if re.search(r"x2$", function(mapped[owner]["master"])) else 200.0

    def net_cost(net):
        if isinstance(net, tuple):
            point = spare_place[slot[("tap", net[1])]]
            return weights.get(net, 1.0) * min(distance(point, p) for p in tap_points[net[1]])
        points = [spare_place[slot[c]] for c in members[net]] + fixed.get(net, [])
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        excess = length * max(1.0, math.sqrt(len(points) / 2.0)) - reach_of.get(net, 1e9)
        return weights.get(net, 1.0) * length + 5.0 * max(0.0, excess)

    def kind_of(cell):
        return "BUFx2" if isinstance(cell, tuple) else function(mapped[cell]["master"])

    pools = {}
    for (group, kind), names in total_names.items():
        pools.setdefault(kind, []).extend(names)
    holder = {spare: cell for cell, spare in slot.items()}
    before = sum(net_cost(net) for cell in slot for net in nets_of[cell]) / 2

    def refine():
        for round_number in range(30):
            improved = False
            for cell in sorted(slot, key=str):
                kind = kind_of(cell)
                if cell in registers:
                    way = home[cell]
                    candidates = [n for n in pools["SDFHx1"] if SPARE.match(n).group(1) == way]
                else:
                    candidates = pools[kind]
                current = slot[cell]
                best_gain, best_spare = 1e-6, None
                for spare in candidates:
                    if spare == current:
                        continue
                    other = holder.get(spare)
                    if other is not None and kind_of(other) != kind:
                        continue
                    affected = set(nets_of[cell]) | (set(nets_of[other]) if other is not None else set())
                    old = sum(net_cost(net) for net in affected)
                    slot[cell] = spare
                    if other is not None:
                        slot[other] = current
                    gain = old - sum(net_cost(net) for net in affected)
                    slot[cell] = current
                    if other is not None:
                        slot[other] = spare
                    if gain > best_gain:
                        best_gain, best_spare = gain, spare
                if best_spare is not None:
                    other = holder.get(best_spare)
                    slot[cell] = best_spare
                    holder[best_spare] = cell
                    if other is not None:
                        slot[other] = current
                        holder[current] = other
                    else:
                        del holder[current]
                    improved = True
            if not improved:
                return round_number + 1
        return round_number + 1

    rounds = refine()

    # Repeaters: a net that still runs further than its driver can take is split into branches by direction, and
    # each branch takes a free x2 spare (BUFx2, or OR2x2 or AND2x2 with both inputs on the net) placed between
    # the driver and the branch, which drives that branch's loads. The assignment is then refined again.
    repeater_kinds = ("BUFx2", "OR2x2", "AND2x2")
    repeaters = []

    def load_points(net):
        points = [(("cell", cell, pin), spare_place[slot[cell]]) for cell, pin in loads.get(net, [])]
        points += [(("rewire", register, "D"), place(register)) for register, target in rewires.items() if target == net]
        return points

    def source_point(net):
        if net in inputs:
            return spare_place[slot[("tap", net)]]
        return spare_place[slot[driver[net][0]]]

    def estimate(points):
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) * max(1.0, math.sqrt(len(points) / 2.0))

    def nearest_group(point):
        return min(groups, key=lambda g: (distance(group_centre[g], point), g))

    for net in sorted(members, key=lambda n: -net_cost(n)):
        if net not in reach_of:
            continue
        origin = source_point(net)
        points = load_points(net)
        if estimate([origin] + [p for _, p in points]) <= reach_of[net]:
            continue
        clusters = {}
        for load, point in points:
            clusters.setdefault(nearest_group(point), []).append((load, point))
        remote = [(math.atan2(centre(p for _, p in c)[1] - origin[1], centre(p for _, p in c)[0] - origin[0]), g, c)
                  for g, c in clusters.items() if distance(centre(p for _, p in c), origin) > 30.0]
        branches = []
        for _, group, cluster in sorted(remote):
            if branches and estimate([origin] + [p for _, p in branches[-1] + cluster]) <= 0.85 * 350.0:
                branches[-1] += cluster
            else:
                branches.append(list(cluster))
        for index, branch in enumerate(branches):
            target = centre(p for _, p in branch)
            pool = [n for kind in repeater_kinds for n in pools.get(kind, []) if n not in holder]
            if not pool:
                raise AssignError(f"no free x2 spare left for a repeater on net {net}")
            spare = min(pool, key=lambda n: (distance(origin, spare_place[n]) + distance(spare_place[n], target), n))
            kind = function(start[spare]["master"])
            name = f"repeater_{re.sub(r'[^A-Za-z0-9_]', '_', net)}_{index}"
            branch_net = f"{net}_branch{index}"
            inputs_of = {"BUFx2": ["A"], "OR2x2": ["A", "B"], "AND2x2": ["A", "B"]}[kind]
            mapped[name] = {"master": start[spare]["master"], "pins": {**{pin: net for pin in inputs_of}, "Y": branch_net}}
            for (kind_of_load, owner, pin), _ in branch:
                if kind_of_load == "cell":
                    mapped[owner]["pins"][pin] = branch_net
                else:
                    rewires[owner] = branch_net
            slot[name] = spare
            holder[spare] = name
            home[name] = SPARE.match(spare).group(1)
            repeaters.append(name)
        # the netlist's maps follow each split
        logic = {n: c for n, c in mapped.items() if n not in registers}
        driver.clear()
        loads.clear()
        members.clear()
        nets_of.clear()
        for cell_name, cell in mapped.items():
            for pin, other in cell["pins"].items():
                if is_output(cell["master"], pin):
                    driver[other] = (cell_name, pin)
                else:
                    loads.setdefault(other, []).append((cell_name, pin))
                if other != "clk":
                    members.setdefault(other, set()).add(cell_name)
        for other in inputs:
            members[other].add(("tap", other))
        for other, cells in members.items():
            for cell in cells:
                nets_of.setdefault(cell, set()).add(other)
        for other in inputs:
            nets_of[("tap", other)].add(("input", other))
        fixed.clear()
        fixed.update({n: [place(r) for r, t in rewires.items() if t == n] for n in members})
        for other in members:
            if other in inputs or other in reach_of:
                continue
            owner = driver[other][0]
            reach_of[other] = 350.0 if re.search(r"x2$", function(mapped[owner]["master"])) else 200.0
    if repeaters:
        rounds += refine()
        print(f"spare_assign: {len(repeaters)} repeaters on the nets that ran beyond their drivers' reach")
    if assigned_netlist:
        write_netlist(assigned_netlist, mapped_ports, mapped)
    after = sum(net_cost(net) for cell in slot for net in nets_of[cell]) / 2
    print(f"spare_assign: refinement by place, weighted wire {before:.0f} to {after:.0f} um in {rounds} rounds")
    for cell, spare in slot.items():
        if isinstance(cell, tuple):
            tap_buffer[cell[1]] = spare
        else:
            assigned[cell] = spare
    logic = {name: cell for name, cell in mapped.items() if name not in registers}
    borrowed = [(name, function(mapped[name]["master"]), home[name], SPARE.match(spare).group(1))
                for name, spare in sorted(assigned.items())
                if name not in repeaters and SPARE.match(spare).group(1) != home[name]]

    # nets after the change
    start_nets = set(net_pins)

    # The patch's own nets keep their eco_ names and the mapping's nets take eco_map_, so that a mapped net such
    # as _19457_ cannot take the name of the patch's output eco__19457_ and join two drivers.
    named = {}

    def new_net(net, prefix="eco_map_"):
        name = re.sub(r"[^A-Za-z0-9_]", "_", net)
        name = name if name.startswith("eco_") else f"{prefix}{name}"
        if name in start_nets:
            raise AssignError(f"new net {name} is already a net of {start_netlist}")
        if named.setdefault(name, net) != net:
            raise AssignError(f"nets {named[name]} and {net} of the patch would both be named {name}")
        return name

    def resolved(net):
        if net in inputs:
            return new_net(net, "eco_tap_")
        if net in driver and driver[net][0] in registers:
            register = driver[net][0]
            return start[assigned[register]]["pins"]["QN"]
        return new_net(net)

    lines = ["# generated by flow/spare_assign.py from the routed netlist, its layout, the patch and its mapping onto",
             "# the spare functions; flow/spare_eco.tcl applies it and the spare check reads it"]
    pins = []
    for net in sorted(inputs):
        buffer = tap_buffer[net]
        lines.append(f"use {buffer} tap {net}")
        pins.append((buffer, "A", net))
        pins.append((buffer, "Y", resolved(net)))
    for name in sorted(registers):
        spare = assigned[name]
        lines.append(f"use {spare} pointer {name}")
        cell = registers[name]
        for pin, net in sorted(cell["pins"].items()):
            if pin in ("CLK", "QN"):
                continue
            pins.append((spare, pin, resolved(net)))
    for name in sorted(logic):
        spare = assigned[name]
        lines.append(f"use {spare} {'repeater' if name in repeaters else 'logic'} {name}")
        for pin, net in sorted(logic[name]["pins"].items()):
            pins.append((spare, pin, resolved(net)))
    for register, net in sorted(rewires.items()):
        pins.append((register, "D", resolved(net)))

    # dead logic: the dropped registers and every cell whose outputs then reach only dead cells or nothing
    def dead_cells(cut_pins, registers_dropped, live):
        cell_loads = {}
        for name, cell in start.items():
            for pin, net in cell["pins"].items():
                if not is_output(cell["master"], pin) and (name, pin) not in cut_pins:
                    cell_loads.setdefault(net, []).append(name)
        found = set(registers_dropped)
        changed = True
        while changed:
            changed = False
            for name in candidates:
                if name in found:
                    continue
                cell = start[name]
                nets = [net for pin, net in cell["pins"].items() if is_output(cell["master"], pin)]
                if nets and all(net not in ports and net not in live and all(load in found for load in cell_loads.get(net, []))
                                for net in nets):
                    found.add(name)
                    changed = True
        return found

    ports = set(start_port_names)
    start_driver = {}
    for name, cell in start.items():
        for pin, net in cell["pins"].items():
            if is_output(cell["master"], pin):
                start_driver[net] = name
    for name in dropped:
        if name not in start:
            raise AssignError(f"dropped register {name} is not in {start_netlist}")
    candidates = [name for name, cell in start.items()
                  if not SPARE.match(name) and not TIE.match(name) and not PHYSICAL.match(cell["master"])
                  and not cell["master"].startswith(REGISTER_PREFIXES) and not cell["master"].startswith("fakeram")]
    idle_before = dead_cells(set(), [], set())
    if idle_before:
        raise AssignError(f"{len(idle_before)} cells of {start_netlist} drive nothing before the change, "
                          f"such as {sorted(idle_before)[0]}")
    # the tapped nets keep a load, their tap buffer, whatever drove them before
    dead = dead_cells({(register, "D") for register in rewires}, dropped, set(inputs))
    ties_used = {}

    def nearest_tie(name):
        point = place(name)
        tie = min(ties, key=lambda t: (distance(ties[t][1], point), t))
        ties_used[tie] = ties_used.get(tie, 0) + 1
        return ties[tie][0]

    # Only the dropped registers' data inputs are tied. They were the one source of the dead cone that changes at
    # idle, so the cone then holds still there, and the live nets that also feed it keep their loads and wires.
    for name in sorted(dead):
        lines.append(f"dead {name}")
        if name in dropped:
            pins.append((name, "D", nearest_tie(name)))
    for inst, pin, net in pins:
        lines.append(f"pin {inst} {pin} {net}")
    Path(changes_path).write_text("\n".join(lines) + "\n")

    # dry run: counts by group, borrowed cells, net lengths from the cells' origins
    used = {}
    for name, spare in list(assigned.items()) + [(net, b) for net, b in tap_buffer.items()]:
        match = SPARE.match(spare)
        key = (match.group(1), function(start[spare]["master"]))
        used[key] = used.get(key, 0) + 1
    kinds = sorted({kind for _, kind in total})
    report = ["# dry run of flow/spare_assign.py: spares used and left by group and function",
              f"{'function':10}" + "".join(f"{g:>10}" for g in groups) + f"{'total':>12}"]
    for kind in kinds:
        row = f"{kind:10}"
        used_total = left_total = 0
        for group in groups:
            have = total.get((group, kind), 0)
            took = used.get((group, kind), 0)
            row += f"{f'{took}/{have}':>10}"
            used_total += took
            left_total += have - took
        row += f"   {used_total} used, {left_total} left"
        report.append(row)
    report.append("")
    homes = {}
    for name in logic:
        if name not in repeaters:
            homes[home[name]] = homes.get(home[name], 0) + 1
    report.append("gates by group of their cone: " + ", ".join(f"{g} {homes.get(g, 0)}" for g in groups))
    report.append(f"repeaters: {len(repeaters)}, on nets " + ", ".join(sorted({mapped[r]["pins"].get("A", "") for r in repeaters})))
    report.append(f"borrowed: {len(borrowed)}")
    for name, kind, owner, lender in borrowed:
        report.append(f"borrowed {kind} for {name} of group {owner} from group {lender}")
    report.append("")
    report.append(f"dead cells: {len(dead)} ({len(dropped)} registers), inputs tied: "
                  f"{sum(1 for inst, _, net in pins if net in {t[0] for t in ties.values()})}, tie cells taking them: {len(ties_used)}")
    nets = {}
    for inst, pin, net in pins:
        nets.setdefault(net, set()).add(inst)
    lengths = []
    for net, members in nets.items():
        points = [place(n) for n in members]
        points += [place(n) for n in net_pins.get(net, []) if n in places and n not in members]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        lengths.append((max(xs) - min(xs) + max(ys) - min(ys), net, len(points)))
    lengths.sort(reverse=True)
    report.append("")
    report.append(f"changed nets: {len(lengths)}, half-perimeter by cell origins {sum(l for l, _, _ in lengths):.0f} um")
    for length, net, count in lengths:
        report.append(f"net {net} {count} pins {length:.1f} um")
    Path(report_path).write_text("\n".join(report) + "\n")
    print("\n".join(report[:len(kinds) + 4]))
    print(f"spare_assign: {len(assigned)} mapped cells and {len(tap_buffer)} tap buffers on spares, "
          f"{len(borrowed)} borrowed, {len(dead)} dead cells, {len(lengths)} nets changed")


if __name__ == "__main__":
    try:
        main()
    except (AssignError, PatchError) as error:
        sys.exit(f"spare_assign: {error}")
