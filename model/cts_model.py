import math

POINTS = 512
CHANNELS = 256
COEF_ONE = 32767
POWER_WIDTH = 24
SPECTRUM_SHIFT = 11


def bitrev9(k):
    result = 0
    for bit in range(9):
        result = (result << 1) | ((k >> bit) & 1)
    return result


def rnd(x, shift):
    return (x + (1 << (shift - 1))) >> shift


def sat(x, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, x))


def twiddle(e, g, width):
    angle = 2.0 * math.pi * e / g
    wr = math.floor(math.cos(angle) * (1 << width) + 0.5)
    wi = math.floor(-math.sin(angle) * (1 << width) + 0.5)
    return wr, wi


def _butterfly_stage(re, im, stage, width):
    span = 1 << (9 - stage)
    rotate = stage % 2 == 0
    for start in range(0, POINTS, 2 * span):
        for n in range(start, start + span):
            ur, ui = re[n], im[n]
            vr, vi = re[n + span], im[n + span]

            # -j on the lower input, kept at full width into the adder
            if rotate and (n + span) % (4 * span) >= 3 * span:
                vr, vi = vi, -vr

            re[n] = sat(rnd(ur + vr, 1), width)
            im[n] = sat(rnd(ui + vi, 1), width)
            re[n + span] = sat(rnd(ur - vr, 1), width)
            im[n + span] = sat(rnd(ui - vi, 1), width)


_factors = {}


def _stage_factors(stage, width):
    key = (stage, width)
    if key not in _factors:
        span = 1 << (9 - stage)
        group = 4 * span
        factors = []
        for index in range(POINTS):
            position = index % group
            e = (position % span) * (0, 2, 1, 3)[position // span]
            factors.append(twiddle(e, group, width))
        _factors[key] = factors
    return _factors[key]


def _twiddle_stage(re, im, stage, width):
    factors = _stage_factors(stage, width)
    for index in range(POINTS):
        wr, wi = factors[index]
        ar, ai = re[index], im[index]
        re[index] = sat(rnd(ar * wr - ai * wi, width), width)
        im[index] = sat(rnd(ar * wi + ai * wr, width), width)


def fft_frame(re, im, width):
    re = list(re)
    im = list(im)
    for stage in range(1, 10):
        _butterfly_stage(re, im, stage, width)
        if stage in (2, 4, 6, 8):
            _twiddle_stage(re, im, stage, width)
    return re, im


def ifft_frame(re, im, width):
    out_im, out_re = fft_frame(im, re, width)
    return out_re, out_im


def premultiply(xr, xi, cr, ci, width):
    shift = 24 - width
    re = sat(rnd(xr * cr - xi * ci, shift), width)
    im = sat(rnd(xr * ci + xi * cr, shift), width)
    return re, im


def spectrum_multiply(yr, yi, sr, si, width):
    re = sat(rnd(yr * sr - yi * si, SPECTRUM_SHIFT), width)
    im = sat(rnd(yr * si + yi * sr, SPECTRUM_SHIFT), width)
    return re, im


def power(re, im, width):
    value = re * re + im * im
    excess = 2 * width - POWER_WIDTH
    if excess > 0:
        value = min(rnd(value, excess), (1 << POWER_WIDTH) - 1)
    return value


def _q15(value):
    return max(-COEF_ONE, min(COEF_ONE, math.floor(value * COEF_ONE + 0.5)))


def chirp_tables(width):
    # chirp c[j] = exp(-j*pi*j*(j-255)/256) and filter h[n] = exp(j*pi*n*n/256)
    # for n < 256, zero-padded to 512. output t = 256+k is then
    # c[t] * sum_n x[t-n] * exp(j*2*pi*n*(k+128.5)/256), the 256-point DFT of
    # window positions k+1..k+256 at (k-127.5)/256 of the sample rate.
    # the tables are the same for every FFT width.
    chirp = []
    for j in range(POINTS):
        angle = -math.pi * ((j * (j - 255)) % 512) / 256
        chirp.append((_q15(math.cos(angle)), _q15(math.sin(angle))))

    taps = [complex(math.cos(math.pi * ((n * n) % 512) / 256),
                    math.sin(math.pi * ((n * n) % 512) / 256)) for n in range(CHANNELS)]
    response = []
    for m in range(POINTS):
        total = 0j
        for n, tap in enumerate(taps):
            angle = -2.0 * math.pi * ((n * m) % POINTS) / POINTS
            total += tap * complex(math.cos(angle), math.sin(angle))
        response.append(total)

    # largest spectrum coefficient at unit magnitude
    scale = 1.0 / max(abs(value) for value in response)
    spectrum = [(_q15(value.real * scale), _q15(value.imag * scale)) for value in response]
    return chirp, spectrum


def window_powers(xr, xi, chirp, spectrum, width):
    pre_re = []
    pre_im = []
    for j in range(POINTS):
        re, im = premultiply(xr[j], xi[j], chirp[j][0], chirp[j][1], width)
        pre_re.append(re)
        pre_im.append(im)

    fwd_re, fwd_im = fft_frame(pre_re, pre_im, width)

    mul_re = []
    mul_im = []
    for k in range(POINTS):
        sr, si = spectrum[bitrev9(k)]
        re, im = spectrum_multiply(fwd_re[k], fwd_im[k], sr, si, width)
        mul_re.append(re)
        mul_im.append(im)

    nat_re = [mul_re[bitrev9(m)] for m in range(POINTS)]
    nat_im = [mul_im[bitrev9(m)] for m in range(POINTS)]

    inv_re, inv_im = ifft_frame(nat_re, nat_im, width)

    powers = []
    for t in range(CHANNELS, POINTS):
        k = bitrev9(t)
        powers.append(power(inv_re[k], inv_im[k], width))
    return powers


def pack_coef(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def table_words(coefs):
    words = []
    for index in range(0, POINTS, 2):
        low = pack_coef(*coefs[index])
        high = pack_coef(*coefs[index + 1])
        words.append((high << 32) | low)
    return words
