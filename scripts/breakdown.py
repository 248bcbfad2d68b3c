import argparse
import collections
import csv
import gzip
import hashlib
import json
import math
import os
import re
import tomllib


def fail(message):
    raise SystemExit("breakdown: FAIL " + message)


# INPUTS
LAYOUT_FILES = {
    "final/fno_tile.def": "final layout",
    "cts/fno_tile.odb": "tree-stage database",
    "cts/fno_tile.def": "tree-stage layout",
    "route/global.odb": "global-route database",
    "route/fno_tile.def": "routed layout",
    "route/fno_tile.spef": "routed parasitics",
    "eco/fno_tile.def": "ECO layout",
    "eco/fno_tile.spef": "ECO parasitics",
}
SIGNOFF_FILES = {
    "report.json": "sign-off report",
    "power/instances.tsv": "sign-off power table",
    "parasitics/SS.spef": "sign-off slow parasitics",
    "parasitics/FF.spef": "sign-off fast parasitics",
}
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
MODES = ("func", "shift")


def need(path, what):
    if not os.path.isfile(path):
        fail("missing {} {}".format(what, path))
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def section(tree, keys, path):
    node = tree
    for key in keys:
        if not isinstance(node, dict) or key not in node:
            fail("{} has no {} section".format(path, ".".join(keys)))
        node = node[key]
    return node


def read_report(signoff):
    path = need(os.path.join(signoff, "report.json"), "sign-off report")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        fail("{} is cut short or unreadable ({})".format(path, error))
    figures = {}
    for name in POWER_FIGURES:
        value = section(report, ["checks", "power", "figures", name, "value"], path)
        if not isinstance(value, (int, float)):
            fail("{}: power figure {} is {!r}, not a number".format(path, name, value))
        figures[name] = float(value)
    placed = section(report, ["checks", "placement", "figures", "placed_cells", "value"], path)
    if not isinstance(placed, int):
        fail("{}: placed_cells is {!r}, not a count".format(path, placed))
    return {"name": section(report, ["name"], path), "figures": figures, "placed_cells": placed,
            "inputs": section(report, ["inputs"], path), "path": path}


def read_config(path):
    need(path, "sign-off configuration")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    merged = {}
    if "include" in config:
        merged = read_config(config["include"])
    for key, value in config.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = {**merged[key], **value}
        else:
            merged[key] = value
    return merged


def liberty_files(platform, process):
    lib_dir = os.path.join(platform, "lib", "NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, date in (("INVBUF", "220122"), ("SIMPLE", "211120"), ("AO", "211120"), ("OA", "211120")):
            files.append(os.path.join(lib_dir, "asap7sc7p5t_{}_{}_{}_nldm_{}.lib.gz".format(group, vt, process, date)))
        files.append(os.path.join(lib_dir, "asap7sc7p5t_SEQ_{}_{}_nldm_220123.lib".format(vt, process)))
    return files


def check_inputs(args):
    inputs = []
    for name, what in LAYOUT_FILES.items():
        inputs.append(need(os.path.join(args.layout, name), what))
    for name in args.passes:
        inputs.append(need(os.path.join(args.layout, name), "stage layout"))
    for name, what in SIGNOFF_FILES.items():
        inputs.append(need(os.path.join(args.signoff, name), what))
    for mode in MODES:
        inputs.append(need(os.path.join(args.constraints, "fno_tile_{}.sdc".format(mode)), "constraints"))
    for process in ("SS", "TT"):
        for path in liberty_files(args.platform, process):
            need(path, "Liberty file")

    report = read_report(args.signoff)
    config = read_config(args.config)
    if config.get("name") != report["name"]:
        fail("{} is the sign-off of {}, and {} names {}".format(report["path"], report["name"], args.config,
                                                               config.get("name")))
    if not isinstance(config.get("power", {}).get("macro_mw"), dict):
        fail("{} sets no power.macro_mw".format(args.config))
    with open(os.path.join(args.signoff, "power/instances.tsv")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
    missing = [column for column in POWER_COLUMNS if column not in header]
    if missing:
        fail("{} has no column {}".format(os.path.join(args.signoff, "power/instances.tsv"), ", ".join(missing)))

    hashes = {path: sha256(path) for path in inputs}
    final = os.path.join(args.layout, "final/fno_tile.def")
    if hashes[final] not in report["inputs"].values():
        fail("{} signed off another layout than {}".format(report["path"], final))

    text = "".join("{}  {}\n".format(digest, path) for path, digest in sorted(hashes.items()))
    if not os.path.exists(args.stamp) or open(args.stamp).read() != text:
        with open(args.stamp, "w") as handle:
            handle.write(text)
    print("breakdown: inputs of {} and {} present, the report is of {}".format(args.layout, args.signoff,
                                                                              report["name"]))


# CELL CLASSES
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|DLH|SDH)")
BUFFER = re.compile(r"^(BUF|HB)")
HOLD = re.compile(r"^hold\d+$")
CLOCK_DELAY = re.compile(r"^(clock_delay|sram_clock_delay|test_clock_delay)\d*$|^sram_clock_root$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$|^(scan_en|test_mode)_buffer\d*$")
REPAIR = re.compile(r"^(rebuffer|split|wire|load_slew)\d*")
SYNTHESIZED = re.compile(r"^(u_|gen_)|^_\d+_$")

CLASSES = ["hold buffers", "clock tree buffers", "clock delay buffers", "clock gates", "flip-flops and latches",
           "repair buffers", "port buffers", "spares and their tie cells", "other logic"]
POWER_GROUPS = collections.OrderedDict([
    ("clock network", ["clock tree buffers", "clock delay buffers", "clock gates"]),
    ("registers", ["flip-flops and latches"]),
    ("combinational logic", ["other logic"]),
    ("hold buffers", ["hold buffers"]),
    ("repair buffers", ["repair buffers"]),
    ("port buffers", ["port buffers"]),
    ("spares", ["spares and their tie cells"]),
    ("macros", ["macros"]),
])


def cell_class(name, master, macro):
    if FILL.match(master):
        return None
    if macro:
        return "macros"
    if name.startswith("spare_"):
        return "spares and their tie cells"
    if HOLD.match(name):
        return "hold buffers"
    if name.startswith("clkbuf"):
        return "clock tree buffers"
    if CLOCK_DELAY.match(name):
        return "clock delay buffers"
    if master.startswith("ICG"):
        return "clock gates"
    if SEQUENTIAL.match(master):
        return "flip-flops and latches"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if REPAIR.match(name) or (BUFFER.match(master) and not SYNTHESIZED.match(name)):
        return "repair buffers"
    return "other logic"


def unit(name):
    if name.startswith("gen_lane["):
        return "lanes"
    match = re.match(r"(u_\w+)\.", name)
    return match.group(1) if match else "top level"


def read_tsv(path, columns):
    need(path, "table")
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.reader(lines, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows or rows[0] != columns:
        fail("{} does not start with the columns {}".format(path, " ".join(columns)))
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            fail("{}: unparsed line {}: {}".format(path, number, "\t".join(row)[:120]))
    return rows[1:]


def read_cells(work):
    cells = {}
    for name, master, area, x, y, macro in read_tsv(os.path.join(work, "cells.tsv"),
                                                     ["instance", "master", "area_um2", "x_um", "y_um", "macro"]):
        cells[name] = {"master": master, "area": float(area), "x": float(x), "y": float(y), "macro": macro == "1",
                       "class": cell_class(name, master, macro == "1")}
    return cells


def component_names(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    fail("{} has no COMPONENTS section".format(path))


# TABLES
def table(header, rows, title=None):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [title, "~" * len(title), ""]
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


def count(value):
    return "{:,}".format(value)


def share(part, whole):
    return "{:.2f}%".format(100.0 * part / whole) if whole else "-"


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


# SESSIONS
SESSION_COLUMNS = ["check", "pin", "slack_ps", "startpoint"]


def read_session(work, name):
    path = os.path.join(work, "sessions", name + ".tsv")
    slacks = {"setup": {}, "hold": {}, "pin_hold": {}}
    starts = {}
    for check, pin, slack, start in read_tsv(path, SESSION_COLUMNS):
        if check not in slacks:
            fail("{}: unknown check {}".format(path, check))
        try:
            value = float(slack)
        except ValueError:
            fail("{}: unparsed slack {} at {}".format(path, slack, pin))
        slacks[check][pin] = value
        if check != "pin_hold":
            starts[(check, pin)] = start
    return slacks, starts


def endpoint_class(pin, cells):
    if "/" not in pin:
        return "port"
    instance, name = pin.rsplit("/", 1)
    cell = cells.get(instance)
    if cell is None:
        return "other"
    if cell["macro"]:
        return "SRAM pin"
    if name == "SI":
        return "scan link SI"
    if name == "D":
        return "data D"
    if cell["class"] == "clock gates":
        return "clock gate enable"
    return "other ({})".format(name)


def link_length(start, end, cells):
    start_cell = cells.get(start.rsplit("/", 1)[0]) if "/" in start else None
    end_cell = cells.get(end.rsplit("/", 1)[0]) if "/" in end else None
    if start_cell is None or end_cell is None:
        return "-"
    return "{:.1f}".format(abs(start_cell["x"] - end_cell["x"]) + abs(start_cell["y"] - end_cell["y"]))


STAGES = [("cts", "placed tree"), ("global", "global routes"), ("routed", "routed"), ("eco", "after the ECO"),
          ("routed-router", "routed, router's timer"), ("eco-router", "after the ECO, router's timer")]
SPREAD_CHECKS = [("setup", "func", "slow", "SS"), ("hold", "func", "fast", "FF"), ("hold", "shift", "fast", "FF")]
# The stage layout that holds every hold buffer that a stage's session sees. Buffers that first
# appear in a later stage layout were added after it.
STAGE_LAYOUTS = {"cts": "cts/fno_tile.def", "global": "route/fno_tile.def", "routed": "route/fno_tile.def",
                 "eco": "eco/fno_tile.def", "routed-router": "route/fno_tile.def", "eco-router": "eco/fno_tile.def"}


def spread(work, out, cells, chains_by_pass, passes):
    rows = []
    worst_rows = []
    top_rows = []
    for check, mode, corner, process in SPREAD_CHECKS:
        signoff, signoff_starts = read_session(work, "signoff_{}_{}".format(mode, corner))
        reference = signoff[check]
        if not reference:
            fail("the sign-off session of {} {} gave no {} slack".format(mode, corner, check))
        worst = min(reference.values())
        if check == "setup":
            near = {pin for pin, slack in reference.items() if slack <= worst + 50.0}
            near_rule = "within 50 ps of the worst"
        else:
            near = {pin for pin, slack in reference.items() if slack < 30.0}
            near_rule = "under 30 ps"
        for stage, stage_name in STAGES:
            flow, flow_starts = read_session(work, "flow_{}_{}".format(stage, mode))
            flow_slacks = flow[check]
            common = sorted(set(flow_slacks) & set(reference))
            differences = {pin: flow_slacks[pin] - reference[pin] for pin in common}
            flow_worst = min(flow_slacks[pin] for pin in common)
            sets = [("all", common), ("near-critical", [pin for pin in common if pin in near]),
                    ("within 20 ps of the flow's worst",
                     [pin for pin in common if flow_slacks[pin] <= flow_worst + 20.0])]
            later_passes = passes[passes.index(STAGE_LAYOUTS[stage]) + 1:]
            if check == "hold" and later_passes:
                later = set()
                for name in later_passes:
                    later |= chains_by_pass.get(pass_name(name), set())
                sets.append(("near-critical, no later hold buffer",
                             [pin for pin in common if pin in near and pin not in later]))
            for set_name, pins in sets:
                values = [differences[pin] for pin in pins]
                if values:
                    figures = ["{:+.1f}".format(value) for value in (
                        percentile(values, 0.5), percentile(values, 0.9), percentile(values, 0.99), max(values),
                        min(values))]
                else:
                    figures = ["-"] * 5
                rows.append([stage_name, "{} {} {}".format(check, mode, process), set_name, len(pins)] + figures)
            worst_rows.append([stage_name, "{} {} {}".format(check, mode, process),
                               "{:+.1f}".format(min(flow_slacks[pin] for pin in common)),
                               "{:+.1f}".format(min(reference[pin] for pin in common)),
                               len(flow_slacks), len(reference), len(common), len(near & set(common))])
            ranked = sorted((pin for pin in common if pin in near), key=lambda pin: -differences[pin])[:20]
            for rank, pin in enumerate(ranked, 1):
                start = signoff_starts.get((check, pin), "-")
                top_rows.append([stage_name, "{} {} {}".format(check, mode, process), rank, pin,
                                 endpoint_class(pin, cells), "{:+.1f}".format(reference[pin]),
                                 "{:+.1f}".format(flow_slacks[pin]), "{:+.1f}".format(differences[pin]), start,
                                 link_length(start, pin, cells)])
        print("breakdown: spread of {} {} {}: near-critical means sign-off slack {}, worst {:+.1f} ps".format(
            check, mode, process, near_rule, worst))

    header = ["Stage", "Check", "Endpoints", "Compared", "Median", "P90", "P99", "Max", "Min"]
    write_tsv(os.path.join(out, "spread.tsv"), header, rows)
    worst_header = ["Stage", "Check", "Flow worst", "Sign-off worst", "Flow endpoints", "Sign-off endpoints",
                    "Compared", "Near-critical"]
    write_tsv(os.path.join(out, "spread_worst.tsv"), worst_header, worst_rows)
    top_header = ["Stage", "Check", "Rank", "Endpoint", "Class", "Sign-off", "Flow", "Difference", "Startpoint",
                  "Link, um"]
    write_tsv(os.path.join(out, "spread_top.tsv"), top_header, top_rows)

    text = table(header, rows, "Slack spread, flow less sign-off (ps)")
    text += "\nA positive difference means that the flow read the endpoint better than the sign-off. Near-critical " \
            "endpoints have a sign-off setup slack within 50 ps of the worst, or a sign-off hold slack under " \
            "30 ps. The rows within 20 ps of the flow's worst take the endpoints that the stage's repair leaves nearest its margin, and their 99th percentile sets that stage's margin. At the earlier stages the difference also holds what the later repairs changed on the " \
            "path, and the hold rows marked 'no later hold buffer' leave out the endpoints that a later pass " \
            "gave hold buffers.\n\n"
    text += table(worst_header, worst_rows, "Worst slack over the compared endpoints, by stage (ps)")
    text += ("\nThe router times the scan flip-flops' D pins in shift mode, where openroad leaves them out under "
             "scan_en, so its shift sessions list more endpoints. Only the endpoints that both list are compared.\n")
    text += "\n" + table(top_header[:8] + top_header[9:], [row[:8] + row[9:] for row in top_rows],
                         "The 20 near-critical endpoints with the largest difference, by stage and check")
    return text


# HOLD BUFFERS
PASS_WORK = {"cts/fno_tile": "tree stage, func mode", "route/fno_tile": "func mode on global routes",
             "recover/fno_tile": "recovery after routing", "eco/func": "func mode, routed",
             "eco/fno_tile": "shift mode, routed"}


def pass_name(layout_file):
    return re.sub(r"\.def$", "", layout_file)

BINDINGS = [("func", "slow", "func SS"), ("func", "fast", "func FF"), ("shift", "slow", "shift SS"),
            ("shift", "fast", "shift FF")]


def hold_pin_class(end_pin, end_master, cells, end_instance):
    if end_master == "PORT":
        return "port"
    cell = cells[end_instance]
    if cell["macro"]:
        return "SRAM pin"
    if SEQUENTIAL.match(end_master) and end_pin == "SI":
        return "SI of a scan flip-flop"
    if SEQUENTIAL.match(end_master) and end_pin == "D":
        return "D of a flip-flop"
    if cell["class"] == "port buffers":
        return "input of a port buffer"
    return "other pins"


def hold_buffers(args, cells):
    chains = read_tsv(os.path.join(args.work, "hold_chains.tsv"),
                      ["hold_buffer", "depth", "end_instance", "end_pin", "end_master"])
    ends = collections.defaultdict(list)
    for buffer, depth, end_instance, end_pin, end_master in chains:
        pin = end_instance if end_master == "PORT" else "{}/{}".format(end_instance, end_pin)
        ends[buffer].append((pin, end_instance, end_pin, end_master, int(depth)))
    buffers = sorted(name for name, cell in cells.items() if cell["class"] == "hold buffers")
    if set(buffers) != set(ends):
        fail("hold_chains.tsv lists {} hold buffers, the layout has {}".format(len(ends), len(buffers)))

    # First appearance of each hold buffer among the stage layouts.
    seen = {}
    for file_name in args.passes:
        names = component_names(os.path.join(args.layout, file_name))
        for buffer in buffers:
            if buffer not in seen and buffer in names:
                seen[buffer] = pass_name(file_name)

    bindings = {}
    for mode, corner, label in BINDINGS:
        slacks, _ = read_session(args.work, "signoff_{}_{}".format(mode, corner))
        bindings[label] = slacks["pin_hold"]

    records = []
    for buffer in buffers:
        choices = []
        for pin, end_instance, end_pin, end_master, depth in ends[buffer]:
            slacks = {}
            for label, table_of in bindings.items():
                if pin not in table_of:
                    fail("no {} hold slack for the chain end {}".format(label, pin))
                if not math.isnan(table_of[pin]):
                    slacks[label] = table_of[pin]
            if slacks:
                label = min(slacks, key=slacks.get)
                choices.append((slacks[label], label, pin, end_instance, end_pin, end_master, depth, slacks))
            else:
                choices.append((math.inf, "none", pin, end_instance, end_pin, end_master, depth, slacks))
        slack, label, pin, end_instance, end_pin, end_master, depth, slacks = min(choices, key=lambda item: item[0])
        cell = cells[buffer]
        records.append({
            "buffer": buffer, "master": cell["master"], "area": cell["area"], "pass": seen.get(buffer, "final"),
            "pin": pin, "class": hold_pin_class(end_pin, end_master, cells, end_instance),
            "unit": "ports" if end_master == "PORT" else unit(end_instance), "binding": label,
            "slack": slack, "depth": depth, "ends": len(choices),
            "slacks": [slacks.get(name) for _, _, name in BINDINGS]})

    write_tsv(os.path.join(args.out, "hold_buffers.tsv"),
              ["hold_buffer", "master", "area_um2", "pass", "end_pin", "end_class", "unit", "binding",
               "binding_slack_ps", "chain_depth", "ends"] + ["hold_{}_ps".format(label.replace(" ", "_"))
                                                              for _, _, label in BINDINGS],
              [[r["buffer"], r["master"], "{:.4f}".format(r["area"]), r["pass"], r["pin"], r["class"], r["unit"],
                r["binding"], "{:.3f}".format(r["slack"]), r["depth"], r["ends"]]
               + ["-" if value is None else "{:.3f}".format(value) for value in r["slacks"]] for r in records])

    chains_by_pass = collections.defaultdict(set)
    for record in records:
        for pin, *_ in ends[record["buffer"]]:
            chains_by_pass[record["pass"]].add(pin)
    return records, chains_by_pass


def grouped(records, key, order=None):
    groups = collections.OrderedDict()
    for name in order or []:
        groups[name] = [0, 0.0]
    for record in records:
        group = groups.setdefault(record[key], [0, 0.0])
        group[0] += 1
        group[1] += record["area"]
    return groups


def hold_tables(args, records):
    total_count = len(records)
    total_area = sum(record["area"] for record in records)
    text = ""
    tables = [
        ("class", "End pin", "hold_by_pin", "Hold buffers by the pin that their chain ends at",
         ["SI of a scan flip-flop", "D of a flip-flop", "SRAM pin", "port", "input of a port buffer", "other pins"]),
        ("unit", "Unit", "hold_by_unit", "Hold buffers by the unit of the chain's end", None),
        ("pass", "Pass", "hold_by_pass", "Hold buffers by the repair pass that added them",
         [pass_name(name) for name in args.passes]),
        ("binding", "Binding mode and corner", "hold_by_binding",
         "Hold buffers by the mode and corner that binds the chain's end on the final layout",
         [label for _, _, label in BINDINGS]),
    ]
    descriptions = PASS_WORK
    for key, heading, file_name, title, order in tables:
        groups = grouped(records, key, order)
        if order is None:
            groups = collections.OrderedDict(sorted(groups.items(), key=lambda item: -item[1][0]))
        rows = []
        for name, (number, area) in groups.items():
            label = "{} ({})".format(name, descriptions[name]) if key == "pass" and name in descriptions else name
            row = [label, count(number), share(number, total_count), "{:.2f}".format(area)]
            if key == "binding":
                slacks = [record["slack"] for record in records if record["binding"] == name]
                row.append("{:+.1f}".format(percentile(slacks, 0.5)) if slacks else "-")
            rows.append(row)
        rows.append(["total", count(total_count), "100.00%", "{:.2f}".format(total_area)]
                    + (["-"] if key == "binding" else []))
        header = [heading, "Count", "Share", "Area, um2"] + (["Median slack, ps"] if key == "binding" else [])
        write_tsv(os.path.join(args.out, file_name + ".tsv"), header, rows)
        text += table(header, rows, title) + "\n"
    masters = grouped(records, "master")
    rows = [[name, count(number), "{:.2f}".format(area)] for name, (number, area) in sorted(masters.items())]
    text += table(["Master", "Count", "Area, um2"], rows, "Hold buffers by master") + "\n"
    several = sum(1 for record in records if record["ends"] > 1)
    deepest = max(record["depth"] for record in records) + 1
    text += ("The binding mode and corner is the one with the least hold slack at the chain's end among func and "
             "shift at SS and FF, timed on the final layout with the sign-off's parasitics. It is the binding "
             "mode and corner on the final layout, which need not be the one that asked for the buffer when it "
             "was added. {} hold buffers drive more than one end, and each is counted at its end with the least "
             "hold slack. The longest chain holds {} buffers.\n\n").format(several, deepest)
    return text, total_count, total_area


# LIBERTY
UNITS = {"fW": 1e-15, "pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
LEAKAGE_GROUP = re.compile(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}")
CELL_LEAKAGE = re.compile(r"\bcell_leakage_power\s*:\s*([-+0-9.eE]+)")


def liberty_leakage(platform, process):
    leakage = {}
    notes = set()
    for path in liberty_files(platform, process):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        match = re.search(r'leakage_power_unit\s*:\s*"?\s*([0-9.]+)\s*(fW|pW|nW|uW|mW|W)', text)
        if not match:
            fail("{} gives no leakage_power_unit".format(path))
        scale = float(match.group(1)) * UNITS[match.group(2)]
        notes.add("{}{}".format(match.group(1), match.group(2)))
        starts = list(CELL.finditer(text))
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[start.end():end]
            first_pin = re.search(r"\n\s*pin\s*\(", body)
            cell_level = body[:first_pin.start()] if first_pin else body
            total = CELL_LEAKAGE.search(cell_level)
            if total:
                leakage[start.group(1)] = float(total.group(1)) * scale
                continue
            # No cell_leakage_power: the leakage of each input state is summed over the supply pins,
            # and the states are averaged with equal weight.
            states = collections.defaultdict(float)
            for group in LEAKAGE_GROUP.finditer(cell_level):
                value = re.search(r"\bvalue\s*:\s*([-+0-9.eE]+)", group.group(1))
                if not value:
                    fail("{}: a leakage_power group of {} has no value".format(path, start.group(1)))
                when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group.group(1))
                states[when.group(1) if when else ""] += float(value.group(1)) * scale
            if states:
                leakage[start.group(1)] = sum(states.values()) / len(states)
    return leakage, sorted(notes)


# REPORT
def tables(args):
    report = read_report(args.signoff)
    config = read_config(args.config)
    cells = read_cells(args.work)
    sections = []

    # Cells by class
    classes = collections.OrderedDict((name, [0, 0.0]) for name in CLASSES)
    macros = [0, 0.0]
    for name, cell in cells.items():
        if cell["class"] is None:
            continue
        target = macros if cell["class"] == "macros" else classes[cell["class"]]
        target[0] += 1
        target[1] += cell["area"]
    placed = sum(number for number, _ in classes.values())
    placed_area = sum(area for _, area in classes.values())
    if placed != report["placed_cells"]:
        fail("{} placed cells in the layout, the sign-off counts {}".format(placed, report["placed_cells"]))
    rows = [[name, count(number), share(number, placed), "{:.2f}".format(area), share(area, placed_area)]
            for name, (number, area) in classes.items()]
    rows.append(["placed cells", count(placed), "100.00%", "{:.2f}".format(placed_area), "100.00%"])
    rows.append(["macros (not placed cells)", count(macros[0]), "-", "{:.2f}".format(macros[1]), "-"])
    header = ["Class", "Cells", "Share", "Area, um2", "Area share"]
    write_tsv(os.path.join(args.out, "cells_by_class.tsv"), header, rows)
    text = table(header, rows, "Cells by class on the final layout")
    repaired = collections.Counter(re.sub(r"\d+$", "", name) for name, cell in cells.items()
                                   if cell["class"] == "repair buffers")
    text += ("\nThe total equals the sign-off's placed_cells ({}), which leaves out fill, decaps, taps and macros. "
             "Repair buffers by name: {}.\n\n").format(
        count(report["placed_cells"]), ", ".join("{} {}".format(name, number) for name, number in repaired.most_common()))
    sections.append(text)

    # Hold buffers
    records, chains_by_pass = hold_buffers(args, cells)
    text, hold_count, hold_area = hold_tables(args, records)
    sections.append("Hold buffers: {} cells, {:.2f} um2\n\n".format(count(hold_count), hold_area) + text)

    # Power
    power_path = os.path.join(args.signoff, "power/instances.tsv")
    power_rows = read_tsv(power_path, POWER_COLUMNS)
    groups = collections.OrderedDict((name, [0, 0.0, 0.0, 0.0, 0.0]) for name in POWER_GROUPS)
    fill_power = 0.0
    leakage_tt = collections.defaultdict(float)
    group_of = {member: group for group, members in POWER_GROUPS.items() for member in members}
    register_masters = collections.defaultdict(lambda: [0, 0.0])
    for number, (instance, master, internal, switching, leakage, total) in enumerate(power_rows, 2):
        try:
            values = [float(internal), float(switching), float(leakage), float(total)]
        except ValueError:
            fail("{}: unparsed line {}".format(power_path, number))
        cell = cells.get(instance)
        if cell is None or cell["master"] != master:
            fail("{}: {} ({}) is not in the layout as such".format(power_path, instance, master))
        if cell["class"] is None:
            fill_power += values[3]
            continue
        group = groups[group_of[cell["class"]]]
        group[0] += 1
        for index, value in enumerate(values):
            group[index + 1] += value * 1e3
        leakage_tt[cell["class"]] += values[2] * 1e3
        if cell["class"] == "flip-flops and latches":
            register_masters[master][0] += 1
            register_masters[master][1] += values[3] * 1e3
    if len(power_rows) != len(cells):
        fail("{} lists {} instances, the layout has {}".format(power_path, len(power_rows), len(cells)))
    macro_mw = config["power"]["macro_mw"]
    configured = 0.0
    for name, cell in cells.items():
        if cell["macro"]:
            if cell["master"] not in macro_mw:
                fail("{} sets no macro_mw for {}".format(args.config, cell["master"]))
            configured += float(macro_mw[cell["master"]])
    instance_total = sum(group[4] for group in groups.values()) + fill_power * 1e3
    figures = report["figures"]
    if abs(instance_total + configured - figures["power_mw"]) > 0.1:
        fail("the instances sum to {:.3f} mW and the macros' configured power to {:.3f} mW, {:.3f} mW in all, "
             "against the report's {:.3f} mW".format(instance_total, configured, instance_total + configured,
                                                     figures["power_mw"]))
    rows = []
    for name, (number, internal, switching, leakage, total) in groups.items():
        if name == "macros":
            rows.append(["macros, instance table", count(number), "{:.3f}".format(internal),
                         "{:.3f}".format(switching), "{:.3f}".format(leakage), "{:.3f}".format(total),
                         share(total, figures["power_mw"])])
            rows.append(["macros, configured macro_mw", count(number), "-", "-", "-", "{:.3f}".format(configured),
                         share(configured, figures["power_mw"])])
        else:
            rows.append([name, count(number), "{:.3f}".format(internal), "{:.3f}".format(switching),
                         "{:.3f}".format(leakage), "{:.3f}".format(total), share(total, figures["power_mw"])])
    rows.append(["fill, decaps and taps", "-", "-", "-", "-", "{:.3f}".format(fill_power * 1e3),
                 share(fill_power * 1e3, figures["power_mw"])])
    rows.append(["total", count(len(power_rows) - sum(1 for cell in cells.values() if cell["class"] is None)),
                 "-", "-", "-", "{:.3f}".format(instance_total + configured), "100.00%"])
    header = ["Group", "Cells", "Internal, mW", "Switching, mW", "Leakage, mW", "Total, mW", "Share"]
    write_tsv(os.path.join(args.out, "power_by_group.tsv"), header, rows)
    figure_rows = [[name, "{:.3f}".format(figures[name])] for name in POWER_FIGURES]
    write_tsv(os.path.join(args.out, "power_report.tsv"), ["Figure", "mW"], figure_rows)
    macro_report = figures["macro_power_mw"]
    text = table(header, rows, "Power at TT on the workload by group (sign-off's instance table)")
    text += "\n" + table(["Report figure", "mW"], figure_rows, "The sign-off report's power figures")
    text += ("\nThe instances sum to {:.3f} mW, and the configured macro_mw of the {} macros adds {:.3f} mW, "
             "{:.3f} mW in all against the report's {:.3f} mW (difference {:+.3f} mW, allowed 0.1 mW). The macros "
             "take {:.3f} mW in the report, {} of the total, of which the instance table gives {:.3f} mW and the "
             "configured macro_mw {:.3f} mW. Counted by the configured macro_mw alone, as the drop counts them, "
             "they take {} of the total. Outside the macros the report leaves {:.3f} mW.\n\n").format(
        instance_total, sum(1 for cell in cells.values() if cell["macro"]), configured, instance_total + configured,
        figures["power_mw"], instance_total + configured - figures["power_mw"], macro_report,
        share(macro_report, figures["power_mw"]), groups["macros"][4], configured,
        share(configured, figures["power_mw"]), figures["power_mw"] - macro_report)
    rows = [[master, count(number), "{:.3f}".format(total), "{:.2f}".format(1e3 * total / number)]
            for master, (number, total) in sorted(register_masters.items(), key=lambda item: -item[1][1])]
    header = ["Master", "Cells", "Total, mW", "Each, uW"]
    write_tsv(os.path.join(args.out, "power_by_register.tsv"), header, rows)
    text += table(header, rows, "Power of the flip-flops and latches by master")
    text += "\n"
    sections.append(text)

    # Leakage
    slow, slow_units = liberty_leakage(args.platform, "SS")
    typical, typical_units = liberty_leakage(args.platform, "TT")
    leakage_ss = collections.defaultdict(float)
    leakage_tt_liberty = collections.defaultdict(float)
    for name, cell in cells.items():
        if cell["class"] in (None, "macros"):
            continue
        for found, sums, corner in ((slow, leakage_ss, "SS"), (typical, leakage_tt_liberty, "TT")):
            if cell["master"] not in found:
                fail("{} ({}) has no leakage value in the {} Liberty files".format(name, cell["master"], corner))
            sums[cell["class"]] += found[cell["master"]] * 1e3
    rows = [[name, "{:.4f}".format(leakage_tt[name]), "{:.4f}".format(leakage_tt_liberty[name]),
             "{:.4f}".format(leakage_ss[name])] for name in CLASSES]
    rows.append(["placed cells", "{:.4f}".format(sum(leakage_tt[name] for name in CLASSES)),
                 "{:.4f}".format(sum(leakage_tt_liberty.values())), "{:.4f}".format(sum(leakage_ss.values()))])
    rows.append(["macros", "{:.4f}".format(leakage_tt["macros"]), "-", "-"])
    header = ["Class", "TT, instance table, mW", "TT, Liberty, mW", "SS, Liberty, mW"]
    write_tsv(os.path.join(args.out, "leakage_by_class.tsv"), header, rows)
    text = table(header, rows, "Leakage by class")
    text += ("\nThe TT column is the sign-off's instance table on the workload. The Liberty columns sum each placed "
             "cell's leakage from the kit's libraries that the timing sessions read at that corner, in units of "
             "{} as the libraries state. These libraries give no cell_leakage_power, only leakage_power by input "
             "state, so each cell takes the mean over its states with the supply pins summed. The macros' views are "
             "typical only and are left out of the Liberty columns.\n\n").format(", ".join(sorted(set(slow_units) |
                                                                                                  set(typical_units))))
    sections.append(text)

    # SLVT by unit
    units = collections.defaultdict(lambda: [0, 0])
    for name, cell in cells.items():
        if cell["class"] in (None, "macros"):
            continue
        group = units[unit(name)]
        group[0] += 1
        if cell["master"].endswith("_ASAP7_75t_SL"):
            group[1] += 1
    rows = [[name, count(cells_count), count(slvt), share(slvt, cells_count)]
            for name, (cells_count, slvt) in sorted(units.items(), key=lambda item: -item[1][1])]
    slvt_total = sum(slvt for _, slvt in units.values())
    rows.append(["placed cells", count(placed), count(slvt_total), share(slvt_total, placed)])
    header = ["Unit", "Cells", "SLVT", "SLVT share"]
    write_tsv(os.path.join(args.out, "slvt_by_unit.tsv"), header, rows)
    text = table(header, rows, "SLVT cells by unit")
    text += ("\nA cell's unit is the first part of its hierarchical name, with the mixing lanes together as lanes. "
             "Cells that the flow added at the top (repair, hold, port and clock buffers, spares) count under top "
             "level.\n\n")
    sections.append(text)

    sections.append(spread(args.work, args.out, cells, chains_by_pass, args.passes))

    header_text = "Breakdown of {}\n{}\n\nSign-off {} ({}), {} placed cells, {:.3f} mW at TT.\n\n".format(
        args.layout, "=" * (13 + len(args.layout)), report["name"], args.signoff, count(report["placed_cells"]),
        figures["power_mw"])
    with open(os.path.join(args.out, "breakdown.txt"), "w") as handle:
        handle.write(header_text + "\n".join(sections))
    print("breakdown: {} placed cells, {} hold buffers ({:.2f} um2), {:.3f} mW, {} SLVT ({}), written to {}".format(
        count(placed), count(hold_count), hold_area, figures["power_mw"], count(slvt_total),
        share(slvt_total, placed), os.path.join(args.out, "breakdown.txt")))


def spread_only(args):
    cells = read_cells(args.work)
    _, chains_by_pass = hold_buffers(args, cells)
    text = spread(args.work, args.out, cells, chains_by_pass, args.passes)
    with open(os.path.join(args.out, "spread.txt"), "w") as handle:
        handle.write(text)
    print("breakdown: spread written to {}".format(os.path.join(args.out, "spread.txt")))


parser = argparse.ArgumentParser(prog="breakdown")
parser.add_argument("step", choices=["check", "spread", "tables"])
parser.add_argument("--layout", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--constraints", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--work")
parser.add_argument("--out")
parser.add_argument("--stamp")
parser.add_argument("--passes", nargs="+", default=["cts/fno_tile.def", "route/fno_tile.def", "eco/func.def",
                                                    "eco/fno_tile.def"])
arguments = parser.parse_args()
for required in sorted(set(STAGE_LAYOUTS.values()) - set(arguments.passes)):
    fail("--passes must list {}".format(required))
if arguments.step == "check":
    if not arguments.stamp:
        fail("check needs --stamp")
    check_inputs(arguments)
elif not arguments.work or not arguments.out:
    fail("{} needs --work and --out".format(arguments.step))
elif arguments.step == "spread":
    spread_only(arguments)
else:
    tables(arguments)
