import os
import re
import sys
from pathlib import Path

# deliberate test faults: copies of a views folder, each with one change from the source
DESIGN = "horcajo_em"
VIEWS = [f"{DESIGN}.lef"] + [f"{DESIGN}_{corner}.lib" for corner in ("slow", "typical", "fast")]
M4_PITCH = 0.048

source, folder = Path(sys.argv[1]), Path(sys.argv[2])


def copy_with(name, changed_file, text):
    views = folder / name / "views"
    views.mkdir(parents=True, exist_ok=True)
    for view in VIEWS:
        target = views / view
        if target.is_symlink() or target.exists():
            target.unlink()
        if view == changed_file:
            target.write_text(text)
        else:
            os.symlink(os.path.relpath((source / view).resolve(), views), target)


def fail(message):
    sys.exit(f"plant_view_dropin: {message} in {source}")


lef = (source / VIEWS[0]).read_text()

# pin moved
pin = re.search(r"^  PIN result_valid\n.*?^  END result_valid\n", lef, re.M | re.S)
if not pin or len(re.findall(r"^\s*RECT ", pin.group(), re.M)) != 1 or "LAYER M4 ;" not in pin.group():
    fail("no single M4 shape of result_valid")
moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
               lambda match: f"RECT  {match.group(1)} {float(match.group(2)) + M4_PITCH:.3f} {match.group(3)} "
                             f"{float(match.group(4)) + M4_PITCH:.3f} ;", pin.group())
copy_with("pin_moved", VIEWS[0], lef[:pin.start()] + moved + lef[pin.end():])
shape = re.search(r"RECT\s+(.*?) ;", pin.group()).group(1)
print(f"plant_view_dropin: pin_moved: result_valid at {shape} moved {M4_PITCH} um north")

# obstruction dropped
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", lef, re.M | re.S)
layer = re.search(r"^\s*LAYER M5 ;\n((?:\s*RECT .*\n)+)", obstruction.group(1) if obstruction else "", re.M)
if not layer:
    fail("no M5 obstruction")
rows = layer.group(1).splitlines(keepends=True)
boxes = [[float(value) for value in row.split()[1:5]] for row in rows]


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


alone = next((index for index, box in enumerate(boxes)
              if not any(overlap(box, other) for rest, other in enumerate(boxes) if rest != index)), None)
if alone is None:
    fail("no M5 obstruction rectangle apart from the others")
start = obstruction.start(1) + layer.start(1)
block = "".join(rows[:alone] + rows[alone + 1:])
copy_with("obstruction_dropped", VIEWS[0], lef[:start] + block + lef[start + len(layer.group(1)):])
shape = re.search(r"RECT\s+(.*?) ;", rows[alone]).group(1)
print(f"plant_view_dropin: obstruction_dropped: M5 {shape} removed")

# arc removed
lines = (source / VIEWS[2]).read_text().split("\n")
pin_line = next((index for index, line in enumerate(lines) if line.strip() == 'pin("learn_valid") {'), None)
if pin_line is None:
    fail("no pin learn_valid")
for index in range(pin_line + 1, len(lines) - 2):
    if lines[index].strip().startswith(("pin(", "bus(")):
        fail("no hold arc of learn_valid")
    if lines[index].strip() == "timing() {" and lines[index + 2].strip() == "timing_type : hold_rising;":
        break
else:
    fail("no hold arc of learn_valid")
depth = 0
for end in range(index, len(lines)):
    depth += lines[end].count("{") - lines[end].count("}")
    if depth == 0:
        break
copy_with("arc_removed", VIEWS[2], "\n".join(lines[:index] + lines[end + 1:]))
print(f"plant_view_dropin: arc_removed: hold_rising of learn_valid, lines {index + 1} to {end + 1} of {VIEWS[2]}")
