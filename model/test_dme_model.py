import math
import os
import sys
import traceback

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dme_model as m
import dme_scenes as sc

FFT_BOUND = 3.0           # per component, in output LSB
ANGLE_BOUND = 0.0015      # rad
MAGNITUDE_BOUND = 12      # around 16384
SHIFT_BOUND = 4           # 1/256 px, integer shifts
SUBPIXEL_BOUND = 64       # 1/256 px, parabolic fit on a whitened peak


def random_vectors(count=200, scale=16000, seed=11):
    rng = np.random.default_rng(seed)
    return rng.integers(-scale, scale + 1, size=(count, 32, 2))


def white_window(seed=7):
    return np.random.default_rng(seed).integers(0, 256, size=(40, 40))


def crop_shifted(window, dx, dy):
    """Scan tile showing the window centre moved by (dx, dy) whole pixels."""
    return np.asarray(window)[4 - dy:36 - dy, 4 - dx:36 - dx]


def max_component_error(model_values, reference):
    model_values = np.array([complex(*v) for v in model_values])
    return max(np.abs(model_values.real - reference.real).max(), np.abs(model_values.imag - reference.imag).max())


# FFT

def test_fft_forward_against_float(vectors=None):
    vectors = random_vectors() if vectors is None else vectors
    worst = 0.0
    for x in vectors:
        result = m.fft32([tuple(v) for v in x])
        worst = max(worst, max_component_error(result, np.fft.fft(x[:, 0] + 1j * x[:, 1]) / 32))
    assert worst <= FFT_BOUND, "forward error %.2f LSB" % worst


def test_fft_inverse_against_float(vectors=None):
    vectors = random_vectors(seed=12) if vectors is None else vectors
    worst = 0.0
    for x in vectors:
        result = m.fft32([tuple(v) for v in x], inverse=True)
        worst = max(worst, max_component_error(result, np.fft.ifft(x[:, 0] + 1j * x[:, 1])))
    assert worst <= FFT_BOUND, "inverse error %.2f LSB" % worst


def test_fft_round_trip(vectors=None):
    vectors = random_vectors(seed=13, scale=32000) if vectors is None else vectors
    worst = 0.0
    for x in vectors:
        back = m.fft32(m.fft32([tuple(v) for v in x]), inverse=True)
        back = np.array(back, dtype=np.float64)
        worst = max(worst, np.abs(back - x / 32.0).max())
    assert worst <= FFT_BOUND, "round trip error %.2f LSB" % worst


def test_fft_array_and_stream_order(vectors=None):
    vectors = random_vectors(seed=14) if vectors is None else vectors
    for inverse in (False, True):
        real, imag = m.fft32_array(vectors[:, :, 0], vectors[:, :, 1], inverse)
        for k, x in enumerate(vectors):
            natural = m.fft32([tuple(v) for v in x], inverse)
            stream = m.fft32_stream([tuple(v) for v in x], inverse)
            assert [tuple(v) for v in zip(real[k], imag[k])] == natural
            assert stream == m.stream_order(natural)
            assert all(stream[p] == natural[m.bitrev5(p)] for p in range(32))


def test_fft_range(images=None):
    rng = np.random.default_rng(15)
    checker = (np.indices((32, 32)).sum(axis=0) % 2) * 255
    images = images if images is not None else [
        np.full((32, 32), 255), checker, 255 - checker, rng.integers(0, 2, (32, 32)) * 255,
        np.tile(np.array([255] * 16 + [0] * 16), (32, 1)), rng.integers(0, 256, (32, 32))]
    for image in images:
        real, imag = m.forward_2d(image)
        assert max(np.abs(real).max(), np.abs(imag).max()) <= 32767
        unit = m.normalize_array(*m.cross_power(real, imag, real, imag), 0)
        surface = m.inverse_2d(*unit)
        assert max(np.abs(surface[0]).max(), np.abs(surface[1]).max()) <= 32767


# NORMALISER

def normalizer_inputs(count=3000, seed=21):
    rng = np.random.default_rng(seed)
    exponent = rng.uniform(6.0, 31.0, count)
    angle = rng.uniform(-math.pi, math.pi, count)
    magnitude = 2.0 ** exponent
    pr = np.clip(np.rint(magnitude * np.cos(angle)), -2 ** 31, 2 ** 31).astype(np.int64)
    pi = np.clip(np.rint(magnitude * np.sin(angle)), -2 ** 31, 2 ** 31).astype(np.int64)
    axes = np.array([[2 ** 31, 0], [-2 ** 31, 0], [0, 2 ** 31], [0, -2 ** 31], [64, 0], [-64, -64], [1, 0]])
    return np.concatenate([pr, axes[:, 0]]), np.concatenate([pi, axes[:, 1]])


def test_normalizer_against_atan2(inputs=None):
    pr, pi = normalizer_inputs() if inputs is None else inputs
    u_array, v_array = m.normalize_array(pr, pi, 0)
    worst_angle = 0.0
    worst_magnitude = 0
    for k in range(len(pr)):
        u, v = m.normalize_bin(pr[k], pi[k], 0)
        assert (u, v) == (u_array[k], v_array[k])
        assert abs(u) < 16500 and abs(v) < 16500
        if pr[k] == 0 and pi[k] == 0:
            continue
        error = math.atan2(v, u) - math.atan2(pi[k], pr[k])
        error = abs((error + math.pi) % (2 * math.pi) - math.pi)
        worst_angle = max(worst_angle, error)
        worst_magnitude = max(worst_magnitude, abs(math.hypot(u, v) - 16384))
    assert worst_angle <= ANGLE_BOUND, "angle error %.5f rad" % worst_angle
    assert worst_magnitude <= MAGNITUDE_BOUND, "magnitude error %.1f" % worst_magnitude


def test_normalizer_floor(floor=64):
    assert m.normalize_bin(0, 0, 0) == (0, 0)
    assert m.normalize_bin(floor - 1, -(floor - 1), floor) == (0, 0)
    assert m.normalize_bin(-floor, 3, floor) != (0, 0)
    assert m.normalize_bin(2 ** 31, 0, 0xFFFFFFFF) == (0, 0)
    assert m.normalize_bin(5, 0, 0) != (0, 0)


# PEAK FITTER

def parabola_surface(px, py, fx, fy, curvature=40):
    y, x = np.indices((32, 32))
    ddx = (x - px + 16) % 32 - 16 - fx
    ddy = (y - py + 16) % 32 - 16 - fy
    return np.rint(12000 - curvature * (ddx * ddx + ddy * ddy)).astype(np.int64)


def test_peak_fit_parabola(cases=None, curvature=40):
    cases = cases or [(px, py, fx, fy) for px in (0, 1, 15, 16, 30, 31) for py in (0, 2, 15, 16, 31)
                      for fx, fy in ((0.0, 0.0), (0.25, -0.375), (-0.5, 0.125), (0.375, 0.5))]
    for px, py, fx, fy in cases:
        surface = parabola_surface(px, py, fx, fy, curvature)
        dx, dy, quality = m.peak_fit(surface)
        ix = px if px < 16 else px - 32
        iy = py if py < 16 else py - 32
        if abs(fx) == 0.5 or abs(fy) == 0.5:
            # two samples hold the maximum
            assert (dx, dy, quality) == (0, 0, 0)
            continue
        assert abs(dx - 256 * (ix + fx)) <= 1 and abs(dy - 256 * (iy + fy)) <= 1, (px, py, fx, fy, dx, dy)
        assert quality == int(surface.max())


def test_peak_fit_degenerate(surface=None):
    tie = np.zeros((32, 32), dtype=np.int64)
    tie[3, 4] = tie[20, 9] = 500
    flat_ridge = np.zeros((32, 32), dtype=np.int64)
    flat_ridge[5, 6] = 900
    flat_ridge[5, 7] = 900
    negative = np.full((32, 32), -50, dtype=np.int64)
    negative[1, 1] = -10
    for case in ([tie, flat_ridge] if surface is None else [surface]):
        assert m.peak_fit(case) == (0, 0, 0)
    assert m.peak_fit(negative)[2] == 0


# TILE PIPELINE

def test_tile_integer_shift(shifts=None, window=None):
    window = white_window() if window is None else window
    shifts = shifts or [(2, -3), (0, 0), (-4, 4), (3, 1), (-1, -2), (4, -4)]
    for dx, dy in shifts:
        got_x, got_y, quality = m.raw_shift(crop_shifted(window, dx, dy), window)
        assert abs(got_x - 256 * dx) <= SHIFT_BOUND and abs(got_y - 256 * dy) <= SHIFT_BOUND, \
            "shift (%d, %d) read as (%d, %d)" % (dx, dy, got_x, got_y)
        assert quality > 8000


def test_tile_subpixel_shift(shifts=None, seed=1):
    shifts = shifts or [(0.25, 0.0), (0.5, -0.25), (-0.75, 0.5), (1.5, 2.25), (-2.5, -1.75)]
    for dx, dy in shifts:
        scene = sc.shifted_scene(dx, dy, seed)
        errors = []
        for col in range(6):
            got = m.raw_shift(scene.scan_tile(3, col), scene.reference_window(3, col))
            errors.append((got[0] - 256 * dx, got[1] - 256 * dy))
        errors = np.array(errors)
        assert np.abs(errors).max() <= SUBPIXEL_BOUND, "shift (%g, %g) errors %s" % (dx, dy, errors.tolist())


def test_flat_and_noise_tiles(tiles=None):
    scene = sc.Scene()
    scene.noise = {(0, 0), (0, 1)}
    tiles = tiles or [(np.full((32, 32), 40), np.full((40, 40), 40)),
                      (scene.scan_tile(0, 0), scene.reference_window(0, 0)),
                      (scene.scan_tile(0, 1), scene.reference_window(0, 1))]
    for scan, window in tiles:
        assert m.raw_shift(scan, window)[2] < m.DEFAULTS["QUALITY_MIN"]


# MESH FIT

def uniform_raw(dx, dy, quality=5000, lane_tiles=32):
    return [[(dx, dy, quality)] * lane_tiles for _ in range(3)]


def test_mesh_uniform(values=None):
    values = values or [(512, -768), (0, 0), (-2047, 2047), (4000, -4000), (1, -1)]
    for lane_tiles in (1, 2, 3, 32):
        for sweeps in (0, 1, 32, 127):
            for dx, dy in values:
                fit = m.mesh_fit(uniform_raw(dx, dy, lane_tiles=lane_tiles), lane_tiles, 1024, sweeps)
                assert fit.commit == [(512, -768)] * lane_tiles if (dx, dy) == (512, -768) else \
                    fit.commit == [(dx, dy)] * lane_tiles, (lane_tiles, sweeps, dx, dy, fit.commit[:3])


def test_mesh_rejection(outlier=(3000, 0), low_quality=100):
    raw = uniform_raw(512, -256)
    raw[1][7] = outlier + (5000,)
    raw[0][3] = (-900, 900, low_quality)
    fit = m.mesh_fit(raw)
    assert not fit.accepted[1][7] and not fit.accepted[0][3]
    assert fit.start[1][7] == (512, -256)
    assert fit.commit == [(512, -256)] * 32


def test_mesh_start_values(previous_value=(300, 200)):
    raw = uniform_raw(512, -256)
    raw[2] = [(0, 0, 0)] * 32
    kept = [[(0, 0)] * 32, [(0, 0)] * 32, [previous_value] * 32]
    fit = m.mesh_fit(raw, previous=kept, sweeps=0)
    assert fit.start[2] == [previous_value] * 32
    fit = m.mesh_fit(raw, sweeps=0)
    assert fit.start[2] == [(0, 0)] * 32

    raw = uniform_raw(0, 0, 0)
    raw[0][4] = (100, 10, 5000)
    raw[0][10] = (-100, -10, 5000)
    fit = m.mesh_fit(raw, quality_min=1024, outlier_max=40000, sweeps=0)
    assert fit.start[0][7] == (100, 10) and fit.start[0][8] == (-100, -10) and fit.start[0][0] == (100, 10)


# WARP

def warp_window(seed=31):
    return np.random.default_rng(seed).integers(0, 256, size=(40, 40))


def test_warp_zero_mesh(mesh_value=(0, 0)):
    window = warp_window()
    for col, lane_tiles in ((0, 32), (5, 32), (31, 32), (0, 1)):
        out, clamps = m.warp_tile(window, [[mesh_value] * 32] * 3, col, lane_tiles)
        assert np.array_equal(np.array(out), window[4:36, 4:36]) and clamps == 0


def test_warp_uniform_shift(mesh_value=(256, -512), moved=(1, -2)):
    window = warp_window()
    out, clamps = m.warp_tile(window, [[mesh_value] * 32] * 3, 9, 32)
    dx, dy = moved
    assert np.array_equal(np.array(out), window[4 - dy:36 - dy, 4 - dx:36 - dx]) and clamps == 0
    out, clamps = m.warp_tile(window, [[(256, 256)] * 32] * 3, 9, 32)
    assert np.array_equal(np.array(out), window[3:35, 3:35])


def test_warp_clamp(mesh_value=(2000, 5000)):
    window = warp_window()
    out, clamps = m.warp_tile(window, [[mesh_value] * 32] * 3, 2, 32)
    assert clamps == 1024
    assert np.array_equal(np.array(out), window[0:32, 0:32])

    # the upper limit is 1023, so the far corner is reached only to within 1/256 px
    out, clamps = m.warp_tile(window, [[(-3000, 0)] * 32] * 3, 2, 32)
    p = window.astype(np.int64)
    y, x = np.indices((32, 32))
    want = (256 * 256 * p[y + 4, x + 7] + 255 * 256 * (p[y + 4, x + 8] - p[y + 4, x + 7]) + 32768) >> 16
    assert clamps == 1024 and np.array_equal(np.array(out), want)

    out, clamps = m.warp_tile(window, [[(1023 - 1, 0)] * 32] * 3, 2, 32)
    assert clamps == 0


# LOADER AND PAIRING

def beats_of(tag, count):
    return [(k, tag) for k in range(count)]


def test_framing(length=m.ST_BEATS):
    t = [m.make_tag(4, c) for c in range(6)]
    stream = (beats_of(t[0], 5) + beats_of(t[1], length) + beats_of(t[2], 60)
              + beats_of(t[3], length + 3) + beats_of(t[5], length))
    frames, errors, drops = m.frame_stream(stream, True)
    assert [f.tag for f in frames] == [t[1], t[3], t[5]]
    assert errors == {m.ERR_ST_LENGTH, m.ERR_ST_SEQUENCE} and drops == 2
    assert frames[0].beats == list(range(m.ST_BEATS))


def test_window_sequence(sequence=None):
    sequence = sequence or [m.make_tag(9, 0), m.make_tag(6, 0, True), m.make_tag(9, 1), m.make_tag(6, 1, True),
                            m.make_tag(10, 0), m.make_tag(7, 0, True)]
    stream = beats_of(m.make_tag(1, 1), 3)
    for tag in sequence:
        stream += beats_of(tag, m.RW_BEATS)
    frames, errors, drops = m.frame_stream(stream, False, lane_tiles=2)
    assert len(frames) == len(sequence) and not errors and drops == 0


def test_pairing(scan=None, window=None, expected=None):
    scan = scan or [m.make_tag(5, 0), m.make_tag(5, 2), m.make_tag(5, 3), m.make_tag(6, 0)]
    window = window or [m.make_tag(5, 1), m.make_tag(5, 2), m.make_tag(6, 0)]
    expected = expected or [("release_scan", scan[0]), ("release_window", window[0]), ("start", scan[1]),
                            ("release_scan", scan[2]), ("start", scan[3])]
    assert m.pair_tiles(scan, window) == expected
    assert m.pair_step(m.make_tag(0, 0), m.make_tag(1023, 31)) == "release_window"


# BLOCK

def run_lane(scene, frames, lane_tiles):
    block = m.Block()
    block.run(sc.preamble())
    block.run([sc.register_write("LANE_TILES", lane_tiles)])
    for frame in frames:
        block.run(sc.frame_events(scene, frame, lane_tiles))
    return block


def test_block_pipeline(field=None, bound=100):
    scene = sc.textured_scene(field)
    lane_tiles = 6
    block = run_lane(scene, range(8), lane_tiles)
    counters = block.counters()
    assert counters["TILE_COUNT"] == 8 * lane_tiles
    assert counters["DROP_COUNT"] == 5 * lane_tiles
    assert counters["ERRORS"] == 1 << m.ERR_WARP_DROP
    assert counters["ROW_STATUS"] == (1 << 16) | 5

    nodes = [m.unpack_mn(word) for _, word in block.mn_beats]
    assert [(row, col) for _, _, row, col in nodes] == [(r, c) for r in range(1, 6) for c in range(lane_tiles)]
    for dx, dy, row, col in nodes:
        want = scene.node_shift(row, col)
        assert abs(dx - want[0]) <= bound and abs(dy - want[1]) <= bound, (row, col, dx, dy, want)

    tags = [tag for _, _, tag in block.wr_beats]
    assert tags == [m.make_tag(r, c, True) for r in range(2, 5) for c in range(lane_tiles) for _ in range(128)]
    for index in range(0, len(block.wr_beats), 128):
        _, row, col = m.split_tag(block.wr_beats[index][2])
        out = np.array(m.beats_to_pixels([d for _, d, _ in block.wr_beats[index:index + 128]], 32))
        scan = scene.scan_tile(row, col)
        plain = scene.reference_window(row, col)[4:36, 4:36]
        assert np.abs(out - scan).mean() < 0.6 * np.abs(plain - scan).mean()


def test_block_uniform_mesh(shift=(2, -1)):
    scene = sc.shifted_scene(*shift)
    block = run_lane(scene, range(5), 4)
    nodes = [m.unpack_mn(word) for _, word in block.mn_beats]
    assert len(nodes) == 8
    for dx, dy, _, _ in nodes:
        assert abs(dx - 256 * shift[0]) <= 12 and abs(dy - 256 * shift[1]) <= 12, (dx, dy)


def test_block_reset_and_pairing(domain="clk"):
    scene = sc.shifted_scene(1, 1)
    block = m.Block()
    block.run(sc.preamble())
    block.run([sc.register_write("LANE_TILES", 2)])
    block.run(sc.frame_events(scene, 0, 2))
    assert block.tile_count == 2
    block.reset(domain)
    assert block.tile_count == 0 and block.segment == 1
    events = sc.frame_events(scene, 1, 2)
    block.run(events)
    # first tags after the reset are discarded on both streams, then ST(1,1) pairs with C(1,1)
    assert block.tile_count == 1 and block.errors & (1 << m.ERR_PAIRING) == 0
    block.reset("cfg")
    assert block.errors == 0 and block.read(m.REGISTER_ADDRESS["LANE_TILES"]) == 32
    assert block.shadow["LANE_TILES"] == 2 and block.shadow["SWEEPS"] == 32


def test_block_rejects_impossible_order(tiles=3):
    scene = sc.shifted_scene(0, 0)
    block = m.Block()
    block.run(sc.preamble())
    events = []
    for col in range(tiles):
        events += sc.scan_events(scene.scan_tile(0, col), 0, col)
    try:
        block.run(events)
    except m.ModelError:
        return
    raise AssertionError("third ST tile accepted without a free buffer")


def test_block_blank_margin(blank_columns=(0, 1), bound=64):
    scene = sc.margin_scene(blank_columns)
    block = run_lane(scene, range(5), 6)
    nodes = [m.unpack_mn(word) for _, word in block.mn_beats]
    assert len(nodes) == 12
    raw = {(row, col): q for _, row, col, _, _, q in (e for e in block.log if e[0] == "rs")}
    assert all(raw[(row, col)] == 0 for (row, col) in raw if col in blank_columns)
    by_node = {(row, col): (dx, dy) for dx, dy, row, col in nodes}
    for (row, col), (dx, dy) in by_node.items():
        assert abs(dx - 384) <= bound and abs(dy + 128) <= bound, (row, col, dx, dy)
        if col in blank_columns:
            textured = by_node[(row, max(blank_columns) + 1)]
            assert abs(dx - textured[0]) <= 8 and abs(dy - textured[1]) <= 8, (row, col, dx, dy, textured)


def test_block_reset_mid_tile(cut=57, domain="clk"):
    scene = sc.shifted_scene(1, -2)
    after = sc.lane_events(scene, range(4, 11), 3, with_preamble=False)
    block = m.Block()
    block.run(sc.lane_events(scene, range(3), 3))
    block.run(sc.frame_events(scene, 3, 3)[:cut])
    block.reset(domain)
    block.run([sc.register_write("LANE_TILES", 3)] + after)
    fresh = m.Block().run([sc.register_write("LANE_TILES", 3)] + after)
    assert block.expected()[-1]["mn"] == fresh.expected()[0]["mn"]
    assert block.expected()[-1]["wr"] == fresh.expected()[0]["wr"]
    assert block.tile_count == fresh.tile_count and block.drop_count == fresh.drop_count
    assert len(fresh.wr_beats) > 0


def test_block_out_of_sequence(skip=1):
    scene = sc.shifted_scene(1, 1)
    block = m.Block()
    block.run(sc.preamble() + [sc.register_write("LANE_TILES", 4)])
    for col in range(4):
        if col != skip:
            block.run(sc.scan_events(scene.scan_tile(0, col), 0, col))
        block.run(sc.window_events(scene.reference_window(0, col), 0, col))
        block.run(sc.window_events(scene.reference_window(-3, col), 1021, col, True))
    assert block.errors & (1 << m.ERR_ST_SEQUENCE)
    assert block.errors & (1 << m.ERR_PAIRING)
    assert block.tile_count == 3 and block.drop_count == 1 + 4


def test_block_warp_decides_on_held_window(lane_tiles=3):
    scene = sc.shifted_scene(1, 1)
    block = m.Block()
    block.run(sc.preamble() + [sc.register_write("LANE_TILES", lane_tiles)])
    block.run(sc.scan_events(scene.scan_tile(1, 0), 1, 0))

    # a correlation window still buffered keeps the decision waiting
    held = m.Block()
    held.run(sc.preamble() + [sc.register_write("LANE_TILES", lane_tiles)])
    held.run(sc.window_events(scene.reference_window(0, 0), 0, 0))
    for col in range(2):
        held.run(sc.window_events(scene.reference_window(-3, col), 1021, col, True))
    held.rw_beat(0, m.make_tag(1021, 2, True))
    assert len(held.warp_queue) == 2 and held.drop_count == 0

    # row 0 released against scan tile (1, 0): only a decision lets W(1021, 2) in, and no mesh row is there
    for col in range(lane_tiles):
        block.run(sc.window_events(scene.reference_window(0, col), 0, col))
        block.run(sc.window_events(scene.reference_window(-3, col), 1021, col, True))
    assert block.errors == (1 << m.ERR_PAIRING) | (1 << m.ERR_WARP_DROP)
    assert block.drop_count == 2 * lane_tiles - 2 and len(block.warp_queue) == 2
    block.run(sc.window_events(scene.reference_window(1, 0), 1, 0))
    assert block.tile_count == 1 and block.drop_count == 2 * lane_tiles and not block.warp_queue


def test_block_warp_after_lost_row(lost=6, lane_tiles=3):
    scene = sc.shifted_scene(1, -1)
    block = run_lane(scene, range(lost), lane_tiles)
    frame = sc.frame_events(scene, lost, lane_tiles)
    after = sc.frame_events(scene, lost + 1, lane_tiles)
    scan, window = m.ST_BEATS, m.RW_BEATS

    # each scan tile of the row one beat short, then the next tag; the scan tile after them releases the row
    events = []
    for col in range(lane_tiles):
        events += frame[col * (scan + 2 * window):][:scan - 1]
    for col in range(lane_tiles - 1):
        events += frame[col * (scan + 2 * window) + scan:][:2 * window]
    events += after[:scan] + frame[-2 * window:] + after[scan:]
    block.run(events)
    assert block.errors & (1 << m.ERR_ST_LENGTH) and block.errors & (1 << m.ERR_PAIRING)
    assert not block.warp_queue and block.last_row_start == lost + 1

    for row in range(lost + 2, lost + 8):
        block.run(sc.frame_events(scene, row, lane_tiles))
    rows = sorted({m.unpack_mn(word)[2] for _, word in block.mn_beats})
    warped = sorted({m.split_tag(tag)[1] for _, _, tag in block.wr_beats})
    assert rows == [1, 2, 3] + list(range(lost + 2, lost + 6)), rows
    assert warped == [2, lost + 3, lost + 4], warped


def test_block_lane_kept_through_cfg_reset(lane_tiles=4):
    scene = sc.PeriodicScene((1, 0))
    block = m.Block()
    block.run([sc.register_write("LANE_TILES", lane_tiles), sc.register_write("SWEEPS", 1)])
    block.reset("clk")
    block.run(sc.lane_events(scene, range(6), lane_tiles))
    block.reset("cfg")
    assert block.read(m.REGISTER_ADDRESS["LANE_TILES"]) == 32 and block.shadow["SWEEPS"] == 32
    block.run(sc.lane_events(scene, range(6, 10), lane_tiles, with_preamble=False))
    block.write(m.REGISTER_ADDRESS["LANE_TILES"], 2)
    block.run(sc.frame_events(scene, 10, lane_tiles))

    assert {word >> 16 for _, word in block.mn_beats} == {m.pack_fm(256, 0)}
    assert [m.unpack_mn(word)[3] for _, word in block.mn_beats] == list(range(lane_tiles)) * 8
    assert len(block.wr_beats) == 6 * lane_tiles * 128
    for index in range(0, len(block.wr_beats), 128):
        _, row, col = m.split_tag(block.wr_beats[index][2])
        out = m.beats_to_pixels([data for _, data, _ in block.wr_beats[index:index + 128]], 32)
        assert np.array_equal(out, scene.scan_tile(row, col)), (row, col)

    # the next clk reset takes the register as written
    block.reset("clk")
    assert block.shadow["LANE_TILES"] == 2


# RUNNER

def main(selected=None):
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value) and (not selected or name in selected)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
            print("PASS", name)
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc(limit=2)
    print("%d passed, %d failed" % (passed, failed))
    return failed


if __name__ == "__main__":
    sys.exit(1 if main(sys.argv[1:]) else 0)
