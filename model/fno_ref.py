import argparse
import math
import os
import sys

MASK32 = 0xFFFFFFFF
POINTS = 32
ROWS = 32
COLUMNS = 32
ROW_BINS = 8
MODES = 128
CHANNELS = 32
PLANE_BEATS = 128
WEIGHT_BEATS = 8192

# Register values for a run that sets none
DEFAULT_FWD_SHIFT = 0x0307
DEFAULT_INV_SHIFT = 0x0303
DEFAULT_OUT_SHIFT = 0x0906
DEFAULT_AMP = 2
DEFAULT_WAMP = 3


# ROUNDING AND SATURATION

def rne(x, s):
    if s == 0:
        return x
    q = x >> s
    r = x - (q << s)
    half = 1 << (s - 1)
    if r > half or (r == half and q & 1):
        q += 1
    return q


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(x, low), high)


def bitrev5(p):
    return int(format(p, "05b")[::-1], 2)


# FFT CORE

def twiddle(k, inverse):
    wr = round(16384 * math.cos(2 * math.pi * k / POINTS))
    wi = round(-16384 * math.sin(2 * math.pi * k / POINTS))
    if inverse:
        wi = -wi
    return wr, wi


def fft32(re, im, shift_mask, inverse):
    xr = list(re)
    xi = list(im)
    for value in xr + xi:
        assert -(1 << 17) <= value < (1 << 17), "core input beyond 18 bits"

    for s in range(5):
        half_span = 16 >> s
        for block in range(0, POINTS, 2 * half_span):
            for i in range(half_span):
                top = block + i
                bottom = top + half_span

                # sum and difference
                ur = xr[top] + xr[bottom]
                ui = xi[top] + xi[bottom]
                vr = xr[top] - xr[bottom]
                vi = xi[top] - xi[bottom]

                # stage shift
                if shift_mask >> s & 1:
                    ur = rne(ur, 1)
                    ui = rne(ui, 1)
                    vr = rne(vr, 1)
                    vi = rne(vi, 1)

                ur = sat(ur, 18)
                ui = sat(ui, 18)
                vr = sat(vr, 18)
                vi = sat(vi, 18)

                # twiddle multiply
                if half_span > 1:
                    wr, wi = twiddle(i << s, inverse)
                    pr = vr * wr - vi * wi
                    pi = vr * wi + vi * wr
                    vr = sat(rne(pr, 14), 18)
                    vi = sat(rne(pi, 14), 18)

                xr[top] = ur
                xi[top] = ui
                xr[bottom] = vr
                xi[bottom] = vi
    return xr, xi


def natural_order(out_re, out_im):
    re = [0] * POINTS
    im = [0] * POINTS
    for p in range(POINTS):
        re[bitrev5(p)] = out_re[p]
        im[bitrev5(p)] = out_im[p]
    return re, im


def core_to_16(x):
    return sat(rne(x, 2), 16)


# FORWARD ROW PASS

def forward_rows(plane, row_shift):
    rowbins = [None] * ROWS
    for r in range(ROWS // 2):
        a = plane[2 * r]
        b = plane[2 * r + 1]
        zr = [pixel << 10 for pixel in a]
        zi = [pixel << 10 for pixel in b]
        out_re, out_im = fft32(zr, zi, row_shift, False)
        Zr, Zi = natural_order(out_re, out_im)

        # split the two real rows
        bins_a = []
        bins_b = []
        for k in range(ROW_BINS):
            k2 = (POINTS - k) % POINTS
            bins_a.append((sat(rne(Zr[k] + Zr[k2], 3), 16), sat(rne(Zi[k] - Zi[k2], 3), 16)))
            bins_b.append((sat(rne(Zi[k] + Zi[k2], 3), 16), sat(rne(Zr[k2] - Zr[k], 3), 16)))
        rowbins[2 * r] = bins_a
        rowbins[2 * r + 1] = bins_b
    return rowbins


# FORWARD COLUMN PASS

def mode_bin(q):
    if q < 8:
        return q
    return q + 16


def forward_columns(rowbins, col_shift):
    modes = [None] * MODES
    for kx in range(ROW_BINS):
        re = [rowbins[y][kx][0] << 2 for y in range(ROWS)]
        im = [rowbins[y][kx][1] << 2 for y in range(ROWS)]
        out_re, out_im = fft32(re, im, col_shift, False)
        Fr, Fi = natural_order(out_re, out_im)
        for q in range(16):
            n = mode_bin(q)
            modes[16 * kx + q] = (core_to_16(Fr[n]), core_to_16(Fi[n]))
    return modes


# MIXING

def mix(modes, weights, mix_shift):
    outputs = len(weights)
    mixed = []
    for o in range(outputs):
        row = []
        for m in range(MODES):
            acc_re = 0
            acc_im = 0
            for c in range(CHANNELS):
                xr, xi = modes[c][m]
                wr, wi = weights[o][c][m]
                acc_re += xr * wr - xi * wi
                acc_im += xr * wi + xi * wr
            assert -(1 << 31) <= acc_re < (1 << 31) and -(1 << 31) <= acc_im < (1 << 31)
            row.append((sat(rne(acc_re, mix_shift), 16), sat(rne(acc_im, mix_shift), 16)))
        mixed.append(row)
    return mixed


# INVERSE COLUMN PASS

def inverse_columns(mixed_plane, col_shift):
    columns = [[None] * ROW_BINS for _ in range(ROWS)]
    for kx in range(ROW_BINS):
        re = [0] * POINTS
        im = [0] * POINTS
        for q in range(16):
            n = mode_bin(q)
            re[n] = mixed_plane[16 * kx + q][0] << 2
            im[n] = mixed_plane[16 * kx + q][1] << 2
        out_re, out_im = fft32(re, im, col_shift, True)
        Cr, Ci = natural_order(out_re, out_im)
        for y in range(ROWS):
            columns[y][kx] = (core_to_16(Cr[y]), core_to_16(Ci[y]))
    return columns


# INVERSE ROW PASS

def real_mean(bins):
    # A real row has a real bin 0, so its imaginary part is dropped before two rows are packed.
    return [(bins[0][0], 0)] + list(bins[1:])


def inverse_rows(C, row_shift):
    pixels = [None] * ROWS
    for r in range(ROWS // 2):
        Ca = real_mean(C[2 * r])
        Cb = real_mean(C[2 * r + 1])

        # pack the bins of both rows
        zr = [0] * POINTS
        zi = [0] * POINTS
        for n in range(ROW_BINS):
            zr[n] = sat(Ca[n][0] - Cb[n][1], 16) << 2
            zi[n] = sat(Ca[n][1] + Cb[n][0], 16) << 2
        for n in range(POINTS - ROW_BINS + 1, POINTS):
            k = POINTS - n
            zr[n] = sat(Ca[k][0] + Cb[k][1], 16) << 2
            zi[n] = sat(Cb[k][0] - Ca[k][1], 16) << 2

        out_re, out_im = fft32(zr, zi, row_shift, True)
        xr, xi = natural_order(out_re, out_im)
        pixels[2 * r] = xr
        pixels[2 * r + 1] = xi
    return pixels


# OUTPUT

def output_pixel(x, res, out_shift):
    return sat(rne(x, out_shift) + res, 8)


def output_pixels(x, res, out_shift):
    return [[output_pixel(x[y][n], res[y][n], out_shift) for n in range(COLUMNS)] for y in range(ROWS)]


# REGISTERS AND PLUSARGS

def parse_plusargs(items):
    plusargs = {}
    for item in items:
        assert item.startswith("+"), item
        name, _, value = item[1:].partition("=")
        plusargs[name] = value
    return plusargs


def plusarg_int(plusargs, name, default, base=10):
    value = plusargs.get(name)
    if value is None or value == "":
        return default
    if isinstance(value, int):
        return value
    return int(value, base)


def shift_settings(plusargs):
    fwd = plusarg_int(plusargs, "fwd_shift", DEFAULT_FWD_SHIFT, 16)
    inv = plusarg_int(plusargs, "inv_shift", DEFAULT_INV_SHIFT, 16)
    out = plusarg_int(plusargs, "out_shift", DEFAULT_OUT_SHIFT, 16)
    return {
        "fwd_row": fwd & 0x1F,
        "fwd_col": fwd >> 8 & 0x1F,
        "inv_col": inv & 0x1F,
        "inv_row": inv >> 8 & 0x1F,
        "mix": out & 0x1F,
        "out": out >> 8 & 0x1F,
    }


# STREAM GENERATORS

def xorshift32(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def stream_words(seed, stream):
    x = (seed * 2654435761 + stream * 2246822519) % (1 << 32)
    if x == 0:
        x = 1
    while True:
        x = xorshift32(x)
        yield x


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def random_beats(words, count, width, shift):
    beats = []
    for _ in range(count):
        raw = 0
        for i in range(width // 32):
            raw |= next(words) << (32 * i)
        beat = 0
        for i in range(width // 8):
            value = signed(raw >> (8 * i), 8) >> shift
            beat |= (value & 0xFF) << (8 * i)
        beats.append(beat)
    return beats


def pack_bytes(values):
    beat = 0
    for i, value in enumerate(values):
        beat |= (value & 0xFF) << (8 * i)
    return beat


def pattern_row_pixel(y):
    return round(64 * math.cos(math.pi * y / 2))


def activation_beats(plusargs):
    batches = plusarg_int(plusargs, "batches", 1)
    count = batches * CHANNELS * PLANE_BEATS
    if plusargs.get("pattern") == "rows":
        beats = []
        for _ in range(batches * CHANNELS):
            for y in range(ROWS):
                for _ in range(4):
                    beats.append(pack_bytes([pattern_row_pixel(y)] * 8))
        return beats
    seed = plusarg_int(plusargs, "seed", 1)
    amp = plusarg_int(plusargs, "amp", DEFAULT_AMP)
    return random_beats(stream_words(seed, 1), count, 64, amp)


def weight_beats(plusargs, lanes):
    batches = plusarg_int(plusargs, "batches", 1)
    if plusargs.get("pattern") == "rows":
        weights = [[[(1, 0) if o == c else (0, 0) for _ in range(MODES)] for c in range(CHANNELS)] for o in range(CHANNELS)]
        return pack_weights(weights, lanes) * batches
    seed = plusarg_int(plusargs, "seed", 1)
    wamp = plusarg_int(plusargs, "wamp", DEFAULT_WAMP)
    return random_beats(stream_words(seed, 2), batches * WEIGHT_BEATS, 256, wamp)


def residual_beats(plusargs):
    batches = plusarg_int(plusargs, "batches", 1)
    count = batches * CHANNELS * PLANE_BEATS
    if plusargs.get("pattern") == "rows":
        return [0] * count
    seed = plusarg_int(plusargs, "seed", 1)
    amp = plusarg_int(plusargs, "amp", DEFAULT_AMP)
    return random_beats(stream_words(seed, 3), count, 64, amp)


# STREAM FORMATS

def weight_order(lanes):
    for g in range(CHANNELS // lanes):
        for m in range(MODES):
            for c in range(CHANNELS):
                for l in range(lanes):
                    yield lanes * g + l, c, m


def pack_weights(weights, lanes):
    beats = [0] * WEIGHT_BEATS
    for j, (o, c, m) in enumerate(weight_order(lanes)):
        wr, wi = weights[o][c][m]
        beats[j // 16] |= ((wi & 0xFF) << 8 | (wr & 0xFF)) << (16 * (j % 16))
    return beats


def unpack_weights(beats, lanes):
    weights = [[[None] * MODES for _ in range(CHANNELS)] for _ in range(CHANNELS)]
    for j, (o, c, m) in enumerate(weight_order(lanes)):
        field = beats[j // 16] >> (16 * (j % 16))
        weights[o][c][m] = (signed(field, 8), signed(field >> 8, 8))
    return weights


def unpack_plane(beats):
    plane = []
    for y in range(ROWS):
        row = []
        for beat in beats[4 * y:4 * y + 4]:
            row += [signed(beat >> (8 * i), 8) for i in range(8)]
        plane.append(row)
    return plane


def pack_plane(plane):
    beats = []
    for y in range(ROWS):
        for quarter in range(4):
            beats.append(pack_bytes(plane[y][8 * quarter:8 * quarter + 8]))
    return beats


# BUFFER WORDS

def mode_buffer_words(modes):
    words = []
    for c in range(CHANNELS):
        for w in range(16):
            word = 0
            for i in range(8):
                word |= complex_word(modes[c][8 * w + i]) << (32 * i)
            words.append(word)
    return words


def mixed_buffer_words(mixed, lanes):
    per_word = 8 // lanes
    words = [0] * 512
    for o in range(CHANNELS):
        g = o // lanes
        l = o % lanes
        for m in range(MODES):
            address = g * (MODES // per_word) + m // per_word
            slot = (m % per_word) * lanes + l
            words[address] |= complex_word(mixed[o][m]) << (32 * slot)
    return words


def complex_word(value):
    return (value[1] & 0xFFFF) << 16 | (value[0] & 0xFFFF)


# WHOLE RUN

def run_batch(planes, weights, residuals, shifts, record=None):
    rowbins = [forward_rows(plane, shifts["fwd_row"]) for plane in planes]
    modes = [forward_columns(bins, shifts["fwd_col"]) for bins in rowbins]
    mixed = mix(modes, weights, shifts["mix"])
    columns = [inverse_columns(mixed[o], shifts["inv_col"]) for o in range(CHANNELS)]
    pixels = [inverse_rows(columns[o], shifts["inv_row"]) for o in range(CHANNELS)]
    outputs = [output_pixels(pixels[o], residuals[o], shifts["out"]) for o in range(CHANNELS)]
    if record is not None:
        record.update(rowbins=rowbins, modes=modes, mixed=mixed, columns=columns, pixels=pixels, outputs=outputs)
    return outputs


def run(plusargs, lanes, records=None):
    assert lanes in (2, 4, 8)
    batches = plusarg_int(plusargs, "batches", 1)
    shifts = shift_settings(plusargs)
    act = activation_beats(plusargs)
    wgt = weight_beats(plusargs, lanes)
    res = residual_beats(plusargs)

    beats = []
    for b in range(batches):
        first_plane = b * CHANNELS
        planes = [unpack_plane(act[(first_plane + c) * PLANE_BEATS:(first_plane + c + 1) * PLANE_BEATS]) for c in range(CHANNELS)]
        residuals = [unpack_plane(res[(first_plane + o) * PLANE_BEATS:(first_plane + o + 1) * PLANE_BEATS]) for o in range(CHANNELS)]
        weights = unpack_weights(wgt[b * WEIGHT_BEATS:(b + 1) * WEIGHT_BEATS], lanes)

        record = None
        if records is not None:
            record = {"act": act[first_plane * PLANE_BEATS:(first_plane + CHANNELS) * PLANE_BEATS],
                      "wgt": wgt[b * WEIGHT_BEATS:(b + 1) * WEIGHT_BEATS],
                      "res": res[first_plane * PLANE_BEATS:(first_plane + CHANNELS) * PLANE_BEATS]}
            records.append(record)
        outputs = run_batch(planes, weights, residuals, shifts, record)

        for o in range(CHANNELS):
            beats += pack_plane(outputs[o])
    return beats


# DUMP FOR RTL DEBUGGING

def hex_field(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def dump(directory, plusargs, lanes):
    # Each line starts with its batch and indices in decimal, then the value in hex.
    # A complex value is written as its 32-bit word, imaginary part high.
    os.makedirs(directory, exist_ok=True)
    records = []
    beats = run(plusargs, lanes, records)

    files = {name: [] for name in ("act", "wgt", "res", "rowbins", "modes", "mode_words", "mixed",
                                   "mixed_words", "columns", "pixels")}
    for b, record in enumerate(records):
        for name, width in (("act", 64), ("wgt", 256), ("res", 64)):
            for i, beat in enumerate(record[name]):
                files[name].append("{} {} {}".format(b, i, hex_field(beat, width)))

        for c in range(CHANNELS):
            for y in range(ROWS):
                for k in range(ROW_BINS):
                    files["rowbins"].append("{} {} {} {} {}".format(b, c, y, k, hex_field(complex_word(record["rowbins"][c][y][k]), 32)))
            for m in range(MODES):
                files["modes"].append("{} {} {} {}".format(b, c, m, hex_field(complex_word(record["modes"][c][m]), 32)))

        for address, word in enumerate(mode_buffer_words(record["modes"])):
            files["mode_words"].append("{} {} {}".format(b, address, hex_field(word, 256)))

        for o in range(CHANNELS):
            for m in range(MODES):
                files["mixed"].append("{} {} {} {}".format(b, o, m, hex_field(complex_word(record["mixed"][o][m]), 32)))

        for address, word in enumerate(mixed_buffer_words(record["mixed"], lanes)):
            files["mixed_words"].append("{} {} {}".format(b, address, hex_field(word, 256)))

        for o in range(CHANNELS):
            for y in range(ROWS):
                for kx in range(ROW_BINS):
                    files["columns"].append("{} {} {} {} {}".format(b, o, y, kx, hex_field(complex_word(record["columns"][o][y][kx]), 32)))
                for n in range(COLUMNS):
                    files["pixels"].append("{} {} {} {} {}".format(b, o, y, n, hex_field(record["pixels"][o][y][n], 18)))

    for name, lines in files.items():
        write_lines(os.path.join(directory, name + ".hex"), lines)
    write_lines(os.path.join(directory, "out.hex"), [hex_field(beat, 64) for beat in beats])


def main(argv):
    parser = argparse.ArgumentParser(prog="fno_ref.py")
    parser.add_argument("--dump", metavar="DIR", help="write every intermediate value into DIR")
    parser.add_argument("--lanes", type=int, default=8, choices=(2, 4, 8))
    parser.add_argument("plusargs", nargs="*", help="bench plusargs such as +seed=3")
    args = parser.parse_args(argv)
    plusargs = parse_plusargs(args.plusargs)

    if args.dump:
        dump(args.dump, plusargs, args.lanes)
        return 0
    for beat in run(plusargs, args.lanes):
        print(hex_field(beat, 64))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
