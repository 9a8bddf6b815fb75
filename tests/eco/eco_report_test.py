#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow/eco/eco_report.py"
WORST_SLEW = re.compile(r"worst (\S+) (\S+) ns \(at most (\S+)\)")


def within_revision_b(report):
    # revision A's run is over B's 120 ps at SS (143 ps), so B's copy holds every worst pin
    # to 115 ps under B's limit, as a run that met revision B would print it
    items = [item for item in report["checks"]["electrical"]["items"] if item["name"].startswith("slew/")]
    if not items:
        raise ValueError("the report has no electrical slew item")
    for item in items:
        if not WORST_SLEW.search(item["text"]):
            raise ValueError(f"unexpected electrical item: {item['text']}")
        item["text"] = WORST_SLEW.sub(lambda match: f"worst {match[1]} {min(float(match[2]), 0.115):.4g} ns "
                                      f"(at most 0.12)", item["text"])
    return report


def change_list(instances, extra=()):
    lines = [
        "# hold and slew repair",
        f"instances_a {instances}",
        "added hold_eco1 HB1xp67_ASAP7_75t_R hold",
        "added hold_eco2 HB2xp67_ASAP7_75t_R hold",
        "resized load_slew12352 BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R slew",
        "resized hold15068 HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R hold",
        "moved hold15068 120.528 88.560 121.176 88.560 hold",
        *extra,
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a-report", required=True)
    parser.add_argument("--b-report", required=True)
    parser.add_argument("--flat", action="append", default=[])
    parser.add_argument("--work", default=str(ROOT / "build/eco/tests/report"))
    arguments = parser.parse_args()

    work = Path(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    passed = failed = 0

    def report(name, good, text):
        nonlocal passed, failed
        print(f"{name}: {text}")
        if good:
            passed += 1
        else:
            failed += 1

    # base inputs
    try:
        a_text = Path(arguments.a_report).read_text()
        a = json.loads(a_text)
        b = json.loads(Path(arguments.b_report).read_text())
        level = b["top"].removeprefix("pte_")
        slvt, hold_area = {"lane": ("8.87", "2.85"), "top": ("0.03", "6.00")}[level]
        instances = int(a["figures"]["placed_cells"])
        good_b = within_revision_b(json.loads(json.dumps(b)))
        good_text = json.dumps(good_b, indent=1)
        flat_logs = [Path(path).read_text() for path in arguments.flat]
    except (OSError, ValueError, KeyError, TypeError) as error:
        report("inputs", False, f"cannot build the inputs ({error!r})")
        print(f"{passed} passed, {failed} failed")
        sys.exit(1)
    if level == "top" and not flat_logs:
        report("inputs", False, "the top needs its flat timing logs (--flat)")
        print(f"{passed} passed, {failed} failed")
        sys.exit(1)
    metrics = f"metric slvt_share_pct {level} {slvt} 28 pass\nmetric hold_buffer_area_pct {level} {hold_area} 8 pass\n"

    def damaged_report(change):
        copy = json.loads(json.dumps(good_b))
        change(copy)
        return json.dumps(copy, indent=1)

    def without(keys):
        def change(copy):
            *path, last = keys
            for key in path:
                copy = copy[key]
            del copy[last]
        return change

    def assign(keys, value):
        def change(copy):
            *path, last = keys
            for key in path:
                copy = copy[key]
            copy[last] = value
        return change

    def over_b_limit(copy):
        for item in copy["checks"]["electrical"]["items"]:
            if item["name"].startswith("slew/"):
                item["text"] = WORST_SLEW.sub(lambda match: f"worst {match[1]} 0.1252 ns (at most 0.16)", item["text"])

    # an open run, as sign-off prints one on a row of the pending list
    def opened(reason):
        def change(copy):
            copy["verdict"] = "OPEN"
            copy["checks"]["frozen"] = {"status": "open", "items": [
                {"name": "run", "status": "error", "text": "frozen.start is the final layout itself",
                 "pending": reason}]}
        return change

    over_share = int(instances * 0.03) + 1
    crowd = [f"added hold_crowd{index} HB1xp67_ASAP7_75t_R hold" for index in range(over_share)]

    # name, replaced inputs, expected message (None for a pass)
    cases = [
        ("good", {}, None),
        ("b_report_missing", {"b.json": None}, "cannot read (No such file or directory)"),
        ("b_report_truncated", {"b.json": good_text[:len(good_text) // 2]}, "not valid JSON"),
        ("b_field_removed", {"b.json": damaged_report(without(["figures", "hold_slack_func_FF_ns"]))},
         "no field figures.hold_slack_func_FF_ns"),
        ("change_line_garbage", {"changes.txt": change_list(instances, ["moved hold15068 120.528 88.560 hold"])},
         "line 8: cannot parse 'moved hold15068 120.528 88.560 hold'"),
        ("share_over_3_pct", {"changes.txt": change_list(instances, crowd)},
         "B changed share is "),
        ("instances_a_missing", {"changes.txt": change_list(instances).replace(f"instances_a {instances}\n", "")},
         "instances_a missing"),
        ("instances_a_repeated", {"changes.txt": change_list(instances, [f"instances_a {instances}"])},
         "instances_a given 2 times"),
        ("metric_missing", {"metrics.log": metrics.splitlines()[0] + "\n"},
         f"no line for hold_buffer_area_pct {level}"),
        ("b_hold_negative", {"b.json": damaged_report(assign(["figures", "hold_slack_func_FF_ns"], -0.0021))},
         "B hold WNS at FF is -2.10 ps (limit at least 0)"),
        ("b_verdict_fail", {"b.json": damaged_report(assign(["verdict"], "FAIL"))},
         "verdict is FAIL, not PASS"),
        ("b_transition_over_120", {"b.json": damaged_report(over_b_limit)},
         "B data transition is "),
        ("b_open_on_tool_row", {"b.json": damaged_report(opened("tool: the check cannot judge an unchanged layout"))},
         None),
        ("b_open_on_other_row", {"b.json": damaged_report(opened("the fix is not in yet"))},
         "frozen/run is open, not on a tool row"),
    ]

    for name, replaced, message in cases:
        folder = work / name
        folder.mkdir()
        inputs = {"a.json": a_text, "b.json": good_text, "changes.txt": change_list(instances),
                  "metrics.log": metrics, **{f"flat_{index}.log": text for index, text in enumerate(flat_logs)}}
        inputs.update(replaced)
        for file, text in inputs.items():
            if text is not None:
                (folder / file).write_text(text)
        command = [sys.executable, str(SCRIPT), "--level", level, "--a-report", str(folder / "a.json"),
                   "--b-report", str(folder / "b.json"), "--changes", str(folder / "changes.txt"),
                   "--metrics", str(folder / "metrics.log"), "--out", str(folder / "report.rst")]
        for index in range(len(flat_logs)):
            command += ["--flat", str(folder / f"flat_{index}.log")]
        result = subprocess.run(command, capture_output=True, text=True)
        (folder / "check.out").write_text(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        last = lines[-1] if lines else ""
        table = any(line.startswith("hold WNS at FF, ps") for line in lines)

        if message is None:
            changed = 4 / instances * 100
            share = re.search(rf"^changed share, %.* {changed:.3f} +at most 3 +pass$", result.stdout, re.M)
            good = result.returncode == 0 and last == f"eco report {level} pass" and table and share \
                and (folder / "report.rst").is_file()
            report(name, good, f"passes, {len(lines)} lines, share {changed:.3f}%" if good
                   else f"exit {result.returncode}, last line '{last}', see {folder}/check.out")
            continue
        found = next((line for line in lines if line.startswith("FAIL: ") and message in line), None)
        good = result.returncode != 0 and last == f"eco report {level} FAIL" and found is not None and table

        # a figure that could not be read shows as such, never as a number
        if name in ("b_report_missing", "b_report_truncated", "b_field_removed"):
            good = good and re.search(r"^hold WNS at FF, ps +\S+ +at least 0 +pass +not read +at least 0 +FAIL$",
                                      result.stdout, re.M) is not None
        report(name, good, f"fails as it must ({found})" if good
               else f"not caught: exit {result.returncode}, last line '{last}', see {folder}/check.out")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
