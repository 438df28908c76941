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


if __name__ == "__main__":
    folder = sys.argv[2] if len(sys.argv) > 2 else "."
    if sys.argv[1] == "fft":
        frames, cycles, outputs = fft_vectors(folder, int(sys.argv[3]) if len(sys.argv) > 3 else 1, 40)
        print(f"fft vectors: {cycles} cycles, {outputs} outputs")
        sys.exit(0 if check_against_model(frames) else 1)
