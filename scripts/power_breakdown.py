import json
import os
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict

from check_support import ROOT, CheckError, environment, instances, need, ports, work_folder

# Each standard cell takes the first class in this order whose rule it meets, so a hold or repair buffer inside a
# logic cone stays a buffer, and a cell in two cones goes to the cone listed first.
# The clock tree is every clock gate, and every buffer or inverter driven by a clock net. A clock net is the net of
# a clock's source port or the output of a clock-tree cell, reached through a gate's clock pin only.
# Registers are the other sequential cells, flip-flops and latches.
# Hold buffers carry the names that the hold passes and repairs give them.
# Repair buffers are the other buffers and inverters whose names synthesis did not give (_123_ or an RTL path).
# Placement, the tree stage and timing repair inserted these, the port buffers among them.
# SRAM input logic is the fan-in cone of the SRAM inputs other than the clock.
# SRAM output and compare logic is the fan-out cone of the SRAM read data.
# Transform and hash logic is the fan-in cone of the data pins of the registers in TRANSFORM_REGISTERS.
# Other logic is the rest: update engine, queue, counters, ring, in-flight compare and merge.
# Every cone passes through buffers and logic and ends at clock-tree cells, registers, SRAMs and ports.
CLASSES = ("clock tree", "registers", "hold buffers", "repair buffers", "SRAM input logic",
           "SRAM output and compare", "transform and hash", "other logic")
HOLD_BUFFER = re.compile(r"(sram_hold|hold|loop_scan_hold|port_scan_hold)[0-9]*")
SYNTHESIS_NAME = re.compile(r"_[0-9]+_|.*\..*")
FLAVOURS = ("R", "L", "SL")
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock", "Pad")

# The key stage registers the key, way_hash registers each way's product, and way_transform has no registers: its
# full rows load the engine's entry to place, and its bucket rows reach the SRAM addresses.
TRANSFORM_REGISTERS = {
    "key stage": re.compile(r"u_key_stage\..*"),
    "hash": re.compile(r"gen_way\[[0-9]+\]\.u_hash\..*"),
    "transform": re.compile(r"u_engine\.value_(bucket|quotient)\[[0-9]+\].*"),
}
DATA_PIN = "D"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_nets(connection):
    parts = connection[1:-1].split(",") if connection.startswith("{") else [connection]
    return [part.strip() for part in parts if part.strip() and not re.fullmatch(r"[0-9]+'[bhd][0-9a-fA-F]+",
                                                                                   part.strip())]


def run_tool(netlist, spef, activity, folder):
    report = folder / "instances.json"
    report.unlink(missing_ok=True)
    settings = dict(os.environ, POWER_NETLIST=str(netlist), POWER_SPEF=str(spef), POWER_ACTIVITY=str(activity),
                    POWER_INSTANCES=str(report))
    command = [*shlex.split(environment("POWER_ANALYSIS")), "scripts/power_breakdown.tcl"]
    log = folder / "power.log"
    try:
        result = subprocess.run(command, cwd=ROOT, env=settings, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        raise CheckError(f"power analysis of {activity.name} still running after 1200 s")
    log.write_text(result.stdout)
    if result.returncode:
        raise CheckError(f"power analysis of {activity.name} ended with exit {result.returncode}, see {log}")
    return result.stdout, need(report), log


def library(output, log):
    masters = {}
    for line in output.splitlines():
        words = line.split()
        if not words or words[0] not in ("cell", "port"):
            continue
        if words[0] == "cell" and len(words) == 8:
            name, area, *flags = words[1:]
            masters[name] = dict(zip(("buffer", "inverter", "clock_gate", "sequential", "memory"),
                                     (flag == "1" for flag in flags)), area=float(area), ports={})
        elif words[0] == "port" and len(words) == 5 and words[1] in masters:
            base = re.sub(r"\[[0-9]+\]$", "", words[2])
            masters[words[1]]["ports"][base] = (words[3], words[4] == "1")
        else:
            raise CheckError(f"unparsed library line in {log}: {line[:80]}")
    if not masters:
        raise CheckError(f"no library cells in {log}")
    return masters


def groups(output, log):
    found = {}
    for match in re.finditer(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[0-9.]+%$", output, re.M):
        found[match.group(1)] = [float(value) for value in match.group(2, 3, 4, 5)]
    if any(name not in found for name in (*STANDARD_GROUPS, "Macro", "Total")):
        raise CheckError(f"no power groups in {log}")
    return found


def instance_power(report):
    try:
        rows = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"unparsed instance report {report}: {error}")
    power = {}
    for row in rows:
        name = unescape(row["name"])
        if name in power:
            raise CheckError(f"{name} is twice in {report}")
        power[name] = tuple(float(row[key]) for key in ("internal", "switching", "leakage"))
    return power


class Design:
    def __init__(self, netlist, masters):
        self.names = []
        self.masters = []
        self.inputs = []
        self.outputs = []
        self.pins = []
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, connections in instances(netlist):
            if master not in masters:
                raise CheckError(f"{name} is a {master}, which no library of the power run holds")
            index = len(self.names)
            self.names.append(name)
            self.masters.append(master)
            self.inputs.append([])
            self.outputs.append([])
            self.pins.append({})
            for pin, connection in connections.items():
                if pin not in masters[master]["ports"]:
                    raise CheckError(f"{name} connects pin {pin}, which {master} does not have")
                direction, clock = masters[master]["ports"][pin]
                nets = split_nets(connection)
                self.pins[index][pin] = nets
                for net in nets:
                    if direction == "output":
                        self.driver[net] = index
                        self.outputs[index].append(net)
                    elif direction == "input":
                        self.loads[net].append((index, pin))
                        self.inputs[index].append(net)
        self.model = [masters[master] for master in self.masters]

    def clock_network(self, sources):
        cells = {index for index, model in enumerate(self.model) if model["clock_gate"]}
        pending = list(sources)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in self.loads[net]:
                model = self.model[index]
                if model["buffer"] or model["inverter"] or (model["clock_gate"] and model["ports"][pin][1]):
                    cells.add(index)
                    pending.extend(self.outputs[index])
        return cells

    def fan_in(self, nets, boundary):
        found = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            index = self.driver.get(net)
            if index is None or index in boundary or index in found:
                continue
            found.add(index)
            pending.extend(self.inputs[index])
        return found

    def fan_out(self, nets, boundary):
        found = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in self.loads[net]:
                if index in boundary or index in found:
                    continue
                found.add(index)
                pending.extend(self.outputs[index])
        return found


def classify(design, sources):
    clock = design.clock_network(sources)
    memories = {index for index, model in enumerate(design.model) if model["memory"]}
    registers = {index for index, model in enumerate(design.model)
                 if model["sequential"] and index not in clock and index not in memories}
    boundary = clock | registers | memories

    # SRAM cones
    sram_inputs = []
    sram_outputs = []
    for index in memories:
        for pin, nets in design.pins[index].items():
            direction, is_clock = design.model[index]["ports"][pin]
            if direction == "input" and not is_clock:
                sram_inputs += nets
            elif direction == "output":
                sram_outputs += nets
    sram_in = design.fan_in(sram_inputs, boundary)
    sram_out = design.fan_out(sram_outputs, boundary)

    # transform and hash cone
    targets = []
    for label, pattern in TRANSFORM_REGISTERS.items():
        matched = [index for index in registers if pattern.fullmatch(design.names[index])]
        if not matched:
            raise CheckError(f"no {label} registers match {pattern.pattern}")
        for index in matched:
            if DATA_PIN not in design.pins[index]:
                raise CheckError(f"{design.names[index]} has no {DATA_PIN} pin")
            targets += design.pins[index][DATA_PIN]
    transform = design.fan_in(targets, boundary)

    classes = {}
    for index, name in enumerate(design.names):
        model = design.model[index]
        if index in memories:
            continue
        if index in clock:
            classes[index] = "clock tree"
        elif index in registers:
            classes[index] = "registers"
        elif HOLD_BUFFER.fullmatch(name):
            classes[index] = "hold buffers"
        elif (model["buffer"] or model["inverter"]) and not SYNTHESIS_NAME.fullmatch(name):
            classes[index] = "repair buffers"
        elif index in sram_in:
            classes[index] = "SRAM input logic"
        elif index in sram_out:
            classes[index] = "SRAM output and compare"
        elif index in transform:
            classes[index] = "transform and hash"
        else:
            classes[index] = "other logic"
    logic = {index for index, name in classes.items() if name in CLASSES[4:]}
    overlaps = {
        "SRAM input and output cones": len(logic & sram_in & sram_out),
        "SRAM input and transform cones": len(logic & sram_in & transform),
        "SRAM output and transform cones": len(logic & sram_out & transform),
    }
    return classes, memories, overlaps


def unannotated_loads(output, design, netlist, log):
    match = re.search(r"^Found ([0-9]+) unannotated drivers\.\n((?: \S+\n)*)", output, re.M)
    if not match or not re.search(r"^Found [0-9]+ partially unannotated drivers\.", output, re.M):
        raise CheckError(f"no parasitic annotation report in {log}")
    index_of = {name: index for index, name in enumerate(design.names)}
    output_ports = ports(netlist)
    loaded = []
    for driver in match.group(2).split():
        instance, pin = unescape(driver).rsplit("/", 1)
        nets = design.pins[index_of[instance]].get(pin, []) if instance in index_of else []
        if any(design.loads[net] or re.sub(r"\[[0-9]+\]$", "", net) in output_ports for net in nets):
            loaded.append(driver)
    return loaded


def flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        raise CheckError(f"{master} has no threshold flavour suffix")
    return match.group(1)


def table(title, rows, total_power):
    print(title)
    print(f"{'':26} {'cells':>6} {'area_um2':>9} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>9} "
          f"{'share':>6}")
    for label, (count, area, internal, switching, leakage) in rows:
        total = internal + switching + leakage
        share = 100.0 * total / total_power if total_power else 0.0
        print(f"{label:26} {count:6d} {area:9.1f} {internal:9.2f} {switching:9.2f} {leakage:8.2f} {total:9.2f} "
              f"{share:5.1f}%")


def report():
    if len(sys.argv) != 4:
        raise CheckError("usage: power_breakdown.py NETLIST SPEF ACTIVITY")
    netlist, spef, activity = (need(name) for name in sys.argv[1:])
    folder = work_folder(f"power_breakdown_{activity.stem}")
    output, instance_report, log = run_tool(netlist, spef, activity, folder)

    masters = library(output, log)
    found = groups(output, log)
    annotated = re.search(r"^Annotated ([0-9]+) pin activities", output, re.M)
    sources = re.findall(r"^clock_source (\S+)$", output, re.M)
    if not annotated or not sources:
        raise CheckError(f"no activity annotation or clock sources in {log}")

    design = Design(netlist, masters)
    pins = sum(len(nets) for index, nets_by_pin in enumerate(design.pins) if not design.model[index]["memory"]
               for nets in nets_by_pin.values())
    if int(annotated.group(1)) < pins:
        raise CheckError(f"only {annotated.group(1)} of {pins} pins took activity from {activity.name}")
    loaded = unannotated_loads(output, design, netlist, log)
    if loaded:
        raise CheckError(f"{len(loaded)} loaded nets have no parasitics, such as {loaded[:3]}")
    if any(not design.loads[source] for source in sources):
        raise CheckError(f"a clock source of {sources} drives no cell")

    power = instance_power(instance_report)
    if set(power) != set(design.names):
        missing = sorted(set(design.names) - set(power))
        extra = sorted(set(power) - set(design.names))
        raise CheckError(f"instance report and netlist differ: {len(missing)} cells missing, such as {missing[:3]}, "
                         f"{len(extra)} unknown, such as {extra[:3]}")
    classes, memories, overlaps = classify(design, sources)

    # sums, uW and um2
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    register_sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in FLAVOURS}
    flavours = {name: Counter() for name in CLASSES}
    for index, name in classes.items():
        internal, switching, leakage = (1e6 * value for value in power[design.names[index]])
        figures = (1, design.model[index]["area"], internal, switching, leakage)
        sums[name] = [old + new for old, new in zip(sums[name], figures)]
        vt = flavour(design.masters[index])
        flavours[name][vt] += 1
        if name == "registers":
            register_sums[vt] = [old + new for old, new in zip(register_sums[vt], figures)]
    total = [sum(row[column] for row in sums.values()) for column in range(5)]
    total_power = sum(total[2:])

    # The instance figures must add up to the report's groups, which the idle power check sums the same way.
    group_power = 1e6 * sum(found[name][3] for name in STANDARD_GROUPS)
    macro_power = 1e6 * sum(sum(power[design.names[index]]) for index in memories)
    for label, mine, theirs in (("standard cells", total_power, group_power),
                                ("SRAMs", macro_power, 1e6 * found["Macro"][3])):
        if abs(mine - theirs) > 1e-5 * max(abs(theirs), 1.0):
            raise CheckError(f"{label}: the instances add up to {mine:.3f} uW, the power groups to {theirs:.3f} uW")

    table(f"power_breakdown {activity.name}: standard cells at the typical corner, power in uW, Liberty area",
          [(name, sums[name]) for name in CLASSES] + [("total", total)], total_power)
    print(f"standard cells {total_power / 1000:.2f} mW, leakage {100 * total[4] / total_power:.1f}%; "
          f"power groups {', '.join(STANDARD_GROUPS)} {group_power / 1000:.4f} mW")
    print(f"SRAMs left out: {len(memories)} macros")
    print()
    table("registers by threshold flavour", [(name, register_sums[name]) for name in FLAVOURS],
          sums["registers"][2] + sums["registers"][3] + sums["registers"][4])
    print()
    print("cells by threshold flavour")
    print(f"{'':26} {'R':>6} {'L':>6} {'SL':>6}")
    for name in CLASSES:
        print(f"{name:26} " + " ".join(f"{flavours[name][vt]:6d}" for vt in FLAVOURS))
    print(f"{'total':26} " + " ".join(f"{sum(flavours[name][vt] for name in CLASSES):6d}" for vt in FLAVOURS))
    print()
    for label, count in overlaps.items():
        print(f"cells in both {label}: {count}, counted in the first class")


try:
    report()
except Exception as error:
    kind = "" if isinstance(error, CheckError) else f"{type(error).__name__}: "
    print(f"power_breakdown: cannot run: {kind}{error}", file=sys.stderr)
    sys.exit(1)
