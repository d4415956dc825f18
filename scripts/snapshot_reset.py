"""The counters, drop_seen and the last dropped entry across core and management resets, as a SNAPSHOT shows them.

Runs tb/snapshot_reset_tb.sv in the four-state simulator on the revision's RTL and, when a netlist is given, on it.
A run passes only on BENCH PASS with no failing read, with at least the drops and resets below.
"""
import re
import sys

from check_support import ROOT, SRAM_MODEL, CheckError, cell_models, main, need, rtl_files, simulate, work_folder

BENCH = ROOT / "tb/snapshot_reset_tb.sv"
SUMMARY = re.compile(r"^snapshots (\d+), core resets (\d+), management resets (\d+), drops (\d+), failures (\d+)$",
                     re.M)
MINIMUM_CORE_RESETS = 4
MINIMUM_MANAGEMENT_RESETS = 1
MINIMUM_DROPS = 2


def run(label, design, folder):
    folder = folder / label
    folder.mkdir(parents=True, exist_ok=True)
    models = cell_models(folder.parent / "cells")
    status, output = simulate("FOUR_STATE_SIM", "snapshot_reset_tb", design + [SRAM_MODEL, *models, BENCH], [],
                              folder, 900)
    summary = SUMMARY.search(output)
    lines = output.strip().splitlines()
    if not summary or not lines:
        raise CheckError(f"{label} run ended without its summary (exit {status}), see {folder}/snapshot_reset_tb.log")
    snapshots, core_resets, management_resets, drops, failures = (int(value) for value in summary.groups())
    if core_resets < MINIMUM_CORE_RESETS or management_resets < MINIMUM_MANAGEMENT_RESETS or drops < MINIMUM_DROPS:
        raise CheckError(f"{label} run made only {core_resets} core resets, {management_resets} management resets "
                         f"and {drops} drops")
    passed = status == 0 and lines[-1].strip() == "BENCH PASS" and failures == 0
    first = next((line for line in lines if line.startswith("FAIL ")), "")
    figure = (f"{label} {failures} failures in {snapshots} snapshots, {core_resets} core resets, "
              f"{management_resets} management resets, {drops} drops")
    return passed, figure + (f" (first: {first})" if first else "")


def check():
    folder = work_folder("snapshot_reset")
    results = [run("rtl", [need(name) for name in rtl_files()], folder)]
    if len(sys.argv) > 1:
        results.append(run("netlist", [need(sys.argv[1])], folder))
    return all(result[0] for result in results), ", ".join(result[1] for result in results)


main("snapshot_reset", check)
