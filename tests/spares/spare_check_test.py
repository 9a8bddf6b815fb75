#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "spares" / "spare_check.py"
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
SPARE_COMPONENT = re.compile(r"(\s*- (spare_\S+) \S+ (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( )(-?\d+)( .*)$", re.S)
TIE_NET = re.compile(r"spare_c\d+_(hi|lo)$")
MOVE_SITES = 3


class Net:
    def __init__(self, name, start):
        self.name = name
        self.start = start
        self.end = None
        self.pins = 0
        self.spares = []


class Survey:
    def __init__(self):
        self.design = None
        self.site = None
        self.components = None
        self.nets_header = None
        self.nets_end = None
        self.spare_lines = {}
        self.nets = {}
        self.logic = None
        self.texts = {}


def survey(path):
    found = Survey()
    section = None
    net = None
    head = False
    with open(path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            if section == "NETS" and net is None and line.lstrip().startswith("- "):
                net = Net(line.split()[1], number)
                found.texts[number] = line
                head = True
            if section == "NETS" and net is not None:

                # connections come before the first option of a net
                if head:
                    part = line.split("+", 1)[0]
                    connections = CONNECTION.findall(part)
                    net.pins += len(connections)
                    spares = [(instance, pin, number) for instance, pin in connections if instance.startswith("spare_")]
                    if spares:
                        net.spares += spares
                        found.texts[number] = line
                    head = "+" not in line
                if line.rstrip().endswith(";"):
                    net.end = number
                    if net.spares or TIE_NET.match(net.name):
                        found.nets[net.name] = net
                    elif found.logic is None and net.pins >= 2 and not net.name.startswith("spare_"):
                        found.logic = net
                    net = None
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                found.design = words[1]
            elif words[0] == "ROW" and found.site is None and "STEP" in words:
                found.site = int(words[words.index("STEP") + 1])
            elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                found.texts[number] = line
                if section == "COMPONENTS":
                    found.components = (number, int(words[1]))
                else:
                    found.nets_header = (number, int(words[1]))
            elif words[0] == "END":
                if section == "NETS":
                    found.nets_end = number
                section = None
            elif section == "COMPONENTS" and len(words) > 1 and words[1].startswith("spare_"):
                match = SPARE_COMPONENT.match(line)
                if match is None:
                    raise ValueError(f"{path} line {number}: spare component not in the expected form")
                found.spare_lines[match.group(2)] = (number, match)
    missing = [name for name in ("design", "site", "components", "nets_header", "nets_end", "logic")
               if getattr(found, name) is None]
    if not found.spare_lines:
        missing.append("spare")
    if missing:
        raise ValueError(f"{path} holds no {', '.join(missing)} to damage")
    return found


def read_list(path):
    spares = {}
    with open(path, encoding="latin-1") as handle:
        for line in handle.read().splitlines()[1:]:
            words = line.split()
            if len(words) == 3:
                spares[words[1]] = (words[0], words[2])
    if not spares:
        raise ValueError(f"{path} lists no spare")
    return spares


def read_directions(paths, masters):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path, encoding="latin-1") as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1] if words[1] in masters else None
                    pin = None
                elif master and words[:1] == ["PIN"]:
                    pin = words[1]
                elif master and pin and words[:1] == ["DIRECTION"]:
                    directions.setdefault(master, {})[pin] = words[1]
    missing = sorted(set(masters) - set(directions))
    if missing:
        raise ValueError(f"no LEF gives the pins of {' '.join(missing)}")
    return directions


def write_copy(source, target, edits, stop=None):
    with open(source, encoding="latin-1") as handle, open(target, "w", encoding="latin-1") as output:
        for number, line in enumerate(handle, 1):
            if number == stop:
                break
            output.writelines(edits.get(number, [line]))


class Edits(dict):
    def __init__(self, found):
        super().__init__()
        self.found = found

    def text(self, number):
        return self[number][0] if number in self else self.found.texts[number]

    def drop_pin(self, instance, pin, number):
        text = self.text(number)
        if f" ( {instance} {pin} )" not in text:
            raise ValueError(f"line {number} does not hold ( {instance} {pin} )")
        self[number] = [text.replace(f" ( {instance} {pin} )", "", 1)]

    def add_pin(self, net, instance, pin):
        text = self.text(net.start)
        self[net.start] = [text.replace(f"- {net.name} ", f"- {net.name} ( {instance} {pin} ) ", 1)]

    def drop_lines(self, first, last):
        for number in range(first, last + 1):
            self[number] = []


def cases(found, spares, directions):
    clusters = sorted({cluster for cluster, _ in spares.values()})
    logic = found.logic

    # a whole cluster, its components and its nets
    removed = clusters[len(clusters) // 2]
    members = {name for name, (cluster, _) in spares.items() if cluster == removed}
    cluster_edits = Edits(found)
    for name in members & set(found.spare_lines):
        cluster_edits.drop_lines(found.spare_lines[name][0], found.spare_lines[name][0])
    dropped_nets = 0
    for net in found.nets.values():
        own = all(instance in members for instance, _, _ in net.spares) and net.pins == len(net.spares)
        if net.name in (f"spare_{removed}_hi", f"spare_{removed}_lo") or (net.spares and own):
            cluster_edits.drop_lines(net.start, net.end)
            dropped_nets += 1
            continue
        for instance, pin, number in net.spares:
            if instance in members:
                cluster_edits.drop_pin(instance, pin, number)
    number, count = found.components
    cluster_edits[number] = [f"COMPONENTS {count - len(members & set(found.spare_lines))} ;\n"]
    number, count = found.nets_header
    cluster_edits[number] = [f"NETS {count - dropped_nets} ;\n"]

    # a gate input from its tie net to a logic net
    tied = next(((instance, pin, number) for net in found.nets.values() if TIE_NET.match(net.name)
                 for instance, pin, number in net.spares
                 if instance in spares and directions[spares[instance][1]].get(pin) == "INPUT"), None)
    if tied is None:
        raise ValueError("no spare input is on a tie net")
    instance, pin, number = tied
    input_edits = Edits(found)
    input_edits.drop_pin(instance, pin, number)
    input_edits.add_pin(logic, instance, pin)
    moved_input = (instance, pin)

    # a gate output onto a logic net
    gate = next((name for name, (_, master) in sorted(spares.items())
                 if name in found.spare_lines and not master.startswith("TIE")
                 and "OUTPUT" in directions[master].values()), None)
    if gate is None:
        raise ValueError("no spare gate with an output")
    output = next(pin for pin, direction in sorted(directions[spares[gate][1]].items()) if direction == "OUTPUT")
    output_edits = Edits(found)
    for net in found.nets.values():
        for instance, pin, number in net.spares:
            if (instance, pin) == (gate, output):
                output_edits.drop_pin(instance, pin, number)
    output_edits.add_pin(logic, gate, output)

    # one spare moved by a few sites, against the good DEF
    moved = sorted(found.spare_lines)[0]
    number, match = found.spare_lines[moved]
    x = int(match.group(3)) + MOVE_SITES * found.site
    move_edits = {number: [f"{match.group(1)}{x}{match.group(4)}"]}

    # name, exit status, expected words of one output line, edits, options
    return [
        ("good", 0, ["SPARES PASS"], {}, {}),
        ("cluster_removed", 1, [f"cluster {removed} of the list has no spare in the DEF"], cluster_edits, {}),
        ("input_on_logic_net", 1, [f"spare {moved_input[0]} input {moved_input[1]} is on net {logic.name},"],
         input_edits, {}),
        ("output_connected", 1, [f"spare {gate} output {output} is connected to net {logic.name} "], output_edits, {}),
        ("spare_moved", 1, [f"spare {moved} is at", "in the reference"], move_edits, {"reference": True}),
        ("cut_inside_nets", 2, ["ends inside NETS"], {},
         {"stop": (found.nets_header[0] + found.nets_end) // 2}),
    ]


def run_case(case, arguments, level):
    name, status, expected, edits, options = case
    work = arguments.work
    target = arguments.definition
    try:
        if edits or "stop" in options:
            target = work / f"{name}.def"
            write_copy(arguments.definition, target, edits, options.get("stop"))
    except (OSError, ValueError) as error:
        return False, f"{name}: UNEXPECTED, the copy could not be written ({error})"
    report = work / f"{name}.rpt"
    command = [sys.executable, str(CHECK), "--def", str(target), "--lef", *arguments.lef, "--expected",
               str(arguments.expected), "--level", level, "--report", str(report)]
    if options.get("reference"):
        command += ["--reference", str(arguments.definition)]
    result = subprocess.run(command, capture_output=True, text=True)
    log = work / f"{name}.log"
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdict = f"SPARES PASS {level}:" if status == 0 else f"SPARES FAIL {level}:"
    matched = next((line for line in lines if all(word in line for word in expected)), None)
    good = bool(lines) and lines[-1].startswith(verdict) and result.returncode == status and matched is not None
    if good and target != arguments.definition:
        target.unlink()
    if good and status == 0:
        return True, f"{name}: passes as expected ({lines[-1]})"
    if good:
        return True, f"{name}: fails as expected, exit {status} ({matched})"
    return False, (f"{name}: UNEXPECTED, exit {result.returncode}, wanted exit {status}, {verdict} and a line with "
                   f"{' / '.join(expected)}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", type=Path, required=True)
    parser.add_argument("--expected", type=Path, required=True)
    parser.add_argument("--lef", required=True, action="extend", nargs="+")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "spares" / "tests")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    try:
        spares = read_list(arguments.expected)
        directions = read_directions(arguments.lef, {master for _, master in spares.values()})
        found = survey(arguments.definition)
        plan = cases(found, spares, directions)
    except (OSError, ValueError) as error:
        print(f"cannot prepare the cases: {error}")
        print("0 passed, 1 failed")
        return 1

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda case: run_case(case, arguments, found.design), plan))
    for good, line in results:
        print(line)
    passed = sum(good for good, _ in results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
