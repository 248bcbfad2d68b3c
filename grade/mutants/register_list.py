import argparse
import json
import re
import sys


# Every name whose bits all come from registers, port aliases included, becomes one line
# SAME(label, name), the label being the name in word characters.
def register_names(module):
    state_bits = set()
    for cell in module["cells"].values():
        if "Q" in cell["connections"]:
            state_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    names = []
    for name, net in module["netnames"].items():
        bits = [bit for bit in net["bits"] if isinstance(bit, int)]
        if name.startswith("$") or not bits or len(bits) != len(net["bits"]):
            continue
        if all(bit in state_bits for bit in bits):
            names.append(name)
    return sorted(names), state_bits


def main(argv):
    parser = argparse.ArgumentParser(prog="register_list.py")
    parser.add_argument("json", help="Yosys JSON of the flattened unit, memories mapped to registers")
    parser.add_argument("top", help="module name in the JSON")
    parser.add_argument("output", help="SV include to write")
    parser.add_argument("--exclude", action="append", default=[], help="regular expression of whole names to leave out")
    args = parser.parse_args(argv)

    with open(args.json) as handle:
        design = json.load(handle)
    if args.top not in design["modules"]:
        print(f"register_list.py: no module {args.top} in {args.json}", file=sys.stderr)
        return 1
    names, state_bits = register_names(design["modules"][args.top])
    if not names:
        print(f"register_list.py: no registers in {args.top}", file=sys.stderr)
        return 1

    # An exclusion that matches nothing is an error, so that a renamed register is not lost quietly.
    patterns = [re.compile(pattern) for pattern in args.exclude]
    used = [0] * len(patterns)
    kept = []
    for name in names:
        hits = [index for index, pattern in enumerate(patterns) if pattern.fullmatch(name)]
        for index in hits:
            used[index] += 1
        if not hits:
            kept.append(name)
    unused = [args.exclude[index] for index, count in enumerate(used) if count == 0]
    if unused:
        print(f"register_list.py: exclusion matches no register: {', '.join(unused)}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        for name in kept:
            label = "same_" + re.sub(r"\W+", "_", name).strip("_")
            handle.write(f"`SAME({label}, {name})\n")
    print(f"register_list.py: {len(kept)} of {len(names)} register names kept, {len(state_bits)} state bits")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
