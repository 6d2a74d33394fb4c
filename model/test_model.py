import math
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cts_model import (SPECTRUM_SHIFT, bitrev9, chirp_tables, fft_frame, ifft_frame, power, premultiply,
                       spectrum_multiply, table_words, twiddle, window_powers)

WIDTH = 12


def natural(re, im):
    result = numpy.zeros(512, complex)
    for k in range(512):
        result[bitrev9(k)] = complex(re[k], im[k])
    return result


def random_frame(rng, width):
    half = 1 << (width - 1)
    re = [rng.randint(-half, half - 1) for _ in range(512)]
    im = [rng.randint(-half, half - 1) for _ in range(512)]
    return re, im


def tone(channel, amplitude, length=512):
    frequency = (channel - 127.5) / 256
    xr = [round(amplitude * math.cos(2 * math.pi * frequency * n)) for n in range(length)]
    xi = [round(amplitude * math.sin(2 * math.pi * frequency * n)) for n in range(length)]
    return xr, xi


def test_bitrev9():
    assert bitrev9(1) == 256
    assert bitrev9(3) == 384
    assert bitrev9(511) == 511
    assert all(bitrev9(bitrev9(k)) == k for k in range(512))


def test_twiddle():
    assert twiddle(0, 512, 12) == (4096, 0)
    assert twiddle(128, 512, 12) == (0, -4096)
    assert twiddle(1, 8, 12) == (2896, -2896)
    assert twiddle(3, 8, 12) == (-2896, -2896)


def test_forward_against_numpy():
    rng = random.Random(11)
    for width in (10, 12, 14):
        for _ in range(4):
            re, im = random_frame(rng, width)
            result = natural(*fft_frame(re, im, width))
            expected = numpy.fft.fft(numpy.array(re) + 1j * numpy.array(im)) / 512
            error = numpy.abs(result - expected)
            assert error.max() < 6.0, (width, error.max())
            assert math.sqrt(numpy.mean(error ** 2)) < 1.5, width


def test_inverse_against_numpy():
    rng = random.Random(12)
    for _ in range(4):
        re, im = random_frame(rng, WIDTH)
        result = natural(*ifft_frame(re, im, WIDTH))
        expected = numpy.fft.ifft(numpy.array(re) + 1j * numpy.array(im))
        assert numpy.abs(result - expected).max() < 6.0


def test_forward_single_bin():
    for bin_index in (0, 1, 37, 128, 255, 256, 511):
        re = [round(2000 * math.cos(2 * math.pi * bin_index * n / 512)) for n in range(512)]
        im = [round(2000 * math.sin(2 * math.pi * bin_index * n / 512)) for n in range(512)]
        result = natural(*fft_frame(re, im, WIDTH))
        assert abs(result[bin_index] - 2000) < 4, (bin_index, result[bin_index])
        others = numpy.delete(numpy.abs(result), bin_index)
        assert others.max() < 4, bin_index


def test_round_trip():
    # at 20 bits the two 1/512 scalings still leave 9 bits of the input
    width = 20
    rng = random.Random(13)
    re, im = random_frame(rng, width)
    forward = natural(*fft_frame(re, im, width))
    back = natural(*ifft_frame([int(v.real) for v in forward], [int(v.imag) for v in forward], width))
    original = numpy.array(re) + 1j * numpy.array(im)
    assert numpy.abs(back * 512 - original).max() < 512 * 8


def test_inverse_two_bins():
    # bins 1 and 128 give time 1 at (1 + j*1.012) times 2047/512
    re = [0] * 512
    im = [0] * 512
    re[1] = 2047
    re[128] = 2047
    result = natural(*ifft_frame(re, im, WIDTH))
    expected = 2047 / 512 * (complex(math.cos(2 * math.pi / 512), math.sin(2 * math.pi / 512)) + 1j)
    assert abs(result[1] - expected) < 1.5, result[1]
    assert result[1].imag > 0


def test_arithmetic_limits():
    assert premultiply(127, 127, 32767, 32767, WIDTH) == (0, 2032)
    assert premultiply(-128, -128, -32767, -32767, WIDTH) == (0, 2047)
    assert premultiply(-128, 0, 32767, 0, WIDTH) == (-1024, 0)
    assert spectrum_multiply(2047, 2047, 32767, 32767, WIDTH) == (0, 2047)
    assert spectrum_multiply(-2048, 0, -32767, 0, WIDTH) == (2047, 0)
    assert power(-2048, -2048, WIDTH) == 1 << 23
    assert power(-8192, -8192, 14) == 1 << 23
    assert power(8191, 8191, 14) == 8386560
    assert power(3, 4, 14) == 2


def test_tables():
    chirp, spectrum = chirp_tables(WIDTH)
    assert len(chirp) == 512 and len(spectrum) == 512
    for re, im in chirp + spectrum:
        assert abs(re) <= 32767 and abs(im) <= 32767
    assert chirp[0] == (32767, 0)
    words = table_words(chirp)
    assert len(words) == 256
    assert words[0] & 0xFFFFFFFF == 0x00007FFF
    high = words[0] >> 32
    assert high & 0xFFFF == chirp[1][0] & 0xFFFF
    assert high >> 16 == chirp[1][1] & 0xFFFF


def test_chirp_transform_tone():
    chirp, spectrum = chirp_tables(WIDTH)
    for channel in (0, 40, 128, 200, 255):
        xr, xi = tone(channel, 120)
        powers = window_powers(xr, xi, chirp, spectrum, WIDTH)
        peak = max(range(256), key=lambda k: powers[k])
        others = powers[:peak] + powers[peak + 1:]
        assert peak == channel, (channel, peak)
        assert powers[peak] > 100 * max(max(others), 1), (channel, powers[peak], max(others))


def test_chirp_transform_against_dft():
    chirp, spectrum = chirp_tables(WIDTH)
    rng = random.Random(14)
    xr = []
    xi = []
    for n in range(512):
        value = (70 * complex(math.cos(0.3 * n), math.sin(0.3 * n))
                 + 40 * complex(math.cos(-2.1 * n + 1), math.sin(-2.1 * n + 1))
                 + complex(rng.gauss(0, 8), rng.gauss(0, 8)))
        xr.append(max(-128, min(127, round(value.real))))
        xi.append(max(-128, min(127, round(value.imag))))
    powers = window_powers(xr, xi, chirp, spectrum, WIDTH)

    # channel k is the DFT of window positions k+1..k+256 at (k-127.5)/256
    sigma = math.hypot(*spectrum[0]) / 16
    gain = 32767 / 2 ** (24 - WIDTH) * sigma / 2 ** SPECTRUM_SHIFT / 512
    x = numpy.array(xr) + 1j * numpy.array(xi)
    for k in range(256):
        segment = x[k + 256 - numpy.arange(256)]
        rotation = numpy.exp(2j * numpy.pi * numpy.arange(256) * (k + 128.5) / 256)
        expected = gain * abs(numpy.sum(segment * rotation))
        assert abs(math.sqrt(powers[k]) - expected) < 3.0, (k, powers[k], expected ** 2)


def main():
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("pass", name)
            except AssertionError as error:
                failed += 1
                print("FAIL", name, error)
    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
