#!/usr/bin/env python3
"""Check that every scan flop of the placed lane, or of the top and its lane, is in a chain, and shift a
pseudo-random pattern through every chain of the lane, or of the top with its eight lanes."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LANE_CHAINS = 8
TOP_CHAINS = 4
LANES = 8
MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv"]
VTS = ["R", "L", "SL"]
LIMIT = 3600


def fail(message):
    print("SCAN FAIL " + message)
    sys.exit(1)


def read_chains(path, count):
    if not os.path.isfile(path):
        fail("missing chain list " + path)
    positions = {}
    names = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split(None, 2)
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail("%s: cannot read the line %r" % (path, line.rstrip("\n")))
            positions.setdefault(int(fields[0]), []).append(int(fields[1]))
            names.append(database_name(fields[2].strip()))
    if sorted(positions) != list(range(count)):
        fail("%s lists chains %s, not 0 to %d" % (path, sorted(positions), count - 1))
    lengths = []
    for chain in range(count):
        if sorted(positions[chain]) != list(range(len(positions[chain]))):
            fail("chain %d positions in %s are not 0 to %d" % (chain, path, len(positions[chain]) - 1))
        lengths.append(len(positions[chain]))
    return lengths, names


# the chain list holds database names, which put a backslash before each bracket
def database_name(name):
    return re.sub(r"\\(.)", r"\1", name)


# netlist reading
# The netlist is read as tokens (escaped names, plain names, constants and marks) so that an
# escaped name holding brackets, dots or dollars stays one name. Any other text stops the check.
TOKEN = re.compile(r"(?:\s|//[^\n]*|/\*[\s\S]*?\*/)*"
                   r"(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{}:;,.#=]))")
ESCAPED, PLAIN, NUMBER = 1, 2, 3
DECLARATIONS = ("input", "output", "inout", "wire")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = {}
        self.assigned = []


class Reader:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail("missing netlist " + path)
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        end = 0
        for found in TOKEN.finditer(self.text):
            if found.start() != end:
                break
            self.tokens.append((found.lastindex, found.group(found.lastindex), found.start(found.lastindex)))
            end = found.end()
        if self.text[end:].strip():
            self.stop("cannot read the text at %r" % self.text[end:end + 40], end)
        self.index = 0

    def stop(self, message, offset=None):
        if offset is None:
            offset = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        fail("%s line %d: %s" % (self.path, self.text.count("\n", 0, offset) + 1, message))

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else ""

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.stop("the netlist ends early")
        kind, text, _ = self.tokens[self.index]
        if expected is not None and (text != expected or kind == ESCAPED):
            self.stop("expected %s, found %s" % (expected, text))
        self.index += 1
        return text

    def keyword(self, word):
        return self.index < len(self.tokens) and self.tokens[self.index][:2] == (PLAIN, word)

    def name(self):
        if self.index >= len(self.tokens) or self.tokens[self.index][0] not in (ESCAPED, PLAIN):
            self.stop("expected a name, found %s" % self.peek())
        text = self.take()
        return text[1:] if text.startswith("\\") else text

    def number(self):
        if self.index >= len(self.tokens) or self.tokens[self.index][0] != NUMBER or "'" in self.peek():
            self.stop("expected an index, found %s" % self.peek())
        return int(self.take())

    # [msb:lsb] or [bit]
    def select(self):
        self.take("[")
        first = self.number()
        last = first
        if self.peek() == ":":
            self.take()
            last = self.number()
        self.take("]")
        return first, last

    # a net reference is (name, (first, last) or None); a constant is (None, None)
    def expression(self):
        if self.peek() == "{":
            self.take()
            parts = self.expression()
            while self.peek() == ",":
                self.take()
                parts += self.expression()
            self.take("}")
            return parts
        if self.index < len(self.tokens) and self.tokens[self.index][0] == NUMBER:
            self.take()
            return [(None, None)]
        name = self.name()
        return [(name, self.select() if self.peek() == "[" else None)]

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = Module(self.name())
            if module.name in found:
                self.stop("module %s is defined twice" % module.name)
            found[module.name] = module
            if self.peek() == "(":
                self.take()
                while self.peek() != ")":
                    module.ports.append(self.name())
                    if self.peek() != ",":
                        break
                    self.take()
                self.take(")")
            self.take(";")
            while not self.keyword("endmodule"):
                self.item(module)
            self.take()
        return found

    def item(self, module):
        if any(self.keyword(word) for word in DECLARATIONS):
            self.take()
            if self.keyword("wire"):
                self.take()
            span = self.select() if self.peek() == "[" else None
            while True:
                name = self.name()
                if span:
                    module.ranges[name] = span
                if self.peek() != ",":
                    break
                self.take()
            self.take(";")
        elif self.keyword("assign"):
            self.take()
            while True:
                module.assigned += self.expression()
                self.take("=")
                module.assigned += self.expression()
                if self.peek() != ",":
                    break
                self.take()
            self.take(";")
        else:
            master = self.name()
            name = self.name()
            if name in module.instances:
                self.stop("instance %s appears twice" % name)
            pins = {}
            self.take("(")
            while self.peek() == ".":
                self.take()
                pin = self.name()
                self.take("(")
                pins[pin] = self.expression() if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take()
            self.take(")")
            self.take(";")
            module.instances[name] = (master, pins)


def read_netlist(path):
    found = Reader(path).modules()
    if len(found) != 1:
        fail("%s holds %d modules, and the structure check reads a flat netlist" % (path, len(found)))
    return list(found.values())[0]


def bits(module, reference):
    name, span = reference
    if name is None:
        return [None]
    if span is None:
        span = module.ranges.get(name)
        if span is None:
            return [name]
    first, last = span
    step = 1 if last >= first else -1
    return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)]


# structure
SCAN_FLOP = re.compile(r"SDF[HL]\w*_ASAP7_75t_\w+$")
SHOWN = 20


def is_scan_flop(master, pins):
    return SCAN_FLOP.match(master) is not None or ("SI" in pins and "QN" in pins)


# the pins on each net bit
def connections(module):
    found = {}
    for name, (_, pins) in module.instances.items():
        for pin, references in pins.items():
            for reference in references:
                for bit in bits(module, reference):
                    found.setdefault(bit, []).append("%s/%s" % (name, pin))
    for reference in module.assigned:
        for bit in bits(module, reference):
            found.setdefault(bit, []).append("an assignment")
    return found


# what a spare flop's output drives, or None when it drives nothing
def spare_load(module, name, pins, connected, ports):
    references = pins.get("QN", [])
    if not references:
        return None
    net = [bit for reference in references for bit in bits(module, reference)]
    if len(net) != 1 or net[0] is None:
        return "has its QN on a constant or a bus"
    if net[0] in ports:
        return "drives the port " + net[0]
    others = [pin for pin in connected.get(net[0], []) if pin != name + "/QN"]
    if not others:
        return None
    return "drives the net %s, which reaches %s%s" % (
        net[0], others[0], " and %d more" % (len(others) - 1) if len(others) > 1 else "")


def check_structure(label, netlist, names):
    module = read_netlist(netlist)
    connected = connections(module)
    ports = {bit for port in module.ports for bit in bits(module, (port, None))}

    offenders = []
    listed = {}
    for name in names:
        listed[name] = listed.get(name, 0) + 1
    for name, count in listed.items():
        if count > 1:
            offenders.append("chain entry %s is listed %d times" % (name, count))
        if name not in module.instances:
            offenders.append("chain entry %s is not in the netlist" % name)
        elif not is_scan_flop(*module.instances[name]):
            offenders.append("chain entry %s is not a scan flop (%s)" % (name, module.instances[name][0]))

    chained = 0
    spares = 0
    for name, (master, pins) in module.instances.items():
        if not is_scan_flop(master, pins):
            continue
        if name in listed:
            chained += 1
        elif not name.startswith("spare_"):
            offenders.append("scan flop %s (%s) is in no chain" % (name, master))
        else:
            load = spare_load(module, name, pins, connected, ports)
            if load:
                offenders.append("spare flop %s is in no chain and %s" % (name, load))
            else:
                spares += 1

    print("structure %s: %d scan flops chained, %d spare flops exempt, %d at fault in %s" % (
        label, chained, spares, len(offenders), netlist))
    for line in offenders[:SHOWN]:
        print("structure %s FAIL %s" % (label, line))
    if len(offenders) > SHOWN:
        print("structure %s FAIL %d more at fault" % (label, len(offenders) - SHOWN))
    return len(offenders), "%s %d chained, %d spare" % (label, chained, spares)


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


def start(command, log):
    try:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=LIMIT)
    except OSError as error:
        fail("cannot start %s: %s" % (command[0], error))
    except subprocess.TimeoutExpired:
        fail("%s did not finish in %d s" % (command[0], LIMIT))


def gather(netlists, bench, work):
    for netlist in netlists:
        if not os.path.isfile(netlist):
            fail("missing netlist " + netlist)
    sources = cell_models(work) + [os.path.join(ROOT, name) for name in MODELS]
    sources += netlists + [os.path.join(ROOT, "tests/scan", bench + ".sv")]
    return [os.path.abspath(source) for source in sources]


def build(sources, bench, work, jobs):
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
        "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
        "--top-module", bench, "-j", str(jobs), "--Mdir", os.path.join(work, "obj"), "-o", bench,
    ] + sources
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        result = start(command, handle)
    if result.returncode != 0:
        fail("Verilator build failed, see " + log)
    return [os.path.join(work, "obj", bench), "+verilator+rand+reset+2"]


# a simulator given by --simulator compiles and runs in one call, from a file list
def listed(command, sources, work):
    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        handle.write("".join(source + "\n" for source in sources))
    return shlex.split(command) + ["-f", files]


def simulate(command, work, cycles, chains):
    trace = os.path.join(work, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    log = os.path.join(work, "run.log")
    with open(log, "w") as handle:
        result = start(command + ["+cycles=%d" % cycles, "+trace=" + trace], handle)
    if result.returncode != 0:
        fail("simulation exited with %d, see %s" % (result.returncode, log))
    if not os.path.isfile(trace):
        fail("the simulation wrote no trace, see " + log)
    samples = []
    with open(trace) as handle:
        for line in handle:
            cycle, inputs, outputs = line.split()
            if len(inputs) != chains or len(outputs) != chains:
                fail("trace line for cycle %s does not hold %d chains" % (cycle, chains))
            # bit strings print the highest chain first
            samples.append((inputs[::-1], outputs[::-1]))
    if len(samples) != cycles:
        fail("the trace holds %d of %d cycles" % (len(samples), cycles))
    return samples


# outputs are compared as characters, so an unknown or floating output counts as a miss
def follows(samples, chain, delay, inversion, first):
    return all(samples[cycle][1][chain] == str(int(samples[cycle - delay][0][chain]) ^ inversion)
               for cycle in range(first, len(samples)))


# the delays, up to the longest shift, at which the output follows the input, inverted or not
def matching_delays(samples, chain, limit):
    found = []
    for delay in range(1, limit):
        for inversion in (0, 1):
            if follows(samples, chain, delay, inversion, delay):
                found.append("%d%s" % (delay, " inverted" if inversion else ""))
    return found


def check(samples, lengths, names):
    failed = []
    for chain, length in enumerate(lengths):
        # every scan flop inverts, so the output is inverted after an odd count
        inversion = length % 2
        checked = len(samples) - length
        if checked <= length:
            fail("chain %d: %d checked bits do not cover its %d flops" % (chain, checked, length))
        misses = [cycle for cycle in range(length, len(samples))
                  if samples[cycle][1][chain] != str(int(samples[cycle - length][0][chain]) ^ inversion)]
        if misses:
            failed.append(chain)
            seen = matching_delays(samples, chain, len(samples) - length)
            print("chain %d%s length %d FAIL %d of %d bits wrong, first at cycle %d, output matches %s" % (
                chain, names[chain], length, len(misses), checked, misses[0],
                "a delay of " + ", ".join(seen) if seen else "no delay"))
        else:
            print("chain %d%s length %d pass %d bits%s" % (
                chain, names[chain], length, checked, ", inverted" if inversion else ""))
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/lane/3_place.v"), help="the lane's netlist")
    parser.add_argument("--chains", default=os.path.join(ROOT, "build/lane/scan_chains.txt"), help="the lane's chains")
    parser.add_argument("--top-netlist", help="the top's netlist, which makes this a run of the top")
    parser.add_argument("--top-chains", help="the top's own chains")
    parser.add_argument("--simulator", help="a simulator command, up to its file list, in place of a Verilator build")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--structure-only", action="store_true", help="stop after the structure check")
    options = parser.parse_args()

    started = time.time()
    lane_lengths, lane_names = read_chains(options.chains, LANE_CHAINS)
    checks = [("lane", options.netlist, lane_names)]
    if options.top_netlist:
        if not options.top_chains:
            fail("a run of the top needs --top-chains")
        top_lengths, top_names = read_chains(options.top_chains, TOP_CHAINS)
        checks.append(("top", options.top_netlist, top_names))
    faults = 0
    summaries = []
    for label, netlist, entries in checks:
        count, summary = check_structure(label, netlist, entries)
        faults += count
        summaries.append(summary)
    print("structure check %.1f s" % (time.time() - started))
    if faults:
        fail("structure, %d at fault" % faults)
    if options.structure_only:
        print("SCAN PASS structure " + ", ".join(summaries))
        return

    if options.top_netlist:
        # chain 4 + 8i + k at the top ports is chain k of lane i
        lengths = top_lengths + lane_lengths * LANES
        names = [" (top %d)" % chain for chain in range(TOP_CHAINS)]
        names += [" (lane %d chain %d)" % (lane, chain) for lane in range(LANES) for chain in range(LANE_CHAINS)]
        groups = [("top", range(TOP_CHAINS))]
        for lane in range(LANES):
            first = TOP_CHAINS + LANE_CHAINS * lane
            groups.append(("lane %d" % lane, range(first, first + LANE_CHAINS)))
        netlists = [options.netlist, options.top_netlist]
        bench = "scan_top_tb"
    else:
        lengths = lane_lengths
        names = [""] * LANE_CHAINS
        groups = []
        netlists = [options.netlist]
        bench = "scan_tb"
    os.makedirs(options.work, exist_ok=True)

    began = time.time()
    sources = gather(netlists, bench, options.work)
    if options.simulator:
        command = listed(options.simulator, sources, options.work)
    else:
        command = build(sources, bench, options.work, options.jobs)
    built = time.time()

    # flush every chain twice over, so the pattern is longer than the longest chain
    cycles = 3 * max(lengths)
    samples = simulate(command, options.work, cycles, len(lengths))
    ran = time.time()

    failed = check(samples, lengths, names)
    for group, chains in groups:
        misses = [chain for chain in chains if chain in failed]
        print("%s: chains %d to %d, lengths %s, %s" % (
            group, chains[0], chains[-1], " ".join(str(lengths[chain]) for chain in chains),
            "FAIL on " + " ".join(str(chain) for chain in misses) if misses else "pass"))
    if options.simulator:
        print("build and simulation of %d cycles %.1f s" % (cycles, ran - began))
    else:
        print("build %.1f s, simulation of %d cycles %.1f s" % (built - began, cycles, ran - built))
    if failed:
        fail("%d of %d chains" % (len(failed), len(lengths)))
    print("SCAN PASS %d chains" % len(lengths))


if __name__ == "__main__":
    main()
