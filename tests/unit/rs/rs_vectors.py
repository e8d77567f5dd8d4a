#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rs_vectors.py : generator of the RS unit test vectors
# ---------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import rs_codec                                                        # noqa: E402

COLUMNS = 240
MAX_PARITY = 64
PARITY = {0: 0, 1: 16, 2: 48, 3: 64}

# ---------------------------------------------------------------------------
# GF(256), field polynomial 0x11D
# ---------------------------------------------------------------------------

EXP = [0] * 510
LOG = [0] * 256
value = 1
for power in range(255):
    EXP[power] = EXP[power + 255] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= 0x11D


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    return EXP[255 - LOG[a]]


def alpha(power):
    return EXP[power % 255]


def evaluate(poly, x):
    result = 0
    for coefficient in reversed(poly):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ca in enumerate(a):
        for j, cb in enumerate(b):
            product[i + j] ^= mul(ca, cb)
    return product


# ---------------------------------------------------------------------------
# Code: column c holds the coefficient of degree 239 - c
# ---------------------------------------------------------------------------

def encode(data, parity):
    generator = [1]
    for j in range(parity):
        generator = poly_mul(generator, [alpha(j), 1])
    message = [0] * parity + list(reversed(data))
    remainder = message[:]
    for degree in range(len(remainder) - 1, parity - 1, -1):
        factor = remainder[degree]
        if factor:
            for i in range(parity + 1):
                remainder[degree - parity + i] ^= mul(factor, generator[i])
    codeword = remainder[:parity] + message[parity:]
    return list(reversed(codeword))


def erasure_locator(erased):
    gamma = [1]
    for column in erased:
        gamma = poly_mul(gamma, [1, alpha(COLUMNS - 1 - column)])
    return gamma


def decode(row, erased, kcode):
    """Returns the row after write-back, failed and corrected."""
    parity = PARITY[kcode]
    k = COLUMNS - parity
    degree_coefficients = list(reversed(row))
    syndromes = [evaluate(degree_coefficients, alpha(j)) for j in range(parity)]
    if not any(syndromes):
        return list(row), False, False
    f = len(erased)
    if f > parity:
        return list(row), True, False
    locator = erasure_locator(erased)
    auxiliary = locator[:]
    length = f
    for r in range(f, parity):
        delta = 0
        for i, coefficient in enumerate(locator):
            if r - i >= 0:
                delta ^= mul(coefficient, syndromes[r - i])
        shifted = [0] + auxiliary
        if delta == 0:
            auxiliary = shifted
        else:
            size = max(len(locator), len(shifted))
            update = [(locator[i] if i < len(locator) else 0)
                      ^ (mul(delta, shifted[i]) if i < len(shifted) else 0)
                      for i in range(size)]
            if 2 * length <= r + f:
                auxiliary = [mul(c, inverse(delta)) for c in locator]
                length = r + 1 + f - length
            else:
                auxiliary = shifted
            locator = update
    evaluator = poly_mul(syndromes, locator)[:parity]
    odd = [c if i % 2 else 0 for i, c in enumerate(locator)]
    roots = [c for c in range(COLUMNS)
             if evaluate(locator, inverse(alpha(COLUMNS - 1 - c))) == 0]
    if 2 * length - f > parity or len(roots) != length:
        return list(row), True, False
    corrected = list(row)
    for column in roots:
        if column < k:
            x = inverse(alpha(COLUMNS - 1 - column))
            corrected[column] ^= mul(evaluate(evaluator, x), inverse(evaluate(odd, x)))
    return corrected, False, length > 0


# ---------------------------------------------------------------------------
# Frames
# ---------------------------------------------------------------------------

def make_row(rng, kcode, erased, errors, erase_corrupt=True):
    parity = PARITY[kcode]
    data = [rng.randrange(256) for _ in range(COLUMNS - parity)]
    codeword = encode(data, parity)
    received = codeword[:]
    if erase_corrupt:
        for column in erased:
            received[column] = rng.randrange(256)
    free = [c for c in range(COLUMNS) if c not in erased]
    for column in rng.sample(free, errors):
        received[column] ^= rng.randrange(1, 256)
    return codeword, received


def make_frame(rng, kcode, rows, erasures, error_rule, erase_corrupt=True, erased=None):
    parity = PARITY[kcode]
    if erased is None:
        erased = sorted(rng.sample(range(COLUMNS), erasures))
    frame = {"kcode": kcode, "erased": erased, "received": [], "expected": [],
             "flags": []}
    for row in range(rows):
        errors = error_rule(row)
        if errors == "random":
            received = [rng.randrange(256) for _ in range(COLUMNS)]
            codeword = None
        else:
            codeword, received = make_row(rng, kcode, erased, errors, erase_corrupt)
        output, failed, corrected = decode(received, erased, kcode)
        if codeword is not None and 2 * errors + len(erased) <= parity:
            k = COLUMNS - parity
            assert not failed and output[:k] == codeword[:k], "golden did not correct"
        frame["received"].append(received)
        frame["expected"].append(output)
        frame["flags"].append(int(failed) | int(corrected) << 1)
    return frame


def lane_frames(rng, quick):
    frames = []
    for kcode in (1, 2, 3):
        parity = PARITY[kcode]
        rows = 12 if quick else 24
        frames.append(make_frame(rng, kcode, rows, 0,
                                 lambda r: rng.randint(0, parity // 2)))
        for _ in range(1 if quick else 3):
            f = rng.randint(1, parity)
            frames.append(make_frame(rng, kcode, rows, f,
                                     lambda r, f=f: rng.randint(0, (parity - f) // 2)))
        frames.append(make_frame(rng, kcode, rows, parity, lambda r: 0))
        frames.append(make_frame(rng, kcode, rows, parity - 1,
                                 lambda r: rng.choice([0, 1])))
        f = rng.randint(0, parity // 2)
        frames.append(make_frame(rng, kcode, rows, f,
                                 lambda r, f=f: (parity - f) // 2 + rng.randint(1, 4)))
        frames.append(make_frame(rng, kcode, rows, parity + rng.randint(1, 8),
                                 lambda r: rng.choice([0, 1, 2])))
        frames.append(make_frame(rng, kcode, rows, parity + rng.randint(1, 8),
                                 lambda r: 0, erase_corrupt=False))
        frames.append(make_frame(rng, kcode, rows, rng.randint(0, 80),
                                 lambda r: "random"))
    frames.append(make_frame(rng, 3, 8, 100, lambda r: rng.choice([0, 1])))
    # Worst write-back load: 64 corrupted erasures in the data columns
    data_erasures = sorted(rng.sample(range(176), 64))
    frames.append(make_frame(rng, 3, 72, 64, lambda r: 0, erased=data_erasures))
    frames.append(make_frame(rng, 3, 72, 0, lambda r: 32))
    return frames


def write_lane(path, frames):
    lines = ["%02x" % len(frames)]
    for frame in frames:
        rows = len(frame["received"])
        lines.append("%02x" % frame["kcode"])
        lines.append("%02x" % rows)
        flags = [0] * COLUMNS
        for column in frame["erased"]:
            flags[column] = 1
        lines += ["%02x" % v for v in flags]
        for row in frame["received"]:
            lines += ["%02x" % v for v in row]
        for row in frame["expected"]:
            lines += ["%02x" % v for v in row]
        lines += ["%02x" % v for v in frame["flags"]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_erasure(path, rng, cases):
    counts = [0, 1, 2, 16, 47, 63, 64, 65, 100, 240]
    counts += [rng.randint(0, 240) for _ in range(cases - len(counts))]
    lines = ["%02x" % len(counts)]
    for count in counts:
        erased = sorted(rng.sample(range(COLUMNS), count))
        flags = [0] * COLUMNS
        for column in erased:
            flags[column] = 1
        gamma = (erasure_locator(erased) + [0] * (MAX_PARITY + 1))[:MAX_PARITY + 1]
        lines += ["%02x" % v for v in flags]
        lines.append("%02x" % count)
        lines += ["%02x" % v for v in gamma]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Key equation and Chien-Forney vectors from the reference model
# ---------------------------------------------------------------------------

KEY_CODES = {1: 224, 2: 192, 3: 176}


def key_stage_cycles(parity, f):
    return 1 if f > parity else parity + 3


def key_row(rng, kcode, erased, kind):
    k = KEY_CODES[kcode]
    parity = COLUMNS - k
    f = len(erased)
    room = max(0, (parity - f) // 2)
    errors = {"clean": 0, "random": rng.randint(0, room), "capacity": room,
              "beyond": room + 1, "far": room + rng.randint(2, 6)}.get(kind, 0)
    data = [rng.randrange(256) for _ in range(k)]
    codeword = rs_codec.encode(data, k)
    if kind == "garbage":
        return [rng.randrange(256) for _ in range(COLUMNS)]
    received = list(codeword)
    if kind != "clean":
        for column in erased:
            received[column] = rng.randrange(256)
    free = [c for c in range(COLUMNS) if c not in erased]
    for column in rng.sample(free, min(errors, len(free))):
        received[column] ^= rng.randrange(1, 256)
    return received


NAME_BYTES = 20

# Reset modes of a frame: cut at a random cycle of the iterations, or at the
# first iteration whose swap register is set, which a swap register left
# over from before the reset then carries into the row sent again.
RESET_RANDOM = 1
RESET_AT_SWAP = 2


def key_frame(rng, kcode, f, kinds, reset=False):
    erased = sorted(rng.sample(range(COLUMNS), f))
    rows = [key_row(rng, kcode, erased, kind) for kind in kinds]
    return key_frame_lines(kcode, erased, rows, RESET_RANDOM if reset else 0)


def key_frame_lines(kcode, erased, rows, reset, name=""):
    parity = COLUMNS - KEY_CODES[kcode]
    f = len(erased)
    gamma = (rs_codec.erasure_locator(erased) + [0] * (MAX_PARITY + 1))[:MAX_PARITY + 1]
    lines = ["%02x" % v for v in (kcode, f, reset, len(rows))]
    lines += ["%02x" % v for v in (list(name.encode()) + [0] * NAME_BYTES)[:NAME_BYTES]]
    lines += ["%02x" % v for v in gamma]
    outcomes = []
    for received in rows:
        k = KEY_CODES[kcode]
        synd = rs_codec.syndromes(received, parity)
        zero = not any(synd)
        expected = rs_codec.decode_row(received, k, erased)
        if f <= parity:
            array = rs_codec.reformulated_key_equation(synd, gamma, f)
            lambda_, omega_h, length = array.locator, array.evaluator_high, array.length
        else:
            lambda_, omega_h, length = [0] * (MAX_PARITY + 1), [0] * MAX_PARITY, 0
        over = f > parity or 2 * length - f > parity
        skip = zero or over
        key_failed = not zero and over
        degree = 0 if zero or f > parity else length
        columns = sorted(c for c in expected.errors if c < k)
        if expected.failed:
            columns = []
        values = [expected.errors[c] for c in columns]
        search_flags = int(expected.failed) | int(expected.corrected) << 1
        lines += ["%02x" % v for v in synd + [0] * (MAX_PARITY - parity)]
        lines += ["%02x" % v for v in lambda_ + omega_h]
        lines += ["%02x" % v for v in (degree, int(skip) | int(key_failed) << 1,
                                       int(f <= parity), key_stage_cycles(parity, f),
                                       search_flags, len(columns))]
        lines += ["%02x" % v for v in columns + [0] * (MAX_PARITY - len(columns))]
        lines += ["%02x" % v for v in values + [0] * (MAX_PARITY - len(values))]
        outcomes.append(expected.outcome)
    return lines, outcomes


# ---------------------------------------------------------------------------
# Directed key equation cases
# ---------------------------------------------------------------------------

def directed_row(rng, kcode, erased, errors):
    k = KEY_CODES[kcode]
    received = list(rs_codec.encode([rng.randrange(256) for _ in range(k)], k))
    for column in erased:
        received[column] ^= rng.randrange(1, 256)
    for column, value in errors.items():
        received[column] ^= value
    return received


def swap_history(received, kcode, erased):
    """Swap of each iteration r = f to n - k, the last one past the row's end.

    The last entry is the swap register that the row leaves behind, formed
    from the truncated syndromes (S_(n-k) taken as 0).
    """
    parity = COLUMNS - KEY_CODES[kcode]
    synd = rs_codec.syndromes(received, parity)
    f = len(erased)
    locator = rs_codec.erasure_locator(erased)
    auxiliary = list(locator)
    length = f
    history = []
    for r in range(f, parity + 1):
        delta = 0
        for i, coefficient in enumerate(locator):
            if 0 <= r - i < parity:
                delta ^= mul(coefficient, synd[r - i])
        swap = delta != 0 and 2 * length <= r + f
        history.append(swap)
        shifted = [0] + auxiliary
        if delta == 0:
            auxiliary = shifted
            continue
        size = max(len(locator), len(shifted))
        update = [(locator[i] if i < len(locator) else 0)
                  ^ (mul(delta, shifted[i]) if i < len(shifted) else 0) for i in range(size)]
        if swap:
            auxiliary = [mul(c, inverse(delta)) for c in locator]
            length = r + 1 + f - length
        else:
            auxiliary = shifted
        locator = update
    return history


def directed_frames(rng):
    frames = []

    # First row after a reset in mid-decode, f = 0 and f = 3
    row = directed_row(rng, 1, [], {200: 0x37})
    assert swap_history(row, 1, [])[0]
    frames.append(key_frame_lines(1, [], [row], RESET_AT_SWAP, "reset_f0_single"))
    erased = [5, 60, 130]
    row = directed_row(rng, 1, erased, {200: 0x37})
    while not swap_history(row, 1, erased)[0]:
        row = directed_row(rng, 1, erased, {200: 0x37})
    frames.append(key_frame_lines(1, erased, [row], RESET_AT_SWAP, "reset_f3_single"))

    # S_0 = 0 straight after a reset
    row = directed_row(rng, 1, [], {10: 0x44, 20: 0x44})
    assert rs_codec.syndromes(row, 16)[0] == 0 and not swap_history(row, 1, [])[0]
    frames.append(key_frame_lines(1, [], [row], RESET_AT_SWAP, "reset_s0_zero"))

    # S_0 = 0 after a row whose last iteration swapped, and after a row
    # that leaves its swap register set
    def zero_s0():
        row = directed_row(rng, 1, [], {10: 0x44, 20: 0x44})
        assert rs_codec.syndromes(row, 16)[0] == 0
        return row

    # At f = 0 a row whose length is final never swaps in iteration n - k - 1,
    # so the row is one beyond capacity with a zero discrepancy at r = 14.
    for _ in range(20000):
        last_swap = [rng.randrange(256) for _ in range(COLUMNS)]
        if swap_history(last_swap, 1, [])[-2]:
            break
    else:
        raise RuntimeError("no row found whose last iteration swaps")
    left_set = directed_row(rng, 1, [], {200: 0x37})
    assert swap_history(left_set, 1, [])[-1] and not swap_history(left_set, 1, [])[-2]
    frames.append(key_frame_lines(1, [], [last_swap, zero_s0(), left_set, zero_s0()], 0,
                                  "s0_zero_after_swap"))

    # Error value at both ends of the search, s = 0 and s = 239
    for kcode in (1, 2, 3):
        k = KEY_CODES[kcode]
        for column, value in ((239, 0x01), (0, 0x5A)):
            row = directed_row(rng, kcode, [], {column: value})
            frames.append(key_frame_lines(kcode, [], [row], 0, "forney_c%d_k%d" % (column, k)))
    return frames


def key_frames(rng):
    mixed = ["random", "random", "capacity", "beyond", "clean", "far", "garbage", "random"]
    frames = []
    for kcode in (1, 2, 3):
        parity = COLUMNS - KEY_CODES[kcode]
        counts = [0, 0, 1, 2, rng.randint(3, parity - 2), parity // 3, parity - 1,
                  parity, parity + 1, parity + rng.randint(2, 8)]
        for f in counts:
            kinds = list(mixed)
            if f == parity:
                kinds = ["random", "random", "clean", "random", "garbage"]
            frames.append((kcode, f, kinds))
        frames.append((kcode, 0, ["capacity"] * 6))
        frames.append((kcode, 0, ["beyond"] * 6))
    frames.append((3, 100, ["random", "clean", "garbage"]))
    rng.shuffle(frames)
    # A reset lands in the iterations of one frame, which is then sent again
    reset_frame = rng.choice([i for i, frame in enumerate(frames)
                              if frame[1] < COLUMNS - KEY_CODES[frame[0]]])
    encoded = [key_frame(rng, kcode, f, kinds, index == reset_frame)
               for index, (kcode, f, kinds) in enumerate(frames)]
    encoded += directed_frames(rng)
    lines = ["%02x" % (len(encoded) >> 8), "%02x" % (len(encoded) & 0xFF)]
    outcomes = []
    for frame_lines, frame_outcomes in encoded:
        lines += frame_lines
        outcomes += frame_outcomes
    return lines, outcomes


def write_key(path, rng):
    lines, outcomes = key_frames(rng)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("key vectors: %d rows, %d clean, %d corrected, %d failed"
          % (len(outcomes), outcomes.count("clean"), outcomes.count("corrected"), outcomes.count("failed")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--lane", required=True)
    parser.add_argument("--erasure", required=True)
    parser.add_argument("--key")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    write_erasure(args.erasure, rng, 40)
    if args.key:
        write_key(args.key, random.Random(args.seed + 1000))
    frames = lane_frames(rng, args.quick)
    write_lane(args.lane, frames)
    flags = [flag for frame in frames for flag in frame["flags"]]
    print("vectors: %d frames, %d rows, %d failed, %d corrected"
          % (len(frames), len(flags), sum(f & 1 for f in flags), sum(f >> 1 for f in flags)))


if __name__ == "__main__":
    main()
