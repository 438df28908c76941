#!/usr/bin/env python3
"""Writes normaliser test vectors (scan bin, reference bin, floor, expected unit bin) as hex words."""

import argparse
import itertools
import pathlib
import random
import sys

import numeric_reference as ref

EDGES = [-32768, -32767, -16385, -16384, -256, -255, -129, -128, -1, 0, 1, 127, 128, 255, 256,
         16383, 16384, 32766, 32767]

# Products whose x after CORDIC iteration 13 is a multiple of 2^14 with the last turn at its threshold,
# the first one from bin (26, 2) of the normalizer case's noisy tile
TURN_CORNERS = [((56, 49), (50, 124)), ((27456, -11702), (1, 0)), ((-28272, 9570), (1, 0)),
                ((2412, -19750), (1, 0)), ((-19958, 22192), (1, 0)), ((19548, -3713), (1, 0)),
                ((24350, -17259), (1, 0)), ((-18493, 7343), (1, 0)), ((22863, -32575), (1, 0)),
                ((26799, -29420), (1, 0)), ((-27607, 11345), (1, 0)), ((8633, -4943), (1, 0))]


def random_component(rng):
    bits = rng.randint(0, 16)
    value = rng.getrandbits(bits) if bits else 0
    value = min(value, 32767)
    return -value - rng.randint(0, 1) if rng.random() < 0.5 else value


def floor_near(rng, magnitude):
    choice = rng.randrange(8)
    if choice == 0:
        return 0
    if choice == 1:
        return 0xFFFFFFFF
    if choice == 2:
        return max(magnitude - 1, 0)
    if choice == 3:
        return magnitude
    if choice == 4:
        return min(magnitude + 1, 0xFFFFFFFF)
    if choice == 5:
        return 1 << rng.randint(0, 31)
    if choice == 6:
        return rng.getrandbits(32)
    return 64


def vectors(rng, count):
    cases = []

    # every corner of the input cube
    corners = [-32768, -1, 0, 1, 32767]
    for sr, si, rr, ri in itertools.product(corners, repeat=4):
        cases.append(((sr, si), (rr, ri), 64))
        cases.append(((sr, si), (rr, ri), 0))

    for s, r in TURN_CORNERS:
        cases.append((s, r, 0))

    # edge values, each floor rule
    for _ in range(count // 8):
        s = (rng.choice(EDGES), rng.choice(EDGES))
        r = (rng.choice(EDGES), rng.choice(EDGES))
        pr, pi = ref.cross_power(*s, *r)
        cases.append((s, r, floor_near(rng, max(abs(pr), abs(pi)))))

    # axis-aligned and diagonal products
    for _ in range(count // 8):
        a = random_component(rng)
        b = random_component(rng)
        kind = rng.randrange(4)
        if kind == 0:
            s, r = (a, 0), (b, 0)
        elif kind == 1:
            s, r = (a, 0), (0, b)
        elif kind == 2:
            s, r = (a, 0), (b, b)
        else:
            b = max(b, -32767)
            s, r = (a, a), (b, -b)
        cases.append((s, r, rng.choice([0, 1, 64])))

    # one bin with every bit length of the magnitude
    for length in range(1, 33):
        for _ in range(16):
            while True:
                s = (random_component(rng), random_component(rng))
                r = (random_component(rng), random_component(rng))
                pr, pi = ref.cross_power(*s, *r)
                if max(abs(pr), abs(pi)).bit_length() == length or length > 31:
                    break
            cases.append((s, r, rng.choice([0, 1])))
    for rr, ri in itertools.product((-32768, 32767), repeat=2):
        cases.append(((-32768, -32768), (rr, ri), 0))
        cases.append(((32767, -32768), (rr, ri), 0))
        cases.append(((-32768, 32767), (rr, ri), 0))

    # random bins
    while len(cases) < count:
        s = (random_component(rng), random_component(rng))
        r = (random_component(rng), random_component(rng))
        floor = 64 if rng.random() < 0.7 else floor_near(rng, max(map(abs, ref.cross_power(*s, *r))))
        cases.append((s, r, floor))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=40000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", help="folder holding dme_model.py, compared when given")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = vectors(rng, args.count)

    model = None
    if args.model and (pathlib.Path(args.model) / "dme_model.py").exists():
        sys.path.insert(0, args.model)
        import dme_model as model

    disagreements = 0
    lines = []
    for s, r, floor in cases:
        s_word = ref.pack16(*s)
        r_word = ref.pack16(*r)
        expected = ref.normalize_words(s_word, r_word, floor)
        if model is not None:
            pr, pi = model.cross_power(s[0], s[1], r[0], r[1])
            u, v = model.normalize_bin(pr, pi, floor)
            if ref.pack16(u, v) != expected:
                disagreements += 1
        lines.append(f"{s_word:08x} {r_word:08x} {floor:08x} {expected:08x}")

    header = f"{len(lines):08x} 00000000 00000000 00000000"
    pathlib.Path(args.out).write_text("\n".join([header] + lines) + "\n")
    print(f"normalizer vectors: {len(lines)} written to {args.out}")
    if model is not None:
        print(f"normalizer model comparison: {disagreements} disagreements in {len(cases)} bins")
    return 1 if disagreements else 0


if __name__ == "__main__":
    sys.exit(main())
