# ---------------------------------------------------------------------------
# gf256.py : GF(2^8) arithmetic for the RS code
# ---------------------------------------------------------------------------

FIELD_POLY = 0x11D
ORDER = 255

EXP = [0] * (2 * ORDER)
LOG = [0] * 256

_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(256) division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def inv(a):
    return div(1, a)


# ---------------------------------------------------------------------------
# Polynomials, coefficient i of degree i
# ---------------------------------------------------------------------------

def poly_eval(poly, x):
    result = 0
    for coefficient in reversed(poly):
        result = mul(result, x) ^ coefficient
    return result
