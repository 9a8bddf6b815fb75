#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from pathlib import Path


def run_check(work, name, definition, setup):
    log = work / f"{name}.log"
    environment = dict(os.environ, CHECK_DEF=str(definition), FLOW_SETUP=str(setup))
    with open(log, "w") as output:
        status = subprocess.run(
            [*os.environ.get("PNR", "openroad").split(), "-exit", "-no_init", "flow/check_floorplan.tcl"],
            env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    return status, log.read_text()


def move_pin_north(text):
    die_top = int(re.search(r"^DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text, re.M).group(1))
    pin = re.compile(r"(- bc_valid \+ NET bc_valid.*?(?:PLACED|FIXED) \( )(\S+) (\S+)( \))", re.S)
    if not pin.search(text):
        raise ValueError("pin bc_valid not found")
    return pin.sub(lambda match: f"{match[1]}{match[2]} {die_top - 96}{match[4]}", text, count=1)


def mirror_bank(text):
    bank = re.compile(r"(fakeram_256x128 \+ FIXED \( \S+ \S+ \) )N( )")
    if not bank.search(text):
        raise ValueError("no bank in R0")
    return bank.sub(r"\1FN\2", text, count=1)


def cut_chain(text):
    scan_input = re.compile(r" \( \S+ SI \)")
    nets = text.index("\nNETS ")
    match = scan_input.search(text, nets)
    if not match:
        raise ValueError("no scan input in the nets")
    return text[:match.start()] + text[match.end():]


def use_spare_flop(text):
    # the first spare flop's open output joins a logic net, as a fix that forgets the chain would leave it
    flop = re.search(r"^\s*- (spare_c\d+_dff_\d+) SDF", text, re.M)
    if not flop:
        raise ValueError("no spare flop in the placed lane")
    nets = text.index("\nNETS ")
    net = re.compile(r"\n\s*- \S+ \( (?!PIN)\S+ [A-Z]+\d? \)").search(text, nets)
    if not net:
        raise ValueError("no logic net in the nets")
    return text[:net.end()] + f" ( {flop[1]} QN )" + text[net.end():]


def open_point_gap(text):
    # the upper point memory loses its south keep-out, so the gap between the two is open
    pattern = r"(u_store\.g_macro\\\[1\\\]\.u_sram\.u_ram fakeram_256x64 \+ FIXED \( \d+ \d+ \) \w+ \+ HALO \d+ )\d+( \d+ \d+ ;)"
    damaged, count = re.subn(pattern, r"\g<1>0\g<2>", text)
    if count != 1:
        raise ValueError("upper point memory not found")
    return damaged


def raise_layers(text):
    if "set signal_layers M2-M6" not in text:
        raise ValueError("signal layer setting not found")
    return text.replace("set signal_layers M2-M6", "set signal_layers M2-M7")


def main():
    placed, work = Path(sys.argv[1]), Path(sys.argv[2])
    setup = Path("flow/pte_lane/setup.tcl")
    work.mkdir(parents=True, exist_ok=True)
    placed_text = placed.read_text()
    setup_text = setup.read_text()

    failures = 0
    status, log = run_check(work, "placed", placed, setup)
    if status != 0:
        print(f"placed lane: the check fails it (exit {status}), see {work}/placed.log")
        failures += 1
    else:
        print("placed lane: passes")

    cases = [
        ("pin_north", "pins", move_pin_north, None),
        ("bank_mirrored", "orientation", mirror_bank, None),
        ("chain_cut", "scan", cut_chain, None),
        ("spare_flop_used", "scan", use_spare_flop, None),
        ("point_gap_open", "keepout", open_point_gap, None),
        ("layers_m7", "settings", None, raise_layers),
    ]
    for name, item, damage_def, damage_setup in cases:
        definition, settings = placed, setup
        if damage_def:
            definition = work / f"{name}.def"
            definition.write_text(damage_def(placed_text))
        if damage_setup:
            settings = work / f"{name}.tcl"
            settings.write_text(damage_setup(setup_text))
        status, log = run_check(work, name, definition, settings)
        if status != 0 and f"FAIL {item}:" in log:
            line = next(line for line in log.splitlines() if line.startswith(f"FAIL {item}:"))
            print(f"{name}: fails as it must ({line})")
        else:
            print(f"{name}: not caught (exit {status}, no FAIL {item}), see {work}/{name}.log")
            failures += 1

    print(f"{len(cases) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
