"""Check the hand-off views of fno_tile against each other."""
import re
import statistics
import struct
import sys
from pathlib import Path

TOP = "fno_tile"
SUPPLIES = {"VDD", "VSS"}
# Slow over fast clock-to-output delay of the kit's cells is about 1.6; a model written with the
# other corner loaded shows about 1.
CORNER_RATIO = 1.2
PERIODS = {"func": {"clk": 714.0, "apb_pclk": 5000.0}, "shift": {"clk": 10000.0, "apb_pclk": 10000.0}}
CASES = {"func": "0", "shift": "1"}

failures = []


def fail(rule, text):
    failures.append(f"FAIL {rule}: {text}")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    high, low = int(msb), int(lsb)
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


# NETLIST
def netlist_ports(path):
    text = path.read_text()
    module = re.search(r"module\s+" + TOP + r"\s*\((.*?)endmodule", text, re.S)
    if not module:
        fail("netlist", f"no module {TOP} in {path.name}")
        return {}
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            for bit in expand(name.strip(), msb or None, lsb or None):
                ports[bit] = direction
    return ports


# LEF
def lef_ports(path):
    text = path.read_text()
    macro = re.search(r"MACRO\s+" + TOP + r"\b(.*?)END\s+" + TOP, text, re.S)
    if not macro:
        fail("lef", f"no macro {TOP} in {path.name}")
        return {}
    ports = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)END\s+\1", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        ports[name] = direction.group(1).lower() if direction else "none"
    return ports


# LIBERTY
def liberty_ports(text):
    ports = {}
    for name, direction in re.findall(r'pin\("([^"]+)"\)\s*\{[^{}]*?direction\s*:\s*(\w+)', text, re.S):
        ports[name] = direction
    return ports


def clock_to_output_delays(text):
    """The least value of each cell_rise and cell_fall table under a rising_edge arc, by pin."""
    delays = {}
    for chunk in re.split(r'\n\s*pin\("', text)[1:]:
        pin = chunk.split('"', 1)[0]
        for arc in re.finditer(r"timing\s*\(\)\s*\{(.*?)\n\s{6}\}", chunk, re.S):
            body = arc.group(1)
            if not re.search(r"timing_type\s*:\s*rising_edge", body):
                continue
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            for kind, table in re.findall(r"cell_(rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
                rows = re.search(r"values\s*\((.*?)\);", table, re.S)
                if rows and related:
                    values = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", rows.group(1))]
                    delays[(pin, related.group(1), kind)] = min(values)
    return delays


# SPEF
def spef_facts(path):
    design = None
    ports = set()
    nets = 0
    section = None
    with path.open() as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                nets += 1
            elif line.startswith("*"):
                section = None if section == "ports" else section
            elif section == "ports" and line.strip():
                ports.add(line.split()[0])
    return design, ports, nets


# GDS
def gds_structures(path):
    names = set()
    with path.open("rb") as gds:
        header = gds.read(4)
        if len(header) < 4 or header[2:4] != b"\x00\x02":
            fail("gds", f"{path.name} does not start with a GDSII header")
            return names
        length = struct.unpack(">H", header[:2])[0]
        gds.seek(length)
        while True:
            record = gds.read(4)
            if len(record) < 4:
                break
            length, kind = struct.unpack(">HH", record)
            if length < 4:
                fail("gds", f"{path.name} has a record of length {length}")
                break
            data = gds.read(length - 4)
            if kind == 0x0606:
                names.add(data.rstrip(b"\x00").decode())
            elif kind == 0x0400:
                break
    return names


def main(view_dir):
    views = {suffix: view_dir / f"{TOP}{suffix}" for suffix in
             (".gds", ".lef", ".v", ".spef", "_slow.lib", "_fast.lib", "_func.sdc", "_shift.sdc")}
    for suffix, path in views.items():
        if not path.is_file() or path.stat().st_size == 0:
            fail("files", f"{path} is missing or empty")
    if failures:
        return

    # PORTS
    netlist = netlist_ports(views[".v"])
    lef = {name: d for name, d in lef_ports(views[".lef"]).items() if name not in SUPPLIES}
    slow_text = views["_slow.lib"].read_text()
    fast_text = views["_fast.lib"].read_text()
    print(f"views: {len(netlist)} netlist ports, {len(lef)} LEF signal pins")
    for name, ports in (("lef", lef), ("slow_lib", liberty_ports(slow_text)), ("fast_lib", liberty_ports(fast_text))):
        missing = sorted(set(netlist) - set(ports))
        extra = sorted(set(ports) - set(netlist))
        if missing or extra:
            fail(name, f"missing {missing[:5]} ({len(missing)}), not in the netlist {extra[:5]} ({len(extra)})")
        wrong = sorted(p for p in set(netlist) & set(ports) if ports[p] != netlist[p])
        if wrong:
            fail(name, f"direction differs from the netlist on {wrong[:5]} ({len(wrong)})")

    # CORNERS
    slow = clock_to_output_delays(slow_text)
    fast = clock_to_output_delays(fast_text)
    if not slow or set(slow) != set(fast):
        fail("corners", f"{len(slow)} slow and {len(fast)} fast clock-to-output arcs, not the same set")
    else:
        ratio = statistics.median(slow[arc] / fast[arc] for arc in slow if fast[arc] > 0)
        print(f"views: slow over fast clock-to-output delay, median {ratio:.2f} over {len(slow)} arcs")
        if ratio < CORNER_RATIO:
            fail("corners", f"slow over fast clock-to-output delay is {ratio:.2f}, below {CORNER_RATIO}")

    # PARASITICS
    design, spef_ports, nets = spef_facts(views[".spef"])
    if design != TOP:
        fail("spef", f"design {design}, expected {TOP}")
    if nets < len(netlist):
        fail("spef", f"only {nets} nets")
    if spef_ports != set(netlist):
        fail("spef", f"{len(spef_ports)} ports, {len(set(netlist) - spef_ports)} of the netlist's missing")
    print(f"views: SPEF of {design} with {nets} nets and {len(spef_ports)} ports")

    # CONSTRAINTS
    for mode, clocks in PERIODS.items():
        text = views[f"_{mode}.sdc"].read_text()
        for clock, period in clocks.items():
            found = re.search(r"create_clock -name " + clock + r" -period ([0-9.]+)", text)
            if not found or abs(float(found.group(1)) - period) > 1e-3:
                fail("sdc", f"{mode} mode: clock {clock} should have period {period}")
        for port in ("scan_en", "test_mode"):
            found = re.search(r"set_case_analysis (\S+) \[get_ports \{?" + port + r"\}?\]", text)
            if not found or found.group(1) != CASES[mode]:
                fail("sdc", f"{mode} mode: {port} should be held at {CASES[mode]}")

    # LAYOUT
    if TOP not in gds_structures(views[".gds"]):
        fail("gds", f"no structure {TOP}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_views.py VIEW_DIR")
    main(Path(sys.argv[1]))
    for line in failures:
        print(line)
    print(f"views check: {'all passed' if not failures else f'{len(failures)} failed'}")
    sys.exit(1 if failures else 0)
