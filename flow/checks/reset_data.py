# Registers of the top that take a reset synchronizer's output as data:
# python3 flow/checks/reset_data.py DESIGN_JSON SOURCE_ROOT OUT_FOLDER, with PLATFORM_DIR set.
# Exits 1 when a synchronizer reaches more than one register bit other than a plain copy, or
# when the design cannot be read.
import collections
import glob
import gzip
import json
import os
import re
import subprocess
import sys

SYNC_MODULE = "rfs_reset_sync"
SYNC_OUTPUT = "rst_sync_n"
YOSYS_SECONDS = 600


def fail(message):
    print(f"RESET DATA FAIL: {message}")
    sys.exit(1)


def number(value):
    return int(value, 2) if re.fullmatch(r"[01]+", value) else 0


# DESIGN
design_json, source, out = sys.argv[1:4]
platform = os.environ.get("PLATFORM_DIR", "")
with open(design_json) as handle:
    design = json.load(handle)
top = design["top"]
files = [os.path.normpath(os.path.join(source, name)) for name in design["files"]]
for name in files:
    if not os.path.isfile(name):
        fail(f"no file {name}")

# Macros with a Liberty view in the kit are SRAMs; the others are partitions read from RTL.
kit_libs = sorted(path for path in glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*")
                  if "_SRAM_" not in path)
if not kit_libs:
    fail(f"no kit Liberty in {platform}/lib/NLDM")
macro_libs = {}
partitions = []
for macro in design["macros"]:
    path = f"{platform}/lib/NLDM/{macro}.lib"
    if os.path.isfile(path):
        macro_libs[macro] = path
    else:
        partitions.append(macro)

# NETLIST
# The RTL is elaborated in full, lanes included. Only the synchronizers keep their boundary,
# so that their outputs can be found; kit cells and SRAMs stay black boxes.
os.makedirs(out, exist_ok=True)
netlist = f"{out}/netlist.json"
ports_list = f"{out}/partition_ports.txt"
script = [
    "read_liberty -lib " + " ".join(kit_libs + list(macro_libs.values())),
    f"read_slang --keep-hierarchy --ignore-assertions --top {top} " + " ".join(files),
    f"hierarchy -top {top}",
]
if partitions:
    script.append(f"tee -q -o {ports_list} select -list " +
                  " ".join(f"{partition}$*/i:*" for partition in partitions))
script += [
    f"setattr -mod -set keep_hierarchy 1 {SYNC_MODULE} {SYNC_MODULE}$*",
    "flatten",
    f"write_json {netlist}",
]
with open(f"{out}/netlist.ys", "w") as handle:
    handle.write("\n".join(script) + "\n")
try:
    run = subprocess.run(["yosys", "-q", "-l", f"{out}/yosys.log", "-s", f"{out}/netlist.ys"],
                         stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=YOSYS_SECONDS)
except subprocess.TimeoutExpired:
    fail(f"yosys ran past {YOSYS_SECONDS} s")
if run.returncode != 0:
    with open(f"{out}/yosys.log") as handle:
        errors = [line.strip() for line in handle if "ERROR" in line or "error:" in line]
    fail(f"yosys exited {run.returncode}: {errors[-1] if errors else 'see ' + out + '/yosys.log'}")

with open(netlist) as handle:
    modules = json.load(handle)["modules"]
module = modules[top]
cells = module["cells"]

# KIT CELLS
# Each kit cell used is looked up in the Liberty. A sequential cell takes every input as data
# except its clock and the pins of its clear and preset; a combinational cell passes every
# input to every output.
library_text = {}


def group_end(text, start):
    depth = 1
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return start + brace.start()
    return len(text)


def liberty_cell(paths, name):
    header = re.compile(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name))
    for path in paths:
        if path not in library_text:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                library_text[path] = handle.read()
        text = library_text[path]
        match = header.search(text)
        if not match:
            continue
        body = text[match.end():group_end(text, match.end())]
        clocks = set()
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():group_end(body, pin.end())]
            if re.search(r"\bclock\s*:\s*true\b", pin_body):
                clocks.add(pin.group(1))
        sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or \
            "clock_gating_integrated_cell" in body
        asynchronous = set()
        for expression in re.findall(r"\b(?:clear|preset)\s*:\s*\"([^\"]*)\"", body):
            asynchronous.update(re.findall(r"\w+", expression))
        return {"sequential": bool(sequential), "clocks": clocks, "asynchronous": asynchronous}
    return None


kit = {}
for cell in cells.values():
    kind = cell["type"]
    if kind.startswith("$") or kind in kit or kind in macro_libs:
        continue
    if kind.split("$")[0] == SYNC_MODULE:
        continue
    if kind not in modules or "blackbox" not in modules[kind].get("attributes", {}):
        fail(f"cell type {kind} is neither RTL, a kit cell nor an SRAM")
    kit[kind] = liberty_cell(kit_libs, kind)
    if kit[kind] is None:
        fail(f"no Liberty cell {kind}")
macros = {name: liberty_cell([path], name) for name, path in macro_libs.items()}

# CONNECTIVITY
fanout = collections.defaultdict(list)
driver = {}
for name, cell in cells.items():
    if cell["type"] == "$scopeinfo":
        continue
    for port, bits in cell["connections"].items():
        direction = cell["port_directions"].get(port)
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            if direction == "output":
                driver[bit] = (name, port, index)
            else:
                fanout[bit].append((name, port, index))

output_ports = {}
for name, port in module["ports"].items():
    if port["direction"] == "output":
        for bit in port["bits"]:
            if isinstance(bit, int):
                output_ports[bit] = name

partition_inputs = {}
if partitions:
    with open(ports_list) as handle:
        partition_ports = [line.strip() for line in handle if "/" in line]
    wanted = set()
    for line in partition_ports:
        module_name, port = line.split("/", 1)
        instance = module_name.split("$", 1)[1].removeprefix(top + ".")
        wanted.add(f"{instance}.{port}")
    for name, net in module["netnames"].items():
        if name in wanted:
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in output_ports:
                    label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
                    partition_inputs.setdefault(bit, label)
    if not partition_inputs:
        fail("no partition port found in the netlist")

# PROPAGATION
# Word-level cells are followed bit by bit where the bit is known (bitwise gates, mux data),
# and to every output bit otherwise. A register bit is reached through D, enable or
# synchronous reset; clocks and asynchronous pins stop the walk without counting.
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bweqx"}
ARITHMETIC = {"$add", "$sub", "$neg", "$mul", "$alu"}
COMBINATIONAL = BITWISE | ARITHMETIC | {
    "$mux", "$bwmux", "$pmux", "$bmux", "$demux", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le",
    "$gt", "$ge", "$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or",
    "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl", "$sshr", "$shift",
    "$shiftx", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$lut", "$sop", "$concat",
    "$slice", "$lcu", "$macc", "$tribuf",
}
REGISTERS = {
    "$dff": ("D",), "$dffe": ("D", "EN"), "$sdff": ("D", "SRST"), "$sdffe": ("D", "EN", "SRST"),
    "$sdffce": ("D", "EN", "SRST"), "$adff": ("D",), "$adffe": ("D", "EN"), "$aldff": ("D",),
    "$aldffe": ("D", "EN"), "$dffsr": ("D",), "$dffsre": ("D", "EN"), "$dlatch": ("D", "EN"),
    "$adlatch": ("D", "EN"), "$dlatchsr": ("D", "EN"), "$ff": ("D",),
}
IGNORED = {"$scopeinfo", "$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print",
           "$meminit_v2", "$sr", "$specify2", "$specify3", "$specrule"}


def width(cell, port):
    return len(cell["connections"][port])


def spread(cell, port, index):
    """Output bits that input bit INDEX of PORT can change, as (output port, bit index) pairs."""
    kind = cell["type"]
    parameters = cell["parameters"]
    outputs = [name for name, direction in cell["port_directions"].items() if direction == "output"]
    if kind in BITWISE or kind in ("$mux", "$bwmux") and port != "S" or kind == "$bwmux":
        span = width(cell, "Y")
        signed = number(parameters.get(f"{port}_SIGNED", "0"))
        last = width(cell, port) - 1
        if index == last and signed:
            return [("Y", position) for position in range(index, span)]
        return [("Y", index)] if index < span else []
    if kind in ("$pmux", "$bmux") and port != "S":
        return [("Y", index % width(cell, "Y"))]
    if kind == "$demux" and port == "A":
        span = width(cell, "A")
        return [("Y", position) for position in range(index % span, width(cell, "Y"), span)]
    if kind in ARITHMETIC:
        return [("Y", position) for position in range(index, width(cell, "Y"))]
    return [(output, position) for output in outputs for position in range(width(cell, output))]


def reach(cell_name, port, index):
    """Bits to walk on, and sinks reached, from input bit INDEX of PORT of a cell."""
    cell = cells[cell_name]
    kind = cell["type"]
    if kind in IGNORED or kind.split("$")[0] == SYNC_MODULE:
        return [], []
    if kind in REGISTERS:
        if port not in REGISTERS[kind]:
            return [], []
        positions = [index] if port == "D" else range(width(cell, "Q"))
        return [], [("register", cell["connections"]["Q"][position]) for position in positions]
    if kind == "$memwr_v2":
        memory = cell["parameters"]["MEMID"].lstrip("\\")
        if port in ("DATA", "EN"):
            return [], [("memory", (memory, index))]
        if port == "ADDR":
            return [], [("memory", (memory, column)) for column in range(width(cell, "DATA"))]
        return [], []
    if kind == "$memrd_v2":
        if port in ("CLK", "ARST"):
            return [], []
        data = cell["connections"]["DATA"]
        if number(cell["parameters"]["CLK_ENABLE"]):
            return [], [("register", bit) for bit in data]
        return [bit for bit in data if isinstance(bit, int)], []
    if kind in macros:
        if port in macros[kind]["clocks"]:
            return [], []
        return [], [("macro", (cell_name, port, index))]
    if kind in kit:
        info = kit[kind]
        if port in info["clocks"] or port in info["asynchronous"]:
            return [], []
        if info["sequential"]:
            return [], [("cell", cell_name)]
    elif kind not in COMBINATIONAL:
        fail(f"cell {cell_name} of type {kind} is not handled")
    bits = []
    for output, position in spread(cell, port, index):
        bit = cell["connections"][output][position]
        if isinstance(bit, int):
            bits.append(bit)
    return bits, []


# A register bit is a plain copy when its D is the synchronizer output through buffers and
# inverters alone, and the register has no enable or synchronous reset.
def copies_source(bit, source):
    seen = set()
    while bit != source:
        if bit in seen or bit not in driver:
            return False
        seen.add(bit)
        name, port, index = driver[bit]
        cell = cells[name]
        kind = cell["type"]
        inputs = [pin for pin, direction in cell["port_directions"].items() if direction == "input"]
        if kind in ("$not", "$pos", "$buf") and index < width(cell, "A"):
            bit = cell["connections"]["A"][index]
        elif kind in kit and not kit[kind]["sequential"] and len(inputs) == 1:
            bit = cell["connections"][inputs[0]][0]
        else:
            return False
    return True


def plain_copy(register_bit, source, pins):
    if register_bit not in driver:
        return False
    name, _, index = driver[register_bit]
    cell = cells[name]
    if cell["type"] not in ("$dff", "$adff", "$aldff", "$dffsr") or pins != {"D"}:
        return False
    return copies_source(cell["connections"]["D"][index], source)


def plain_copy_cell(name, source, pins):
    cell = cells[name]
    info = kit[cell["type"]]
    stops = info["clocks"] | info["asynchronous"]
    data = {pin for pin, direction in cell["port_directions"].items()
            if direction == "input" and pin not in stops}
    return data == {"D"} and pins == {"D"} and copies_source(cell["connections"]["D"][0], source)


# NAMES
# A bit is named after the net that carries it, preferring a public net in the scope of the
# cell that drives it, so that a register keeps its own name rather than a port's.
def scope(bit):
    if bit not in driver:
        return ""
    name = driver[bit][0].removeprefix("$flatten")
    return name.split("$")[0].replace("\\", "").strip(".")


def best_names(bits):
    scopes = {bit: scope(bit) for bit in bits}
    names = {}
    for name, net in module["netnames"].items():
        public = not net.get("hide_name") and "$" not in name
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        span = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if bit in scopes:
                inside = not scopes[bit] or name.startswith(scopes[bit] + ".")
                index = offset + (span - 1 - position if upto else position)
                label = (name, index if span > 1 else None)
                rank = (not public, not inside, name.count("."), len(name))
                if bit not in names or rank < names[bit][0]:
                    names[bit] = (rank, label)
    return {bit: label for bit, (_, label) in names.items()}


def ranges(indices):
    indices = sorted(index for index in indices if index is not None)
    if not indices:
        return ""
    parts = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        parts.append(f"{previous}:{start}" if previous != start else f"{start}")
        if index is not None:
            start = previous = index
    return "[" + ",".join(reversed(parts)) + "]"


# WALK
sources = []
for name, cell in sorted(cells.items()):
    if cell["type"].split("$")[0] == SYNC_MODULE:
        bits = cell["connections"].get(SYNC_OUTPUT, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            fail(f"{name} has no {SYNC_OUTPUT} net")
        sources.append((name, bits[0]))
if not sources:
    fail(f"no instance of {SYNC_MODULE} in {top}")
source_names = best_names({bit for _, bit in sources})

memories = module.get("memories", {})
figures = []
failures = []
registers_reached = 0
for instance, source in sources:
    reset = source_names[source][0] if source in source_names else instance
    seen = {source}
    queue = [source]
    sinks = collections.defaultdict(set)
    ports = set()
    crossed = set()
    while queue:
        bit = queue.pop()
        if bit in output_ports:
            ports.add(output_ports[bit])
        if bit in partition_inputs:
            crossed.add(partition_inputs[bit])
        for cell_name, port, index in fanout.get(bit, ()):
            bits, reached = reach(cell_name, port, index)
            for kind, key in reached:
                sinks[(kind, key)].add(port)
            for next_bit in bits:
                if next_bit not in seen:
                    seen.add(next_bit)
                    queue.append(next_bit)

    # grouped by register name, copies apart
    names = best_names({key for kind, key in sinks if kind == "register"})
    groups = collections.defaultdict(set)
    other_bits = 0
    for (kind, key), pins in sinks.items():
        if kind == "register":
            name, index = names.get(key, (f"net {key}", None))
            copy = plain_copy(key, source, pins)
            groups[("plain copy" if copy else "register", name)].add(index)
            other_bits += 0 if copy else 1
        elif kind == "memory":
            memory, column = key
            size = memories[memory]["size"]
            groups[("memory", f"{memory}[*]")].add(column)
            other_bits += size
        elif kind == "macro":
            cell_name, port, index = key
            bus = width(cells[cell_name], port) > 1
            groups[("SRAM input", f"{cell_name}/{port}")].add(index if bus else None)
            other_bits += 1
        else:
            copy = plain_copy_cell(key, source, pins)
            kind = "plain copy" if copy else cells[key]["type"].split("_ASAP7")[0]
            groups[(kind, f"{key}/{','.join(sorted(pins))}")].add(None)
            other_bits += 0 if copy else 1
    registers_reached += len(sinks)

    print(f"reset {reset} ({instance}.{SYNC_OUTPUT})")
    for kind, name in sorted(groups, key=lambda group: (group[0] != "plain copy", group)):
        print(f"  {kind:<12} {name}{ranges(groups[(kind, name)])}")
    print(f"  {'outputs':<12} {' '.join(sorted(ports)) or 'none'}")
    print(f"  {'lane inputs':<12} {' '.join(sorted(crossed)) or 'none'}")
    copies = sum(len(indices) for (kind, _), indices in groups.items() if kind == "plain copy")
    print(f"  {copies} plain copy bits, {other_bits} other register bits")
    figures.append(f"{reset} {other_bits}")
    if other_bits > 1:
        failures.append(f"{reset} reaches {other_bits} register bits as data")

print("FIGURE reset_data_bits " + " ".join(figures))
if registers_reached == 0:
    fail("no register reached from any synchronizer")
if failures:
    fail("; ".join(failures))
print(f"RESET DATA PASS: {len(sources)} synchronizers, "
      "none reaches more than one register bit as data")
