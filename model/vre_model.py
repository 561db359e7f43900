# -----------------------------------------------------------------------------
# vre_model.py  Bit-exact reference model of the renderer
# -----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

# -----------------------------------------------------------------------------
# Formats and frame settings
# -----------------------------------------------------------------------------

FRACTION_BITS = 12
ONE = 1 << FRACTION_BITS
MAX_COUNT = 4095
FULL = 4095
TABLE_ENTRIES = 17
REGION_SHIFT = FRACTION_BITS + 4
BRICK_SHIFT = FRACTION_BITS + 2
REGIONS_PER_AXIS = 16
PAIR_BYTES = 128
PAIR_SIZE = (8, 4, 4)
DEFAULT_LATENCY = 100


@dataclass(frozen=True)
class Sphere:
    cx: int
    cy: int
    cz: int
    r2: int
    bias: int


@dataclass(frozen=True)
class Frame:
    dims: tuple
    width: int
    height: int
    origin: tuple
    u: tuple
    v: tuple
    step: tuple
    threshold: int
    table: tuple
    sphere: Sphere
    volume_addr: int = 0x0010_0000
    region_min_addr: int = 0x0000_1000
    region_max_addr: int = 0x0000_3000
    error_pairs: tuple = ()
    latency: int = DEFAULT_LATENCY
    steady_dram: bool = False


@dataclass
class Result:
    pixels: np.ndarray
    count: np.ndarray
    composited: np.ndarray
    skipped: np.ndarray
    terminated: np.ndarray
    brick_exit: np.ndarray

    @property
    def rays(self):
        return len(self.count)

    @property
    def total_composited(self):
        return int(self.composited.sum())

    @property
    def total_skipped(self):
        return int(self.skipped.sum())

    @property
    def total_terminated(self):
        return int(self.terminated.sum())


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def lerp(a, b, f):
    return a + (((b - a) * f + 128) >> 8)


def widen(x8):
    return (x8 << 4) | (x8 >> 4)


def round_out(v12):
    return np.minimum(255, (v12 + 8) >> 4)


def pack_rgba(r, g, b, a):
    return r | (g << 8) | (b << 16) | (a << 24)


def classify(s, table):
    entries = np.asarray(table, dtype=np.int64)
    index = s >> 4
    f = (s & 15) * 16
    return lerp(entries[index], entries[index + 1], f[..., None])


def classify_scalar(s, table):
    index = s >> 4
    f = (s & 15) * 16
    return tuple(lerp(table[index][ch], table[index + 1][ch], f) for ch in range(4))


def trilinear(corners, fx, fy, fz):
    c00 = lerp(corners[0][0][0], corners[1][0][0], fx)
    c10 = lerp(corners[0][1][0], corners[1][1][0], fx)
    c01 = lerp(corners[0][0][1], corners[1][0][1], fx)
    c11 = lerp(corners[0][1][1], corners[1][1][1], fx)
    c0 = lerp(c00, c10, fy)
    c1 = lerp(c01, c11, fy)
    return lerp(c0, c1, fz)


def composite_step(accum, rgba8):
    red, green, blue, alpha = accum
    transmittance = FULL - alpha
    weight = (transmittance * widen(rgba8[3])) >> 12
    return (red + ((weight * widen(rgba8[0])) >> 12),
            green + ((weight * widen(rgba8[1])) >> 12),
            blue + ((weight * widen(rgba8[2])) >> 12),
            alpha + weight), weight


# -----------------------------------------------------------------------------
# Test volume
# -----------------------------------------------------------------------------

def voxel_formula(x, y, z, sphere):
    d2 = (x - sphere.cx) ** 2 + (y - sphere.cy) ** 2 + (z - sphere.cz) ** 2
    inside = (sphere.bias + ((x * 7 + y * 13 + z * 29) & 63)) & 255
    outside = (x ^ y ^ z) & 15
    return np.where(d2 < sphere.r2, inside, outside)


def build_volume(dims, sphere):
    x, y, z = np.meshgrid(*(np.arange(n, dtype=np.int64) for n in dims), indexing="ij")
    return voxel_formula(x, y, z, sphere).astype(np.uint8)


# -----------------------------------------------------------------------------
# DRAM layout
# -----------------------------------------------------------------------------

def pair_counts(dims):
    return tuple(-(-n // size) for n, size in zip(dims, PAIR_SIZE))


def pair_index(px, py, pz, dims):
    npx, npy, _ = pair_counts(dims)
    return (pz * npy + py) * npx + px


def pair_byte(x, y, z):
    parity_class = ((z & 1) << 2) | ((y & 1) << 1) | (x & 1)
    hx = (x & 7) >> 1
    hy = (y & 3) >> 1
    hz = (z & 3) >> 1
    return 16 * parity_class + (hz * 2 + hy) * 4 + hx


def volume_bytes(dims):
    npx, npy, npz = pair_counts(dims)
    return npx * npy * npz * PAIR_BYTES


def dram_image(volume):
    # Fill bytes beyond the volume with 0xFF as the testbench does, so that
    # a read which fails to zero them shows up.
    dims = volume.shape
    padded_dims = tuple(p * s for p, s in zip(pair_counts(dims), PAIR_SIZE))
    padded = np.full(padded_dims, 0xFF, dtype=np.uint8)
    padded[:dims[0], :dims[1], :dims[2]] = volume
    x, y, z = np.meshgrid(*(np.arange(n) for n in padded_dims), indexing="ij")
    address = pair_index(x >> 3, y >> 2, z >> 2, dims) * PAIR_BYTES + pair_byte(x, y, z)
    image = np.empty(volume_bytes(dims), dtype=np.uint8)
    image[address.ravel()] = padded.ravel()
    return image


def read_voxels(image, dims, error_pairs, x, y, z):
    nx, ny, nz = dims
    npx, npy, npz = pair_counts(dims)
    beyond = (x >= nx) | (y >= ny) | (z >= nz)
    px = np.minimum(x >> 3, npx - 1)
    py = np.minimum(y >> 2, npy - 1)
    pz = np.minimum(z >> 2, npz - 1)
    pair = pair_index(px, py, pz, dims)
    value = image[pair * PAIR_BYTES + pair_byte(x, y, z)]
    failed = np.isin(pair, np.asarray(error_pairs, dtype=np.int64))
    return np.where(beyond | failed, 0, value).astype(np.uint8)


def readable_volume(frame):
    # one voxel past every far face for the high corners
    image = dram_image(build_volume(frame.dims, frame.sphere))
    x, y, z = np.meshgrid(*(np.arange(n + 1) for n in frame.dims), indexing="ij")
    return read_voxels(image, frame.dims, frame.error_pairs, x, y, z)


def voxel(frame, x, y, z):
    nx, ny, nz = frame.dims
    if x >= nx or y >= ny or z >= nz:
        return 0
    if pair_index(x >> 3, y >> 2, z >> 2, frame.dims) in frame.error_pairs:
        return 0
    return int(voxel_formula(x, y, z, frame.sphere))


# -----------------------------------------------------------------------------
# Region tables
# -----------------------------------------------------------------------------

def region_tables(volume):
    # min and max indexed [rx, ry, rz]
    size = REGIONS_PER_AXIS * 16 + 1
    padded = np.zeros((size, size, size), dtype=np.uint8)
    nx, ny, nz = volume.shape
    padded[:nx, :ny, :nz] = volume
    low = padded
    high = padded
    for axis in range(3):
        low = _window_reduce(low, axis, np.minimum)
        high = _window_reduce(high, axis, np.maximum)
    return low, high


def _window_reduce(array, axis, reduce):
    moved = np.moveaxis(array, axis, 0)
    body = moved[:-1].reshape((REGIONS_PER_AXIS, 16) + moved.shape[1:])
    blocks = reduce.reduce(body, axis=1)
    blocks = reduce(blocks, moved[16::16])
    return np.moveaxis(blocks, 0, axis)


def region_words(table):
    words = []
    for rz in range(REGIONS_PER_AXIS):
        for ry in range(REGIONS_PER_AXIS):
            word = 0
            for rx in range(REGIONS_PER_AXIS):
                word |= int(table[rx, ry, rz]) << (8 * rx)
            words.append(word)
    return words


def zero_mask(table):
    return [table[i][3] == 0 for i in range(TABLE_ENTRIES)]


def region_is_empty(low, high, mask):
    return all(mask[i] for i in range(low >> 4, ((high + 15) >> 4) + 1))


def empty_regions(low, high, table):
    mask = np.array(zero_mask(table))
    # prefix count of transparent entries turns each range test into one lookup
    prefix = np.concatenate(([0], np.cumsum(mask)))
    first = low.astype(np.int64) >> 4
    last = (high.astype(np.int64) + 15) >> 4
    return (prefix[last + 1] - prefix[first]) == (last - first + 1)


# -----------------------------------------------------------------------------
# Ray setup
# -----------------------------------------------------------------------------

def _ceil_div(a, b):
    return -((-a) // b)


def ray_origins(frame):
    xs = np.tile(np.arange(frame.width, dtype=np.int64), frame.height)
    ys = np.repeat(np.arange(frame.height, dtype=np.int64), frame.width)
    origin = np.asarray(frame.origin, dtype=np.int64)
    u = np.asarray(frame.u, dtype=np.int64)
    v = np.asarray(frame.v, dtype=np.int64)
    return origin[None, :] + xs[:, None] * u[None, :] + ys[:, None] * v[None, :]


def ray_setup(frame):
    # rays in pixel order y*W+x
    p0 = ray_origins(frame)
    rays = len(p0)
    first = np.zeros(rays, dtype=np.int64)
    last = np.full(rays, np.iinfo(np.int64).max, dtype=np.int64)
    miss = np.zeros(rays, dtype=bool)
    for axis in range(3):
        limit = frame.dims[axis] * ONE - 1
        d = frame.step[axis]
        p = p0[:, axis]
        if d > 0:
            low = _ceil_div(-p, d)
            high = (limit - p) // d
        elif d < 0:
            low = _ceil_div(p - limit, -d)
            high = p // -d
        else:
            miss |= (p < 0) | (p > limit)
            continue
        first = np.maximum(first, low)
        last = np.minimum(last, high)
    miss |= first > last
    count = np.where(miss, 0, np.minimum(last - first + 1, MAX_COUNT))
    start = np.where(miss[:, None], 0, p0 + first[:, None] * np.asarray(frame.step, dtype=np.int64))
    return start, count


def ray_setup_scalar(frame, x, y):
    p0 = [frame.origin[a] + x * frame.u[a] + y * frame.v[a] for a in range(3)]
    first, last = 0, None
    for axis in range(3):
        limit = frame.dims[axis] * ONE - 1
        d = frame.step[axis]
        p = p0[axis]
        if d == 0:
            if not 0 <= p <= limit:
                return p0, 0
            continue
        low, high = (_ceil_div(-p, d), (limit - p) // d) if d > 0 else (_ceil_div(p - limit, -d), p // -d)
        first = max(first, low)
        last = high if last is None else min(last, high)
    if first > last:
        return p0, 0
    return [p0[a] + first * frame.step[a] for a in range(3)], min(last - first + 1, MAX_COUNT)


# -----------------------------------------------------------------------------
# Renderer
# -----------------------------------------------------------------------------

def render(frame, skip_empty=True):
    volume = readable_volume(frame)
    low, high = region_tables(build_volume(frame.dims, frame.sphere))
    empty = empty_regions(low, high, frame.table)
    if not skip_empty:
        empty[:] = False

    start, count = ray_setup(frame)
    rays = len(count)
    steps = max(int(count.max()), 1)
    index = np.arange(steps, dtype=np.int64)
    valid = index[None, :] < count[:, None]
    step = np.asarray(frame.step, dtype=np.int64)
    position = start[:, None, :] + index[None, :, None] * step[None, None, :]
    position = np.where(valid[..., None], position, 0)
    limit = np.asarray(frame.dims, dtype=np.int64) * ONE - 1
    assert ((position >= 0) & (position <= limit)).all(), "sample outside the volume"

    # trilinear sample
    whole = position >> FRACTION_BITS
    fraction = (position >> 4) & 255
    corners = [[[volume[whole[..., 0] + dx, whole[..., 1] + dy, whole[..., 2] + dz].astype(np.int64)
                 for dz in (0, 1)] for dy in (0, 1)] for dx in (0, 1)]
    sample = trilinear(corners, fraction[..., 0], fraction[..., 1], fraction[..., 2])

    # classification and widening
    colour = widen(classify(sample, frame.table))
    region = position >> REGION_SHIFT
    in_empty = empty[region[..., 0], region[..., 1], region[..., 2]]
    brick = position >> BRICK_SHIFT

    # front-to-back compositing
    accum = np.zeros((rays, 4), dtype=np.int64)
    ended = np.zeros(rays, dtype=bool)
    composited = np.zeros(rays, dtype=np.int64)
    skipped = np.zeros(rays, dtype=np.int64)
    terminated = np.zeros(rays, dtype=bool)
    brick_exit = np.zeros(rays, dtype=bool)
    for k in range(steps):
        live = valid[:, k] & ~ended
        take = live & ~in_empty[:, k]
        skipped += live & in_empty[:, k]
        weight = ((FULL - accum[:, 3]) * colour[:, k, 3]) >> 12
        weight = np.where(take, weight, 0)
        accum[:, :3] += (weight[:, None] * colour[:, k, :3]) >> 12
        accum[:, 3] += weight
        composited += take
        hit = take & (accum[:, 3] >= frame.threshold)
        more = k + 1 < count
        terminated |= hit & more
        if k + 1 < steps:
            leaves = (brick[:, k] != brick[:, k + 1]).any(axis=1)
            brick_exit |= hit & more & leaves
        ended |= hit

    out = round_out(accum)
    pixels = pack_rgba(out[:, 0], out[:, 1], out[:, 2], out[:, 3]).astype(np.uint32)
    return Result(pixels=pixels, count=count, composited=composited, skipped=skipped,
                  terminated=terminated, brick_exit=brick_exit)


# -----------------------------------------------------------------------------
# Per-sample trace
# -----------------------------------------------------------------------------

def trace_ray(frame, x, y):
    # Voxels come from the formula here and through the pair layout in
    # render(), so the two paths check each other.
    start, count = ray_setup_scalar(frame, x, y)
    low, high = region_tables(build_volume(frame.dims, frame.sphere))
    mask = zero_mask(frame.table)
    accum = (0, 0, 0, 0)
    records = []
    for k in range(count):
        p = [start[a] + k * frame.step[a] for a in range(3)]
        region = tuple(c >> REGION_SHIFT for c in p)
        brick = tuple(c >> BRICK_SHIFT for c in p)
        record = {"k": k, "position": tuple(p), "brick": brick}
        if region_is_empty(int(low[region]), int(high[region]), mask):
            record["empty"] = True
            records.append(record)
            continue
        ix, iy, iz = (c >> FRACTION_BITS for c in p)
        fx, fy, fz = ((c >> 4) & 255 for c in p)
        corners = [[[voxel(frame, ix + dx, iy + dy, iz + dz) for dz in (0, 1)] for dy in (0, 1)]
                   for dx in (0, 1)]
        sample = trilinear(corners, fx, fy, fz)
        rgba8 = classify_scalar(sample, frame.table)
        accum, weight = composite_step(accum, rgba8)
        record.update(empty=False, corners=corners, fraction=(fx, fy, fz), sample=sample,
                      rgba=rgba8, weight=weight, accum=accum)
        records.append(record)
        if accum[3] >= frame.threshold:
            break
    out = tuple(int(round_out(c)) for c in accum)
    return {"start": tuple(start), "count": count, "samples": records, "pixel": pack_rgba(*out)}


def format_trace(frame, x, y):
    trace = trace_ray(frame, x, y)
    lines = ["ray (%d, %d)  start %s  count %d" % (
        x, y, " ".join("%05x" % c for c in trace["start"]), trace["count"])]
    for record in trace["samples"]:
        position = " ".join("%05x" % c for c in record["position"])
        brick = "%2d %2d %2d" % record["brick"]
        if record["empty"]:
            lines.append("%4d  %s  brick %s  skipped" % (record["k"], position, brick))
            continue
        corners = " ".join("%02x" % record["corners"][dx][dy][dz]
                           for dz in (0, 1) for dy in (0, 1) for dx in (0, 1))
        lines.append("%4d  %s  brick %s  corners %s  f %02x %02x %02x  s %02x  rgba %02x %02x %02x %02x"
                     "  w %4d  acc %03x %03x %03x %03x" % (
                         (record["k"], position, brick, corners) + record["fraction"]
                         + (record["sample"],) + record["rgba"] + (record["weight"],) + record["accum"]))
    lines.append("pixel %08x" % trace["pixel"])
    return "\n".join(lines)
