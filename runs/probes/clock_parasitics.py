#!/usr/bin/env python3
import argparse
import heapq
import math
import os
import re
import statistics
import sys
from collections import Counter

LAYERS = [f"M{number}" for number in range(1, 10)]
LAYER_GROUPS = [
    ("M1-M3", ("M1", "M2", "M3")),
    ("M4-M5", ("M4", "M5")),
    ("M6-M7", ("M6", "M7")),
    ("M8-M9", ("M8", "M9")),
]
CLOCK_PINS = {"CLK", "GCLK", "clk"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


class ProbeError(Exception):
    pass


class DefNet:
    def __init__(self, name):
        self.name = name
        self.use = None
        self.pins = []
        self.length = Counter()
        self.vias = Counter()


class SpefNet:
    def __init__(self, name):
        self.name = name
        self.total = 0.0
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.far_resistance = 0.0
        self.far_load = None
        self.loads = 0
        self.loops = 0


def canonical(name):
    return name.replace("\\", "")


def number(text, path, line_number, kind=float):
    try:
        return kind(text)
    except ValueError:
        raise ProbeError(f"{path}:{line_number}: cannot read '{text}' as a number") from None


# def reading

def def_statements(path, section):
    with open(path) as stream:
        inside = False
        tokens = []
        start = 0
        for line_number, line in enumerate(stream, 1):
            parts = line.split()
            if not inside:
                if parts[:1] == [section]:
                    inside = True
                elif parts[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    yield "UNITS", line_number, parts
                continue
            if parts[:2] == ["END", section]:
                if tokens:
                    raise ProbeError(f"{path}:{start}: statement not closed before END {section}")
                return
            for token in parts:
                if not tokens:
                    start = line_number
                if token == ";":
                    yield section, start, tokens
                    tokens = []
                else:
                    tokens.append(token)
    if inside:
        raise ProbeError(f"{path}: no END {section}")
    raise ProbeError(f"{path}: no {section} section")


def read_wiring(net, tokens, index, path, line_number):
    layer = None
    point = None
    after_via = False
    while index < len(tokens) and tokens[index] != "+":
        token = tokens[index]
        if token == "NEW" or layer is None:
            if token == "NEW":
                index += 1
            layer = tokens[index]
            if layer not in LAYERS:
                raise ProbeError(f"{path}:{line_number}: net {net.name}: wire on layer {layer}")
            point = None
            after_via = False
            index += 1
            continue
        if token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            point = read_point(tokens[index + 2:close], point, path, line_number)
            index = close + 1
        elif token == "(":
            if after_via:
                raise ProbeError(f"{path}:{line_number}: net {net.name}: wire goes on after a via")
            close = tokens.index(")", index)
            new_point = read_point(tokens[index + 1:close], point, path, line_number)
            if point is not None:
                net.length[layer] += abs(new_point[0] - point[0]) + abs(new_point[1] - point[1])
            point = new_point
            index = close + 1
        elif token in ORIENTATIONS:
            index += 1
        else:
            net.vias[token] += 1
            after_via = True
            index += 1
    return index


def read_point(fields, previous, path, line_number):
    if len(fields) not in (2, 3):
        raise ProbeError(f"{path}:{line_number}: bad routing point ( {' '.join(fields)} )")
    coordinates = []
    for axis, field in enumerate(fields[:2]):
        if field == "*":
            if previous is None:
                raise ProbeError(f"{path}:{line_number}: '*' in the first point of a wire")
            coordinates.append(previous[axis])
        else:
            coordinates.append(number(field, path, line_number, int))
    return tuple(coordinates)


def read_net(tokens, path, line_number):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ProbeError(f"{path}:{line_number}: net statement does not start with '- name'")
    net = DefNet(canonical(tokens[1]))
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            if close - index < 3:
                raise ProbeError(f"{path}:{line_number}: bad connection in net {net.name}")
            net.pins.append((canonical(tokens[index + 1]), tokens[index + 2]))
            index = close + 1
        elif token == "+":
            keyword = tokens[index + 1]
            index += 2
            if keyword == "USE":
                net.use = tokens[index]
                index += 1
            elif keyword in WIRING:
                index = read_wiring(net, tokens, index, path, line_number)
            else:
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
        else:
            raise ProbeError(f"{path}:{line_number}: unexpected '{token}' in net {net.name}")
    return net


def read_def(path, wanted=None):
    units = None
    count = 0
    kept = {}
    marked = set()
    by_rule = set()
    inputs = {}
    outputs = {}
    for kind, line_number, tokens in def_statements(path, "NETS"):
        if kind == "UNITS":
            units = number(tokens[3], path, line_number, int)
            continue
        try:
            net = read_net(tokens, path, line_number)
        except (IndexError, ValueError):
            raise ProbeError(f"{path}:{line_number}: cannot read the net statement") from None
        count += 1
        if net.use == "CLOCK":
            marked.add(net.name)
        if net.name.startswith("clknet_") or any(
                pin in CLOCK_PINS for instance, pin in net.pins if instance != "PIN"):
            by_rule.add(net.name)
        for instance, pin in net.pins:
            if pin == "A":
                inputs[instance] = net.name
            elif pin == "Y":
                outputs[net.name] = instance
        if net.name in wanted if wanted is not None else net.use == "CLOCK":
            kept[net.name] = net
    if units is None:
        raise ProbeError(f"{path}: no UNITS DISTANCE MICRONS line")
    for net in kept.values():
        for layer in net.length:
            net.length[layer] /= units

    # a buffer or inverter (A to Y) that drives a clock net carries the clock on its input too
    traced = set(by_rule)
    frontier = list(by_rule)
    while frontier:
        source = inputs.get(outputs.get(frontier.pop()))
        if source and source not in traced:
            traced.add(source)
            frontier.append(source)
    return count, kept, marked, traced


def clock_nets(def_path, pattern):
    count, nets, marked, traced = read_def(def_path)
    rule = (f"named clknet_*, on a {'/'.join(sorted(CLOCK_PINS))} pin, or on the A pin of a cell"
            " whose Y pin is on such a net")
    notes = [f"DEF nets: {count}, marked + USE CLOCK: {len(marked)}"]
    if marked:
        unmarked = sorted(traced - marked)
        if unmarked:
            notes.append(f"{rule} but not marked: {len(unmarked)} ({', '.join(unmarked[:5])}"
                         f"{', ...' if len(unmarked) > 5 else ''}), left out")
        else:
            notes.append(f"every net {rule} is marked ({len(traced)} nets)")
    else:
        count, nets, marked, traced = read_def(def_path, traced)
        notes.append(f"no net is marked + USE CLOCK, so the clock nets are taken as those {rule}:"
                     f" {len(nets)}")
    if pattern:
        nets = {name: net for name, net in nets.items() if re.search(pattern, name)}
        notes.append(f"nets matching '{pattern}': {len(nets)}")
    if not nets:
        raise ProbeError(f"{def_path}: no clock net found")
    return nets, notes


# spef reading

def spef_lines(path):
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            comment = line.find("//")
            if comment >= 0:
                line = line[:comment]
            parts = line.split()
            if parts:
                yield line_number, parts


def read_spef(path, wanted_nets, wanted_instances):
    header = {}
    names = {}
    nets = {}
    deviation = 0.0
    scale = None
    lines = spef_lines(path)
    section = None
    for line_number, parts in lines:
        keyword = parts[0]
        if not header:
            if keyword != "*SPEF":
                raise ProbeError(f"{path}:{line_number}: not a SPEF file (no *SPEF line first)")
            header[keyword] = (line_number, parts[1:])
            continue
        if keyword in ("*C_UNIT", "*R_UNIT", "*DELIMITER"):
            header[keyword] = (line_number, parts[1:])
            continue
        if keyword == "*NAME_MAP":
            section = "names"
            continue
        if keyword == "*D_NET":
            section = None
            net_name = resolve_net(parts, names, path, line_number)
            if net_name not in wanted_nets:
                skip_net(lines, path)
                continue
            if scale is None:
                scale = units(header, path)
            net = read_d_net(lines, net_name, parts, names, header, scale, path, line_number)
            nets[net_name] = net
            if net.total > 0:
                deviation = max(deviation, abs(net.ground + net.coupling - net.total) / net.total)
            continue
        if keyword in ("*R_NET", "*D_PNET", "*R_PNET"):
            if len(parts) < 2:
                raise ProbeError(f"{path}:{line_number}: bad {keyword} line")
            name = canonical(names.get(parts[1], parts[1]))
            if name in wanted_nets:
                raise ProbeError(f"{path}:{line_number}: clock net {name} is a {keyword}, not read")
            skip_net(lines, path)
            continue
        if section == "names":
            if keyword.startswith("*") and keyword[1:].isdigit():
                if len(parts) != 2:
                    raise ProbeError(f"{path}:{line_number}: bad *NAME_MAP entry")
                name = canonical(parts[1])
                if name in wanted_nets or name in wanted_instances:
                    names[keyword] = name
                continue
            section = None
    if not header:
        raise ProbeError(f"{path}: empty file")
    return nets, deviation


def units(header, path):
    scale = []
    for keyword, table in (("*C_UNIT", CAP_UNITS), ("*R_UNIT", RES_UNITS)):
        if keyword not in header:
            raise ProbeError(f"{path}: no {keyword} line before the first *D_NET")
        line_number, fields = header[keyword]
        if len(fields) != 2 or fields[1].upper() not in table:
            raise ProbeError(f"{path}:{line_number}: {keyword} {' '.join(fields)} not understood")
        scale.append(number(fields[0], path, line_number) * table[fields[1].upper()])
    return scale


def resolve_net(parts, names, path, line_number):
    if len(parts) < 3:
        raise ProbeError(f"{path}:{line_number}: bad *D_NET line")
    return canonical(names.get(parts[1], parts[1]))


def skip_net(lines, path):
    for line_number, parts in lines:
        if parts[0] == "*END":
            return
    raise ProbeError(f"{path}: file ends inside a net")


def node_name(token, names, delimiter):
    if token.startswith("*"):
        base, separator, rest = token.partition(delimiter)
        base = names.get(base, base)
        return canonical(base + separator + rest)
    return canonical(token)


def read_d_net(lines, net_name, head, names, header, scale, path, head_line):
    cap_scale, res_scale = scale
    delimiter = header.get("*DELIMITER", (0, [":"]))[1][0]
    net = SpefNet(net_name)
    net.total = value(head[2], path, head_line) * cap_scale
    drivers = []
    loads = []
    edges = []
    section = None
    for line_number, parts in lines:
        keyword = parts[0]
        if keyword == "*END":
            break
        if keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
            section = keyword
            continue
        if section == "*CONN":
            if keyword == "*N":
                continue
            if keyword not in ("*I", "*P") or len(parts) < 3:
                raise ProbeError(f"{path}:{line_number}: bad *CONN line in {net_name}")
            pin = node_name(parts[1], names, delimiter)
            direction = parts[2]
            drives = direction == ("O" if keyword == "*I" else "I")
            (drivers if drives else loads).append(pin)
        elif section == "*CAP":
            if len(parts) == 3:
                net.ground += value(parts[2], path, line_number) * cap_scale
            elif len(parts) == 4:
                net.coupling += value(parts[3], path, line_number) * cap_scale
            else:
                raise ProbeError(f"{path}:{line_number}: bad *CAP line in {net_name}")
        elif section == "*RES":
            if len(parts) != 4:
                raise ProbeError(f"{path}:{line_number}: bad *RES line in {net_name}")
            resistance = value(parts[3], path, line_number) * res_scale
            net.resistance += resistance
            edges.append((node_name(parts[1], names, delimiter),
                          node_name(parts[2], names, delimiter), resistance))
        elif section == "*INDUC":
            continue
        else:
            raise ProbeError(f"{path}:{line_number}: unexpected line in {net_name}")
    else:
        raise ProbeError(f"{path}: file ends inside net {net_name}")
    if len(drivers) != 1:
        raise ProbeError(f"{path}:{head_line}: net {net_name} has {len(drivers)} drivers in *CONN")
    net.loads = len(loads)
    far_paths(net, drivers[0], loads, edges, path, head_line)
    return net


def value(text, path, line_number):
    if ":" in text:
        raise ProbeError(f"{path}:{line_number}: triplet value '{text}' is not read")
    return number(text, path, line_number)


def far_paths(net, driver, loads, edges, path, line_number):
    neighbours = {}
    for first, second, resistance in edges:
        neighbours.setdefault(first, []).append((second, resistance))
        neighbours.setdefault(second, []).append((first, resistance))
    if not edges:
        return
    if driver not in neighbours:
        raise ProbeError(f"{path}:{line_number}: driver {driver} of {net.name} is not in *RES")
    distance = {driver: 0.0}
    queue = [(0.0, driver)]
    while queue:
        reached, node = heapq.heappop(queue)
        if reached > distance[node]:
            continue
        for other, resistance in neighbours[node]:
            if reached + resistance < distance.get(other, math.inf):
                distance[other] = reached + resistance
                heapq.heappush(queue, (distance[other], other))
    net.loops = len(edges) - (len(distance) - 1) if len(distance) == len(neighbours) else 0
    unreached = [load for load in loads if load not in distance]
    if unreached:
        raise ProbeError(f"{path}:{line_number}: loads of {net.name} not connected to its driver"
                         f" in *RES: {len(unreached)} ({unreached[0]})")
    for load in loads:
        if distance[load] > net.far_resistance:
            net.far_resistance = distance[load]
            net.far_load = load


# statistics

def ratio(numerator, denominator):
    if denominator == 0:
        return None
    return numerator / denominator


def weighted_mean(values, weights):
    if not sum(weights):
        return None
    return sum(item * weight for item, weight in zip(values, weights)) / sum(weights)


def weighted_median(values, weights):
    if not sum(weights):
        return None
    pairs = sorted(zip(values, weights))
    half = sum(weights) / 2
    running = 0.0
    for item, weight in pairs:
        running += weight
        if running >= half:
            return item
    return pairs[-1][0]


def least_squares(rows, targets, columns):
    size = len(columns)
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for row, target in zip(rows, targets):
        for i in range(size):
            right[i] += row[i] * target
            for j in range(size):
                normal[i][j] += row[i] * row[j]

    # scale to unit diagonal so that um-sized and count-sized columns condition alike
    norms = [math.sqrt(normal[i][i]) for i in range(size)]
    matrix = [[normal[i][j] / (norms[i] * norms[j]) for j in range(size)] +
              [1.0 if k == i else 0.0 for k in range(size)] for i in range(size)]
    for i in range(size):
        pivot = max(range(i, size), key=lambda k: abs(matrix[k][i]))
        if abs(matrix[pivot][i]) < 1e-12:
            return None
        matrix[i], matrix[pivot] = matrix[pivot], matrix[i]
        lead = matrix[i][i]
        matrix[i] = [entry / lead for entry in matrix[i]]
        for k in range(size):
            if k != i and matrix[k][i]:
                factor = matrix[k][i]
                matrix[k] = [a - factor * b for a, b in zip(matrix[k], matrix[i])]
    inverse = [[matrix[i][size + j] / (norms[i] * norms[j]) for j in range(size)]
               for i in range(size)]
    coefficients = [sum(inverse[i][j] * right[j] for j in range(size)) for i in range(size)]

    residuals = [target - sum(c * x for c, x in zip(coefficients, row))
                 for row, target in zip(rows, targets)]
    squared = sum(r * r for r in residuals)
    freedom = max(len(rows) - size, 1)
    variance = squared / freedom
    mean = sum(targets) / len(targets)
    spread = sum((t - mean) ** 2 for t in targets)
    return {
        "coefficients": coefficients,
        "errors": [math.sqrt(max(inverse[i][i] * variance, 0.0)) for i in range(size)],
        "rms": math.sqrt(squared / len(rows)),
        "relative": math.sqrt(squared / sum(t * t for t in targets)),
        "r2": 1 - squared / spread if spread else 1.0,
        "worst": max(abs(r) for r in residuals),
    }


# output

def fmt(item, digits=2):
    if item is None:
        return "-"
    if isinstance(item, str):
        return item
    if isinstance(item, int):
        return str(item)
    return f"{item:.{digits}f}"


def table(headers, rows):
    cells = [headers] + [[cell if cell else "-" for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def net_table(names, nets, flow, signoff, limit):
    rows = []
    for name in names[:limit]:
        net, early, late = nets[name], flow[name], signoff[name]
        groups = [sum(net.length[layer] for layer in layers) for _, layers in LAYER_GROUPS]
        rows.append([name, str(late.loads)] + [fmt(length, 1) for length in groups] + [
            fmt(early.total), fmt(early.coupling), fmt(late.total), fmt(late.coupling),
            fmt(ratio(late.total, early.total), 3),
            fmt(early.far_resistance, 1), fmt(late.far_resistance, 1),
            fmt(ratio(late.far_resistance, early.far_resistance), 3),
            fmt(late.far_resistance * late.total / 1e3),
            fmt(ratio(late.far_resistance * late.total, early.far_resistance * early.total), 3),
        ])
    headers = ["net", "loads"] + [group for group, _ in LAYER_GROUPS] + [
        "flow C", "flow Cc", "sign-off C", "sign-off Cc", "C ratio",
        "flow R", "sign-off R", "R ratio", "sign-off RC", "RC ratio"]
    return table(headers, rows)


def summary_table(names, flow, signoff):
    measures = {
        "C ratio": lambda early, late: ratio(late.total, early.total),
        "Cc ratio": lambda early, late: ratio(late.coupling, early.coupling),
        "R ratio": lambda early, late: ratio(late.far_resistance, early.far_resistance),
        "R sum ratio": lambda early, late: ratio(late.resistance, early.resistance),
        "RC ratio": lambda early, late: ratio(late.far_resistance * late.total,
                                              early.far_resistance * early.total),
    }
    columns = {}
    for label, measure in measures.items():
        pairs = []
        for name in names:
            item = measure(flow[name], signoff[name])
            if item is not None:
                pairs.append((item, signoff[name].far_resistance * signoff[name].total / 1e3))
        columns[label] = pairs
    figures = [
        ("nets", lambda values, weights: len(values)),
        ("median", lambda values, weights: statistics.median(values)),
        ("mean", lambda values, weights: statistics.fmean(values)),
        ("min", lambda values, weights: min(values)),
        ("max", lambda values, weights: max(values)),
        ("median, RC weighted", weighted_median),
        ("mean, RC weighted", weighted_mean),
    ]
    rows = []
    for label, statistic in figures:
        row = [label]
        for pairs in columns.values():
            if not pairs:
                row.append("-")
                continue
            values = [item for item, _ in pairs]
            weights = [weight for _, weight in pairs]
            row.append(fmt(statistic(values, weights), 3))
        rows.append(row)
    return table(["statistic"] + list(measures), rows)


def layer_fit(names, nets, flow, signoff):
    layers = [layer for layer in LAYERS if any(nets[name].length[layer] > 0 for name in names)]
    vias = sorted({via for name in names for via in nets[name].vias})
    length_rows = [[nets[name].length[layer] for layer in layers] for name in names]
    via_rows = [row + [float(nets[name].vias[via]) for via in vias]
                for row, name in zip(length_rows, names)]
    fits = {}
    for label, spef in (("flow", flow), ("sign-off", signoff)):
        fits[label, "C"] = least_squares(length_rows, [spef[name].total for name in names], layers)
        fits[label, "R"] = least_squares(via_rows, [spef[name].resistance for name in names],
                                         layers + vias)
    lines = []
    if any(fit is None for fit in fits.values()):
        lines.append("The fit is singular on these nets (a layer or via type is used by too few"
                     " nets to separate it), so no per-layer figure is given.")
        return "\n".join(lines)

    rows = []
    for index, layer in enumerate(layers):
        total = sum(nets[name].length[layer] for name in names)
        row = [layer, fmt(total, 1), str(sum(1 for name in names if nets[name].length[layer]))]
        for quantity, scale, digits in (("C", 1e3, 3), ("R", 1.0, 2)):
            early = fits["flow", quantity]
            late = fits["sign-off", quantity]
            row += [
                f"{fmt(early['coefficients'][index] * scale, digits)}"
                f" +/- {fmt(early['errors'][index] * scale, digits)}",
                f"{fmt(late['coefficients'][index] * scale, digits)}"
                f" +/- {fmt(late['errors'][index] * scale, digits)}",
                fmt(ratio(late["coefficients"][index], early["coefficients"][index]), 3),
            ]
        rows.append(row)
    lines.append("Per metal layer, capacitance in aF/um and resistance in ohm/um, with one"
                 " standard error:")
    lines.append("")
    lines.append(table(["layer", "wire um", "nets", "flow C", "sign-off C", "C ratio",
                        "flow R", "sign-off R", "R ratio"], rows))

    rows = []
    for offset, via in enumerate(vias):
        index = len(layers) + offset
        early = fits["flow", "R"]
        late = fits["sign-off", "R"]
        rows.append([via, str(sum(nets[name].vias[via] for name in names)),
                     f"{fmt(early['coefficients'][index])} +/- {fmt(early['errors'][index])}",
                     f"{fmt(late['coefficients'][index])} +/- {fmt(late['errors'][index])}",
                     fmt(ratio(late["coefficients"][index], early["coefficients"][index]), 3)])
    lines.append("")
    lines.append("The resistance fit takes each via type as a term of its own, in ohm per via:")
    lines.append("")
    lines.append(table(["via", "count", "flow R", "sign-off R", "R ratio"], rows))

    rows = []
    for (label, quantity), fit in fits.items():
        unit = "fF" if quantity == "C" else "ohm"
        target = "total C" if quantity == "C" else "sum of resistors"
        rows.append([f"{label} {target}", f"{fmt(fit['rms'], 3)} {unit}",
                     f"{fmt(fit['worst'], 3)} {unit}", fmt(fit["relative"] * 100, 2),
                     fmt(fit["r2"], 4)])
    lines.append("")
    lines.append(f"Residuals over {len(names)} nets (relative is the residual norm over the"
                 " norm of the net totals):")
    lines.append("")
    lines.append(table(["fit", "rms", "worst", "relative %", "R squared"], rows))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Compare the flow's and sign-off's extraction of the clock nets of a routed"
                    " DEF: clock_parasitics.py --def 6_final.def --flow 6_final.spef"
                    " --signoff SS.spef [--nets REGEX]")
    parser.add_argument("--def", dest="def_path", metavar="DEF", required=True, help="routed DEF")
    parser.add_argument("--flow", required=True, help="SPEF of the flow's extraction")
    parser.add_argument("--signoff", required=True, help="SPEF of sign-off's extraction")
    parser.add_argument("--nets", metavar="REGEX",
                        help="regular expression that selects clock nets by name")
    parser.add_argument("--top", type=int, default=20, metavar="N",
                        help="rows of the per-net table (20)")
    arguments = parser.parse_args()

    try:
        for path in (arguments.def_path, arguments.flow, arguments.signoff):
            if not os.path.isfile(path):
                raise ProbeError(f"{path}: no such file")
        if arguments.nets:
            try:
                re.compile(arguments.nets)
            except re.error as error:
                raise ProbeError(f"--nets '{arguments.nets}': {error}") from None

        nets, notes = clock_nets(arguments.def_path, arguments.nets)
        instances = {instance for net in nets.values() for instance, _ in net.pins}
        spefs = {}
        for label, path in (("flow", arguments.flow), ("sign-off", arguments.signoff)):
            spef, deviation = read_spef(path, set(nets), instances)
            missing = sorted(set(nets) - set(spef))
            if missing:
                shown = ", ".join(missing[:5]) + (", ..." if len(missing) > 5 else "")
                raise ProbeError(f"{path}: clock nets of the DEF missing: {len(missing)} ({shown})")
            looped = sum(1 for net in spef.values() if net.loops)
            notes.append(f"{label} SPEF {path}: clock nets read {len(spef)}, *CAP sums within"
                         f" {deviation * 100:.3f}% of the *D_NET totals, nets with loops in *RES"
                         f" {looped}")
            spefs[label] = spef
    except ProbeError as error:
        print(f"clock_parasitics: error: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"clock_parasitics: error: {error}", file=sys.stderr)
        return 1

    flow, signoff = spefs["flow"], spefs["sign-off"]
    names = sorted(nets, key=lambda name: (-signoff[name].far_resistance * signoff[name].total,
                                           name))
    moved = sum(1 for name in names if flow[name].far_load != signoff[name].far_load)
    notes.append(f"nets whose farthest load differs between the two: {moved}")

    print("\n".join(notes))
    print()
    print(f"Clock nets by sign-off R*C, the first {min(arguments.top, len(names))} of"
          f" {len(names)}. Wire in um by layer group, C in fF (Cc coupling), R in ohm from the"
          " driver to the farthest load, RC in ps, ratios sign-off over flow:")
    print()
    print(net_table(names, nets, flow, signoff, arguments.top))
    print()
    print("Ratios over the clock nets, sign-off over flow, weighted by sign-off R*C where said:")
    print()
    print(summary_table(names, flow, signoff))
    print()
    print(layer_fit(names, nets, flow, signoff))
    return 0


if __name__ == "__main__":
    sys.exit(main())
