#!/usr/bin/env python3
"""Run the top's scan check on its inputs and on broken copies, which must fail on exactly the chains they break."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TOP_CHAINS = 4
LANE_CHAINS = 8
LANES = 8


def fail(message):
    print("TEST FAIL " + message)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail("missing input " + path)
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def chain_lines(text, chain):
    return [line for line in text.splitlines(keepends=True)
            if not line.startswith("#") and line.split(None, 1)[:1] == [str(chain)]]


def last_line(text, chain):
    return max(chain_lines(text, chain), key=lambda line: int(line.split()[1]))


def shorten(text, chain):
    return text.replace(last_line(text, chain), "", 1)


# The last flop of one chain is listed at the end of another, so every flop keeps its one entry and
# only the shift finds the two chain lengths wrong.
def move(text, source, target):
    line = last_line(text, source)
    position = int(last_line(text, target).split()[1]) + 1
    return shorten(text, source).rstrip("\n") + "\n%d %d %s\n" % (target, position, line.split(None, 2)[2].strip())


# the flop at a chain position takes a constant on its scan input, which cuts the chain there
def cut(netlist, chains, chain, position):
    lines = [line.split(None, 2) for line in chain_lines(chains, chain)]
    name = [fields[2].strip() for fields in lines if int(fields[1]) == position][0].replace("\\", "")
    found = re.search(r"(?:\\%s |\b%s)\s*\(" % (re.escape(name), re.escape(name)), netlist)
    if not found:
        fail("no instance %s in the netlist" % name)
    end = netlist.index(");", found.end())
    pins = netlist[found.end():end]
    changed, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", pins)
    if count != 1:
        fail("instance %s has %d scan inputs" % (name, count))
    return netlist[:found.end()] + changed + netlist[end:]


# two scan input bits of one lane instance change places
def swap(netlist, instance, first, second):
    found = re.search(r"\bpte_lane\s+%s\s*\(" % re.escape(instance), netlist)
    if not found:
        fail("no lane instance " + instance)
    end = netlist.index(");", found.end())
    pins = re.compile(r"\.scan_in\(\{([^{}]*)\}\)").search(netlist, found.end(), end)
    if not pins:
        fail("the scan inputs of %s are not a concatenation" % instance)
    nets = [net.strip() for net in pins.group(1).split(",")]
    # a concatenation lists the highest bit first
    nets.reverse()
    nets[first], nets[second] = nets[second], nets[first]
    nets.reverse()
    return netlist[:pins.start(1)] + ",\n    ".join(nets) + netlist[pins.end(1):]


def lane_chain(lane, chain):
    return TOP_CHAINS + LANE_CHAINS * lane + chain


def run(simulator, work, inputs):
    command = [sys.executable, os.path.join(HERE, "run_scan.py"), "--simulator", simulator, "--work", work]
    for name in ("netlist", "chains", "top_netlist", "top_chains"):
        command += ["--" + name.replace("_", "-"), inputs[name]]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    write(os.path.join(work, "result.txt"), result.stdout)
    lines = result.stdout.splitlines()
    failed = {int(line.split()[1]) for line in lines if line.startswith("chain ") and " FAIL " in line}
    return result.returncode, failed, lines[-1] if lines else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the lane's netlist")
    parser.add_argument("--chains", required=True, help="the lane's chains")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    work = os.path.abspath(options.work)
    given = {name: getattr(options, name) for name in ("netlist", "chains", "top_netlist", "top_chains")}
    lane = read(given["netlist"])
    lane_chains = read(given["chains"])
    top = read(given["top_netlist"])
    top_chains = read(given["top_chains"])

    def copy(case, name, text):
        return write(os.path.join(work, case, name), text)

    # name, inputs, chains expected to fail, start of the last line
    cases = [
        ("given", given, set(), "SCAN PASS"),
        ("top_flop_1_to_2",
         dict(given, top_chains=copy("top_flop_1_to_2", "top_chains.txt", move(top_chains, 1, 2))),
         {1, 2}, "SCAN FAIL"),
        ("lane_flop_5_to_6",
         dict(given, chains=copy("lane_flop_5_to_6", "lane_chains.txt", move(lane_chains, 5, 6))),
         {lane_chain(index, chain) for index in range(LANES) for chain in (5, 6)}, "SCAN FAIL"),
        ("top_chain_3_shorter",
         dict(given, top_chains=copy("top_chain_3_shorter", "top_chains.txt", shorten(top_chains, 3))),
         set(), "SCAN FAIL structure"),
        ("top_chain_2_cut",
         dict(given, top_netlist=copy("top_chain_2_cut", "top.v", cut(top, top_chains, 2, 700))),
         {2}, "SCAN FAIL"),
        ("lane_chain_3_cut",
         dict(given, netlist=copy("lane_chain_3_cut", "lane.v", cut(lane, lane_chains, 3, 300))),
         {lane_chain(index, 3) for index in range(LANES)}, "SCAN FAIL"),
        ("lane_2_inputs_swapped",
         dict(given, top_netlist=copy("lane_2_inputs_swapped", "top.v", swap(top, "u_lane2", 0, 1))),
         {lane_chain(2, 0), lane_chain(2, 1)}, "SCAN FAIL"),
        ("top_netlist_missing",
         dict(given, top_netlist=os.path.join(work, "top_netlist_missing", "absent.v")),
         set(), "SCAN FAIL missing netlist"),
    ]

    wrong = 0
    for name, inputs, expected, ending in cases:
        status, failed, last = run(options.simulator, os.path.join(work, name), inputs)
        good = status == (0 if name == "given" else 1) and failed == expected and last.startswith(ending)
        print("%s %s: exit %d, failing chains %s, %s" % (
            "ok" if good else "WRONG", name, status, " ".join(str(chain) for chain in sorted(failed)) or "none", last))
        wrong += not good

    if wrong:
        fail("%d of %d cases" % (wrong, len(cases)))
    print("TEST PASS %d cases" % len(cases))


if __name__ == "__main__":
    main()
