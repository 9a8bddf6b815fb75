#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter, defaultdict

KINDS = {"INV": "inv", "NAND2": "nand2", "NOR2": "nor2", "AOI21": "aoi21", "AOI22": "aoi21", "OAI21": "oai21",
         "OAI22": "oai21", "XOR2": "xor2", "XNOR2": "xor2", "BUF": "buf", "SDFH": "dff", "TIEHI": "tiehi",
         "TIELO": "tielo"}
FULL_CLUSTER = {"inv": 2, "nand2": 2, "nor2": 2, "aoi21": 1, "oai21": 1, "xor2": 1, "buf": 1, "dff": 2,
                "tiehi": 1, "tielo": 1}
TIE_POLARITY = {"tiehi": "hi", "tielo": "lo"}
DRIVES = {"1", "2"}
CLOCK_DRIVERS = ("BUF", "ICG")
MAX_DISTANCE_UM = 20.0
MIN_AREA_PCT = 1.0
MAX_PRINTED = 40

SPARE_NAME = re.compile(r"spare_c(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"spare_(c\d+)_(hi|lo)$")
SPARE_MASTER = re.compile(r"([A-Z0-9]+?)x([0-9a-z]+)_ASAP7_75t_(R|L|SL)$")
INTEGER = re.compile(r"-?\d+$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SIDEWAYS = {"E", "W", "FE", "FW"}
PLAIN_COMPONENT = re.compile(
    r"\s*- (\S+) (\S+)(?: \+ SOURCE [A-Z]+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)"
    r"(?: \+ (?:REGION \S+|HALO (?:SOFT )?-?\d+ -?\d+ -?\d+ -?\d+))* ;\s*$")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES",
                    "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "STYLES", "BEGINEXT"}
STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
              "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}

FILL, TAP, MACRO, STANDARD = "fill", "tap", "macro", "standard"


class InputError(Exception):
    pass


# cell library
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}


def read_lefs(paths):
    cells = {}
    for path in paths:
        try:
            handle = open(path, encoding="latin-1")
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        found = 0
        cell = pin = None
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    cell, pin = Cell(words[1]), None
                elif cell is None:
                    continue
                elif words[0] == "END" and words[1:] == [cell.name]:
                    if cell.width is None or cell.kind is None:
                        raise InputError(f"LEF {path} line {number}: macro {cell.name} has no SIZE or CLASS")
                    cells[cell.name] = cell
                    found += 1
                    cell = None
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    cell.pins[pin] = [None, "SIGNAL"]
                elif pin is not None and words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                    cell.pins[pin][0 if words[0] == "DIRECTION" else 1] = words[1].rstrip(";")
                elif pin is None and words[0] == "CLASS" and len(words) >= 2:
                    cell.kind = words[1].rstrip(";")
                elif pin is None and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"LEF {path} line {number}: cannot parse SIZE of {cell.name}")
                    try:
                        cell.width, cell.height = float(words[1]), float(words[3].rstrip(";"))
                    except ValueError:
                        raise InputError(f"LEF {path} line {number}: cannot parse SIZE of {cell.name}")
        if cell is not None:
            raise InputError(f"LEF {path} ends inside macro {cell.name}")
        if not found:
            raise InputError(f"LEF {path} holds no MACRO")
    return cells


# expected spares
def read_list(path):
    try:
        with open(path, encoding="latin-1") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the spare list {path}: {error.strerror}")
    if not lines or not lines[0].startswith("#"):
        raise InputError(f"spare list {path} does not begin with a comment line")
    expected = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        name = SPARE_NAME.match(words[1]) if len(words) == 3 else None
        if name is None or words[0] != f"c{name.group(1)}":
            raise InputError(f"spare list {path} line {number}: cannot parse: {line.strip()[:160]}")
        if words[1] in expected:
            raise InputError(f"spare list {path} line {number}: {words[1]} is listed twice")
        expected[words[1]] = (words[0], words[2])
    if not expected:
        raise InputError(f"spare list {path} lists no spare")
    return expected


# layout
class Design:
    def __init__(self, label, path, cells):
        self.label = label
        self.path = path
        self.cells = cells
        self.name = None
        self.dbu = None
        self.complete = False
        self.sections = set()
        self.shapes = {}
        self.masters = {}
        self.macros = Counter()
        self.spares = {}
        self.logic_x = []
        self.logic_y = []
        self.logic_names = []
        self.standard_area = 0
        self.spare_area = 0
        self.components = 0
        self.ports = {}
        self.nets = {}
        self.net_count = 0
        self.spare_pins = {}
        self.doubled_pins = []

    def where(self, number=None):
        if number is None:
            return f"{self.label} {self.path}"
        return f"{self.label} {self.path} line {number}"

    def shape(self, master):
        cell = self.cells.get(master)
        if master.startswith(("FILLER", "DECAP")):
            found = (FILL, 0, 0)
        elif cell is None or cell.kind not in ("CORE", "ENDCAP"):
            found = (MACRO, 0, 0)
        else:
            found = (TAP if master.startswith("TAPCELL") else STANDARD, round(cell.width * self.dbu),
                     round(cell.height * self.dbu))
        self.shapes[master] = found
        return found

    def add_component(self, name, master, status, x, y, orientation):
        self.components += 1
        category, width, height = self.shapes.get(master) or self.shape(master)
        if category is FILL:
            return
        self.masters[name] = master
        spare = name.startswith("spare_")
        if spare:
            if name in self.spares:
                raise InputError(f"{self.where()}: component {name} is listed twice")
            self.spares[name] = (master, status, x, y, orientation)
        if category is MACRO:
            self.macros[master] += 1
            return
        self.standard_area += width * height
        if spare:
            self.spare_area += width * height
        elif category is STANDARD and status != "UNPLACED":
            if orientation in SIDEWAYS:
                width, height = height, width
            self.logic_x.append(x + width / 2)
            self.logic_y.append(y + height / 2)
            self.logic_names.append(name)

    def add_net(self, name, connections, use):
        self.net_count += 1
        if not (TIE_NET.match(name) or any(instance in self.spares for instance, _ in connections)):
            return
        if name in self.nets:
            raise InputError(f"{self.where()}: net {name} is listed twice")
        self.nets[name] = (connections, use)
        for instance, pin in connections:
            if instance in self.spares:
                if (instance, pin) in self.spare_pins:
                    self.doubled_pins.append((instance, pin, self.spare_pins[(instance, pin)], name))
                self.spare_pins[(instance, pin)] = name


def statement(lines, words, design, what):
    while words[-1] != ";":
        try:
            _, line = next(lines)
        except StopIteration:
            raise InputError(f"{design.where()} ends inside {what}")
        words = words + line.split()
    return words


def section_count(words, design, number):
    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
        raise InputError(f"{design.where(number)}: cannot parse section header: {' '.join(words)}")
    return int(words[1])


def skip_section(lines, name, design):
    for _, line in lines:
        if line.startswith("END") and line.split()[:2] == ["END", name]:
            return
    raise InputError(f"{design.where()} ends inside {name}")


def component_statement(words, design, number):
    name, master = words[1], words[2]
    status, x, y, orientation = "UNPLACED", None, None, None
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise InputError(f"{design.where(number)}: cannot parse component {name}: "
                             f"{' '.join(words[index:])[:160]}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            place = words[index:index + 5]
            if (len(place) < 5 or place[0] != "(" or place[3] != ")" or not INTEGER.match(place[1])
                    or not INTEGER.match(place[2]) or place[4] not in ORIENTATIONS):
                raise InputError(f"{design.where(number)}: cannot parse placement of component {name}")
            status, x, y, orientation = keyword, int(place[1]), int(place[2]), place[4]
            index += 5
        elif keyword == "UNPLACED":
            status = "UNPLACED"
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 1
        elif keyword == "HALO":
            index += 1 if index < len(words) and words[index] == "SOFT" else 0
            if not all(INTEGER.match(word) for word in words[index:index + 4]):
                raise InputError(f"{design.where(number)}: cannot parse HALO of component {name}")
            index += 4
        elif keyword == "ROUTEHALO":
            index += 3
        elif keyword in ("GENERATE", "PROPERTY"):
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise InputError(f"{design.where(number)}: cannot parse component {name}: unknown option {keyword}")
        if index > len(words):
            raise InputError(f"{design.where(number)}: cannot parse component {name}: {keyword} is cut short")
    return name, master, status, x, y, orientation


def read_components(lines, declared, design):
    before = design.components
    pending = None
    start = None
    plain = PLAIN_COMPONENT.match
    for number, line in lines:
        if pending is None:
            match = plain(line)
            if match:
                name, master, status, x, y, orientation = match.groups()
                design.add_component(name, master, status, int(x), int(y), orientation)
                continue
            words = line.split()
            if not words:
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[0] != "-" or len(words) < 3:
                raise InputError(f"{design.where(number)}: cannot parse component: {line.strip()[:160]}")
            pending, start = words, number
        else:
            pending += line.split()
        if pending[-1] == ";":
            design.add_component(*component_statement(pending[:-1], design, start))
            pending = None
    else:
        raise InputError(f"{design.where()} ends inside COMPONENTS")
    if pending is not None:
        raise InputError(f"{design.where(start)}: component {pending[1]} has no closing semicolon")
    if design.components - before != declared:
        raise InputError(f"{design.where()}: COMPONENTS declares {declared} entries and holds "
                         f"{design.components - before}")


def read_pins(lines, declared, design):
    count = 0
    pending = None
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if pending is None:
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] != "-" or len(words) < 2:
                raise InputError(f"{design.where(number)}: cannot parse pin: {line.strip()[:160]}")
            pending = words
        else:
            pending += words
        if pending[-1] == ";":
            count += 1
            direction = None
            for index, word in enumerate(pending[:-2]):
                if word == "+" and pending[index + 1] == "DIRECTION":
                    direction = pending[index + 2]
            design.ports[pending[1]] = direction
            pending = None
    else:
        raise InputError(f"{design.where()} ends inside PINS")
    if pending is not None:
        raise InputError(f"{design.where()}: pin {pending[1]} has no closing semicolon")
    if count != declared:
        raise InputError(f"{design.where()}: PINS declares {declared} entries and holds {count}")


def read_nets(lines, declared, design):
    before = design.net_count
    state = None
    name = connections = use = pending = mode = start = None
    for number, line in lines:

        # routing is skipped up to the semicolon that ends the net
        if state == "wire":
            text = line.strip()
            if text.startswith("+ USE "):
                use = text.split()[2]
            if text.endswith(";"):
                design.add_net(name, connections, use)
                state = None
            continue

        words = line.split()
        if not words:
            continue
        if state is None:
            if words[0] == "END":
                if words[1:2] != ["NETS"]:
                    raise InputError(f"{design.where(number)}: cannot parse net: {line.strip()[:160]}")
                break
            if words[0] != "-" or len(words) < 2:
                raise InputError(f"{design.where(number)}: cannot parse net: {line.strip()[:160]}")
            name, connections, use, pending, mode, start = words[1], [], None, [], "pins", number
            words = words[2:]
            state = "head"

        tokens = pending + words
        count = len(tokens)
        index = 0
        result = None
        while index < count:
            token = tokens[index]
            if mode == "pins":
                if token == "(":
                    try:
                        close = tokens.index(")", index)
                    except ValueError:
                        break
                    inside = tokens[index + 1:close]
                    if not (len(inside) == 2 or inside[2:] == ["+", "SYNTHESIZED"]):
                        raise InputError(f"{design.where(number)}: cannot parse a connection of net {name}: "
                                         f"{' '.join(tokens[index:close + 1])[:160]}")
                    connections.append((inside[0], inside[1]))
                    index = close + 1
                    continue
                if token == "MUSTJOIN":
                    index += 1
                    continue
                if token not in ("+", ";"):
                    raise InputError(f"{design.where(number)}: cannot parse net {name}: "
                                     f"{' '.join(tokens[index:])[:160]}")
                mode = "options"
            if token == ";":
                if index != count - 1:
                    raise InputError(f"{design.where(number)}: text after the end of net {name}")
                result = "done"
                break
            if token == "+":
                if index + 1 >= count:
                    break
                keyword = tokens[index + 1]
                if keyword in WIRING:
                    result = "done" if tokens[-1] == ";" else "wire"
                    break
                if keyword == "USE":
                    if index + 2 >= count:
                        break
                    use = tokens[index + 2]
                    index += 3
                    continue
                index += 2
                continue
            index += 1
        if result == "done":
            design.add_net(name, connections, use)
            state = None
        elif result == "wire":
            state = "wire"
        else:
            pending = tokens[index:]
    else:
        raise InputError(f"{design.where()} ends inside NETS")
    if state is not None:
        raise InputError(f"{design.where(start)}: net {name} has no closing semicolon")
    if design.net_count - before != declared:
        raise InputError(f"{design.where()}: NETS declares {declared} nets and holds {design.net_count - before}")


def read_def(label, path, cells):
    design = Design(label, path, cells)
    try:
        handle = open(path, encoding="latin-1")
    except OSError as error:
        raise InputError(f"cannot read {label} {path}: {error.strerror}")
    try:
        with handle:
            lines = enumerate(handle, 1)
            for number, line in lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if keyword in ("COMPONENTS", "PINS", "NETS"):
                    if keyword in design.sections:
                        raise InputError(f"{design.where(number)}: a second {keyword} section")
                    if keyword == "COMPONENTS" and design.dbu is None:
                        raise InputError(f"{design.where(number)}: COMPONENTS comes before UNITS")
                    if keyword == "NETS" and "COMPONENTS" not in design.sections:
                        raise InputError(f"{design.where(number)}: NETS comes before COMPONENTS")
                    design.sections.add(keyword)
                    reader = {"COMPONENTS": read_components, "PINS": read_pins, "NETS": read_nets}[keyword]
                    reader(lines, section_count(words, design, number), design)
                elif keyword in SKIPPED_SECTIONS:
                    skip_section(lines, keyword, design)
                elif keyword == "END" and words[1:2] == ["DESIGN"]:
                    design.complete = True
                    break
                elif keyword in STATEMENTS:
                    words = statement(lines, words, design, keyword)
                    if keyword == "DESIGN":
                        design.name = words[1]
                    elif keyword == "UNITS":
                        if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit() or int(words[3]) == 0:
                            raise InputError(f"{design.where(number)}: cannot parse UNITS: {' '.join(words)}")
                        design.dbu = int(words[3])
                else:
                    raise InputError(f"{design.where(number)}: cannot parse: {line.strip()[:160]}")
    except OSError as error:
        raise InputError(f"cannot read {label} {path}: {error.strerror}")
    for section in ("COMPONENTS", "NETS"):
        if section not in design.sections:
            raise InputError(f"{design.where()} has no {section} section")
    if not design.complete:
        raise InputError(f"{design.where()} has no END DESIGN")
    return design


# checks
class Findings:
    def __init__(self, level):
        self.level = level
        self.lines = []
        self.details = []
        self.problems = []
        self.errors = []

    def figure(self, text):
        self.lines.append(f"spares {self.level} {text}")

    def detail(self, text):
        self.details.append(f"spares {self.level} {text}")

    def problem(self, text):
        self.problems.append(text)


def micrometres(value, dbu):
    return f"{value / dbu:.3f}"


def spare_kind(master):
    match = SPARE_MASTER.match(master)
    if match is None:
        return None, None, None
    return KINDS.get(match.group(1)), match.group(2), match.group(3)


def net_driver_text(design, net):
    drivers = drivers_of(design, net)
    if not drivers:
        return "no driver"
    return ", ".join(text for _, text in drivers)


def drivers_of(design, net):
    drivers = []
    for instance, pin in design.nets[net][0]:
        if instance == "PIN":
            if design.ports.get(pin) == "INPUT":
                drivers.append(("port", f"port {pin}"))
            continue
        master = design.masters.get(instance)
        cell = design.cells.get(master) if master else None
        if cell is not None and cell.pins.get(pin, [None])[0] == "OUTPUT":
            drivers.append((master, f"{instance}/{pin} ({master})"))
    return drivers


def check_list(design, expected, findings):
    for name, (cluster, master) in sorted(expected.items()):
        if name not in design.spares:
            findings.problem(f"expected spare {name} ({master}) is missing")
        elif design.spares[name][0] != master:
            findings.problem(f"spare {name} is {design.spares[name][0]}, the list gives {master}")
    for name in sorted(design.spares):
        if SPARE_NAME.match(name) is None:
            findings.problem(f"component {name} ({design.spares[name][0]}) is named like a spare but not "
                             f"as spare_c<NNN>_<kind>_<i>")
        elif name not in expected:
            findings.problem(f"spare {name} ({design.spares[name][0]}) is not in the list")

    missing = sorted({cluster for cluster, _ in expected.values()}
                     - {f"c{SPARE_NAME.match(name).group(1)}" for name in design.spares if SPARE_NAME.match(name)})
    for cluster in missing:
        findings.problem(f"cluster {cluster} of the list has no spare in the DEF")


def check_cells(design, findings):
    clusters = defaultdict(list)
    kinds = Counter()
    thresholds = Counter()
    for name, (master, status, *_) in sorted(design.spares.items()):
        match = SPARE_NAME.match(name)
        if match is None:
            continue
        kind, drive, threshold = spare_kind(master)
        clusters[f"c{match.group(1)}"].append(name)
        if kind is None:
            findings.problem(f"spare {name} is {master}, which is of no spare kind")
            kinds["other"] += 1
            continue
        kinds[kind] += 1
        thresholds[threshold] += 1
        if drive not in DRIVES:
            findings.problem(f"spare {name} is {master}, drive x{drive}, where only x1 and x2 are allowed")
        if master not in design.cells:
            findings.problem(f"spare {name}: master {master} is not in the LEFs")
        if status == "UNPLACED":
            findings.problem(f"spare {name} is not placed")

    findings.figure("kinds: " + ", ".join(f"{kind} {kinds[kind]}" for kind in FULL_CLUSTER)
                    + (f", other {kinds['other']}" if kinds["other"] else ""))
    findings.figure("threshold: " + (", ".join(f"{threshold} {count}" for threshold, count
                                               in sorted(thresholds.items())) or "none"))
    if len(thresholds) > 1:
        findings.problem("spares are in more than one threshold: "
                         + ", ".join(f"{threshold} {count}" for threshold, count in sorted(thresholds.items())))

    # cluster contents
    full = {}
    for cluster in sorted(clusters):
        counts = Counter(spare_kind(design.spares[name][0])[0] for name in clusters[cluster])
        short = [f"{kind} {counts[kind]} of {need}" for kind, need in FULL_CLUSTER.items() if counts[kind] < need]
        corners = []
        for name in clusters[cluster]:
            master, status, x, y, orientation = design.spares[name]
            shape = design.shapes.get(master)
            if status == "UNPLACED" or shape is None or shape[0] is MACRO:
                continue
            width, height = shape[1:]
            if orientation in SIDEWAYS:
                width, height = height, width
            corners.append((x, y, x + width, y + height))
        centre = None
        if corners:
            centre = ((min(corner[0] for corner in corners) + max(corner[2] for corner in corners)) / 2,
                      (min(corner[1] for corner in corners) + max(corner[3] for corner in corners)) / 2)
        if short:
            findings.problem(f"cluster {cluster} is not full: {', '.join(short)}")
        elif centre is not None:
            full[cluster] = centre
        where = (f"centre {micrometres(centre[0], design.dbu)} {micrometres(centre[1], design.dbu)} um"
                 if centre else "not placed")
        findings.detail(f"cluster {cluster} {'full' if not short else 'SHORT'} "
                        + " ".join(f"{kind} {counts[kind]}" for kind in FULL_CLUSTER) + f" {where}")
    findings.figure(f"clusters: {len(clusters)}, {len(full)} full")
    return clusters, full


def check_pins(design, clusters, findings):
    tied = Counter()
    outputs = Counter()
    clock_nets = Counter()
    for instance, pin, first, second in design.doubled_pins:
        if first == second:
            findings.problem(f"spare {instance} pin {pin} is listed twice on net {first}")
        else:
            findings.problem(f"spare {instance} pin {pin} is on two nets, {first} and {second}")

    for cluster, names in sorted(clusters.items()):
        for name in names:
            master = design.spares[name][0]
            cell = design.cells.get(master)
            kind = spare_kind(master)[0]
            if cell is None or kind is None:
                continue
            for pin, (direction, use) in sorted(cell.pins.items()):
                if use in ("POWER", "GROUND"):
                    continue
                net = design.spare_pins.get((name, pin))
                if direction is None:
                    findings.problem(f"spare {name}: pin {pin} of {master} has no direction in the LEFs")
                elif use == "CLOCK":
                    check_clock(design, name, pin, net, clock_nets, findings)
                elif direction == "INPUT":
                    if net in (f"spare_{cluster}_hi", f"spare_{cluster}_lo"):
                        tied[net[-2:]] += 1
                    else:
                        tied["other"] += 1
                        place = f"on net {net}" if net else "on no net"
                        findings.problem(f"spare {name} input {pin} is {place}, not on a tie net of cluster {cluster}")
                elif kind in TIE_POLARITY:
                    own = f"spare_{cluster}_{TIE_POLARITY[kind]}"
                    others = [] if net is None else [connection for connection in design.nets[net][0]
                                                     if connection != (name, pin)]
                    if net == own:
                        outputs["tie"] += 1
                    elif others:
                        findings.problem(f"tie cell {name} output {pin} is on net {net}, not on {own}")
                    else:
                        outputs["open"] += 1
                else:
                    others = [] if net is None else [connection for connection in design.nets[net][0]
                                                     if connection != (name, pin)]
                    if others:
                        outputs["connected"] += 1
                        shown = " ".join(f"{instance}/{other}" for instance, other in others[:3])
                        findings.problem(f"spare {name} output {pin} is connected to net {net} with {len(others)} "
                                         f"other pins ({shown})")
                    else:
                        outputs["open" if net is None else "own net"] += 1

    findings.figure(f"tie-offs: {sum(tied.values())} inputs, {tied['hi']} on hi nets, {tied['lo']} on lo nets, "
                    f"{tied['other']} elsewhere")
    findings.figure(f"outputs: {outputs['open'] + outputs['own net']} open ({outputs['own net']} on a net of "
                    f"their own), {outputs['connected']} connected, {outputs['tie']} tie outputs on tie nets")
    findings.figure(f"flop clocks: {sum(clock_nets.values())} on {len(clock_nets)} nets"
                    + "".join(f", {net} {count}" for net, count in clock_nets.most_common(4)))


def check_clock(design, name, pin, net, clock_nets, findings):
    if net is None:
        findings.problem(f"spare {name} clock {pin} is on no net")
        return
    drivers = drivers_of(design, net)
    tie = TIE_NET.match(net) or any(spare_kind(master)[0] in TIE_POLARITY or master.startswith("TIE")
                                    for master, _ in drivers if master != "port")
    if tie:
        findings.problem(f"spare {name} clock {pin} is on tie net {net}")
        return
    clock = design.nets[net][1] == "CLOCK" or any(master == "port" or master.startswith(CLOCK_DRIVERS)
                                                  for master, _ in drivers)
    if not drivers or not clock:
        findings.problem(f"spare {name} clock {pin} is on net {net}, which is no clock net "
                         f"({net_driver_text(design, net)})")
        return
    clock_nets[net] += 1


def check_tie_nets(design, findings):
    count = 0
    for net, (connections, _) in sorted(design.nets.items()):
        match = TIE_NET.match(net)
        if match is None:
            continue
        count += 1
        cluster, polarity = match.groups()
        outside = []
        drivers = []
        for instance, pin in connections:
            spare = SPARE_NAME.match(instance) if instance in design.spares else None
            if spare is None or f"c{spare.group(1)}" != cluster:
                outside.append(f"port {pin}" if instance == "PIN" else f"{instance}/{pin}")
                continue
            master = design.spares[instance][0]
            cell = design.cells.get(master)
            if cell is not None and cell.pins.get(pin, [None])[0] == "OUTPUT":
                drivers.append((instance, spare_kind(master)[0]))
        if outside:
            findings.problem(f"tie net {net} reaches {len(outside)} pins outside the spares of cluster {cluster} "
                             f"({' '.join(outside[:3])})")
        wanted = "tiehi" if polarity == "hi" else "tielo"
        if not any(kind == wanted for _, kind in drivers):
            findings.problem(f"tie net {net} is driven by no {wanted.upper()} of cluster {cluster}")
        for instance, kind in drivers:
            if kind != wanted and kind in TIE_POLARITY:
                findings.problem(f"tie net {net} is driven by {instance}, a {kind.upper()}")
    findings.figure(f"tie nets: {count}")


def nearest_clusters(design, full):
    if not design.logic_names:
        return None
    size = MAX_DISTANCE_UM * design.dbu
    grid = defaultdict(list)
    for cluster, (x, y) in full.items():
        grid[(int(x // size), int(y // size))].append((x, y, cluster))
    columns = [key[0] for key in grid]
    rows = [key[1] for key in grid]
    left, right, bottom, top = min(columns), max(columns), min(rows), max(rows)
    distances = []
    for index in range(len(design.logic_names)):
        x, y = design.logic_x[index], design.logic_y[index]
        column, row = int(x // size), int(y // size)
        reach = max(abs(column - left), abs(column - right), abs(row - bottom), abs(row - top))
        best = None
        ring = 0

        # a cluster beyond ring r lies at least r grid steps away along one axis
        while ring <= reach:
            for key in ring_keys(column, row, ring):
                for centre_x, centre_y, cluster in grid.get(key, ()):
                    distance = abs(x - centre_x) + abs(y - centre_y)
                    if best is None or distance < best[0]:
                        best = (distance, cluster)
            if best is not None and best[0] <= ring * size:
                break
            ring += 1
        distances.append((best[0], index, best[1]))
    return distances


def ring_keys(column, row, ring):
    if ring == 0:
        return [(column, row)]
    keys = [(column + step, row + side) for step in range(-ring, ring + 1) for side in (-ring, ring)]
    keys += [(column + side, row + step) for step in range(-ring + 1, ring) for side in (-ring, ring)]
    return keys


def check_distance(design, full, findings):
    if not design.logic_names:
        findings.figure("distance: no logic cell")
        return None
    if not full:
        findings.figure("distance: no full cluster")
        findings.problem(f"no full cluster for {len(design.logic_names)} logic cells")
        return None
    distances = nearest_clusters(design, full)
    distances.sort(reverse=True)
    limit = MAX_DISTANCE_UM * design.dbu
    far = [entry for entry in distances if entry[0] > limit]
    worst, index, cluster = distances[0]
    name = design.logic_names[index]
    text = (f"{worst / design.dbu:.3f} um, {name} ({design.masters[name]}) at "
            f"{micrometres(design.logic_x[index], design.dbu)} {micrometres(design.logic_y[index], design.dbu)} "
            f"from cluster {cluster} at {micrometres(full[cluster][0], design.dbu)} "
            f"{micrometres(full[cluster][1], design.dbu)}")
    findings.figure(f"distance: worst {text} (at most {MAX_DISTANCE_UM:g} um, {len(distances)} logic cells)")
    if far:
        findings.problem(f"{len(far)} logic cells are more than {MAX_DISTANCE_UM:g} um from a full cluster, "
                         f"the farthest {text}")
    for distance, index, cluster in far[:20]:
        findings.detail(f"far cell {design.logic_names[index]} {distance / design.dbu:.3f} um from {cluster}")
    return worst / design.dbu


def check_area(design, findings):
    if design.standard_area == 0:
        findings.problem("the DEF holds no standard cell")
        return None
    share = 100 * design.spare_area / design.standard_area
    square = design.dbu * design.dbu
    findings.figure(f"area: {design.spare_area / square:.2f} um2 of spares in {design.standard_area / square:.2f} "
                    f"um2 of standard cells, {share:.2f}% (at least {MIN_AREA_PCT:g}%)")
    if share < MIN_AREA_PCT:
        findings.problem(f"spare area share {share:.2f}% is under {MIN_AREA_PCT:g}%")
    return share


def spare_connections(design):
    pins = defaultdict(dict)
    for (instance, pin), net in design.spare_pins.items():
        pins[instance][pin] = net
    return pins


def check_reference(design, reference, findings):
    if reference.dbu != design.dbu:
        findings.problem(f"the reference has {reference.dbu} units a micron, the DEF {design.dbu}")
        return
    ours, theirs = spare_connections(design), spare_connections(reference)
    differ = 0
    for name in sorted(set(design.spares) | set(reference.spares)):
        if name not in reference.spares:
            findings.problem(f"spare {name} is not in the reference")
            differ += 1
            continue
        if name not in design.spares:
            findings.problem(f"spare {name} of the reference is not in the DEF")
            differ += 1
            continue
        master, _, x, y, orientation = design.spares[name]
        old_master, _, old_x, old_y, old_orientation = reference.spares[name]
        changes = []
        if master != old_master:
            changes.append(f"spare {name} is {master}, {old_master} in the reference")
        if (x, y, orientation) != (old_x, old_y, old_orientation):
            changes.append(f"spare {name} is at {place_text(x, y, orientation, design.dbu)}, "
                           f"at {place_text(old_x, old_y, old_orientation, design.dbu)} in the reference")
        for pin in sorted(set(ours[name]) | set(theirs[name])):
            if ours[name].get(pin) != theirs[name].get(pin):
                changes.append(f"spare {name} pin {pin} is on {ours[name].get(pin) or 'no net'}, "
                               f"on {theirs[name].get(pin) or 'no net'} in the reference")
        for change in changes:
            findings.problem(change)
        differ += bool(changes)
    findings.figure(f"reference: {len(design.spares)} spares compared with {reference.path}, {differ} differ")


def place_text(x, y, orientation, dbu):
    if x is None:
        return "no place"
    return f"{micrometres(x, dbu)} {micrometres(y, dbu)} {orientation}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True, metavar="DEF")
    parser.add_argument("--lef", required=True, action="extend", nargs="+")
    parser.add_argument("--expected", required=True, metavar="SPARES_TXT")
    parser.add_argument("--reference", metavar="DEF")
    parser.add_argument("--level", required=True, metavar="NAME")
    parser.add_argument("--report", metavar="FILE")
    arguments = parser.parse_args()
    level = arguments.level
    findings = Findings(level)
    started = time.monotonic()

    try:
        cells = read_lefs(arguments.lef)
        expected = read_list(arguments.expected)
        design = read_def("DEF", arguments.definition, cells)
        reference = read_def("reference", arguments.reference, cells) if arguments.reference else None
    except InputError as error:
        findings.errors.append(str(error))
        write(findings, arguments.report, f"SPARES FAIL {level}: {len(findings.errors)} problems")
        return 2

    findings.figure(f"design {design.name}, {design.components} components, {len(design.spares)} spares, "
                    f"{len(expected)} listed, {len(design.logic_names)} logic cells, "
                    f"macros " + (" ".join(f"{master} {count}" for master, count in sorted(design.macros.items()))
                                  or "none"))
    check_list(design, expected, findings)
    clusters, full = check_cells(design, findings)
    check_pins(design, clusters, findings)
    check_tie_nets(design, findings)
    worst = check_distance(design, full, findings)
    share = check_area(design, findings)
    if reference is not None:
        check_reference(design, reference, findings)
    findings.figure(f"read and checked in {time.monotonic() - started:.1f} s")

    if findings.problems:
        write(findings, arguments.report, f"SPARES FAIL {level}: {len(findings.problems)} problems")
        return 1
    distance = "no logic cell" if worst is None else f"worst distance {worst:.3f} um"
    write(findings, arguments.report, f"SPARES PASS {level}: {len(full)} full clusters, {len(design.spares)} spares, "
          f"{distance}, spare area {share:.2f}%")
    return 0


def write(findings, report, verdict):
    problems = [f"spares {findings.level} error: {error}" for error in findings.errors]
    problems += [f"spares {findings.level} problem: {problem}" for problem in findings.problems]
    shown = problems if len(problems) <= MAX_PRINTED else problems[:MAX_PRINTED - 1]
    for line in findings.lines + shown:
        print(line)
    if len(shown) < len(problems):
        print(f"spares {findings.level} problem: {len(problems) - len(shown)} more"
              + (f", listed in {report}" if report else ""))
    print(verdict)
    if report:
        try:
            with open(report, "w") as handle:
                handle.write("\n".join(findings.lines + findings.details + problems + [verdict]) + "\n")
        except OSError as error:
            print(f"spares {findings.level} error: cannot write {report}: {error.strerror}")
            print(f"SPARES FAIL {findings.level}: {len(findings.problems) + 1} problems")
            sys.exit(2)


if __name__ == "__main__":
    sys.exit(main())
