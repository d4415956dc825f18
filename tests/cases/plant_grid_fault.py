import re
import sys
from pathlib import Path

# deliberate test fault: a copy of a routed DEF with one M5 supply wire dropped and one SRAM moved by one site
source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
text, dropped = re.subn(r"^\s*NEW M5 [^\n]*\n", "", text, count=1, flags=re.M)
text, moved = re.subn(r"(fakeram\S* \+ FIXED \( )(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) + 54}",
                      text, count=1)
if not dropped or not moved:
    sys.exit(f"plant_grid_fault: nothing to change in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"plant_grid_fault: {target} has one M5 supply wire less and one SRAM moved")
