#!/usr/bin/env python3
"""Halfband coefficient design"""

import math
import os
import sys
from fractions import Fraction

# pin numpy to one thread
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dsm_model as model

# Band edges in cycles per sample of each filter's output rate, all at 80 MHz
BAND_EDGES = {
    "HB1": (0.178, 0.322),
    "HB2": (0.089, 0.411),
    "HB3": (0.0445, 0.4555),
    "HB4": (0.0222, 0.4778),
}

HB1_TAPS = 7
HB1_FRAC = 17
HB1_STOPBAND_WEIGHT = 30.0


def orders(taps):
    return numpy.array([2 * taps - 2 * k - 1 for k in range(taps)], dtype=float)


def cosine_integral(n, start, stop):
    if n == 0:
        return stop - start
    return (math.sin(2 * math.pi * n * stop) - math.sin(2 * math.pi * n * start)) / (2 * math.pi * n)


def least_squares_odd_phase(taps, passband, stopband, stopband_weight):
    # Fit the odd phase on 200 points of each band, with the stopband weighted and a
    # heavily weighted row that holds the gain at DC to exactly one.
    m = orders(taps)
    frequencies = numpy.concatenate([numpy.linspace(0.0, passband, 200), numpy.linspace(stopband, 0.5, 200)])
    in_passband = frequencies <= passband
    weights = numpy.where(in_passband, 1.0, stopband_weight)
    target = numpy.where(in_passband, 0.5, -0.5)
    basis = numpy.cos(2 * numpy.pi * numpy.outer(frequencies, m))
    rows = numpy.vstack([basis * weights[:, None], 1e4 * numpy.ones(taps)])
    values = numpy.concatenate([target * weights, [0.5e4]])
    return numpy.linalg.lstsq(rows, values, rcond=None)[0]


def quantize(coeffs, frac):
    integers = [int(round(c * (1 << frac))) for c in coeffs]
    integers[-1] = (1 << (frac - 1)) - sum(integers[:-1])
    return integers


def lagrange_halfband(taps):
    # Midpoint weights of the Lagrange interpolator through 2*taps samples
    nodes = [Fraction(2 * i - 2 * taps + 1, 2) for i in range(2 * taps)]
    weights = []
    for i in range(taps):
        product = Fraction(1)
        for j, node in enumerate(nodes):
            if j != i:
                product *= -node / (nodes[i] - node)
        weights.append(product)

    # find the fraction bits that make every weight an integer
    frac = 0
    while any((w * (1 << frac)).denominator != 1 for w in weights):
        frac += 1
    return [int(w * (1 << frac)) for w in weights], frac


def response(coeffs, frac, frequencies):
    m = orders(len(coeffs))
    scaled = numpy.array(coeffs, dtype=float) / (1 << frac)
    return (1 + 2 * numpy.cos(2 * numpy.pi * numpy.outer(frequencies, m)) @ scaled) / 2


def figures(coeffs, frac, edges):
    passband, stopband = edges
    gain = response(coeffs, frac, numpy.linspace(0, passband, 20001))
    leak = response(coeffs, frac, numpy.linspace(stopband, 0.5, 20001))
    high = 20 * math.log10(gain.max())
    low = 20 * math.log10(gain.min())
    return high, low, high - low, 20 * math.log10(numpy.abs(leak).max())


def main():
    failures = 0

    # design HB1
    print(f"HB1: least squares, K = {HB1_TAPS}, passband to {BAND_EDGES['HB1'][0]}, "
          f"stopband from {BAND_EDGES['HB1'][1]}, stopband weight {HB1_STOPBAND_WEIGHT:g}", flush=True)
    real = least_squares_odd_phase(HB1_TAPS, *BAND_EDGES["HB1"], HB1_STOPBAND_WEIGHT)
    print("  unquantized x 2^17: " + ", ".join(f"{c * (1 << HB1_FRAC):.2f}" for c in real))
    designed = {"HB1": (quantize(real, HB1_FRAC), HB1_FRAC)}

    # design HB2 to HB4
    for name, taps in (("HB2", 4), ("HB3", 3), ("HB4", 2)):
        print(f"{name}: maximally flat, K = {taps}", flush=True)
        designed[name] = lagrange_halfband(taps)

    # compare with the model
    print("comparison with dsm_model.py", flush=True)
    for name, (coeffs, frac) in designed.items():
        used, used_frac = model.HALFBANDS[name]
        match = list(used) == coeffs and used_frac == frac
        failures += not match
        print(f"  {'match' if match else 'DIFFER'}  {name} F = {frac}  designed {coeffs}")
        if not match:
            print(f"          {name} F = {used_frac}  in the model {list(used)}")

    # report responses
    print("responses (dB, gain normalized to 1 at DC)", flush=True)
    print(f"  {'set':<12} {'passband':>8} {'stopband':>8} {'maximum':>9} {'minimum':>9} {'ripple':>8} {'stopband':>9}")
    rows = [(f"{name} model", *model.HALFBANDS[name], BAND_EDGES[name]) for name in BAND_EDGES]
    if designed["HB1"][0] != list(model.HB1_COEFFS):
        rows.insert(1, ("HB1 designed", *designed["HB1"], BAND_EDGES["HB1"]))
    for label, coeffs, frac, edges in rows:
        high, low, ripple, leak = figures(coeffs, frac, edges)
        print(f"  {label:<12} {edges[0]:>8} {edges[1]:>8} {high:>+9.4f} {low:>+9.4f} {ripple:>8.4f} {leak:>9.1f}")

    print(f"{len(designed) - failures} sets match, {failures} differ")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
