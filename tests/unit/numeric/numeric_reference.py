"""Exact integer arithmetic of the normaliser, peak fitter and warp, written out step by step."""

CORDIC_START = 9949
ROWS = 1024


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack16(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def unpack16(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


# NORMALISER

def cross_power(sr, si, rr, ri):
    return sr * rr + si * ri, si * rr - sr * ri


def residue_width(iteration):
    """Signed width that holds y after iteration - 1, from |y| <= x / 2^(i-1) + i - 1 and x < 2^17."""
    bound = 32768 if iteration == 1 else (131072 >> (iteration - 1)) + iteration - 1
    return bound.bit_length() + 1


def normalize(pr, pi, floor):
    magnitude = max(abs(pr), abs(pi))
    if magnitude < floor or magnitude == 0:
        return 0, 0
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
        d = 1 if y >= 0 else -1
        x, y = x + d * (y >> i), y - d * (x >> i)
        u, v = u - d * (v >> i), v + d * (u >> i)
        assert 0 <= x < (1 << 17)
        if i < 15:
            assert abs(y) < 1 << (residue_width(i + 1) - 1)
        assert -(1 << 15) <= u < (1 << 15) and -(1 << 15) <= v < (1 << 15)
    if flip:
        u, v = -u, -v
    assert -(1 << 15) <= u < (1 << 15) and -(1 << 15) <= v < (1 << 15)
    return u, v


def normalize_words(s_word, r_word, floor):
    sr, si = unpack16(s_word)
    rr, ri = unpack16(r_word)
    u, v = normalize(*cross_power(sr, si, rr, ri), floor)
    return pack16(u, v)


# PEAK FITTER

def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def peak_fit(surface):
    """surface[y][x], 32x32 signed ints. Returns (dx, dy, quality)."""
    peak = max(max(row) for row in surface)
    places = [(y, x) for y in range(32) for x in range(32) if surface[y][x] == peak]
    if len(places) > 1:
        return 0, 0, 0
    py, px = places[0]
    west = surface[py][(px - 1) & 31]
    east = surface[py][(px + 1) & 31]
    north = surface[(py - 1) & 31][px]
    south = surface[(py + 1) & 31][px]
    den_x = west - 2 * peak + east
    den_y = north - 2 * peak + south
    if den_x >= 0 or den_y >= 0:
        return 0, 0, 0
    fx = trunc_div(128 * (west - east), den_x)
    fy = trunc_div(128 * (north - south), den_y)
    assert abs(fx) <= 128 and abs(fy) <= 128
    ix = px if px < 16 else px - 32
    iy = py if py < 16 else py - 32
    dx = 256 * ix + fx
    dy = 256 * iy + fy
    quality = peak if peak > 0 else 0
    return to_signed(dx, 16), to_signed(dy, 16), quality & 0xFFFF


def rs_word(dx, dy, quality):
    return ((dx & 0xFFFF) << 32) | ((dy & 0xFFFF) << 16) | (quality & 0xFFFF)


def bitrev5(value):
    return int(f"{value:05b}"[::-1], 2)


# WARP

def row_later(a, b):
    return 1 <= ((a - b) % ROWS) <= 511


def warp_columns(col, lanes):
    """Columns c-1, c, c+1; a neighbour outside 0..lanes-1 is replaced by c."""
    def pick(candidate):
        return candidate if 0 <= candidate <= lanes - 1 else col
    return pick(col - 1), col, pick(col + 1)


def warp_tile(window, mesh, col, lanes):
    """window[40][40] pixels, mesh[r][c] = (dx, dy) for rows r = 0..2 (R'-1..R'+1) and any column.

    Returns (pixels[32][32], clamp_count).
    """
    columns = warp_columns(col, lanes)
    out = [[0] * 32 for _ in range(32)]
    clamps = 0
    for y in range(32):
        # mesh rows are 64 lines apart, so fy is in 1/64
        if y < 16:
            ra, rb, fy = 0, 1, y + 48
        else:
            ra, rb, fy = 1, 2, y - 16
        for x in range(32):
            if x < 16:
                ca, cb, fx = columns[0], columns[1], x + 16
            else:
                ca, cb, fx = columns[1], columns[2], x - 16
            shift = []
            clamped = False
            for comp in range(2):
                total = ((32 - fx) * (64 - fy) * mesh[ra][ca][comp] + fx * (64 - fy) * mesh[ra][cb][comp]
                         + (32 - fx) * fy * mesh[rb][ca][comp] + fx * fy * mesh[rb][cb][comp] + 1024) >> 11
                value = -total
                limited = max(-1024, min(1023, value))
                clamped |= limited != value
                shift.append(limited)
            clamps += clamped
            ex, ey = shift
            wy = (y + 4) * 256 + ey
            wx = (x + 4) * 256 + ex
            y0, ay = wy >> 8, wy & 255
            x0, ax = wx >> 8, wx & 255
            value = ((256 - ax) * (256 - ay) * window[y0][x0] + ax * (256 - ay) * window[y0][x0 + 1]
                     + (256 - ax) * ay * window[y0 + 1][x0] + ax * ay * window[y0 + 1][x0 + 1] + 32768) >> 16
            assert 0 <= value <= 255
            out[y][x] = value
    return out, clamps
