import re
import sys

from check_support import CheckError, main, need

# The ECO keeps the power grid: every supply wire and via of the base, on every layer, rails and M5 straps
# included, and every SRAM in its place and orientation. The DEFs give both as text.


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CheckError(f"no {name} section in {path}")
    return match.group(1)


def supply_wires(path):
    text = need(path).read_text()
    wires = set()
    net = None
    for line in section(text, "SPECIALNETS", path).splitlines():
        line = line.strip()
        if line.startswith("- "):
            net = line.split()[1]
        line = re.sub(r"^(- \S+ .*?\+ ROUTED|\+ ROUTED|NEW)\s*", "", line).rstrip(" ;")
        if net and re.match(r"^M\d|^V\d", line):
            wires.add((net, line))
    if not wires:
        raise CheckError(f"no supply wires in {path}")
    return wires


def srams(path):
    text = need(path).read_text()
    places = {}
    for name, master, place in re.findall(r"^\s*- (\S+) (fakeram\S*) .*?\+ (?:FIXED|PLACED|FIRM) (\( -?\d+ -?\d+ \) \S+)",
                                          section(text, "COMPONENTS", path), re.M):
        places[name] = (master, place)
    if not places:
        raise CheckError(f"no SRAMs in {path}")
    return places


def check():
    base, eco = sys.argv[1], sys.argv[2]
    base_wires, eco_wires = supply_wires(base), supply_wires(eco)
    base_srams, eco_srams = srams(base), srams(eco)
    findings = []
    layers = lambda wires: sorted({line.split()[0] for net, line in wires})
    lost = base_wires - eco_wires
    gained = eco_wires - base_wires
    if lost or gained:
        findings.append(f"supply wires differ: {len(lost)} of the base's missing, {len(gained)} new, "
                        f"on {', '.join(layers(lost | gained))}")
    for name, place in base_srams.items():
        if eco_srams.get(name) != place:
            findings.append(f"SRAM {name} {place} is {eco_srams.get(name)}")
    if set(eco_srams) - set(base_srams):
        findings.append(f"SRAMs not in the base: {sorted(set(eco_srams) - set(base_srams))}")
    figure = (f"{len(base_wires)} supply wire and via lines on {', '.join(layers(base_wires))}, "
              f"{len(base_srams)} SRAMs")
    if findings:
        return False, "; ".join(findings)
    return True, f"unchanged: {figure}"


main("grid_frozen", check)
