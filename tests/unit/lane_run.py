#!/usr/bin/env python3
"""Run the lane bench in Verilator against the reference model's per-lane sums."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LANES = 8
LANE_POINTS = 512
FIELDS = 19
WORDS = 29

LANE_RTL = [
    "rtl/pte_pkg.sv",
    "rtl/pte_mult_shared.sv",
    "rtl/pte_clock_gate.sv",
    "rtl/pte_sram_256x128.sv",
    "rtl/pte_sram_256x64.sv",
    "rtl/pte_lane_rx.sv",
    "rtl/pte_point_store.sv",
    "rtl/pte_issue.sv",
    "rtl/pte_project.sv",
    "rtl/pte_perspective.sv",
    "rtl/pte_sampler.sv",
    "rtl/pte_residual.sv",
    "rtl/pte_jacobian.sv",
    "rtl/pte_accumulate.sv",
    "rtl/pte_lane.sv",
]
MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv"]
BENCHES = {
    "lane": ["tests/unit/lane_tb.sv"],
    "fakeram": ["tests/unit/fakeram_tb.sv"],
}


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def cell_models():
    # the clock gate simulates with the kit's own cell model
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        sys.exit("FLOW_HOME is not set, so the kit's clock gate model cannot be found")
    path = os.path.join(flow, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    if not os.path.isfile(path):
        sys.exit("missing " + path)
    return [path]


def build(bench, work, jobs, package):
    sources = [os.path.join(ROOT, name) for name in BENCHES[bench] + MODELS]
    if bench == "lane":
        sources += [os.path.join(ROOT, name) for name in LANE_RTL] + cell_models()
        if package:
            sources[sources.index(os.path.join(ROOT, "rtl/pte_pkg.sv"))] = os.path.abspath(package)
    binary = os.path.join(work, "obj", bench + "_tb")
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Werror-USERERROR", "-Wno-lint", "-Wno-style",
        "--timescale", "1ns/1ps", "--top-module", bench + "_tb",
        "-j", str(jobs), "--Mdir", os.path.join(work, "obj"), "-o", bench + "_tb",
    ] + sources
    log = os.path.join(work, bench + "_build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("Verilator build failed, see " + log)
    return binary


def lane_sums(case, iteration, lane):
    output = subprocess.run(
        [sys.executable, os.path.join(ROOT, "model/pte_model.py"), "lanesums", case,
         "--iteration", str(iteration)],
        check=True, capture_output=True, text=True).stdout
    for line in output.splitlines():
        fields = line.split()
        if fields[:2] == ["lane", str(lane)]:
            return [int(value, 16) for value in fields[2:]]
    sys.exit("the model printed no sums for lane %d" % lane)


def prepare(case, lane, directory, corrupt):
    os.makedirs(directory, exist_ok=True)
    sizes = read_hex(os.path.join(case, "sizes.hex"))
    iterations = sizes[1]
    tiles = sizes[2] if len(sizes) > 2 else 1
    beats = read_hex(os.path.join(case, "tile.hex"))
    points = [entry & ((1 << 64) - 1) for entry in read_hex(os.path.join(case, "points.hex"))
              if entry >> 64 == lane][:LANE_POINTS]
    poses = read_hex(os.path.join(case, "poses.hex"))
    expect = []
    for iteration in range(1, iterations + 1):
        expect += lane_sums(case, iteration, lane)
    if corrupt:
        expect[0] ^= 1
    write_hex(os.path.join(directory, "tile.hex"), beats, 32)
    write_hex(os.path.join(directory, "points.hex"), points, 16)
    write_hex(os.path.join(directory, "pose.hex"), poses[:iterations * FIELDS], 4)
    write_hex(os.path.join(directory, "expect.hex"), expect, 12)
    return ["+dir=" + directory, "+lane=%d" % lane, "+tiles=%d" % tiles,
            "+points=%d" % len(points), "+iterations=%d" % iterations]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bench", choices=sorted(BENCHES))
    parser.add_argument("--case", default="small", help="a folder under tests/cases")
    parser.add_argument("--lane", type=int, action="append", choices=range(LANES),
                        help="repeat for several lanes; all eight when absent")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/back/unit"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--package", help="a copy of rtl/pte_pkg.sv to build with, for another sizing")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of the expected sums, to see the bench fail")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    binary = build(args.bench, work, args.jobs, args.package)

    runs = []
    if args.bench == "lane":
        case = os.path.join(ROOT, "tests/cases", args.case)
        for lane in args.lane or range(LANES):
            directory = os.path.join(work, "%s_lane%d" % (args.case, lane))
            runs.append(("%s lane %d" % (args.case, lane), prepare(case, lane, directory, args.corrupt)))
    else:
        runs.append((args.bench, []))

    passed = 0
    failed = 0
    for name, plusargs in runs:
        result = subprocess.run([binary] + plusargs, capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
        ok = result.returncode == 0 and "1 passed, 0 failed" in lines
        print("%s: %s" % (name, "pass" if ok else "FAIL"))
        for line in lines:
            if line != "1 passed, 0 failed" and line != "0 passed, 1 failed":
                print("  " + line)
        if result.stderr.strip():
            print("  " + result.stderr.strip().replace("\n", "\n  "))
        passed += ok
        failed += not ok
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
