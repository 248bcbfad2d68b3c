import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import fno_ref  # noqa: E402

POINTS = 32
HIGH = (1 << 17) - 1
LOW = -(1 << 17)
MASKS = 32


def full_range(rng):
    return [rng.randint(LOW, HIGH) for _ in range(POINTS)]


def small(rng):
    return [rng.randint(-64, 63) for _ in range(POINTS)]


def tiny(rng):
    return [rng.randint(-3, 3) for _ in range(POINTS)]


def engine_like(rng):
    return [rng.randint(-(1 << 15), (1 << 15) - 1) << 2 for _ in range(POINTS)]


def extremes(rng):
    return [rng.choice((LOW, HIGH)) for _ in range(POINTS)]


# Multiples of 2**13 meet the odd twiddle parts in exact ties of the 2**14 rounding, which random data
# almost never reaches.
def multiply_ties(rng):
    return [rng.randint(-8, 7) << 13 for _ in range(POINTS // 2)] + [0] * (POINTS // 2)


RANDOM_KINDS = (
    ("full range", full_range, 6),
    ("small", small, 3),
    ("tiny", tiny, 2),
    ("engine", engine_like, 3),
    ("extremes", extremes, 2),
    ("multiply ties", multiply_ties, 3),
)


def edge_patterns():
    patterns = [
        ("all high", [HIGH] * POINTS, [HIGH] * POINTS),
        ("all low", [LOW] * POINTS, [LOW] * POINTS),
        ("high and low", [HIGH] * POINTS, [LOW] * POINTS),
        ("alternating", [HIGH, LOW] * 16, [LOW, HIGH] * 16),
        ("halves", [HIGH] * 16 + [LOW] * 16, [LOW] * 16 + [HIGH] * 16),
        ("quarters", ([HIGH] * 4 + [LOW] * 4) * 4, ([LOW] * 2 + [HIGH] * 2) * 8),
    ]
    for n in (0, 1, 5, 16, 31):
        re = [0] * POINTS
        im = [0] * POINTS
        re[n] = LOW
        im[n] = HIGH
        patterns.append(("impulse {}".format(n), re, im))
    for k in (1, 3, 8, 13):
        tone_re = []
        tone_im = []
        for n in range(POINTS):
            wr, wi = fno_ref.twiddle((k * n) % POINTS, True)
            tone_re.append(max(LOW, min(HIGH, wr * 8)))
            tone_im.append(max(LOW, min(HIGH, wi * 8)))
        patterns.append(("tone {}".format(k), tone_re, tone_im))
    return patterns


def pick_gap(rng):
    choice = rng.random()
    if choice < 0.5:
        return 0
    if choice < 0.75:
        return rng.randint(1, 3)
    return rng.randint(4, 40)


def build_transforms(rng):
    transforms = []
    for mask in range(MASKS):
        for name, make, count in RANDOM_KINDS:
            for _ in range(count):
                transforms.append((name, mask, make(rng), make(rng)))
    for name, re, im in edge_patterns():
        for mask in (0, 1, 0x10, 0x15, 0x1F, rng.randrange(MASKS)):
            transforms.append((name, mask, list(re), list(im)))
    rng.shuffle(transforms)
    return transforms


class Counter:
    def __init__(self):
        self.saturated = 0
        self.ties = 0
        self.even_multiply_ties = 0

    def __enter__(self):
        plain_sat = fno_ref.sat
        plain_rne = fno_ref.rne

        def counting_sat(x, bits):
            y = plain_sat(x, bits)
            self.saturated += y != x
            return y

        def counting_rne(x, s):
            if s > 0 and x - (x >> s << s) == 1 << (s - 1):
                self.ties += 1
                self.even_multiply_ties += s == 14 and (x >> s) % 2 == 0
            return plain_rne(x, s)

        self.plain = (plain_sat, plain_rne)
        fno_ref.sat = counting_sat
        fno_ref.rne = counting_rne
        return self

    def __exit__(self, *exc):
        fno_ref.sat, fno_ref.rne = self.plain
        return False


def word(re, im):
    return (re & 0x3FFFF) << 18 | (im & 0x3FFFF)


def write_vectors(path, transforms, inverse, rng):
    lines = ["{:09x}".format(len(transforms))]
    saturating = 0
    ties = 0
    even_multiply_ties = 0
    for _, mask, re, im in transforms:
        with Counter() as counter:
            out_re, out_im = fno_ref.fft32(re, im, mask, inverse)
        saturating += counter.saturated > 0
        ties += counter.ties
        even_multiply_ties += counter.even_multiply_ties
        lines.append("{:09x}".format(pick_gap(rng) << 8 | mask))
        lines.extend("{:09x}".format(word(r, i)) for r, i in zip(re, im))
        lines.extend("{:09x}".format(word(r, i)) for r, i in zip(out_re, out_im))
    path.write_text("\n".join(lines) + "\n")
    return saturating, ties, even_multiply_ties


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    args.folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    transforms = build_transforms(rng)
    for inverse, name in ((False, "forward"), (True, "inverse")):
        path = args.folder / "fft_{}.hex".format(name)
        saturating, ties, even_multiply_ties = write_vectors(path, transforms, inverse, rng)
        print("{}: {} transforms, {} saturate somewhere, {} rounding ties, {} of them in a multiply and to even".format(
            path, len(transforms), saturating, ties, even_multiply_ties))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
