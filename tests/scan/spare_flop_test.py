#!/usr/bin/env python3
"""Run the scan structure check on a lane netlist with spare flops, and on copies with a spare flop or the chain list broken."""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
LIMIT = 600
INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |[A-Za-z_][\w$]*) *\((.*?)\);", re.M | re.S)
SPARE_FLOP = re.compile(r"spare_c\d+_dff_\d+$")
SCAN_FLOP = re.compile(r"SDF[HL]\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"(INV|BUF|NAND2|NOR2|AND2|OR2)x\w*_ASAP7_75t_\w+$")


def read(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def plain(name):
    return name.strip().lstrip("\\")


def chain_entries(text):
    return [line.split(None, 2) for line in text.splitlines() if line.strip() and not line.startswith("#")]


# the spare flop's output is given a net, and that net replaces the A input of an ordinary gate
def drive_gate(netlist, spare, gate):
    edits = []
    found = re.search(r"\.QN\(\s*([^()\s]+)\s*\)", spare.group(3))
    if found:
        net = plain(found.group(1))
    else:
        net = plain(spare.group(2)) + "_load"
        header = netlist.index(";") + 1
        edits.append((header, header, "\n wire %s;" % net))
    # an escaped name ends at a space
    reference = "\\%s " % net if found and found.group(1).startswith("\\") else net
    others = re.sub(r"\s*\.QN\([^()]*\)\s*,?", "", spare.group(3)).strip(" ,\n")
    edits.append((spare.start(3), spare.end(3), ".QN(%s)" % reference + (",\n    " + others if others else "")))
    edits.append((gate.start(3), gate.end(3), re.sub(r"\.A\([^()]*\)", ".A(%s)" % reference, gate.group(3), count=1)))

    # later edits first, so the offsets of earlier ones still hold
    for start, end, replacement in sorted(edits, reverse=True):
        netlist = netlist[:start] + replacement + netlist[end:]
    return netlist, net


def run(work, netlist, chains):
    command = [sys.executable, os.path.join(HERE, "run_scan.py"), "--structure-only",
               "--netlist", netlist, "--chains", chains, "--work", work]
    began = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=LIMIT)
    except subprocess.TimeoutExpired:
        return None, ["did not finish in %d s" % LIMIT], time.time() - began
    write(os.path.join(work, "result.txt"), result.stdout)
    return result.returncode, result.stdout.splitlines(), time.time() - began


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the lane's netlist")
    parser.add_argument("--chains", required=True, help="the lane's chains")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    work = os.path.abspath(options.work)
    netlist = read(options.netlist)
    chains = read(options.chains)
    if netlist is None or chains is None:
        print("FAIL inputs: missing %s" % (options.netlist if netlist is None else options.chains))
        print("0 passed, 1 failed")
        sys.exit(1)

    instances = list(INSTANCE.finditer(netlist))
    spares = [found for found in instances
              if SCAN_FLOP.match(found.group(1)) and SPARE_FLOP.match(plain(found.group(2)))]
    gates = [found for found in instances
             if GATE.match(found.group(1)) and not plain(found.group(2)).startswith("spare_")
             and re.search(r"\.A\([^()]+\)", found.group(3))]
    entries = chain_entries(chains)
    passed = 0
    failed = 0

    def report(good, case, detail, seconds=None):
        nonlocal passed, failed
        passed += good
        failed += not good
        print("%s %s: %s%s" % ("pass" if good else "FAIL", case, detail,
                               "" if seconds is None else " (%.1f s)" % seconds))

    def last(lines):
        return lines[-1] if lines else "no output"

    # the spare flops present
    report(bool(spares), "spares_present", "%d spare flops in %s%s" % (
        len(spares), options.netlist, "" if spares else ", and the misconnected spare case needs one"))

    # inputs as given
    status, lines, seconds = run(os.path.join(work, "given"), options.netlist, options.chains)
    counts = re.search(r"SCAN PASS structure lane (\d+) chained, (\d+) spare", last(lines))
    good = status == 0 and counts is not None and counts.groups() == (str(len(entries)), str(len(spares)))
    report(good, "given", "exit %s, %s, against %d chain entries and %d spare flops" % (
        status, last(lines), len(entries), len(spares)), seconds)

    # each damaged copy and the offence it must name
    cases = []
    if spares and gates:
        spare = spares[0]
        damaged, net = drive_gate(netlist, spare, gates[0])
        name = plain(spare.group(2))
        cases.append(("spare_drives_logic", damaged, chains,
                      r"FAIL spare flop %s is in no chain and drives the net %s, which reaches %s/A" % (
                          re.escape(name), re.escape(net), re.escape(plain(gates[0].group(2))))))
    elif spares:
        report(False, "spare_drives_logic", "no inverter or two-input gate with an A pin in the netlist")

    ends = {}
    for fields in entries:
        if fields[0] not in ends or int(fields[1]) > int(ends[fields[0]][1]):
            ends[fields[0]] = fields
    if "0" in ends:
        removed = ends["0"]
        kept = "".join(line + "\n" for line in chains.splitlines() if line.split(None, 2) != removed)
        cases.append(("flop_unchained", netlist, kept,
                      r"FAIL scan flop %s \(\w+\) is in no chain" % re.escape(re.sub(r"\\(.)", r"\1", removed[2]))))
    else:
        report(False, "flop_unchained", "no chain 0 in " + options.chains)

    if gates and "7" in ends:
        gate = plain(gates[0].group(2))
        added = chains.rstrip("\n") + "\n7 %d %s\n" % (int(ends["7"][1]) + 1, gate)
        cases.append(("gate_in_chain", netlist, added,
                      r"FAIL chain entry %s is not a scan flop" % re.escape(gate)))
    else:
        report(False, "gate_in_chain", "no gate to list, or no chain 7")

    for case, text, chain_text, expected in cases:
        folder = os.path.join(work, case)
        status, lines, seconds = run(folder, write(os.path.join(folder, "lane.v"), text),
                                     write(os.path.join(folder, "chains.txt"), chain_text))
        named = [line for line in lines if re.search(expected, line)]
        good = status == 1 and bool(named) and last(lines).startswith("SCAN FAIL structure")
        report(good, case, "exit %s, %s" % (status, named[0] if named else "expected offence not named, " + last(lines)),
               seconds)

    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
