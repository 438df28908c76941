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


# ARITHMETIC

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


# MESH FIT

MeshFit = namedtuple("MeshFit", "commit final start accepted median weights lambdas sweeps")


def _lower_median(values):
    ordered = sorted(values)
    return ordered[(len(ordered) - 1) // 2]


def mesh_median(raw, lane_tiles, quality_min):
    """Per node (med_x, med_y) over the accepted 3x3 neighbourhood, or None when none is accepted."""
    quality_ok = [[raw[r][c][2] >= quality_min for c in range(lane_tiles)] for r in range(3)]
    median = [[None] * lane_tiles for _ in range(3)]
    for r in range(3):
        for c in range(lane_tiles):
            xs, ys = [], []
            for rr in range(max(0, r - 1), min(2, r + 1) + 1):
                for cc in range(max(0, c - 1), min(lane_tiles - 1, c + 1) + 1):
                    if quality_ok[rr][cc]:
                        xs.append(raw[rr][cc][0])
                        ys.append(raw[rr][cc][1])
            if xs:
                median[r][c] = (_lower_median(xs), _lower_median(ys))
    return quality_ok, median


def mesh_weights(lane_tiles, accepted, lam):
    lambdas = [[lam if accepted[r][c] else 0 for c in range(lane_tiles)] for r in range(3)]
    weights = [[0] * lane_tiles for _ in range(3)]
    for r in range(3):
        for c in range(lane_tiles):
            count = (c > 0) + (c < lane_tiles - 1) + (r > 0) + (r < 2)
            weights[r][c] = ((4096 - lambdas[r][c]) * NEIGHBOUR_SCALE[count] + 32768) >> 16
    return weights, lambdas


def mesh_fit(raw, lane_tiles=32, lam=1024, sweeps=32, quality_min=1024, outlier_max=512,
             previous=None, trace=False):
    """Fit of one three-row window.

    raw: 3 rows (oldest first) of at least lane_tiles (dx, dy, q); unwritten entries as (0, 0, 0).
    previous: final 3-row state [(dx, dy)] of the previous fit when the reuse rule holds, else None.
    Returns MeshFit; commit is row 1 as a list of (dx, dy); final the 3-row state after the last sweep.
    """
    L = lane_tiles
    raw = [[tuple(int(v) for v in raw[r][c]) for c in range(L)] for r in range(3)]

    # quality and median rejection
    quality_ok, median = mesh_median(raw, L, quality_min)
    accepted = [[False] * L for _ in range(3)]
    for r in range(3):
        for c in range(L):
            if quality_ok[r][c] and median[r][c] is not None:
                dx, dy, _ = raw[r][c]
                accepted[r][c] = (abs(dx - median[r][c][0]) <= outlier_max
                                  and abs(dy - median[r][c][1]) <= outlier_max)

    # start values
    start = [[(0, 0)] * L for _ in range(3)]
    for r in range(3):
        columns = [c for c in range(L) if accepted[r][c]]
        for c in range(L):
            if columns:
                nearest = min(columns, key=lambda k: (abs(k - c), k))
                start[r][c] = raw[r][nearest][:2]
            elif previous is not None:
                source = r + 1 if r < 2 else 2
                start[r][c] = tuple(previous[source][c])

    weights, lambdas = mesh_weights(L, accepted, lam)

    # relaxation sweeps
    state = [list(row) for row in start]
    history = [start] if trace else None
    for _ in range(sweeps):
        new = [[None] * L for _ in range(3)]
        for r in range(3):
            for component in range(2):
                for c in range(L):
                    total = 0
                    if c + 1 < L:
                        total += state[r][c + 1][component]
                    if r > 0:
                        total += state[r - 1][c][component]
                    if r < 2:
                        total += state[r + 1][c][component]
                    partial = weights[r][c] * total + lambdas[r][c] * raw[r][c][component]
                    if c > 0:
                        value = (weights[r][c] * new[r][c - 1][component] + partial + 2048) >> 12
                    else:
                        value = (partial + 2048) >> 12
                    value = saturate(value)
                    if component == 0:
                        new[r][c] = (value, None)
                    else:
                        new[r][c] = (new[r][c][0], value)
        state = new
        if trace:
            history.append([list(row) for row in state])

    return MeshFit([tuple(v) for v in state[1]], [list(row) for row in state], start, accepted,
                   median, weights, lambdas, history)


# WARP

def warp_tile(window, mesh, col, lane_tiles=32):
    """Backward warp of one 40x40 window.

    mesh: 3 rows (R'-1, R', R'+1), each indexable by column 0..lane_tiles-1 giving (dx, dy).
    Returns (pixels 32x32 [y][x], clamp_count).
    """
    p = np.asarray(window, dtype=np.int64)
    L = lane_tiles

    def limit(k):
        return k if 0 <= k < L else col

    out = [[0] * TILE for _ in range(TILE)]
    clamps = 0
    for y in range(TILE):
        # Tile rows lie 64 lines apart, so the weight in y is in 1/64.
        if y < 16:
            row_a, row_b, fy = 0, 1, y + 48
        else:
            row_a, row_b, fy = 1, 2, y - 16
        for x in range(TILE):
            if x < 16:
                col_a, col_b, fx = limit(col - 1), limit(col), x + 16
            else:
                col_a, col_b, fx = limit(col), limit(col + 1), x - 16
            shift = []
            clamped = False
            for component in range(2):
                d = ((32 - fx) * (64 - fy) * mesh[row_a][col_a][component]
                     + fx * (64 - fy) * mesh[row_a][col_b][component]
                     + (32 - fx) * fy * mesh[row_b][col_a][component]
                     + fx * fy * mesh[row_b][col_b][component] + 1024) >> 11
                e = -d
                if e < -1024 or e > 1023:
                    clamped = True
                    e = max(-1024, min(1023, e))
                shift.append(e)
            clamps += clamped
            wy = (y + 4) * 256 + shift[1]
            wx = (x + 4) * 256 + shift[0]
            y0, ay = wy >> 8, wy & 255
            x0, ax = wx >> 8, wx & 255
            out[y][x] = int(((256 - ax) * (256 - ay) * p[y0, x0] + ax * (256 - ay) * p[y0, x0 + 1]
                             + (256 - ax) * ay * p[y0 + 1, x0] + ax * ay * p[y0 + 1, x0 + 1]
                             + 32768) >> 16)
    return out, clamps


def tile_beats(pixels):
    """Pixels [y][x] to 64-bit beats, 8 a beat, pixel 0 in bits 7:0, raster order."""
    flat = [int(v) & 0xFF for row in pixels for v in row]
    beats = []
    for start in range(0, len(flat), 8):
        word = 0
        for k in range(8):
            word |= flat[start + k] << (8 * k)
        beats.append(word)
    return beats


def beats_to_pixels(beats, width):
    flat = []
    for word in beats:
        flat.extend((word >> (8 * k)) & 0xFF for k in range(8))
    return [flat[y * width:(y + 1) * width] for y in range(len(flat) // width)]


# LOADER FRAMING

ST_BEATS = 128
RW_BEATS = 200
ERR_ST_SEQUENCE, ERR_RW_SEQUENCE, ERR_ST_LENGTH, ERR_RW_LENGTH, ERR_PAIRING, ERR_WARP_DROP = range(6)

Frame = namedtuple("Frame", "tag beats")


def next_scan_tag(tag, lane_tiles):
    _, row, col = split_tag(tag)
    if col >= lane_tiles - 1:
        return make_tag(row + 1, 0)
    return make_tag(row, col + 1)


def next_window_tag(tag, lane_tiles):
    warp, row, col = split_tag(tag)
    if not warp:
        return make_tag(row - 3, col, True)
    if col >= lane_tiles - 1:
        return make_tag(row + 4, 0)
    return make_tag(row + 3, col + 1)


class StreamFramer:
    """Tag framing of one West stream; feed beats, collect frames and error events."""

    def __init__(self, scan):
        self.scan = scan
        self.length = ST_BEATS if scan else RW_BEATS
        self.sequence_error = ERR_ST_SEQUENCE if scan else ERR_RW_SEQUENCE
        self.length_error = ERR_ST_LENGTH if scan else ERR_RW_LENGTH
        self.reset()

    def reset(self):
        self.previous_tag = None
        self.discarding = False
        self.tag = None
        self.beats = []
        self.complete = False
        self.overlong = False
        self.have_expectation = False
        self.expected = None

    def _successor(self, tag, lane_tiles):
        return next_scan_tag(tag, lane_tiles) if self.scan else next_window_tag(tag, lane_tiles)

    def beat(self, data, tag, lane_tiles=32):
        """Returns a list of events: ('frame', Frame), ('error', bit), ('drop', reason)."""
        events = []
        tag &= 0xFFFF

        # first tag after reset
        if self.previous_tag is None:
            self.previous_tag = tag
            self.discarding = True
            return events

        if tag == self.previous_tag:
            if self.discarding:
                return events
            if self.complete:
                if not self.overlong:
                    self.overlong = True
                    events.append(("error", self.length_error))
                    events.append(("drop", "overlong"))
                return events
        else:
            # tag change
            if not self.discarding and self.tag is not None and not self.complete:
                events.append(("error", self.length_error))
                events.append(("drop", "short"))
            self.discarding = False
            self.previous_tag = tag
            self.tag = tag
            self.beats = []
            self.complete = False
            self.overlong = False
            if self.have_expectation:
                if tag != self.expected:
                    events.append(("error", self.sequence_error))
                self.expected = self._successor(tag, lane_tiles)
            events.append(("start", tag))

        self.beats.append(data)
        if len(self.beats) == self.length:
            self.complete = True
            if not self.have_expectation:
                self.have_expectation = True
                self.expected = self._successor(tag, lane_tiles)
            events.append(("frame", Frame(tag, list(self.beats))))
        return events


def frame_stream(beats, scan, lane_tiles=32):
    """Frame a list of (data, tag) beats. Returns (frames, errors, drops)."""
    framer = StreamFramer(scan)
    frames, errors, drops = [], set(), 0
    for data, tag in beats:
        for kind, value in framer.beat(data, tag, lane_tiles):
            if kind == "frame":
                frames.append(value)
            elif kind == "error":
                errors.add(value)
            elif kind == "drop":
                drops += 1
    return frames, errors, drops


def scan_pixels(beats):
    return np.array(beats_to_pixels(beats, TILE), dtype=np.int64)


def window_pixels(beats):
    return np.array(beats_to_pixels(beats, WINDOW), dtype=np.int64)


# TILE PAIRING

def tag_later(a, b):
    """(row, col) of tag a later than that of tag b."""
    _, row_a, col_a = split_tag(a)
    _, row_b, col_b = split_tag(b)
    if row_a != row_b:
        return row_later(row_a, row_b)
    return col_a > col_b


def pair_step(scan_tag, window_tag):
    """Decision on the two oldest full buffers: 'start', 'release_scan' or 'release_window'."""
    if (scan_tag & 0x7FFF) == (window_tag & 0x7FFF):
        return "start"
    return "release_window" if tag_later(scan_tag, window_tag) else "release_scan"


def pair_tiles(scan_tags, window_tags):
    """Merge two tag sequences. Returns list of ('start', tag) / ('release_scan', tag) / ('release_window', tag)."""
    result = []
    i = j = 0
    while i < len(scan_tags) and j < len(window_tags):
        decision = pair_step(scan_tags[i], window_tags[j])
        if decision == "start":
            result.append(("start", scan_tags[i] & 0x7FFF))
            i += 1
            j += 1
        elif decision == "release_scan":
            result.append((decision, scan_tags[i]))
            i += 1
        else:
            result.append((decision, window_tags[j]))
            j += 1
    return result


# BLOCK MODEL

REGISTER_ADDRESS = {
    "ID": 0x000, "CTRL": 0x004, "LANE_TILES": 0x008, "LAMBDA": 0x00C, "SWEEPS": 0x010,
    "QUALITY_MIN": 0x014, "OUTLIER_MAX": 0x018, "MAG_FLOOR": 0x01C, "STATUS": 0x020,
    "ERRORS": 0x024, "IRQ_ENABLE": 0x028, "TILE_COUNT": 0x02C, "CLAMP_COUNT": 0x030,
    "DROP_COUNT": 0x034, "ROW_STATUS": 0x038,
}
ID_VALUE = 0x444D4531
CONFIG_FIELDS = {0x00C: ("LAMBDA", 0xFFF), 0x010: ("SWEEPS", 0x7F), 0x014: ("QUALITY_MIN", 0xFFFF),
                 0x018: ("OUTLIER_MAX", 0xFFFF), 0x01C: ("MAG_FLOOR", 0xFFFFFFFF)}
ENGINE_ERRORS = (1 << ERR_PAIRING) | (1 << ERR_WARP_DROP)
INPUT_QUEUE = 2


class ModelError(Exception):
    pass


class _RowSlot:
    def __init__(self):
        self.used = False
        self.row = 0
        self.mask = 0
        self.complete = False
        self.data = [(0, 0, 0)] * COLUMNS


class _MeshSlot:
    def __init__(self):
        self.valid = False
        self.row = 0
        self.data = [None] * COLUMNS


class Block:
    """Transaction-level model of copper_dme.

    Feed transfers in the order they happen with st_beat, rw_beat, write, reset and idle (or run with a list
    of event tuples). Every unit works as soon as its inputs allow. Outputs collect in mn_beats and wr_beats
    as (segment, word) and (segment, data, tag); a clk reset closes a segment, and the output of a closed
    segment may legitimately be cut short by that reset.
    """

    def __init__(self, strict=True):
        self.strict = strict
        self.mn_beats = []
        self.wr_beats = []
        self.log = []
        self.violations = []
        self.segment = 0
        self.uncertain_errors = 0
        self.errors_since_idle = 0
        self._reset_cfg()
        self._reset_clk()

    # RESETS

    def _reset_cfg(self):
        self.config = dict(DEFAULTS)
        self.errors = 0
        self.irq_enable = 0

    def _reset_clk(self):
        self.shadow = dict(self.config)
        self.lane_kept = False
        self.scan_framer = StreamFramer(True)
        self.window_framer = StreamFramer(False)
        self.scan_input = []
        self.window_input = []
        self.scan_queue = []
        self.window_queue = []
        self.warp_queue = []
        self.previous_tile_row = None
        self.last_row_start = None
        self.rs = [_RowSlot() for _ in range(8)]
        self.fm = [_MeshSlot() for _ in range(8)]
        self.kept_state = [[(0, 0)] * COLUMNS for _ in range(3)]
        self.previous_ran = False
        self.previous_base = None
        self.tile_count = 0
        self.clamp_count = 0
        self.drop_count = 0
        self.row_status = 0

    def reset(self, domain="both"):
        """Reset of 'clk', 'cfg' or 'both' at a beat boundary."""
        self.log.append(("reset", domain))
        self.uncertain_errors |= self.errors_since_idle
        if domain in ("cfg", "both"):
            self._reset_cfg()
        if domain in ("clk", "both"):
            self._reset_clk()
            self.segment += 1
        else:
            self._load_shadow()
        self.errors_since_idle = 0

    def _load_shadow(self):
        """The clk side takes the configuration, LANE_TILES only until the first tile after a clk reset."""
        lane = self.shadow["LANE_TILES"]
        self.shadow = dict(self.config)
        if self.lane_kept:
            self.shadow["LANE_TILES"] = lane

    def idle(self):
        """The bench has seen the block idle: every event so far has surely happened in the RTL."""
        self.errors_since_idle = 0

    # REGISTERS

    def write(self, address, value):
        value &= 0xFFFFFFFF
        self.log.append(("write", address, value))
        if address == 0x004:
            if value & 1:
                self.tile_count = 0
                self.clamp_count = 0
                self.drop_count = 0
            return
        if address == 0x008:
            self.config["LANE_TILES"] = 32 if value == 0 or value > 32 else value
        elif address in CONFIG_FIELDS:
            name, mask = CONFIG_FIELDS[address]
            self.config[name] = value & mask
        elif address == 0x024:
            self.errors &= ~value & 0x3F
            return
        elif address == 0x028:
            self.irq_enable = value & 0x3F
            return
        else:
            return
        self._load_shadow()

    def read(self, address):
        table = {
            0x000: ID_VALUE,
            0x008: self.config["LANE_TILES"],
            0x00C: self.config["LAMBDA"],
            0x010: self.config["SWEEPS"],
            0x014: self.config["QUALITY_MIN"],
            0x018: self.config["OUTLIER_MAX"],
            0x01C: self.config["MAG_FLOOR"],
            0x020: 1,
            0x024: self.errors,
            0x028: self.irq_enable,
            0x02C: self.tile_count,
            0x030: self.clamp_count,
            0x034: self.drop_count,
            0x038: self.row_status,
        }
        return table.get(address, 0)

    @property
    def irq(self):
        return int((self.errors & self.irq_enable) != 0)

    def _error(self, bit):
        self.errors |= 1 << bit
        self.uncertain_errors &= ~(1 << bit)
        if (1 << bit) & ENGINE_ERRORS:
            self.errors_since_idle |= 1 << bit
        self.log.append(("error", bit))

    def _drop(self, what):
        self.drop_count = (self.drop_count + 1) & 0xFFFFFFFF
        self.log.append(("drop", what))

    def _violation(self, text):
        self.violations.append(text)
        if self.strict:
            raise ModelError(text)

    # WEST STREAMS

    def st_beat(self, data, tag):
        self.scan_input.append((data, tag & 0xFFFF))
        self._take_inputs()

    def rw_beat(self, data, tag):
        self.window_input.append((data, tag & 0xFFFF))
        self._take_inputs()

    def _blocked(self, framer, tag, queue):
        starts = framer.previous_tag is not None and tag != framer.previous_tag
        return starts and len(queue) >= 2

    def _warp_holds_window_input(self):
        """rw_ waits with a warp window that finds both warp buffers full and no correlation window buffered,
        so only a warp decision can let it on."""
        if not self.window_input or self.window_queue:
            return False
        _, tag = self.window_input[0]
        return bool(tag & 0x8000) and self._blocked(self.window_framer, tag, self.warp_queue)

    def _take_inputs(self):
        moved = True
        while moved:
            moved = False
            if self.scan_input:
                data, tag = self.scan_input[0]
                if not self._blocked(self.scan_framer, tag, self.scan_queue):
                    self.scan_input.pop(0)
                    self._frame_beat(self.scan_framer, data, tag, "st")
                    moved = True
            if self.window_input:
                data, tag = self.window_input[0]
                queue = self.warp_queue if tag & 0x8000 else self.window_queue
                if not self._blocked(self.window_framer, tag, queue):
                    self.window_input.pop(0)
                    self._frame_beat(self.window_framer, data, tag, "rw")
                    moved = True
            if not moved:
                moved = self._advance()
        for name, pending in (("st_", self.scan_input), ("rw_", self.window_input)):
            if len(pending) > INPUT_QUEUE:
                self._violation("%s beat taken while its buffers stay full" % name)

    def _frame_beat(self, framer, data, tag, name):
        for kind, value in framer.beat(data, tag, self.shadow["LANE_TILES"]):
            if kind == "start":
                self.lane_kept = True
            elif kind == "frame":
                if not framer.scan:
                    (self.warp_queue if value.tag & 0x8000 else self.window_queue).append(value)
                else:
                    self.scan_queue.append(value)
            elif kind == "error":
                self._error(value)
            elif kind == "drop":
                self._drop(name + " " + value)
        self._advance()

    def run(self, events):
        for event in events:
            kind = event[0]
            if kind == "st":
                self.st_beat(event[1], event[2])
            elif kind == "rw":
                self.rw_beat(event[1], event[2])
            elif kind == "write":
                self.write(event[1], event[2])
            elif kind == "reset":
                self.reset(event[1])
            elif kind == "idle":
                self.idle()
            else:
                raise ValueError("unknown event %r" % (kind,))
        return self

    # UNITS

    def _advance(self):
        moved = False
        progress = True
        while progress:
            progress = self._engine_step() or self._warp_step()
            moved = moved or progress
        return moved

    def _engine_step(self):
        if not self.scan_queue or not self.window_queue:
            return False
        scan, window = self.scan_queue[0], self.window_queue[0]
        decision = pair_step(scan.tag, window.tag)
        if decision == "release_scan":
            self.scan_queue.pop(0)
            self._error(ERR_PAIRING)
            self._drop("pair st %04x" % scan.tag)
            return True
        if decision == "release_window":
            self.window_queue.pop(0)
            self._error(ERR_PAIRING)
            self._drop("pair rw %04x" % window.tag)
            return True

        self.scan_queue.pop(0)
        self.window_queue.pop(0)
        _, row, col = split_tag(scan.tag)
        if self.previous_tile_row is None or row != self.previous_tile_row:
            self._row_start(row)
        self.previous_tile_row = row

        shift = raw_shift(scan_pixels(scan.beats), window_pixels(window.beats), self.shadow["MAG_FLOOR"])
        self._write_raw(row, col, shift)
        return True

    def _write_raw(self, row, col, shift):
        slot = self.rs[row % 8]
        if not slot.used or slot.row != row:
            slot.used = True
            slot.row = row
            slot.mask = 0
            slot.complete = False
        slot.mask |= 1 << col
        slot.data[col] = shift
        self.tile_count = (self.tile_count + 1) & 0xFFFFFFFF
        self.log.append(("rs", row, col) + tuple(shift))

    def _row_start(self, row):
        ended = self.previous_tile_row
        if ended is not None:
            slot = self.rs[ended % 8]
            if slot.used and slot.row == ended:
                slot.complete = True
        self.last_row_start = row
        self.log.append(("row_start", row))
        self._fit(row)

    def _fit(self, frame):
        rows = [(frame - 3 + k) % ROWS for k in range(3)]
        slots = [self.rs[r % 8] for r in rows]
        if not all(s.used and s.row == r and s.complete for s, r in zip(slots, rows)):
            self.previous_ran = False
            self.log.append(("fit", frame, "skip"))
            return

        config = self.shadow
        L = config["LANE_TILES"]
        raw = [[s.data[c] if (s.mask >> c) & 1 else (0, 0, 0) for c in range(L)] for s in slots]
        previous = None
        if self.previous_ran and self.previous_base == (frame - 4) % ROWS:
            previous = self.kept_state
        result = mesh_fit(raw, L, config["LAMBDA"], config["SWEEPS"], config["QUALITY_MIN"],
                          config["OUTLIER_MAX"], previous)

        for r in range(3):
            self.kept_state[r] = list(result.final[r]) + self.kept_state[r][L:]
        self.previous_ran = True
        self.previous_base = rows[0]

        committed = rows[1]
        slot = self.fm[committed % 8]
        slot.valid = True
        slot.row = committed
        for c in range(L):
            slot.data[c] = result.commit[c]
        self.row_status = (1 << 16) | committed
        self.log.append(("fit", frame, "run"))
        self.log.append(("commit", committed) + tuple(result.commit))

        for c in range(L):
            dx, dy = result.commit[c]
            self.mn_beats.append((self.segment, pack_mn(dx, dy, committed, c)))

    def _warp_step(self):
        if not self.warp_queue:
            return False
        window = self.warp_queue[0]
        _, row, col = split_tag(window.tag)
        started = self.last_row_start is not None and row_later(self.last_row_start, (row + 2) % ROWS)
        if not started and not self._warp_holds_window_input():
            return False
        self.warp_queue.pop(0)

        L = self.shadow["LANE_TILES"]
        needed = [(row - 1) % ROWS, row, (row + 1) % ROWS]
        slots = [self.fm[r % 8] for r in needed]
        if not all(s.valid and s.row == r for s, r in zip(slots, needed)):
            self._error(ERR_WARP_DROP)
            self._drop("warp %04x" % window.tag)
            return True

        mesh = []
        for s in slots:
            values = []
            for c in range(L):
                if s.data[c] is None:
                    self._violation("warp reads an FM column that no fit has written")
                    values.append((0, 0))
                else:
                    values.append(s.data[c])
            mesh.append(values)
        pixels, clamps = warp_tile(window_pixels(window.beats), mesh, col, L)
        self.clamp_count = min(self.clamp_count + clamps, 0xFFFFFFFF)
        for word in tile_beats(pixels):
            self.wr_beats.append((self.segment, word, window.tag))
        self.log.append(("warp", window.tag, clamps))
        return True

    # RESULTS

    def counters(self):
        return {"TILE_COUNT": self.tile_count, "CLAMP_COUNT": self.clamp_count,
                "DROP_COUNT": self.drop_count, "ROW_STATUS": self.row_status, "ERRORS": self.errors,
                "ERRORS_UNCERTAIN": self.uncertain_errors, "IRQ": self.irq}

    def expected(self):
        """Outputs by clk segment. A segment with exact=False may be cut short in the RTL."""
        segments = []
        for index in range(self.segment + 1):
            segments.append({
                "exact": index == self.segment,
                "mn": [w for s, w in self.mn_beats if s == index],
                "wr": [(d, t) for s, d, t in self.wr_beats if s == index],
            })
        return segments
