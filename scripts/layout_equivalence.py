import os
import shlex
import subprocess
import sys

from check_support import ROOT, SRAM_MODEL, CheckError, environment, main, need, work_folder

# The routed netlist against the synthesized netlist that sign-off's equivalence reads, in functional mode with
# scan_en held at 0, by the equivalence checker of the make include. Only its exit status 0 is a pass.
OUTCOMES = {1: "differs", 2: "gave no answer", 3: "refused the routed netlist", 4: "refused the job or a library",
            5: "could not run"}


def check():
    golden = need(sys.argv[1]).resolve()
    netlist = need(sys.argv[2]).resolve()
    work = work_folder("layout_equivalence") / netlist.parent.name
    work.mkdir(parents=True, exist_ok=True)
    settings = dict(os.environ, GOLDEN=str(golden), NETLIST=str(netlist), EQUIV_DIR=str(work),
                    SRAM_MASTER=SRAM_MODEL.stem)
    command = ["env", *shlex.split(environment("LAYOUT_EQUIVALENCE"))]
    log = work.parent / f"{netlist.parent.name}.log"
    try:
        result = subprocess.run(command, cwd=ROOT, env=settings, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise CheckError("the equivalence still running after 1800 s")
    log.write_text(result.stdout)
    if result.returncode:
        outcome = OUTCOMES.get(result.returncode, f"ended with exit {result.returncode}")
        return False, f"the routed netlist against {golden.name}: the equivalence {outcome}, see {log}"
    return True, f"the routed netlist proved equal to {golden.name} in functional mode, registers paired by behaviour"


main("layout_equivalence", check)
