# Environment-map sampler reference model

import math
from dataclasses import dataclass, field

ITERATIONS = 16
TURN = 1 << 20
QUARTER = 1 << 18
CORDIC_LIMIT = 1 << 21
DEFAULT_TAPS = 4

SLICES = 4
RING_ROWS = 16
RING_COLUMNS = 128
GROUPS = 16

# Ray latency and line buffer edges, in cycles after the ray or beat meets the port
SLICE_LATENCY = 40
SLICE_READ = 32
SLICE_WRITE = 2
TOP_LATENCY = 45
TOP_READ = 34
TOP_WRITE = 4
TOP_RESET_DELAY = 2
VISIBILITY = 30


def round_half_up(value):
    return math.floor(value + 0.5)


ATAN = [0] + [round_half_up(TURN * math.atan(2.0 ** -i) / (2 * math.pi))
              for i in range(1, ITERATIONS + 1)]
SECANT = [min(4095, round_half_up(256 / math.cos(j * math.pi / 128))) for j in range(64)] + [4095]
RECIPROCAL = [round_half_up(2 ** 21 / (32 + j)) for j in range(33)]

# Seed and sign of theta by (sx, sz, swap)
SEED = {
    (0, 0, 0): (524288, 1),
    (0, 0, 1): (786432, -1),
    (0, 1, 0): (0, -1),
    (0, 1, 1): (786432, 1),
    (1, 0, 0): (524288, -1),
    (1, 0, 1): (262144, 1),
    (1, 1, 0): (0, 1),
    (1, 1, 1): (262144, -1),
}


@dataclass(frozen=True)
class Config:
    width: int = 2048
    height: int = 1022
    scale: int = 256

    def check(self):
        assert (self.width % 8 == 0 and 8 <= self.width <= 128) or \
            (self.width % 128 == 0 and 128 <= self.width <= 2048), self.width
        assert 2 <= self.height <= 1022, self.height
        assert 0 <= self.scale < 4096, self.scale


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_range(value, bits, name):
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), (name, value)
    return value


def cordic(a, b, iterations=ITERATIONS):
    x, y, z = a, b, 0
    for i in range(1, iterations + 1):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        check_range(x, 22, "cordic x")
        check_range(y, 22, "cordic y")
        check_range(z, 20, "cordic z")
    return x, z


def ray_fields(word):
    return {
        "x": signed(word, 16),
        "y": signed(word >> 16, 16),
        "z": signed(word >> 32, 16),
        "marks": (word >> 48) & 0xFF,
        "line_last": (word >> 48) & 1,
        "tile_last": (word >> 49) & 1,
        "tile_id": (word >> 50) & 0x3F,
    }


def make_ray(x, y, z, line_last=0, tile_last=0, tile_id=0):
    return ((x & 0xFFFF) | (y & 0xFFFF) << 16 | (z & 0xFFFF) << 32
            | line_last << 48 | tile_last << 49 | (tile_id & 0x3F) << 50)


@dataclass
class Angles:
    u_phase: int
    v_phase: int
    lat_abs: int
    magnitude: int
    u: int
    v: int


def angle_unit(word, config, iterations=ITERATIONS):
    ray = ray_fields(word)
    x16, y16, z16 = ray["x"] << 2, ray["y"] << 2, ray["z"] << 2

    # Fold the longitude octant
    sx, sz = int(x16 < 0), int(z16 < 0)
    ax, az = abs(x16), abs(z16)
    swap = int(ax > az)
    a, b = (ax, az) if swap else (az, ax)

    # Run the longitude chain and apply the seed
    magnitude, theta = cordic(a, b, iterations)
    seed, sign = SEED[(sx, sz, swap)]
    u_phase = (seed + sign * theta) % TURN

    # Scale y by the chain gain and run the latitude chain
    yk = y16 + (y16 >> 3) + (y16 >> 5) + (y16 >> 7) + (y16 >> 11) - (y16 >> 13)
    check_range(yk, 22, "yk")
    sy = yk < 0
    ay = abs(yk)
    swap2 = ay > magnitude
    a2, b2 = (ay, magnitude) if swap2 else (magnitude, ay)
    _, theta2 = cordic(a2, b2, iterations)
    lat_abs = min(max(QUARTER - theta2 if swap2 else theta2, 0), QUARTER)
    lat = -lat_abs if sy else lat_abs
    v_phase = (1 << 19) - 2 * lat

    # Scale to texels
    u = (config.width * u_phase) >> 14
    v = (config.height * v_phase) >> 14
    assert 0 <= u < 64 * config.width and 0 <= v <= 64 * config.height
    return Angles(u_phase, v_phase, lat_abs, magnitude, u, v)


def secant(lat_abs):
    l = min(lat_abs, QUARTER - 1)
    j = l >> 12
    t = (l >> 4) & 255
    return SECANT[j] + (((SECANT[j + 1] - SECANT[j]) * t) >> 8)


def normalize(raw):
    total = sum(raw)
    lead = total.bit_length() - 1
    assert 8 <= lead <= 12, total
    n = total << (12 - lead)
    j2 = (n >> 7) & 31
    t2 = n & 127
    recip = RECIPROCAL[j2] - (((RECIPROCAL[j2] - RECIPROCAL[j2 + 1]) * t2) >> 7)
    weights = [(a * recip + (1 << (7 + lead))) >> (8 + lead) for a in raw]
    assert all(0 <= w < 512 for w in weights)
    return weights


@dataclass
class Tap:
    row: int
    k: int
    p: int
    column: int
    ring_row: int
    parity: int
    bank: int
    word: int
    half: int
    group: int
    window: int
    tag: int


@dataclass
class Trace:
    config: Config
    taps_count: int
    marks: int
    u_phase: int
    v_phase: int
    lat_abs: int
    u: int
    v: int
    sec: int
    s: int
    c0: int
    p0: int
    f: int
    raw: list
    weights: list
    taps: list = field(default_factory=list)


def trace_ray(word, config, taps=DEFAULT_TAPS, iterations=ITERATIONS):
    assert 3 <= taps <= 6
    angles = angle_unit(word, config, iterations)
    u, v = angles.u, angles.v

    # Footprint and pole clamp
    sec = secant(angles.lat_abs)
    s = min(max((config.scale * sec) >> 8, 256), 128 * taps)

    # Taps and raw weights
    c0 = (u - 32 * taps + 32) >> 6
    assert -3 <= c0 < config.width
    raw = [max(0, s - 4 * abs(64 * (c0 + k) + 32 - u)) for k in range(taps)]
    weights = normalize(raw)

    # Row fraction
    r = v - 32
    p0 = (r >> 6) + 1
    f = r & 63
    assert 0 <= p0 <= config.height

    trace = Trace(config, taps, ray_fields(word)["marks"], angles.u_phase, angles.v_phase,
                  angles.lat_abs, u, v, sec, s, c0, p0, f, raw, weights)

    # Wrap, reflect and address each tap
    width = config.width
    for row, p in enumerate((p0, p0 + 1)):
        for k in range(taps):
            c = c0 + k
            cw = c + width if c < 0 else (c - width if c >= width else c)
            cr = (cw + width // 2) % width if p in (0, config.height + 1) else cw
            trace.taps.append(Tap(row, k, p, cr, p & 15, p & 1, (cr >> 1) & 3,
                                  ((p >> 1) & 7) << 4 | (cr >> 3) & 15, cr & 1,
                                  (cr >> 3) & 15, (cr >> 7) & 15, p >> 4))
    return trace


def channel(texel, index):
    return (texel >> (20 - 10 * index)) & 1023


def filter_pixel(trace, texels):
    """Texels are indexed [row][k]; returns the 30-bit colour."""
    f = trace.f
    colour = 0
    for index in range(3):
        total = 0
        for k in range(trace.taps_count):
            blend = channel(texels[0][k], index) * (64 - f) + channel(texels[1][k], index) * f
            total += blend * trace.weights[k]
        assert total < 1 << 28
        colour |= min(1023, (total + (1 << 13)) >> 14) << (20 - 10 * index)
    return colour


def window_bits(column):
    return (column >> 7 & 3) if column % 2 == 0 else (column >> 9 & 3)


def texel_word(colour, column):
    return (colour & 0x3FFFFFFF) | window_bits(column) << 30


class LineBuffer:
    """One slice's ring: texels by ring row and column, tags and written bits."""

    def __init__(self):
        self.texels = [[None] * RING_COLUMNS for _ in range(RING_ROWS)]
        self.tags = [0] * RING_ROWS
        self.written = [[False] * GROUPS for _ in range(RING_ROWS)]

    def reset(self):
        self.written = [[False] * GROUPS for _ in range(RING_ROWS)]

    def fill(self, p, group, texels):
        ring_row = p & 15
        if self.tags[ring_row] != p >> 4:
            self.tags[ring_row] = p >> 4
            self.written[ring_row] = [False] * GROUPS
        self.written[ring_row][group] = True
        for k in range(8):
            self.texels[ring_row][8 * group + k] = texels[k]

    def read(self, tap):
        ring_column = tap.column & 127
        pair = ring_column & ~1
        even, odd = self.texels[tap.ring_row][pair], self.texels[tap.ring_row][pair + 1]
        resident = (self.tags[tap.ring_row] == tap.tag
                    and self.written[tap.ring_row][tap.group]
                    and even is not None and odd is not None
                    and ((odd >> 30) << 2 | (even >> 30)) == tap.window)
        return self.texels[tap.ring_row][ring_column], resident


def sample(trace, line_buffer):
    """Returns (colour, miss) of a ray read from the line buffer's present state."""
    texels = [[0] * trace.taps_count for _ in range(2)]
    miss = False
    for tap in trace.taps:
        texel, resident = line_buffer.read(tap)
        miss |= not resident
        if resident:
            texels[tap.row][tap.k] = texel
    if miss:
        return 0, 1
    return filter_pixel(trace, texels), 0


def slice_pixel(colour, miss, marks):
    return colour | marks << 30 | miss << 38


def eye_pixel(colour, marks):
    return colour | 1 << 30 | (marks & 1) << 31


# Fill words
def fill_word(p, group, texels, slice_index=0):
    word = 0
    for k, texel in enumerate(texels):
        word |= (texel & 0xFFFFFFFF) << (32 * k)
    return word | group << 256 | p << 260 | slice_index << 270


def parse_fill(word):
    texels = [(word >> (32 * k)) & 0xFFFFFFFF for k in range(8)]
    return (word >> 260) & 1023, (word >> 256) & 15, texels, (word >> 270) & 3


# Cycle-level replay
@dataclass
class Cycle:
    rst_n: int = 1
    rays: list = field(default_factory=lambda: [None] * SLICES)
    fill: int = None
    cfg_load: Config = None
    event: int = 0


@dataclass
class Outcome:
    lines: list
    counters: dict
    rays: list


class Replay:
    """Runs per-cycle stimulus through the slice or top timing.

    At the slice, rst_n resets the registers on the edge that ends its line. At the top it passes
    a two-flop synchronizer first. On every clock edge the model applies a core reset, then the
    fill write of that edge, then the line buffer read of that edge, which gives the forwarding
    of a beat written on the edge that reads it.
    """

    def __init__(self, top, taps=DEFAULT_TAPS):
        self.top = top
        self.taps = taps
        self.lanes = SLICES if top else 1
        if top:
            self.latency, self.read, self.write, self.reset_delay = TOP_LATENCY, TOP_READ, TOP_WRITE, TOP_RESET_DELAY
        else:
            self.latency, self.read, self.write, self.reset_delay = SLICE_LATENCY, SLICE_READ, SLICE_WRITE, 0

    def run(self, cycles, configs=None, windows=None):
        """configs: top configurations in order; windows: (event line, length) per update."""
        count = len(cycles)
        rst_n = [c.rst_n for c in cycles]

        def internal_reset(line):
            source = line - self.reset_delay
            return 0 <= source < count and rst_n[source] == 0

        resets = [internal_reset(line) for line in range(count + self.latency + 1)]
        reset_lines = [line for line, flag in enumerate(resets) if flag]

        def reset_between(first, last):
            return any(first <= line <= last for line in reset_lines)

        def ready(line):
            if self.top:
                return not resets[line]
            return line >= 1 and rst_n[line - 1] == 1

        # Collect every surviving ray, its configurations and every surviving beat
        writes = {}
        reads = {}
        rays = []
        slice_config = None
        for line, cycle in enumerate(cycles):
            if cycle.cfg_load is not None:
                slice_config = cycle.cfg_load
            if cycle.fill is not None:
                assert ready(line), ("beat offered while not ready", line)
                if not reset_between(line, line + self.write):
                    writes.setdefault(line + self.write, []).append(cycle.fill)
            for lane in range(self.lanes):
                word = cycle.rays[lane]
                if word is None:
                    continue
                assert ready(line), ("ray offered while not ready", line)
                if self.top:
                    primary, alternate = self.top_configs(line, configs, windows)
                else:
                    assert slice_config is not None, ("ray before any cfg_load", line)
                    primary = alternate = slice_config
                ray = {"line": line, "lane": lane, "word": word, "primary": primary,
                       "alternate": alternate, "dropped": reset_between(line, line + self.latency - 1)}
                rays.append(ray)
                if not ray["dropped"]:
                    reads.setdefault(line + self.read, []).append(ray)
            if not self.top and cycle.rst_n == 0:
                slice_config = None

        # Walk the clock edges in order
        buffers = [LineBuffer() for _ in range(self.lanes)]
        last_edge = count + self.latency
        for edge in range(last_edge + 1):
            if resets[edge]:
                for buffer in buffers:
                    buffer.reset()
                assert edge not in writes and edge not in reads
                continue
            for word in writes.get(edge, []):
                p, group, texels, slice_index = parse_fill(word)
                lane = slice_index if self.top else 0
                buffers[lane].fill(p, group, texels)
            for ray in reads.get(edge, []):
                for key in ("primary", "alternate"):
                    config = ray[key]
                    if key == "alternate" and config == ray["primary"]:
                        ray["alternate_pixel"] = ray["primary_pixel"]
                        continue
                    trace = trace_ray(ray["word"], config, self.taps)
                    ray[key + "_pixel"] = sample(trace, buffers[ray["lane"]])

        return self.outputs(count, rays, resets, ready, rst_n)

    def top_configs(self, line, configs, windows):
        index = 0
        for number, (start, length) in enumerate(windows or []):
            if line >= start + length:
                index = number + 1
            elif line >= start:
                return configs[number], configs[number + 1]
        return configs[index], configs[index]

    def outputs(self, count, rays, resets, ready, rst_n):
        lines = [{"pixels": [None] * self.lanes, "ready": ready(line), "pixel_care": True,
                  "ready_care": True} for line in range(count)]
        if not self.top:
            # Mark the lines whose outcome depends on when the slice sees rst_n
            for line in range(count):
                falling = rst_n[line] == 0 and (line == 0 or rst_n[line - 1] == 1)
                rising = line >= 1 and rst_n[line] == 1 and rst_n[line - 1] == 0
                for near in ([line, line + 1] if falling and line == 0 else [line + 1] if falling else []):
                    if near < count:
                        lines[near]["pixel_care"] = lines[near]["ready_care"] = False
                if rising and line + 1 < count:
                    lines[line + 1]["ready_care"] = False

        counters = {"pixels": [0] * self.lanes, "tiles": [0] * self.lanes, "misses": [0] * self.lanes,
                    "alternate_misses": [0] * self.lanes}
        last_reset = max([line for line, flag in enumerate(resets) if flag], default=-1)
        for ray in rays:
            if ray["dropped"]:
                continue
            out = ray["line"] + self.latency
            assert out < count, ("pixel past the end of the run", ray["line"])
            lines[out]["pixels"][ray["lane"]] = ray
            if ray["line"] > last_reset:
                lane = ray["lane"]
                counters["pixels"][lane] += 1
                counters["tiles"][lane] += (ray["word"] >> 49) & 1
                counters["misses"][lane] += ray["primary_pixel"][1]
                counters["alternate_misses"][lane] += ray["alternate_pixel"][1]
        return Outcome(lines, counters, rays)


def slice_expect_word(line):
    word = 0
    ray = line["pixels"][0]
    if ray is not None:
        colour, miss = ray["primary_pixel"]
        word = slice_pixel(colour, miss, (ray["word"] >> 48) & 0xFF) | 1 << 39
    word |= int(line["ready"]) << 40
    word |= int(not line["pixel_care"]) << 41 | int(not line["ready_care"]) << 42
    return word


def top_expect_word(line):
    word = 0
    valid = [0, 0]
    for lane, ray in enumerate(line["pixels"]):
        if ray is None:
            continue
        eye, half = lane // 2, lane % 2
        marks = (ray["word"] >> 48) & 0xFF
        word |= eye_pixel(ray["primary_pixel"][0], marks) << (64 * eye + 32 * half)
        word |= eye_pixel(ray["alternate_pixel"][0], marks) << (128 + 64 * eye + 32 * half)
        word |= ray["primary_pixel"][1] << (267 + lane)
        valid[eye] = 1
    word |= valid[0] << 256 | valid[1] << 257
    word |= (0xF if line["ready"] else 0) << 258 | int(line["ready"]) << 262
    word |= int(not line["pixel_care"]) * 3 << 264 | int(not line["ready_care"]) << 266
    return word


def describe(word, config, taps=DEFAULT_TAPS):
    trace = trace_ray(word, config, taps)
    lines = [f"u_phase {trace.u_phase}  v_phase {trace.v_phase}  lat_abs {trace.lat_abs}",
             f"u {trace.u}  v {trace.v}  sec {trace.sec}  s {trace.s}",
             f"c0 {trace.c0}  p0 {trace.p0}  f {trace.f}",
             f"raw {trace.raw}  weights {trace.weights}"]
    for tap in trace.taps:
        lines.append(f"row {tap.row} k {tap.k}: p {tap.p} column {tap.column} ring row {tap.ring_row} "
                     f"bank {tap.bank} word {tap.word} half {tap.half} group {tap.group} window {tap.window}")
    return "\n".join(lines)


if __name__ == "__main__":
    import argparse
    parser = argparse.ArgumentParser(description="Print the intermediate values of one ray")
    parser.add_argument("ray", help="ray word in hex")
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--height", type=int, default=1022)
    parser.add_argument("--scale", type=int, default=256)
    parser.add_argument("--taps", type=int, default=DEFAULT_TAPS)
    arguments = parser.parse_args()
    print(describe(int(arguments.ray, 16), Config(arguments.width, arguments.height, arguments.scale),
                   arguments.taps))
