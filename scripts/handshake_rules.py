import json
import re
import sys

from check_support import ROOT, SRAM_MODEL, cell_models, main, need, rtl_files, simulate, work_folder

RULES = ROOT / "tb/horcajo_em_handshake_rules.sv"
MESSAGE = re.compile(r"^.*handshake_rules\.sv:\d+: .*$", re.M)


# The sign-off bench may not bind into the design, so the rules run here, in every run of the bench on the RTL.
def check():
    bench = json.loads(need(sys.argv[1]).read_text())["bench"]
    folder = work_folder("handshake_rules")
    files = [*(need(name) for name in rtl_files()), SRAM_MODEL, *cell_models(folder / "cells"),
             *(need(ROOT / name) for name in bench["files"]), need(RULES)]
    failed = []
    first = ""
    for plusargs in bench["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        run = folder / name
        run.mkdir(exist_ok=True)
        status, output = simulate("FOUR_STATE_SIM", bench["top"], files, plusargs.split(), run, 600)
        if status == 0 and re.search(r"^BENCH PASS$", output, re.M):
            continue
        failed.append(name)
        message = MESSAGE.search(output)
        if message and not first:
            first = f"; first: {name}: {message.group(0).strip()}"
    figure = f"{len(bench['plusargs']) - len(failed)} of {len(bench['plusargs'])} runs pass with the rules"
    if failed:
        figure += f"; failing: {' '.join(failed)}{first}"
    return not failed, figure


main("handshake_rules", check)
