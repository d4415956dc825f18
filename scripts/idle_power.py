import json
import os
import re
import shlex
import subprocess
import sys
from collections import Counter

from activity import write_windows
from check_support import (ROOT, SRAM_MODEL, CheckError, cell_models, environment, figures, instances, main, need,
                           rtl_files, simulate, work_folder)

LIMIT = 15.0
HARNESS = ROOT / "scripts/power_activity_tb.sv"
WORKLOAD = "+test=workload"
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock", "Pad")


# The revision's design file gives the bench and the workload run's arguments, the clock period among them.
def bench_setup():
    bench = json.loads(need(ROOT / environment("DESIGN_FILE")).read_text())["bench"]
    runs = [entry.split() for entry in bench["plusargs"] if entry.split()[0] == WORKLOAD]
    if len(runs) != 1:
        raise CheckError(f"the design file has {len(runs)} workload runs, not one")
    return [need(ROOT / name) for name in bench["files"]], runs[0]


def workload(label, status, output, folder):
    if status != 0 or not re.search(r"^BENCH PASS$", output, re.M):
        raise CheckError(f"the {label} workload run did not pass (exit {status}), see {folder}")
    found = figures(output)
    names = ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns")
    if any(name not in found for name in names):
        raise CheckError(f"the {label} workload run printed no window figures")
    return [found[name] for name in names]


def undriven_loads(netlist, drivers):
    """Unannotated drivers whose net reaches another pin."""
    uses = Counter()
    pins = {}
    cells = set()
    for cell, name, connections in instances(netlist):
        cells.add(name)
        for pin, connection in connections.items():
            uses[connection] += 1
            pins[f"{name}/{pin}"] = connection
    loaded = []
    for driver in drivers:
        pin = driver.replace("\\", "")
        # an output that the netlist leaves open, as a spare cell's, has no net and no load
        if pin not in pins and pin.rsplit("/", 1)[0] in cells:
            continue
        if uses[pins.get(pin, "")] != 1:
            loaded.append(driver)
    return loaded


def power(netlist, spef, activity, log):
    settings = dict(os.environ, POWER_NETLIST=str(netlist), POWER_SPEF=str(spef), POWER_ACTIVITY=str(activity))
    command = [*shlex.split(environment("POWER_ANALYSIS")), "scripts/idle_power.tcl"]
    try:
        result = subprocess.run(command, cwd=ROOT, env=settings, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        raise CheckError(f"power analysis of {activity.name} still running after 1200 s")
    log.write_text(result.stdout)
    groups = dict(re.findall(r"^(\w+)\s+\S+\s+\S+\s+\S+\s+(\S+)\s+[\d.]+%$", result.stdout, re.M))
    leakage = dict(re.findall(r"^(\w+)\s+\S+\s+\S+\s+(\S+)\s+\S+\s+[\d.]+%$", result.stdout, re.M))
    annotated = re.search(r"^Annotated (\d+) pin activities", result.stdout, re.M)
    unannotated = re.search(r"^Found (\d+) unannotated drivers\.\n((?: \S+\n)*)", result.stdout, re.M)
    if result.returncode or not annotated or not unannotated or any(g not in groups for g in (*STANDARD_GROUPS, "Total")):
        raise CheckError(f"power analysis of {activity.name} ended without its report (exit {result.returncode}), "
                         f"see {log}")
    return (sum(float(groups[group]) for group in STANDARD_GROUPS),
            sum(float(leakage[group]) for group in STANDARD_GROUPS), int(annotated.group(1)),
            unannotated.group(2).split())


# bars of a revision on top of the idle share, in mW, unset for the others
def bar(name):
    value = os.environ.get(name, "")
    if not value:
        return None
    try:
        return float(value)
    except ValueError:
        raise CheckError(f"{name} is {value!r}, not a power in mW")


def check():
    netlist = need(sys.argv[1])
    spef = need(sys.argv[2])
    full_max = bar("POWER_FULL_MAX_MW")
    idle_max = bar("POWER_IDLE_MAX_MW")
    folder = work_folder(f"idle_power_{netlist.stem}")
    models = cell_models(folder / "cells")
    packages = [need(name) for name in rtl_files() if name.name.endswith("_pkg.sv")]
    bench_files, workload_arguments = bench_setup()

    # The RTL run gives the windows' times, so that the netlist run dumps only from just before them.
    status, output = simulate("FOUR_STATE_SIM", "horcajo_em_tb", [*rtl_files(), SRAM_MODEL, *models,
                                                                    *bench_files], workload_arguments, folder, 600)
    full_start = workload("RTL", status, output, folder)[0]
    dump_from = max(full_start - 100.0, 0.0)
    dump = folder / "activity.vcd"
    status, output = simulate("FOUR_STATE_SIM", "power_activity_tb",
                              [*packages, netlist, SRAM_MODEL, *models, *bench_files, HARNESS],
                              [*workload_arguments, f"+activity_from_ns={dump_from:.3f}", f"+activity_file={dump}"],
                              folder, 3000)
    full_start, full_end, idle_start, idle_end = workload("netlist", status, output, folder)
    if full_start < dump_from:
        raise CheckError(f"the netlist run's full-rate window starts at {full_start} ns, before its dump")

    windows = [("full", round(full_start * 1000), round(full_end * 1000)),
               ("idle", round(idle_start * 1000), round(idle_end * 1000))]
    pins, missing = write_windows(need(dump), netlist, windows, folder)
    if missing:
        raise CheckError(f"{len(missing)} nets of the netlist are not in the dump, such as {missing[:3]}")

    results = {}
    leakage = {}
    for name, start, end in windows:
        milliwatts, leakage[name], annotated, unannotated = power(netlist, spef, folder / f"{name}.vcd",
                                                                  folder / f"{name}.log")
        if annotated < pins:
            raise CheckError(f"only {annotated} of {pins} pins took activity from the {name} window")
        loaded = undriven_loads(netlist, unannotated)
        if loaded:
            raise CheckError(f"{len(loaded)} loaded nets have no parasitics, such as {loaded[:3]}")
        results[name] = milliwatts * 1000.0

    ratio = 100.0 * results["idle"] / results["full"]
    leakage_share = 100.0 * leakage["full"] * 1000.0 / results["full"]
    limits = [f"{LIMIT:.0f}%"]
    over = [] if ratio <= LIMIT else [f"idle share {ratio:.1f}%"]
    for name, label, maximum in (("full", "full load", full_max), ("idle", "idle", idle_max)):
        if maximum is None:
            continue
        limits.append(f"{label} {maximum:.2f} mW")
        if results[name] > maximum:
            over.append(f"{label} {results[name]:.2f} mW")
    period = next((word.split("=", 1)[1] + " ns" for word in workload_arguments if word.startswith("+period_ns=")),
                  "the bench's default")
    figure = (f"idle {results['idle']:.2f} mW over full load {results['full']:.2f} mW = {ratio:.1f}%, "
              f"leakage {leakage_share:.2f}% of full load (standard cells, typical corner, windows "
              f"{full_start:.0f} to {full_end:.0f} ns and {idle_start:.0f} to {idle_end:.0f} ns, clk period {period}; "
              f"limit{'s' if len(limits) > 1 else ''} {', '.join(limits)})")
    if over:
        figure += f"; over the limit: {', '.join(over)}"
    return not over, figure


main("idle_power", check)
