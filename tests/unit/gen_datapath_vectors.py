#!/usr/bin/env python3
import argparse
import math
import os
import random
from re import compile as re_compile
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from cts_model import CHANNELS, POINTS, window_powers  # noqa: E402

BLOCK_SAMPLES = 256


def read_table(path):
    coefs = []
    with open(path) as table:
        for line in table:
            word = line.split("//")[0].strip()
            if not word:
                continue
            if len(word) != 8:
                sys.exit(f"{path}: expected 32-bit words, got '{word}'")
            value = int(word, 16)
            real = value & 0xFFFF
            imag = value >> 16
            coefs.append((real - (1 << 16) if real & 0x8000 else real,
                          imag - (1 << 16) if imag & 0x8000 else imag))
    if len(coefs) != POINTS:
        sys.exit(f"{path}: {len(coefs)} coefficients, expected {POINTS}")
    return coefs


def package_width():
    # the testbench takes FFT_WIDTH from the package, so the model does too
    pattern = re_compile(r"localparam\s+int\s+FFT_WIDTH\s*=\s*(\d+)\s*;")
    with open(os.path.join(ROOT, "rtl/cts_pkg.sv")) as package:
        match = pattern.search(package.read())
    if not match:
        sys.exit("FFT_WIDTH not found in rtl/cts_pkg.sv")
    return int(match.group(1))


def clip(value):
    return max(-128, min(127, value))


def block_samples(rng, block):
    # noise, tones at a few channels, and full-scale blocks that saturate
    kind = block % 4
    samples = []
    channel = rng.randrange(CHANNELS)
    frequency = (channel - 128) / 256
    amplitude = rng.choice((40, 90, 127))
    for n in range(BLOCK_SAMPLES):
        if kind == 0:
            real, imag = rng.randint(-128, 127), rng.randint(-128, 127)
        elif kind == 3:
            real, imag = rng.choice((-128, 127)), rng.choice((-128, 127))
        else:
            phase = 2 * math.pi * frequency * (block * BLOCK_SAMPLES + n)
            real = clip(round(amplitude * math.cos(phase)) + rng.randint(-8, 8))
            imag = clip(round(amplitude * math.sin(phase)) + rng.randint(-8, 8))
        samples.append((real, imag))
    return samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--blocks", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chirp", default=os.path.join(ROOT, "tests/cases/chirp.hex"))
    parser.add_argument("--spectrum", default=os.path.join(ROOT, "tests/cases/spectrum.hex"))
    args = parser.parse_args()

    width = package_width()
    chirp = read_table(args.chirp)
    spectrum = read_table(args.spectrum)
    rng = random.Random(args.seed)
    blocks = [block_samples(rng, block) for block in range(args.blocks)]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "samples.hex"), "w") as out:
        for samples in blocks:
            for real, imag in samples:
                out.write(f"{imag & 0xFF:02x}{real & 0xFF:02x}\n")

    # window w holds blocks w-2 and w-1
    nonzero = 0
    with open(os.path.join(args.out, "expected.hex"), "w") as out:
        for window in range(2, args.blocks):
            samples = blocks[window - 2] + blocks[window - 1]
            xr = [real for real, _ in samples]
            xi = [imag for _, imag in samples]
            powers = window_powers(xr, xi, chirp, spectrum, width)
            nonzero += sum(1 for value in powers if value)
            for value in powers:
                out.write(f"{value:06x}\n")

    print(f"{args.blocks} blocks, {args.blocks - 2} windows, {nonzero} nonzero powers")


if __name__ == "__main__":
    main()
