import csv
import hashlib
import subprocess
import sys
from pathlib import Path

TOP = "fno_tile"

# CONTENTS
# Each file of the hand-off with what it holds and what in it rests on the SRAM models.
CONTENTS = {
    f"{TOP}.gds": ("layout, merged with the cells' layouts",
                   "the SRAMs are empty cells by name; the chip's merge supplies their layout"),
    f"{TOP}.lef": ("abstract with pins, obstructions and supply straps", ""),
    f"{TOP}.v": ("netlist without taps, end caps, decaps and fillers", ""),
    f"{TOP}.spef": ("parasitics of every signal net, from the kit's extraction rules", ""),
    f"{TOP}_slow.lib": ("timing model at SS, 0.63 V, 100 C",
                        "every port is registered beside its pins, so no arc passes through an SRAM"),
    f"{TOP}_fast.lib": ("timing model at FF",
                        "every port is registered beside its pins, so no arc passes through an SRAM"),
    f"{TOP}_func.sdc": ("functional constraints, port budgets resolved at SS", ""),
    f"{TOP}_shift.sdc": ("scan shift constraints", ""),
    f"{TOP}_loop_slow.rpt": ("accumulate loop, broadcast and stall paths per lane, setup at SS",
                             "the header says which paths touch an SRAM pin"),
    f"{TOP}_loop_fast.rpt": ("accumulate loop, broadcast and stall paths per lane, hold at FF",
                             "the header says which paths touch an SRAM pin"),
}

ESTIMATES = """\
Estimates: the SRAM macros have abstract, typical-only views. The slack of
every path that starts or ends at an SRAM pin, the SRAM clock lead, power and
static drop rest on them, and on the specification's macro power figures.
"""


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"manifest: FAIL, no commit to name: {error}")
    state = "with uncommitted changes" if status.stdout.strip() else "clean"
    return f"{head.stdout.strip()} ({state})"


SPARES = f"{TOP}_spares.csv"
SPARE_HEADER = ["name", "master", "kind", "cluster", "x_um", "y_um"]


def spare_lines(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != SPARE_HEADER:
        sys.exit(f"manifest: FAIL, {path.name} does not start with {','.join(SPARE_HEADER)}")
    lines = []
    for row in rows[1:]:
        if len(row) != len(SPARE_HEADER):
            sys.exit(f"manifest: FAIL, unreadable line in {path.name}: {','.join(row)}")
        name, master, kind, cluster, x, y = row
        if kind == "spare":
            lines.append(f"{name:32} {master:24} ({float(x):.3f}, {float(y):.3f})")
    if not lines:
        sys.exit(f"manifest: FAIL, no spare cell in {path.name}")
    return lines


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--spares"]
    folder = Path(arguments[0])
    release = arguments[1] if len(arguments) > 1 else ""
    if not release:
        sys.exit("manifest: FAIL, no release named")
    if "--spares" in sys.argv:
        CONTENTS[SPARES] = ("spare cells: name, cell, kind, cluster and lower-left corner in um", "")
    found = sorted(path.name for path in folder.iterdir() if path.name != "MANIFEST")
    missing = sorted(set(CONTENTS) - set(found))
    unknown = sorted(set(found) - set(CONTENTS))
    if missing or unknown:
        sys.exit(f"manifest: FAIL, missing {missing or 'none'}, not listed {unknown or 'none'}")

    lines = [f"{TOP} hand-off, release {release}", f"commit {commit()}", "", ESTIMATES]
    for name in sorted(CONTENTS):
        data = (folder / name).read_bytes()
        if not data:
            sys.exit(f"manifest: FAIL, {name} is empty")
        content, note = CONTENTS[name]
        lines.append(f"{hashlib.sha256(data).hexdigest()}  {name}")
        lines.append(f"    {len(data)} bytes, {content}")
        if note:
            lines.append(f"    {note}")
    if SPARES in CONTENTS:
        spares = spare_lines(folder / SPARES)
        lines += ["", f"Spare cells ({len(spares)}), for metal-only changes, inputs tied and outputs open:"]
        lines += [f"    {line}" for line in spares]
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(CONTENTS)} files in {folder / 'MANIFEST'}, release {release}, commit {commit()}")


main()
