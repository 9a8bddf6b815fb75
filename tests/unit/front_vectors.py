#!/usr/bin/env python3
"""Vector files for the projection and perspective unit benches.

Every expected value comes from the reference model's trace of a point. The
inputs are either a test case's points and poses or points and poses drawn at
random with a seed, weighted toward the depth threshold, the saturation
limits and the edges of the band.
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import pte_model as model


def hex_field(value, width):
    return format(value & ((1 << width) - 1), "x")


def project_pose_line(fields):
    return "P " + " ".join(hex_field(value, 16) for value in fields[:12])


def perspective_pose_line(pose, lane):
    values = [pose["fx"], pose["fy"], pose["cx"], pose["cy"], pose["min_depth"]]
    return "P " + " ".join(hex_field(value, 16) for value in values) + " " + hex_field(lane, 3)


def project_point_line(point, trace):
    inputs = [(point["kx"], 16), (point["ky"], 16), (point["rho"], 16), (point["iref"], 10), (point["pw"], 6)]
    outputs = [(trace["q_x"], 26), (trace["q_y"], 26), (trace["q_z"], 26)]
    return "V " + " ".join(hex_field(value, width) for value, width in inputs + outputs)


def perspective_point_line(point, trace):
    inputs = [(trace["q_x"], 26), (trace["q_y"], 26), (trace["q_z"], 26), (point["rho"], 16),
              (point["iref"], 10), (point["pw"], 6)]
    outputs = [(trace["valid"], 1), (trace["xn"], 16), (trace["yn"], 16), (trace["iz"], 16),
               (trace["col"], 8), (trace["lrow"], 4), (trace["ax"], 4), (trace["ay"], 4)]
    return "V " + " ".join(hex_field(value, width) for value, width in inputs + outputs)


def write_group(project, perspective, fields, lane, words):
    pose = model.unpack_pose(fields)
    image = model.LaneImage(lane)
    project.append(project_pose_line(fields))
    perspective.append(perspective_pose_line(pose, lane))
    for word in words:
        point = model.unpack_point(word)
        trace = model.trace_point(image, word, pose)
        project.append(project_point_line(point, trace))
        perspective.append(perspective_point_line(point, trace))


# groups from a test case

def case_groups(directory):
    case = model.Case(directory)
    for iteration in range(1, case.iterations + 1):
        engine = case.engine_at(iteration)
        fields = case.poses[iteration - 1]
        for lane in range(model.LANES):
            if engine.points[lane]:
                yield fields, lane, engine.points[lane]


# random groups

def signed16(rng):
    return rng.randrange(-32768, 32768)


def small_rotation(rng, angle):
    a, b, c = (rng.uniform(-angle, angle) for _ in range(3))
    ca, sa, cb, sb, cc, sc = math.cos(a), math.sin(a), math.cos(b), math.sin(b), math.cos(c), math.sin(c)
    matrix = [[cb * cc, -cb * sc, sb],
              [sa * sb * cc + ca * sc, -sa * sb * sc + ca * cc, -sa * cb],
              [-ca * sb * cc + sa * sc, ca * sb * sc + sa * cc, ca * cb]]
    return [max(-32768, min(32767, round(matrix[j][k] * 16384))) for j in range(3) for k in range(3)]


def random_pose(rng, kind, lane):
    values = {"huber": rng.randrange(65536), "j_shift": rng.randrange(16)}
    if kind == "extreme":
        rotation = [rng.choice([-32768, 32767, 0, -1]) for _ in range(9)]
        translation = [rng.choice([-32768, 32767, 0]) for _ in range(3)]
    elif kind == "wild":
        rotation = [signed16(rng) for _ in range(9)]
        translation = [signed16(rng) for _ in range(3)]
    elif kind == "scene":
        rotation = small_rotation(rng, 0.04)
        translation = [rng.randrange(-300, 300) for _ in range(3)]
    else:
        rotation = small_rotation(rng, 0.4)
        translation = [rng.randrange(-3000, 3000) for _ in range(3)]
    for index, name in enumerate(model.POSE_FIELDS[:9]):
        values[name] = rotation[index]
    for index in range(3):
        values["t%d" % index] = translation[index]
    realistic = kind in ("scene", "threshold")
    values["fx"] = rng.randrange(150 << 6, 700 << 6) if realistic else rng.choice([rng.randrange(65536), 0, 65535])
    values["fy"] = values["fx"] if realistic and rng.random() < 0.5 else (
        rng.randrange(150 << 6, 700 << 6) if realistic else rng.randrange(65536))
    values["cx"] = rng.randrange(60 << 6, 200 << 6) if realistic else signed16(rng)
    values["cy"] = rng.randrange((15 * lane - 8) << 6, (15 * lane + 24) << 6) if realistic else signed16(rng)
    if kind == "scene":
        values["min_depth"] = rng.choice([0, 256, 257, 1000, rng.randrange(3000)])
    else:
        values["min_depth"] = rng.choice([0, 255, 256, 257, rng.randrange(8192), rng.randrange(65536)])
    return values


def random_point(rng, kind):
    if kind == "scene":
        kx, ky = rng.randrange(-3000, 3000), rng.randrange(-600, 600)
        rho = rng.randrange(400, 20000)
    elif rng.random() < 0.3:
        kx, ky = rng.choice([-32768, 32767, 0, 1, -1]), rng.choice([-32768, 32767, 0, 1, -1])
        rho = rng.choice([0, 1, 65535, 32768])
    else:
        kx, ky, rho = signed16(rng), signed16(rng), rng.randrange(65536)
    return model.pack_point(kx, ky, rho, rng.randrange(1024), rng.randrange(64))


def threshold_group(rng, lane):
    # q_z = 8 * r22 + rnd(4 * rho * t2, 10) lands next to zmin << 5 when r20 = r21 = 0
    values = random_pose(rng, "threshold", lane)
    values["min_depth"] = rng.choice([0, 256, 300, rng.randrange(257, 8000)])
    zmin = max(values["min_depth"], 256)
    values["r20"], values["r21"] = 0, 0
    values["r22"] = 4 * zmin
    values["t2"] = rng.choice([256, -256, 128, 0])
    words = []
    for rho in (0, 1, 2, 3, 4, 255, 256, 257, 20000, 65535):
        words.append(model.pack_point(rng.randrange(-3000, 3000), rng.randrange(-3000, 3000), rho,
                                      rng.randrange(1024), rng.randrange(64)))
    return values, words


def random_groups(seed, count, size):
    rng = random.Random(seed)
    kinds = ("scene", "scene", "scene", "wild", "extreme", "threshold")
    for index in range(count):
        kind = kinds[index % len(kinds)]
        lane = rng.randrange(model.LANES)
        if kind == "threshold":
            values, words = threshold_group(rng, lane)
        else:
            values = random_pose(rng, kind, lane)
            words = [random_point(rng, kind) for _ in range(size)]
        yield model.pack_pose(values), lane, words


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", action="append", default=[], help="test case folder, repeatable")
    parser.add_argument("--seed", type=int, action="append", default=[], help="random groups from this seed, repeatable")
    parser.add_argument("--groups", type=int, default=120)
    parser.add_argument("--points", type=int, default=100)
    parser.add_argument("--project", required=True, help="projection vector file to write")
    parser.add_argument("--perspective", required=True, help="perspective vector file to write")
    args = parser.parse_args()

    project, perspective = [], []
    for directory in args.case:
        for fields, lane, words in case_groups(directory):
            write_group(project, perspective, fields, lane, words)
    for seed in args.seed:
        for fields, lane, words in random_groups(seed, args.groups, args.points):
            write_group(project, perspective, fields, lane, words)
    if len(project) == 0:
        parser.error("no case and no seed given")

    with open(args.project, "w") as handle:
        handle.write("\n".join(project) + "\n")
    with open(args.perspective, "w") as handle:
        handle.write("\n".join(perspective) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
