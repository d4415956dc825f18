"""Whether a failed own check is open rather than failed: every bar that its CHECK line reports over the limit is
listed in tb/pending as REVISION:CHECK:ITEM, where ITEM is the bar's label with spaces as underscores (full_load).
A check that could not run, or that failed in any other way, stays failed.

    python3 scripts/pending_check.py REVISION CHECK LOG [PENDING]

Exit 0 and a line OPEN when every reported bar is listed, else exit 1 and a line saying why."""
import re
import sys
from pathlib import Path


def listed(pending, name, check):
    items = set()
    for line in pending.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        parts = fields[0].split(":")
        if len(parts) == 3 and parts[0] == name and parts[1] == check:
            items.add(parts[2])
    return items


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        return 2
    name, check, log = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    pending = Path(sys.argv[4] if len(sys.argv) == 5 else "tb/pending")
    if not log.is_file() or not pending.is_file():
        print(f"pending_check: {check} stays failed: {log if not log.is_file() else pending} is missing")
        return 1
    lines = [line for line in log.read_text().splitlines() if line.startswith(f"CHECK {check} ")]
    if len(lines) != 1 or not lines[0].startswith(f"CHECK {check} FAIL "):
        print(f"pending_check: {check} stays failed: its log has no single CHECK {check} FAIL line")
        return 1
    over = re.search(r"; over the limit: (.+)$", lines[0])
    if not over:
        print(f"pending_check: {check} stays failed: it failed other than by a bar")
        return 1
    items = [re.sub(r"\s+[-\d.]+%?( mW)?$", "", item.strip()).replace(" ", "_") for item in over.group(1).split(",")]
    missing = [item for item in items if item not in listed(pending, name, check)]
    if missing:
        print(f"pending_check: {check} stays failed: {', '.join(missing)} not listed for {name} in {pending}")
        return 1
    print(f"OPEN {check}: {', '.join(items)} over the bar, listed for {name} in {pending}")
    return 0


sys.exit(main())
