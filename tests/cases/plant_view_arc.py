#!/usr/bin/env python3
"""Links a build's layout and views into FOLDER, with the slow view's late clock to result_valid arc 40 ps short.

Usage: plant_view_arc.py BUILD FOLDER
"""
import os
import re
import sys

SHIFT_PS = 40.0
PIN = 'pin("result_valid")'

build, folder = sys.argv[1], sys.argv[2]
views = os.path.join(folder, "views")
os.makedirs(views, exist_ok=True)


def link(source, target):
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.relpath(source, os.path.dirname(target)), target)


link(os.path.join(build, "final.odb"), os.path.join(folder, "final.odb"))
for name in ("horcajo_em.lef", "horcajo_em.spef", "horcajo_em_typical.lib", "horcajo_em_fast.lib"):
    link(os.path.join(build, "views", name), os.path.join(views, name))

# shorten the late clock to output tables of the pin; the early ones carry an sdf_cond
lines = open(os.path.join(build, "views", "horcajo_em_slow.lib")).read().split("\n")
start = next(index for index, line in enumerate(lines) if line.strip().startswith(PIN))
group_early = False
table = False
changed = 0
for index in range(start + 1, len(lines)):
    line = lines[index].strip()
    if line.startswith("pin(") or line.startswith("bus("):
        break
    if line.startswith("timing()"):
        group_early = False
    elif line.startswith("sdf_cond"):
        group_early = True
    elif line.startswith("cell_rise") or line.startswith("cell_fall"):
        table = not group_early
    elif line.startswith("}"):
        table = False
    elif table:
        lines[index] = re.sub(r"\d+\.?\d*", lambda match: "%.2f" % (float(match.group()) - SHIFT_PS), lines[index])
        changed += 1
if not changed:
    sys.exit("no clock to output table found for " + PIN)
open(os.path.join(views, "horcajo_em_slow.lib"), "w").write("\n".join(lines))
print("shortened %d table rows of %s by %.0f ps" % (changed, PIN, SHIFT_PS))
