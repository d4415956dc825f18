import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_support import instances  # noqa: E402


def statement(text, instance):
    """Span of an instance's statement in a netlist."""
    escaped = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(.*?\);", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no instance {instance} in the netlist")
    return match.span()


def reconnect(text, instance, pin, connection):
    start, end = statement(text, instance)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({connection})", text[start:end])
    if count != 1:
        raise SystemExit(f"{instance} has no pin {pin}")
    return text[:start] + body + text[end:]


def driver_flop(cells, port):
    """The flop behind an output port, through buffers and inverters."""
    drivers = {}
    for cell, name, pins in cells:
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (cell, name, pins)
    net = port
    for _ in range(16):
        cell, name, pins = drivers[net]
        if cell.startswith(("SDF", "DFF")):
            return name, pins
        net = pins["A"]
    raise SystemExit(f"no flop found behind {port}")


# xcheck: the flop behind result_valid loses its reset and holds its own complement
def lost_reset(netlist, target):
    text = netlist.read_text()
    name, pins = driver_flop(instances(netlist), "result_valid")
    target.write_text(reconnect(text, name, "D", pins["QN"]))


# scan shift: chain 3 is cut at its tenth flop, whose scan input is tied low
def broken_chain(netlist, record, target):
    for line in record.read_text().splitlines():
        chain, position, clock, name = line.split()
        if chain == "3" and position == "9":
            text = reconnect(netlist.read_text(), re.sub(r"\\(.)", r"\1", name), "SI", "1'b0")
            target.write_text(text)
            return
    raise SystemExit("chain 3 has fewer than ten flops")


# scan shift: the chain list names chain 3's tenth flop by another name, so that the netlist's flop is in no listed
# chain while every chain keeps its length
def unlisted_flop(record, target):
    lines = record.read_text().splitlines()
    for index, line in enumerate(lines):
        chain, position, clock, name = line.split()
        if chain == "3" and position == "9":
            lines[index] = f"{chain} {position} {clock} {name}_unlisted"
            target.write_text("\n".join(lines) + "\n")
            return
    raise SystemExit("chain 3 has fewer than ten flops")


# SLVT share: every RVT cell becomes its SLVT twin
def slvt_everywhere(netlist, target):
    target.write_text(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", netlist.read_text()))


# outline: the die and every row are a fifth wider than the floorplan made them
def wider_outline(layout, target):
    text = layout.read_text()
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    text = text.replace(die.group(0), f"DIEAREA ( {x0} {y0} ) ( {x0 + (x1 - x0) * 6 // 5} {y1} ) ;")
    text = re.sub(r"^(ROW \S+ \S+ \d+ \d+ \S+ DO )(\d+)", lambda row: row.group(1) + str(int(row.group(2)) * 6 // 5),
                  text, flags=re.M)
    target.write_text(text)


# idle power: the free-running victim counter reaches every bank's slot select in every cycle, not only in a
# relocation step, so the transforms behind the selects switch at idle
def counter_at_idle(netlist, target, start=None):
    """The slot selects loaded from the victim counter's next value in every cycle. After the metal-only change the
    counter's data inputs are tied, so they go back to the increment that the start netlist gives them first."""
    text = netlist.read_text()
    counter = {}
    selects = []
    for cell, name, pins in instances(start or netlist):
        found = re.fullmatch(r"u_engine\.victim_counter\[(\d)\]\S*", name)
        if found:
            counter[found.group(1)] = (name, pins["D"])
    for cell, name, pins in instances(netlist):
        found = re.fullmatch(r"u_engine\.slot_select\[\d+\]\[(\d)\]\S*", name)
        if found:
            selects.append((name, found.group(1)))
    if len(counter) != 2 or not selects:
        raise SystemExit("no victim counter or slot selects in the netlist")
    if start:
        for name, net in counter.values():
            text = reconnect(text, name, "D", net)
    for name, bit in selects:
        text = reconnect(text, name, "D", counter[bit][1])
    target.write_text(text)


if __name__ == "__main__":
    build = Path(sys.argv[1])
    faults = Path(sys.argv[2])
    faults.mkdir(parents=True, exist_ok=True)
    netlist = build / "final.v"
    lost_reset(netlist, faults / "lost_reset.v")
    broken_chain(netlist, build / "scan_chains.txt", faults / "broken_chain.v")
    unlisted_flop(build / "scan_chains.txt", faults / "unlisted_chain.txt")
    slvt_everywhere(netlist, faults / "slvt_everywhere.v")
    outline_build = Path(sys.argv[3]) if len(sys.argv) > 3 else build
    wider_outline(outline_build / "pdn.def", faults / "wider_outline.def")
    # the ECO revisions have no victim counter to plant
    if "victim_counter" in netlist.read_text():
        counter_at_idle(netlist, faults / "counter_at_idle.v", Path(sys.argv[4]) if len(sys.argv) > 4 else None)
