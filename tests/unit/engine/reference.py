"""Integer reference for the transform engine unit tests: FFT passes, the tile transform and test vectors."""
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))


# ARITHMETIC

def rnd2(value):
    return (value + 1) >> 1


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


def bitrev5(value):
    return int(format(value, "05b")[::-1], 2)


def factor(exponent, inverse):
    angle = 2.0 * math.pi * exponent / 32.0
    real = round_half_away(16384.0 * math.cos(angle))
    imag = round_half_away(-16384.0 * math.sin(angle))
    return real, (-imag if inverse else imag)


def rotate(value, inverse):
    re, im = value
    return (-im, re) if inverse else (im, -re)


def turn(value, exponent, inverse):
    ar, ai = value
    wr, wi = factor(exponent, inverse)
    return ((ar * wr - ai * wi + 8192) >> 14, (ar * wi + ai * wr + 8192) >> 14)


def butterfly(data, span, rotated, inverse):
    out = list(data)
    for base in range(0, 32, 2 * span):
        for j in range(span):
            a = data[base + j]
            b = data[base + j + span]
            if rotated and (base // (2 * span)) % 2 == 1:
                b = rotate(b, inverse)
            out[base + j] = (rnd2(a[0] + b[0]), rnd2(a[1] + b[1]))
            out[base + j + span] = (rnd2(a[0] - b[0]), rnd2(a[1] - b[1]))
    return out


def fft_pass(samples, inverse):
    """One pass, natural order in, pipeline (bit-reversed) order out."""
    data = [tuple(v) for v in samples]
    data = butterfly(data, 16, False, inverse)
    data = butterfly(data, 8, True, inverse)
    data = [turn(data[p], (p & 7) * ((p >> 4 & 1) + 2 * (p >> 3 & 1)), inverse) for p in range(32)]
    data = butterfly(data, 4, False, inverse)
    data = butterfly(data, 2, True, inverse)
    data = [turn(data[p], 4 * (p & 1) * ((p >> 2 & 1) + 2 * (p >> 1 & 1)), inverse) for p in range(32)]
    return butterfly(data, 1, False, inverse)


def natural(stream):
    result = [None] * 32
    for p in range(32):
        result[bitrev5(p)] = stream[p]
    return result


# TILE TRANSFORM

def normalise(pr, pi, floor):
    magnitude = max(abs(pr), abs(pi))
    if magnitude == 0 or magnitude < floor:
        return (0, 0)
    shift = magnitude.bit_length() - 15
    x, y = (pr >> shift, pi >> shift) if shift >= 0 else (pr << -shift, pi << -shift)
    flip = x < 0
    if flip:
        x, y = -x, -y
    u, v = 9949, 0
    for i in range(16):
        d = 1 if y >= 0 else -1
        x, y = x + d * (y >> i), y - d * (x >> i)
        u, v = u - d * (v >> i), v + d * (u >> i)
    return (-u, -v) if flip else (u, v)


def transform_2d(grid, inverse):
    rows = [natural(fft_pass(row, inverse)) for row in grid]
    columns = [natural(fft_pass([rows[y][x] for y in range(32)], inverse)) for x in range(32)]
    return [[columns[x][y] for x in range(32)] for y in range(32)]


def tile_surface(scan, window, floor):
    """Correlation surface c[y][x] (real part) of a 32x32 scan tile and a 40x40 window."""
    scan_grid = [[(scan[y][x] << 7, 0) for x in range(32)] for y in range(32)]
    ref_grid = [[(window[y + 4][x + 4] << 7, 0) for x in range(32)] for y in range(32)]
    s = transform_2d(scan_grid, False)
    r = transform_2d(ref_grid, False)
    unit = [[normalise(s[ky][kx][0] * r[ky][kx][0] + s[ky][kx][1] * r[ky][kx][1],
                       s[ky][kx][1] * r[ky][kx][0] - s[ky][kx][0] * r[ky][kx][1], floor)
             for kx in range(32)] for ky in range(32)]
    surface = transform_2d(unit, True)
    return [[surface[y][x][0] for x in range(32)] for y in range(32)]


# VECTOR FILES

def hex16(value):
    return format(value & 0xFFFF, "04x")


def fft_vectors(folder, seed, passes):
    """Stimulus per cycle and expected outputs in order, for the FFT unit bench."""
    rng = random.Random(seed)
    stimulus = []
    expected = []
    frames = []
    for number in range(passes):
        inverse = rng.random() < 0.5
        tag = number & 3
        for _ in range(rng.choice([0, 0, 0, 1, 2, 3, 7, 29, 45])):
            stimulus.append("0" * 10)
        for _ in range(rng.choice([1, 2, 3, 32])):
            if rng.random() < 0.2:
                samples = [(rng.randrange(256) << 7, 0) for _ in range(32)]
            else:
                samples = [(rng.randint(-23000, 23000), rng.randint(-23000, 23000)) for _ in range(32)]
            frames.append((samples, inverse))
            for value in samples:
                stimulus.append(format(8 | (int(inverse) << 2) | tag, "x") + "0" + hex16(value[0]) + hex16(value[1]))
            for value in fft_pass(samples, inverse):
                expected.append(format((int(inverse) << 2) | tag, "x") + hex16(value[0]) + hex16(value[1]))
    for _ in range(80):
        stimulus.append("0" * 10)
    with open(os.path.join(folder, "fft_stimulus.hex"), "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    with open(os.path.join(folder, "fft_expected.hex"), "w") as handle:
        handle.write("\n".join(expected) + "\n")
    return frames, len(stimulus), len(expected)


def check_against_model(frames):
    """Compare this reference with the project's reference model where it is present."""
    sys.path.insert(0, os.path.join(ROOT, "model"))
    try:
        import dme_model
    except ImportError:
        print("reference model not found, comparison skipped")
        return True
    mismatches = 0
    for samples, inverse in frames:
        if [tuple(v) for v in dme_model.fft32_stream(samples, inverse)] != fft_pass(samples, inverse):
            mismatches += 1
    print(f"reference against model: {len(frames) - mismatches} frames equal, {mismatches} differ")
    return mismatches == 0


def row_later(a, b):
    return 1 <= ((a - b) % 1024) <= 511


def tag_later(a, b):
    if (a >> 5) != (b >> 5):
        return row_later(a >> 5, b >> 5)
    return (a & 31) > (b & 31)


def textured_window(rng, flat=False):
    if flat:
        return [[128] * 40 for _ in range(40)]
    coarse = [[rng.randrange(256) for _ in range(11)] for _ in range(11)]
    window = []
    for y in range(40):
        row = []
        for x in range(40):
            gy, gx = y / 4.0, x / 4.0
            y0, x0 = int(gy), int(gx)
            fy, fx = gy - y0, gx - x0
            value = ((1 - fx) * (1 - fy) * coarse[y0][x0] + fx * (1 - fy) * coarse[y0][x0 + 1]
                     + (1 - fx) * fy * coarse[y0 + 1][x0] + fx * fy * coarse[y0 + 1][x0 + 1])
            row.append(min(255, max(0, int(value) + rng.randrange(-6, 7))))
        window.append(row)
    return window


def scan_from(rng, window, flat=False):
    if flat:
        return [[128] * 32 for _ in range(32)]
    dx, dy = rng.randint(-3, 3), rng.randint(-3, 3)
    return [[min(255, max(0, window[y + 4 + dy][x + 4 + dx] + rng.randrange(-3, 4)))
             for x in range(32)] for y in range(32)]


def tile_vectors(folder, seed):
    """A scan stream and a window stream with two pairing mismatches, and what the engine must emit."""
    rng = random.Random(seed)
    tiles = [(5, c) for c in range(4)] + [(6, 0), (6, 1), (6, 2), (6, 3)]
    windows = {}
    scans = {}
    for number, (row, col) in enumerate(tiles):
        flat = number == 4
        windows[(row, col)] = textured_window(rng, flat)
        scans[(row, col)] = scan_from(rng, windows[(row, col)], flat)
    # The scan stream loses tile (6, 1) and the window stream loses (5, 2), so each side drops once.
    scan_order = [(5, 0), (5, 1), (5, 2), (5, 3), (6, 0), (6, 2), (6, 3)]
    window_order = [(5, 0), (5, 1), (5, 3), (6, 0), (6, 1), (6, 2), (6, 3)]
    floors_choice = [64, 5000, 0, 64, 0xFFFFFFFF, 64, 123456]

    st_queue = list(scan_order)
    rw_queue = list(window_order)
    processed = []
    drops = 0
    while st_queue and rw_queue:
        s, r = st_queue[0], rw_queue[0]
        st_tag, rw_tag = (s[0] << 5) | s[1], (r[0] << 5) | r[1]
        if st_tag == rw_tag:
            processed.append(s)
            st_queue.pop(0)
            rw_queue.pop(0)
        else:
            drops += 1
            if tag_later(st_tag, rw_tag):
                rw_queue.pop(0)
            else:
                st_queue.pop(0)

    lines_st, lines_rw, lines_expected = [], [], []
    for key in scan_order:
        pixels = scans[key]
        lines_st.append(format((key[0] << 5) | key[1], "08x"))
        for a in range(256):
            y, x = a // 8, 4 * (a % 8)
            word = sum(pixels[y][x + i] << (8 * i) for i in range(4))
            lines_st.append(format(word, "08x"))
    for key in window_order:
        pixels = windows[key]
        lines_rw.append(format((key[0] << 5) | key[1], "016x"))
        for a in range(200):
            y, x = a // 5, 8 * (a % 5)
            word = sum(pixels[y][x + i] << (8 * i) for i in range(8))
            lines_rw.append(format(word, "016x"))
        for _ in range(56):
            lines_rw.append("0" * 16)
    rows_started = []
    previous = None
    model = None
    sys.path.insert(0, os.path.join(ROOT, "model"))
    try:
        import dme_model as model
    except ImportError:
        print("reference model not found, comparison skipped")
    model_differs = 0
    for number, key in enumerate(processed):
        floor = floors_choice[number % len(floors_choice)] & 0xFFFFFFFF
        surface = tile_surface(scans[key], windows[key], floor)
        if model is not None:
            check = model.tile_transform(scans[key], windows[key], floor).surface[0]
            if [[int(v) for v in row] for row in check] != surface:
                model_differs += 1
        lines_expected.append(format(floor, "08x"))
        lines_expected.append(format((key[0] << 5) | key[1], "08x"))
        for x in range(32):
            for q in range(32):
                lines_expected.append(format(surface[bitrev5(q)][x] & 0xFFFF, "08x"))
        if key[0] != previous:
            rows_started.append(key[0])
        previous = key[0]
    for name, lines in (("scan_tiles.hex", lines_st), ("windows.hex", lines_rw), ("expected_surfaces.hex", lines_expected)):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "row_starts.hex"), "w") as handle:
        handle.write("\n".join(format(r, "03x") for r in rows_started) + "\n")
    if model is not None:
        print(f"reference against model: {len(processed) - model_differs} surfaces equal, {model_differs} differ")
    print(f"tile vectors: {len(scan_order)} scans {len(window_order)} windows {len(processed)} tiles "
          f"{drops} drops {len(rows_started)} rows")
    return model_differs == 0


if __name__ == "__main__":
    folder = sys.argv[2] if len(sys.argv) > 2 else "."
    if sys.argv[1] == "fft":
        frames, cycles, outputs = fft_vectors(folder, int(sys.argv[3]) if len(sys.argv) > 3 else 1, 40)
        print(f"fft vectors: {cycles} cycles, {outputs} outputs")
        sys.exit(0 if check_against_model(frames) else 1)
    if sys.argv[1] == "tile":
        sys.exit(0 if tile_vectors(folder, int(sys.argv[3]) if len(sys.argv) > 3 else 1) else 1)
