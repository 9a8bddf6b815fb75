#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "eco" / "frozen_geometry.py"
MACRO = re.compile(r"(\s*- (\S+) (fakeram_\S+|pte_lane) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)"
                   r"( \) )(\S+)(.*)$", re.S)
CELL = re.compile(r"(\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ PLACED \( )(-?\d+)( -?\d+ \) )(\S+)( ;\s*)$")
STRAP = re.compile(r"(\s*NEW (\S+) )(\d+)( \+ SHAPE STRIPE )\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*$")
VIA = re.compile(r"(\s*NEW \S+ \d+ \+ SHAPE (\S+) \( )(-?\d+)( (-?\d+) \) )([^\s(;]+)\s*$")
WIRE = re.compile(r"(\s*NEW \S+ \( )(-?\d+)( -?\d+ \) \( )(\*|-?\d+)( .*)$", re.S)
FLIPPED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "E": "FE", "FE": "E", "W": "FW", "FW": "W"}


class Survey:
    def __init__(self):
        self.design = None
        self.site = None
        self.components = None
        self.macro = None
        self.cell = None
        self.special = None
        self.special_end = None
        self.strap = None
        self.via = None
        self.wire = None


def survey(path):
    found = Survey()
    section = None
    net = status = None
    with open(path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                found.design = words[1]
            elif words[0] == "ROW" and found.site is None and "STEP" in words:
                found.site = int(words[words.index("STEP") + 1])
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and len(words) == 3:
                section = words[0]
                if section == "COMPONENTS":
                    found.components = (number, line)
                elif section == "SPECIALNETS":
                    found.special = number
            elif words[0] == "END":
                if section == "SPECIALNETS":
                    found.special_end = number
                section = None
            elif section == "COMPONENTS":
                macro = MACRO.match(line)
                cell = CELL.match(line)
                if macro and found.macro is None:
                    found.macro = (number, macro)
                elif cell and found.cell is None and not re.match(r"(FILLER|TAP|DECAP)", cell.group(3)):
                    found.cell = (number, cell)
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                elif words[0] == "+" and words[1] in ("ROUTED", "FIXED", "COVER"):
                    status = words[1]
                elif line.rstrip().endswith(";"):
                    pass
                elif found.strap is None and STRAP.match(line) and int(STRAP.match(line).group(3)) > 0:
                    found.strap = (number, STRAP.match(line), net, status)
                elif found.via is None and VIA.match(line):
                    found.via = (number, VIA.match(line), net, status)
            elif section == "NETS" and found.wire is None and WIRE.match(line):
                found.wire = (number, WIRE.match(line))
            if found.wire is not None and found.special_end is not None:
                break
    missing = [name for name in ("design", "site", "components", "macro", "cell", "special", "special_end",
                                 "strap", "via", "wire") if getattr(found, name) is None]
    if missing:
        raise ValueError(f"{path} holds no {', '.join(missing)} to damage")
    return found


def write_copy(source, target, edits, stop=None, special=None):
    buffered = None
    with open(source, encoding="latin-1") as handle, open(target, "w", encoding="latin-1") as output:
        for number, line in enumerate(handle, 1):
            if number == stop:
                break
            if special and number == special[0] + 1:
                buffered = []
            if buffered is not None and number < special[1]:
                buffered.append(line)
                continue
            if buffered is not None:
                output.writelines(special[2](buffered))
                buffered = None
            output.writelines(edits.get(number, [line]))


def reorder(lines):
    # every net is written backwards and its statements in reverse, with spaces and line breaks changed
    nets = []
    for line in lines:
        if line.lstrip().startswith("-"):
            nets.append([line])
        else:
            nets[-1].append(line)
    output = []
    for net in reversed(nets):
        header, first, *rest = net
        if not first.split()[:2] == ["+", "ROUTED"] or not all(line.split()[0] == "NEW" for line in rest):
            raise ValueError("special net not in the expected form")
        bodies = [first.split()[2:]] + [line.split()[1:] for line in rest]
        if bodies[-1][-1] != ";":
            raise ValueError("special net does not end its last line")
        bodies[-1] = bodies[-1][:-1]
        bodies.reverse()
        output.append(header)
        output.append("  +  ROUTED  " + "  ".join(bodies[0]) + "\n")
        output += ["\tNEW  " + "  ".join(body) + "\n" for body in bodies[1:]]
        output.append("  ;\n")
    return output


def sorted_ends(x0, y0, x1, y1):
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    first, second = sorted([(int(x0), int(y0)), (int(x1), int(y1))])
    return f"( {first[0]} {first[1]} ) ( {second[0]} {second[1]} )"


def cases(found, work):
    number, macro = found.macro
    x, y, orientation, name = int(macro.group(4)), int(macro.group(5)), macro.group(7), macro.group(2)
    head = macro.group(1)
    components_number, components_line = found.components
    declared = int(components_line.split()[1])
    strap_number, strap, strap_net, strap_status = found.strap
    via_number, via, via_net, via_status = found.via
    cell_number, cell = found.cell
    wire_number, wire = found.wire
    width = int(strap.group(3))
    ends = strap.group(5, 6, 7, 8)

    # a new strap beside the chosen one, two widths over
    vertical = ends[2] == "*" or ends[0] == ends[2]
    shift = (2 * width, 0) if vertical else (0, 2 * width)
    moved = [str(int(value) + shift[index % 2]) if value != "*" else value for index, value in enumerate(ends)]
    added = f"      NEW {strap.group(2)} {width} + SHAPE STRIPE ( {moved[0]} {moved[1]} ) ( {moved[2]} {moved[3]} )\n"

    moved_wire = wire.group(1) + str(int(wire.group(2)) + found.site) + wire.group(3) + (
        wire.group(4) if wire.group(4) == "*" else str(int(wire.group(4)) + found.site)) + wire.group(5)
    moved_cell = cell.group(1) + str(int(cell.group(4)) + found.site) + cell.group(5) + cell.group(6) + cell.group(7)
    macro_tail = f"{macro.group(6)}{orientation}{macro.group(8)}"
    via_line = via.string
    garbled = via_line[:via.start(3)] + via.group(3) + "x" + via_line[via.end(3):]

    # name, must pass, expected words of one output line, edits by line, options
    return [
        ("identical", True, ["pass"], {}, {}),
        ("regular_nets_and_cell_moved", True, ["pass"], {cell_number: [moved_cell], wire_number: [moved_wire]}, {}),
        ("power_reordered", True, ["pass"], {}, {"special": (found.special, found.special_end, reorder)}),
        ("macro_moved", False, [f"macro {name} placed", f"( {x + 1} {y} ) {orientation} in B"],
         {number: [f"{head}{x + 1} {y}{macro_tail}"]}, {}),
        ("macro_rotated", False, [f"macro {name} placed", f"( {x} {y} ) {FLIPPED[orientation]} in B"],
         {number: [f"{head}{x} {y}{macro.group(6)}{FLIPPED[orientation]}{macro.group(8)}"]}, {}),
        ("macro_removed", False, [f"macro {name} ({macro.group(3)}) only in A"],
         {number: [], components_number: [f"COMPONENTS {declared - 1} ;\n"]}, {}),
        ("strap_width_changed", False,
         [f"only in B: {strap_net} {strap_status} wire {strap.group(2)} width {width + 2} STRIPE {sorted_ends(*ends)}"],
         {strap_number: [f"{strap.group(1)}{width + 2}{strap.group(4)}( {ends[0]} {ends[1]} ) "
                          f"( {ends[2]} {ends[3]} )\n"]}, {}),
        ("via_removed", False,
         [f"only in A: {via_net} {via_status} via {via.group(6)} {via.group(2)} at ( {via.group(3)} {via.group(5)} )"],
         {via_number: []}, {}),
        ("wire_added", False,
         [f"only in B: {strap_net} {strap_status} wire {strap.group(2)} width {width} STRIPE {sorted_ends(*moved)}"],
         {strap_number: [strap.string, added]}, {}),
        ("missing_file", False, ["cannot read B"], {}, {"target": work / "absent.def"}),
        ("cut_before_specialnets", False, ["has no SPECIALNETS section"], {}, {"stop": found.special}),
        ("cut_inside_specialnets", False, ["ends inside SPECIALNETS"], {}, {"stop": found.special + 10}),
        ("unparsed_special_line", False, [f"line {via_number}: cannot parse special net"], {via_number: [garbled]}, {}),
        ("unparsed_component", False, [f"line {cell_number}: cannot parse placement of component {cell.group(2)}"],
         {cell_number: [cell.group(1) + cell.group(4) + cell.group(5) + "Q" + cell.group(7)]}, {}),
        ("no_matching_master", False, ["has a master matching nothing_*"], {}, {"masters": ["nothing_*"]}),
    ]


def run_case(case, source, work, level):
    name, must_pass, expected, edits, options = case
    target = options.get("target")
    try:
        if target is None:
            target = source
            if edits or "stop" in options or "special" in options:
                target = work / f"{name}.def"
                write_copy(source, target, edits, options.get("stop"), options.get("special"))
        elif target.exists():
            target.unlink()
    except (OSError, ValueError) as error:
        return False, f"{name}: UNEXPECTED, the copy could not be written ({error})"
    command = [sys.executable, str(CHECK), "--a", str(source), "--b", str(target), "--level", level]
    if "masters" in options:
        command += ["--masters", *options["masters"]]
    result = subprocess.run(command, capture_output=True, text=True)
    log = work / f"{name}.log"
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdict = f"frozen {level} {'pass' if must_pass else 'FAIL'}"
    matched = next((line for line in lines if all(word in line for word in expected)), None)
    good = bool(lines) and lines[-1] == verdict and (result.returncode == 0) == must_pass and matched is not None
    if good and target != source and target.exists():
        target.unlink()
    if good and must_pass:
        return True, f"{name}: passes as expected"
    if good:
        return True, f"{name}: fails as expected ({matched})"
    return False, (f"{name}: UNEXPECTED, exit {result.returncode}, wanted {verdict} and a line with "
                   f"{' / '.join(expected)}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", type=Path, default=ROOT / "build" / "lane" / "6_final.def")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "eco" / "tests" / "frozen")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    try:
        found = survey(arguments.definition)
        plan = cases(found, arguments.work)
    except (OSError, ValueError) as error:
        print(f"cannot prepare the cases: {error}")
        print("0 passed, 1 failed")
        return 1

    level = found.design
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda case: run_case(case, arguments.definition, arguments.work, level), plan))
    for good, line in results:
        print(line)
    passed = sum(good for good, _ in results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
