import os
import re
import shlex
import subprocess
import sys

from check_support import ROOT, CheckError, environment, main, need, work_folder

TARGET = 47.0
TOLERANCE = 1.0

# The floorplan check of CI judges the outline, the pins and much else. Only its outline findings count here, because
# a layout before the scan swap fails its chain checks by design.
OUTLINE_FINDINGS = re.compile(r"^FAIL: (utilization |core is |port |clk and rst_n )")


def check():
    layout = need(sys.argv[1]).resolve()
    log = work_folder("outline") / f"{layout.stem}.log"
    command = [*shlex.split(environment("FLOORPLAN_CHECK")), "scripts/check_floorplan.tcl"]
    settings = dict(os.environ, CHECK_DEF=str(layout), BUILD_DIR=str(layout.parent))
    try:
        result = subprocess.run(command, cwd=ROOT, env=settings, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise CheckError("the floorplan check still running after 900 s")
    log.write_text(result.stdout)
    summary = re.search(r"^check_floorplan: \S+, utilization ([\d.]+)%, .*, (\d+) failures$", result.stdout, re.M)
    findings = re.findall(r"^FAIL: .*$", result.stdout, re.M)
    if not summary or int(summary.group(2)) != len(findings):
        raise CheckError(f"the floorplan check ended without its summary (exit {result.returncode}), see {log}")

    utilization = float(summary.group(1))
    outline = [finding[len("FAIL: "):] for finding in findings if OUTLINE_FINDINGS.match(finding)]
    if abs(utilization - TARGET) > TOLERANCE:
        outline.append(f"utilization {utilization:.1f}% is not within {TOLERANCE:.0f} point of {TARGET:.0f}%")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout.read_text(), re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", layout.read_text(), re.M)
    if not die or not units:
        raise CheckError(f"no DIEAREA or UNITS in {layout}")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in die.groups())
    figure = f"utilization {utilization:.1f}% at {layout.name}, die {x1 - x0:.1f} x {y1 - y0:.1f} um"
    if outline:
        figure += "; " + "; ".join(outline[:4])
        if len(outline) > 4:
            figure += f"; and {len(outline) - 4} more"
    return not outline, figure


main("outline", check)
