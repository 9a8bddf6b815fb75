#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time
from pathlib import Path


def parse_steps(text):
    steps = {}
    for entry in text.split():
        name, _, after = entry.partition(":")
        if name in steps:
            sys.exit(f"step {name} is given twice")
        steps[name] = [step for step in after.split(",") if step]
    # a step outside the list, such as revision A's sign-off under signoff-revb, is taken as ended
    for name, after in steps.items():
        outside = [step for step in after if step not in steps]
        for step in outside:
            print(f"=== {name} waits for {step}, which this run does not make", flush=True)
        steps[name] = [step for step in after if step in steps]
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--steps", required=True, help="STEP or STEP:OTHER,OTHER, separated by spaces")
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--make", default="make")
    parser.add_argument("settings", nargs="*", help="NAME=VALUE passed to every step")
    arguments = parser.parse_args()

    steps = parse_steps(arguments.steps)
    logs = Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)
    waiting = dict(steps)
    running = {}
    results = {}
    while waiting or running:
        for name in list(waiting):
            if len(running) >= arguments.parallel:
                break
            if all(step in results for step in waiting[name]):
                del waiting[name]
                log = open(logs / f"{name}.log", "w")
                command = [arguments.make, "--no-print-directory", name, *arguments.settings]
                running[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, time.time())
                print(f"=== {name} started", flush=True)
        for name, (process, log, start) in list(running.items()):
            if process.poll() is None:
                continue
            log.close()
            del running[name]
            results[name] = process.returncode == 0
            verdict = "passed" if results[name] else "FAILED"
            print(f"=== {name} {verdict}, {time.time() - start:.0f} s, log in {logs / (name + '.log')}", flush=True)
            if not results[name]:
                lines = (logs / f"{name}.log").read_text(errors="replace").splitlines()
                for line in lines[-5:]:
                    print(f"    {line}")
        time.sleep(2)

    passed = sum(results.values())
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
