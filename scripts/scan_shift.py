import re
import sys
from collections import Counter

from check_support import ROOT, SRAM_MODEL, CheckError, cell_models, instances, main, need, simulate, work_folder

CHAINS = 8
HARNESS = ROOT / "scripts/scan_shift_tb.sv"
RESULT = re.compile(r"^scan_shift: chain (\d+), (\d+) flops, (\d+) bits compared, (\d+) wrong$", re.M)


def chain_lengths(record):
    lengths = Counter()
    for number, line in enumerate(need(record).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{record}:{number} is not 'chain position clock flop'")
        lengths[int(fields[0])] += 1
    if sorted(lengths) != list(range(CHAINS)):
        raise CheckError(f"{record} holds chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


# The chain list must name every scan flop of the netlist once, so that a flop left out of the chains and out of the
# list is not missed by the shift, which follows the list.
def unlisted(netlist, record):
    listed = Counter(line.split()[3].replace("\\", "") for line in need(record).read_text().splitlines())
    flops = {name.replace("\\", "") for cell, name, pins in instances(netlist) if cell.startswith("SDF")}
    findings = [f"{name} listed {count} times" for name, count in listed.items() if count > 1]
    findings += [f"scan flop {name} in no chain" for name in sorted(flops - set(listed))]
    findings += [f"listed {name} is no scan flop of the netlist" for name in sorted(set(listed) - flops)]
    return findings


def check():
    netlist = need(sys.argv[1])
    lengths = chain_lengths(sys.argv[2])
    findings = unlisted(netlist, sys.argv[2])
    if findings:
        return False, f"the chain list and the netlist's scan flops differ: {'; '.join(findings[:4])}"
    folder = work_folder("scan_shift")
    models = cell_models(folder / "cells")
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    status, output = simulate("FOUR_STATE_SIM", "scan_shift_tb", [netlist, SRAM_MODEL, *models, HARNESS],
                              plusargs, folder, 900)
    results = {int(match[0]): [int(value) for value in match[1:]] for match in RESULT.findall(output)}
    if sorted(results) != list(range(CHAINS)):
        raise CheckError(f"the run reported chains {sorted(results)} (exit {status}), see {folder}")
    broken = [chain for chain, (length, compared, wrong) in results.items() if wrong or compared < 64]
    figure = (f"{CHAINS} chains of {', '.join(str(length) for length in lengths)} flops, "
              f"{sum(result[1] for result in results.values())} bits compared")
    if broken:
        figure += f"; wrong on chain {', '.join(str(chain) for chain in broken)}"
    return status == 0 and not broken, figure


main("scan_shift", check)
