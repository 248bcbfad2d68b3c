import argparse
import os
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import fno_ref  # noqa: E402

CHANNELS = fno_ref.CHANNELS
MODES = fno_ref.MODES
PLANE_BEATS = fno_ref.PLANE_BEATS


# MIXED MODES FROM THE WHOLE CHAIN

def chain_batches(plusargs, lanes):
    records = []
    expected = fno_ref.run(plusargs, lanes, records)
    mixed = [record["mixed"] for record in records]
    residuals = [beat for record in records for beat in record["res"]]
    return mixed, residuals, expected


# RANDOM MIXED MODES
# Each plane draws its modes at its own amplitude, from a few bits up to the full 16, so that some planes
# saturate in the inverse passes and others stay exact.

def random_plane(rng):
    bits = rng.randint(3, 16)
    high = (1 << (bits - 1)) - 1
    return [(rng.randint(-high - 1, high), rng.randint(-high - 1, high)) for _ in range(MODES)]


def random_batches(plusargs, lanes):
    batches = fno_ref.plusarg_int(plusargs, "batches", 1)
    seed = fno_ref.plusarg_int(plusargs, "seed", 1)
    shifts = fno_ref.shift_settings(plusargs)
    rng = random.Random(seed)
    residuals = fno_ref.residual_beats(plusargs)

    mixed = []
    expected = []
    for b in range(batches):
        planes = [random_plane(rng) for _ in range(CHANNELS)]
        mixed.append(planes)
        for o in range(CHANNELS):
            first = (b * CHANNELS + o) * PLANE_BEATS
            residual = fno_ref.unpack_plane(residuals[first:first + PLANE_BEATS])
            columns = fno_ref.inverse_columns(planes[o], shifts["inv_col"])
            pixels = fno_ref.inverse_rows(columns, shifts["inv_row"])
            expected += fno_ref.pack_plane(fno_ref.output_pixels(pixels, residual, shifts["out"]))
    return mixed, residuals, expected


# FILES FOR THE BENCH

def write_hex(path, values, bits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(fno_ref.hex_field(value, bits) + "\n")


def main(argv):
    parser = argparse.ArgumentParser(prog="inv_path_vectors.py")
    parser.add_argument("directory", help="where the bench files go")
    parser.add_argument("--lanes", type=int, default=8, choices=(2, 4, 8))
    parser.add_argument("--source", choices=("chain", "random"), default="chain",
                        help="mixed modes from the whole reference chain, or random modes of every amplitude")
    parser.add_argument("plusargs", nargs="*", help="run plusargs such as +seed=3 +batches=2")
    args = parser.parse_intermixed_args(argv)
    plusargs = fno_ref.parse_plusargs(args.plusargs)

    if args.source == "chain":
        mixed, residuals, expected = chain_batches(plusargs, args.lanes)
    else:
        mixed, residuals, expected = random_batches(plusargs, args.lanes)

    words = []
    for planes in mixed:
        words += fno_ref.mixed_buffer_words(planes, args.lanes)

    shifts = fno_ref.shift_settings(plusargs)
    settings = [len(mixed), shifts["inv_col"], shifts["inv_row"], shifts["out"]]

    os.makedirs(args.directory, exist_ok=True)
    write_hex(os.path.join(args.directory, "mixed.hex"), words, 256)
    write_hex(os.path.join(args.directory, "residual.hex"), residuals, 64)
    write_hex(os.path.join(args.directory, "expected.hex"), expected, 64)
    write_hex(os.path.join(args.directory, "settings.hex"), settings, 8)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
