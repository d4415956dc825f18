import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
# the wide revision and its metal-only ECO have one 256 x 256 SRAM for each bank
SRAM_MODEL = ROOT / ("rtl/sim/fakeram7_256x256.sv" if os.environ.get("REVISION") in ("wide", "wide_eco")
                     else "rtl/sim/fakeram_256x128.sv")
THRESHOLD_FLAVOURS = ("L", "R", "SL")


class CheckError(Exception):
    pass


def verdict(name, passed, figure):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {' '.join(str(figure).split())}")
    return 0 if passed else 1


def run_check(name, body):
    """Runs body(), which returns (passed, figure); anything that stops it is a failure."""
    try:
        passed, figure = body()
    except CheckError as error:
        return verdict(name, False, f"cannot run: {error}")
    except Exception as error:
        return verdict(name, False, f"cannot run: {type(error).__name__}: {error}")
    return verdict(name, passed, figure)


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"missing or empty {path}")
    return path


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        raise CheckError(f"{name} is not set")
    return value


def work_folder(name):
    folder = Path(environment("CHECK_DIR")) / name
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def rtl_files():
    return [ROOT / name for name in environment("RTL_FILES").split()]


def cell_models(folder):
    """The kit ships models of its RVT cells only; the LVT and SLVT cells behave the same under their own names."""
    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise CheckError(f"no cell models in {KIT_MODELS}")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    models = []
    for source in sources:
        text = source.read_text()
        for flavour in THRESHOLD_FLAVOURS:
            target = folder / f"{source.stem}_{flavour}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(target)
    return models


def simulate(template_variable, top, files, plusargs, folder, seconds):
    """Runs the simulator command that make gives in template_variable; returns (exit code, output)."""
    folder = Path(folder)
    file_list = folder / f"{top}.f"
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files) +
                         "".join(f"{argument}\n" for argument in plusargs))
    template = environment(template_variable)
    command = shlex.split(template.format(top=top, files=file_list))
    log = folder / f"{top}.log"
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds)
    except subprocess.TimeoutExpired as timeout:
        log.write_text(timeout.stdout or "")
        raise CheckError(f"simulation of {top} still running after {seconds} s, see {log}")
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def figures(output):
    """FIGURE lines of a bench run, by name."""
    found = {}
    for match in re.finditer(r"^FIGURE (\w+) (\S+)$", output, re.M):
        found[match.group(1)] = float(match.group(2))
    return found


def instances(netlist):
    """Cells of a flat structural netlist: (cell, instance, {pin: connection})."""
    text = Path(netlist).read_text()
    module = re.search(r"^module\s+\w+.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CheckError(f"no module in {netlist}")
    found = []
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckError(f"unparsed statement in {netlist}: {statement[:80]}")
        pins = {pin: connection.strip() for pin, connection in
                re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", match.group(3))}
        found.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return found


def ports(netlist):
    text = Path(netlist).read_text()
    return set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\S+);", text, re.M))


def main(name, body):
    sys.exit(run_check(name, body))
