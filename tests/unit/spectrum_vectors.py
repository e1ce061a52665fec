#!/usr/bin/env python3
"""Write the sample stream and per-segment powers for the spectrum unit testbench."""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import jse_model  # noqa: E402

RANDOM_BLOCKS = 10
SINE_BLOCKS = 10
CONSTANT_BLOCKS = 75


def stream(seed):
    generator = random.Random(seed)
    samples = [generator.randint(-32768, 32767) for _ in range(256 * RANDOM_BLOCKS)]

    # Two tones and a little noise, with frequency and level changing every block
    for block in range(SINE_BLOCKS):
        first = generator.uniform(1.0, 255.0)
        second = generator.uniform(1.0, 255.0)
        level = generator.choice((32767.0, 20000.0, 3000.0))
        for i in range(256):
            n = len(samples)
            value = level * (0.7 * math.sin(2 * math.pi * first * n / 512) + 0.3 * math.cos(2 * math.pi * second * n / 512))
            value += generator.gauss(0.0, 40.0)
            samples.append(jse_model.sat16(int(round(value))))

    # Full-scale negative constant, to drive the DC bin into saturation
    samples += [-32768] * (256 * CONSTANT_BLOCKS)
    return samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "spectrum_unit")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    samples = stream(args.seed)
    powers = jse_model.segments(samples)
    with open(args.out / "stream.hex", "w") as handle:
        for value in samples:
            handle.write("%04x\n" % jse_model.to_unsigned(value, 16))
    with open(args.out / "powers.hex", "w") as handle:
        for segment in powers:
            for value in segment:
                handle.write("%08x\n" % value)
    print("%d samples, %d segments" % (len(samples), len(powers)))


if __name__ == "__main__":
    main()
