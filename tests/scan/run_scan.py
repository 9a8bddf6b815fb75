#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of the placed lane in Verilator."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHAINS = 8
MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv"]
VTS = ["R", "L", "SL"]


def fail(message):
    print("SCAN FAIL " + message)
    sys.exit(1)


def read_chains(path):
    if not os.path.isfile(path):
        fail("missing chain list " + path)
    positions = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, _ = line.split(None, 2)
            positions.setdefault(int(chain), []).append(int(position))
    if sorted(positions) != list(range(CHAINS)):
        fail("%s lists chains %s, not 0 to %d" % (path, sorted(positions), CHAINS - 1))
    lengths = []
    for chain in range(CHAINS):
        if sorted(positions[chain]) != list(range(len(positions[chain]))):
            fail("chain %d positions in %s are not 0 to %d" % (chain, path, len(positions[chain]) - 1))
        lengths.append(len(positions[chain]))
    return lengths


# The kit ships behavioral models for the RVT cells only. The LVT and SLVT cells share their
# function, so each model file is copied under the other suffixes, and the primitives' own
# include guards keep them defined once.
# Each register output is given a 20 ps delay. With zero-delay cells a flop behind a clock gate
# is clocked a few delta cycles late and takes its neighbour's new value, which shortens the chain.
def cell_models(work):
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        fail("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = os.path.join(flow, "platforms/asap7/verilog/stdcell")
    originals = sorted(os.path.join(folder, name) for name in os.listdir(folder)
                       if name.startswith("asap7sc7p5t_") and name.endswith(".v")) if os.path.isdir(folder) else []
    if not originals:
        fail("no cell models in " + folder)
    copies = os.path.join(work, "cells")
    os.makedirs(copies, exist_ok=True)
    paths = []
    for vt in VTS:
        for original in originals:
            with open(original) as handle:
                text = handle.read()
            if "_SEQ_" in original:
                text, count = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", r"assign #0.02 \1 = \2;", text)
                if count == 0:
                    fail("no register outputs found to delay in " + original)
            path = os.path.join(copies, os.path.basename(original).replace("_RVT_", "_%sVT_" % vt))
            with open(path, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, text))
            paths.append(path)
    return paths


def build(netlist, work, jobs):
    if not os.path.isfile(netlist):
        fail("missing netlist " + netlist)
    sources = cell_models(work) + [os.path.join(ROOT, name) for name in MODELS]
    sources += [os.path.abspath(netlist), os.path.join(ROOT, "tests/scan/scan_tb.sv")]
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
        "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
        "--top-module", "scan_tb", "-j", str(jobs), "--Mdir", os.path.join(work, "obj"), "-o", "scan_tb",
    ] + sources
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail("Verilator build failed, see " + log)
    return os.path.join(work, "obj", "scan_tb")


def simulate(binary, work, cycles):
    trace = os.path.join(work, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    log = os.path.join(work, "run.log")
    with open(log, "w") as handle:
        result = subprocess.run([binary, "+verilator+rand+reset+2", "+cycles=%d" % cycles, "+trace=" + trace],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail("simulation exited with %d, see %s" % (result.returncode, log))
    samples = []
    with open(trace) as handle:
        for line in handle:
            cycle, inputs, outputs = line.split()
            # bit strings print the highest chain first
            samples.append((inputs[::-1], outputs[::-1]))
    if len(samples) != cycles:
        fail("the trace holds %d of %d cycles" % (len(samples), cycles))
    return samples


# the delays, up to the longest shift, at which the output follows the input, inverted or not
def matching_delays(samples, chain, limit):
    found = []
    for delay in range(1, limit):
        for inversion in (0, 1):
            if all(int(samples[cycle][1][chain]) == int(samples[cycle - delay][0][chain]) ^ inversion
                   for cycle in range(delay, len(samples))):
                found.append("%d%s" % (delay, " inverted" if inversion else ""))
    return found


def check(samples, lengths):
    failures = 0
    for chain, length in enumerate(lengths):
        # every scan flop inverts, so the output is inverted after an odd count
        inversion = length % 2
        checked = 0
        misses = []
        for cycle in range(length, len(samples)):
            expected = int(samples[cycle - length][0][chain]) ^ inversion
            if int(samples[cycle][1][chain]) != expected:
                misses.append(cycle)
            checked += 1
        if checked <= length:
            fail("chain %d: %d checked bits do not cover its %d flops" % (chain, checked, length))
        if misses:
            failures += 1
            seen = matching_delays(samples, chain, len(samples) - length)
            print("chain %d length %d FAIL %d of %d bits wrong, first at cycle %d, output matches %s" % (
                chain, length, len(misses), checked, misses[0],
                "a delay of " + ", ".join(seen) if seen else "no delay"))
        else:
            print("chain %d length %d pass %d bits%s" % (chain, length, checked, ", inverted" if inversion else ""))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/lane/3_place.v"))
    parser.add_argument("--chains", default=os.path.join(ROOT, "build/lane/scan_chains.txt"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan"))
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    lengths = read_chains(options.chains)
    os.makedirs(options.work, exist_ok=True)

    began = time.time()
    binary = build(options.netlist, options.work, options.jobs)
    built = time.time()

    # flush every chain twice over, so the pattern is longer than the longest chain
    cycles = 3 * max(lengths)
    samples = simulate(binary, options.work, cycles)
    ran = time.time()

    failures = check(samples, lengths)
    print("build %.1f s, simulation of %d cycles %.1f s" % (built - began, cycles, ran - built))
    if failures:
        fail("%d of %d chains" % (failures, CHAINS))
    print("SCAN PASS %d chains" % CHAINS)


if __name__ == "__main__":
    main()
