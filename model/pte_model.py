#!/usr/bin/env python3
"""Bit-exact reference model of the pose-tracking engine.

The lane arithmetic follows doc/arithmetic.rst and the transfers follow
doc/interface.rst. Every value is a plain Python integer.
"""

import argparse
import os
import sys

LANES = 8
LANE_POINTS = 512
TILE_ROWS = 121
TILE_COLS = 256
TILE_BEATS = 64
TILE_FILL_BEATS = TILE_ROWS * TILE_BEATS
BAND_STEP = 15
BAND_ROWS = 16
BANK_WORDS = 256
SUM_WIDTH = 48
RESULT_WIDTH = 51
RESULT_WORDS = 29
POSE_FIELD_COUNT = 19

POSE_FIELDS = (
    "r00", "r01", "r02", "r10", "r11", "r12", "r20", "r21", "r22",
    "t0", "t1", "t2",
    "fx", "fy", "cx", "cy",
    "huber", "min_depth", "j_shift",
)
SIGNED_POSE_FIELDS = {
    "r00", "r01", "r02", "r10", "r11", "r12", "r20", "r21", "r22",
    "t0", "t1", "t2", "cx", "cy",
}

HESSIAN_PAIRS = tuple((a, b) for a in range(6) for b in range(a, 6))
WORD_NAMES = tuple("H%d%d" % pair for pair in HESSIAN_PAIRS) + tuple(
    "g%d" % a for a in range(6)) + ("energy", "count")

TRACE_NAMES = (
    "q_x", "q_y", "q_z", "deep", "z", "n", "m", "i", "T", "e", "r",
    "xn", "yn", "iz", "ox", "oy", "oz", "u", "v", "ou", "ov",
    "col", "row", "lrow", "ax", "ay", "valid",
    "is", "gxs", "gys", "res", "inlier", "psi", "wh", "sw", "pr",
    "xx", "yy", "xy", "ga", "gb",
    "j0", "j1", "j2", "j3", "j4", "j5",
    "J0", "J1", "J2", "J3", "J4", "J5",
)

OUTLIER_COUNT = 1 << 24


# integer helpers

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, low, high):
    if value < low:
        return low, 1
    if value > high:
        return high, 1
    return value, 0


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


# field packing

def pack_pixel(intensity, gx, gy):
    return ((to_unsigned(gy, 11) << 21) | (to_unsigned(gx, 11) << 10)
            | to_unsigned(intensity, 10))


def unpack_pixel(word):
    return word & 0x3FF, to_signed(word >> 10, 11), to_signed(word >> 21, 11)


def pack_point(kx, ky, rho, iref, pw):
    return ((to_unsigned(pw, 6) << 58) | (to_unsigned(iref, 10) << 48)
            | (to_unsigned(rho, 16) << 32) | (to_unsigned(ky, 16) << 16)
            | to_unsigned(kx, 16))


def unpack_point(word):
    return {
        "kx": to_signed(word, 16),
        "ky": to_signed(word >> 16, 16),
        "rho": (word >> 32) & 0xFFFF,
        "iref": (word >> 48) & 0x3FF,
        "pw": (word >> 58) & 0x3F,
    }


def pack_pose(values):
    """Turn a dict of field values (signed where the format is) into the 19 register fields."""
    fields = []
    for name in POSE_FIELDS:
        value = values[name]
        if name == "j_shift":
            value &= 15
        fields.append(to_unsigned(value, 16))
    return fields


def unpack_pose(fields):
    if len(fields) != POSE_FIELD_COUNT:
        raise ValueError("a pose record has %d fields" % POSE_FIELD_COUNT)
    pose = {}
    for name, raw in zip(POSE_FIELDS, fields):
        raw &= 0xFFFF
        if name in SIGNED_POSE_FIELDS:
            pose[name] = to_signed(raw, 16)
        elif name == "j_shift":
            pose[name] = raw & 15
        else:
            pose[name] = raw
    return pose


# reciprocal

def recip_table(index):
    return (2 ** 25 + 257 + 2 * index) // (2 * (257 + 2 * index))


RECIP_TABLE = tuple(recip_table(index) for index in range(128))


def reciprocal(z):
    n = z.bit_length() - 1
    m = (z << (24 - n)) >> 9
    index = (m >> 8) & 127
    table = RECIP_TABLE[index]
    e = ((1 << 32) - m * table) >> 16
    r = (table * e) >> 15
    return n, m, index, table, e, r


# image banks of one lane

def bank_location(local_row, col):
    bank = 2 * (local_row & 1) + (col & 1)
    address = ((local_row >> 1) << 5) | (col >> 3)
    slot = (col >> 1) & 3
    return bank, address, slot


class LaneImage:
    """The four 256x128 image banks of one lane and its beat pairing register."""

    def __init__(self, lane_id):
        self.lane_id = lane_id
        self.banks = [[0] * BANK_WORDS for _ in range(4)]
        self.even_beat = 0
        self.waiting = None

    def take_fill(self, row, beat, data):
        local_row = row - BAND_STEP * self.lane_id
        if not 0 <= local_row < BAND_ROWS:
            return
        address = ((local_row >> 1) << 5) | (beat >> 1)
        parity = local_row & 1
        if beat & 1 == 0:
            self.even_beat = data
            self.waiting = (parity, address)
            return
        self.waiting = None

        # pixels 0..7 are columns 8k..8k+7 of the beat pair
        pixels = [(self.even_beat >> (32 * k)) & 0xFFFFFFFF for k in range(4)]
        pixels += [(data >> (32 * k)) & 0xFFFFFFFF for k in range(4)]
        even_word = 0
        odd_word = 0
        for slot in range(4):
            even_word |= pixels[2 * slot] << (32 * slot)
            odd_word |= pixels[2 * slot + 1] << (32 * slot)
        self.banks[2 * parity][address] = even_word
        self.banks[2 * parity + 1][address] = odd_word

    def flush(self):
        """Write an even beat whose odd beat has not come, keeping the odd beat's half of each word."""
        if self.waiting is None:
            return
        parity, address = self.waiting
        self.waiting = None
        pixels = [(self.even_beat >> (32 * k)) & 0xFFFFFFFF for k in range(4)]
        low = (1 << 64) - 1
        for column in range(2):
            half = pixels[column] | (pixels[column + 2] << 32)
            bank = self.banks[2 * parity + column]
            bank[address] = (bank[address] & ~low) | half

    def pixel(self, local_row, col):
        bank, address, slot = bank_location(local_row, col)
        return (self.banks[bank][address] >> (32 * slot)) & 0xFFFFFFFF


# lane datapath

def trace_point(image, point_word, pose):
    """Run one point through the lane datapath and return every named value."""
    point = unpack_point(point_word)
    kx, ky, rho = point["kx"], point["ky"], point["rho"]
    iref, pw = point["iref"], point["pw"]
    t = {}

    # projection
    rotation = [[pose["r%d%d" % (j, k)] for k in range(3)] for j in range(3)]
    translation = [pose["t0"], pose["t1"], pose["t2"]]
    q = []
    for j in range(3):
        acc = (rotation[j][0] * kx + rotation[j][1] * ky + (rotation[j][2] << 13)
               + ((rho * translation[j]) << 2))
        q.append(rnd(acc, 10))
    t["q_x"], t["q_y"], t["q_z"] = q

    # depth test and reciprocal
    zmin = max(pose["min_depth"], 256)
    deep = 1 if q[2] > (zmin << 5) else 0
    z = q[2] if deep else 1 << 17
    n, m, index, table, e, r = reciprocal(z)
    t.update(deep=deep, z=z, n=n, m=m, i=index, T=table, e=e, r=r)

    xn, ox = sat(rnd(q[0] * r, n + 4), -32768, 32767)
    yn, oy = sat(rnd(q[1] * r, n + 4), -32768, 32767)
    iz, oz = sat(rnd(rho * r, n), 0, 65535)
    t.update(xn=xn, yn=yn, iz=iz, ox=ox, oy=oy, oz=oz)

    # pixel coordinates and band test
    u, ou = sat(rnd(pose["fx"] * xn + (pose["cx"] << 12), 14), -32768, 32767)
    v, ov = sat(rnd(pose["fy"] * yn + (pose["cy"] << 12), 14), -32768, 32767)
    col, ax = u >> 4, u & 15
    row, ay = v >> 4, v & 15
    lrow = row - BAND_STEP * image.lane_id
    valid = int(deep and not (ox or oy or oz or ou or ov)
                and 0 <= col <= 254 and 0 <= lrow <= 14)
    t.update(u=u, v=v, ou=ou, ov=ov, col=col, row=row, lrow=lrow, ax=ax, ay=ay,
             valid=valid)
    if not valid:
        return t

    # bilinear sample
    footprint = (
        (image.pixel(lrow, col), (16 - ax) * (16 - ay)),
        (image.pixel(lrow, col + 1), ax * (16 - ay)),
        (image.pixel(lrow + 1, col), (16 - ax) * ay),
        (image.pixel(lrow + 1, col + 1), ax * ay),
    )
    sum_i = sum_gx = sum_gy = 0
    for word, weight in footprint:
        intensity, gx, gy = unpack_pixel(word)
        sum_i += intensity * weight
        sum_gx += gx * weight
        sum_gy += gy * weight
    sample = rnd(sum_i, 4)
    gxs = rnd(sum_gx, 4)
    gys = rnd(sum_gy, 4)
    t.update({"is": sample, "gxs": gxs, "gys": gys})

    # residual and huber weight
    huber = pose["huber"]
    res = sample - (iref << 4)
    mag = abs(res)
    inlier = 1 if mag <= huber else 0
    if inlier:
        psi = res
        wh = 256
    else:
        psi = -huber if res < 0 else huber
        wh = (256 * huber) // mag
    t.update(res=res, inlier=inlier, psi=psi, wh=wh, sw=pw * wh, pr=pw * psi)

    # jacobian
    xx = rnd(xn * xn, 12)
    yy = rnd(yn * yn, 12)
    xy = rnd(xn * yn, 12)
    ga = rnd(pose["fx"] * gxs, 6)
    gb = rnd(pose["fy"] * gys, 6)
    j = [
        rnd(ga * iz, 12),
        rnd(gb * iz, 12),
        -rnd((rnd(ga * xn, 12) + rnd(gb * yn, 12)) * iz, 12),
        -(rnd(ga * xy, 12) + rnd(gb * (4096 + yy), 12)),
        rnd(ga * (4096 + xx), 12) + rnd(gb * xy, 12),
        rnd(gb * xn, 12) - rnd(ga * yn, 12),
    ]
    t.update(xx=xx, yy=yy, xy=xy, ga=ga, gb=gb)
    for k in range(6):
        t["j%d" % k] = j[k]
        t["J%d" % k] = sat(rnd(j[k], pose["j_shift"]), -32768, 32767)[0]
    return t


def accumulate(sums, t):
    """Add one traced point into a lane's 29 sums (unbounded, wrapped later)."""
    if not t["valid"]:
        sums[28] += OUTLIER_COUNT
        return
    jac = [t["J%d" % k] for k in range(6)]
    for word, (a, b) in enumerate(HESSIAN_PAIRS):
        sums[word] += (jac[a] * jac[b] * t["sw"]) >> 8
    for a in range(6):
        sums[21 + a] += jac[a] * t["pr"]
    sums[27] += t["pr"] * t["res"]
    sums[28] += 1


def wrap_sum(value):
    return to_unsigned(value, SUM_WIDTH)


def run_lane(image, points, pose_fields):
    """Return the 29 lane sums, each a 48-bit two's-complement pattern."""
    pose = unpack_pose(pose_fields)
    sums = [0] * RESULT_WORDS
    for word in points:
        accumulate(sums, trace_point(image, word, pose))
    return [wrap_sum(value) for value in sums]


def reduce_lanes(lane_sums):
    """Add the lanes' 48-bit sums in a 51-bit tree and sign-extend to 64 bits."""
    words = []
    for index in range(RESULT_WORDS):
        total = sum(to_signed(sums[index], SUM_WIDTH) for sums in lane_sums)
        words.append(to_unsigned(to_signed(total, RESULT_WIDTH), 64))
    return words


# transaction-level engine

class Engine:
    def __init__(self):
        self.images = [LaneImage(lane) for lane in range(LANES)]
        self.points = [[] for _ in range(LANES)]
        self.fill_position = 0
        self.point_overflow = 0

    def flush_even_beats(self):
        for image in self.images:
            image.flush()

    def fill_restart(self):
        self.flush_even_beats()
        self.fill_position = 0

    def fill_beat(self, data):
        row, beat = divmod(self.fill_position, TILE_BEATS)
        for image in self.images:
            image.take_fill(row, beat, data)
        self.fill_position = (self.fill_position + 1) % TILE_FILL_BEATS

    def load_tile(self, tile_pixels):
        for data in tile_beats(tile_pixels):
            self.fill_beat(data)

    def clear_points(self):
        self.flush_even_beats()
        self.points = [[] for _ in range(LANES)]
        self.point_overflow = 0

    def push_point(self, lane, word):
        if len(self.points[lane]) >= LANE_POINTS:
            self.point_overflow = 1
            return False
        self.points[lane].append(word)
        return True

    def lane_sums(self, pose_fields):
        return [run_lane(self.images[lane], self.points[lane], pose_fields)
                for lane in range(LANES)]

    def start(self, pose_fields):
        self.flush_even_beats()
        return reduce_lanes(self.lane_sums(pose_fields))


def tile_beats(tile_pixels):
    """Yield the 7,744 fill beats of a tile given as 121 rows of 256 pixel words."""
    if len(tile_pixels) != TILE_ROWS:
        raise ValueError("a tile has %d rows" % TILE_ROWS)
    for row in tile_pixels:
        if len(row) != TILE_COLS:
            raise ValueError("a tile row has %d columns" % TILE_COLS)
        for beat in range(TILE_BEATS):
            data = 0
            for k in range(4):
                data |= (row[4 * beat + k] & 0xFFFFFFFF) << (32 * k)
            yield data


def beats_to_tiles(beats):
    if len(beats) % TILE_FILL_BEATS:
        raise ValueError("fill beats are not a whole number of tiles")
    tiles = []
    for base in range(0, len(beats), TILE_FILL_BEATS):
        rows = []
        for row in range(TILE_ROWS):
            pixels = []
            for beat in range(TILE_BEATS):
                data = beats[base + row * TILE_BEATS + beat]
                pixels += [(data >> (32 * k)) & 0xFFFFFFFF for k in range(4)]
            rows.append(pixels)
        tiles.append(rows)
    return tiles


def run_iteration(tile_pixels, lane_points, pose_fields):
    """One iteration on a fresh engine: lane_points holds one list of point words per lane."""
    engine = Engine()
    engine.load_tile(tile_pixels)
    for lane, words in enumerate(lane_points):
        for word in words:
            engine.push_point(lane, word)
    return engine.start(pose_fields)


# test case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            values.append(int(line, 16))
    return values


class Case:
    def __init__(self, directory):
        self.directory = directory
        sizes = read_hex(os.path.join(directory, "sizes.hex"))
        self.point_count, self.iterations = sizes[0], sizes[1]
        self.tile_count = sizes[2] if len(sizes) > 2 else 1
        self.tiles = beats_to_tiles(read_hex(os.path.join(directory, "tile.hex")))
        entries = read_hex(os.path.join(directory, "points.hex"))
        self.points = [(entry >> 64, entry & ((1 << 64) - 1)) for entry in entries]
        poses = read_hex(os.path.join(directory, "poses.hex"))
        self.poses = [poses[k:k + POSE_FIELD_COUNT]
                      for k in range(0, len(poses), POSE_FIELD_COUNT)]
        expect = read_hex(os.path.join(directory, "expect.hex"))
        self.expect = [expect[k:k + RESULT_WORDS]
                       for k in range(0, len(expect), RESULT_WORDS)]
        if len(self.tiles) != self.tile_count:
            raise ValueError("tile.hex holds %d tiles, sizes.hex says %d"
                             % (len(self.tiles), self.tile_count))
        if len(self.points) != self.point_count:
            raise ValueError("points.hex holds %d points, sizes.hex says %d"
                             % (len(self.points), self.point_count))
        if len(self.poses) != self.iterations or len(self.expect) != self.iterations:
            raise ValueError("poses.hex or expect.hex does not match the iteration count")

        # every lane's own sums in the first iteration, where the case has them
        self.lane_sums = None
        lanes_path = os.path.join(directory, "lanes.hex")
        if os.path.exists(lanes_path):
            sums = read_hex(lanes_path)
            if len(sums) != LANES * RESULT_WORDS:
                raise ValueError("lanes.hex holds %d sums, not %d" % (len(sums), LANES * RESULT_WORDS))
            self.lane_sums = [sums[k:k + RESULT_WORDS] for k in range(0, len(sums), RESULT_WORDS)]

    def engine_at(self, iteration):
        """Engine state just before the given iteration (numbered from 1)."""
        if not 1 <= iteration <= self.iterations:
            raise ValueError("iteration %d is not in 1..%d" % (iteration, self.iterations))
        engine = Engine()
        tile = self.tiles[min(iteration, self.tile_count) - 1]
        engine.load_tile(tile)
        for lane, word in self.points:
            engine.push_point(lane, word)
        return engine

    def results(self):
        engine = Engine()
        for lane, word in self.points:
            engine.push_point(lane, word)
        words = []
        for iteration in range(1, self.iterations + 1):
            if iteration <= self.tile_count:
                engine.load_tile(self.tiles[iteration - 1])
            words.append(engine.start(self.poses[iteration - 1]))
        return words


# command line

def command_trace(args):
    case = Case(args.case)
    engine = case.engine_at(args.iteration)
    pose = unpack_pose(case.poses[args.iteration - 1])
    points = engine.points[args.lane]
    indices = range(len(points)) if args.point is None else [args.point]
    for index in indices:
        values = trace_point(engine.images[args.lane], points[index], pose)
        fields = ["lane=%d" % args.lane, "point=%d" % index]
        fields += ["%s=%d" % (name, values[name]) for name in TRACE_NAMES if name in values]
        print(" ".join(fields))
    return 0


def command_lanesums(args):
    case = Case(args.case)
    engine = case.engine_at(args.iteration)
    for lane, sums in enumerate(engine.lane_sums(case.poses[args.iteration - 1])):
        print("lane %d %s" % (lane, " ".join("%012x" % value for value in sums)))
    return 0


def command_check(args):
    case = Case(args.case)
    failures = 0
    for iteration, (got, want) in enumerate(zip(case.results(), case.expect), 1):
        for index, (value, expected) in enumerate(zip(got, want)):
            if value != expected:
                failures += 1
                print("iteration %d word %d (%s): model %016x, expect.hex %016x"
                      % (iteration, index, WORD_NAMES[index], value, expected))
    if case.lane_sums is not None:
        model_sums = case.engine_at(1).lane_sums(case.poses[0])
        for lane, (got, want) in enumerate(zip(model_sums, case.lane_sums)):
            for index, (value, expected) in enumerate(zip(got, want)):
                if value != expected:
                    failures += 1
                    print("lane %d word %d (%s): model %012x, lanes.hex %012x"
                          % (lane, index, WORD_NAMES[index], value, expected))
    print("%s: %d iterations, %d mismatches" % (args.case, case.iterations, failures))
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="reference model of the pose-tracking engine")
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="print every intermediate value of a lane's points")
    trace.add_argument("case")
    trace.add_argument("--lane", type=int, required=True, choices=range(LANES))
    trace.add_argument("--point", type=int, help="index in the lane's store, from 0")
    trace.add_argument("--iteration", type=int, default=1, help="from 1")
    trace.set_defaults(handler=command_trace)

    lanesums = commands.add_parser("lanesums", help="print the 29 48-bit sums of every lane")
    lanesums.add_argument("case")
    lanesums.add_argument("--iteration", type=int, default=1, help="from 1")
    lanesums.set_defaults(handler=command_lanesums)

    check = commands.add_parser("check", help="recompute expect.hex and compare")
    check.add_argument("case")
    check.set_defaults(handler=command_check)

    args = parser.parse_args(argv)
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
