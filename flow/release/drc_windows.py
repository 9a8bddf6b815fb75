#!/usr/bin/env python3
"""Sums up sign-off's drc runs of one layout under several draws of windows.

Each run folder is a `signoff run --only drc` (or a whole run) with its report.json and the drc/
folder that holds the window*.gds it cut. The script prints each run's verdict, judged markers,
stock markers and windows, then how many distinct windows the runs checked in all out of the die's.
A window is known by the boxes of its GDS's layers, read with the klayout module. A missing run,
report, check, note or window file, or a note it cannot parse, fails it."""
import argparse
import json
import re
import sys
from pathlib import Path

WINDOWS_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def window_boxes(folder, problems):
    try:
        import klayout.db as kdb
    except ImportError:
        problems.append("the klayout module cannot be imported")
        return None
    files = sorted(folder.glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem) or -1))
    if not files:
        problems.append(f"{folder}: no window*.gds")
        return None
    boxes = set()
    for path in files:
        layout = kdb.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            problems.append(f"{path}: cannot read ({error})")
            continue
        tops = layout.top_cells()
        if len(tops) != 1:
            problems.append(f"{path}: {len(tops)} top cells")
            continue
        # The cut keeps every shape that touches the window, so a window is known by the boxes of
        # its layers, which are the same wherever the same window is cut.
        shapes = []
        for index in layout.layer_indexes():
            box = tops[0].bbox_per_layer(index)
            if not box.empty():
                info = layout.get_info(index)
                shapes.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
        if not shapes:
            problems.append(f"{path}: no shapes")
            continue
        boxes.add(tuple(sorted(shapes)))
    return boxes


def read_run(folder, problems):
    folder = Path(folder)
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        problems.append(f"{folder}/report.json: cannot read ({error})")
        return None
    try:
        drc = report["checks"]["drc"]
        status = drc["status"]
        violations = drc["figures"]["drc_violations"]["value"]
        stock = drc["figures"]["drc_stock_markers"]["value"]
        notes = drc.get("notes", [])
    except (KeyError, TypeError):
        problems.append(f"{folder}/report.json: no drc check with its figures")
        return None
    found = [WINDOWS_NOTE.search(note) for note in notes]
    found = [match for match in found if match]
    if len(found) != 1:
        problems.append(f"{folder}/report.json: no note on the windows checked")
        return None
    ran, die = int(found[0].group(1)), int(found[0].group(2))
    boxes = window_boxes(folder / "drc", problems)
    if boxes is None:
        return None
    if len(boxes) != ran:
        problems.append(f"{folder}: {len(boxes)} distinct window files, the note says {ran}")
    return {"folder": str(folder), "verdict": report.get("verdict", "?"), "status": status,
            "violations": violations, "stock": stock, "ran": ran, "die": die, "boxes": boxes}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("runs", nargs="+", help="sign-off run folders")
    arguments = parser.parse_args()

    problems = []
    runs = [read_run(folder, problems) for folder in arguments.runs]
    runs = [run for run in runs if run]
    print(f"drc windows of {arguments.name}")
    print(f"{'run':48} {'drc':5} {'markers':>8} {'stock':>8} {'windows':>8}")
    for run in runs:
        print(f"{run['folder'][-48:]:48} {run['status']:5} {run['violations']:>8} {run['stock']:>8} "
              f"{run['ran']:>4} of {run['die']}")
        if run["status"] != "pass" or run["violations"] != 0:
            problems.append(f"{run['folder']}: drc {run['status']}, {run['violations']} markers")
    dies = {run["die"] for run in runs}
    if len(dies) > 1:
        problems.append(f"the runs count different dies' windows: {sorted(dies)}")
    if runs:
        union = set().union(*(run["boxes"] for run in runs))
        die = max(dies)
        print(f"windows checked in all: {len(union)} of {die} ({100.0 * len(union) / die:.1f}%), "
              f"by {len(runs)} runs; markers in all: {sum(run['violations'] for run in runs)}")
    if len(runs) != len(arguments.runs):
        problems.append(f"{len(arguments.runs) - len(runs)} of {len(arguments.runs)} runs unread")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"drc windows {arguments.name} {'FAIL' if problems else 'pass'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
