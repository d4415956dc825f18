import re
import sys
from pathlib import Path

# deliberate test fault: a copy of a routed netlist in which the first used spare AO32x1 has its A1 and B1 inputs
# swapped, which changes its function
source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
for match in re.finditer(r"AO32x1_ASAP7_75t_L (spare_\w+) \((.*?)\);", text, re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    if "spare_" in pins.get("A1", "spare_") or "spare_" in pins.get("B1", "spare_"):
        continue
    body = match.group(2).replace(f".A1({pins['A1']})", ".A1(@B1@)").replace(f".B1({pins['B1']})", f".B1({pins['A1']})")
    body = body.replace(".A1(@B1@)", f".A1({pins['B1']})")
    text = text[:match.start(2)] + body + text[match.end(2):]
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"plant_equivalence_fault: {match.group(1)} has A1 and B1 swapped in {target}")
    break
else:
    sys.exit(f"plant_equivalence_fault: no used spare AO32x1 in {source}")
