import collections
import csv
import re
import sys

# Groups the failing endpoints of gap lists (scripts/gap_list.tcl) by unit and path class, and
# prints the groups as a table: count, worst slack and total slack. A file that is not a gap list,
# or a row that no rule classes, fails the script.
files = sys.argv[1:]
if not files:
    raise SystemExit("gap_classes: no gap list given")

STREAM_PORT = re.compile(r"^(act|wgt|res|out)_t\w+(\[\d+\])?$|^busy$")
LANE = re.compile(r"^gen_lane\[\d+\]\.u_mix_lane\.")
ACCUMULATOR = re.compile(r"^gen_lane\[\d+\]\.u_mix_lane\.acc_(re|im)(_\w+)?\[")
CONTROL = re.compile(r"(held|cfg_|select|_we$|_bank$|bank\b|cursor|shift_amount|read_next|index|"
                     r"_count|_valid|valid$|first|beat_half|port_final|running|ready|waddr|column_kx)")


def register(point):
    name = re.sub(r"\$_\w+", "", point)
    name = re.sub(r"/[A-Za-z_]+(\[\d+\])?$", "", name) if "u_macro" not in name else name
    return name


def unit(point):
    if LANE.match(point):
        return "lanes"
    if "/" not in point and "." not in point:
        return "ports"
    match = re.match(r"(u_\w+)(\.(u_\w+))?", point)
    if not match:
        raise SystemExit("gap_classes: no unit in {}".format(point))
    if match.group(1) in ("u_fwd_engine", "u_inv_engine") and match.group(3):
        return "{}.{}".format(match.group(1), match.group(3))
    return match.group(1)


def path_class(start, end, start_clock, end_clock):
    start_name, end_name = register(start), register(end)
    if "/" not in start and "." not in start or "/" not in end and "." not in end:
        port = start if "/" not in start and "." not in start else end
        return "stream port" if STREAM_PORT.match(port) else "other port"
    if start_clock != end_clock:
        return "crossing"
    if ACCUMULATOR.match(end_name):
        if ACCUMULATOR.match(start_name):
            return "loop: add"
        if re.search(r"acc_(first|valid)", start_name):
            return "loop: valid and first"
        if "broadcast_mode" in start_name:
            return "loop: broadcast"
        return "loop: product into the add"
    if LANE.match(end_name) and end.endswith("/ENA"):
        return "loop: clock-gate enable"
    if "weight_full" in start_name:
        return "loop: stall"
    if "u_macro" in start:
        return "SRAM read"
    if re.search(r"\.read_(select|macro)\[", start_name + "["):
        return "SRAM read select"
    if "u_macro" in end:
        return "SRAM write"
    if "broadcast_mode" in start_name and LANE.match(end_name):
        return "loop: broadcast"
    if ".u_fft." in end_name:
        if "twiddle_mult" in end_name or re.search(r"\.twiddle_(re|im)\[", start_name):
            return "FFT multiply"
        return "FFT adders and delay lines"
    if LANE.match(end_name):
        return "lane multiply"
    if CONTROL.search(start_name.split(".")[-1]):
        return "control fan-out"
    return "datapath"


groups = collections.defaultdict(lambda: [0, None, 0.0])
checks = set()
for file in files:
    with open(file) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.reader(lines, delimiter="\t"))
    if not rows or rows[0][:4] != ["check", "mode", "corner", "slack_ps"]:
        raise SystemExit("gap_classes: {} is not a gap list".format(file))
    for row in rows[1:]:
        if len(row) != 8:
            raise SystemExit("gap_classes: {}: unreadable row {}".format(file, row))
        check, mode, corner, slack, start, end, start_clock, end_clock = row
        checks.add((check, mode, corner))
        key = (check, mode, unit(end if "/" in end or "." in end else start),
               path_class(start, end, start_clock, end_clock))
        group = groups[key]
        group[0] += 1
        group[1] = float(slack) if group[1] is None else min(group[1], float(slack))
        group[2] += float(slack)

print("gap_classes: {} lists, {} endpoints in {} groups".format(
    len(files), sum(group[0] for group in groups.values()), len(groups)))
header = ("Check", "Mode", "Unit", "Class", "Endpoints", "Worst, ps", "Total, ps")
table = [(check, mode, unit_name, name, str(group[0]), "{:.1f}".format(group[1]), "{:.1f}".format(group[2]))
         for (check, mode, unit_name, name), group in sorted(groups.items(), key=lambda item: item[1][1])]
widths = [max(len(row[i]) for row in [header] + table) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in table:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
