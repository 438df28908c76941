#!/usr/bin/env python3
"""Writes peak-fitter test surfaces (tag, expected RS word, 1,024 values) as hex words."""

import argparse
import pathlib
import random
import sys

import numeric_reference as ref

EDGE_PLACES = [0, 1, 15, 16, 30, 31]


def clip16(value):
    return max(-32768, min(32767, value))


def peaked_surface(rng, px, py, peak=None, spread=None):
    """Noise floor with a single strict maximum at (px, py) and random slopes around it."""
    if peak is None:
        peak = rng.choice([rng.randint(1, 16383), rng.randint(-32000, 32767), 32767, 1, 0, -5])
    if spread is None:
        spread = rng.choice([1, 7, 200, 3000, 40000])
    surface = [[clip16(peak - rng.randint(1, spread) - 40000 * (rng.random() < 0.05)) for _ in range(32)]
               for _ in range(32)]
    for dy, dx in ((0, -1), (0, 1), (-1, 0), (1, 0)):
        surface[(py + dy) & 31][(px + dx) & 31] = clip16(peak - rng.randint(1, max(spread, 2)))
    for y in range(32):
        for x in range(32):
            surface[y][x] = min(surface[y][x], peak - 1) if peak > -32768 else -32768
    surface[py][px] = peak
    return surface


def tied_surface(rng):
    kind = rng.randrange(5)
    if kind == 0:
        value = rng.randint(-32768, 32767)
        return [[value] * 32 for _ in range(32)]
    px, py = rng.randrange(32), rng.randrange(32)
    surface = peaked_surface(rng, px, py)
    peak = surface[py][px]
    if kind == 1:
        surface[(py + rng.choice([-1, 1])) & 31][px] = peak
    elif kind == 2:
        surface[py][(px + rng.choice([-1, 1])) & 31] = peak
    elif kind == 3:
        surface[rng.randrange(32)][rng.randrange(32)] = peak
        if sum(row.count(peak) for row in surface) == 1:
            surface[(py + 16) & 31][(px + 9) & 31] = peak
    else:
        surface[py][(px - 1) & 31] = peak
        surface[py][(px + 1) & 31] = peak
    return surface


def extreme_surface(rng):
    px, py = rng.randrange(32), rng.randrange(32)
    surface = [[-32768] * 32 for _ in range(32)]
    surface[py][px] = 32767
    pick = rng.randrange(3)
    if pick == 1:
        surface[py][(px + 1) & 31] = 32766
        surface[(py - 1) & 31][px] = 32766
    elif pick == 2:
        surface[py][(px - 1) & 31] = rng.randint(-32768, 32766)
        surface[(py + 1) & 31][px] = rng.randint(-32768, 32766)
    return surface


def surfaces(rng, count):
    cases = []
    for py in range(32):
        for px in range(32):
            cases.append(peaked_surface(rng, px, py))
            if px in EDGE_PLACES and py in EDGE_PLACES:
                cases.append(peaked_surface(rng, px, py))
    for _ in range(40):
        cases.append(tied_surface(rng))
    for _ in range(20):
        cases.append(extreme_surface(rng))
    while len(cases) < count:
        cases.append(peaked_surface(rng, rng.randrange(32), rng.randrange(32)))
    rng.shuffle(cases)
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", help="folder holding dme_model.py, compared when given")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = surfaces(rng, args.count)

    model = None
    if args.model and (pathlib.Path(args.model) / "dme_model.py").exists():
        sys.path.insert(0, args.model)
        import dme_model as model

    disagreements = 0
    flat = 0
    lines = [f"{len(cases):08x}"]
    for surface in cases:
        tag = rng.getrandbits(15)
        dx, dy, quality = ref.peak_fit(surface)
        flat += (dx, dy, quality) == (0, 0, 0)
        word = ref.rs_word(dx, dy, quality)
        if model is not None and tuple(model.peak_fit(surface)) != (dx, dy, quality):
            disagreements += 1
        lines.append(f"{tag:08x} {word >> 32:08x} {word & 0xFFFFFFFF:08x}")
        for y in range(32):
            lines.append(" ".join(f"{surface[y][x] & 0xFFFF:08x}" for x in range(32)))

    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"peak fitter vectors: {len(cases)} surfaces ({flat} flat or tied) written to {args.out}")
    if model is not None:
        print(f"peak fitter model comparison: {disagreements} disagreements in {len(cases)} surfaces")
    return 1 if disagreements else 0


if __name__ == "__main__":
    sys.exit(main())
