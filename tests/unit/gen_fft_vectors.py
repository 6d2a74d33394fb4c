"""Write the FFT unit test frames and their expected outputs from the model."""

import argparse
import math
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cts_model

POINTS = 512
FORWARD = 0
INVERSE = 1


def package_width():
    with open(os.path.join(ROOT, "rtl", "cts_pkg.sv")) as handle:
        match = re.search(r"localparam int FFT_WIDTH = (\d+);", handle.read())
    if not match:
        sys.exit("FFT_WIDTH not found in rtl/cts_pkg.sv")
    return int(match.group(1))


def tone(bin_number, amplitude):
    angles = [2.0 * math.pi * bin_number * n / POINTS for n in range(POINTS)]
    re_part = [round(amplitude * math.cos(angle)) for angle in angles]
    im_part = [round(amplitude * math.sin(angle)) for angle in angles]
    return re_part, im_part


def bins(values):
    re_part = [0] * POINTS
    im_part = [0] * POINTS
    for index, (value_re, value_im) in values.items():
        re_part[index] = value_re
        im_part[index] = value_im
    return re_part, im_part


def full_scale(rng, width):
    # extremes only, so that butterflies and twiddles saturate
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    re_part = [rng.choice((low, high)) for _ in range(POINTS)]
    im_part = [rng.choice((low, high)) for _ in range(POINTS)]
    return re_part, im_part


def frames(width):
    rng = random.Random(512)
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    return [
        ("forward single bin 5", FORWARD, tone(5, 0.9 * top)),
        ("inverse single bin 37", INVERSE, bins({37: (top, bottom // 2)})),
        ("inverse bins 1 and 128", INVERSE, bins({1: (top, 0), 128: (top, 0)})),
        ("forward impulse at 1", FORWARD, bins({1: (top, bottom)})),
        ("forward random full scale", FORWARD, full_scale(rng, width)),
        ("inverse random full scale", INVERSE, full_scale(rng, width)),
    ]


def counting_sat():
    # count the samples the model limits, to show that saturation is exercised
    plain = cts_model.sat
    counter = {"limited": 0}

    def sat(value, width):
        result = plain(value, width)
        if result != value:
            counter["limited"] += 1
        return result

    cts_model.sat = sat
    return counter


def word(value_re, value_im, width):
    mask = (1 << width) - 1
    return f"{((value_re & mask) << width) | (value_im & mask):0{(2 * width + 3) // 4}x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--width", type=int, default=None, help="FFT width (default: the package)")
    args = parser.parse_args()
    width = args.width or package_width()
    os.makedirs(args.out, exist_ok=True)

    counter = counting_sat()
    kinds = []
    inputs = []
    expected = []
    for name, direction, (in_re, in_im) in frames(width):
        counter["limited"] = 0
        if direction == FORWARD:
            out_re, out_im = cts_model.fft_frame(in_re, in_im, width)
        else:
            out_re, out_im = cts_model.ifft_frame(in_re, in_im, width)
        print(f"frame {len(kinds)}: {name}, {counter['limited']} limited")
        if "random" in name and counter["limited"] == 0:
            sys.exit(f"frame {name} does not saturate")
        kinds.append(f"{direction:x}")
        inputs += [word(r, i, width) for r, i in zip(in_re, in_im)]
        expected += [word(r, i, width) for r, i in zip(out_re, out_im)]

    for name, lines in (("fft_frames.hex", kinds), ("fft_input.hex", inputs),
                        ("fft_expect.hex", expected)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
