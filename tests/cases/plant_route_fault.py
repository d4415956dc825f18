import re
import sys
from pathlib import Path

# deliberate test fault: a copy of a routed DEF with one wire of a clock net moved by one M2 track
source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
net = re.search(r"^\s*- (\S+) [^;]*?\+ USE CLOCK\s+\+ ROUTED[^;]*?\n\s*NEW (M\d) \( (-?\d+) ", text, re.M | re.S)
if not net:
    sys.exit(f"plant_route_fault: no routed clock net in {source}")
start = net.start(3)
text = text[:start] + str(int(net.group(3)) + 36) + text[net.end(3):]
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"plant_route_fault: {target} has a wire of clock net {net.group(1)} moved")
