#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

LIMIT_PERCENT = 25.0

# Tap, fill and decap cells carry no logic and are left out of the count.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "genvar", "logic"}


class InputError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror or error}")


# DEF
def def_masters(text):
    if not re.search(r"^\s*END\s+DESIGN\s*$", text, re.MULTILINE):
        raise InputError("no END DESIGN, so the file is incomplete")
    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.MULTILINE)
    end = re.search(r"^\s*END\s+COMPONENTS\b", text, re.MULTILINE)
    if not header or not end or end.start() < header.end():
        raise InputError("no complete COMPONENTS section")
    masters = []
    for entry in text[header.end():end.start()].split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"unreadable component: {' '.join(words)[:80]}")
        masters.append(words[2])
    if len(masters) != int(header.group(1)):
        raise InputError(f"COMPONENTS says {header.group(1)}, the section holds {len(masters)}")
    return masters


# VERILOG
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        yield kind, match.group()


def verilog_modules(text):
    modules = {}
    stream = list(tokens(text))
    position = 0

    def skip_past(symbol):
        nonlocal position
        depth = 0
        while position < len(stream):
            kind, value = stream[position]
            position += 1
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
            elif value == symbol and depth == 0:
                return
        raise InputError(f"unexpected end of file looking for '{symbol}'")

    while position < len(stream):
        kind, value = stream[position]
        position += 1
        if value != "module":
            raise InputError(f"expected a module, found '{value}'")
        if position >= len(stream):
            raise InputError("unexpected end of file after 'module'")
        module = stream[position][1]
        position += 1
        skip_past(";")
        instances = []
        while True:
            if position >= len(stream):
                raise InputError(f"module {module} has no endmodule")
            kind, value = stream[position]
            if value == "endmodule":
                position += 1
                break
            if value in DECLARATIONS:
                skip_past(";")
                continue
            if kind not in ("name", "escaped"):
                raise InputError(f"unreadable statement in {module} at '{value}'")
            master = value
            position += 1
            if position < len(stream) and stream[position][1] == "#":
                position += 1
                skip_past(")")
            if position + 1 >= len(stream) or stream[position][0] not in ("name", "escaped") \
                    or stream[position + 1][1] != "(":
                raise InputError(f"unreadable instance of {master} in {module}")
            position += 1
            skip_past(";")
            instances.append(master)
        modules[module] = instances
    if not modules:
        raise InputError("no module")
    return modules


def netlist_masters(text):
    modules = verilog_modules(text)
    used = {master for instances in modules.values() for master in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise InputError(f"expected one top module, found {len(tops)}: {' '.join(tops[:5])}")

    # Modules of the file are expanded, so a hierarchical netlist counts every leaf cell.
    leaves = {}

    def expand(module, trail):
        if module in trail:
            raise InputError(f"module {module} instantiates itself")
        if module not in leaves:
            found = collections.Counter()
            for master in modules[module]:
                if master in modules:
                    found.update(expand(master, trail | {module}))
                else:
                    found[master] += 1
            leaves[module] = found
        return leaves[module]

    return list(expand(tops[0], frozenset()).elements())


# COUNT
def count(masters):
    flavours = collections.Counter()
    excluded = collections.Counter()
    others = collections.Counter()
    for master in masters:
        physical = PHYSICAL_ONLY.match(master)
        if physical:
            excluded[physical.group(1)] += 1
            continue
        match = FLAVOUR.search(master)
        if match:
            flavours[FLAVOUR_NAMES[match.group(1)]] += 1
        elif master.startswith("fakeram7_"):
            flavours["macro"] += 1
        else:
            flavours["other"] += 1
            others[master] += 1
    return flavours, excluded, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed DEF, or a gate-level Verilog netlist")
    arguments = parser.parse_args()

    path = arguments.design
    try:
        text = read_text(path)
        if re.search(r"\.def(\.gz)?$", path):
            masters = def_masters(text)
        else:
            masters = netlist_masters(text)
    except InputError as error:
        print(f"slvt share: FAIL {path}: {error}")
        return 1

    flavours, excluded, others = count(masters)
    total = sum(flavours.values())
    if total == 0:
        print(f"slvt share: FAIL {path}: no cells")
        return 1

    print(f"{path}")
    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour in ("SLVT", "LVT", "RVT", "SRAM", "macro", "other"):
        cells = flavours.get(flavour, 0)
        print(f"{flavour:<8} {cells:>8} {100.0 * cells / total:>7.2f}%")
    print(f"{'total':<8} {total:>8}")
    left_out = ", ".join(f"{excluded[kind]} {kind}" for kind in ("TAPCELL", "FILLER", "DECAP"))
    print(f"left out: {left_out}")
    if others:
        print("without a flavour: " + ", ".join(f"{cells} {master}" for master, cells in others.most_common()))

    share = 100.0 * flavours.get("SLVT", 0) / total
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print(f"slvt share: {verdict} {share:.2f}% of {total} cells are SLVT, limit {LIMIT_PERCENT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
