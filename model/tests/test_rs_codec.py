# ---------------------------------------------------------------------------
# test_rs_codec.py : RS(240,k) encoder and decoder
# ---------------------------------------------------------------------------

import random

import pytest

from gf256 import EXP, ORDER, div, inv, mul, poly_eval
from rs_codec import (ELEMENTS, N, decode_row, encode, erasure_locator, generator,
                      reformulated_decode_row, reformulated_key_equation, syndromes)

PARITY_CODES = (224, 192, 176)


def random_codeword(rng, k):
    data = [rng.randrange(256) for _ in range(k)]
    return data, encode(data, k)


def corrupt(rng, codeword, errors, erasures):
    """Spoil a codeword with byte errors and erased columns, 2e + f checked by caller."""
    received = list(codeword)
    erased = rng.sample(range(N), erasures)
    for column in erased:
        received[column] = rng.randrange(256)
    free = [c for c in range(N) if c not in erased]
    for column in rng.sample(free, errors):
        received[column] ^= rng.randrange(1, 256)
    return received, erased


# ---------------------------------------------------------------------------
# Field and encoder
# ---------------------------------------------------------------------------

def test_field():
    assert EXP[8] == 0x1D
    assert len(set(EXP[:ORDER])) == ORDER
    for a in range(1, 256):
        assert mul(a, inv(a)) == 1
        assert div(mul(a, 0x53), 0x53) == a


@pytest.mark.parametrize("k", PARITY_CODES)
def test_generator_roots(k):
    gen = generator(N - k)
    assert len(gen) == N - k + 1 and gen[-1] == 1
    for j in range(N - k):
        assert poly_eval(gen, EXP[j]) == 0
    assert poly_eval(gen, EXP[N - k]) != 0


@pytest.mark.parametrize("k", PARITY_CODES)
def test_encoder_zero_syndromes(k):
    rng = random.Random(k)
    for _ in range(20):
        data, codeword = random_codeword(rng, k)
        assert codeword[:k] == data
        assert len(codeword) == N
        assert not any(syndromes(codeword, N - k))


def test_encoder_column_degree():
    # A single data byte in the last data column is the coefficient of x^(n-k)
    k = 176
    data = [0] * k
    data[k - 1] = 1
    codeword = encode(data, k)
    gen = generator(N - k)
    parity = [codeword[N - 1 - d] for d in range(N - k)]
    assert parity == gen[:N - k]


# ---------------------------------------------------------------------------
# Decoding within capacity
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("k", PARITY_CODES)
def test_corrects_within_capacity(k):
    rng = random.Random(100 + k)
    parity = N - k
    for trial in range(60):
        erasures = rng.randrange(0, parity + 1)
        room = (parity - erasures) // 2
        errors = room if trial % 3 == 0 else rng.randrange(0, room + 1)
        data, codeword = random_codeword(rng, k)
        received, erased = corrupt(rng, codeword, errors, erasures)
        result = decode_row(received, k, erased)
        assert result.outcome != "failed"
        assert result.row[:k] == data
        assert result.row[k:] == received[k:]
        if received == codeword:
            assert result.outcome == "clean"
        else:
            assert result.outcome == "corrected"


@pytest.mark.parametrize("k", PARITY_CODES)
def test_capacity_edges(k):
    rng = random.Random(200 + k)
    parity = N - k
    for errors, erasures in ((parity // 2, 0), (0, parity), (1, parity - 2)):
        data, codeword = random_codeword(rng, k)
        received, erased = corrupt(rng, codeword, errors, erasures)
        result = decode_row(received, k, erased)
        assert result.row[:k] == data
        assert result.locator_length == errors + erasures or result.outcome == "clean"


def test_no_parity_left_alone():
    rng = random.Random(5)
    row = [rng.randrange(256) for _ in range(N)]
    result = decode_row(row, 240, [3, 4])
    assert result.row == row and result.outcome == "clean"


def test_erased_but_correct_is_clean():
    rng = random.Random(6)
    data, codeword = random_codeword(rng, 176)
    result = decode_row(codeword, 176, list(range(0, 240, 3)))
    assert result.outcome == "clean" and result.row == codeword


# ---------------------------------------------------------------------------
# Decoding over capacity
# ---------------------------------------------------------------------------

def test_too_many_erasures_fail():
    rng = random.Random(8)
    k = 192
    data, codeword = random_codeword(rng, k)
    received, erased = corrupt(rng, codeword, 1, N - k + 1)
    result = decode_row(received, k, erased)
    assert result.outcome == "failed" and result.row == received


@pytest.mark.parametrize("k", PARITY_CODES)
def test_over_capacity_fails_unchanged(k):
    rng = random.Random(300 + k)
    parity = N - k
    for _ in range(15):
        erasures = rng.randrange(0, parity // 2)
        errors = (parity - erasures) // 2 + rng.randrange(1, 8)
        data, codeword = random_codeword(rng, k)
        received, erased = corrupt(rng, codeword, errors, erasures)
        result = decode_row(received, k, erased)
        if result.outcome == "failed":
            assert result.row == received
        else:
            assert_bounded_distance(result, received, k, erased)


def assert_bounded_distance(result, received, k, erased):
    """A row not failed must sit within decoding distance of a codeword."""
    full = list(received)
    for column, value in result.errors.items():
        full[column] ^= value
    assert not any(syndromes(full, N - k))
    errors = sum(1 for c in range(N) if full[c] != received[c] and c not in erased)
    assert 2 * errors + len(erased) <= N - k
    assert result.row[:k] == full[:k]
    assert result.row[k:] == received[k:]


@pytest.mark.parametrize("k", PARITY_CODES)
def test_miscorrection_follows_algorithm(k):
    # Received word within capacity of a different codeword: the decoder
    # must land on that codeword, not on the one that was sent.
    rng = random.Random(400 + k)
    parity = N - k
    for _ in range(5):
        data, sent = random_codeword(rng, k)
        other_data, other = random_codeword(rng, k)
        received, erased = corrupt(rng, other, parity // 2 - 1, 2)
        result = decode_row(received, k, erased)
        assert result.outcome == "corrected"
        assert result.row[:k] == other_data != data
        assert result.row[k:] == received[k:]


def test_parity_corrections_not_written():
    rng = random.Random(9)
    k = 176
    data, codeword = random_codeword(rng, k)
    received = list(codeword)
    for column in (3, 180, 239):
        received[column] ^= 0x5A
    result = decode_row(received, k)
    assert result.outcome == "corrected"
    assert sorted(result.errors) == [3, 180, 239]
    assert result.row[:k] == data
    assert result.row[180] == received[180] and result.row[239] == received[239]


def test_root_count_mismatch_fails():
    # A locator of degree L with fewer than L roots among the 240 columns
    # (roots outside the shortened code) must fail.
    rng = random.Random(10)
    k = 224
    data, codeword = random_codeword(rng, k)
    found_failure = False
    for _ in range(200):
        received = list(codeword)
        for column in rng.sample(range(N), 9):
            received[column] ^= rng.randrange(1, 256)
        result = decode_row(received, k)
        if result.outcome == "failed" and result.locator_length <= 8:
            assert len(result.roots) != result.locator_length
            assert result.row == received
            found_failure = True
            break
    assert found_failure


# ---------------------------------------------------------------------------
# Cross-check against an Euclid decoder on Forney syndromes
# ---------------------------------------------------------------------------

def euclid_decode(received, k, erased):
    parity = N - k
    synd = syndromes(received, parity)
    if not any(synd):
        return "clean", list(received)
    if len(erased) > parity:
        return "failed", list(received)
    gamma = erasure_locator(erased)
    modified = [0] * parity
    for i, s in enumerate(synd):
        for j, g in enumerate(gamma):
            if i + j < parity:
                modified[i + j] ^= mul(s, g)

    # Extended Euclid on x^(n-k) and the modified syndrome polynomial
    def degree(poly):
        for d in range(len(poly) - 1, -1, -1):
            if poly[d]:
                return d
        return -1

    def poly_sub_scaled(a, b, scale, shift):
        result = list(a) + [0] * max(0, len(b) + shift - len(a))
        for d, c in enumerate(b):
            result[d + shift] ^= mul(c, scale)
        return result

    previous_remainder = [0] * parity + [1]
    remainder = list(modified)
    previous_t = [0]
    t = [1]
    limit = (parity + len(erased)) / 2
    while degree(remainder) >= limit:
        quotient_remainder = list(previous_remainder)
        quotient_t = list(previous_t)
        lead = remainder[degree(remainder)]
        while degree(quotient_remainder) >= degree(remainder):
            top = degree(quotient_remainder)
            shift = top - degree(remainder)
            scale = div(quotient_remainder[top], lead)
            quotient_remainder = poly_sub_scaled(quotient_remainder, remainder, scale, shift)
            assert degree(quotient_remainder) < top, "division did not cancel the leading term"
            quotient_t = poly_sub_scaled(quotient_t, t, scale, shift)
        previous_remainder, remainder = remainder, quotient_remainder
        previous_t, t = t, quotient_t

    sigma = t
    if degree(sigma) < 0 or sigma[0] == 0:
        return "failed", list(received)
    locator = [0] * (len(sigma) + len(gamma) - 1)
    for i, a in enumerate(sigma):
        for j, b in enumerate(gamma):
            locator[i + j] ^= mul(a, b)
    evaluator = remainder

    roots = []
    for column in range(N):
        x_inverse = EXP[(ORDER - (N - 1 - column)) % ORDER]
        if poly_eval(locator, x_inverse) == 0:
            roots.append(column)
    if len(roots) != degree(locator) or 2 * degree(sigma) + len(erased) > parity:
        return "failed", list(received)

    # Forney with the formal derivative
    derivative = [locator[d] if d % 2 else 0 for d in range(1, len(locator))]
    full = list(received)
    for column in roots:
        x = EXP[(N - 1 - column) % ORDER]
        x_inverse = inv(x)
        full[column] ^= mul(x, div(poly_eval(evaluator, x_inverse), poly_eval(derivative, x_inverse)))

    # Keep only a codeword within decoding distance; Euclid alone can stop
    # on a locator that does not solve the key equation past capacity.
    errors = sum(1 for c in range(N) if full[c] != received[c] and c not in erased)
    if any(syndromes(full, parity)) or 2 * errors + len(erased) > parity:
        return "failed", list(received)
    return "corrected", full[:k] + list(received[k:])


@pytest.mark.parametrize("k", PARITY_CODES)
def test_cross_check_within_capacity(k):
    rng = random.Random(500 + k)
    parity = N - k
    for _ in range(40):
        erasures = rng.randrange(0, parity + 1)
        errors = rng.randrange(0, (parity - erasures) // 2 + 1)
        data, codeword = random_codeword(rng, k)
        received, erased = corrupt(rng, codeword, errors, erasures)
        result = decode_row(received, k, erased)
        outcome, row = euclid_decode(received, k, erased)
        assert result.outcome == outcome
        assert result.row == row


@pytest.mark.parametrize("k", PARITY_CODES)
def test_cross_check_over_capacity(k):
    rng = random.Random(600 + k)
    parity = N - k
    for _ in range(25):
        erasures = rng.randrange(0, parity + 1)
        errors = (parity - erasures) // 2 + rng.randrange(1, 4)
        data, codeword = random_codeword(rng, k)
        received, erased = corrupt(rng, codeword, min(errors, N - erasures), erasures)
        result = decode_row(received, k, erased)
        outcome, row = euclid_decode(received, k, erased)
        assert result.outcome == outcome
        assert result.row == row


# ---------------------------------------------------------------------------
# Processing-element array against the decoder
# ---------------------------------------------------------------------------

def common_scale(locator, reference):
    """The nonzero c with locator = c * reference, or None."""
    padded = list(reference) + [0] * (len(locator) - len(reference))
    if any(padded[len(locator):]):
        return None
    lead = next((d for d, c in enumerate(padded) if c), None)
    if lead is None or locator[lead] == 0:
        return None
    scale = div(locator[lead], padded[lead])
    if all(locator[d] == mul(scale, c) for d, c in enumerate(padded[:len(locator)])):
        return scale
    return None


def array_cases(rng, k):
    """(errors, erasures) pairs over the cases that the lane distinguishes."""
    parity = N - k
    cases = []
    for _ in range(30):
        erasures = rng.randrange(0, parity + 1)
        cases.append((rng.randrange(0, (parity - erasures) // 2 + 1), erasures))
    for erasures in (0, 1, parity // 3, parity - 1):
        room = (parity - erasures) // 2
        cases += [(room, erasures), (room + 1, erasures)]
    cases += [(parity // 2, 0), (parity // 2 + 1, 0), (0, parity), (1, parity)]
    cases += [(0, parity + 1), (1, parity + 1), (2, parity + 5), (0, 0)]
    return cases


def assert_array_matches(received, k, erased):
    parity = N - k
    expected = decode_row(received, k, erased)
    result = reformulated_decode_row(received, k, erased)
    assert result.outcome == expected.outcome
    assert result.row == expected.row
    assert result.errors == expected.errors
    assert result.locator_length == expected.locator_length
    if expected.locator:
        assert len(result.locator) == 65
        assert common_scale(result.locator, expected.locator) is not None
    if expected.outcome != "failed" and expected.locator:
        # The high part times X^-P equals the evaluator at every root
        for column in expected.roots:
            x_inverse = EXP[(ORDER - (N - 1 - column)) % ORDER]
            scale = common_scale(result.locator, expected.locator)
            low = mul(scale, poly_eval(expected.evaluator, x_inverse))
            high = poly_eval(result.evaluator, x_inverse)
            assert low == mul(EXP[(-parity * (N - 1 - column)) % ORDER], high)


@pytest.mark.parametrize("k", PARITY_CODES)
def test_array_matches_decoder(k):
    rng = random.Random(700 + k)
    for errors, erasures in array_cases(rng, k):
        data, codeword = random_codeword(rng, k)
        received, erased = corrupt(rng, codeword, min(errors, N - erasures), erasures)
        assert_array_matches(received, k, erased)


@pytest.mark.parametrize("k", PARITY_CODES)
def test_array_zero_syndromes(k):
    rng = random.Random(800 + k)
    parity = N - k
    for erasures in (0, 5, parity, parity + 3):
        data, codeword = random_codeword(rng, k)
        erased = rng.sample(range(N), erasures)
        if erasures <= parity:
            result = reformulated_key_equation([0] * parity, erasure_locator(erased), erasures)
            assert not any(result.evaluator_high)
            assert result.length == erasures
        assert_array_matches(codeword, k, erased)


@pytest.mark.parametrize("k", PARITY_CODES)
def test_array_erasures_only(k):
    # f = n - k: no iterations, the locator is the erasure locator itself
    rng = random.Random(900 + k)
    parity = N - k
    data, codeword = random_codeword(rng, k)
    received, erased = corrupt(rng, codeword, 0, parity)
    gamma = erasure_locator(erased)
    result = reformulated_key_equation(syndromes(received, parity), gamma, parity)
    assert result.length == parity
    assert result.locator == gamma + [0] * (65 - len(gamma))
    assert_array_matches(received, k, erased)


@pytest.mark.parametrize("k", PARITY_CODES)
def test_array_layout(k):
    # Locator at elements 64 to 128 and no element past the marker in use
    rng = random.Random(1000 + k)
    parity = N - k
    for _ in range(10):
        erasures = rng.randrange(0, parity + 1)
        errors = (parity - erasures) // 2
        data, codeword = random_codeword(rng, k)
        received, erased = corrupt(rng, codeword, errors, erasures)
        synd = syndromes(received, parity)
        result = reformulated_key_equation(synd, erasure_locator(erased), erasures)
        assert len(result.delta) == ELEMENTS
        assert result.delta[64:] == result.locator and result.delta[:64] == result.evaluator_high
        assert not any(result.locator[result.length + 1:])
        assert not any(result.evaluator_high[result.length:])
