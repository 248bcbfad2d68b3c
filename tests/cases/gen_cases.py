import argparse
import json
import os
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fno_ref

# Plusargs that change the streams or the results. The others only steer the bench.
DATA_PLUSARGS = ("batches", "seed", "amp", "wamp", "pattern", "fwd_shift", "inv_shift", "out_shift")
DEFAULT_LANES = 8


def define_value(defines, name):
    if isinstance(defines, dict):
        value = defines.get(name)
        return None if value is None else str(value)
    for item in defines or []:
        key, _, value = str(item).partition("=")
        if key == name:
            return value
    return None


def bench_lanes(defines):
    value = define_value(defines, "FNO_LANES")
    return DEFAULT_LANES if value is None else int(value, 0)


def read_runs(design_path, config_path):
    runs = []
    if not os.path.exists(design_path):
        raise SystemExit("{} not found".format(design_path))
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    lanes = bench_lanes(bench.get("defines") or design.get("defines"))
    for line in bench.get("plusargs") or []:
        runs.append((line, lanes))

    if os.path.exists(config_path):
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
        for extra in config.get("extra_bench", []):
            lanes = bench_lanes(extra.get("defines"))
            for line in extra.get("plusargs", []):
                runs.append((line, lanes))

    # runs at other lane counts, which the Makefile's lanes target builds and runs
    lane_path = os.path.join(os.path.dirname(design_path), "tests", "lane_runs.json")
    if os.path.exists(lane_path):
        with open(lane_path) as handle:
            for entry in json.load(handle):
                runs.append((entry["plusargs"], int(entry["lanes"])))
    return runs


def case_table(runs):
    cases = {}
    for line, lanes in runs:
        plusargs = fno_ref.parse_plusargs(line.split())
        name = plusargs.get("case")
        if not name:
            continue
        data = tuple((key, plusargs.get(key)) for key in DATA_PLUSARGS) + (("lanes", lanes),)
        if name in cases and cases[name][1] != data:
            raise SystemExit("case {} is given two different data sets: {} and {}".format(name, cases[name][0], line))
        cases[name] = (line, data, plusargs, lanes)
    return cases


def case_text(plusargs, lanes):
    beats = fno_ref.run(plusargs, lanes)
    return "".join(fno_ref.hex_field(beat, 64) + "\n" for beat in beats)


def main(argv):
    parser = argparse.ArgumentParser(prog="gen_cases.py")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "fno_tile.toml"))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="fail if a file is missing or differs, and write nothing")
    args = parser.parse_args(argv)

    cases = case_table(read_runs(args.design, args.config))
    stale = []
    for name in sorted(cases):
        line, _, plusargs, lanes = cases[name]
        path = os.path.join(args.out, name + ".hex")
        text = case_text(plusargs, lanes)
        old = None
        if os.path.exists(path):
            with open(path) as handle:
                old = handle.read()
        if old == text:
            print("{}: up to date".format(path))
            continue
        stale.append(path)
        if args.check:
            print("{}: out of date".format(path))
            continue

        # Write only changed files, so that an unchanged run list leaves every file as it was.
        with open(path, "w") as handle:
            handle.write(text)
        print("{}: written, {} beats, LANES={}, {}".format(path, text.count("\n"), lanes, line))

    if args.check and stale:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
