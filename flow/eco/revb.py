#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def run(command, environment, log):
    with open(log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    lines = Path(log).read_text(errors="replace").splitlines()
    return status, lines


def check_slew(arguments, netlist, spef, corner, out, log):
    environment = dict(os.environ, SLEW_SHARE=str(arguments.share), SLEW_LIBS=arguments.libs[corner],
                       SLEW_NETLIST=netlist, SLEW_SPEF=spef, SLEW_SDC=arguments.sdc, SLEW_DESIGN=arguments.design,
                       SLEW_HELPER=arguments.helper, SLEW_LIMIT=str(arguments.limit), SLEW_CORNER=corner,
                       SLEW_OUT=str(out))
    command = [*arguments.sta.split(), "-no_splash", "-no_init", "-exit", str(Path(__file__).with_name("slew_check.tcl"))]
    status, lines = run(command, environment, log)
    summary = [line for line in lines if line.startswith("slew check at")]
    if status != 0 or not summary or not out.is_file():
        sys.exit(f"revb: the slew check at {corner} failed, log in {log}")
    print(summary[-1], flush=True)
    targets = [line for line in out.read_text().splitlines() if line and not line.startswith("#")]
    return targets


# hold endpoints under the target after the round, at SS and FF
def hold_left(lines, log):
    counts = [int(match.group(1)) for line in lines
              if (match := re.match(r"revision B at \w+: .*, (\d+) endpoints under", line))]
    if len(counts) != 2:
        sys.exit(f"revb: no hold figures of revision B at SS and FF in {log}")
    return sum(counts)


# instances added, resized or moved, each counted once, over revision A's
def changed_share(changes):
    instances = None
    changed = set()
    for line in Path(changes).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "instances_a":
            instances = int(fields[1])
        elif fields[0] in ("added", "resized", "moved"):
            changed.add(fields[1])
    if not instances:
        sys.exit(f"revb: no instances_a in {changes}")
    return len(changed), instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--start", required=True, help="revision A's routed database")
    parser.add_argument("--netlist", required=True, help="revision A's routed netlist")
    parser.add_argument("--spef", required=True, help="revision A's extraction")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--helper", required=True)
    parser.add_argument("--libs-ss", required=True)
    parser.add_argument("--libs-ff", required=True)
    parser.add_argument("--limit", type=float, default=120.0)
    parser.add_argument("--share", type=float, default=0.97)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--cap", type=float, default=3.0, help="most instances changed, percent of revision A's")
    arguments = parser.parse_args()
    arguments.libs = {"SS": arguments.libs_ss, "FF": arguments.libs_ff}

    build = Path(arguments.build)
    rounds = build / "rounds"
    shutil.rmtree(rounds, ignore_errors=True)
    rounds.mkdir(parents=True)
    logs = build / "logs"
    logs.mkdir(parents=True, exist_ok=True)

    # Each round starts again from revision A, with the slew targets of every check so far.
    netlist, spef = arguments.netlist, arguments.spef
    target_files = []
    for number in range(arguments.rounds + 1):
        found = 0
        for corner in ("SS", "FF"):
            out = rounds / f"slew_{number}_{corner}.txt"
            found += len(check_slew(arguments, netlist, spef, corner, out, logs / f"slew_{number}_{corner}.log"))
            target_files.append(str(out))
        if number > 0 and found == 0:
            print(f"revb: no slew miss left after round {number}")
            break
        if number == arguments.rounds:
            sys.exit(f"revb: {found} slew misses left after {arguments.rounds} rounds")
        environment = dict(os.environ, ECO_START=arguments.start, FLOW_SDC=arguments.sdc, FLOW_BUILD=str(build),
                           ECO_SLEW_TARGETS=" ".join(target_files))
        log = logs / f"revb_{number + 1}.log"
        print(f"revb: round {number + 1}, log in {log}", flush=True)
        status, lines = run([*arguments.pnr.split(), "-exit", "-no_init", arguments.script], environment, log)
        for line in lines:
            if line.startswith(("revision A at", "revision B at", "eco changes", "slew targets:", "routing at",
                                "timing at", "hold at")):
                print(f"  {line}", flush=True)
        if status != 0:
            print("\n".join(lines[-20:]))
            sys.exit(f"revb: round {number + 1} failed, log in {log}")
        shutil.copy(log, logs / "revb.log")
        netlist, spef = str(build / "6_final.v"), str(build / "6_final.spef")

    # Another round starts from revision A with the same hold misses, so hold left over ends the ECO.
    left = hold_left(lines, log)
    changed, instances = changed_share(build / "eco_changes.txt")
    share = 100 * changed / instances
    print(f"revb: {left} hold endpoints left, {changed} of {instances} instances changed ({share:.3f}%)")
    if left > 0:
        sys.exit(f"revb: {left} hold endpoints left under the target, log in {logs / 'revb.log'}")
    if share > arguments.cap:
        sys.exit(f"revb: {share:.3f}% of revision A's instances changed, over {arguments.cap}%")


if __name__ == "__main__":
    main()
