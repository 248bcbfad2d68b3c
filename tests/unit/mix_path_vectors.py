import argparse
import os
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import fno_ref  # noqa: E402

CHANNELS = fno_ref.CHANNELS
PLANE_BEATS = fno_ref.PLANE_BEATS
WEIGHT_BEATS = fno_ref.WEIGHT_BEATS


def batch_words(plusargs, lanes):
    batches = fno_ref.plusarg_int(plusargs, "batches", 1)
    shifts = fno_ref.shift_settings(plusargs)
    act = fno_ref.activation_beats(plusargs)
    wgt = fno_ref.weight_beats(plusargs, lanes)

    mode_words = []
    mixed_words = []
    for b in range(batches):
        first = b * CHANNELS * PLANE_BEATS
        planes = [fno_ref.unpack_plane(act[first + c * PLANE_BEATS:first + (c + 1) * PLANE_BEATS]) for c in range(CHANNELS)]
        modes = [fno_ref.forward_columns(fno_ref.forward_rows(plane, shifts["fwd_row"]), shifts["fwd_col"]) for plane in planes]
        weights = fno_ref.unpack_weights(wgt[b * WEIGHT_BEATS:(b + 1) * WEIGHT_BEATS], lanes)
        mixed = fno_ref.mix(modes, weights, shifts["mix"])
        mode_words += fno_ref.mode_buffer_words(modes)
        mixed_words += fno_ref.mixed_buffer_words(mixed, lanes)
    return mode_words, mixed_words


def write_words(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(fno_ref.hex_field(word, 256) + "\n")


def main(argv):
    parser = argparse.ArgumentParser(prog="mix_path_vectors.py")
    parser.add_argument("--lanes", type=int, default=8, choices=(2, 4, 8))
    parser.add_argument("--out", required=True, help="folder for mode_words.hex and mixed_words.hex")
    parser.add_argument("plusargs", nargs="*", help="the bench run's plusargs, such as +seed=3")
    args = parser.parse_args(argv)
    plusargs = fno_ref.parse_plusargs(args.plusargs)

    mode_words, mixed_words = batch_words(plusargs, args.lanes)
    os.makedirs(args.out, exist_ok=True)
    write_words(os.path.join(args.out, "mode_words.hex"), mode_words)
    write_words(os.path.join(args.out, "mixed_words.hex"), mixed_words)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
