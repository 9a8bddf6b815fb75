#!/usr/bin/env python3
"""The drc windows summary on copies of one sign-off run folder: the copy as it stands passes, and
each damaged copy fails with its own message. Window files are linked, not copied."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow/release/drc_windows.py"


def copy_run(source, target, report, drop_windows=0, garbage_window=False, repeat_window=False):
    (target / "drc").mkdir(parents=True)
    if report is not None:
        (target / "report.json").write_text(report)
    windows = sorted((source / "drc").glob("window*.gds"))
    if drop_windows:
        windows = windows[drop_windows:]
    for index, window in enumerate(windows):
        if garbage_window and index == 0:
            (target / "drc" / window.name).write_text("no GDS\n")
        elif repeat_window and index == 0:
            (target / "drc" / window.name).symlink_to(windows[1].resolve())
        else:
            (target / "drc" / window.name).symlink_to(window.resolve())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="a sign-off run folder with report.json and drc/")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    source = Path(arguments.run)
    work = Path(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    try:
        text = (source / "report.json").read_text()
        report = json.loads(text)
        drc = report["checks"]["drc"]
        note = next(note for note in drc["notes"] if "windows" in note)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"inputs: cannot read {source}/report.json ({error!r})")
        print("0 passed, 1 failed")
        sys.exit(1)

    def changed(change):
        copy = json.loads(text)
        change(copy["checks"]["drc"])
        return json.dumps(copy)

    def markers(check):
        check["status"] = "fail"
        check["figures"]["drc_violations"]["value"] = 3

    def other_die(check):
        check["notes"] = [item.replace("windows", "tiles") for item in check["notes"]]

    # name, report text (None: none), windows dropped, garbage window, repeated window,
    # expected message (None: pass)
    cases = [
        ("good", text, 0, False, False, None),
        ("report_missing", None, 0, False, False, "report.json: cannot read"),
        ("report_truncated", text[: len(text) // 2], 0, False, False, "report.json: cannot read"),
        ("drc_removed", changed(lambda check: check.clear()), 0, False, False, "no drc check with its figures"),
        ("note_unparsed", changed(other_die), 0, False, False, "no note on the windows checked"),
        ("markers_found", changed(markers), 0, False, False, "drc fail, 3 markers"),
        ("window_missing", text, 1, False, False, "distinct window files, the note says"),
        ("window_repeated", text, 0, False, True, "distinct window files, the note says"),
        ("window_garbage", text, 0, True, False, "cannot read"),
    ]
    passed = failed = 0
    for name, report_text, drop, garbage, repeat, message in cases:
        folder = work / name
        copy_run(source, folder, report_text, drop, garbage, repeat)
        # the good copy twice: the same windows count once
        runs = [str(folder), str(folder)] if message is None else [str(folder)]
        result = subprocess.run([sys.executable, str(SCRIPT), "--name", name, *runs], capture_output=True, text=True)
        (folder / "check.out").write_text(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        last = lines[-1] if lines else ""
        if message is None:
            ran = note.split(" of ")[0].split()[-1]
            good = result.returncode == 0 and last == f"drc windows {name} pass" and \
                any(line.startswith(f"windows checked in all: {ran} of ") for line in lines)
            verdict = f"passes ({ran} windows counted once)" if good else f"exit {result.returncode}, see {folder}/check.out"
        else:
            found = next((line for line in lines if line.startswith("FAIL ") and message in line), None)
            good = result.returncode != 0 and last == f"drc windows {name} FAIL" and found is not None
            verdict = f"fails as it must ({found})" if good else \
                f"not caught: exit {result.returncode}, last line '{last}', see {folder}/check.out"
        print(f"{name}: {verdict}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
