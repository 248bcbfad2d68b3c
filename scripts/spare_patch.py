import argparse
import csv
import gzip
import os
import re
import sys
from collections import Counter

# SPARE MASTERS
# The masters that every spare cluster holds, and the clock gate of the control clusters. The only
# spare flip-flop is the LVT scan flip-flop, and no spare is SLVT.
SPARE_LOGIC = [
    "NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "AOI22x1_ASAP7_75t_R",
    "OAI22x1_ASAP7_75t_R", "XOR2x2_ASAP7_75t_R", "AO32x1_ASAP7_75t_R", "AND3x1_ASAP7_75t_R",
    "OR2x2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_R",
]
SPARE_FLOP = "SDFHx1_ASAP7_75t_L"
SPARE_GATE = "ICGx1_ASAP7_75t_L"
SPARE_MASTERS = SPARE_LOGIC + [SPARE_FLOP, SPARE_GATE]

# A register of the full-library patch takes the spare of the same output polarity. The scan pins of
# the spare flip-flop stay on the cluster's tie until the stage joins it to a chain, and with SE low
# it stores D and drives QN, as DFFHQN does.
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
SPARE_FOR_REGISTER = [(re.compile(r"^DFFHQNx\d+_ASAP7_75t_[LRS]+$"), SPARE_FLOP),
                      (re.compile(r"^ICGx\d+_ASAP7_75t_[LRS]+$"), SPARE_GATE)]
TIED_LOW = {SPARE_FLOP: ("SE", "SI"), SPARE_GATE: ("SE",)}
SOURCES = ("clock", "pin", "port", "net", "at")


# PATCH FILES
class Patch:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.connections = []
        self.removed = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "add_cell" and len(words) == 3:
                    if words[1] in self.cells:
                        raise SystemExit("spare_patch: {}:{}: {} is added twice".format(path, number, words[1]))
                    self.cells[words[1]] = words[2]
                elif words[0] == "connect" and len(words) == 5 and words[3] in SOURCES:
                    self.connections.append((words[1], words[2], words[3], words[4]))
                elif words[0] == "remove_cell" and len(words) == 2:
                    self.removed.append(words[1])
                else:
                    raise SystemExit("spare_patch: {}:{}: line not read: {}".format(path, number, line.strip()))
        if not self.cells:
            raise SystemExit("spare_patch: no cell added in {}".format(path))

    def pins(self, cell):
        return {pin: (kind, source) for name, pin, kind, source in self.connections if name == cell}

    def rewired(self):
        return [item for item in self.connections if item[0] not in self.cells]


# LIBERTY
# Pin directions and output functions of every cell, for the masters that a patch names.
def read_library(paths):
    library = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\"]+?)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    library[cell] = {"inputs": [], "outputs": {}}
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\"]+?)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(input|output)\s*;", line)
                if match and cell and pin:
                    if match.group(1) == "input":
                        library[cell]["inputs"].append(pin)
                    else:
                        library[cell]["outputs"][pin] = None
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin in library[cell]["outputs"]:
                    library[cell]["outputs"][pin] = match.group(1)
    if not library:
        raise SystemExit("spare_patch: no cells read from the Liberty files")
    return library


def master_of(library, master):
    if master not in library:
        raise SystemExit("spare_patch: {} is in no Liberty file given".format(master))
    return library[master]


def verilog_name(kind, source):
    return "{}_{}".format(kind, re.sub(r"\W", "_", source))


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\{} ".format(name)


# FRAGMENT
# The combinational cells that the patch adds, as one netlist. Its inputs are the released pins,
# ports and nets that these cells read, and the outputs of new registers. Its outputs are the nets
# that released cells or new registers read.
class Fragment:
    def __init__(self, patch, library):
        self.patch = patch
        self.library = library
        self.gates = [cell for cell, master in patch.cells.items() if not REGISTER.match(master)]
        self.registers = [cell for cell, master in patch.cells.items() if REGISTER.match(master)]
        self.driver = {}
        for cell, master in patch.cells.items():
            outputs = master_of(library, master)["outputs"]
            for pin, (kind, source) in patch.pins(cell).items():
                if pin in outputs:
                    if kind != "net":
                        raise SystemExit("spare_patch: output {}/{} is not on a new net".format(cell, pin))
                    if source in self.driver:
                        raise SystemExit("spare_patch: net {} has two drivers".format(source))
                    self.driver[source] = (cell, pin)

        self.inputs = {}
        self.outputs = {}
        gate_nets = {net for net, (cell, _) in self.driver.items() if cell in self.gates}
        for cell in self.gates:
            cell_inputs = master_of(library, patch.cells[cell])["inputs"]
            pins = patch.pins(cell)
            for pin in cell_inputs:
                if pin not in pins:
                    raise SystemExit("spare_patch: input {}/{} is not connected".format(cell, pin))
                kind, source = pins[pin]
                if kind == "net" and source not in self.driver:
                    raise SystemExit("spare_patch: net {} has no driver in the patch".format(source))
                if kind == "net" and source in gate_nets:
                    continue
                self.inputs[verilog_name(kind, source)] = (kind, source)
        readers = [(cell, pin, kind, source) for cell, pin, kind, source in patch.connections
                   if cell not in self.gates]
        for cell, pin, kind, source in readers:
            if kind == "net" and source in gate_nets:
                self.outputs[verilog_name(kind, source)] = source
        if not self.gates:
            raise SystemExit("spare_patch: the patch adds no combinational cell")
        if not self.outputs:
            raise SystemExit("spare_patch: no released cell or new register reads the added logic")

    def unit(self):
        units = Counter(cell.rpartition(".")[0] for cell in self.gates)
        return units.most_common(1)[0][0]

    # Each cell as assignments of its Liberty functions, so that synthesis builds the logic anew
    # from the masters that it may use.
    def write_logic(self, path):
        wires = []
        lines = []
        for cell in self.gates:
            master = master_of(self.library, self.patch.cells[cell])
            pins = self.patch.pins(cell)
            for pin, function in sorted(master["outputs"].items()):
                if pin not in pins:
                    continue
                if function is None:
                    raise SystemExit("spare_patch: no function for {} {}".format(self.patch.cells[cell], pin))
                target = verilog_name(*pins[pin])
                if target not in self.outputs:
                    wires.append(target)
                names = {name: verilog_name(*pins[name]) for name in master["inputs"]}
                text = re.sub(r"[A-Za-z_]\w*", lambda match: names[match.group(0)], function)
                text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                lines.append("  assign {} = {};".format(target, text))
        ports = ["  input  {}".format(name) for name in sorted(self.inputs)]
        ports += ["  output {}".format(name) for name in sorted(self.outputs)]
        with open(path, "w") as handle:
            handle.write("module spare_fragment (\n{}\n);\n\n".format(",\n".join(ports)))
            for name in sorted(wires):
                handle.write("  wire {};\n".format(name))
            handle.write("\n" + "\n".join(lines) + "\n\nendmodule\n")


# MAPPED FRAGMENT
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)


def read_mapped(path):
    with open(path) as handle:
        text = handle.read()
    cells = []
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body) if net.strip()}
        cells.append((name.strip().lstrip("\\"), master, pins))
    aliases = [(left.strip().lstrip("\\"), right.strip().lstrip("\\")) for left, right in ASSIGN.findall(text)]
    if not cells:
        raise SystemExit("spare_patch: no cells read from {}".format(path))
    return cells, aliases


# New nets of the spare-only list continue the numbering of the full-library list, under its prefix.
def next_net(patch):
    numbered = [re.fullmatch(r"(\w+_)(\d+)", source) for *_, kind, source in patch.connections if kind == "net"]
    prefixes = {match.group(1) for match in numbered if match}
    if len(prefixes) != 1:
        raise SystemExit("spare_patch: the new nets of {} are not numbered under one prefix".format(patch.path))
    return prefixes.pop(), max(int(match.group(2)) for match in numbered if match) + 1


def write_spare_patch(args):
    patch = Patch(args.patch)
    library = read_library(args.liberty)
    fragment = Fragment(patch, library)
    cells, aliases = read_mapped(args.mapped)

    wrong = sorted({master for _, master, _ in cells if master not in SPARE_LOGIC})
    if wrong:
        raise SystemExit("spare_patch: synthesis used masters that are not spares: {}".format(" ".join(wrong)))

    # NETS
    # Nets joined by assignments take one source: a fragment input first, then the first output by name.
    group = {}

    def find(name):
        while group.get(name, name) != name:
            name = group[name]
        return name

    for left, right in aliases:
        if re.fullmatch(r"\d+'[bh][0-9a-fA-Fx]+", right):
            raise SystemExit("spare_patch: fragment output {} is a constant".format(left))
        group[find(left)] = find(right)
    members = {}
    for name in set(fragment.inputs) | set(fragment.outputs) | {net for _, _, pins in cells for net in pins.values()}:
        members.setdefault(find(name), []).append(name)

    source = {}
    renamed = {}
    prefix, number = next_net(patch)
    for root, names in sorted(members.items()):
        inputs = sorted(name for name in names if name in fragment.inputs)
        outputs = sorted(name for name in names if name in fragment.outputs)
        if inputs:
            kind, target = fragment.inputs[inputs[0]]
            reference = "{} {}".format(kind, target)
        elif outputs:
            reference = "net {}".format(fragment.outputs[outputs[0]])
        else:
            reference = "net {}{}".format(prefix, number)
            number += 1
        for name in names:
            source[name] = reference
        for name in outputs:
            if reference != "net {}".format(fragment.outputs[name]):
                renamed[fragment.outputs[name]] = reference
    driven = {find(net) for _, master, pins in cells for pin, net in pins.items()
              if pin in master_of(library, master)["outputs"]} | {find(name) for name in fragment.inputs}
    for name in fragment.outputs:
        if find(name) not in driven:
            raise SystemExit("spare_patch: fragment output {} has no driver".format(name))

    def reference(kind, target):
        if kind == "net" and target in renamed:
            return renamed[target]
        return "{} {}".format(kind, target)

    # NEW REGISTERS
    lines = []
    added = Counter()
    for cell in fragment.registers:
        master = patch.cells[cell]
        spare = [spare for pattern, spare in SPARE_FOR_REGISTER if pattern.match(master)]
        if not spare:
            raise SystemExit("spare_patch: no spare master for register {} ({})".format(cell, master))
        lines.append("add_cell {} {}".format(cell, spare[0]))
        added[spare[0]] += 1
        for name, pin, kind, target in patch.connections:
            if name == cell:
                lines.append("connect {} {} {}".format(cell, pin, reference(kind, target)))

    # SPARE LOGIC
    unit = fragment.unit()
    for index, (_, master, pins) in enumerate(sorted(cells, key=lambda cell: cell[0]), 1):
        name = "{}{}eco_cell{}".format(unit, "." if unit else "", index)
        if name in patch.cells:
            raise SystemExit("spare_patch: new cell name {} is taken".format(name))
        lines.append("add_cell {} {}".format(name, master))
        added[master] += 1
        for pin, net in sorted(pins.items()):
            lines.append("connect {} {} {}".format(name, pin, source[net]))

    # RELEASED CELLS
    for cell, pin, kind, target in patch.rewired():
        lines.append("connect {} {} {}".format(cell, pin, reference(kind, target)))
    for cell in patch.removed:
        lines.append("remove_cell {}".format(cell))

    header = "# Generated by scripts/spare_patch.py from {}, with every added cell a spare master.\n".format(os.path.basename(args.patch))
    with open(args.out, "w") as handle:
        handle.write(header)
        handle.write("\n".join(lines) + "\n")

    full = Counter(patch.cells.values())
    with open(args.changes, "w") as handle:
        handle.write(header)
        handle.write("\ncells added          {}\n".format(sum(added.values())))
        handle.write("  in the full-library patch {}\n".format(len(patch.cells)))
        handle.write("released pins rewired {}\n".format(len(patch.rewired())))
        handle.write("cells removed        {}\n".format(len(patch.removed)))
        handle.write("\ncells added by master\n")
        for master, count in sorted(added.items()):
            handle.write("  {:28s} {}\n".format(master, count))
        handle.write("\ncells of the full-library patch by master\n")
        for master, count in sorted(full.items()):
            handle.write("  {:28s} {}\n".format(master, count))
    print("spare_patch: {} cells added ({}), {} in the full-library patch".format(
        sum(added.values()), ", ".join("{} {}".format(count, master) for master, count in sorted(added.items())),
        len(patch.cells)))
    return 0


# RELEASED NETLIST
# The layout's own netlist, which names the cells that a patch can reach, as the patch generation
# reads it: indented as synthesis writes it, and without the cells that the RTL lacks and that no
# function needs. These are the lockup latches of the scan stitch, which sit on scan paths alone,
# and the spare cells with their ties.
LATCH = re.compile(r"^\s*(DLL|DHL)\w* +(\\\S+ |\w+) *\(.*?\);\n", re.S | re.M)
SPARE = re.compile(r"^\s*\w+ +spare_\w+ *\(.*?\);\n", re.S | re.M)


def release(args):
    with open(args.layout_netlist) as handle:
        text = handle.read()
    text, latches = LATCH.subn("", text)
    text, spares = SPARE.subn("", text)
    text = re.sub(r"^ (?=[A-Za-z\\])", "  ", text, flags=re.M)
    with open(args.out, "w") as handle:
        handle.write(text)
    print("spare_patch: {} with {} lockup latches and {} spare cells left out".format(args.out, latches, spares))
    return 0


# EXACT CHANGE LIST
# scripts/eco_patch.py leaves a register pin as released when its old and new cones agree on 4,096
# random patterns. That misses a change behind a full address decode, such as a new STATUS bit,
# whose address only 1 pattern in 4,096 selects. Its generation is run here as it stands, with
# every such comparison made on all patterns of the cones' inputs up to EXACT_INPUTS of them, and
# on its own random patterns beyond that. Its dead-cell pass counts only the loads of the released
# netlist, so a released net that the new logic reads is given a load here, to keep its driver.
EXACT_INPUTS = 22


def column(index, width):
    run = 1 << index
    word = ((1 << run) - 1) << run
    length = 2 * run
    while length < width:
        word |= word << length
        length *= 2
    return word


def exact(args):
    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import eco_patch

    random_test = eco_patch.same_function
    counts = Counter()

    def same_function(release, net_old, changed, net_new, support, functions, alias=None):
        items = sorted(item for item in support if item[0] in ("port", "register"))
        if len(items) > EXACT_INPUTS:
            counts["random"] += 1
            return random_test(release, net_old, changed, net_new, support, functions, alias)
        counts["exact"] += 1
        width = 1 << len(items)
        mask = (1 << width) - 1
        words = {item: column(index, width) & mask for index, item in enumerate(items)}

        def boundary(netlist):
            values = {}
            for net, (cell, _) in netlist.driver.items():
                if netlist.register(cell) and ("register", cell) in words:
                    values[net] = words[("register", cell)]
            for net in netlist.inputs:
                if ("port", net) in words:
                    values[net] = words[("port", net)]
            return values

        values_old = boundary(release)
        for register_old, register_new in (alias or {}).items():
            for net, (cell, _) in release.driver.items():
                if cell == register_old:
                    values_old[net] = words[("register", register_new)]
        old = eco_patch.simulate(release, net_old, functions, values_old, mask)
        new = eco_patch.simulate(changed, net_new, functions, boundary(changed), mask)
        return old == new

    class ReadPatch(eco_patch.Patch):
        def reference(self, net):
            self.release.loads.setdefault(net, []).append(("new logic", "input"))
            return super().reference(net)

    # New cells are named after the gates of the changed netlist, which can repeat the name of a
    # cell that an earlier patch put into the layout, so these gates take the tag first.
    class TaggedNetlist(eco_patch.Netlist):
        def __init__(self, path):
            super().__init__(path)
            if os.path.abspath(path) != os.path.abspath(args.changed):
                return
            names = {}
            for cell in self.cells:
                unit, dot, local = cell.rpartition(".")
                names[cell] = cell if self.sequential(cell) else "{}{}_{}{}_".format(unit, dot, args.tag, local.strip("_"))
            self.cells = {names[cell]: entry for cell, entry in self.cells.items()}
            self.driver = {net: (names[cell], pin) for net, (cell, pin) in self.driver.items()}
            self.loads = {net: [(names[cell], pin) for cell, pin in loads] for net, loads in self.loads.items()}

    eco_patch.same_function = same_function
    eco_patch.Patch = ReadPatch
    eco_patch.Netlist = TaggedNetlist
    status = eco_patch.main([args.release, args.changed, "--patch", args.patch, "--changes", args.changes,
                             "--liberty"] + args.liberty + ["--layout", args.layout])
    # The new nets take the tag too, since the layout holds the nets of release 1.1's list.
    header = ("# Generated by scripts/spare_patch.py with the generation of scripts/eco_patch.py, cones of up to {} inputs "
              "compared on every input pattern.\n".format(EXACT_INPUTS))
    for path in (args.patch, args.changes):
        with open(path) as handle:
            lines = handle.readlines()
        text = re.sub(r"\bnet eco_net_(\d+)\b", r"net {}_net_\1".format(args.tag), "".join(lines[1:]))
        if not counts["random"]:
            text = text.replace("same function on 4,096 random patterns", "same function on every input pattern")
        with open(path, "w") as handle:
            handle.write(header + text)
    result = Patch(args.patch)
    with open(args.release) as handle:
        released_names = set(re.findall(r"[\w$\[\].]+", handle.read()))
    taken = sorted({source for *_, kind, source in result.connections if kind == "net"} & released_names)
    if taken:
        raise SystemExit("spare_patch: new nets {} are names of the released netlist".format(" ".join(taken[:5])))
    for cell, pin, kind, source in result.connections:
        if kind in ("pin", "at") and source.rpartition("/")[0] in result.removed:
            raise SystemExit("spare_patch: {} {} reads {}, which the patch removes".format(cell, pin, source))
    print("spare_patch: {} cone comparisons on every pattern, {} on random patterns".format(counts["exact"], counts["random"]))
    return status


# SPARE-MASTER TEST
def check(args):
    failed = 0
    for path in args.patches:
        patch = Patch(path)
        counts = Counter(patch.cells.values())
        for master, count in sorted(counts.items()):
            status = "spare" if master in SPARE_MASTERS else "NOT A SPARE MASTER"
            print("{}: {:28s} {:4d}  {}".format(path, master, count, status))
        wrong = sum(count for master, count in counts.items() if master not in SPARE_MASTERS)
        if wrong:
            failed = 1
            print("spare check: FAIL {}, {} of {} added cells are not spare masters".format(path, wrong, len(patch.cells)))
        else:
            print("spare check: pass {}, all {} added cells are spare masters".format(path, len(patch.cells)))
    return failed


# PROOF NETLISTS
# Each patch as one module over the same ports: the released sources that either patch reads as
# inputs, and the released pins that it connects anew as outputs. Equal modules mean that either
# patch gives the released layout the same function.
def patch_module(patch, library, inputs, outputs, path):
    lines = []
    wires = set()

    def net(kind, target):
        name = verilog_name(kind, target)
        if kind == "net":
            wires.add(name)
        return name

    tie = False
    for cell, master in patch.cells.items():
        pins = patch.pins(cell)
        connected = []
        for pin in master_of(library, master)["inputs"]:
            if pin in pins:
                connected.append(".{}({})".format(pin, net(*pins[pin])))
            elif pin in TIED_LOW.get(master, ()):
                connected.append(".{}(tie_low)".format(pin))
                tie = True
            else:
                raise SystemExit("spare_patch: input {}/{} is not connected".format(cell, pin))
        for pin in master_of(library, master)["outputs"]:
            if pin in pins:
                connected.append(".{}({})".format(pin, net(*pins[pin])))
        lines.append("  {} {} ({});".format(master, escaped(cell), ", ".join(connected)))
    if tie:
        lines.append("  TIELOx1_ASAP7_75t_R tie_cell (.L(tie_low));")
        wires.add("tie_low")
    for cell, pin, kind, target in patch.rewired():
        lines.append("  assign {} = {};".format(verilog_name("to", "{}/{}".format(cell, pin)), net(kind, target)))

    ports = ["  input  {}".format(name) for name in inputs] + ["  output {}".format(name) for name in outputs]
    with open(path, "w") as handle:
        handle.write("module patch_logic (\n{}\n);\n\n".format(",\n".join(ports)))
        for name in sorted(wires):
            handle.write("  wire {};\n".format(name))
        handle.write("\n" + "\n".join(lines) + "\n\nendmodule\n")


def proof(args):
    library = read_library(args.liberty)
    patches = [Patch(path) for path in (args.full, args.spare)]
    rewired = [sorted({(cell, pin) for cell, pin, *_ in patch.rewired()}) for patch in patches]
    if rewired[0] != rewired[1]:
        raise SystemExit("spare_patch: the patches connect different released pins")
    if sorted(patches[0].removed) != sorted(patches[1].removed):
        raise SystemExit("spare_patch: the patches remove different cells")
    inputs = sorted({verilog_name(kind, target) for patch in patches for *_, kind, target in patch.connections
                     if kind != "net"})
    outputs = [verilog_name("to", "{}/{}".format(cell, pin)) for cell, pin in rewired[0]]
    clocks = sorted({verilog_name(kind, target) for patch in patches for cell, pin, kind, target in patch.connections
                     if cell in patch.cells and REGISTER.match(patch.cells[cell]) and pin == "CLK"})
    if len(set(inputs) | set(outputs)) != len(inputs) + len(outputs):
        raise SystemExit("spare_patch: two sources take the same port name")
    patch_module(patches[0], library, inputs, outputs, args.full_out)
    patch_module(patches[1], library, inputs, outputs, args.spare_out)
    with open(args.clocks, "w") as handle:
        handle.write("".join(name + "\n" for name in clocks))
    print("spare_patch: proof netlists with {} inputs, {} outputs and {} clocks".format(len(inputs), len(outputs), len(clocks)))
    return 0


# PATCHED NETLIST
# A patch applied to a released synthesized netlist, for proofs and gate-level runs before the layout
# exists. A source "at CELL/PIN" is the net on that pin in the released netlist, and scan pins that
# the patch leaves open are tied low as the spare clusters tie them.
def render(master, name, pins):
    body = ",\n".join("    .{}({})".format(pin, net) for pin, net in pins.items())
    return "  {} {} (\n{}\n  );".format(master, escaped(name), body)


def apply(args):
    patch = Patch(args.patch)
    library = read_library(args.liberty)
    with open(args.netlist) as handle:
        text = handle.read()

    spans = {}
    driven = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.strip().lstrip("\\")
        pins = {pin: net.strip() + (" " if net.startswith("\\") else "") for pin, net in CONNECTION.findall(body)}
        spans[name] = [match.start(), match.end(), master, pins]
        # macros have no Liberty here, and their outputs are never a patch's source
        outputs = library.get(master, {"outputs": {}})["outputs"]
        for pin, net in pins.items():
            if net and pin in outputs:
                driven[(name, pin)] = net
    if not spans:
        raise SystemExit("spare_patch: no cells read from {}".format(args.netlist))

    original = {name: dict(entry[3]) for name, entry in spans.items()}
    new_nets = set()

    def net(kind, target):
        if kind in ("port", "clock"):
            return target
        if kind == "net":
            new_nets.add(target)
            return escaped(target)
        cell, _, pin = target.rpartition("/")
        if cell not in original:
            raise SystemExit("spare_patch: {} names no cell of the released netlist".format(target))
        if kind == "pin":
            if (cell, pin) not in driven:
                raise SystemExit("spare_patch: {} drives no net".format(target))
            return driven[(cell, pin)]
        if not original[cell].get(pin):
            raise SystemExit("spare_patch: {} has no net".format(target))
        return original[cell][pin]

    names = set(re.findall(r"[\w$\[\].]+", text))
    taken = sorted({source for *_, kind, source in patch.connections if kind == "net"} & names)
    if taken:
        raise SystemExit("spare_patch: new nets {} are names of {}".format(" ".join(taken[:5]), args.netlist))

    added = {}
    for cell, master in patch.cells.items():
        if cell in spans:
            raise SystemExit("spare_patch: new cell {} is in the released netlist".format(cell))
        added[cell] = [master, {}]
    for cell, pin, kind, target in patch.connections:
        if cell in added:
            added[cell][1][pin] = net(kind, target)
        elif cell in spans:
            spans[cell][3][pin] = net(kind, target)
        else:
            raise SystemExit("spare_patch: connect names no cell: {}".format(cell))
    for cell in patch.removed:
        if cell not in spans:
            raise SystemExit("spare_patch: no cell {} to remove".format(cell))
        spans[cell][3] = None

    tie = "eco_tie_low"
    tied = False
    for cell, (master, pins) in added.items():
        for pin in master_of(library, master)["inputs"]:
            if pin in pins:
                continue
            if pin not in TIED_LOW.get(master, ()):
                raise SystemExit("spare_patch: input {}/{} is not connected".format(cell, pin))
            pins[pin] = tie
            tied = True

    # New nets are declared ahead of the first cell, since a net used before its declaration is
    # an implicit one, which a later declaration would repeat.
    first = min(entry[0] for entry in spans.values())
    declarations = ["  wire {};\n".format(escaped(name)) for name in sorted(new_nets)]
    if tied:
        declarations.append("  wire {};\n".format(tie))
    pieces = [text[:first].rstrip(" ") + "".join(declarations)]
    position = first
    for name, (start, end, master, pins) in sorted(spans.items(), key=lambda item: item[1][0]):
        if pins == original[name]:
            continue
        pieces.append(text[position:start])
        if pins is not None:
            pieces.append("\n" + render(master, name, pins) if text[start] == "\n" else render(master, name, pins))
        position = end
    tail = text[position:]
    end = tail.rfind("endmodule")
    if end < 0:
        raise SystemExit("spare_patch: no endmodule in {}".format(args.netlist))
    lines = []
    if tied:
        lines.append(render("TIELOx1_ASAP7_75t_R", "eco_tie_cell", {"L": tie}))
    lines += [render(master, cell, pins) for cell, (master, pins) in added.items()]
    pieces.append(tail[:end] + "\n".join(lines) + "\n" + tail[end:])
    text = "".join(pieces)

    # A removed output port leaves its driver's pin open.
    for port in args.remove_port:
        header = re.search(r"module\s+\w+\s*\(([^;]*)\);", text)
        names = [name.strip() for name in header.group(1).split(",")] if header else []
        text, declared = re.subn(r"^\s*output\s+(\[\d+:\d+\]\s+)?{}\s*;\n".format(port), "", text, count=1, flags=re.M)
        text, driven = re.subn(r"\(\s*{}(\[\d+\])?\s*\)".format(port), "()", text)
        if port not in names or not declared or not driven:
            raise SystemExit("spare_patch: no output port {} to remove".format(port))
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print("spare_patch: {} with {} cells added, {} released cells changed, {} removed".format(
        args.out, len(added), sum(1 for name, entry in spans.items() if entry[3] != original[name]) - len(patch.removed),
        len(patch.removed)))
    return 0


# SPARE NAMES
# The metal-only stage keeps the names of the spares that it uses. In a copy of the final netlist
# for the proof against the RTL, each spare register takes the name of the register that it holds,
# which the synthesis hints know.
def rename(args):
    with open(args.used) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "use" not in rows[0]:
        raise SystemExit("spare_patch: no used spares in {}".format(args.used))
    with open(args.netlist) as handle:
        text = handle.read()
    renamed = 0
    for row in rows:
        if not REGISTER.match(row["master"]):
            continue
        pattern = r"^(\s*{}\s+){}(\s*\()".format(re.escape(row["master"]), re.escape(escaped(row["name"]).strip()))
        text, found = re.subn(pattern, lambda match: match.group(1) + escaped(row["use"]) + match.group(2), text, flags=re.M)
        done = re.search(r"^\s*{}\s+{}\s*\(".format(re.escape(row["master"]), re.escape(escaped(row["use"]).strip())), text, re.M)
        if found > 1 or not done:
            raise SystemExit("spare_patch: spare {} is not in {}".format(row["name"], args.netlist))
        renamed += 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print("spare_patch: {} spare registers go by the names of the registers that they hold".format(renamed))
    return 0


def fragment(args):
    patch = Patch(args.patch)
    piece = Fragment(patch, read_library(args.liberty))
    piece.write_logic(args.out)
    with open(args.masters, "w") as handle:
        handle.write("".join(master + "\n" for master in SPARE_LOGIC))
    print("spare_patch: fragment of {} cells, {} inputs, {} outputs".format(
        len(piece.gates), len(piece.inputs), len(piece.outputs)))
    return 0


def main(argv):
    parser = argparse.ArgumentParser(prog="spare_patch.py")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("release", help="the layout's netlist, as the patch generation reads it")
    command.add_argument("layout_netlist")
    command.add_argument("--out", required=True)
    command.set_defaults(run=release)

    command = commands.add_parser("exact", help="the full-library patch, with exact cone comparisons")
    command.add_argument("release")
    command.add_argument("changed")
    command.add_argument("--patch", required=True)
    command.add_argument("--changes", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--tag", required=True, help="word that the names of new gates take")
    command.set_defaults(run=exact)

    command = commands.add_parser("fragment", help="the added logic of a full-library patch, for synthesis")
    command.add_argument("patch")
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--masters", required=True, help="list of the masters that synthesis may use")
    command.set_defaults(run=fragment)

    command = commands.add_parser("write", help="the spare-only patch from the synthesized fragment")
    command.add_argument("patch")
    command.add_argument("--mapped", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--changes", required=True)
    command.set_defaults(run=write_spare_patch)

    command = commands.add_parser("check", help="fails when an added cell is not a spare master")
    command.add_argument("patches", nargs="+")
    command.set_defaults(run=check)

    command = commands.add_parser("proof", help="both patches as netlists with the same ports")
    command.add_argument("full")
    command.add_argument("spare")
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--full-out", required=True)
    command.add_argument("--spare-out", required=True)
    command.add_argument("--clocks", required=True)
    command.set_defaults(run=proof)

    command = commands.add_parser("apply", help="a patch applied to a released synthesized netlist")
    command.add_argument("netlist")
    command.add_argument("patch")
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--remove-port", action="append", default=[], help="output port left out of the copy")
    command.add_argument("--out", required=True)
    command.set_defaults(run=apply)

    command = commands.add_parser("rename", help="spare registers named as the registers that they hold")
    command.add_argument("netlist")
    command.add_argument("--used", required=True, help="the spares that the metal-only stage used")
    command.add_argument("--out", required=True)
    command.set_defaults(run=rename)

    args = parser.parse_args(argv)
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
