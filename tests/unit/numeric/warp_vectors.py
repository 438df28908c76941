#!/usr/bin/env python3
"""Writes warp test windows (tag, lane width, window, three FM rows, expected beats) as hex words."""

import argparse
import pathlib
import random
import sys

import numeric_reference as ref

WORDS_PER_WINDOW = 5 + 400 + 96 + 256


def mesh_value(rng, kind):
    if kind == "small":
        return rng.randint(-1000, 1000)
    if kind == "moderate":
        return rng.randint(-2400, 2400)
    if kind == "full":
        return rng.randint(-32768, 32767)
    if kind == "edge":
        return rng.choice([-32768, 32767, -1024, 1023, 1024, -1025, 0])
    return 0


def make_mesh(rng):
    kind = rng.choice(["small", "small", "moderate", "full", "edge", "uniform", "uniform_extreme"])
    if kind == "uniform":
        dx, dy = rng.randint(-1100, 1100), rng.randint(-1100, 1100)
        return [[(dx, dy)] * 32 for _ in range(3)], kind
    if kind == "uniform_extreme":
        value = rng.choice([-32768, 32767])
        return [[(value, value)] * 32 for _ in range(3)], kind
    return [[(mesh_value(rng, kind), mesh_value(rng, kind)) for _ in range(32)] for _ in range(3)], kind


def make_window(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return [[rng.randrange(256) for _ in range(40)] for _ in range(40)]
    if kind == 1:
        return [[(3 * x + 5 * y) & 255 for x in range(40)] for y in range(40)]
    if kind == 2:
        return [[255 * ((x + y) & 1) for x in range(40)] for y in range(40)]
    return [[rng.choice([0, 255]) for _ in range(40)] for _ in range(40)]


def windows(rng, count):
    cases = []
    for n in range(count):
        lanes = rng.choice([32, 32, 32, 1, 2, 5, 17, 31])
        pick = rng.randrange(6)
        if pick == 0:
            col = 0
        elif pick == 1:
            col = lanes - 1
        elif pick == 2 and lanes < 32:
            col = rng.randint(lanes, 31)
        else:
            col = rng.randrange(lanes)
        row = rng.choice([0, 1, 1023, 1022, rng.randrange(1024)])
        mesh, kind = make_mesh(rng)
        drop = rng.random() < 0.12
        cases.append((row, col, lanes, make_window(rng), mesh, drop, kind))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", help="folder holding dme_model.py, compared when given")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = windows(rng, args.count)

    model = None
    if args.model and (pathlib.Path(args.model) / "dme_model.py").exists():
        sys.path.insert(0, args.model)
        import dme_model as model

    disagreements = 0
    clamps_total = 0
    lines = [f"{len(cases):08x}"]
    for row, col, lanes, window, mesh, drop, kind in cases:
        pixels, clamps = ref.warp_tile(window, mesh, col, lanes)
        if model is not None:
            model_pixels, model_clamps = model.warp_tile(window, mesh, col, lanes)
            if [list(map(int, r)) for r in model_pixels] != pixels or model_clamps != clamps:
                disagreements += 1
        if drop:
            clamps = 0
        clamps_total += clamps
        lines.append(f"{row:08x} {col:08x} {lanes:08x} {int(drop):08x} {clamps:08x}")
        for y in range(40):
            for word in range(5):
                value = 0
                for k in range(8):
                    value |= window[y][8 * word + k] << (8 * k)
                lines.append(f"{value >> 32:08x} {value & 0xFFFFFFFF:08x}")
        for r in range(3):
            lines.append(" ".join(f"{ref.pack16(*mesh[r][c]):08x}" for c in range(32)))
        for y in range(32):
            for beat in range(4):
                value = 0
                for k in range(8):
                    value |= pixels[y][8 * beat + k] << (8 * k)
                lines.append(f"{value >> 32:08x} {value & 0xFFFFFFFF:08x}")

    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"warp vectors: {len(cases)} windows ({sum(c[5] for c in cases)} to drop, {clamps_total} clamped pixels)"
          f" written to {args.out}")
    if model is not None:
        print(f"warp model comparison: {disagreements} disagreements in {len(cases)} windows")
    return 1 if disagreements else 0


if __name__ == "__main__":
    sys.exit(main())
