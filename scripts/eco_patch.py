import argparse
import glob
import gzip
import os
import random
import re
import sys
from collections import Counter

# NETLISTS
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK", "rd_out", "H", "L"}
SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG", "fakeram", "TIE")
INSTANCE = re.compile(r"^  (\w+) +(\\\S+ |\w+) +\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")
PORT = re.compile(r"^  (input|output) +(\[(\d+):(\d+)\] +)?(\w+);", re.M)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        for match in PORT.finditer(text):
            direction, bus, high, low, name = match.groups()
            if direction != "input":
                continue
            if bus:
                for bit in range(int(low), int(high) + 1):
                    self.inputs.add("{}[{}]".format(name, bit))
            else:
                self.inputs.add(name)
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = unescape(name)
            pins = {pin: unescape(net) for pin, net in CONNECTION.findall(body) if net.strip()}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise SystemExit("eco_patch: {} has two drivers".format(net))
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise SystemExit("eco_patch: no cells read from {}".format(path))
        self.keys = {}

    def sequential(self, name):
        return self.cells[name][0].startswith(SEQUENTIAL)

    def register(self, name):
        return self.sequential(name) and not self.cells[name][0].startswith("TIE")

    # Structural key of a net: boundaries by name, gates by function and the keys of their inputs.
    # Drive strength and threshold flavour are left out, and buffers are seen through.
    def key(self, net):
        if net in self.keys:
            return self.keys[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.keys:
                stack.pop()
                continue
            if top in self.inputs or top not in self.driver:
                self.keys[top] = ("port", top) if top in self.inputs else ("open", top)
                stack.pop()
                continue
            cell, pin = self.driver[top]
            if self.cells[cell][0].startswith("TIE"):
                self.keys[top] = ("constant", pin)
                stack.pop()
                continue
            if self.sequential(cell):
                self.keys[top] = ("register", cell, pin)
                stack.pop()
                continue
            master, pins = self.cells[cell]
            waiting = [value for name, value in pins.items() if name not in OUTPUT_PINS and value not in self.keys]
            if waiting:
                stack.extend(waiting)
                continue
            function = cell_function(master)
            # like pins are interchangeable, so a group's inputs are compared as a sorted list
            inputs = tuple(tuple(sorted(self.keys[pins[name]] for name in group)) for group in pin_groups(pins))
            if function == "BUF":
                self.keys[top] = inputs[0][0]
            else:
                self.keys[top] = (function, pin, inputs)
            stack.pop()
        return self.keys[net]

    # Registers, ports and macros that a net depends on.
    def support(self, net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if top in self.inputs or top not in self.driver:
                found.add(("port", top))
                continue
            cell, pin = self.driver[top]
            if self.cells[cell][0].startswith("TIE"):
                found.add(("constant", pin))
                continue
            if self.sequential(cell):
                found.add(("register", cell))
                continue
            for name, value in self.cells[cell][1].items():
                if name not in OUTPUT_PINS:
                    stack.append(value)
        return frozenset(found)


# CELL FUNCTIONS
# Output functions of the combinational cells, read from the Liberty files, as Python expressions on
# words of random bits.
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions[(cell, pin)] = compile("(" + text + ")", cell, "eval")
    if not functions:
        raise SystemExit("eco_patch: no cell functions read")
    return functions


def simulate(netlist, net, functions, values, mask):
    stack = [net]
    while stack:
        top = stack[-1]
        if top in values:
            stack.pop()
            continue
        if top in netlist.inputs or top not in netlist.driver:
            raise SystemExit("eco_patch: {} reached without a value".format(top))
        cell, pin = netlist.driver[top]
        master, pins = netlist.cells[cell]
        if master.startswith("TIE"):
            values[top] = mask if pin == "H" else 0
            stack.pop()
            continue
        inputs = {name: value for name, value in pins.items() if name not in OUTPUT_PINS}
        waiting = [value for value in inputs.values() if value not in values]
        if waiting:
            stack.extend(waiting)
            continue
        if (master, pin) not in functions:
            raise SystemExit("eco_patch: no function for {} {}".format(master, pin))
        scope = {name: values[value] for name, value in inputs.items()}
        values[top] = eval(functions[(master, pin)], {}, scope) & mask
        stack.pop()
    return values[net]


# Two cones with different supports can still compute the same function, where synthesis kept or
# dropped a redundant input. They are compared on random words over the union of their supports.
def same_function(release, net_old, changed, net_new, support, functions, alias=None):
    width = 4096
    mask = (1 << width) - 1
    generator = random.Random(net_new)
    words = {}
    for kind, name in sorted(support):
        words[(kind, name)] = generator.getrandbits(width)

    def boundary_values(netlist):
        values = {}
        for net, (cell, pin) in netlist.driver.items():
            if netlist.cells[cell][0].startswith(SEQUENTIAL) and not netlist.cells[cell][0].startswith("TIE"):
                if ("register", cell) in words:
                    values[net] = words[("register", cell)]
        for net in netlist.inputs:
            if ("port", net) in words:
                values[net] = words[("port", net)]
        return values

    values_old = boundary_values(release)
    # a released register that the change replaces takes its replacement's values, output for output
    for register_old, register_new in (alias or {}).items():
        for net, (cell, pin) in release.driver.items():
            if cell == register_old:
                values_old[net] = words[("register", register_new)]
    old = simulate(release, net_old, functions, values_old, mask)
    new = simulate(changed, net_new, functions, boundary_values(changed), mask)
    return old == new


# Input pins that can be swapped: those of one letter in an AND-OR or OR-AND gate (A1 to A3), and
# every input of a plain AND, OR, NAND, NOR, XOR or XNOR gate.
def pin_groups(pins):
    inputs = sorted(pin for pin in pins if pin not in OUTPUT_PINS)
    if all(re.fullmatch(r"[A-Z]", pin) for pin in inputs):
        return [inputs] if len(inputs) > 1 and set(inputs) <= set("ABCDE") else [[pin] for pin in inputs]
    groups = {}
    for pin in inputs:
        groups.setdefault(re.sub(r"\d+$", "", pin), []).append(pin)
    return list(groups.values())


def cell_function(master):
    return re.sub(r"(x\d+f?|xp\d+)?_ASAP7_75t_[A-Z]+$", "", master)


# PATCH
# Cells of the released layout. The layout's repair can remove a synthesized gate, so only nets
# whose driver is still placed there are reused.
def layout_cells(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    if not names:
        raise SystemExit("eco_patch: no cells read from {}".format(path))
    return names


class Patch:
    def __init__(self, release, changed, placed):
        self.release = release
        self.changed = changed
        self.by_key = {}
        for net in sorted(release.driver):
            if release.driver[net][0] in placed:
                self.by_key.setdefault(release.key(net), net)
        for net in release.inputs:
            self.by_key.setdefault(release.key(net), net)
        self.lines = []
        self.added = {}
        self.nets = {}
        self.rewired = []

    def reference(self, net):
        if net in self.release.inputs:
            return "port {}".format(net)
        cell, pin = self.release.driver[net]
        return "pin {}/{}".format(cell, pin)

    # A net of the new netlist, as an existing net where one has the same structure, else built.
    def resolve(self, net):
        changed = self.changed
        key = changed.key(net)
        if key in self.by_key and key[0] != "open":
            return self.reference(self.by_key[key])
        if net in self.nets:
            return self.nets[net]
        if net in changed.inputs or net not in changed.driver:
            raise SystemExit("eco_patch: {} has no driver in the new netlist and no match in the old".format(net))
        cell, pin = changed.driver[net]
        new_net = "eco_net_{}".format(len(self.nets) + 1)
        self.nets[net] = "net " + new_net
        self.add_cell(cell)
        self.lines.append("connect {} {} net {}".format(self.added[cell], pin, new_net))
        return self.nets[net]

    def add_cell(self, cell):
        if cell in self.added:
            return
        master, pins = self.changed.cells[cell]
        if self.changed.sequential(cell):
            name = cell
        else:
            unit, _, local = cell.rpartition(".")
            name = "{}{}eco{}".format(unit, "." if unit else "", local.strip("_").replace("_", ""))
            if not unit:
                name = "eco{}".format(local.strip("_").replace("_", ""))
        if name in self.release.cells:
            raise SystemExit("eco_patch: new cell name {} is taken".format(name))
        self.added[cell] = name
        self.lines.append("add_cell {} {}".format(name, master))
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                continue
            if pin == "CLK" and self.changed.sequential(cell) and net in self.changed.inputs:
                self.lines.append("connect {} {} clock {}".format(name, pin, net))
                continue
            self.lines.append("connect {} {} {}".format(name, pin, self.resolve(net)))


# SUBSTITUTED REGISTERS
# A changed register whose logic is the released one with one register read in place of another is
# mended by connecting the pins that read the old register, straight or through inverters and
# buffers, to the same logic of the new one. The rest of its released logic stays.
def chain_nets(netlist, register):
    nets = [net for pin, net in netlist.cells[register][1].items() if pin in OUTPUT_PINS]
    found = set(nets)
    while nets:
        net = nets.pop()
        for cell, pin in netlist.loads.get(net, []):
            if cell_function(netlist.cells[cell][0]) in ("INV", "BUF"):
                for out_pin, out_net in netlist.cells[cell][1].items():
                    if out_pin in OUTPUT_PINS and out_net not in found:
                        found.add(out_net)
                        nets.append(out_net)
    return found


def cone_cells(netlist, net):
    cells = set()
    stack = [net]
    while stack:
        top = stack.pop()
        if top not in netlist.driver:
            continue
        cell, _ = netlist.driver[top]
        if netlist.sequential(cell) or cell in cells:
            continue
        cells.add(cell)
        stack.extend(value for name, value in netlist.cells[cell][1].items() if name not in OUTPUT_PINS)
    return cells


def register_loads(netlist, cell):
    found = set()
    seen = set()
    stack = [cell]
    while stack:
        top = stack.pop()
        if top in seen:
            continue
        seen.add(top)
        for pin, net in netlist.cells[top][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for load, load_pin in netlist.loads.get(net, []):
                if netlist.sequential(load):
                    found.add((load, load_pin))
                else:
                    stack.append(load)
    return found


def substitute(key, old, new):
    if isinstance(key, tuple):
        if len(key) == 3 and key[0] == "register" and key[1] == old:
            return ("register", new, key[2])
        return tuple(substitute(part, old, new) for part in key)
    return key


def main(argv):
    parser = argparse.ArgumentParser(prog="eco_patch.py")
    parser.add_argument("release", help="synthesized netlist of the released RTL")
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--layout", required=True, help="DEF of the released layout")
    args = parser.parse_args(argv)

    release = Netlist(args.release)
    changed = Netlist(args.changed)

    # CHANGED REGISTERS
    # New registers, and registers whose inputs depend on other registers or ports than before.
    # Every other register keeps its released logic. The equivalence check of the patched layout
    # against the changed RTL covers a change that this test would miss.
    registers_new = sorted(name for name in changed.cells if changed.register(name) and name not in release.cells)
    registers_gone = sorted(name for name in release.cells if release.register(name) and name not in changed.cells)
    if registers_gone:
        raise SystemExit("eco_patch: registers removed, which this patch does not handle: {}".format(registers_gone[:5]))
    registers_changed = []
    kept_redundant = []
    substitutions = {}
    functions = None
    for name in sorted(changed.cells):
        if not changed.register(name) or name in registers_new:
            continue
        pins_new = changed.cells[name][1]
        pins_old = release.cells[name][1]
        for pin in sorted(pins_new):
            if pin in OUTPUT_PINS or pin not in pins_old:
                continue
            support_new = changed.support(pins_new[pin])
            support_old = release.support(pins_old[pin])
            if support_new == support_old:
                continue
            if functions is None:
                functions = read_functions(args.liberty)
            if any(kind == "port" and net not in changed.inputs for kind, net in support_new | support_old):
                registers_changed.append((name, pin))
            elif not same_function(release, pins_old[pin], changed, pins_new[pin], support_new | support_old, functions):
                registers_changed.append((name, pin))
                gone = [item for item in support_old - support_new if item[0] == "register"]
                come = [item for item in support_new - support_old if item[0] == "register"]
                if len(gone) == 1 and len(come) == 1 and len(support_old - support_new) == 1 \
                        and len(support_new - support_old) == 1 \
                        and same_function(release, pins_old[pin], changed, pins_new[pin], support_new | support_old,
                                          functions, {gone[0][1]: come[0][1]}):
                    substitutions[(name, pin)] = (gone[0][1], come[0][1])
            else:
                kept_redundant.append((name, pin))

    placed = layout_cells(args.layout)
    patch = Patch(release, changed, placed)
    for name in registers_new:
        patch.add_cell(name)

    substituted = set()
    if substitutions:
        changed_by_key = {}
        for net in sorted(changed.driver):
            changed_by_key.setdefault(changed.key(net), net)
        pins_substituted = set(substitutions)
        frontier = {}
        for (name, pin), (old_register, new_register) in sorted(substitutions.items()):
            chain = chain_nets(release, old_register)
            cone = cone_cells(release, release.cells[name][1][pin])
            pins = []
            for cell in sorted(cone):
                for gate_pin, net in sorted(release.cells[cell][1].items()):
                    if gate_pin in OUTPUT_PINS or net not in chain:
                        continue
                    if cell_function(release.cells[cell][0]) in ("INV", "BUF") \
                            and any(out in chain for out_pin, out in release.cells[cell][1].items() if out_pin in OUTPUT_PINS):
                        continue
                    pins.append((cell, gate_pin, net))
            usable = bool(pins)
            for cell, gate_pin, net in pins:
                wanted = substitute(release.key(net), old_register, new_register)
                loads = register_loads(release, cell)
                if cell not in placed or wanted not in changed_by_key or not loads <= pins_substituted \
                        or any(substitutions[load] != (old_register, new_register) for load in loads):
                    usable = False
            if not usable:
                continue
            for cell, gate_pin, net in pins:
                frontier[(cell, gate_pin)] = (net, changed_by_key[substitute(release.key(net), old_register, new_register)])
            substituted.add((name, pin))
        for (cell, gate_pin), (net_old, net_new) in sorted(frontier.items()):
            reference = patch.resolve(net_new)
            patch.lines.append("connect {} {} {}".format(cell, gate_pin, reference))
            patch.rewired.append((cell, gate_pin, net_old, reference))

    # Each other changed register pin keeps its released driver where the new logic has a gate of the
    # same function there, whose inputs are then connected anew; otherwise the new gate is built.
    for name, pin in registers_changed:
        if (name, pin) in substituted:
            continue
        net_new = changed.cells[name][1][pin]
        net_old = release.cells[name][1][pin]
        driver_new = changed.driver.get(net_new)
        driver_old = release.driver.get(net_old)
        if driver_new and driver_old and not changed.sequential(driver_new[0]) and not release.sequential(driver_old[0]) \
                and driver_old[0] in placed \
                and cell_function(changed.cells[driver_new[0]][0]) == cell_function(release.cells[driver_old[0]][0]) \
                and driver_new[1] == driver_old[1] and set(release.loads.get(net_old, [])) <= set(registers_changed):
            cell_old = driver_old[0]
            pins_new = changed.cells[driver_new[0]][1]
            pins_old = release.cells[cell_old][1]
            # An input that one of the gate's own pins already had keeps the wire that the layout gave
            # that pin, repair buffers included.
            own_inputs = {}
            for gate_pin in sorted(pins_old):
                if gate_pin not in OUTPUT_PINS:
                    own_inputs.setdefault(release.key(pins_old[gate_pin]), gate_pin)
            for group in pin_groups(pins_new):
                # Within a group of like pins, a pin that already has one of the needed inputs keeps it.
                needed = [pins_new[gate_pin] for gate_pin in group]
                free = []
                for gate_pin in group:
                    match = [net for net in needed if changed.key(net) == release.key(pins_old[gate_pin])]
                    if match:
                        needed.remove(match[0])
                    else:
                        free.append(gate_pin)
                for gate_pin, net in zip(free, needed):
                    if changed.key(net) in own_inputs:
                        reference = "at {}/{}".format(cell_old, own_inputs[changed.key(net)])
                    else:
                        reference = patch.resolve(net)
                    patch.lines.append("connect {} {} {}".format(cell_old, gate_pin, reference))
                    patch.rewired.append((cell_old, gate_pin, pins_old[gate_pin], reference))
        else:
            reference = patch.resolve(net_new)
            patch.lines.append("connect {} {} {}".format(name, pin, reference))
            patch.rewired.append((name, pin, net_old, reference))

    # DEAD CELLS
    # Released gates whose every load was connected elsewhere are removed, and so on up their cones.
    loads = {net: set(pins) for net, pins in release.loads.items()}
    for cell, pin, net_old, _ in patch.rewired:
        loads.get(net_old, set()).discard((cell, pin))
    removed = []
    pending = [net_old for _, _, net_old, _ in patch.rewired]
    while pending:
        net = pending.pop()
        if loads.get(net) or net not in release.driver or net in release.inputs:
            continue
        cell, _ = release.driver[net]
        if release.sequential(cell) or cell in removed:
            continue
        master, pins = release.cells[cell]
        if any(loads.get(value) for name, value in pins.items() if name in OUTPUT_PINS):
            continue
        removed.append(cell)
        for name, value in pins.items():
            if name not in OUTPUT_PINS:
                loads.get(value, set()).discard((cell, name))
                pending.append(value)
    for cell in sorted(removed):
        patch.lines.append("remove_cell {}".format(cell))

    header = "# Generated by scripts/eco_patch.py from the synthesized netlists of the released and the changed RTL.\n"
    with open(args.patch, "w") as handle:
        handle.write(header)
        handle.write("\n".join(patch.lines) + "\n")

    # CHANGE LIST
    added_masters = Counter(changed.cells[cell][0] for cell in patch.added)
    removed_masters = Counter(release.cells[cell][0] for cell in removed)
    with open(args.changes, "w") as handle:
        handle.write(header)
        handle.write("\nregisters added      {}\n".format(len(registers_new)))
        handle.write("register pins changed {}\n".format(len(registers_changed)))
        handle.write("  of which mended by reading a new register in place of a released one {}\n".format(len(substituted)))
        handle.write("cells added          {}\n".format(len(patch.added)))
        handle.write("cells removed        {}\n".format(len(removed)))
        handle.write("gate pins rewired    {}\n".format(sum(1 for cell, *_ in patch.rewired if not release.sequential(cell))))
        handle.write("register pins rewired {}\n".format(sum(1 for cell, *_ in patch.rewired if release.sequential(cell))))
        handle.write("\ncells added by master\n")
        for master, count in sorted(added_masters.items()):
            handle.write("  {:28s} {}\n".format(master, count))
        handle.write("\ncells removed by master\n")
        for master, count in sorted(removed_masters.items()):
            handle.write("  {:28s} {}\n".format(master, count))
        handle.write("\nregisters added\n")
        for name in registers_new:
            handle.write("  {}\n".format(name))
        handle.write("\nregister pins whose inputs changed\n")
        for name, pin in registers_changed:
            handle.write("  {} {}\n".format(name, pin))
        handle.write("\nregister pins left as released: other inputs, same function on 4,096 random patterns\n")
        for name, pin in kept_redundant:
            handle.write("  {} {}\n".format(name, pin))
        handle.write("\nrewired pins: cell, pin, released net, new source\n")
        for cell, pin, net_old, reference in patch.rewired:
            handle.write("  {} {} {} -> {}\n".format(cell, pin, net_old, reference))
        handle.write("\ncells removed\n")
        for cell in sorted(removed):
            handle.write("  {} {}\n".format(cell, release.cells[cell][0]))
    print("eco_patch: {} registers added, {} register pins changed, {} cells added, {} removed, {} pins rewired".format(
        len(registers_new), len(registers_changed), len(patch.added), len(removed), len(patch.rewired)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
