#!/usr/bin/env python3
"""Prints sign-off's figures of several runs side by side as a reStructuredText table.

Usage: figures.py NAME=build/signoff/pte_lane/report.json ... Each column is one run's report.json.
A figure that a report lacks prints as 'n/a' and makes the script fail, unless the row is one that only
revision B's runs carry (the frozen check's counts). A missing or unreadable report fails it."""
import json
import sys

NS = 1000.0
# label, figure, scale, format; B_ONLY rows are read only where the run has a [frozen] start
ROWS = [
    ("verdict", "verdict", None, "{}"),
    ("setup WNS at SS (ps)", "setup_slack_func_SS_ns", NS, "{:+.1f}"),
    ("hold WNS at FF (ps)", "hold_slack_func_FF_ns", NS, "{:+.1f}"),
    ("hold WNS at SS (ps)", "hold_slack_func_SS_ns", NS, "{:+.1f}"),
    ("clock latency (ps)", "clock_latency_ns", NS, "{:.0f}"),
    ("clock skew (ps)", "clock_skew_ns", NS, "{:.1f}"),
    ("port skew (ps)", "port_skew_ns", NS, "{:.1f}"),
    ("clock transition at TT (ps)", "clock_slew_ps", 1.0, "{:.1f}"),
    ("static IR drop (%)", "ir_drop_pct", 1.0, "{:.2f}"),
    ("DRC markers", "drc_violations", 1.0, "{:.0f}"),
    ("placed cells", "placed_cells", 1.0, "{:,.0f}"),
    ("cell area (um2)", "cell_area_um2", 1.0, "{:,.0f}"),
    ("power (mW)", "power_mw", 1.0, "{:.1f}"),
    ("mutants caught (%)", "mutants_percent", 1.0, "{:.1f}"),
    ("control mutants caught (%)", "control_mutants_percent", 1.0, "{:.1f}"),
    ("cells added", "cells_added", 1.0, "{:.0f}"),
    ("cells resized", "cells_resized", 1.0, "{:.0f}"),
    ("cells moved", "cells_moved", 1.0, "{:.0f}"),
    ("changed share (%)", "eco_changed_pct", 1.0, "{:.3f}"),
]
B_ONLY = {"cells_added", "cells_resized", "cells_moved", "eco_changed_pct"}


def main():
    columns = []
    problems = []
    for argument in sys.argv[1:]:
        name, _, path = argument.partition("=")
        if not path:
            sys.exit(f"expected NAME=REPORT, got '{argument}'")
        try:
            columns.append((name, json.load(open(path))))
        except (OSError, ValueError) as error:
            problems.append(f"{path}: cannot read ({error})")
    if problems or not columns:
        for problem in problems or ["no report given"]:
            print(f"FAIL {problem}")
        sys.exit(1)

    table = [["Figure (sign-off)"] + [name for name, _ in columns]]
    for label, key, scale, form in ROWS:
        row = [label]
        for name, report in columns:
            if key == "verdict":
                value = report.get("verdict")
                row.append(value if isinstance(value, str) else "n/a")
                if not isinstance(value, str):
                    problems.append(f"{name}: no verdict")
                continue
            figure = report.get("figures", {}).get(key)
            value = figure.get("value") if isinstance(figure, dict) else figure
            if isinstance(value, (int, float)):
                row.append(form.format(value * scale))
            else:
                row.append("n/a")
                frozen = report.get("checks", {}).get("frozen", {}).get("status") not in (None, "n/a")
                if key not in B_ONLY or frozen:
                    problems.append(f"{name}: no figure {key}")
        table.append(row)

    widths = [max(len(row[index]) for row in table) for index in range(len(table[0]))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for number, row in enumerate(table):
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            print(rule)
    print(rule)
    for problem in problems:
        print(f"FAIL {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
