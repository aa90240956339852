#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# CELL MODELS

FLAVOURS = ("R", "L", "SL")

# The kit models every flop with no delay. A flop behind a clock gate then takes its clock
# edge a step after its neighbour on the free clock and can catch the neighbour's new value,
# so the run-time copy gives each flop and latch output a delay of 50 ps.
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def write_models(kit, out):
    text = []
    for path in sorted(Path(kit).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(kit) / "empty.v"]:
        source = path.read_text()
        if "SEQ" in path.name:
            source = FLOP_OUTPUT.sub(r"\1buf #(0.05) (\2, \3);", source)
        for flavour in FLAVOURS:
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source))
    Path(out).write_text("`timescale 1ns/10ps\n" + "\n".join(text))


# NETLIST READING

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, msb, lsb), msb None for a scalar
        self.order = []
        self.instances = []    # (master, name, {pin bit: net})
        self.assigns = []
        self.leaf = False

    def bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read_cell_ports(paths, modules):
    """Port directions of cell models and macro stubs; their bodies are not read."""
    for path in paths:
        text = re.sub(r"specify.*?endspecify|primitive.*?endprimitive", " ", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\([^;]*\))?\s*;(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            module.leaf = True
            for declaration in re.finditer(r"\b(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);",
                                           match.group(3)):
                msb = int(declaration.group(3)) if declaration.group(2) else None
                lsb = int(declaration.group(4)) if declaration.group(2) else None
                for name in declaration.group(5).split(","):
                    name = name.strip()
                    if name:
                        module.ports[name] = (declaration.group(1), msb, lsb)
                        module.order.append(name)
            modules[module.name] = module


def read_netlist(path, modules):
    tokens = tokens_of(Path(path).read_text())
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise SyntaxError(f"{path}: expected {expected!r}, found {token!r} at token {position}")
        return token

    def peek():
        return tokens[position]

    def name_with_index():
        name = take()
        if peek() == "[" and tokens[position + 2] == "]":
            take("[")
            index = take()
            take("]")
            name = f"{name}[{index}]"
        return name

    def expression():
        if peek() == "{":
            take("{")
            items = []
            while peek() != "}":
                items.append(name_with_index())
                if peek() == ",":
                    take(",")
            take("}")
            return items
        if peek() == ")":
            return []
        return [name_with_index()]

    while position < len(tokens):
        take("module")
        module = Module(take())
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                module.order.append(token)
        take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                while True:
                    name = take()
                    if keyword != "wire":
                        module.ports[name] = (keyword, msb, lsb)
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = name_with_index()
                take("=")
                right = name_with_index()
                take(";")
                module.assigns.append((left, right))
            else:
                instance = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression()
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((keyword, instance, pins))
        take("endmodule")
        modules[module.name] = module


# CONNECTIVITY

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")


def display(name):
    return name[1:] if name.startswith("\\") else name


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Design:
    """One module's nets, drivers and loads, with assigns merged."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in module.assigns:
            parent[find(left)] = find(right)
        self.find = find
        self.instances = []
        self.drivers = {}
        self.loads = {}
        self.problems = []
        for name in module.order:
            direction = module.ports[name][0]
            for bit in module.bits(name):
                net = find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append((None, bit))
                else:
                    self.loads.setdefault(net, []).append((None, bit))
        for master_name, name, connections in module.instances:
            master = modules.get(master_name)
            if master is None:
                raise KeyError(f"no model for {master_name} ({display(name)})")
            pins = {}
            for pin, nets in connections.items():
                if pin not in master.ports:
                    raise KeyError(f"{master_name} has no pin {pin}")
                pin_bits = master.bits(pin)
                if len(nets) == 1 and len(pin_bits) > 1 and nets[0] in module.ports:
                    nets = module.bits(nets[0])
                for bit, net in zip(pin_bits, nets):
                    pins[bit] = net if re.match(r"\d+'", net) else find(net)
            instance = Instance(master_name, name, pins)
            self.instances.append(instance)
            for bit, net in pins.items():
                if re.match(r"\d+'", net):
                    continue
                base = bit.split("[")[0]
                if master.ports[base][0] == "output":
                    self.drivers.setdefault(net, []).append((instance, bit))
                else:
                    self.loads.setdefault(net, []).append((instance, bit))
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                names = ", ".join(display(i.name) + "/" + p if i else "port " + p for i, p in drivers)
                self.problems.append(f"net {display(net)} has {len(drivers)} drivers: {names}")

    def port_net(self, bit):
        return self.find(bit)

    def sinks(self, net):
        """Chain sinks reached from a net through buffers and inverters, with their inversions."""
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            current, inversions, buffers = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance is None:
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, None, inversions, buffers))
                    continue
                master = instance.master
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, None, inversions, buffers))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in instance.pins:
                    step = 1 if INVERTER.match(master) else 0
                    stack.append((instance.pins["Y"], inversions + step, buffers + 1))
                elif not self.modules[master].leaf and pin.startswith("scan_in["):
                    found.append(("block", instance, pin, inversions, buffers))
        return found

    def source(self, net, gates=False):
        """The port that drives a net through buffers and inverters, and clock gates if asked."""
        inversions = 0
        if net is None:
            return (None, "no net", 0)
        seen = set()
        while net not in seen:
            seen.add(net)
            if re.match(r"\d+'", net):
                return (None, f"the constant {net}", inversions)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return (None, f"{len(drivers)} drivers", inversions)
            instance, pin = drivers[0]
            if instance is None:
                return (pin, None, inversions)
            master = instance.master
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += 1 if INVERTER.match(master) else 0
                net = instance.pins.get("A")
            elif gates and CLOCK_GATE.match(master):
                net = instance.pins.get("CLK")
            else:
                return (None, f"{master} {display(instance.name)}", inversions)
            if net is None:
                return (None, f"an open input of {display(instance.name)}", inversions)
        return (None, "a loop", inversions)


class Chain:
    def __init__(self):
        self.flops = []          # (path, master, clock)
        self.inverters = 0
        self.buffers = 0
        self.end = None
        self.passes = []         # hardened blocks passed, as INSTANCE/IN->OUT
        self.problems = []


class Checker:
    def __init__(self, modules):
        self.modules = modules
        self.designs = {}

    def design(self, name):
        if name not in self.designs:
            self.designs[name] = Design(self.modules[name], self.modules)
        return self.designs[name]

    def clock_of(self, design, instance, parent_clock):
        port, problem, _ = design.source(instance.pins.get("CLK"), gates=True)
        if port is None:
            return f"? ({problem})"
        return parent_clock(port) if parent_clock else port

    def walk(self, module_name, start, parent_clock=None, prefix=""):
        """The chain from input port bit start to a scan_out port bit of the same module."""
        design = self.design(module_name)
        chain = Chain()
        net = design.port_net(start)
        visited = set()
        while True:
            sinks = design.sinks(net)
            if len(sinks) != 1:
                names = ", ".join(self.sink_name(s) for s in sinks) or "nothing"
                chain.problems.append(f"{prefix}{display(net)} reaches {len(sinks)} chain sinks: {names}")
                return chain
            kind, target, pin, inversions, buffers = sinks[0]
            chain.inverters += inversions
            chain.buffers += buffers
            if kind == "port":
                chain.end = target
                return chain
            if target.name in visited:
                chain.problems.append(f"{prefix}{display(target.name)} is reached twice: the chain loops")
                return chain
            visited.add(target.name)
            if kind == "flop":
                clock = self.clock_of(design, target, parent_clock)
                chain.flops.append((prefix + display(target.name), target.master, clock))
                net = target.pins.get("QN")
                if net is None:
                    chain.problems.append(f"{prefix}{display(target.name)} has no QN net")
                    return chain
                chain.inverters += 1
                continue

            # A hardened block: its own chain, entered at this pin.
            inner_prefix = prefix + display(target.name) + "/"

            def inner_clock(port, instance=target):
                source, problem, _ = design.source(instance.pins.get(port), gates=True)
                if source is None:
                    return f"? ({problem})"
                return parent_clock(source) if parent_clock else source

            inner = self.walk(target.master, pin, inner_clock, inner_prefix)
            chain.flops += inner.flops
            chain.inverters += inner.inverters
            chain.buffers += inner.buffers
            chain.problems += inner.problems
            chain.passes += inner.passes
            if inner.end is None:
                return chain
            chain.passes.append(f"{prefix}{display(target.name)}/{pin}->{inner.end}")
            net = target.pins.get(inner.end)
            if net is None:
                chain.problems.append(f"{inner_prefix}{inner.end} is open")
                return chain

    def sink_name(self, sink):
        kind, target, pin, _, _ = sink
        if kind == "port":
            return f"port {target}"
        if kind == "block":
            return f"{display(target.name)}/{pin}"
        return display(target.name)

    def census(self, module_name, prefix="", outer=None):
        """Every sequential cell, every clock gate's and scan flop's SE source, and net faults."""
        design = self.design(module_name)
        flops = []
        problems = [prefix + p for p in design.problems]
        off_chain = []
        for instance in design.instances:
            master = instance.master
            name = prefix + display(instance.name)
            if SCAN_FLOP.match(master):
                flops.append(name)
            elif FLOP.match(master):
                off_chain.append((name, master))
            if SCAN_FLOP.match(master) or CLOCK_GATE.match(master):
                port, problem, inversions = design.source(instance.pins.get("SE"))
                if port is not None and outer:
                    port, problem, more = outer(port)
                    inversions += more
                if port != "scan_en" or inversions % 2:
                    what = f"port {port}" if port else problem
                    problems.append(f"SE of {name} ({master}) comes from {what}, inverted {inversions} times")
            if not self.modules[master].leaf:
                def parent_source(port, instance=instance, outer=outer):
                    found, problem, inversions = design.source(instance.pins.get(port))
                    if found is not None and outer:
                        found, problem, more = outer(found)
                        inversions += more
                    return found, problem, inversions
                inner_flops, inner_off, inner_problems = self.census(master, name + "/", parent_source)
                flops += inner_flops
                off_chain += inner_off
                problems += inner_problems
        return flops, off_chain, problems


# TESTBENCH

RESET = re.compile(r"^(rst_n|presetn|.*reset.*_n)$")


def write_bench(path, module, chains, clocks, cycles, seed):
    lines = ["`timescale 1ns/10ps", "module scan_tb;", ""]
    count = len(chains)
    lengths = ", ".join(str(len(c.flops)) for c in chains)
    inverts = ", ".join(str((c.inverters) % 2) for c in chains)
    lines += [
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};",
        "",
        "  // CLOCKS",
        "  // Every clock runs at the shift rate of 10 ns; the second starts 2.5 ns later.",
    ]
    for index, clock in enumerate(clocks):
        lines.append(f"  logic {clock} = 1'b0;")
    for index, clock in enumerate(clocks):
        lines.append(f"  initial begin #{2.5 * index:.1f}; forever begin #5 {clock} = ~{clock}; end end")
    lines += [
        "",
        "  logic [CHAINS-1:0] scan_in = '0;",
        f"  wire [CHAINS-1:0] scan_out;",
        "  bit stream [CHAINS][CYCLES];",
        "  int checked [CHAINS];",
        "  int mismatches [CHAINS];",
        "",
        "  // DESIGN",
        "  // Functional inputs are held at 0 and resets inactive; scan_en is 1 throughout.",
        f"  {module.name} dut (",
    ]
    connections = []
    for name in module.order:
        direction, msb, lsb = module.ports[name]
        width = 1 if msb is None else abs(msb - lsb) + 1
        if name in clocks:
            value = name
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction != "input":
            value = ""
        elif name == "scan_en":
            value = "1'b1"
        elif RESET.match(name):
            value = f"{width}'b1" if width == 1 else "'1"
        else:
            value = f"{width}'b0" if width == 1 else "'0"
        connections.append(f"    .{name}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    lines += [
        "  // PATTERN",
        "  // Each chain gets its own pseudo-random stream of CYCLES bits.",
        "  initial begin",
        "    int unsigned state;",
        f"    state = 32'd{seed};",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "        state ^= state << 13;",
        "        state ^= state >> 17;",
        "        state ^= state << 5;",
        "        stream[chain][cycle] = state[31];",
        "      end",
        "    end",
        "  end",
        "",
        "  // SHIFT AND CHECK",
        "  // A bit driven before rising edge n leaves a chain of length L after edge n + L - 1,",
        "  // so it is read at the falling edge that follows, complemented where the chain inverts.",
        "  task automatic step(input int chain, input int cycle);",
        "    if (cycle >= LENGTH[chain]) begin",
        "      logic expected;",
        "      expected = stream[chain][cycle - LENGTH[chain]] ^ INVERT[chain];",
        "      checked[chain]++;",
        "      if (scan_out[chain] !== expected) begin",
        "        if (mismatches[chain] < 4)",
        "          $display(\"MISMATCH chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle,",
        "                   scan_out[chain], expected);",
        "        mismatches[chain]++;",
        "      end",
        "    end",
        "    if (cycle < CYCLES)",
        "      scan_in[chain] = stream[chain][cycle];",
        "  endtask",
        "",
    ]
    for index, clock in enumerate(clocks):
        members = [str(k) for k, c in enumerate(chains) if c.flops and c.flops[0][2] == clock]
        lines += [
            f"  task automatic shift_{clock}();",
            "    for (int cycle = 0; cycle <= CYCLES; cycle++) begin",
        ]
        for k in members:
            lines.append(f"      step({k}, cycle);")
        lines += [
            f"      if (cycle < CYCLES) @(negedge {clock});",
            "    end",
            "  endtask",
            "",
        ]
    lines += [
        "  initial begin",
        "    int failures;",
        "    #0.1;",
        "    fork",
    ]
    lines += [f"      shift_{clock}();" for clock in clocks]
    lines += [
        "    join",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"CHAIN %0d length %0d inverted %0d: %0d bits checked, %0d mismatches\", chain,",
        "               LENGTH[chain], INVERT[chain], checked[chain], mismatches[chain]);",
        "      if (mismatches[chain] != 0 || checked[chain] == 0)",
        "        failures++;",
        "    end",
        "    if (failures == 0)",
        "      $display(\"SCAN PASS: %0d chains, %0d shift cycles\", CHAINS, CYCLES);",
        "    else",
        "      $error(\"SCAN FAIL: %0d of %0d chains\", failures, CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# FAULTS
# A copy of a netlist with the SI nets of two flops exchanged, or with a clock gate's SE
# tied low, on which the check must fail.

def statement(text, name):
    pattern = r"(?<=\s)\\?" + re.escape(name) + r"\s+\((.*?)\);"
    match = re.search(pattern, text, re.S)
    if match is None:
        raise KeyError(f"no instance {name}")
    return match


def pin_net(text, name, pin):
    match = statement(text, name)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(1))
    if found is None:
        raise KeyError(f"{name} has no pin {pin}")
    return match, found


def set_pin(text, name, pin, net):
    match, found = pin_net(text, name, pin)
    start = match.start(1) + found.start(1)
    end = match.start(1) + found.end(1)
    return text[:start] + net + text[end:]


def write_fault(arguments):
    text = Path(arguments.netlist).read_text()
    if arguments.swap:
        first, second = arguments.swap
        first_net = pin_net(text, first, "SI")[1].group(1)
        second_net = pin_net(text, second, "SI")[1].group(1)
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
        print(f"SI of {first} now {second_net.strip()}, SI of {second} now {first_net.strip()}")
    if arguments.cut_enable:
        text = set_pin(text, arguments.cut_enable, "SE", "1'b0")
        print(f"SE of {arguments.cut_enable} tied low")
    Path(arguments.out).write_text(text)
    return 0


def middle_flop(order, chain):
    names = [line.split()[2] for line in Path(order).read_text().splitlines() if line.split()[0] == str(chain)]
    return names[len(names) // 2]


# MAIN

def check(arguments):
    modules = {}
    read_cell_ports(arguments.cells, modules)
    for path in arguments.netlist:
        read_netlist(path, modules)
    top = modules[arguments.top]
    checker = Checker(modules)
    problems = []

    chains = []
    count = len(top.bits("scan_in"))
    for index in range(count):
        chain = checker.walk(arguments.top, f"scan_in[{index}]")
        if chain.end is not None and chain.end != f"scan_out[{index}]":
            chain.problems.append(f"scan_in[{index}] arrives at {chain.end}")
        clocks = sorted({clock for _, _, clock in chain.flops})
        if len(clocks) != 1:
            chain.problems.append(f"chain {index} mixes clocks: {' '.join(clocks)}")
        if chain.flops:
            last = chain.flops[-1][0]
            for pattern in arguments.last_not:
                if fnmatch.fnmatchcase(last, pattern):
                    chain.problems.append(f"chain {index} ends on {last}, a synchronizer's first stage")
        # Chain 4n + m of the level is chain m of block n, where blocks are named.
        expected = []
        width = arguments.block_chains
        if index < width * len(arguments.blocks):
            block = arguments.blocks[index // width]
            expected = [f"{block}/scan_in[{index % width}]->scan_out[{index % width}]"]
        if chain.passes != expected:
            chain.problems.append(f"chain {index} passes {' '.join(chain.passes) or 'no block'}, "
                                  f"not {' '.join(expected) or 'no block'}")
        problems += chain.problems
        chains.append(chain)

    flops, off_chain, census_problems = checker.census(arguments.top)
    problems += census_problems
    on_chain = {}
    for chain in chains:
        for name, _, _ in chain.flops:
            on_chain[name] = on_chain.get(name, 0) + 1
    missing = [name for name in flops if name not in on_chain]
    twice = [name for name, seen in on_chain.items() if seen > 1]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    if twice:
        problems.append(f"{len(twice)} scan flops are on more than one chain, first {twice[0]}")
    for name, master in off_chain:
        if not master.startswith("DFFASRHQN"):
            problems.append(f"{name} ({master}) is a flop without scan")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = [f"level {arguments.top}", f"scan flops {len(flops)}",
               f"flops off the chains {len(off_chain)}: " + " ".join(n for n, _ in off_chain)]
    summary.append("chain length inverters_between inversions parity clock first last blocks")
    for index, chain in enumerate(chains):
        clocks = "+".join(sorted({c for _, _, c in chain.flops})) or "-"
        first = chain.flops[0][0] if chain.flops else "-"
        last = chain.flops[-1][0] if chain.flops else "-"
        total = chain.inverters
        summary.append(f"{index} {len(chain.flops)} {total - len(chain.flops)} {total} {total % 2} "
                       f"{clocks} {first} {last} {' '.join(chain.passes)}".rstrip())
    summary += [f"problem: {p}" for p in problems]
    (out / "chains.txt").write_text("\n".join(summary) + "\n")
    with open(out / "chain_order.txt", "w") as order:
        for index, chain in enumerate(chains):
            for position, (name, master, clock) in enumerate(chain.flops):
                order.write(f"{index} {position} {name} {master} {clock}\n")
    print("\n".join(summary[:3 + len(chains) + 1]))

    clocks = sorted({c.flops[0][2] for c in chains if c.flops})
    cycles = max(len(c.flops) for c in chains) + arguments.margin
    write_bench(out / "scan_tb.sv", top, chains, clocks, cycles, arguments.seed)
    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        print(f"SCAN TRACE FAIL: {len(problems)} problems")
        return 1
    print(f"SCAN TRACE PASS: {len(chains)} chains, {len(flops)} scan flops, bench of {cycles} cycles")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--kit", required=True)
    models.add_argument("--out", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--cells", nargs="+", required=True)
    trace.add_argument("--netlist", nargs="+", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--out", required=True)
    trace.add_argument("--margin", type=int, default=16)
    trace.add_argument("--seed", type=int, default=2463534242)
    trace.add_argument("--last-not", nargs="*", default=["*sync.stage1*"])
    trace.add_argument("--blocks", nargs="*", default=[], metavar="INSTANCE",
                       help="hardened blocks whose chains the level passes, in port order")
    trace.add_argument("--block-chains", type=int, default=4, help="chains of each block")
    fault = commands.add_parser("fault")
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--out", required=True)
    fault.add_argument("--swap", nargs=2, metavar="FLOP")
    fault.add_argument("--swap-chains", nargs=2, type=int, metavar="CHAIN",
                       help="exchange the SI nets of the middle flops of two chains")
    fault.add_argument("--order", help="chain_order.txt of the netlist, for --swap-chains")
    fault.add_argument("--cut-enable", metavar="CLOCK_GATE")
    arguments = parser.parse_args()
    if arguments.command == "models":
        write_models(arguments.kit, arguments.out)
        return 0
    if arguments.command == "fault":
        if arguments.swap_chains:
            arguments.swap = [middle_flop(arguments.order, chain) for chain in arguments.swap_chains]
        return write_fault(arguments)
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
