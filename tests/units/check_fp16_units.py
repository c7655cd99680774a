#!/usr/bin/env python3
# ============================================================================
# check_fp16_units.py  Adder and multiplier against a binary16 reference
# ============================================================================

import argparse
import os
import subprocess
import sys
from fractions import Fraction

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

QUIET_NAN = 0x7E00

# ============================================================================
# Reference arithmetic
# ============================================================================

# The sum of two binary16 values, and the product of a binary16 value and an
# E4M3 value, are computed in binary32 and then rounded to binary16. Binary32
# has 24 significand bits, at least 2 x 11 + 2, so the double rounding gives
# the correctly rounded binary16 result for the sum. The product has at most
# 15 significant bits and is exact in binary32.


def e4m3_table():
    values = np.zeros(256, dtype=np.float32)
    for code in range(256):
        sign = -1.0 if code & 0x80 else 1.0
        exponent = (code >> 3) & 0xF
        fraction = code & 0x7
        if (code & 0x7F) == 0x7F:
            values[code] = np.nan
        elif exponent == 0:
            values[code] = sign * fraction / 8.0 * 2.0 ** -6
        else:
            values[code] = sign * (1.0 + fraction / 8.0) * 2.0 ** (exponent - 7)
    return values


E4M3 = e4m3_table()


def quiet_nans(bits):
    nan = ((bits & 0x7C00) == 0x7C00) & ((bits & 0x03FF) != 0)
    return np.where(nan, np.uint16(QUIET_NAN), bits).astype(np.uint16)


def reference_add(a_bits, b_bits):
    a = a_bits.astype(np.uint16).view(np.float16).astype(np.float32)
    b = b_bits.astype(np.uint16).view(np.float16).astype(np.float32)
    with np.errstate(all="ignore"):
        total = (a + b).astype(np.float16)
    return quiet_nans(total.view(np.uint16))


def reference_mul(x_bits, scale_codes):
    x = x_bits.astype(np.uint16).view(np.float16).astype(np.float32)
    scale = E4M3[scale_codes.astype(np.uint8)]
    with np.errstate(all="ignore"):
        product = (x * scale).astype(np.float16)
    return quiet_nans(product.view(np.uint16))


# ============================================================================
# Exact reference for a sample
# ============================================================================

# Rounds a rational number to binary16 with integer arithmetic only, and is
# used to confirm the binary32 path on a sample of every vector set.


def fp16_value(bits):
    exponent = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    sign = -1 if bits & 0x8000 else 1
    if exponent == 0:
        return sign * Fraction(fraction, 1 << 24)
    return sign * Fraction(1024 + fraction, 1024) * Fraction(2) ** (exponent - 15)


def e4m3_value(code):
    exponent = (code >> 3) & 0xF
    fraction = code & 0x7
    sign = -1 if code & 0x80 else 1
    if exponent == 0:
        return sign * Fraction(fraction, 8 * 64)
    return sign * Fraction(8 + fraction, 8) * Fraction(2) ** (exponent - 7)


def round_fp16(value, negative):
    sign = 0x8000 if negative else 0
    magnitude = abs(value)
    if magnitude == 0:
        return sign
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    exponent = max(exponent, -14)
    scaled = magnitude / Fraction(2) ** (exponent - 10)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 2048:
        whole = 1024
        exponent += 1
    if exponent > 15:
        return sign | 0x7C00
    if whole < 1024:
        return sign | whole
    return sign | ((exponent + 15) << 10) | (whole - 1024)


def is_nan16(bits):
    return (bits & 0x7C00) == 0x7C00 and (bits & 0x3FF) != 0


def is_inf16(bits):
    return (bits & 0x7FFF) == 0x7C00


def exact_add(a, b):
    if is_nan16(a) or is_nan16(b):
        return QUIET_NAN
    if is_inf16(a) and is_inf16(b):
        return a if a == b else QUIET_NAN
    if is_inf16(a):
        return a
    if is_inf16(b):
        return b
    total = fp16_value(a) + fp16_value(b)
    if total == 0:
        both_negative = (a & 0x8000) and (b & 0x8000)
        return 0x8000 if both_negative else 0
    return round_fp16(total, total < 0)


def exact_mul(x, code):
    sign = bool(x & 0x8000) != bool(code & 0x80)
    scale_nan = (code & 0x7F) == 0x7F
    scale_zero = (code & 0x7F) == 0
    if is_nan16(x) or scale_nan or (is_inf16(x) and scale_zero):
        return QUIET_NAN
    if is_inf16(x):
        return (0x8000 if sign else 0) | 0x7C00
    return round_fp16(fp16_value(x) * e4m3_value(code), sign)


def confirm_reference(add_pairs, mul_pairs, rng, samples):
    """Compares the binary32 path with exact rounding on a sample."""
    failures = 0
    picks = rng.choice(len(add_pairs), size=min(samples, len(add_pairs)), replace=False)
    fast = reference_add(add_pairs[picks, 0], add_pairs[picks, 1])
    for row, pick in enumerate(picks):
        exact = exact_add(int(add_pairs[pick, 0]), int(add_pairs[pick, 1]))
        if exact != int(fast[row]):
            failures += 1
    picks = rng.choice(len(mul_pairs), size=min(samples, len(mul_pairs)), replace=False)
    fast = reference_mul(mul_pairs[picks, 0], mul_pairs[picks, 1])
    for row, pick in enumerate(picks):
        exact = exact_mul(int(mul_pairs[pick, 0]), int(mul_pairs[pick, 1]))
        if exact != int(fast[row]):
            failures += 1
    return failures


# ============================================================================
# Vector sets
# ============================================================================

SPECIAL = [
    0x0000, 0x0001, 0x0002, 0x0003, 0x01FF, 0x0200, 0x03FE, 0x03FF,
    0x0400, 0x0401, 0x07FF, 0x0800, 0x1000, 0x2E66, 0x3555, 0x3BFF,
    0x3C00, 0x3C01, 0x3E00, 0x4000, 0x5640, 0x7000, 0x77FF, 0x7800,
    0x7A00, 0x7BFE, 0x7BFF, 0x7C00, 0x7C01, 0x7D55, 0x7E00, 0x7FFF,
]
SPECIAL = SPECIAL + [value | 0x8000 for value in SPECIAL]

CROSS = [0x0000, 0x8000, 0x0001, 0x8001, 0x03FF, 0x0400, 0x8400, 0x3C00,
         0xBC00, 0x7BFF, 0xFBFF, 0x7C00, 0xFC00, 0x7E00, 0xFC01]


def random_fp16(rng, count, exponent_low=0, exponent_high=31):
    sign = rng.integers(0, 2, count, dtype=np.uint32) << 15
    exponent = rng.integers(exponent_low, exponent_high + 1, count, dtype=np.uint32) << 10
    fraction = rng.integers(0, 1024, count, dtype=np.uint32)
    return (sign | exponent | fraction).astype(np.uint16)


def add_vectors(rng, random_count):
    sets = []

    # Every pair of special values
    special = np.array(SPECIAL, dtype=np.uint16)
    grid_a, grid_b = np.meshgrid(special, special)
    sets.append(np.stack([grid_a.ravel(), grid_b.ravel()], axis=1))

    # Every binary16 value against each boundary value, both orders
    every = np.arange(65536, dtype=np.uint32).astype(np.uint16)
    for value in CROSS:
        fixed = np.full(65536, value, dtype=np.uint16)
        sets.append(np.stack([every, fixed], axis=1))
        sets.append(np.stack([fixed, every], axis=1))

    # Uniform pairs
    count = random_count // 5
    sets.append(np.stack([random_fp16(rng, count), random_fp16(rng, count)], axis=1))

    # Close exponents
    count = random_count // 3
    a = random_fp16(rng, count, 0, 30)
    offset = rng.integers(-2, 3, count)
    exponent = np.clip(((a >> 10) & 0x1F).astype(np.int64) + offset, 0, 30)
    b = ((rng.integers(0, 2, count) << 15) | (exponent << 10) | rng.integers(0, 1024, count))
    sets.append(np.stack([a, b.astype(np.uint16)], axis=1))

    # Cancellation: opposite signs, nearly equal magnitudes
    count = random_count // 5
    a = random_fp16(rng, count, 0, 30)
    magnitude = (a & 0x7FFF).astype(np.int64) + rng.integers(-40, 41, count)
    magnitude = np.clip(magnitude, 0, 0x7BFF)
    b = (magnitude | ((~a.astype(np.int64)) & 0x8000)).astype(np.uint16)
    sets.append(np.stack([a, b], axis=1))

    # Subnormal and smallest normal operands
    count = random_count // 10
    sets.append(np.stack([random_fp16(rng, count, 0, 2), random_fp16(rng, count, 0, 2)], axis=1))

    # Near overflow
    count = random_count // 10
    sets.append(np.stack([random_fp16(rng, count, 27, 30), random_fp16(rng, count, 27, 30)], axis=1))

    return np.concatenate(sets).astype(np.uint16)


def mul_vectors():
    x = np.repeat(np.arange(65536, dtype=np.uint32), 256).astype(np.uint16)
    scale = np.tile(np.arange(256, dtype=np.uint16), 65536)
    return np.stack([x, scale], axis=1)


# ============================================================================
# Build and run
# ============================================================================


def build(build_dir, rtl_dir, jobs):
    sources = [
        os.path.join(rtl_dir, "wdec_fp16_add.v"),
        os.path.join(rtl_dir, "wdec_fp16_scale_mul.v"),
        os.path.join(HERE, "fp16_units_top.v"),
        os.path.join(HERE, "fp16_units_main.cpp"),
    ]
    command = [
        "verilator", "--cc", "--exe", "--build", "-O3",
        "--top-module", "fp16_units_top",
        "--Mdir", os.path.join(build_dir, "obj_dir"),
        "-j", str(jobs),
        "-CFLAGS", "-O2",
    ] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:])
        sys.stdout.write(result.stderr[-4000:])
        raise SystemExit("FAIL: the harness did not build")
    return os.path.join(build_dir, "obj_dir", "Vfp16_units_top")


def report(name, vectors, expected, observed, names, limit=10):
    seen = observed != 0xFFFF
    wrong = seen & (observed != expected)
    indices = np.nonzero(wrong)[0]
    print(f"{name}: {int(seen.sum())} of {len(expected)} vectors compared, "
          f"{len(indices)} mismatches")
    for index in indices[:limit]:
        operands = " ".join(f"{label}=0x{int(value):04X}" for label, value in zip(names, vectors[index]))
        print(f"  {name} {operands} expected 0x{int(expected[index]):04X} "
              f"got 0x{int(observed[index]):04X}")
    return len(indices), seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "units", "fp16"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--add-random", type=int, default=6_000_000)
    parser.add_argument("--enable-vectors", type=int, default=200_000)
    parser.add_argument("--exact-samples", type=int, default=20_000)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    # Vector sets, each led by a block that runs with random enables
    enable_count = args.enable_vectors
    add_body = add_vectors(rng, args.add_random)
    mul_body = mul_vectors()
    add_lead = add_body[rng.integers(0, len(add_body), enable_count)]
    mul_lead = mul_body[rng.integers(0, len(mul_body), enable_count)]
    add_all = np.concatenate([add_lead, add_body])
    mul_all = np.concatenate([mul_lead, mul_body])

    failures = confirm_reference(add_body, mul_body, rng, args.exact_samples)
    print(f"reference: {2 * args.exact_samples} sampled vectors checked against exact "
          f"rounding, {failures} disagreements")
    if failures:
        print("FAIL: reference disagrees with exact rounding")
        return 1

    add_expected = reference_add(add_all[:, 0], add_all[:, 1])
    mul_expected = reference_mul(mul_all[:, 0], mul_all[:, 1])

    paths = {name: os.path.join(args.build, name + ".bin")
             for name in ("add_in", "add_out", "mul_in", "mul_out")}
    add_all.astype(np.uint16).tofile(paths["add_in"])
    mul_all.astype(np.uint16).tofile(paths["mul_in"])

    harness = build(args.build, args.rtl, args.jobs)
    result = subprocess.run([harness, paths["add_in"], paths["add_out"], paths["mul_in"],
                             paths["mul_out"], str(enable_count), str(args.seed)],
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.stdout.write(result.stderr[-4000:])
        print("FAIL: harness reported an error")
        return 1

    add_observed = np.fromfile(paths["add_out"], dtype=np.uint16)
    mul_observed = np.fromfile(paths["mul_out"], dtype=np.uint16)
    if len(add_observed) != len(add_all) or len(mul_observed) != len(mul_all):
        print("FAIL: result files are incomplete")
        return 1

    add_wrong, add_seen = report("add", add_all, add_expected, add_observed, ("a", "b"))
    mul_wrong, mul_seen = report("mul", mul_all, mul_expected, mul_observed, ("x", "scale"))

    # Behind the random-enable block every vector must come out
    missing = int((~add_seen[enable_count:]).sum() + (~mul_seen[enable_count:]).sum())
    lead_seen = int(add_seen[:enable_count].sum() + mul_seen[:enable_count].sum())
    print(f"random-enable block: {lead_seen} of {2 * enable_count} vectors observed; "
          f"full-rate vectors not observed: {missing}")

    if add_wrong or mul_wrong or missing or lead_seen < enable_count:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
