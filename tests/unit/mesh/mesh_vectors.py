#!/usr/bin/env python3
"""Frame-level reference of the mesh fitter and command files for tb_mesh_fitter.

Writes, into the output folder:
  commands.hex  one command a line, fields in hex (see tb_mesh_fitter.sv)
  mn.hex        the number of mn_ beats expected, then the beats in order
The fit arithmetic is written out here from the numerics of the design, and every fit is
compared with mesh_fit of the reference model when model/dme_model.py can be imported.
"""

import argparse
import os
import random
import sys

ROWS = 1024
COLUMNS = 32
SCALE = {1: 65536, 2: 32768, 3: 21845, 4: 16384}

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
try:
    import dme_model
except ImportError:
    dme_model = None


def sat16(value):
    return max(-32768, min(32767, value))


def lower_median(values):
    values = sorted(values)
    return values[(len(values) - 1) // 2]


STATS = dict(rejected_quality=0, rejected_outlier=0, accepted=0, nearest_tie=0, previous_rows=0,
             zero_rows=0, saturated=0, lanes_short=0, no_sweeps=0)


def fit(raw, lane, lam, sweeps, quality_min, outlier_max, previous):
    """raw[r][c] = (dx, dy, q), r = 0 oldest; previous: kept 3x32 state or None. Returns final 3xL."""
    STATS["lanes_short"] += lane < COLUMNS
    STATS["no_sweeps"] += sweeps == 0
    ok = [[raw[r][c][2] >= quality_min for c in range(lane)] for r in range(3)]
    accepted = [[False] * lane for _ in range(3)]
    for r in range(3):
        for c in range(lane):
            if not ok[r][c]:
                continue
            good = True
            for comp in range(2):
                values = [raw[rr][cc][comp]
                          for rr in range(3) for cc in range(lane)
                          if abs(rr - r) <= 1 and abs(cc - c) <= 1 and ok[rr][cc]]
                if abs(raw[r][c][comp] - lower_median(values)) > outlier_max:
                    good = False
            accepted[r][c] = good
            STATS["accepted" if good else "rejected_outlier"] += 1
    STATS["rejected_quality"] += sum(not v for row in ok for v in row)

    start = []
    for r in range(3):
        row = []
        columns = [c for c in range(lane) if accepted[r][c]]
        for c in range(lane):
            if columns:
                best = None
                for k in columns:
                    if best is None or abs(k - c) < abs(best - c):
                        best = k
                    elif abs(k - c) == abs(best - c) and k != best:
                        STATS["nearest_tie"] += 1
                row.append((raw[r][best][0], raw[r][best][1]))
            elif previous is not None:
                source = min(r + 1, 2)
                row.append(tuple(previous[source][c]))
            else:
                row.append((0, 0))
        if not columns:
            STATS["previous_rows" if previous is not None else "zero_rows"] += 1
        start.append(row)

    def weight(r, c):
        nn = (c > 0) + (c < lane - 1) + (r > 0) + (r < 2)
        lam_n = lam if accepted[r][c] else 0
        return ((4096 - lam_n) * SCALE[nn] + 32768) >> 16, lam_n

    state = [[list(v) for v in row] for row in start]
    for _ in range(sweeps):
        new = [[[0, 0] for _ in range(lane)] for _ in range(3)]
        for r in range(3):
            for comp in range(2):
                for c in range(lane):
                    w, lam_n = weight(r, c)
                    total = 0
                    if c + 1 < lane:
                        total += state[r][c + 1][comp]
                    if r > 0:
                        total += state[r - 1][c][comp]
                    if r < 2:
                        total += state[r + 1][c][comp]
                    p = w * total + lam_n * raw[r][c][comp]
                    west = w * new[r][c - 1][comp] if c > 0 else 0
                    value = (west + p + 2048) >> 12
                    STATS["saturated"] += value != sat16(value)
                    new[r][c][comp] = sat16(value)
        state = new
    return [[tuple(v) for v in row] for row in state]


class Fitter:
    """RS slots, fit window and kept state, as the RTL keeps them."""

    def __init__(self):
        self.slots = [dict(used=False, row=0, mask=0, complete=False, data=[(0, 0, 0)] * COLUMNS)
                      for _ in range(8)]
        self.kept = [[(0, 0)] * COLUMNS for _ in range(3)]
        self.previous_ran = False
        self.previous_row = None
        self.last_row_start = None
        self.commits = []

    def write(self, row, col, word):
        slot = self.slots[row % 8]
        if not slot["used"] or slot["row"] != row:
            slot.update(used=True, row=row, mask=0, complete=False, data=[(0, 0, 0)] * COLUMNS)
        slot["mask"] |= 1 << col
        slot["data"][col] = word

    def row_start(self, row):
        if self.last_row_start is not None:
            slot = self.slots[self.last_row_start % 8]
            if slot["used"] and slot["row"] == self.last_row_start:
                slot["complete"] = True
        self.last_row_start = row

    def run_fit(self, frame, cfg):
        rows = [(frame - 3 + k) % ROWS for k in range(3)]
        slots = [self.slots[r % 8] for r in rows]
        if not all(s["used"] and s["row"] == r and s["complete"] for s, r in zip(slots, rows)):
            self.previous_ran = False
            return None
        lane = cfg["lane"]
        raw = [[s["data"][c] if (s["mask"] >> c) & 1 else (0, 0, 0) for c in range(lane)] for s in slots]
        previous = None
        if self.previous_ran and (frame - self.previous_row) % ROWS == 1:
            previous = self.kept
        final = fit(raw, lane, cfg["lam"], cfg["sweeps"], cfg["qmin"], cfg["omax"], previous)
        if dme_model is not None:
            other = dme_model.mesh_fit(raw, lane, cfg["lam"], cfg["sweeps"], cfg["qmin"], cfg["omax"], previous)
            if [list(r) for r in other.final] != [list(r) for r in final]:
                raise SystemExit("reference model disagrees at frame %d" % frame)
        for r in range(3):
            self.kept[r] = list(final[r]) + self.kept[r][lane:]
        self.previous_ran = True
        self.previous_row = frame
        committed = rows[1]
        self.commits.append((committed, lane, final[1]))
        return committed, final


def s16(value):
    return value & 0xFFFF


def rs_word(dx, dy, q):
    return (s16(dx) << 32) | (s16(dy) << 16) | (q & 0xFFFF)


# RAW ROW PATTERNS

def pattern_row(rng, kind, cfg, base):
    """One row of 32 (dx, dy, q) and the columns that the peak fitter skips."""
    qmin = cfg["qmin"]
    skipped = set()
    row = []
    if kind == "random":
        span = rng.choice([300, 1500, 32767])
        for c in range(COLUMNS):
            row.append((rng.randint(-span, span), rng.randint(-span, span),
                        rng.choice([0, max(0, qmin - 1), qmin, rng.randint(0, 16383), 16383])))
        skipped = {c for c in range(COLUMNS) if rng.random() < 0.1}
    elif kind == "uniform":
        dx, dy = base
        row = [(dx, dy, 8000) for _ in range(COLUMNS)]
    elif kind == "margins":
        dx, dy = base
        width = rng.randint(1, 5)
        for c in range(COLUMNS):
            flat = c < width or c >= COLUMNS - width
            row.append((0, 0, 0) if flat else (dx + rng.randint(-40, 40), dy + rng.randint(-40, 40), 9000))
    elif kind == "outliers":
        dx, dy = base
        for c in range(COLUMNS):
            value = (dx + rng.randint(-60, 60), dy + rng.randint(-60, 60), 9000)
            if rng.random() < 0.15:
                value = (value[0] + rng.choice([-1, 1]) * rng.randint(600, 6000),
                         value[1] + rng.choice([-1, 1]) * rng.randint(0, 3000), 9000)
            row.append(value)
    elif kind == "empty":
        for c in range(COLUMNS):
            row.append((rng.randint(-900, 900), rng.randint(-900, 900), rng.randint(0, max(0, qmin - 1))))
    elif kind == "extreme":
        sign = rng.choice([-1, 1])
        for c in range(COLUMNS):
            row.append((sign * rng.choice([32767, 32766, 32000]), rng.choice([-32768, 32767]), 16383))
    else:
        raise ValueError(kind)
    return row, skipped


def random_cfg(rng, full_lane):
    return dict(
        lam=rng.choice([0, 1, 1024, 2048, 4095, rng.randint(0, 4095)]),
        sweeps=rng.choice([0, 1, 2, 32, rng.randint(0, 40)]),
        qmin=rng.choice([0, 1024, rng.randint(0, 16384)]),
        omax=rng.choice([0, 512, rng.randint(0, 4000), 65535]),
        lane=32 if full_lane or rng.random() < 0.6 else rng.randint(1, 32),
    )


DEFAULT_CFG = dict(lam=1024, sweeps=32, qmin=1024, omax=512, lane=32)


class Script:
    def __init__(self):
        self.lines = []

    def add(self, *fields):
        fields = list(fields) + [0] * (6 - len(fields))
        self.lines.append(" ".join("%x" % f for f in fields))


def build(scene, rng, frames):
    fitter = Fitter()
    script = Script()
    script.add(9, 2)
    cfg = dict(DEFAULT_CFG)
    base = (rng.randint(-1000, 1000), rng.randint(-1000, 1000))
    late = []
    uniform_checks = []
    first = ROWS - 5 if scene == "wrap" else rng.randint(0, ROWS - 1)
    held = None

    for index in range(frames):
        frame = (first + index) % ROWS

        # configuration sampled by the fit of this frame
        if scene == "random":
            cfg = random_cfg(rng, full_lane=False)
        elif scene == "extreme":
            cfg = dict(DEFAULT_CFG, lam=rng.choice([1, 3, 1023, 2049, 4095]), sweeps=rng.choice([0, 1, 5, 32]),
                       qmin=rng.choice([0, 1024]), omax=65535, lane=rng.choice([1, 2, 3, 32]))
        elif scene == "uniform":
            cfg = dict(DEFAULT_CFG, lam=rng.choice([0, 1024, 2048, 4095]), sweeps=rng.choice([1, 32]))
        else:
            cfg = dict(DEFAULT_CFG)
        script.add(1, cfg["lam"], cfg["sweeps"], cfg["qmin"], cfg["omax"], cfg["lane"])

        # five-row rule: hold mn_ once every earlier beat is out
        if scene == "behind" and index == 3:
            script.add(0xc, sum(lane for _, lane, _ in fitter.commits))
            script.add(9, 0)
            held = len(fitter.commits)

        script.add(4, 1)
        script.add(3, frame)
        fitter.row_start(frame)
        for row, col, word in late:
            script.add(2, row, col, rs_word(*word))
            fitter.write(row, col, word)
        late = []
        deferred = held is not None and len(fitter.commits) - held >= 5
        script.add(4, 0)

        # raw shifts of this frame's row, partly while the fit runs
        kind = {"random": rng.choice(["random", "random", "margins", "outliers", "empty", "extreme"]),
                "uniform": "uniform", "margins": rng.choice(["margins", "margins", "uniform"]),
                "outliers": "outliers", "empty": rng.choice(["empty", "outliers", "outliers"]),
                "collide": "random", "behind": "outliers", "wrap": "outliers", "extreme": "extreme"}[scene]
        row, skipped = pattern_row(rng, kind, cfg, base)
        writes = [(frame, c, row[c]) for c in range(COLUMNS) if c not in skipped]
        keep_late = rng.randint(0, 3)
        if keep_late:
            late = writes[-keep_late:]
            writes = writes[:-keep_late]
        early = len(writes) if scene == "collide" else rng.randint(0, len(writes))

        result = fitter.run_fit(frame, cfg)
        if deferred:
            previous_commit = fitter.commits[-2][0]
            script.add(0xa, 4000)
            script.add(0xb, 1)
            script.add(8, previous_commit, 1)
            script.add(9, 2)
            held = None
        for r, c, word in writes[:early]:
            script.add(2, r, c, rs_word(*word))
            fitter.write(r, c, word)
        script.add(5)
        if result is None:
            script.add(8, fitter.commits[-1][0] if fitter.commits else 0, 1 if fitter.commits else 0)
        else:
            committed, final = result
            script.add(6, committed, cfg["lane"])
            for c in range(cfg["lane"]):
                dx, dy = final[1][c]
                script.add(7, (s16(dx) << 16) | s16(dy))
            if scene == "uniform":
                uniform_checks.append(final)
        for r, c, word in writes[early:]:
            script.add(2, r, c, rs_word(*word))
            fitter.write(r, c, word)

    total = sum(lane for _, lane, _ in fitter.commits)
    script.add(0xc, total)
    beats = []
    for committed, lane, values in fitter.commits:
        for c in range(lane):
            dx, dy = values[c]
            beats.append((s16(dx) << 32) | (s16(dy) << 16) | (committed << 5) | c)
    return script, beats, fitter, uniform_checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scene", default="random",
                        choices=["random", "uniform", "margins", "outliers", "empty", "collide", "behind", "wrap",
                                 "extreme"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random("%s-%d" % (args.scene, args.seed))
    script, beats, fitter, uniform_checks = build(args.scene, rng, args.frames)

    for final in uniform_checks:
        values = {v for row in final for v in row}
        if len(values) != 1:
            raise SystemExit("uniform shift did not stay uniform: %r" % sorted(values)[:4])

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "commands.hex"), "w") as handle:
        handle.write("\n".join(script.lines) + "\n")
    with open(os.path.join(args.out, "mn.hex"), "w") as handle:
        handle.write("%012x\n" % len(beats) + "".join("%012x\n" % b for b in beats))
    print("scene %s seed %d: %d commits, %d mn beats, model %s; %s" % (
        args.scene, args.seed, len(fitter.commits), len(beats), "checked" if dme_model else "absent",
        " ".join("%s %d" % item for item in STATS.items())))


if __name__ == "__main__":
    main()
