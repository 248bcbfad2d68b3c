import os
import random
import sys
from fractions import Fraction

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import check_float
import fno_ref


# ROUNDING AND SATURATION

@pytest.mark.parametrize("s", range(5))
def test_rne_matches_exact_rounding(s):
    for x in range(-300, 301):
        assert fno_ref.rne(x, s) == round(Fraction(x, 2 ** s))


@pytest.mark.parametrize("s", range(1, 5))
def test_rne_ties_go_to_even(s):
    half = 2 ** (s - 1)
    for q in range(-6, 6):
        tie = q * 2 ** s + half
        expected = q if q % 2 == 0 else q + 1
        assert fno_ref.rne(tie, s) == expected
        assert fno_ref.rne(-tie, s) == -expected


def test_rne_tie_examples():
    assert fno_ref.rne(1, 1) == 0
    assert fno_ref.rne(3, 1) == 2
    assert fno_ref.rne(-1, 1) == 0
    assert fno_ref.rne(-3, 1) == -2
    assert fno_ref.rne(6, 2) == 2
    assert fno_ref.rne(-6, 2) == -2
    assert fno_ref.rne(10, 2) == 2
    assert fno_ref.rne(-10, 2) == -2
    assert fno_ref.rne(24, 4) == 2
    assert fno_ref.rne(-8, 4) == 0
    assert fno_ref.rne(7, 0) == 7


def test_sat():
    assert fno_ref.sat(127, 8) == 127
    assert fno_ref.sat(128, 8) == 127
    assert fno_ref.sat(-128, 8) == -128
    assert fno_ref.sat(-129, 8) == -128
    assert fno_ref.sat(40000, 16) == 32767
    assert fno_ref.sat(-40000, 16) == -32768
    assert fno_ref.sat(131072, 18) == 131071
    assert fno_ref.sat(-131073, 18) == -131072
    assert fno_ref.sat(-5, 18) == -5


# FFT CORE

def test_twiddle_table():
    real = [16384, 16069, 15137, 13623, 11585, 9102, 6270, 3196, 0, -3196, -6270, -9102, -11585, -13623, -15137, -16069]
    imaginary = [0, -3196, -6270, -9102, -11585, -13623, -15137, -16069, -16384, -16069, -15137, -13623, -11585, -9102, -6270, -3196]
    for k in range(16):
        assert fno_ref.twiddle(k, False) == (real[k], imaginary[k])
        assert fno_ref.twiddle(k, True) == (real[k], -imaginary[k])


def core_result(re, im, mask, inverse):
    out_re, out_im = fno_ref.fft32(re, im, mask, inverse)
    natural = [0j] * 32
    for p in range(32):
        natural[fno_ref.bitrev5(p)] = out_re[p] + 1j * out_im[p]
    return np.array(natural)


def test_fft32_output_order():
    # A tone at bin 1 leaves at output position 16.
    re = [round(4000 * np.cos(2 * np.pi * n / 32)) for n in range(32)]
    im = [round(4000 * np.sin(2 * np.pi * n / 32)) for n in range(32)]
    out_re, out_im = fno_ref.fft32(re, im, 0, False)
    peak = max(range(32), key=lambda p: abs(out_re[p]) + abs(out_im[p]))
    assert peak == 16
    assert abs(out_re[16] - 128000) < 40


def test_fft32_impulse_is_exact():
    re = [1000] + [0] * 31
    im = [-77] + [0] * 31
    for inverse in (False, True):
        out_re, out_im = fno_ref.fft32(re, im, 0, inverse)
        assert out_re == [1000] * 32
        assert out_im == [-77] * 32


# The 14-bit twiddles alone give a few LSBs of error at outputs near 18 bits.
@pytest.mark.parametrize("inverse", [False, True])
@pytest.mark.parametrize("mask, tolerance", [(0x00, 8), (0x05, 8), (0x1F, 3)])
def test_fft32_against_numpy(inverse, mask, tolerance):
    generator = random.Random(11 + mask)
    for _ in range(20):
        re = [generator.randint(-2000, 2000) for _ in range(32)]
        im = [generator.randint(-2000, 2000) for _ in range(32)]
        x = np.array(re) + 1j * np.array(im)
        expected = np.fft.ifft(x) * 32 if inverse else np.fft.fft(x)
        scale = 2 ** bin(mask).count("1")
        result = core_result(re, im, mask, inverse)
        assert np.max(np.abs(result - expected / scale)) < tolerance


def test_fft32_saturates_at_18_bits():
    re = [100000] * 32
    im = [0] * 32
    out_re, _ = fno_ref.fft32(re, im, 0, False)
    assert out_re[0] == 131071


def test_fft32_rejects_wide_input():
    with pytest.raises(AssertionError):
        fno_ref.fft32([1 << 17] + [0] * 31, [0] * 32, 0, False)


# PASSES

def random_plane(seed, amplitude):
    generator = random.Random(seed)
    return [[generator.randint(-amplitude, amplitude - 1) for _ in range(32)] for _ in range(32)]


def round_trip(plane, fwd_row, fwd_col, inv_col, inv_row):
    rowbins = fno_ref.forward_rows(plane, fwd_row)
    modes = fno_ref.forward_columns(rowbins, fwd_col)
    columns = fno_ref.inverse_columns(modes, inv_col)
    return np.array(fno_ref.inverse_rows(columns, inv_row), dtype=float)


def low_pass(plane):
    spectrum = np.fft.fft2(np.array(plane, dtype=float))
    kept = np.zeros_like(spectrum)
    kept[0:8, 0:8] = spectrum[0:8, 0:8]
    kept[24:32, 0:8] = spectrum[24:32, 0:8]
    rows = np.fft.ifft(kept, axis=0)
    return np.fft.irfft(rows[:, 0:8], n=32, axis=1)


def test_round_trip_constant_plane_is_exact():
    plane = [[5] * 32 for _ in range(32)]
    pixels = round_trip(plane, 0x1F, 0x0F, 0x00, 0x00)
    # Gain 2**20 less nine stage shifts
    assert np.all(pixels == 5 * 2 ** 11)


def test_round_trip_random_plane():
    plane = random_plane(3, 32)
    pixels = round_trip(plane, 0x07, 0x03, 0x03, 0x03)
    expected = low_pass(plane) * 2 ** (20 - 9)
    error = pixels - expected
    assert np.sqrt(np.mean(expected ** 2)) > 15000
    assert np.sqrt(np.mean(error ** 2)) < 8.0
    assert np.max(np.abs(error)) < 40.0


def test_forward_rows_match_numpy():
    plane = random_plane(5, 32)
    rowbins = fno_ref.forward_rows(plane, 0x07)
    expected = np.fft.rfft(np.array(plane, dtype=float), axis=1)[:, 0:8] * 256 / 8
    result = np.array([[complex(*value) for value in row] for row in rowbins])
    assert np.max(np.abs(result - expected)) < 1.5
    assert all(row[0][1] == 0 for row in rowbins)


def test_mix_is_exact_sum():
    generator = random.Random(9)
    modes = [[(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(128)] for _ in range(32)]
    weights = [[[(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(128)] for _ in range(32)] for _ in range(2)]
    mixed = fno_ref.mix(modes, weights, 11)
    for o in range(2):
        for m in (0, 77, 127):
            total = sum(complex(*modes[c][m]) * complex(*weights[o][c][m]) for c in range(32))
            expected_re = fno_ref.sat(round(Fraction(int(total.real), 2 ** 11)), 16)
            expected_im = fno_ref.sat(round(Fraction(int(total.imag), 2 ** 11)), 16)
            assert mixed[o][m] == (expected_re, expected_im)


def test_output_pixel():
    assert fno_ref.output_pixel(3 * 512 + 256, 0, 9) == 4
    assert fno_ref.output_pixel(5 * 512 + 256, 0, 9) == 6
    assert fno_ref.output_pixel(-256, 1, 9) == 1
    assert fno_ref.output_pixel(131071, 0, 9) == 127
    assert fno_ref.output_pixel(-131072, -1, 9) == -128
    assert fno_ref.output_pixel(100, -128, 0) == -28


# STREAMS AND WORDS

def test_xorshift32():
    assert fno_ref.xorshift32(1) == 270369
    words = fno_ref.stream_words(1, 1)
    assert next(words) == fno_ref.xorshift32((2654435761 + 2246822519) % 2 ** 32)


def test_zero_state_becomes_one():
    words = fno_ref.stream_words(0, 0)
    assert next(words) == 270369


def test_activation_bytes_are_shifted():
    beats = fno_ref.activation_beats({"amp": "2"})
    words = fno_ref.stream_words(1, 1)
    raw = next(words) | next(words) << 32
    for i in range(8):
        assert fno_ref.signed(beats[0] >> (8 * i), 8) == fno_ref.signed(raw >> (8 * i), 8) >> 2


@pytest.mark.parametrize("lanes", [2, 4, 8])
def test_weight_packing_round_trip(lanes):
    beats = fno_ref.weight_beats({}, lanes)
    assert len(beats) == 8192
    weights = fno_ref.unpack_weights(beats, lanes)
    assert fno_ref.pack_weights(weights, lanes) == beats


def test_weight_order_first_beat():
    # At 2 lanes the first beat holds channels 0 and 1 of mode 0 for input channels 0 to 7.
    beats = fno_ref.weight_beats({}, 2)
    weights = fno_ref.unpack_weights(beats, 2)
    for j in range(16):
        field = beats[0] >> (16 * j) & 0xFFFF
        o = j % 2
        c = j // 2
        assert weights[o][c][0] == (fno_ref.signed(field, 8), fno_ref.signed(field >> 8, 8))


def test_mixed_buffer_word_layout():
    mixed = [[(o, m) for m in range(128)] for o in range(32)]
    words = fno_ref.mixed_buffer_words(mixed, 4)
    # Group 1, modes 2 and 3: address 1*64 + 1, lane l of mode 3 in slot 4 + l
    word = words[65]
    for l in range(4):
        assert word >> (32 * (4 + l)) & 0xFFFF == 4 + l
        assert word >> (32 * (4 + l) + 16) & 0xFFFF == 3
    assert len(words) == 512


def test_mode_buffer_word_layout():
    modes = [[(c, m) for m in range(128)] for c in range(32)]
    words = fno_ref.mode_buffer_words(modes)
    word = words[5 * 16 + 3]
    for i in range(8):
        assert word >> (32 * i) & 0xFFFF == 5
        assert word >> (32 * i + 16) & 0xFFFF == 24 + i


def test_run_outputs_do_not_depend_on_lanes_for_same_weights():
    plusargs = {"pattern": "rows", "fwd_shift": "0x0f1f", "inv_shift": "0", "out_shift": "0x0b00"}
    assert fno_ref.run(plusargs, 2) == fno_ref.run(plusargs, 8)


def test_run_two_batches():
    beats = fno_ref.run({"batches": "2", "seed": "4"}, 8)
    assert len(beats) == 2 * 32 * 128
    assert beats[0:4096] != beats[4096:8192]


# CHECK AGAINST FLOATING POINT

def test_check_float_passes():
    assert check_float.main(["--seeds", "1"]) == 0


def test_check_float_catches_complex_bin_zero(monkeypatch):
    monkeypatch.setattr(fno_ref, "real_mean", lambda bins: list(bins))
    assert not check_float.check_rows()
    assert not check_float.check_random(1)
