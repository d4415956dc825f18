import os
import re
import shlex
import subprocess
import sys
from collections import Counter

from check_support import ROOT, CheckError, environment, main, need, work_folder

ORIGINS = ("sram_pass", "hold_repair")
SINKS = ("logic", "port", "register", "scan", "sram")
HOLD_LINE = re.compile(r"^hold_buffers (\w+) +(?:([\w+]+) +)?(\w+) +(\d+)$")
CLOCK_LINE = re.compile(r"^clock_buffers (\w+) +(\w+) +(\d+)$")
TOTAL_LINE = re.compile(r"^(hold_buffers|clock_buffers) total (\d+)$")


def limit():
    value = os.environ.get("HOLD_BUFFERS_MAX", "")
    if not value:
        return None
    if not value.isdigit():
        raise CheckError(f"HOLD_BUFFERS_MAX is {value!r}, not a count")
    return int(value)


def report(database, log):
    if database.suffix != ".odb":
        raise CheckError(f"{database} is not a database")
    settings = dict(os.environ, BUILD_DIR=str(database.parent), REPORT_STAGE=database.stem)
    command = [*shlex.split(environment("HOLD_BUFFER_REPORT")), "scripts/hold_buffers.tcl"]
    try:
        result = subprocess.run(command, cwd=ROOT, env=settings, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise CheckError("the hold buffer report still running after 600 s")
    log.write_text(result.stdout)
    if result.returncode:
        raise CheckError(f"the hold buffer report ended with exit {result.returncode}, see {log}")
    return result.stdout


# A buffer whose chain reaches no sink has an empty class in the report.
def known_sinks(sinks):
    return not sinks or all(sink in SINKS for sink in sinks.split("+"))


def parse(output, log):
    hold = Counter()
    clock = Counter()
    totals = {}
    for line in output.splitlines():
        if not line.startswith(("hold_buffers", "clock_buffers")):
            continue
        line = line.rstrip()
        total = TOTAL_LINE.match(line)
        found = HOLD_LINE.match(line)
        tree = CLOCK_LINE.match(line)
        if total:
            if total.group(1) in totals:
                raise CheckError(f"the report has two {total.group(1)} totals, see {log}")
            totals[total.group(1)] = int(total.group(2))
        elif found and found.group(1) in ORIGINS and known_sinks(found.group(2)):
            hold[(found.group(1), found.group(2) or "none", found.group(3))] += int(found.group(4))
        elif tree:
            clock[(tree.group(1), tree.group(2))] += int(tree.group(3))
        else:
            raise CheckError(f"unparsed line in the hold buffer report: {line[:80]}")

    for name, counts in (("hold_buffers", hold), ("clock_buffers", clock)):
        if name not in totals:
            raise CheckError(f"the report has no {name} total, see {log}")
        if sum(counts.values()) != totals[name]:
            raise CheckError(f"the {name} lines add up to {sum(counts.values())}, not to their total {totals[name]}")
    if not clock:
        raise CheckError(f"the report found no clock tree buffers, see {log}")
    return hold, totals["hold_buffers"], clock, totals["clock_buffers"]


def check():
    database = need(sys.argv[1]).resolve()
    maximum = limit()
    log = work_folder("hold_buffers") / f"{database.stem}.log"
    hold, total, clock, clock_total = parse(report(database, log), log)

    for (origin, sinks, master), count in sorted(hold.items()):
        print(f"hold buffers {origin:12s} {sinks:14s} {master:22s} {count:6d}")
    print(f"hold buffers total {total}")
    for (root, master), count in sorted(clock.items()):
        print(f"clock tree buffers {root:10s} {master:22s} {count:6d}")
    print(f"clock tree buffers total {clock_total}")

    by_sink = Counter()
    for (origin, sinks, master), count in hold.items():
        by_sink[sinks] += count
    by_root = Counter()
    for (root, master), count in clock.items():
        by_root[root] += count
    sinks = ", ".join(f"{sink} {count}" for sink, count in sorted(by_sink.items()))
    roots = ", ".join(f"{root} {count}" for root, count in sorted(by_root.items()))
    bar = f"limit {maximum}" if maximum is not None else "no limit set"
    figure = (f"{total} hold buffers at {database.name} ({sinks}; {bar}), "
              f"clock tree {clock_total} buffers and inverters ({roots})")
    return maximum is None or total <= maximum, figure


main("hold_buffers", check)
