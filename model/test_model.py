#!/usr/bin/env python3
"""Unit tests of the reference model. Run directly or under pytest."""

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pte_model as pm  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def blank_tile():
    return [[0] * pm.TILE_COLS for _ in range(pm.TILE_ROWS)]


def hand_pose(j_shift=0):
    identity = {"r00": 16384, "r01": 0, "r02": 0, "r10": 0, "r11": 16384, "r12": 0,
                "r20": 0, "r21": 0, "r22": 16384}
    # fx = fy = 256 px, cx = 0.5 px, cy = 0.25 px, huber 16 levels, min_depth 0.1
    return pm.pack_pose(dict(identity, t0=0, t1=0, t2=0, fx=16384, fy=16384, cx=32, cy=16,
                             huber=256, min_depth=410, j_shift=j_shift))


def test_table_ends():
    assert pm.recip_table(0) == 65281
    assert pm.recip_table(127) == 32832
    for index in range(128):
        divisor = 257 + 2 * index
        # rounded to nearest, never a tie because the divisor is odd
        assert abs(pm.RECIP_TABLE[index] * divisor - 2 ** 24) * 2 < divisor


def test_reciprocal_accuracy():
    worst = 0.0
    for m in range(1 << 15, 1 << 16):
        n, m_out, index, table, e, r = pm.reciprocal(m << 9)
        assert (n, m_out) == (24, m)
        worst = max(worst, abs(r / 65536.0 - 32768.0 / m))
    assert worst < 2.0 ** -14, worst

    # every depth the perspective unit can see, normalized back
    for z in list(range(8193, 1 << 25, 997)) + [8193, (1 << 25) - 1, 1 << 17]:
        n, m, index, table, e, r = pm.reciprocal(z)
        assert 13 <= n <= 24 and (1 << 15) <= m < (1 << 16)
        assert abs(r * z / 2.0 ** (16 + n) - 1.0) < 2.0 ** -13, z


def test_bank_mapping():
    for local_row in range(pm.BAND_ROWS - 1):
        for col in range(pm.TILE_COLS - 1):
            footprint = [pm.bank_location(local_row + a, col + c) for a in (0, 1) for c in (0, 1)]
            assert sorted(bank for bank, _, _ in footprint) == [0, 1, 2, 3]

    # a tile with every pixel distinct comes back from every lane's banks
    tile = [[(row << 8) | col for col in range(pm.TILE_COLS)] for row in range(pm.TILE_ROWS)]
    engine = pm.Engine()
    engine.load_tile(tile)
    assert engine.fill_position == 0
    for lane, image in enumerate(engine.images):
        for local_row in range(pm.BAND_ROWS):
            for col in range(pm.TILE_COLS):
                assert image.pixel(local_row, col) == tile[pm.BAND_STEP * lane + local_row][col]

    # shared rows are held by both neighbouring lanes, col 254 reads col 255
    for lane in range(pm.LANES - 1):
        shared = pm.BAND_STEP * (lane + 1)
        for col in (0, 254, 255):
            assert engine.images[lane].pixel(15, col) == engine.images[lane + 1].pixel(0, col)
            assert engine.images[lane].pixel(15, col) == tile[shared][col]


def test_hand_worked_point():
    tile = blank_tile()
    tile[32][64] = pm.pack_pixel(100, 10, -4)
    tile[32][65] = pm.pack_pixel(120, 20, 0)
    tile[33][64] = pm.pack_pixel(80, -6, 8)
    tile[33][65] = pm.pack_pixel(200, 2, 2)
    engine = pm.Engine()
    engine.load_tile(tile)
    # kx 0.25, ky 0.125, rho 0.5, iref 100, pw 2
    word = pm.pack_point(2048, 1024, 4096, 100, 2)
    t = pm.trace_point(engine.images[2], word, pm.unpack_pose(hand_pose()))

    expected = {
        "q_x": 32768, "q_y": 16384, "q_z": 131072, "deep": 1, "n": 17, "m": 32768,
        "i": 0, "T": 65281, "e": 32895, "r": 65534, "xn": 1024, "yn": 512, "iz": 2048,
        "u": 1032, "v": 516, "col": 64, "row": 32, "lrow": 2, "ax": 8, "ay": 4, "valid": 1,
        "is": 1880, "gxs": 172, "gys": -4, "res": 280, "inlier": 0, "psi": 256,
        "wh": 234, "sw": 468, "pr": 512, "xx": 256, "yy": 64, "xy": 128,
        "ga": 44032, "gb": -1024,
        "j0": 22016, "j1": -512, "j2": -5440, "j3": -336, "j4": 46752, "j5": -5760,
        "J0": 22016, "J1": -512, "J2": -5440, "J3": -336, "J4": 32767, "J5": -5760,
    }
    for name, value in expected.items():
        assert t[name] == value, (name, t[name], value)

    sums = pm.run_lane(engine.images[2], [word], hand_pose())
    assert pm.to_signed(sums[0], 48) == (22016 * 22016 * 468) >> 8
    assert pm.to_signed(sums[4], 48) == (22016 * 32767 * 468) >> 8
    assert pm.to_signed(sums[25], 48) == 32767 * 512
    assert sums[27] == 512 * 280
    assert sums[28] == 1

    # j_shift 1 halves every term with rounding, and nothing saturates
    t = pm.trace_point(engine.images[2], word, pm.unpack_pose(hand_pose(j_shift=1)))
    assert [t["J%d" % k] for k in range(6)] == [11008, -256, -2720, -168, 23376, -2880]

    # the same point seen from lane 1 is below its band
    t = pm.trace_point(engine.images[1], word, pm.unpack_pose(hand_pose()))
    assert t["lrow"] == 17 and t["valid"] == 0


def test_point_discard():
    tile = blank_tile()
    word = pm.pack_point(2048, 1024, 4096, 100, 2)
    other = pm.pack_point(2048, 1024, 4096, 0, 63)
    engine = pm.Engine()
    engine.load_tile(tile)
    for _ in range(pm.LANE_POINTS):
        assert engine.push_point(2, word)
    assert engine.point_overflow == 0
    assert not engine.push_point(2, other)
    assert engine.point_overflow == 1
    assert len(engine.points[2]) == pm.LANE_POINTS
    assert engine.push_point(3, other)
    assert engine.points[2][-1] == word

    full = engine.start(hand_pose())
    reference = pm.run_iteration(tile, [[], [], [word] * 512, [other]] + [[]] * 4, hand_pose())
    assert full == reference
    assert pm.run_iteration(tile, [[], [], [word] * 513, [other]] + [[]] * 4,
                            hand_pose()) == reference

    engine.clear_points()
    assert engine.point_overflow == 0 and engine.points[2] == []


def test_sum_widths():
    # a lane sum wraps at 48 bits
    assert pm.wrap_sum((1 << 47) - 1) == 0x7FFFFFFFFFFF
    assert pm.to_signed(pm.wrap_sum(1 << 47), 48) == -(1 << 47)
    assert pm.wrap_sum(-1) == 0xFFFFFFFFFFFF
    assert pm.to_signed(pm.wrap_sum((1 << 48) + 5), 48) == 5

    # eight lanes at either end fit the 51-bit tree and come out sign-extended
    top = [[0x7FFFFFFFFFFF] * pm.RESULT_WORDS] * pm.LANES
    assert pm.reduce_lanes(top)[0] == 8 * ((1 << 47) - 1) == 0x0003FFFFFFFFFFF8
    bottom = [[0x800000000000] * pm.RESULT_WORDS] * pm.LANES
    assert pm.reduce_lanes(bottom)[0] == 0xFFFC000000000000
    mixed = [[0x7FFFFFFFFFFF] * pm.RESULT_WORDS] * 4 + [[0xFFFFFFFFFFFF] * pm.RESULT_WORDS] * 4
    assert pm.reduce_lanes(mixed)[0] == 4 * ((1 << 47) - 1) - 4

    # a 48-bit total would have wrapped here, the 51-bit one does not
    lanes = [[0x600000000000] * pm.RESULT_WORDS] * pm.LANES
    total = pm.reduce_lanes(lanes)[0]
    assert total == 8 * 0x600000000000
    assert pm.to_signed(total & ((1 << 48) - 1), 48) != total


def test_count_fields():
    sums = [0] * pm.RESULT_WORDS
    pm.accumulate(sums, {"valid": 0})
    pm.accumulate(sums, {"valid": 0})
    assert sums[28] == 2 << 24


def test_small_case():
    directory = os.path.join(CASES, "small")
    case = pm.Case(directory)
    assert case.results() == case.expect


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            print("pass %s" % name)
    print("%d tests, %d failed" % (len(tests), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
