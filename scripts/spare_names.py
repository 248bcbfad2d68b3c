import csv
import sys
import tomllib

HEADER = ["name", "master", "kind", "cluster", "x_um", "y_um"]


def main():
    arguments = sys.argv[1:]
    config = None
    if arguments[:1] == ["--check"] and len(arguments) > 1:
        config, arguments = arguments[1], arguments[2:]
    if len(arguments) < 2:
        sys.exit("spare_names: FAIL, usage: spare_names.py [--check CONFIG.toml] SPARES.csv MASTER...")
    path, masters = arguments[0], set(arguments[1:])
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        sys.exit(f"spare_names: FAIL, {error}")
    if not rows or rows[0] != HEADER:
        sys.exit(f"spare_names: FAIL, {path} does not start with {','.join(HEADER)}")
    names = []
    for row in rows[1:]:
        if len(row) != len(HEADER):
            sys.exit(f"spare_names: FAIL, unreadable line in {path}: {','.join(row)}")
        if row[2] == "spare" and row[1] in masters:
            if not row[0].startswith("spare_"):
                sys.exit(f"spare_names: FAIL, {row[0]} is no spare name")
            names.append(row[0])
    if not names:
        sys.exit(f"spare_names: FAIL, no spare of {', '.join(sorted(masters))} in {path}")
    if config:
        try:
            with open(config, "rb") as handle:
                listed = tomllib.load(handle)["frozen"]["except"]
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            sys.exit(f"spare_names: FAIL, no [frozen] except list read from {config}: {error}")
        if listed != names:
            missing = sorted(set(names) - set(listed))
            extra = sorted(set(listed) - set(names))
            sys.exit(f"spare_names: FAIL, {config} lists {len(listed)} names, the spare list gives {len(names)}; "
                     f"not listed {missing[:4]}, not spares {extra[:4]}")
        print(f"spare_names: {config} excepts exactly the {len(names)} spares of {', '.join(sorted(masters))}")
        return
    lines = ["except = ["]
    for start in range(0, len(names), 4):
        lines.append("  " + " ".join(f'"{name}",' for name in names[start:start + 4]))
    lines.append("]")
    print("\n".join(lines))


main()
