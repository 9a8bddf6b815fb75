#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter

DEFAULT_MASTERS = ["fakeram_*", "pte_lane"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER"}
NET_VALUES = {"USE", "SOURCE", "PATTERN", "ORIGINAL", "VOLTAGE", "WEIGHT", "ESTCAP"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES", "BLOCKAGES",
                    "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS", "STYLES", "BEGINEXT"}
INTEGER = re.compile(r"-?\d+$")
PLAIN_COMPONENT = re.compile(
    r"\s*- (\S+) (\S+)(?: \+ SOURCE [A-Z]+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)"
    r"(?: \+ HALO (?:SOFT )?-?\d+ -?\d+ -?\d+ -?\d+)? ;\s*$")
PLAIN_PATH = re.compile(
    r"\s*NEW (\S+) (\d+) \+ SHAPE ([A-Z]+) \( (-?\d+) (-?\d+) \) "
    r"(?:\( (-?\d+|\*) (-?\d+|\*) \)|(?!(?:NEW|MASK)\s)([^\s()*;+]+))( ;)?\s*$")
MAX_LISTED = 20


class DefError(Exception):
    pass


class Layout:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        self.units = None
        self.die_area = None
        self.via_definitions = {}
        self.macros = None
        self.nets = None
        self.shapes = Counter()
        self.used_vias = set()

    def where(self, number=None):
        if number is None:
            return f"{self.label} ({self.path})"
        return f"{self.label} ({self.path}) line {number}"


def statement(lines, first, layout, what):
    words = first.split()
    while words[-1] != ";":
        try:
            number, line = next(lines)
        except StopIteration:
            raise DefError(f"{layout.where()} ends inside {what}")
        words += line.split()
    return words[1:-1]


def section_count(words, layout, number):
    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
        raise DefError(f"{layout.where(number)}: cannot parse section header: {' '.join(words)}")
    return int(words[1])


def skip_section(lines, name, layout):
    for number, line in lines:
        if line.startswith("END") and line.split()[:2] == ["END", name]:
            return
    raise DefError(f"{layout.where()} ends inside {name}")


# vias
def read_vias(lines, declared, layout):
    pending = None
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if pending is None and words[:2] == ["END", "VIAS"]:
            break
        if pending is None:
            if words[0] != "-" or len(words) < 2:
                raise DefError(f"{layout.where(number)}: cannot parse via definition: {line.strip()}")
            pending = words
        else:
            pending += words
        if pending[-1] == ";":
            name, body = pending[1], pending[2:-1]
            clauses = [" ".join(clause.split()) for clause in " ".join(body).split("+")]
            layout.via_definitions[name] = " + ".join(sorted(clause for clause in clauses if clause))
            pending = None
    else:
        raise DefError(f"{layout.where()} ends inside VIAS")
    if pending is not None:
        raise DefError(f"{layout.where()} has an unterminated via definition {pending[1]}")
    if len(layout.via_definitions) != declared:
        raise DefError(f"{layout.where()}: VIAS declares {declared} definitions and holds "
                       f"{len(layout.via_definitions)}")


# components
def component_options(words, layout, number):
    name, master = words[1], words[2]
    placement = ("UNPLACED",)
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise DefError(f"{layout.where(number)}: cannot parse component {name}: {' '.join(words[index:])}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            point = words[index:index + 4]
            if (len(point) < 4 or point[0] != "(" or point[3] != ")" or not INTEGER.match(point[1])
                    or not INTEGER.match(point[2]) or index + 4 >= len(words) or words[index + 4] not in ORIENTATIONS):
                raise DefError(f"{layout.where(number)}: cannot parse placement of component {name}")
            placement = (keyword, int(point[1]), int(point[2]), words[index + 4])
            index += 5
        elif keyword == "UNPLACED":
            placement = ("UNPLACED",)
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 1
        elif keyword in ("HALO", "ROUTEHALO"):
            if keyword == "HALO" and index < len(words) and words[index] == "SOFT":
                index += 1
            size = 4 if keyword == "HALO" else 1
            if not all(INTEGER.match(word) for word in words[index:index + size]):
                raise DefError(f"{layout.where(number)}: cannot parse {keyword} of component {name}")
            index += size + (2 if keyword == "ROUTEHALO" else 0)
        elif keyword in ("GENERATE", "PROPERTY"):
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise DefError(f"{layout.where(number)}: cannot parse component {name}: unknown option {keyword}")
        if index > len(words):
            raise DefError(f"{layout.where(number)}: cannot parse component {name}: {keyword} is cut short")
    return master, placement


def read_components(lines, declared, layout, masters):
    layout.macros = {}
    count = 0
    pending = None
    start = None
    for number, line in lines:
        if pending is None:
            plain = PLAIN_COMPONENT.match(line)
            if plain:
                count += 1
                name, master, status, x, y, orientation = plain.groups()
                if masters.match(master):
                    if name in layout.macros:
                        raise DefError(f"{layout.where(number)}: component {name} is listed twice")
                    layout.macros[name] = (master, (status, int(x), int(y), orientation))
                continue
            words = line.split()
            if not words:
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[0] != "-" or len(words) < 3:
                raise DefError(f"{layout.where(number)}: cannot parse component: {line.strip()}")
            pending, start = words, number
        else:
            pending += line.split()
        if pending and pending[-1] == ";":
            if len(pending) < 4:
                raise DefError(f"{layout.where(start)}: cannot parse component: {' '.join(pending)}")
            count += 1
            master, placement = component_options(pending[:-1], layout, start)
            if masters.match(master):
                if pending[1] in layout.macros:
                    raise DefError(f"{layout.where(start)}: component {pending[1]} is listed twice")
                layout.macros[pending[1]] = (master, placement)
            pending = None
    else:
        raise DefError(f"{layout.where()} ends inside COMPONENTS")
    if pending is not None:
        raise DefError(f"{layout.where(start)}: component {pending[1]} has no closing semicolon")
    if count != declared:
        raise DefError(f"{layout.where()}: COMPONENTS declares {declared} entries and holds {count}")


# special nets
class Tokens:
    def __init__(self, lines, layout):
        self.lines = lines
        self.layout = layout
        self.words = []
        self.index = 0
        self.number = None
        self.text = ""

    def peek(self, offset=0):
        while self.index + offset >= len(self.words):
            try:
                self.number, self.text = next(self.lines)
            except StopIteration:
                raise DefError(f"{self.layout.where()} ends inside SPECIALNETS")
            self.words = self.words[self.index:] + self.text.split()
            self.index = 0
        return self.words[self.index + offset]

    def plain_path(self):
        if self.index < len(self.words):
            return None
        try:
            self.number, self.text = next(self.lines)
        except StopIteration:
            raise DefError(f"{self.layout.where()} ends inside SPECIALNETS")
        match = PLAIN_PATH.match(self.text)
        if match is None:
            self.words = self.text.split()
        else:
            self.words = [";"] if match.group(9) else []
        self.index = 0
        return match

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def expect(self, word):
        if self.take() != word:
            self.fail(f"expected {word}")

    def integer(self):
        word = self.take()
        if not INTEGER.match(word):
            self.fail(f"expected a number, found {word}")
        return int(word)

    def fail(self, what):
        raise DefError(f"{self.layout.where(self.number)}: cannot parse special net ({what}): "
                       f"{self.text.strip()[:160]}")


def point(tokens, previous):
    tokens.expect("(")
    coordinates = []
    for axis in range(2):
        word = tokens.take()
        if word == "*":
            if previous is None:
                tokens.fail("a first point cannot repeat a coordinate")
            coordinates.append(previous[axis])
        elif INTEGER.match(word):
            coordinates.append(int(word))
        else:
            tokens.fail(f"expected a coordinate, found {word}")
    extension = None
    if tokens.peek() != ")":
        extension = tokens.integer()
    tokens.expect(")")
    return coordinates[0], coordinates[1], extension


def words_of(*parts):
    return " ".join(str(part) for part in parts if part is not None and part is not False and part != "")


def show(location):
    x, y, extension = location
    return f"( {x} {y} )" if extension is None else f"( {x} {y} {extension} )"


def via_key(net, status, name, location, shape, mask, orientation, array):
    return words_of(net, status, "via", name, orientation, shape, mask and f"mask {mask}",
                    f"at ( {location[0]} {location[1]} )", " ".join(array))


# keys as words_of would give them, written out for speed
def plain_shape(plain, layout, net, status):
    layer, width, shape, x, y, x_end, y_end, via = plain.groups()[:8]
    x, y = int(x), int(y)
    if via:
        layout.shapes[f"{net} {status} via {via} {shape} at ( {x} {y} )"] += 1
        layout.used_vias.add(via)
        return
    x_end = x if x_end == "*" else int(x_end)
    y_end = y if y_end == "*" else int(y_end)
    if (x_end, y_end) < (x, y):
        x, y, x_end, y_end = x_end, y_end, x, y
    layout.shapes[f"{net} {status} wire {layer} width {int(width)} {shape} ( {x} {y} ) ( {x_end} {y_end} )"] += 1


def routed_path(tokens, layout, net, status):
    layer = tokens.take()
    width = tokens.integer()
    shape = style = None
    while tokens.peek() == "+" and tokens.peek(1) in ("SHAPE", "STYLE"):
        tokens.take()
        if tokens.take() == "SHAPE":
            shape = tokens.take()
        else:
            style = tokens.integer()
    if tokens.peek() != "(":
        tokens.fail("a path must start with a point")

    # a via moves the path to its other layer from the via's location on
    label = layer
    previous = None
    mask = None
    segments = 0
    plain = None
    while True:
        if tokens.index >= len(tokens.words):
            plain = tokens.plain_path()
            if plain is not None:
                break
        word = tokens.peek()
        if word == "(":
            location = point(tokens, previous)
            if previous is not None:
                ends = sorted([previous, location], key=lambda end: (end[0], end[1]))
                layout.shapes[words_of(net, status, "wire", label, "width", width, shape,
                                       style is not None and f"style {style}", mask and f"mask {mask}",
                                       show(ends[0]), show(ends[1]))] += 1
                segments += 1
            previous = location
            mask = None
        elif word == "MASK":
            tokens.take()
            mask = tokens.take()
        elif word in ("NEW", "+", ";"):
            break
        else:
            name = tokens.take()
            if name in WIRING or INTEGER.match(name):
                tokens.fail(f"unexpected {name} in a path")
            orientation = None
            array = []
            plain = tokens.plain_path()
            if plain is None and tokens.peek() in ORIENTATIONS:
                orientation = tokens.take()
            if plain is None and tokens.peek() == "DO":
                for expected in ("DO", None, "BY", None, "STEP", None, None):
                    word = tokens.take()
                    if expected and word != expected:
                        tokens.fail(f"expected {expected}")
                    array.append(word)
            layout.shapes[via_key(net, status, name, previous, shape, mask, orientation, array)] += 1
            layout.used_vias.add(name)
            label = f"{layer}>{name}"
            segments += 1
            mask = None
            if plain is not None:
                break
    if segments == 0:
        layout.shapes[words_of(net, status, "wire", label, "width", width, shape, show(previous))] += 1
    return plain


def routed_paths(tokens, layout, net, status):
    plain = routed_path(tokens, layout, net, status)
    while True:

        # one NEW statement to a line, as the DEF writer puts it, is read whole
        while plain is not None:
            plain_shape(plain, layout, net, status)
            plain = tokens.plain_path()

        if tokens.peek() != "NEW":
            return
        tokens.take()
        plain = routed_path(tokens, layout, net, status)


def read_special_nets(lines, declared, layout):
    layout.nets = {}
    tokens = Tokens(lines, layout)
    while True:
        word = tokens.take()
        if word == "END":
            tokens.expect("SPECIALNETS")
            break
        if word != "-":
            tokens.fail(f"expected a net, found {word}")
        net = tokens.take()
        if net in layout.nets:
            tokens.fail(f"net {net} is listed twice")
        layout.nets[net] = None
        while tokens.peek() == "(":
            tokens.take()
            tokens.take()
            tokens.take()
            if tokens.peek() == "+":
                tokens.take()
                tokens.expect("SYNTHESIZED")
            tokens.expect(")")

        # the status, shape and mask of a wiring statement carry to the RECT, POLYGON and VIA statements after it
        status, shape, mask = None, None, None
        while True:
            word = tokens.take()
            if word == ";":
                break
            if word != "+":
                tokens.fail(f"expected + or ;, found {word}")
            keyword = tokens.take()
            if keyword in WIRING or keyword == "SHIELD":
                status = keyword if keyword != "SHIELD" else f"SHIELD {tokens.take()}"
                shape = mask = None
                if tokens.peek() not in ("+", ";"):
                    routed_paths(tokens, layout, net, status)
            elif keyword == "SHAPE":
                shape = tokens.take()
            elif keyword == "MASK":
                mask = tokens.take()
            elif keyword in ("RECT", "POLYGON"):
                layer = tokens.take()
                own_mask = mask
                if tokens.peek() == "+" and tokens.peek(1) == "MASK":
                    tokens.take()
                    tokens.take()
                    own_mask = tokens.take()
                corners = []
                while tokens.peek() == "(":
                    corners.append(point(tokens, corners[-1] if corners else None))
                if keyword == "RECT":
                    if len(corners) != 2:
                        tokens.fail("a RECT needs two points")
                    (x0, y0, _), (x1, y1, _) = corners
                    outline = f"( {min(x0, x1)} {min(y0, y1)} ) ( {max(x0, x1)} {max(y0, y1)} )"
                else:
                    if len(corners) < 3:
                        tokens.fail("a POLYGON needs three points")
                    first = corners.index(min(corners))
                    outline = " ".join(show(corner) for corner in corners[first:] + corners[:first])
                layout.shapes[words_of(net, status, keyword.lower(), layer, shape,
                                       own_mask and f"mask {own_mask}", outline)] += 1
            elif keyword == "VIA":
                name = tokens.take()
                own_mask = mask
                if tokens.peek() == "+" and tokens.peek(1) == "MASK":
                    tokens.take()
                    tokens.take()
                    own_mask = tokens.take()
                orientation = tokens.take() if tokens.peek() in ORIENTATIONS else None
                if tokens.peek() != "(":
                    tokens.fail("a VIA needs a point")
                while tokens.peek() == "(":
                    location = point(tokens, None)
                    layout.shapes[via_key(net, status, name, location, shape, own_mask, orientation, [])] += 1
                layout.used_vias.add(name)
            elif keyword in NET_VALUES:
                value = tokens.take()
                if keyword == "USE":
                    layout.nets[net] = value
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while tokens.peek() not in ("+", ";"):
                    tokens.take()
            else:
                tokens.fail(f"unknown statement + {keyword}")
    if len(layout.nets) != declared:
        raise DefError(f"{layout.where()}: SPECIALNETS declares {declared} nets and holds {len(layout.nets)}")


def read_layout(label, path, masters, patterns):
    layout = Layout(label, path)
    try:
        handle = open(path, encoding="latin-1")
    except OSError as error:
        raise DefError(f"cannot read {label} ({path}): {error.strerror}")
    try:
        with handle:
            lines = enumerate(handle, 1)
            for number, line in lines:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "UNITS":
                    layout.units = " ".join(statement(lines, line, layout, "UNITS"))
                elif keyword == "DIEAREA":
                    layout.die_area = " ".join(statement(lines, line, layout, "DIEAREA"))
                elif keyword == "VIAS":
                    read_vias(lines, section_count(words, layout, number), layout)
                elif keyword == "COMPONENTS":
                    if layout.macros is not None:
                        raise DefError(f"{layout.where(number)}: a second COMPONENTS section")
                    read_components(lines, section_count(words, layout, number), layout, masters)
                elif keyword == "SPECIALNETS":
                    if layout.nets is not None:
                        raise DefError(f"{layout.where(number)}: a second SPECIALNETS section")
                    read_special_nets(lines, section_count(words, layout, number), layout)
                elif keyword in SKIPPED_SECTIONS:
                    skip_section(lines, keyword, layout)
                elif words[:2] == ["END", "DESIGN"]:
                    break

                if layout.macros is not None and layout.nets is not None:
                    break
    except OSError as error:
        raise DefError(f"cannot read {label} ({path}): {error.strerror}")

    for section, value in (("UNITS", layout.units), ("DIEAREA", layout.die_area),
                           ("COMPONENTS", layout.macros), ("SPECIALNETS", layout.nets)):
        if value is None:
            raise DefError(f"{layout.where()} has no {section} section")
    if not layout.macros:
        raise DefError(f"no component of {layout.where()} has a master matching {' '.join(patterns)}")
    return layout


def placement_text(placement):
    if placement[0] == "UNPLACED":
        return "UNPLACED"
    return f"{placement[0]} ( {placement[1]} {placement[2]} ) {placement[3]}"


def compare(a, b, level):
    figures = []
    differences = []

    # outline
    for figure, first, second in (("units", a.units, b.units), ("die_area", a.die_area, b.die_area)):
        if first == second:
            figures.append(f"{figure} same")
        else:
            figures.append(f"{figure} differ")
            differences.append(f"{figure} {first} in A, {second} in B")

    # macros
    only_a = sorted(set(a.macros) - set(b.macros))
    only_b = sorted(set(b.macros) - set(a.macros))
    changed = 0
    for name in only_a:
        differences.append(f"macro {name} ({a.macros[name][0]}) only in A")
    for name in only_b:
        differences.append(f"macro {name} ({b.macros[name][0]}) only in B")
    for name in sorted(set(a.macros) & set(b.macros)):
        (master_a, placement_a), (master_b, placement_b) = a.macros[name], b.macros[name]
        if master_a != master_b:
            differences.append(f"macro {name} master {master_a} in A, {master_b} in B")
        if placement_a != placement_b:
            differences.append(f"macro {name} placed {placement_text(placement_a)} in A, "
                               f"{placement_text(placement_b)} in B")
        changed += master_a != master_b or placement_a != placement_b
    if only_a or only_b or changed:
        figures.append(f"macros {len(a.macros)} differ ({len(only_a)} only in A, {len(only_b)} only in B, "
                       f"{changed} changed)")
    else:
        figures.append(f"macros {len(a.macros)} same")

    # power nets
    net_differences = []
    for net in sorted(set(a.nets) | set(b.nets)):
        if net not in b.nets:
            net_differences.append(f"special net {net} only in A")
        elif net not in a.nets:
            net_differences.append(f"special net {net} only in B")
        elif a.nets[net] != b.nets[net]:
            net_differences.append(f"special net {net} use {a.nets[net]} in A, {b.nets[net]} in B")
    figures.append(f"power_nets {len(a.nets)} " + ("differ" if net_differences else "same"))
    differences += net_differences

    # power shapes
    missing = a.shapes - b.shapes
    added = b.shapes - a.shapes
    total = sum(a.shapes.values())
    if missing or added:
        figures.append(f"power_shapes {total} differ ({sum(missing.values())} only in A, "
                       f"{sum(added.values())} only in B)")
    else:
        figures.append(f"power_shapes {total} same")
    for side, shapes in (("A", missing), ("B", added)):
        for key in sorted(shapes):
            count = f" (x{shapes[key]})" if shapes[key] > 1 else ""
            differences.append(f"power shape only in {side}: {key}{count}")

    # via definitions
    vias = sorted(a.used_vias | b.used_vias)
    via_differences = [f"via {name} defined as {a.via_definitions.get(name, 'in the LEF')} in A, "
                       f"{b.via_definitions.get(name, 'in the LEF')} in B"
                       for name in vias if a.via_definitions.get(name) != b.via_definitions.get(name)]
    figures.append(f"power_via_definitions {len(vias)} " + ("differ" if via_differences else "same"))
    differences += via_differences

    for figure in figures:
        print(f"frozen {level} {figure}")
    listed = differences if len(differences) <= MAX_LISTED else differences[:MAX_LISTED - 1]
    for difference in listed:
        print(f"frozen {level} difference: {difference}")
    if len(listed) < len(differences):
        print(f"frozen {level} difference: {len(differences) - len(listed)} more not listed")
    return not differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a", required=True, metavar="DEF")
    parser.add_argument("--b", required=True, metavar="DEF")
    parser.add_argument("--level", required=True, metavar="NAME")
    parser.add_argument("--masters", nargs="+", default=DEFAULT_MASTERS, metavar="PATTERN")
    arguments = parser.parse_args()
    masters = re.compile("|".join(f"(?:{fnmatch.translate(pattern)})" for pattern in arguments.masters))

    layouts = []
    errors = []
    for label, path in (("A", arguments.a), ("B", arguments.b)):
        try:
            layouts.append(read_layout(label, path, masters, arguments.masters))
        except DefError as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"frozen {arguments.level} error: {error}")
        print(f"frozen {arguments.level} FAIL")
        return 2

    if compare(*layouts, arguments.level):
        print(f"frozen {arguments.level} pass")
        return 0
    print(f"frozen {arguments.level} FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
