import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fno_ref  # noqa: E402

# Each case is read by tests/unit/fwd_path_tb.sv under the same name.
CASES = {
    "full_rate": ["+batches=2", "+seed=1"],
    "gaps": ["+batches=2", "+seed=2", "+fwd_shift=0x0000", "+amp=1"],
    "late": ["+batches=2", "+seed=3", "+fwd_shift=0x1f1f", "+amp=0"],
    "blocked": ["+batches=3", "+seed=4"],
    "rows": ["+batches=1", "+pattern=rows", "+fwd_shift=0x0000"],
    "reset": ["+batches=1", "+seed=5"],
}


def expected_words(plusargs):
    batches = fno_ref.plusarg_int(plusargs, "batches", 1)
    shifts = fno_ref.shift_settings(plusargs)
    beats = fno_ref.activation_beats(plusargs)
    words = []
    for b in range(batches):
        modes = []
        for c in range(fno_ref.CHANNELS):
            first = (b * fno_ref.CHANNELS + c) * fno_ref.PLANE_BEATS
            plane = fno_ref.unpack_plane(beats[first:first + fno_ref.PLANE_BEATS])
            rowbins = fno_ref.forward_rows(plane, shifts["fwd_row"])
            modes.append(fno_ref.forward_columns(rowbins, shifts["fwd_col"]))
        words += fno_ref.mode_buffer_words(modes)
    return batches, shifts, beats, words


def write_case(directory, name, items):
    plusargs = fno_ref.parse_plusargs(items)
    batches, shifts, beats, words = expected_words(plusargs)
    register = shifts["fwd_col"] << 8 | shifts["fwd_row"]

    with open(os.path.join(directory, name + ".cfg"), "w") as handle:
        handle.write("{} {:x}\n".format(batches, register))
    with open(os.path.join(directory, name + ".act.hex"), "w") as handle:
        for beat in beats:
            handle.write(fno_ref.hex_field(beat, 64) + "\n")
    with open(os.path.join(directory, name + ".modes.hex"), "w") as handle:
        for word in words:
            handle.write(fno_ref.hex_field(word, 256) + "\n")

    saturated = sum(1 for word in words for i in range(16)
                    if (word >> (16 * i)) & 0xFFFF in (0x7FFF, 0x8000))
    print("{}: {} batches, FWD_SHIFT 0x{:04x}, {} words, {} of {} mode parts saturated".format(
        name, batches, register, len(words), saturated, 16 * len(words)))


def main(argv):
    parser = argparse.ArgumentParser(prog="fwd_path_vectors.py")
    parser.add_argument("directory")
    args = parser.parse_args(argv)
    os.makedirs(args.directory, exist_ok=True)
    for name, items in CASES.items():
        write_case(args.directory, name, items)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
