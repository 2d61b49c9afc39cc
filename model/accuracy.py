#!/usr/bin/env python3
# ============================================================================
# accuracy.py : model error against double-precision inversion
# ============================================================================

import argparse
import math
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import minv_model  # noqa: E402

N = 16

CONDITIONS = [
    # name, antennas, diagonal, correlation, SIGMA
    ("64x16, s = 1 LSB", 64, 16384, 0.0, 0x00010000),
    ("64x16, s = 16 LSB", 64, 16384, 0.0, 0x00100000),
    ("64x16, s = 256 LSB", 64, 16384, 0.0, 0x01000000),
    ("24x16, correlation 0.5, s = 16 LSB", 24, 16384, 0.5, 0x00100000),
    ("64x16, s = 1/16 LSB", 64, 16384, 0.0, 0x00001000),
]


def reference(g, sigma):
    a = numpy.zeros((N, N), dtype=complex)
    for i in range(N):
        for j in range(i, N):
            a[i, j] = complex(*g[i][j])
            a[j, i] = a[i, j].conjugate()
        a[i, i] = g[i][i][0]
    a += numpy.eye(N) * (sigma / 65536.0)
    return numpy.linalg.inv(a), numpy.linalg.cond(a)


def measure(rng, antennas, diagonal, correlation, sigma, count):
    matrix_errors = []
    row_errors = []
    conditions = []
    for _ in range(count):
        g = gen_cases.hermitian(gen_cases.channel_gram(rng, antennas, diagonal, correlation=correlation))
        rows, _, _ = minv_model.invert(g, sigma)
        x = numpy.array(minv_model.to_float(rows))
        x_ref, cond = reference(g, sigma)
        conditions.append(cond)
        matrix_errors.append(numpy.max(numpy.abs(x - x_ref)) / numpy.max(numpy.abs(x_ref)))
        for i in range(N):
            row_errors.append(numpy.max(numpy.abs(x[i] - x_ref[i])) / numpy.max(numpy.abs(x_ref[i])))
    return matrix_errors, row_errors, conditions


def bits(error):
    return -math.log2(error) if error > 0 else float("inf")


def main():
    parser = argparse.ArgumentParser(description="model accuracy against numpy double precision")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    print(f"{'condition':40s} {'cond med':>9s} {'matrix med':>11s} {'matrix max':>11s} "
          f"{'row med':>9s} {'row max':>9s} {'bits med':>9s}")
    for name, antennas, diagonal, correlation, sigma in CONDITIONS:
        matrix_errors, row_errors, conditions = measure(rng, antennas, diagonal, correlation, sigma, args.count)
        matrix_median = float(numpy.median(matrix_errors))
        print(f"{name:40s} {numpy.median(conditions):9.1f} {matrix_median:11.2e} {max(matrix_errors):11.2e} "
              f"{numpy.median(row_errors):9.2e} {max(row_errors):9.2e} {bits(matrix_median):9.1f}")


if __name__ == "__main__":
    main()
