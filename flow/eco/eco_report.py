#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

CLASSES = ("slew", "hold", "setup")
CHANGE_FIELDS = {"added": 4, "resized": 5, "moved": 7}
SHARE_LIMIT_PCT = 3.0
DATA_SLEW_LIMIT_PS = {"A": 160.0, "B": 120.0}
CLOCK_SLEW_LIMIT_PS = 100.0
SLVT_LIMIT_PCT = 28.0
HOLD_BUFFER_LIMIT_PCT = 8.0
FLAT_CORNERS = ("SS", "FF")

ELECTRICAL_SLEW = re.compile(r"(\d+) pins over; worst (\S+) (\S+) ns \(at most (\S+)\)")
SLACK_ITEM = re.compile(r"(?:setup|hold)/([^/]+)/[^/]+")
METRIC = re.compile(r"metric (\S+) (\S+) (\S+) (\S+) (pass|FAIL)")
FLAT_FIGURE = re.compile(r"flat (\S+) (\S+) (\S+)")
FLAT_VERDICT = re.compile(r"flat (\S+) (pass|FAIL)")


def real(text):
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    return value if math.isfinite(value) else None


def read_lines(path, what, problems):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        problems.append(f"{what} {path}: cannot read ({error.strerror})")
    except UnicodeDecodeError as error:
        problems.append(f"{what} {path}: cannot read ({error.reason})")
    return None


def read_report(path, revision, design, problems, notes):
    figures = dict.fromkeys(("hold_SS", "hold_FF", "setup_SS", "data_slew", "clock_slew"))
    where = f"{revision} report {path}"
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        problems.append(f"{where}: cannot read ({error.strerror})")
        return figures
    except ValueError as error:
        problems.append(f"{where}: not valid JSON ({error})")
        return figures
    if not isinstance(report, dict):
        problems.append(f"{where}: not a sign-off report")
        return figures

    missing = object()

    def field(*keys):
        value = report
        for key in keys:
            if not isinstance(value, dict) or key not in value:
                problems.append(f"{where}: no field {'.'.join(keys)}")
                return missing
            value = value[key]
        return value

    def figure(name):
        value = field("figures", name)
        if value is missing:
            return None
        if isinstance(value, bool) or real(value) is None:
            problems.append(f"{where}: figures.{name} is not a number")
            return None
        return float(value)

    def items(check):
        value = field("checks", check, "items")
        if value is missing:
            return None
        if not isinstance(value, list) or not all(
                isinstance(item, dict) and isinstance(item.get("name"), str) and isinstance(item.get("text"), str)
                for item in value):
            problems.append(f"{where}: checks.{check}.items is not a list of named items")
            return None
        return value

    # A run is open only on rows of the pending list. Rows that say sign-off itself cannot judge an
    # item ('tool:') are taken and listed, and so is a top's levels item that a block's open run
    # leaves open, because the block's own report judges that run. Any other open item fails.
    verdict = field("verdict")
    if verdict is not missing and verdict not in ("PASS", "OPEN"):
        problems.append(f"{where}: verdict is {verdict}, not PASS")
    if verdict == "OPEN":
        checks = field("checks")
        taken = 0
        for check, body in sorted(checks.items()) if isinstance(checks, dict) else []:
            if not isinstance(body, dict) or body.get("status") != "open":
                continue
            for item in body.get("items", []):
                if not isinstance(item, dict) or item.get("status") in ("pass", "n/a"):
                    continue
                name = f"{check}/{item.get('name')}"
                reason = item.get("pending")
                if isinstance(reason, str) and reason.startswith("tool:"):
                    notes.append(f"{revision} open on a tool row: {name}: {item.get('text')}")
                    taken += 1
                elif check == "levels" and str(item.get("text", "")).endswith("says OPEN"):
                    notes.append(f"{revision} open with a block: {name}: {item.get('text')}")
                    taken += 1
                else:
                    problems.append(f"{where}: {name} is open, not on a tool row: {item.get('text')}")
        if not taken:
            problems.append(f"{where}: verdict is OPEN, with no open item found")
    top = field("top")
    if top is not missing and top != design:
        problems.append(f"{where}: the design is {top}, not {design}")

    # slack from figures.{setup,hold}_slack_MODE_CORNER_ns, worst over the modes that checks.slack names
    slack_items = items("slack")
    modes = sorted({match[1] for item in slack_items or [] if (match := SLACK_ITEM.fullmatch(item["name"]))})
    if slack_items is not None and not modes:
        problems.append(f"{where}: checks.slack names no mode")

    def worst_slack(kind, corner):
        values = [figure(f"{kind}_slack_{mode}_{corner}_ns") for mode in modes]
        if not values or None in values:
            return None
        return 1000 * min(values)

    figures["hold_SS"] = worst_slack("hold", "SS")
    figures["hold_FF"] = worst_slack("hold", "FF")
    figures["setup_SS"] = worst_slack("setup", "SS")

    # data transition from checks.electrical.items slew/MODE/CORNER, worst over all of them
    # Each item names the pin of least slack, which is a clock pin when one comes closer to the
    # 100 ps clock limit than any data pin to its own. The data figure is then unknown and fails.
    electrical_items = items("electrical")
    slew_items = [item for item in electrical_items or [] if item["name"].startswith("slew/")]
    if electrical_items is not None and not slew_items:
        problems.append(f"{where}: checks.electrical has no slew item")
    slews = []
    for item in slew_items:
        match = ELECTRICAL_SLEW.fullmatch(item["text"])
        value, limit = (real(match[3]), real(match[4])) if match else (None, None)
        if value is None or limit is None:
            problems.append(f"{where}: cannot parse checks.electrical item {item['name']}: '{item['text']}'")
        elif limit <= CLOCK_SLEW_LIMIT_PS / 1000:
            problems.append(f"{where}: checks.electrical item {item['name']} names {match[2]}, held to "
                            f"{limit:g} ns, so the worst data transition there cannot be read")
        else:
            slews.append(1000 * value)
    if slew_items and len(slews) == len(slew_items):
        figures["data_slew"] = max(slews)

    # clock transition from figures.clock_slew_ps, the worst clock pin at TT, the only corner sign-off measures it at
    figures["clock_slew"] = figure("clock_slew_ps")
    return figures


def read_changes(path, problems):
    changes = {"instances_a": None, "added": None, "resized": None, "moved": None, "changed": None,
               "spares": None, **dict.fromkeys(CLASSES)}
    lines = read_lines(path, "change list", problems)
    if lines is None:
        return changes
    where = f"change list {path}"

    counts = []
    names = {kind: {} for kind in CHANGE_FIELDS}
    classes = dict.fromkeys(CLASSES, 0)
    bad = []
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split(" ")
        kind = fields[0]
        if kind == "instances_a" and len(fields) == 2 and re.fullmatch(r"[0-9]+", fields[1]) and int(fields[1]) > 0:
            counts.append((number, int(fields[1])))
            continue
        if kind not in CHANGE_FIELDS or len(fields) != CHANGE_FIELDS[kind] or not all(fields) \
                or fields[-1] not in CLASSES:
            bad.append(f"line {number}: cannot parse '{line}'")
            continue
        if kind == "resized" and fields[2] == fields[3]:
            bad.append(f"line {number}: {fields[1]} keeps its master {fields[2]}")
            continue
        if kind == "moved":
            place = [real(text) for text in fields[2:6]]
            if None in place:
                bad.append(f"line {number}: cannot parse '{line}'")
                continue
            if place[:2] == place[2:]:
                bad.append(f"line {number}: {fields[1]} stays at {fields[2]} {fields[3]}")
                continue
        if fields[1] in names[kind]:
            bad.append(f"line {number}: {fields[1]} is {kind} again (line {names[kind][fields[1]]})")
            continue
        names[kind][fields[1]] = number
        classes[fields[-1]] += 1

    # an added instance is not one of A's, so it cannot also be resized or moved
    for kind in ("resized", "moved"):
        for name in names["added"].keys() & names[kind].keys():
            bad.append(f"line {names[kind][name]}: {name} is {kind}, but added on line {names['added'][name]}")

    if not counts:
        problems.append(f"{where}: instances_a missing")
    elif len(counts) > 1:
        problems.append(f"{where}: instances_a given {len(counts)} times (lines {', '.join(str(n) for n, _ in counts)})")
    else:
        changes["instances_a"] = counts[0][1]
    for text in bad[:5]:
        problems.append(f"{where} {text}")
    if len(bad) > 5:
        problems.append(f"{where}: {len(bad) - 5} more lines with faults")
    if bad:
        return changes

    for kind in CHANGE_FIELDS:
        changes[kind] = len(names[kind])
    changes.update(classes)
    changes["changed"] = len(set().union(*names.values()))
    # spare cells are kept for later fixes in the metal layers
    changes["spares"] = len({name for name in set().union(*names.values()) if name.startswith("spare_")})
    return changes


def read_metrics(paths, level, problems):
    found = {}
    for path in paths:
        for number, line in enumerate(read_lines(path, "metrics log", problems) or [], 1):
            if not line.startswith("metric "):
                continue
            match = METRIC.fullmatch(line)
            if not match:
                problems.append(f"metrics log {path} line {number}: cannot parse '{line}'")
                continue
            name, line_level, value, _, verdict = match.groups()
            if line_level != level:
                continue
            if name in found:
                problems.append(f"metrics log {path} line {number}: {name} {level} again ({found[name][2]})")
            found[name] = (value, verdict, f"{path} line {number}")

    metrics = {}
    for name in ("slvt_share_pct", "hold_buffer_area_pct"):
        metrics[name] = None
        if name not in found:
            problems.append(f"metrics: no line for {name} {level} in {', '.join(paths)}")
            continue
        value, verdict, place = found[name]
        if real(value) is None:
            problems.append(f"metrics log {place}: {name} is not a number")
            continue
        if verdict == "FAIL":
            problems.append(f"metrics log {place}: {name} {level} is marked FAIL")
        metrics[name] = real(value)
    return metrics


def read_flat(paths, problems):
    figures, verdicts = {}, {}
    for path in paths:
        for number, line in enumerate(read_lines(path, "flat timing log", problems) or [], 1):
            if not line.startswith("flat "):
                continue
            place = f"flat timing log {path} line {number}"
            if match := FLAT_VERDICT.fullmatch(line):
                corner, verdict = match.groups()
                if corner in verdicts:
                    problems.append(f"{place}: a second verdict at {corner}")
                verdicts[corner] = verdict
            elif (match := FLAT_FIGURE.fullmatch(line)) and real(match[3]) is not None:
                corner, name, value = match.groups()
                if (corner, name) in figures:
                    problems.append(f"{place}: {name} at {corner} again")
                figures[corner, name] = real(value)
            else:
                problems.append(f"{place}: cannot parse '{line}'")

    flat = {}
    for corner in FLAT_CORNERS:
        if corner not in verdicts:
            problems.append(f"flat timing: no verdict at {corner}")
        elif verdicts[corner] != "pass":
            problems.append(f"flat timing: {corner} is FAIL")
        for name in ("setup_wns_ps", "hold_wns_ps"):
            flat[corner, name] = figures.get((corner, name))
            if flat[corner, name] is None:
                problems.append(f"flat timing: no {name} at {corner}")
    return flat


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    border = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    return [border, line(header), border, *(line(row) for row in rows), border]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["lane", "top"])
    parser.add_argument("--a-report", required=True)
    parser.add_argument("--b-report", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--metrics", required=True, action="append")
    parser.add_argument("--flat", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    design = f"pte_{arguments.level}"
    problems = []
    notes = []

    # inputs
    a = read_report(arguments.a_report, "A", design, problems, notes)
    b = read_report(arguments.b_report, "B", design, problems, notes)
    changes = read_changes(arguments.changes, problems)
    metrics = read_metrics(arguments.metrics, arguments.level, problems)
    flat = None
    if arguments.flat:
        flat = read_flat(arguments.flat, problems)
    elif arguments.level == "top":
        problems.append("flat timing: the top needs B's flat timing logs (--flat)")

    share = None
    if changes["changed"] is not None and changes["instances_a"] is not None:
        share = 100 * changes["changed"] / changes["instances_a"]

    # judgement
    failures = []

    def side(revision, label, unit, value, style, rule):
        if style == "n/a":
            return ["n/a", "", ""]
        if value is None:
            return ["not read", f"{rule[0]} {rule[1]:g}" if rule else "", "FAIL" if rule else ""]
        text = {"count": str(value), "slack": f"{value:+.2f}", "value": f"{value:.2f}", "share": f"{value:.3f}"}[style]
        if rule is None:
            return [text, "", ""]
        word, limit = rule
        meets = {"at most": value <= limit, "at least": value >= limit, "under": value < limit}[word]
        if not meets:
            failures.append(f"{revision} {label} is {text} {unit} (limit {word} {limit:g})")
        return [text, f"{word} {limit:g}", "pass" if meets else "FAIL"]

    rows = []

    def row(label, unit, style, a_value, b_value, a_rule=None, b_rule=None, a_style=None):
        rows.append([f"{label}, {unit}" if unit else label, *side("A", label, unit, a_value, a_style or style, a_rule),
                     *side("B", label, unit, b_value, style, b_rule)])

    row("instances of A", "", "n/a", changes["instances_a"], None, a_style="count")
    row("instances added", "", "count", None, changes["added"], a_style="n/a")
    row("instances resized", "", "count", None, changes["resized"], a_style="n/a")
    row("instances moved", "", "count", None, changes["moved"], a_style="n/a")
    row("changed share", "%", "share", None, share, b_rule=("at most", SHARE_LIMIT_PCT), a_style="n/a")
    row("spares changed", "", "count", None, changes["spares"], b_rule=("at most", 0), a_style="n/a")
    for corner in ("SS", "FF"):
        row(f"hold WNS at {corner}", "ps", "slack", a[f"hold_{corner}"], b[f"hold_{corner}"],
            ("at least", 0), ("at least", 0))
    row("setup WNS at SS", "ps", "slack", a["setup_SS"], b["setup_SS"], ("at least", 0), ("at least", 0))
    row("data transition", "ps", "value", a["data_slew"], b["data_slew"],
        ("at most", DATA_SLEW_LIMIT_PS["A"]), ("at most", DATA_SLEW_LIMIT_PS["B"]))
    row("clock transition at TT", "ps", "value", a["clock_slew"], b["clock_slew"],
        ("at most", CLOCK_SLEW_LIMIT_PS), ("at most", CLOCK_SLEW_LIMIT_PS))
    row("SLVT share", "%", "value", None, metrics["slvt_share_pct"], b_rule=("at most", SLVT_LIMIT_PCT),
        a_style="n/a")
    row("hold buffer area", "%", "value", None, metrics["hold_buffer_area_pct"],
        b_rule=("under", HOLD_BUFFER_LIMIT_PCT), a_style="n/a")
    for name in CLASSES:
        row(f"changes for {name}", "", "count", None, changes[name], a_style="n/a")
    if flat is not None:
        for corner in FLAT_CORNERS:
            for name, label in (("setup_wns_ps", "setup"), ("hold_wns_ps", "hold")):
                row(f"flat {label} WNS at {corner}", "ps", "slack", None, flat[corner, name],
                    b_rule=("at least", 0), a_style="n/a")

    table = rst_table(["Figure", "Revision A", "Limit", "Result", "Revision B", "Limit", "Result"], rows)
    verdict = "FAIL" if problems or failures or any("FAIL" in (cells[3], cells[6]) for cells in rows) else "pass"

    title = f"ECO report, {design}"
    text = [title, "=" * len(title), "", *table, ""]
    if notes:
        text += ["Open in sign-off::", "", *(f"   {line}" for line in notes), ""]
    if problems or failures:
        text += ["Findings::", "", *(f"   {line}" for line in problems + failures), ""]
    text += [f"eco report {arguments.level} {verdict}", ""]
    try:
        out = Path(arguments.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("\n".join(text))
    except OSError as error:
        problems.append(f"report {arguments.out}: cannot write ({error.strerror})")
        verdict = "FAIL"

    print("\n".join(table))
    for line in notes:
        print(f"open: {line}")
    for line in problems + failures:
        print(f"FAIL: {line}")
    print(f"eco report {arguments.level} {verdict}")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
