# ---------------------------------------------------------------------------
# rs_codec.py : RS(240,k) encoder and errors-and-erasures decoder
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

from gf256 import EXP, LOG, ORDER, div, mul, poly_eval

N = 240
CODE_SIZES = (240, 224, 192, 176)


def degree_of(column):
    return N - 1 - column


def generator(parity):
    poly = [1]
    for i in range(parity):
        root = EXP[i]
        shifted = [0] + poly
        for d in range(len(poly)):
            shifted[d] ^= mul(poly[d], root)
        poly = shifted
    return poly


_GENERATORS = {N - k: generator(N - k) for k in CODE_SIZES}


# ---------------------------------------------------------------------------
# Encoder
# ---------------------------------------------------------------------------

def encode(data, k):
    """Return the 240 columns of the codeword whose first k columns are data."""
    if len(data) != k:
        raise ValueError("need %d data bytes, got %d" % (k, len(data)))
    parity = N - k
    if parity == 0:
        return list(data)
    gen = _GENERATORS[parity]
    remainder = [0] * parity
    for byte in data:
        feedback = byte ^ remainder[parity - 1]
        for d in range(parity - 1, 0, -1):
            remainder[d] = remainder[d - 1] ^ mul(feedback, gen[d])
        remainder[0] = mul(feedback, gen[0])
    return list(data) + [remainder[parity - 1 - i] for i in range(parity)]


# ---------------------------------------------------------------------------
# Decoder
# ---------------------------------------------------------------------------

def syndromes(row, parity):
    result = []
    for j in range(parity):
        acc = 0
        for byte in row:
            if acc:
                acc = EXP[LOG[acc] + j] ^ byte
            else:
                acc = byte
        result.append(acc)
    return result


def erasure_locator(erased_columns):
    gamma = [1]
    for column in sorted(erased_columns):
        factor = EXP[degree_of(column) % ORDER]
        extended = gamma + [0]
        for d in range(len(gamma)):
            extended[d + 1] ^= mul(gamma[d], factor)
        gamma = extended
    return gamma


@dataclass
class RowResult:
    row: list
    outcome: str                      # clean, corrected or failed
    locator_length: int = 0
    syndromes: list = field(default_factory=list)
    locator: list = field(default_factory=list)
    evaluator: list = field(default_factory=list)
    roots: list = field(default_factory=list)
    errors: dict = field(default_factory=dict)

    @property
    def failed(self):
        return self.outcome == "failed"

    @property
    def corrected(self):
        return self.outcome == "corrected"


def berlekamp_massey(synd, gamma, erase_count):
    parity = len(synd)
    locator = list(gamma)
    previous = list(gamma)
    length = erase_count
    for r in range(erase_count, parity):
        delta = 0
        for i, coefficient in enumerate(locator):
            if r - i < 0:
                break
            delta ^= mul(coefficient, synd[r - i])
        shifted = [0] + previous
        if delta == 0:
            previous = shifted
            continue
        update = [0] * max(len(locator), len(shifted))
        for i, coefficient in enumerate(locator):
            update[i] = coefficient
        for i, coefficient in enumerate(shifted):
            update[i] ^= mul(delta, coefficient)
        if 2 * length <= r + erase_count:
            previous = [div(c, delta) for c in locator]
            length = r + 1 + erase_count - length
        else:
            previous = shifted
        locator = update
    return locator, length


def decode_row(row, k, erased_columns=()):
    """Decode one row (240 bytes in column order) as the specification states."""
    row = list(row)
    parity = N - k
    if parity == 0:
        return RowResult(row, "clean")

    synd = syndromes(row, parity)
    if not any(synd):
        return RowResult(row, "clean", 0, synd)

    erased = sorted(set(erased_columns))
    erase_count = len(erased)
    if erase_count > parity:
        return RowResult(row, "failed", erase_count, synd)

    gamma = erasure_locator(erased)
    locator, length = berlekamp_massey(synd, gamma, erase_count)

    product = [0] * parity
    for i, s in enumerate(synd):
        if s == 0:
            continue
        for j, coefficient in enumerate(locator):
            if i + j >= parity:
                break
            product[i + j] ^= mul(s, coefficient)
    evaluator = product

    odd_part = [c if d % 2 else 0 for d, c in enumerate(locator)]
    roots = []
    for column in range(N):
        x_inverse = EXP[(ORDER - degree_of(column)) % ORDER]
        if poly_eval(locator, x_inverse) == 0:
            roots.append(column)

    result = RowResult(row, "failed", length, synd, locator, evaluator, roots)
    if 2 * length - erase_count > parity or len(roots) != length:
        return result

    corrected = list(row)
    for column in roots:
        x_inverse = EXP[(ORDER - degree_of(column)) % ORDER]
        denominator = poly_eval(odd_part, x_inverse)
        value = div(poly_eval(evaluator, x_inverse), denominator)
        result.errors[column] = value
        if column < k:
            corrected[column] ^= value
    result.row = corrected
    result.outcome = "corrected" if length > 0 else "clean"
    return result


# ---------------------------------------------------------------------------
# Key equation as the lane's processing-element array forms it
# ---------------------------------------------------------------------------

ELEMENTS = 129
LOCATOR_BASE = 64


@dataclass
class ArrayResult:
    delta: list
    locator: list
    evaluator_high: list
    length: int


def reformulated_key_equation(synd, gamma, erase_count):
    """Inversionless Berlekamp-Massey on the 129-element array of rs_key_equation.

    The array starts from S(x) + x^M, M = 64 + n - k, seeded serially by the
    erasure locator. At the end delta holds the locator at elements 64 to 128
    and the high part of the locator-syndrome product at elements 0 to 63.
    Both carry one common nonzero scale against berlekamp_massey.
    """
    parity = len(synd)
    marker = LOCATOR_BASE + parity
    coefficients = (list(gamma) + [0] * ELEMENTS)[:erase_count + 1]
    theta = [0] * ELEMENTS
    for j, s in enumerate(synd):
        theta[j] = s
    theta[marker] = 1
    delta = [0] * ELEMENTS

    # Erasure-seeded start, one coefficient a cycle
    for g in coefficients:
        delta = [delta[j + 1] if j + 1 < ELEMENTS else 0 for j in range(ELEMENTS)]
        delta = [delta[j] ^ mul(g, theta[j]) for j in range(ELEMENTS)]
    theta = list(delta)

    # One iteration a cycle
    scale = 1
    skew = 0
    length = erase_count
    for r in range(erase_count, parity):
        discrepancy = delta[0]
        swap = discrepancy != 0 and skew >= 0
        shifted = [delta[j + 1] if j + 1 < ELEMENTS else 0 for j in range(ELEMENTS)]
        delta = [mul(scale, shifted[j]) ^ mul(discrepancy, theta[j]) for j in range(ELEMENTS)]
        if swap:
            theta = shifted
            scale = discrepancy
            skew = -skew - 1
            length = r + 1 + erase_count - length
        else:
            skew += 1

    locator = delta[LOCATOR_BASE:]
    evaluator_high = delta[:LOCATOR_BASE]
    return ArrayResult(delta, locator, evaluator_high, length)


def reformulated_decode_row(row, k, erased_columns=()):
    """Decode one row as the lane does, with the array and the X^-P Forney factor."""
    row = list(row)
    parity = N - k
    if parity == 0:
        return RowResult(row, "clean")

    synd = syndromes(row, parity)
    if not any(synd):
        return RowResult(row, "clean", 0, synd)

    erased = sorted(set(erased_columns))
    erase_count = len(erased)
    if erase_count > parity:
        return RowResult(row, "failed", erase_count, synd)

    gamma = erasure_locator(erased)
    array = reformulated_key_equation(synd, gamma, erase_count)
    locator = array.locator
    length = array.length

    odd_part = [c if d % 2 else 0 for d, c in enumerate(locator)]
    roots = []
    for column in range(N):
        x_inverse = EXP[(ORDER - degree_of(column)) % ORDER]
        if poly_eval(locator, x_inverse) == 0:
            roots.append(column)

    result = RowResult(row, "failed", length, synd, locator, array.evaluator_high, roots)
    if 2 * length - erase_count > parity or len(roots) != length:
        return result

    corrected = list(row)
    for column in roots:
        step = degree_of(column)
        x_inverse = EXP[(ORDER - step) % ORDER]
        factor = EXP[(-parity * step) % ORDER]
        denominator = poly_eval(odd_part, x_inverse)
        value = div(mul(factor, poly_eval(array.evaluator_high, x_inverse)), denominator)
        result.errors[column] = value
        if column < k:
            corrected[column] ^= value
    result.row = corrected
    result.outcome = "corrected" if length > 0 else "clean"
    return result
