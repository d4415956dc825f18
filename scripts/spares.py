import os
import re
import shlex
import subprocess
import sys

from check_support import ROOT, CheckError, environment, main, need, work_folder

CHECK_LINE = re.compile(r"^CHECK spares (PASS|FAIL) (.*)$", re.M)


def check():
    database = need(sys.argv[1]).resolve()
    chains = need(sys.argv[2]).resolve()
    changes = need(sys.argv[3]).resolve() if len(sys.argv) > 3 else None
    if database.suffix != ".odb":
        raise CheckError(f"{database} is not a database")
    log = work_folder("spares") / f"{database.stem}.log"
    settings = dict(os.environ, SPARE_DATABASE=str(database), SPARE_CHAINS=str(chains), REVISION="wide",
                    SPARE_CHANGES=str(changes) if changes else "")
    command = [*shlex.split(environment("SPARE_REPORT")), "scripts/spares.tcl"]
    try:
        result = subprocess.run(command, cwd=ROOT, env=settings, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise CheckError("the spare report still running after 600 s")
    log.write_text(result.stdout)
    if result.returncode:
        raise CheckError(f"the spare report ended with exit {result.returncode}, see {log}")
    found = CHECK_LINE.findall(result.stdout)
    if len(found) != 1:
        raise CheckError(f"the spare report gave {len(found)} verdict lines, see {log}")
    for line in result.stdout.splitlines():
        if line.startswith("spares: FAULT"):
            print(line)
    status, figure = found[0]
    return status == "PASS", figure


main("spares", check)
