import re
import sys
import tomllib

from check_support import CheckError, main, need

# The exceptions of an ECO revision's frozen table must cover the cells that its ECO script removed and the registers
# that it added, as the script's cell report lists them, and may name cells that its repair moved or resized. No
# entry may name a cell that the ECO did not touch, such as one of another revision's database.


def report_cells(path):
    removed, registers, changed = [], [], []
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) < 3 or fields[0] not in ("added", "removed", "moved", "resized"):
            raise CheckError(f"unparsed line {number} of {path}: {line[:80]}")
        name = fields[1].replace("\\", "")
        if fields[0] == "removed":
            removed.append(name)
        elif fields[0] == "added" and fields[2].startswith("SDF"):
            registers.append(name)
        elif fields[0] in ("moved", "resized"):
            changed.append(name)
    return removed, registers, changed


def check():
    config, report = need(sys.argv[1]), sys.argv[2]
    frozen = tomllib.loads(config.read_text()).get("frozen")
    if not frozen or "except" not in frozen:
        raise CheckError(f"no [frozen] except list in {config}")
    entries = frozen["except"]
    removed, registers, changed = report_cells(report)
    if not registers:
        raise CheckError(f"no added register in {report}")
    patterns = {entry: re.compile(".*".join(re.escape(part) for part in entry.split("*"))) for entry in entries}
    covered = lambda name: any(pattern.fullmatch(name) for pattern in patterns.values())
    findings = [f"removed cell {name} is not excepted" for name in removed if not covered(name)]
    findings += [f"new register {name} is not excepted" for name in registers if not covered(name)]
    touched = removed + registers + changed
    findings += [f"entry {entry} names no removed, moved or resized cell or new register" for entry in entries
                 if not any(patterns[entry].fullmatch(name) for name in touched)]
    if findings:
        return False, f"{len(findings)} differences: " + "; ".join(findings[:8])
    return True, f"{len(entries)} entries cover the {len(removed)} removed cells and {len(registers)} new registers"


main("frozen_except", check)
