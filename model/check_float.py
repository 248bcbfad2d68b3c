import argparse
import sys

import numpy as np

import fno_ref

# The measured RMS error may exceed the rounding-noise estimate by this factor, and no pixel may
# be further off than PEAK_LIMIT estimated RMS errors.
RMS_LIMIT = 1.5
PEAK_LIMIT = 8.0

# Shifts needed at amp 2 and wamp 3 to keep every stored value out of saturation
RANDOM_SHIFTS = {"fwd_shift": "0x0307", "inv_shift": "0x0303", "out_shift": "0x0906"}

# The pattern passes unscaled at these shifts, so every output pixel must be exactly half the input.
ROWS_SHIFTS = {"fwd_shift": "0x0f1f", "inv_shift": "0x0000", "out_shift": "0x0b00"}


def stages(mask):
    return bin(mask).count("1")


def rounding_variance(s):
    # Error variance of rne(x, s) when the low s bits of x are uniform
    return (1 + 2 * 4.0 ** -s) / 12


# FLOATING-POINT CHAIN

def float_columns(rowbins, shifts):
    spectrum = np.fft.fft(rowbins, axis=1) / 2 ** stages(shifts["fwd_col"])
    kept = np.concatenate([spectrum[:, 0:8, :], spectrum[:, 24:32, :]], axis=1)
    return kept.transpose(0, 2, 1).reshape(-1, fno_ref.MODES)


def float_mix(modes, weights, shifts):
    return np.einsum("cm,ocm->om", modes, weights) / 2 ** shifts["mix"]


def float_inverse_columns(mixed, shifts):
    padded = np.zeros((mixed.shape[0], 32, 8), dtype=complex)
    by_column = mixed.reshape(-1, 8, 16).transpose(0, 2, 1)
    padded[:, 0:8, :] = by_column[:, 0:8, :]
    padded[:, 24:32, :] = by_column[:, 8:16, :]
    return np.fft.ifft(padded, axis=1) * 32 / 2 ** stages(shifts["inv_col"])


def float_inverse_rows(columns, shifts):
    # irfft drops the imaginary part of bin 0, as the tile does.
    return np.fft.irfft(columns, n=32, axis=2) * 32 * 4 / 2 ** stages(shifts["inv_row"])


def float_chain(planes, weights, shifts):
    rowbins = np.fft.rfft(planes, axis=2)[:, :, 0:8] * 256 / 2 ** stages(shifts["fwd_row"])
    modes = float_columns(rowbins, shifts)
    mixed = float_mix(modes, weights, shifts)
    columns = float_inverse_columns(mixed, shifts)
    return float_inverse_rows(columns, shifts)


# ROUNDING NOISE ESTIMATE

def core_noise(mask):
    # Variance at a core output, per part, from the shifts and twiddle products inside the core.
    # A stage doubles the variance it receives and a shifting stage then quarters it.
    nontrivial = [14 / 16, 6 / 8, 2 / 4, 0, 0]
    variance = 0.0
    for s in range(5):
        variance *= 2
        if mask >> s & 1:
            variance = variance / 4 + rounding_variance(1)
        variance += 0.5 * nontrivial[s] / 12
    return variance


def complex_noise(generator, shape, variance):
    scale = np.sqrt(variance)
    return generator.normal(0, scale, shape) + 1j * generator.normal(0, scale, shape)


def estimated_error(weights, shifts, shape, generator):
    rowbin_variance = 2 * core_noise(shifts["fwd_row"]) / 64 + rounding_variance(3)
    mode_variance = core_noise(shifts["fwd_col"]) / 16 + rounding_variance(2)
    mixed_variance = rounding_variance(shifts["mix"]) if shifts["mix"] else 0.0
    column_variance = core_noise(shifts["inv_col"]) / 16 + rounding_variance(2)
    pixel_variance = core_noise(shifts["inv_row"])

    rowbin_noise = complex_noise(generator, (shape[0], 32, 8), rowbin_variance)
    rowbin_noise[:, :, 0] = rowbin_noise[:, :, 0].real
    mode_noise = complex_noise(generator, (shape[0], fno_ref.MODES), mode_variance)
    mixed_noise = complex_noise(generator, (shape[0], fno_ref.MODES), mixed_variance)
    column_noise = complex_noise(generator, (shape[0], 32, 8), column_variance)
    pixel_noise = generator.normal(0, np.sqrt(pixel_variance), shape)

    # The chain is linear, so each source is carried to the pixels on its own.
    modes = float_columns(rowbin_noise, shifts) + mode_noise
    mixed = float_mix(modes, weights, shifts) + mixed_noise
    columns = float_inverse_columns(mixed, shifts) + column_noise
    return float_inverse_rows(columns, shifts) + pixel_noise


# COMPARISON

def batch_inputs(plusargs, lanes):
    act = fno_ref.activation_beats(plusargs)
    wgt = fno_ref.weight_beats(plusargs, lanes)
    res = fno_ref.residual_beats(plusargs)
    planes = [fno_ref.unpack_plane(act[c * 128:(c + 1) * 128]) for c in range(32)]
    residuals = [fno_ref.unpack_plane(res[o * 128:(o + 1) * 128]) for o in range(32)]
    weights = fno_ref.unpack_weights(wgt[0:fno_ref.WEIGHT_BEATS], lanes)
    return planes, weights, residuals


def compare(plusargs, lanes=8):
    shifts = fno_ref.shift_settings(plusargs)
    planes, weights, residuals = batch_inputs(plusargs, lanes)
    record = {}
    fno_ref.run_batch(planes, weights, residuals, shifts, record)

    fixed = np.array(record["pixels"], dtype=float)
    complex_weights = np.array(weights, dtype=float)
    complex_weights = complex_weights[..., 0] + 1j * complex_weights[..., 1]
    reference = float_chain(np.array(planes, dtype=float), complex_weights, shifts)
    error = fixed - reference

    generator = np.random.default_rng(1)
    estimate = estimated_error(complex_weights, shifts, fixed.shape, generator)
    return {
        "signal_rms": float(np.sqrt(np.mean(reference ** 2))),
        "error_rms": float(np.sqrt(np.mean(error ** 2))),
        "error_peak": float(np.max(np.abs(error))),
        "estimate_rms": float(np.sqrt(np.mean(estimate ** 2))),
        "outputs": record["outputs"],
    }


def check_random(seed):
    plusargs = dict(RANDOM_SHIFTS, seed=str(seed))
    result = compare(plusargs)
    passed = result["error_rms"] <= RMS_LIMIT * result["estimate_rms"]
    passed = passed and result["error_peak"] <= PEAK_LIMIT * result["estimate_rms"]
    print("random seed {}: signal rms {:.1f}, error rms {:.3f} (estimate {:.3f}), peak {:.3f} LSB: {}".format(
        seed, result["signal_rms"], result["error_rms"], result["estimate_rms"], result["error_peak"],
        "pass" if passed else "FAIL"))
    return passed


def check_rows():
    plusargs = dict(ROWS_SHIFTS, pattern="rows")
    result = compare(plusargs)
    expected = [[fno_ref.pattern_row_pixel(y) // 2] * 32 for y in range(32)]
    exact = all(plane == expected for plane in result["outputs"])
    passed = exact and result["error_peak"] == 0
    print("row pattern: outputs {} half the input, peak error {:.3f} LSB: {}".format(
        "equal" if exact else "differ from", result["error_peak"], "pass" if passed else "FAIL"))
    return passed


def main(argv):
    parser = argparse.ArgumentParser(prog="check_float.py")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    args = parser.parse_args(argv)

    results = [check_random(seed) for seed in args.seeds]
    results.append(check_rows())
    if all(results):
        print("check_float: pass")
        return 0
    print("check_float: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
