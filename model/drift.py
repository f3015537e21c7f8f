"""Worst position error of the focus accumulator over a long line.

Each start value is taken half a step off the grid, which is the most that
rounding to the nearest step leaves, and the position is stepped as the
focus unit steps it. The error against the exact position must stay under
1/16 sample at 8,192 outputs.
"""

import argparse
import random
import sys
from fractions import Fraction


def worst_error(fraction_bits, outputs, trials, seed):
    rng = random.Random(seed)
    step = Fraction(1, 1 << fraction_bits)
    worst = Fraction(0)
    for trial in range(trials):
        rate0 = Fraction(rng.randrange(1 << 20, 15 << 20), 16 << 20)
        span = min(rate0, 1 - rate0) / outputs
        accel = Fraction(rng.randrange(-(1 << 20), 1 << 20), 1 << 20) * span
        pos0 = Fraction(rng.randrange(0, 64 << 20), 1 << 20)
        signs = [1 if trial & bit else -1 for bit in (1, 2, 4)]
        exact = [pos0 + signs[0] * step / 2, rate0 + signs[1] * step / 2, accel + signs[2] * step / 2]
        grid = [round(value / step) for value in exact]
        position, rate, acceleration = grid
        exact_position, exact_rate = exact[0], exact[1]
        for n in range(outputs):
            error = abs(position * step - exact_position)
            worst = max(worst, error)
            position += rate
            rate += acceleration
            exact_position += exact_rate
            exact_rate += exact[2]
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fraction-bits", type=int, default=28)
    parser.add_argument("--outputs", type=int, default=8192)
    parser.add_argument("--trials", type=int, default=16)
    parser.add_argument("--limit", type=Fraction, default=Fraction(1, 16))
    arguments = parser.parse_args()
    error = worst_error(arguments.fraction_bits, arguments.outputs, arguments.trials, 1)
    verdict = "within" if error < arguments.limit else "over"
    print("drift %.6f samples at %d outputs with %d fraction bits, %s the limit of %s"
          % (float(error), arguments.outputs, arguments.fraction_bits, verdict, arguments.limit))
    return 0 if error < arguments.limit else 1


if __name__ == "__main__":
    sys.exit(main())
