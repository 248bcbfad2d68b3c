import re
import sys

# The routed nets whose names start with the prefix replace their unrouted entries in the base DEF.
# Every other line of the base DEF is written out unchanged.
routed_def, base_def, out_def, prefix = sys.argv[1:5]


def fail(message):
    raise SystemExit("splice_routes: " + message)


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(r"\s*{}\s+\d+\s*;".format(name), line)), None)
    if start is None:
        return None, None
    end = next((i for i in range(start + 1, len(lines)) if re.match(r"\s*END\s+{}\b".format(name), lines[i])), None)
    if end is None:
        fail("{} section has no end".format(name))
    return start, end


def statements(lines, start, end):
    found = {}
    first = None
    for i in range(start + 1, end):
        text = lines[i].strip()
        if first is None:
            if not text:
                continue
            if not text.startswith("- "):
                fail("unexpected line {}: {}".format(i + 1, text[:80]))
            first = i
        if text.endswith(";"):
            name = lines[first].split()[1]
            found[name] = (first, i + 1)
            first = None
    if first is not None:
        fail("statement at line {} has no end".format(first + 1))
    return found


def connections(lines, span):
    text = " ".join(line.strip() for line in lines[span[0]:span[1]])
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


routed = read_lines(routed_def)
base = read_lines(base_def)

# NETS
routed_start, routed_end = section(routed, "NETS")
base_start, base_end = section(base, "NETS")
if routed_start is None or base_start is None:
    fail("a DEF has no NETS section")
routed_nets = statements(routed, routed_start, routed_end)
base_nets = statements(base, base_start, base_end)
names = sorted(name for name in base_nets if name.startswith(prefix))
if not names:
    fail("no net in {} starts with {}".format(base_def, prefix))
vias = set()
for name in names:
    if name not in routed_nets:
        fail("net {} is not in {}".format(name, routed_def))
    span = routed_nets[name]
    text = "".join(routed[span[0]:span[1]])
    if "+ ROUTED" not in text:
        fail("net {} has no routing in {}".format(name, routed_def))
    if connections(routed, span) != connections(base, base_nets[name]):
        fail("net {} has other pins in {}".format(name, routed_def))
    vias.update(re.findall(r"\)\s+(\S+)(?=\s|$)", text))
extra = sorted(name for name in routed_nets if name.startswith(prefix) and name not in base_nets)
if extra:
    fail("nets {} are not in {}".format(", ".join(extra), base_def))

# VIAS
# Vias that the router defined for these nets are added to the base DEF's list.
added_vias = []
routed_via_start, routed_via_end = section(routed, "VIAS")
base_via_start, base_via_end = section(base, "VIAS")
if routed_via_start is not None:
    routed_vias = statements(routed, routed_via_start, routed_via_end)
    base_vias = statements(base, base_via_start, base_via_end) if base_via_start is not None else {}
    added_vias = sorted(name for name in vias if name in routed_vias and name not in base_vias)
if added_vias and base_via_start is None:
    fail("the routed nets use vias {} and {} has no VIAS section".format(", ".join(added_vias), base_def))

# SPLICE
replace = {base_nets[name][0]: (base_nets[name][1], routed[slice(*routed_nets[name])]) for name in names}
insert_vias = []
for name in added_vias:
    insert_vias.extend(routed[slice(*routed_vias[name])])
with open(out_def, "w") as handle:
    i = 0
    while i < len(base):
        if i == base_via_start and added_vias:
            count = int(base[i].split()[1]) + len(added_vias)
            handle.write(re.sub(r"\d+", str(count), base[i], count=1))
        elif i == base_via_end and added_vias:
            handle.writelines(insert_vias)
            handle.write(base[i])
        elif i in replace:
            end, text = replace[i]
            handle.writelines(text)
            i = end
            continue
        else:
            handle.write(base[i])
        i += 1
print("splice_routes: {} routed nets spliced into {}, {} vias added".format(len(names), out_def, len(added_vias)))
