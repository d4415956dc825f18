import json
import os
import re
import subprocess
import sys
import time

top = os.environ.get("DESIGN_TOP", "horcajo_em")
work = os.path.realpath(os.environ["PROOF_DIR"])
rtl_files = os.environ["RTL_FILES"].split()
patch_name = os.path.basename(os.environ.get("MUTANT_PATCH", "mutant.patch"))
wall_seconds = int(os.environ.get("PROOF_SECONDS", "2700"))
reset_edges = (8, 11)
started = time.time()

CLOCKS = {"clk": "tick_clk", "mgmt_clk": "tick_mgmt"}
RESETS = ("rst_n", "mgmt_rst_n")
TIED_LOW = ("scan_en", "scan_mode")
CLOCK_GATE = "ICGx1_ASAP7_75t_L"
MACRO = "fakeram_256x128"
MACRO_WIDTHS = {"ce_in": 1, "we_in": 1, "addr_in": 8, "wd_in": 128}

# The clock gate and the macro stay as boxes through flattening, so that the script below can turn every gated
# register into an enabled one and cut the memories at their pins. The reset bypass cell is plain logic.
KIT_CELLS = f"""(* blackbox *)
module {CLOCK_GATE} (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox *)
module {MACRO} (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in,
                output [127:0] rd_out);
endmodule

module AO22x1_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
"""


# Three-valued simulation sees the gate as an AND of clock and enable and every memory read as unknown.
RESET_CELLS = f"""module {CLOCK_GATE} (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule

module {MACRO} (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in,
                output [127:0] rd_out);
  assign rd_out = 'x;
endmodule
"""


def finish(verdict, reason):
    print(reason)
    print(f"PROOF {patch_name} {verdict}")
    sys.exit(0 if verdict == "EQUIVALENT" else 1)


def run(command, log, limit):
    with open(os.path.join(work, log), "w") as stream:
        try:
            subprocess.run(command, cwd=work, stdout=stream, stderr=subprocess.STDOUT, check=True, timeout=limit)
        except subprocess.TimeoutExpired:
            finish("UNDECIDED", f"{command[0]} passed the wall limit of {wall_seconds} s, see {log}")
        except subprocess.CalledProcessError as error:
            finish("UNDECIDED", f"{command[0]} failed with exit code {error.returncode}, see {log}")


def seconds_left():
    left = wall_seconds - (time.time() - started)
    if left < 10:
        finish("UNDECIDED", f"no time left within the wall limit of {wall_seconds} s")
    return left


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.count = 0
        self.last_bit = max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def bits(self, width):
        first = self.last_bit + 1
        self.last_bit += width
        return list(range(first, first + width))

    def cell(self, kind, connections, outputs, parameters=None):
        self.count += 1
        self.cells[f"$proof${self.count}"] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters or {},
            "attributes": {},
            "port_directions": {pin: "output" if pin in outputs else "input" for pin in connections},
            "connections": connections,
        }

    def gate(self, kind, a, b=None):
        y = self.bits(1)
        pins = {"A": [a], "Y": y} if b is None else {"A": [a], "B": [b], "Y": y}
        self.cell(kind, pins, ("Y",))
        return y[0]

    def mux(self, low, high, select, output=None):
        output = output or self.bits(len(low))
        self.cell("$mux", {"A": low, "B": high, "S": [select], "Y": output}, ("Y",),
                  {"WIDTH": format(len(low), "032b")})
        return output

    def port(self, name, direction, bits):
        self.ports[name] = {"direction": direction, "bits": bits}
        self.module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}


def public_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append(f"{name}[{index}]")
    return {bit: min(candidates) for bit, candidates in names.items()}


def clock_domains(netlist):
    # every clock net, gated or not, maps to its port's tick and the enable of its gates
    domains = {}
    for port, tick in CLOCKS.items():
        bit = netlist.ports[port]["bits"][0]
        domains[bit] = (tick, None)
    gates = {name: cell for name, cell in netlist.cells.items() if cell["type"] == CLOCK_GATE}
    while gates:
        ready = [name for name, cell in gates.items() if cell["connections"]["CLK"][0] in domains]
        if not ready:
            finish("UNDECIDED", f"clock gates on an unknown clock: {sorted(gates)[:4]}")
        for name in ready:
            pins = gates.pop(name)["connections"]
            tick, parent = domains[pins["CLK"][0]]
            enable = netlist.gate("$_OR_", pins["ENA"][0], pins["SE"][0])
            if parent is not None:
                enable = netlist.gate("$_AND_", parent, enable)
            domains[pins["GCLK"][0]] = (tick, enable)
            del netlist.cells[name]
    return domains


def reset_state(label, ports):
    # both resets held low while each clock makes a number of edges, every other input unknown
    connections = [f".{name}({name})" for name in list(CLOCKS) + list(RESETS)]
    connections += [f".{name}(1'b0)" for name in TIED_LOW]
    connections += [f".{name}('x)" for name, port in ports.items() if port["direction"] == "input"
                    and name not in CLOCKS and name not in RESETS and name not in TIED_LOW]
    folder = os.path.join(work, label)
    with open(os.path.join(folder, "reset_state.sv"), "w") as stream:
        stream.write(RESET_CELLS)
        stream.write("module reset_state (input clk, input mgmt_clk, input rst_n, input mgmt_rst_n);\n")
        stream.write(f"  {top} u_design ({', '.join(connections)});\n")
        stream.write("endmodule\n")
    commands = [f"read_json {folder}/flat.json", f"read_verilog -overwrite -sv {folder}/reset_state.sv",
                "hierarchy -top reset_state", "proc", "flatten", "design -save reset"]
    for edges in reset_edges:
        commands += ["design -load reset",
                     f"sim -q -clock clk -clock mgmt_clk -resetn rst_n -resetn mgmt_rst_n -rstlen {edges + 4} "
                     f"-n {edges} -w",
                     f"write_json {folder}/reset_{edges}.json"]
    run(["yosys", "-q", "-l", f"{label}/reset.log", "-p", "; ".join(commands)], f"{label}/yosys_reset.log",
        seconds_left())

    # A bit keeps a value only where every run gives it the same 0 or 1, since the count of edges in a real reset
    # is not known.
    values = None
    for edges in reset_edges:
        with open(os.path.join(folder, f"reset_{edges}.json")) as stream:
            module = json.load(stream)["modules"]["reset_state"]
        known = {}
        for net in module["netnames"].values():
            init = net["attributes"].get("init")
            if init is not None:
                for bit, value in zip(net["bits"], reversed(init)):
                    known[bit] = value
        run_values = {}
        for name, net in module["netnames"].items():
            if name.startswith("u_design.") and not net["hide_name"]:
                for index, bit in enumerate(net["bits"]):
                    if known.get(bit) in ("0", "1"):
                        run_values[f"{name[len('u_design.'):]}[{index}]"] = known[bit]
        values = run_values if values is None else {name: value for name, value in values.items()
                                                     if run_values.get(name) == value}
    return values


def step_model(netlist, names, reset_values):
    # Every register becomes a register of the global step. It loads when its clock ticks in that step and its
    # gate is open, and at the first step it shows a free value that both copies share.
    unknown = {cell["type"] for cell in netlist.cells.values()
               if re.match(r"\$_?(.*ff|.*latch.*|sr|mem.*|fsm)", cell["type"], re.I)} - {"$dff", "$adff", "$aldff"}
    if unknown:
        finish("UNDECIDED", f"registers of a kind that the step model does not take: {sorted(unknown)}")
    domains = clock_domains(netlist)
    ticks = {tick: netlist.bits(1)[0] for tick in CLOCKS.values()}
    power_up = netlist.bits(1)[0]
    enables = {}
    initial = []
    for name, cell in list(netlist.cells.items()):
        kind = cell["type"]
        if kind not in ("$dff", "$adff", "$aldff"):
            continue
        parameters = cell["parameters"]
        pins = cell["connections"]
        if int(parameters["CLK_POLARITY"], 2) != 1:
            finish("UNDECIDED", f"falling-edge register {name}")
        clock = pins["CLK"][0]
        if clock not in domains:
            finish("UNDECIDED", f"register {name} on an unknown clock")
        if clock not in enables:
            tick, gate_enable = domains[clock]
            enables[clock] = ticks[tick] if gate_enable is None else netlist.gate("$_AND_", ticks[tick], gate_enable)
        shown = pins["Q"]
        width = len(shown)
        held = netlist.bits(width)
        free = []
        for bit in shown:
            if names[bit] in reset_values:
                free.append(reset_values[names[bit]])
            else:
                free += netlist.bits(1)
                initial.append((names[bit], free[-1]))
        load = None
        if kind == "$adff":
            active = int(parameters["ARST_POLARITY"], 2)
            load = pins["ARST"][0] if active else netlist.gate("$_NOT_", pins["ARST"][0])
            loaded = list(reversed(parameters["ARST_VALUE"]))
        elif kind == "$aldff":
            active = int(parameters["ALOAD_POLARITY"], 2)
            load = pins["ALOAD"][0] if active else netlist.gate("$_NOT_", pins["ALOAD"][0])
            loaded = pins["AD"]
        if load is None:
            netlist.mux(held, free, power_up, shown)
            next_value = netlist.mux(shown, pins["D"], enables[clock])
        else:
            # an asynchronous load acts within the step and is also what the register holds after it
            netlist.mux(netlist.mux(held, free, power_up), loaded, load, shown)
            next_value = netlist.mux(netlist.mux(shown, pins["D"], enables[clock]), loaded, load)
        netlist.cell("$ff", {"D": next_value, "Q": held}, ("Q",), {"WIDTH": format(width, "032b")})
        for bit, state in zip(shown, held):
            netlist.module["netnames"][f"state.{names[bit]}"] = {"hide_name": 0, "bits": [state], "attributes": {}}
        del netlist.cells[name]

    for tick, bit in ticks.items():
        netlist.port(tick, "input", [bit])
    netlist.port("power_up", "input", [power_up])
    initial.sort()
    netlist.port("power_up_state", "input", [bit for _, bit in initial])
    return [name for name, _ in initial], set(domains)


def cut_macros(netlist):
    pins, reads, order = [], [], []
    for name in sorted(name for name, cell in netlist.cells.items() if cell["type"] == MACRO):
        connections = netlist.cells.pop(name)["connections"]
        if connections["clk"] != netlist.ports["clk"]["bits"]:
            finish("UNDECIDED", f"macro {name} is not on clk")
        for pin, width in MACRO_WIDTHS.items():
            if len(connections[pin]) != width:
                finish("UNDECIDED", f"macro {name} has {len(connections[pin])} bits at {pin}")
            pins += connections[pin]
        reads += connections["rd_out"]
        order.append(name)
    netlist.port("macro_pins", "output", pins)
    netlist.port("macro_read", "input", reads)
    return order


def side(label, files):
    folder = os.path.join(work, label)
    run(["yosys", "-q", "-l", f"{label}/read.log", "-p", "; ".join([
        f"read_slang --threads 1 --ignore-assertions --top {top} {' '.join(files)} {work}/kit_cells.sv",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory",
        "setundef -zero -undriven",
        "opt_clean",
        "dffunmap",
        f"write_json {folder}/flat.json"])], f"{label}/yosys_read.log", seconds_left())
    with open(os.path.join(folder, "flat.json")) as stream:
        module = json.load(stream)["modules"][top]
    reset_values = reset_state(label, module["ports"])
    netlist = Netlist(module)
    names = public_names(module)
    macros = cut_macros(netlist)
    state, clock_bits = step_model(netlist, names, reset_values)
    for name, cell in netlist.cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input" and clock_bits.intersection(bits):
                finish("UNDECIDED", f"clock used as data at {name}")
    with open(os.path.join(folder, "step.json"), "w") as stream:
        json.dump({"modules": {label: module}}, stream)
    return module, (state, sorted(reset_values.items())), macros


def miter_source(ports, macros):
    special = set(CLOCKS) | set(CLOCKS.values()) | set(TIED_LOW) | {"power_up", "power_up_state", "macro_read"}
    inputs = [(name, len(port["bits"])) for name, port in ports.items()
              if port["direction"] == "input" and name not in special]
    outputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "output"]
    declare = lambda name, width: f"[{width - 1}:0] {name}" if width > 1 else name
    lines = ["module proof_miter ("]
    lines += [f"  input {declare(name, 1)}," for name in CLOCKS.values()]
    lines += [f"  input {declare(name, width)}," for name, width in inputs]
    lines += [f"  input {declare('power_up_state', len(ports['power_up_state']['bits']))},"]
    lines += [f"  input {declare('macro_read', len(ports['macro_read']['bits']))},"]

    # one output for each port and for each pin group of every macro, so that a failure names its place
    checks = [(f"differs_{name}", f"golden_{name} != mutant_{name}") for name, _ in outputs if name != "macro_pins"]
    offset = 0
    for macro in macros:
        label = re.sub(r"\W+", "_", macro)
        for pin, width in MACRO_WIDTHS.items():
            part = f"[{offset + width - 1}:{offset}]"
            checks.append((f"differs_{label}_{pin}", f"golden_macro_pins{part} != mutant_macro_pins{part}"))
            offset += width
    lines += [f"  output {name}," for name, _ in checks[:-1]] + [f"  output {checks[-1][0]}", ");", ""]
    lines += ["  reg started = 1'b0;", "", "  always @($global_clock) started <= 1'b1;", ""]
    for copy in ("golden", "mutant"):
        lines += [f"  wire {declare(f'{copy}_{name}', width)};" for name, width in outputs]
    lines.append("")
    for copy in ("golden", "mutant"):
        connections = [f".{name}(1'b0)" for name in list(CLOCKS) + list(TIED_LOW)]
        connections += [f".{name}({name})" for name, _ in inputs]
        connections += [f".{tick}({tick})" for tick in CLOCKS.values()]
        connections += [".power_up(!started)", ".power_up_state(power_up_state)", ".macro_read(macro_read)"]
        connections += [f".{name}({copy}_{name})" for name, _ in outputs]
        lines += [f"  {copy} u_{copy} ("] + [f"    {text}," for text in connections[:-1]]
        lines += [f"    {connections[-1]}", "  );", ""]
    lines += [f"  assign {name} = {expression};" for name, expression in checks]
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


class Aig:
    def __init__(self, path):
        with open(path) as stream:
            inputs, latches, outputs, ands = map(int, stream.readline().split()[2:6])
            self.inputs = [int(stream.readline()) for _ in range(inputs)]
            self.latches = []
            for _ in range(latches):
                fields = [int(field) for field in stream.readline().split()]
                self.latches.append((fields[0], fields[1], fields[2] if len(fields) > 2 else 0))
            self.outputs = [int(stream.readline()) for _ in range(outputs)]
            self.ands = {}
            for _ in range(ands):
                result, first, second = map(int, stream.readline().split())
                self.ands[result >> 1] = (first, second)
            self.input_names, self.latch_names, self.output_names = {}, {}, {}
            for line in stream:
                table = {"i": self.input_names, "l": self.latch_names, "o": self.output_names}.get(line[0])
                if table is not None:
                    index, name = line[1:].rstrip("\n").split(" ", 1)
                    table[int(index)] = name


class Graph:
    def __init__(self):
        self.table = {}
        self.nodes = [None]

    def leaf(self):
        self.nodes.append(None)
        return 2 * (len(self.nodes) - 1)

    def conjoin(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        node = self.table.get((a, b))
        if node is None:
            self.nodes.append((a, b))
            node = 2 * (len(self.nodes) - 1)
            self.table[(a, b)] = node
        return node

    def differ(self, a, b):
        return self.conjoin(self.conjoin(a, b ^ 1) ^ 1, self.conjoin(a ^ 1, b) ^ 1) ^ 1

    def either(self, literals):
        result = 0
        for literal in literals:
            result = self.conjoin(result ^ 1, literal ^ 1) ^ 1
        return result

    def write(self, path, inputs, latches, outputs):
        # binary AIGER of the cone of the outputs, with latches given as (leaf, next, init)
        next_of = {leaf >> 1: following for leaf, following, _ in latches}
        keep = set()
        stack = [literal >> 1 for literal in outputs]
        while stack:
            var = stack.pop()
            if var == 0 or var in keep:
                continue
            keep.add(var)
            node = self.nodes[var]
            if node is not None:
                stack += [node[0] >> 1, node[1] >> 1]
            elif var in next_of:
                stack.append(next_of[var] >> 1)
        inputs = [leaf for leaf in inputs if leaf >> 1 in keep]
        latches = [latch for latch in latches if latch[0] >> 1 in keep]
        gates = [var for var in sorted(keep) if self.nodes[var] is not None]
        number = {0: 0}
        for var in [leaf >> 1 for leaf in inputs] + [latch[0] >> 1 for latch in latches] + gates:
            number[var] = len(number)
        renamed = lambda literal: 2 * number[literal >> 1] + (literal & 1)

        def varint(value):
            data = bytearray()
            while value >= 0x80:
                data.append((value & 0x7F) | 0x80)
                value >>= 7
            data.append(value)
            return bytes(data)

        with open(path, "wb") as stream:
            stream.write(f"aig {len(number) - 1} {len(inputs)} {len(latches)} {len(outputs)} {len(gates)}\n".encode())
            for _, following, init in latches:
                stream.write(f"{renamed(following)} {init}\n".encode())
            for literal in outputs:
                stream.write(f"{renamed(literal)}\n".encode())
            for var in gates:
                high, low = sorted((renamed(self.nodes[var][0]), renamed(self.nodes[var][1])), reverse=True)
                stream.write(varint(2 * number[var] - high) + varint(high - low))
        return len(latches)


def rebuild(aig, merged):
    # the miter with every mutant latch in merged replaced by its golden partner
    graph = Graph()
    value = {0: 0}
    for literal in aig.inputs:
        value[literal >> 1] = graph.leaf()
    leaves = [graph.leaf() for _ in aig.latches]
    for index, (literal, _, _) in enumerate(aig.latches):
        value[literal >> 1] = leaves[merged.get(index, index)]

    def literal_of(literal):
        stack = [literal >> 1]
        while stack:
            var = stack[-1]
            if var in value:
                stack.pop()
                continue
            first, second = aig.ands[var]
            missing = [operand >> 1 for operand in (first, second) if operand >> 1 not in value]
            if missing:
                stack += missing
                continue
            value[var] = graph.conjoin(value[first >> 1] ^ (first & 1), value[second >> 1] ^ (second & 1))
            stack.pop()
        return value[literal >> 1] ^ (literal & 1)

    inputs = [value[literal >> 1] for literal in aig.inputs]
    return graph, inputs, leaves, literal_of


def unproved(graph, literals, label):
    # indices of literals that SAT sweeping does not reduce to constant 0, with every leaf free
    pending = [index for index, literal in enumerate(literals) if literal != 0]
    if not pending:
        return []
    leaves = [2 * var for var, node in enumerate(graph.nodes) if var and node is None]
    graph.write(os.path.join(work, f"{label}.aig"), leaves, [], [literals[index] for index in pending])
    run(["yosys-abc", "-c", f"read_aiger {label}.aig; &get; &fraig; &put; write_aiger {label}_swept.aig"],
        f"{label}.log", seconds_left())
    with open(os.path.join(work, f"{label}_swept.aig"), "rb") as stream:
        latches, outputs = map(int, stream.readline().split()[3:5])
        for _ in range(latches):
            stream.readline()
        swept = [int(stream.readline()) for _ in range(outputs)]
    return [index for index, literal in zip(pending, swept) if literal != 0]


def correspondence(aig, pairs, proven):
    # Greatest set of latch pairs whose next values agree whenever all pairs in the set agree. Pairs that reach
    # this only by an invariant found by reachability are in proven and are not checked again.
    merged = dict(pairs)
    roots = None
    rounds = 0
    while True:
        rounds += 1
        graph, _, _, literal_of = rebuild(aig, merged)
        checked = [mutant for mutant in merged if mutant not in proven]
        differences = [graph.differ(literal_of(aig.latches[mutant][1]), literal_of(aig.latches[merged[mutant]][1]))
                       if aig.latches[mutant][2] == aig.latches[merged[mutant]][2] else 1 for mutant in checked]
        split = [checked[index] for index in unproved(graph, differences, "correspondence")]
        if roots is None:
            roots = split
        if not split:
            return merged, roots, rounds
        for mutant in split:
            del merged[mutant]


def reachability(graph, inputs, latches, outputs, label):
    count = graph.write(os.path.join(work, f"{label}.aig"), inputs, latches, outputs)
    limit = int(seconds_left()) - 5
    run(["yosys-abc", "-c", f"read_aiger {label}.aig; print_stats; &get; &scl; &scorr; &put; print_stats; "
         f"pdr -v -T {limit}; write_cex -n {label}.cex"], f"{label}.log", limit + 60)
    with open(os.path.join(work, f"{label}.log")) as stream:
        report = stream.read()
    if "Property proved" in report:
        clauses = re.search(r"Invariant F\[\d+\] : (\d+) clauses", report)
        return "proved", f"{count} latches in the cone, invariant of {clauses.group(1) if clauses else '?'} clauses"
    failed = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", report)
    if failed:
        return "failed", (int(failed.group(1)), int(failed.group(2)))
    return "undecided", f"{count} latches in the cone, see {label}.log"


def chain_reached(aig, pairs):
    # A proof on a model that never moves an entry would say nothing about this mutant, so the golden copy is run
    # from its reset state until it shows ADVANCE with an entry in flight. clk ticks at every step and mgmt_clk
    # never, both resets are high, every memory read returns all ones, so that every bucket is full, and one learn
    # request comes after the sweep that follows reset.
    graph, inputs, leaves, literal_of = rebuild(aig, pairs)
    latch_index = {name: index for index, name in aig.latch_names.items()}
    phase = [latch_index[f"u_golden.state.u_engine.phase[{bit}]"] for bit in range(3)]
    flight = latch_index["u_golden.state.u_engine.flight_valid[0]"]
    golden = [index for index, name in aig.latch_names.items() if not name.startswith("u_mutant.")]
    following = {index: literal_of(aig.latches[index][1]) for index in golden}
    cone = set()
    stack = [literal >> 1 for literal in following.values()]
    while stack:
        var = stack.pop()
        if var not in cone and graph.nodes[var] is not None:
            cone.add(var)
            stack += [graph.nodes[var][0] >> 1, graph.nodes[var][1] >> 1]
    order = sorted(cone)
    ones = ("tick_clk", "rst_n", "mgmt_rst_n", "macro_read")
    fixed = {leaf >> 1: int(re.sub(r"\[\d+\]$", "", aig.input_names[index]) in ones)
             for index, leaf in enumerate(inputs)}
    learn = [leaf >> 1 for index, leaf in enumerate(inputs) if aig.input_names[index] == "learn_valid"]
    state = {index: aig.latches[index][2] for index in golden}
    for step in range(400):
        value = bytearray(len(graph.nodes))
        for var, bit in fixed.items():
            value[var] = bit
        for var in learn:
            value[var] = int(step == 300)
        for index in golden:
            value[leaves[index] >> 1] = state[index]
        if state[flight] and [state[index] for index in phase] == [1, 1, 1]:
            return step
        for var in order:
            first, second = graph.nodes[var]
            value[var] = (value[first >> 1] ^ (first & 1)) & (value[second >> 1] ^ (second & 1))
        state = {index: value[literal >> 1] ^ (literal & 1) for index, literal in following.items()}
    return None


def proved(reason):
    step = chain_reached(aig, pairs)
    if step is None:
        finish("UNDECIDED", "the golden copy never reached a chain move in the model, so the proof says nothing")
    print(f"the golden copy reached ADVANCE with an entry in flight at step {step}")
    finish("EQUIVALENT", f"{reason}, after {time.time() - started:.0f} s")


os.makedirs(os.path.join(work, "golden"), exist_ok=True)
os.makedirs(os.path.join(work, "mutant"), exist_ok=True)
with open(os.path.join(work, "kit_cells.sv"), "w") as stream:
    stream.write(KIT_CELLS)

# both copies as step models
sources = {label: [os.path.join(work, label, "rtl", os.path.basename(path)) for path in rtl_files]
           for label in ("golden", "mutant")}
golden, golden_state, golden_macros = side("golden", sources["golden"])
mutant, mutant_state, mutant_macros = side("mutant", sources["mutant"])
if golden_state != mutant_state or golden_macros != mutant_macros:
    finish("UNDECIDED", "the two copies differ in their registers, reset state or macros, so they cannot be paired")
if {name: len(port["bits"]) for name, port in golden["ports"].items()} != \
        {name: len(port["bits"]) for name, port in mutant["ports"].items()}:
    finish("UNDECIDED", "the two copies differ in their ports")
free_bits, reset_bits = golden_state
print(f"{len(free_bits)} register bits start free and {len(reset_bits)} at their reset value, "
      f"{len(golden_macros)} macros are cut at their pins")

# miter
with open(os.path.join(work, "miter.v"), "w") as stream:
    stream.write(miter_source(golden["ports"], golden_macros))
run(["yosys", "-q", "-l", "miter.log", "-p", "; ".join([
    f"read_json {work}/golden/step.json",
    f"read_json {work}/mutant/step.json",
    f"read_verilog -formal {work}/miter.v",
    "hierarchy -top proof_miter",
    "proc",
    "flatten",
    "opt -fast",
    "setundef -zero -init",
    "techmap",
    "opt -fast",
    "aigmap",
    "opt_clean",
    "stat",
    f"write_aiger -ascii -no-sort -symbols {work}/miter.aag"])], "yosys_miter.log", seconds_left())
aig = Aig(os.path.join(work, "miter.aag"))
latch_index = {name: index for index, name in aig.latch_names.items()}
pairs = {index: latch_index[f"u_golden.{name[len('u_mutant.'):]}"] for index, name in aig.latch_names.items()
         if name.startswith("u_mutant.") and f"u_golden.{name[len('u_mutant.'):]}" in latch_index}
print(f"{len(aig.latches)} latches and {len(aig.ands)} gates in the miter, {len(pairs)} latch pairs")

# equal parts merged, and the pairs at which the copies part proved by reachability
proven = {}
while True:
    merged, roots, rounds = correspondence(aig, pairs, proven)
    graph, inputs, leaves, literal_of = rebuild(aig, merged)
    outputs = [literal_of(literal) for literal in aig.outputs]
    open_outputs = unproved(graph, outputs, "outputs")
    print(f"{len(merged)} of {len(pairs)} latch pairs merged in {rounds} rounds, "
          f"{len(open_outputs)} of {len(outputs)} compared outputs left open")
    if not open_outputs:
        proved("every compared output agrees")
    if not roots:
        break
    registers = {}
    for mutant in roots:
        register = re.sub(r"\[\d+\]$", "", aig.latch_names[mutant].removeprefix("u_mutant.state."))
        registers[register] = registers.get(register, 0) + 1
    print("pairs that part first: " + ", ".join(f"{name} ({count} bits)" if count > 1 else name
                                                for name, count in sorted(registers.items())))
    latches = [(leaves[index], literal_of(following), init) for index, (_, following, init) in enumerate(aig.latches)
               if index not in merged]
    verdict, detail = reachability(graph, inputs, latches,
                                   [graph.either(graph.differ(leaves[mutant], leaves[pairs[mutant]])
                                                 for mutant in roots)], f"pairs_{len(proven)}")
    print(f"reachability on those pairs: they part in step {detail[1]}" if verdict == "failed"
          else f"reachability on those pairs: {verdict}, {detail}")
    if verdict == "undecided":
        finish("UNDECIDED", f"no answer on the pairs after {time.time() - started:.0f} s")
    if verdict == "failed":
        break
    proven.update({mutant: pairs[mutant] for mutant in roots})

# reachability on the outputs that are still open
latches = [(leaves[index], literal_of(following), init) for index, (_, following, init) in enumerate(aig.latches)
           if index not in merged]
verdict, detail = reachability(graph, inputs, latches, [outputs[index] for index in open_outputs], "outputs_search")
if verdict == "proved":
    proved(f"reachability proved every open output, {detail}")
if verdict == "failed":
    place = aig.output_names.get(open_outputs[detail[0]], "an output").removeprefix("differs_")
    for macro in golden_macros:
        label = re.sub(r"\W+", "_", macro)
        if place.startswith(label + "_"):
            place = f"{place[len(label) + 1:]} of {macro}"
    finish("DIFFERENT", f"the copies differ at {place} in step {detail[1]}, after {time.time() - started:.0f} s")
finish("UNDECIDED", f"no answer on the outputs, {detail}, after {time.time() - started:.0f} s")
