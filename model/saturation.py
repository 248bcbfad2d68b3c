import argparse
import sys

import fno_ref

POINTS = [
    ("forward_rows", 18, "forward row core"),
    ("forward_rows", 16, "row bins"),
    ("forward_columns", 18, "forward column core"),
    ("forward_columns", 16, "modes"),
    ("mix", 16, "mixed modes"),
    ("inverse_columns", 18, "inverse column core"),
    ("inverse_columns", 16, "inverse column outputs"),
    ("inverse_rows", 16, "inverse row inputs"),
    ("inverse_rows", 18, "inverse row core"),
    ("output_pixels", 8, "output pixels"),
]


def count_saturation(plusargs, lanes):
    counts = {}
    stage = [None]
    plain_sat = fno_ref.sat

    def counting_sat(x, bits):
        y = plain_sat(x, bits)
        total, clipped = counts.get((stage[0], bits), (0, 0))
        counts[(stage[0], bits)] = (total + 1, clipped + (y != x))
        return y

    def labelled(name, function):
        def call(*args):
            outer = stage[0]
            stage[0] = name
            result = function(*args)
            stage[0] = outer
            return result
        return call

    # Wrap every stage so that each call of sat is charged to its stage.
    originals = {name: getattr(fno_ref, name) for name, _, _ in POINTS}
    fno_ref.sat = counting_sat
    for name in originals:
        setattr(fno_ref, name, labelled(name, originals[name]))
    try:
        fno_ref.run(plusargs, lanes)
    finally:
        fno_ref.sat = plain_sat
        for name, function in originals.items():
            setattr(fno_ref, name, function)
    return counts


def main(argv):
    parser = argparse.ArgumentParser(prog="saturation.py")
    parser.add_argument("--lanes", type=int, default=8, choices=(2, 4, 8))
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args(argv)

    counts = count_saturation(fno_ref.parse_plusargs(args.plusargs), args.lanes)
    for name, bits, label in POINTS:
        total, clipped = counts.get((name, bits), (0, 0))
        rate = clipped / total if total else 0.0
        print("{:24s} {:3d} bits {:10d} values {:8d} saturated {:9.5f} %".format(label, bits, total, clipped, 100 * rate))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
