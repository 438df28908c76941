import math
from collections import namedtuple

import numpy as np

# CONSTANTS

TILE = 32
WINDOW = 40
MARGIN = 4
ROWS = 1024
COLUMNS = 32
CORDIC_START = 9949
NEIGHBOUR_SCALE = {1: 65536, 2: 32768, 3: 21845, 4: 16384}

DEFAULTS = {
    "LANE_TILES": 32,
    "LAMBDA": 1024,
    "SWEEPS": 32,
    "QUALITY_MIN": 1024,
    "OUTLIER_MAX": 512,
    "MAG_FLOOR": 64,
}


# SMALL HELPERS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=16):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def bitrev5(position):
    result = 0
    for bit in range(5):
        result |= ((position >> bit) & 1) << (4 - bit)
    return result


def rnd2(value):
    return (value + 1) >> 1


def row_later(a, b):
    """True when row a is later than row b (10-bit ring, signed distance)."""
    return 1 <= ((a - b) % ROWS) <= 511


# TWIDDLES

def twiddle(exponent, inverse=False):
    angle = 2.0 * math.pi * exponent / 32.0
    real = round_half_away(16384.0 * math.cos(angle))
    imag = round_half_away(-16384.0 * math.sin(angle))
    return (real, -imag) if inverse else (real, imag)


TWIDDLE_FORWARD = [twiddle(e) for e in range(32)]
TWIDDLE_INVERSE = [twiddle(e, True) for e in range(32)]


def _first_twiddle_exponent(position):
    k1 = (position >> 4) & 1
    k2 = (position >> 3) & 1
    n3 = position & 7
    return n3 * (k1 + 2 * k2)


def _second_twiddle_exponent(position):
    p3 = (position >> 2) & 1
    q4 = (position >> 1) & 1
    c = position & 1
    return 4 * c * (p3 + 2 * q4)


TWIDDLE1_EXPONENT = [_first_twiddle_exponent(p) for p in range(32)]
TWIDDLE2_EXPONENT = [_second_twiddle_exponent(p) for p in range(32)]
BITREV5 = [bitrev5(p) for p in range(32)]


# FFT, ONE 32-POINT PASS

def _butterfly_stage(real, imag, span, rotate, inverse):
    for start in range(0, 32, 2 * span):
        for j in range(span):
            a = start + j
            b = a + span
            br, bi = real[b], imag[b]
            if rotate and (b & (2 * span)):
                br, bi = (-bi, br) if inverse else (bi, -br)
            ar, ai = real[a], imag[a]
            real[a], imag[a] = rnd2(ar + br), rnd2(ai + bi)
            real[b], imag[b] = rnd2(ar - br), rnd2(ai - bi)


def _twiddle_stage(real, imag, exponents, inverse):
    table = TWIDDLE_INVERSE if inverse else TWIDDLE_FORWARD
    for p in range(32):
        wr, wi = table[exponents[p]]
        ar, ai = real[p], imag[p]
        real[p] = (ar * wr - ai * wi + 8192) >> 14
        imag[p] = (ar * wi + ai * wr + 8192) >> 14


def fft32_stream(x, inverse=False):
    """One pass in pipeline order: position P holds X[bitrev5(P)]."""
    real = [int(v[0]) for v in x]
    imag = [int(v[1]) for v in x]
    assert len(real) == 32
    _butterfly_stage(real, imag, 16, False, inverse)
    _butterfly_stage(real, imag, 8, True, inverse)
    _twiddle_stage(real, imag, TWIDDLE1_EXPONENT, inverse)
    _butterfly_stage(real, imag, 4, False, inverse)
    _butterfly_stage(real, imag, 2, True, inverse)
    _twiddle_stage(real, imag, TWIDDLE2_EXPONENT, inverse)
    _butterfly_stage(real, imag, 1, False, inverse)
    return list(zip(real, imag))


def fft32(x, inverse=False):
    """One pass in natural order: element k holds X[k]."""
    stream = fft32_stream(x, inverse)
    result = [None] * 32
    for p in range(32):
        result[BITREV5[p]] = stream[p]
    return result


def stream_order(natural):
    """Natural-order spectrum to the order the pipeline emits it."""
    return [natural[BITREV5[p]] for p in range(32)]


# FFT, VECTORISED OVER MANY PASSES

def _stage_indices(span):
    first = []
    for start in range(0, 32, 2 * span):
        first.extend(range(start, start + span))
    first = np.array(first)
    return first, first + span


_STAGES = [(span, rotate) + _stage_indices(span)
           for span, rotate in ((16, False), (8, True), (4, False), (2, True), (1, False))]
_TW1 = np.array(TWIDDLE1_EXPONENT)
_TW2 = np.array(TWIDDLE2_EXPONENT)
_TWF = np.array(TWIDDLE_FORWARD, dtype=np.int64)
_TWI = np.array(TWIDDLE_INVERSE, dtype=np.int64)
_BITREV = np.array(BITREV5)


def _array_butterfly(real, imag, stage, inverse):
    span, rotate, first, second = stage
    ar, ai = real[..., first], imag[..., first]
    br, bi = real[..., second], imag[..., second]
    if rotate:
        select = (second & (2 * span)) != 0
        if inverse:
            br, bi = np.where(select, -bi, br), np.where(select, br, bi)
        else:
            br, bi = np.where(select, bi, br), np.where(select, -br, bi)
    real = real.copy()
    imag = imag.copy()
    real[..., first] = (ar + br + 1) >> 1
    imag[..., first] = (ai + bi + 1) >> 1
    real[..., second] = (ar - br + 1) >> 1
    imag[..., second] = (ai - bi + 1) >> 1
    return real, imag


def _array_twiddle(real, imag, exponents, inverse):
    table = _TWI if inverse else _TWF
    wr = table[exponents, 0]
    wi = table[exponents, 1]
    return (real * wr - imag * wi + 8192) >> 14, (real * wi + imag * wr + 8192) >> 14


def fft32_array(real, imag, inverse=False, axis=-1):
    """fft32 over one axis of integer arrays, natural order, bit-exact with fft32."""
    real = np.moveaxis(np.asarray(real, dtype=np.int64), axis, -1)
    imag = np.moveaxis(np.asarray(imag, dtype=np.int64), axis, -1)
    real, imag = _array_butterfly(real, imag, _STAGES[0], inverse)
    real, imag = _array_butterfly(real, imag, _STAGES[1], inverse)
    real, imag = _array_twiddle(real, imag, _TW1, inverse)
    real, imag = _array_butterfly(real, imag, _STAGES[2], inverse)
    real, imag = _array_butterfly(real, imag, _STAGES[3], inverse)
    real, imag = _array_twiddle(real, imag, _TW2, inverse)
    real, imag = _array_butterfly(real, imag, _STAGES[4], inverse)
    natural_real = np.empty_like(real)
    natural_imag = np.empty_like(imag)
    natural_real[..., _BITREV] = real
    natural_imag[..., _BITREV] = imag
    return np.moveaxis(natural_real, -1, axis), np.moveaxis(natural_imag, -1, axis)


# TILE TRANSFORM

def forward_2d(pixels):
    """Row pass over x, then column pass over y. Returns (re, im) indexed [ky][kx]."""
    real = np.asarray(pixels, dtype=np.int64) << 7
    imag = np.zeros_like(real)
    real, imag = fft32_array(real, imag, False, axis=1)
    return fft32_array(real, imag, False, axis=0)


def inverse_2d(real, imag):
    """Inverse row pass over kx, then inverse column pass over ky. Returns (re, im) [y][x]."""
    real, imag = fft32_array(real, imag, True, axis=1)
    return fft32_array(real, imag, True, axis=0)


def cross_power(scan_real, scan_imag, ref_real, ref_imag):
    """Scan times conjugate reference, exact."""
    if isinstance(scan_real, (int, np.integer)):
        return (int(scan_real) * int(ref_real) + int(scan_imag) * int(ref_imag),
                int(scan_imag) * int(ref_real) - int(scan_real) * int(ref_imag))
    sr = np.asarray(scan_real, dtype=np.int64)
    si = np.asarray(scan_imag, dtype=np.int64)
    rr = np.asarray(ref_real, dtype=np.int64)
    ri = np.asarray(ref_imag, dtype=np.int64)
    return sr * rr + si * ri, si * rr - sr * ri


def window_centre(window):
    window = np.asarray(window, dtype=np.int64)
    return window[MARGIN:MARGIN + TILE, MARGIN:MARGIN + TILE]


TileResult = namedtuple("TileResult", "scan_spectrum ref_spectrum cross unit surface shift")


def tile_transform(scan, window, mag_floor=DEFAULTS["MAG_FLOOR"]):
    """Scan tile 32x32 and correlation window 40x40 to the raw shift (dx, dy, quality).

    Spectra and surfaces are (re, im) pairs of int64 arrays indexed [ky][kx] or [y][x].
    """
    scan_spectrum = forward_2d(scan)
    ref_spectrum = forward_2d(window_centre(window))
    cross = cross_power(*scan_spectrum, *ref_spectrum)
    unit = normalize_array(*cross, mag_floor)
    surface = inverse_2d(*unit)
    shift = peak_fit(surface[0])
    return TileResult(scan_spectrum, ref_spectrum, cross, unit, surface, shift)


def raw_shift(scan, window, mag_floor=DEFAULTS["MAG_FLOOR"]):
    return tile_transform(scan, window, mag_floor).shift


# NORMALISER

def normalize_bin(pr, pi, mag_floor=DEFAULTS["MAG_FLOOR"]):
    pr = int(pr)
    pi = int(pi)
    magnitude = max(abs(pr), abs(pi))
    if magnitude == 0 or magnitude < (int(mag_floor) & 0xFFFFFFFF):
        return (0, 0)

    shift = magnitude.bit_length() - 15
    if shift >= 0:
        x, y = pr >> shift, pi >> shift
    else:
        x, y = pr << -shift, pi << -shift

    flip = x < 0
    if flip:
        x, y = -x, -y

    u, v = CORDIC_START, 0
    for i in range(16):
        if y >= 0:
            x, y, u, v = x + (y >> i), y - (x >> i), u - (v >> i), v + (u >> i)
        else:
            x, y, u, v = x - (y >> i), y + (x >> i), u + (v >> i), v - (u >> i)
    return (-u, -v) if flip else (u, v)


def normalize_array(pr, pi, mag_floor=DEFAULTS["MAG_FLOOR"]):
    pr = np.asarray(pr, dtype=np.int64)
    pi = np.asarray(pi, dtype=np.int64)
    magnitude = np.maximum(np.abs(pr), np.abs(pi))
    zero = (magnitude == 0) | (magnitude < (int(mag_floor) & 0xFFFFFFFF))

    _, exponent = np.frexp(np.where(magnitude > 0, magnitude, 1).astype(np.float64))
    shift = exponent.astype(np.int64) - 15
    right = np.maximum(shift, 0)
    left = np.maximum(-shift, 0)
    x = np.where(shift >= 0, pr >> right, pr << left)
    y = np.where(shift >= 0, pi >> right, pi << left)

    flip = x < 0
    x = np.where(flip, -x, x)
    y = np.where(flip, -y, y)

    u = np.full_like(x, CORDIC_START)
    v = np.zeros_like(x)
    for i in range(16):
        d = np.where(y >= 0, 1, -1)
        x, y = x + d * (y >> i), y - d * (x >> i)
        u, v = u - d * (v >> i), v + d * (u >> i)

    u = np.where(flip, -u, u)
    v = np.where(flip, -v, v)
    return np.where(zero, 0, u), np.where(zero, 0, v)


# PEAK FITTER

def peak_fit(surface):
    """Real correlation surface [y][x] to (dx, dy, quality)."""
    c = np.asarray(surface, dtype=np.int64)
    peak = int(c.max())
    where = np.argwhere(c == peak)
    if len(where) > 1:
        return (0, 0, 0)
    py, px = (int(v) for v in where[0])

    west = int(c[py, (px - 1) & 31])
    east = int(c[py, (px + 1) & 31])
    north = int(c[(py - 1) & 31, px])
    south = int(c[(py + 1) & 31, px])
    den_x = west - 2 * peak + east
    den_y = north - 2 * peak + south
    if den_x >= 0 or den_y >= 0:
        return (0, 0, 0)

    fx = trunc_div(128 * (west - east), den_x)
    fy = trunc_div(128 * (north - south), den_y)
    ix = px if px < 16 else px - 32
    iy = py if py < 16 else py - 32
    dx = to_signed(256 * ix + fx, 16)
    dy = to_signed(256 * iy + fy, 16)
    quality = peak if peak > 0 else 0
    return (dx, dy, quality & 0xFFFF)


# WORD PACKING

def pack_rs(dx, dy, quality):
    return ((dx & 0xFFFF) << 32) | ((dy & 0xFFFF) << 16) | (quality & 0xFFFF)


def unpack_rs(word):
    return (to_signed(word >> 32, 16), to_signed(word >> 16, 16), word & 0xFFFF)


def pack_fm(dx, dy):
    return ((dx & 0xFFFF) << 16) | (dy & 0xFFFF)


def unpack_fm(word):
    return (to_signed(word >> 16, 16), to_signed(word, 16))


def tile_field(row, col):
    return ((row & 0x3FF) << 5) | (col & 0x1F)


def pack_mn(dx, dy, row, col):
    return ((dx & 0xFFFF) << 32) | ((dy & 0xFFFF) << 16) | tile_field(row, col)


def unpack_mn(word):
    field = word & 0xFFFF
    return (to_signed(word >> 32, 16), to_signed(word >> 16, 16), (field >> 5) & 0x3FF, field & 0x1F)


def make_tag(row, col, warp=False):
    return (0x8000 if warp else 0) | ((row & 0x3FF) << 5) | (col & 0x1F)


def split_tag(tag):
    return ((tag >> 15) & 1, (tag >> 5) & 0x3FF, tag & 0x1F)


def rs_address(row, col):
    return (row % 8) * 32 + col
