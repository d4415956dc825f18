import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

LIMITS = "signoff/horcajo_em.limits.toml"
CONFIGURATION = "signoff/horcajo_em.toml"


# configuration for a patched copy of the sources, with the specification's limits and the SRAM model, or with
# another revision's limits and SRAM models where --limits and --configuration name them
def write_config(arguments):
    design_file = Path(arguments.source) / "design.json"
    design = json.loads(design_file.read_text())
    if arguments.run:
        chosen = [entry for entry in design["bench"]["plusargs"] if entry.split()[0] in arguments.run]
        if not chosen:
            raise SystemExit(f"no run {' or '.join(arguments.run)} in {design_file}")
        design["bench"]["plusargs"] = chosen
        design_file.write_text(json.dumps(design, indent=2) + "\n")

    lines = [f'include = ["{arguments.limits}"]', f'design = "{design_file}"', f'name = "{arguments.name}"']
    for macro in tomllib.loads(Path(arguments.configuration).read_text())["macro"]:
        models = ", ".join(f'"{model}"' for model in macro["model"])
        lines += ["", "[[macro]]", f'name = "{macro["name"]}"', f"model = [{models}]"]
    if arguments.netlist:
        lines += ["", "[files]", f'synth = "{arguments.netlist}"', f'def = "{arguments.layout}"']
    Path(arguments.config).write_text("\n".join(lines) + "\n")


# error lines of a run by the section that printed them
def sections(lines):
    found = {}
    name = "bring_up"
    for line in lines:
        if line.startswith("TEST "):
            name = line.split()[1]
        elif line.startswith("ERROR "):
            found.setdefault(name, []).append(line)
    return found


# Sign-off gatesim on a routed netlist: each run named by --fail must fail on both netlists (the synthesis slot and
# the layout's) from every start, every other run must pass on both, and no item may end in an error.
STARTS = "fails from seed1, seed2, seed3, ones: BENCH FAIL"


def judge_netlists(arguments):
    out = Path(arguments.out)
    report_file = out / "report.json"
    if not report_file.exists():
        print(f"no report in {out}: the sign-off run did not end")
        return 1
    checks = json.loads(report_file.read_text())["checks"]
    if "gatesim" not in checks:
        print("gatesim: not run")
        return 1
    status = 0
    seen = set()
    for item in checks["gatesim"]["items"]:
        netlist, _, name = item["name"].partition("/")
        expected = "fail" if name in arguments.fail else "pass"
        outcome = item["status"]
        if outcome == "fail" and not item.get("text", "").startswith(STARTS):
            outcome = "fail, not from every start"
        print(f"{netlist:6} {name:34} {expected:9} {outcome}")
        if outcome != expected:
            status = 1
        seen.add((netlist, name))
    for netlist in ("synth", "final"):
        for name in arguments.fail:
            if (netlist, name) not in seen:
                print(f"{netlist:6} {name:34} not run")
                status = 1
    return status


# Each run named by --fail must fail and every other run must pass, and the section named by --section must hold
# errors in every failing run.
def judge(arguments):
    if arguments.netlists:
        return judge_netlists(arguments)
    out = Path(arguments.out)
    report_file = out / "report.json"
    if not report_file.exists():
        print(f"no report in {out}: the sign-off run did not end")
        return 1
    checks = json.loads(report_file.read_text())["checks"]
    status = 0
    for check in ("design", "bench"):
        if check not in checks:
            print(f"{check}: not run")
            return 1
    if checks["design"]["status"] != "pass":
        print(f"design: {checks['design']['status']}")
        status = 1

    runs = [item for item in checks["bench"]["items"] if item["name"].startswith("run/")]
    print(f"{'run':34} {'expected':9} {'outcome':8} {'errors':>6} {'wall s':>7}  first error")
    for item in runs:
        name = item["name"][len("run/"):]
        log = out / "bench" / f"run.{name}.log"
        lines = log.read_text(errors="replace").splitlines() if log.exists() else []
        count = next((line.split()[0] for line in lines if re.match(r"^\d+ errors in run ", line)), "0")
        wall = next((match.group(1) for line in lines for match in [re.search(r"walltime ([\d.]+) s", line)] if match),
                    "-")
        first = next((line.split(": ", 1)[1] for line in lines if line.startswith("ERROR ")), "")
        expected = "fail" if name in arguments.fail else "pass"
        outcome = item["status"]
        print(f"{name:34} {expected:9} {outcome:8} {count:>6} {wall:>7}  {first}")
        if outcome != expected:
            status = 1
        if outcome != "fail":
            continue
        errors = sections(lines)
        for section, found in errors.items():
            print(f"  {section}: {len(found)} errors printed")
            if section == arguments.section:
                for line in found:
                    print(f"    {line.split(': ', 1)[1]}")
        if arguments.section and not errors.get(arguments.section):
            print(f"  no error in section {arguments.section}")
            status = 1

    missing = set(arguments.fail) - {item["name"][len("run/"):] for item in runs}
    for name in sorted(missing):
        print(f"{name}: not run")
        status = 1
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    config = commands.add_parser("config")
    config.add_argument("source")
    config.add_argument("config")
    config.add_argument("--name", required=True)
    config.add_argument("--run", action="append", default=[])
    config.add_argument("--netlist", help="routed netlist for gatesim, with --layout")
    config.add_argument("--layout", help="its DEF")
    config.add_argument("--limits", default=LIMITS, help="limits file that the configuration includes")
    config.add_argument("--configuration", default=CONFIGURATION, help="configuration whose SRAM models it takes")
    verdict = commands.add_parser("verdict")
    verdict.add_argument("out")
    verdict.add_argument("--fail", action="append", default=[])
    verdict.add_argument("--section")
    verdict.add_argument("--netlists", action="store_true", help="judge gatesim on the routed netlists")
    arguments = parser.parse_args()
    if arguments.command == "config":
        write_config(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
