import re
import sys

from check_support import ROOT, SRAM_MODEL, CheckError, cell_models, main, need, rtl_files, simulate, work_folder

BENCH = ROOT / "tb/learn_reset_tb.sv"
SUMMARY = re.compile(r"^trials (\d+), learn_ready 1 at edge 2 in (\d+), failures (\d+)$", re.M)
MINIMUM_TRIALS = 24


def run(label, design, folder):
    folder = folder / label
    folder.mkdir(parents=True, exist_ok=True)
    models = cell_models(folder.parent / "cells")
    status, output = simulate("FOUR_STATE_SIM", "learn_reset_tb", design + [SRAM_MODEL, *models, BENCH], [], folder, 600)
    summary = SUMMARY.search(output)
    lines = output.strip().splitlines()
    if not summary or not lines:
        raise CheckError(f"{label} run ended without its summary (exit {status}), see {folder}/learn_reset_tb.log")
    trials, exercised, failures = (int(value) for value in summary.groups())
    if trials < MINIMUM_TRIALS:
        raise CheckError(f"{label} run made only {trials} core resets")
    passed = status == 0 and lines[-1].strip() == "BENCH PASS" and failures == 0
    first = next((line for line in lines if line.startswith("FAIL ")), "")
    figure = f"{label} {failures} failures in {trials} resets, learn_ready 1 at edge 2 in {exercised}"
    return passed, figure + (f" (first: {first})" if first else "")


def check():
    folder = work_folder("learn_reset")
    results = [run("rtl", [need(name) for name in rtl_files()], folder)]
    if len(sys.argv) > 1:
        results.append(run("netlist", [need(sys.argv[1])], folder))
    return all(result[0] for result in results), ", ".join(result[1] for result in results)


main("learn_reset", check)
