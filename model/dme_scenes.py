import math

import numpy as np

import dme_model as model

ROW_PITCH = 64
COLUMN_PITCH = 32


# TEXTURES

class Texture:
    """Band-limited random texture, defined at any real position so that shifted samples are exact."""

    def __init__(self, seed=1, components=1024, contrast=45.0, low=0.02, high=0.5, mean=128.0):
        rng = np.random.default_rng(seed)
        frequency = np.sqrt(rng.uniform(low * low, high * high, components))
        angle = rng.uniform(0.0, math.pi, components)
        self.u = frequency * np.cos(angle)
        self.v = frequency * np.sin(angle)
        self.phase = rng.uniform(0.0, 2.0 * math.pi, components)
        self.amplitude = contrast * math.sqrt(2.0 / components)
        self.mean = mean

    def sample(self, x, y):
        x, y = np.broadcast_arrays(np.asarray(x, dtype=np.float64), np.asarray(y, dtype=np.float64))
        positions = np.stack([x.ravel(), y.ravel()], axis=1)
        frequencies = 2.0 * math.pi * np.stack([self.u, self.v])
        total = np.cos(positions @ frequencies + self.phase).sum(axis=1).reshape(x.shape)
        return self._quantize(total)

    def grid(self, x0, y0, width, height):
        """Samples on the integer grid x0.., y0.. as a height x width array."""
        x = np.arange(x0, x0 + width, dtype=np.float64)
        y = np.arange(y0, y0 + height, dtype=np.float64)
        along_x = np.exp(2j * math.pi * np.outer(x, self.u))
        along_y = np.exp(2j * math.pi * np.outer(y, self.v) + 1j * self.phase)
        return self._quantize((along_y @ along_x.T).real)

    def _quantize(self, total):
        return np.clip(np.rint(self.mean + self.amplitude * total), 0, 255).astype(np.int64)


# DISPLACEMENT FIELDS (pixels, as functions of scan position)

def uniform_field(dx, dy):
    return lambda x, y: (np.full(np.shape(x), float(dx)), np.full(np.shape(y), float(dy)))


def smooth_field(amplitude=2.5, wavelength_x=700.0, wavelength_y=900.0, offset=(0.5, -0.75), seed=3):
    rng = np.random.default_rng(seed)
    phases = rng.uniform(0.0, 2.0 * math.pi, 4)

    def field(x, y):
        x = np.asarray(x, dtype=np.float64)
        y = np.asarray(y, dtype=np.float64)
        dx = offset[0] + amplitude * np.sin(2 * math.pi * x / wavelength_x + phases[0]) \
            * np.cos(2 * math.pi * y / wavelength_y + phases[1])
        dy = offset[1] + 0.8 * amplitude * np.cos(2 * math.pi * x / (1.3 * wavelength_x) + phases[2]) \
            * np.sin(2 * math.pi * y / (0.9 * wavelength_y) + phases[3])
        return dx, dy

    return field


# SCENE

class Scene:
    """A lane of scan tiles and reference windows.

    The scan shows the reference moved by the field: scan(X, Y) = reference(X - dx, Y - dy), so the block
    should report +dx, +dy. Tile (R, c) covers scan lines 64R..64R+31 and pixels 32c..32c+31.
    """

    def __init__(self, texture=None, field=None, flat_value=24, seed=5):
        self.texture = texture or Texture()
        self.field = field or uniform_field(0.0, 0.0)
        self.flat_value = flat_value
        self.flat = set()           # (row, col) flat in scan and reference
        self.flat_columns = set()   # blank margin columns, every row
        self.noise = set()          # (row, col) noise-only tiles
        self.noise_amplitude = 1
        self.seed = seed

    def _origin(self, row, col):
        return COLUMN_PITCH * col, ROW_PITCH * row

    def kind(self, row, col):
        if col in self.flat_columns or (row, col) in self.flat:
            return "flat"
        if (row, col) in self.noise:
            return "noise"
        return "texture"

    def _noise(self, row, col, shape, salt):
        rng = np.random.default_rng([self.seed, row & 0x3FF, col, salt])
        return np.clip(128 + rng.integers(-self.noise_amplitude, self.noise_amplitude + 1, shape), 0, 255)

    def scan_tile(self, row, col):
        kind = self.kind(row, col)
        if kind == "flat":
            return np.full((32, 32), self.flat_value, dtype=np.int64)
        if kind == "noise":
            return self._noise(row, col, (32, 32), 0)
        x0, y0 = self._origin(row, col)
        y, x = np.mgrid[0:32, 0:32]
        sx, sy = x0 + x, y0 + y
        dx, dy = self.field(sx, sy)
        return self.texture.sample(sx - dx, sy - dy)

    def reference_window(self, row, col):
        kind = self.kind(row, col)
        if kind == "flat":
            return np.full((40, 40), self.flat_value, dtype=np.int64)
        if kind == "noise":
            return self._noise(row, col, (40, 40), 1)
        x0, y0 = self._origin(row, col)
        return self.texture.grid(x0 - 4, y0 - 4, 40, 40)

    def node_shift(self, row, col):
        """Field at the mesh node (tile-local pixel 16, 16) in 1/256 px."""
        x0, y0 = self._origin(row, col)
        dx, dy = self.field(np.array(x0 + 16.0), np.array(y0 + 16.0))
        return int(round(256 * float(dx))), int(round(256 * float(dy)))

    def warped_reference(self, row, col):
        """What the warp should approximate: the scan tile itself."""
        return self.scan_tile(row, col)


class PeriodicScene(Scene):
    """Each tile has a random texture of its own that repeats every 32 pixels, and the scan tile is its window
    moved by a whole-pixel shift. The scan tile is then a circular shift of the window centre, so every raw
    shift is exact and the warp through an exact mesh gives back the scan tile."""

    def __init__(self, shift=(1, 0), seed=15):
        super().__init__(field=uniform_field(*shift), seed=seed)
        self.shift = tuple(int(v) for v in shift)

    def reference_window(self, row, col):
        pattern = np.random.default_rng([self.seed, row & 0x3FF, col]).integers(0, 256, size=(32, 32))
        index = (np.arange(40) - 4) % 32
        return pattern[index[:, None], index[None, :]]

    def scan_tile(self, row, col):
        dx, dy = self.shift
        return self.reference_window(row, col)[4 - dy:36 - dy, 4 - dx:36 - dx]


# BEAT STREAMS

def scan_events(pixels, row, col):
    tag = model.make_tag(row, col)
    return [("st", word, tag) for word in model.tile_beats(pixels)]


def window_events(pixels, row, col, warp=False):
    tag = model.make_tag(row, col, warp)
    return [("rw", word, tag) for word in model.tile_beats(pixels)]


def preamble(scan=True, window=True):
    """One beat per stream with a tag of its own, which the loader discards after a reset."""
    events = []
    if scan:
        events.append(("st", 0, model.make_tag(1023, 31)))
    if window:
        events.append(("rw", 0, model.make_tag(1023, 31)))
    return events


def frame_events(scene, frame, lane_tiles=32, warp=True):
    """Transfers of frame R: per column ST(R, c), C(R, c), then W(R-3, c)."""
    events = []
    for col in range(lane_tiles):
        events += scan_events(scene.scan_tile(frame, col), frame, col)
        events += window_events(scene.reference_window(frame, col), frame, col)
        if warp:
            row = (frame - 3) % model.ROWS
            events += window_events(scene.reference_window(frame - 3, col), row, col, True)
    return events


def lane_events(scene, frames, lane_tiles=32, with_preamble=True, warp=True):
    events = preamble() if with_preamble else []
    for frame in frames:
        events += frame_events(scene, frame, lane_tiles, warp)
    return events


def register_write(name, value):
    return ("write", model.REGISTER_ADDRESS[name], value)


# CANNED SCENES

def textured_scene(field=None, seed=1):
    return Scene(Texture(seed=seed), field or smooth_field())


def shifted_scene(dx, dy, seed=1):
    return Scene(Texture(seed=seed), uniform_field(dx, dy))


def margin_scene(blank_columns=(0, 1), field=None, seed=1):
    scene = Scene(Texture(seed=seed), field or uniform_field(1.5, -0.5))
    scene.flat_columns = set(blank_columns)
    return scene
