#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path


def run_check(work, name, script, settings):
    log = work / f"{name}.log"
    command = [*os.environ["PNR"].split(), "-exit", "-no_init", "-threads", os.environ.get("METRICS_THREADS", "4"),
               f"flow/metrics/{script}.tcl"]
    with open(log, "w") as output:
        status = subprocess.run(command, env=dict(os.environ, **settings), stdout=output,
                                stderr=subprocess.STDOUT).returncode
    return status, log.read_text()


def read_metrics(log):
    found = {}
    for line in log.splitlines():
        fields = line.split()
        if fields[:1] == ["metric"]:
            if len(fields) != 6 or fields[5] not in ("pass", "FAIL"):
                raise ValueError(f"malformed line: {line}")
            found[fields[1]] = (fields[5], fields[3])
    return found


def judge(status, log, passes=(), fails=(), above=None, error=None, shows=None):
    if error:
        if status == 0:
            return "exit 0 on a bad input"
        if not re.search(error, log):
            return f"exit {status}, but not for '{error}'"
        return None
    try:
        found = read_metrics(log)
    except ValueError as fault:
        return str(fault)
    if not found:
        return f"exit {status} with no metric line"
    verdicts = {name: verdict for name, (verdict, value) in found.items()}
    for name in passes:
        if verdicts.get(name) != "pass":
            return f"{name} is {verdicts.get(name, 'missing')}, not pass"
    for name in fails:
        if verdicts.get(name) != "FAIL":
            return f"{name} is {verdicts.get(name, 'missing')}, not FAIL"
    for name, floor in (above or {}).items():
        if name not in found or float(found[name][1]) <= floor:
            return f"{name} is {found.get(name, ('', 'missing'))[1]}, not above {floor}"
    if shows and not re.search(shows, log, re.M):
        return f"no line matches '{shows}'"
    if (status != 0) != ("FAIL" in verdicts.values()):
        return f"exit {status} does not match the metric lines"
    return None


# damaged copies
def components(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    return start, end


def to_slvt(text):
    library = Path(os.environ["PLATFORM_DIR"]) / "lef/asap7sc7p5t_28_SL_1x_220121a.lef"
    slvt = set(re.findall(r"^MACRO (\S+)", library.read_text(), re.M))
    start, end = components(text)
    line = re.compile(r"^(\s+- \S+ )(\S+)_ASAP7_75t_[RL](?= )", re.M)

    def swap(match):
        master = f"{match[2]}_ASAP7_75t_SL"
        if master not in slvt or match[2].startswith(("FILLER", "TAPCELL", "DECAP")):
            return match[0]
        return match[1] + master

    swapped = line.sub(swap, text[start:end])
    if swapped == text[start:end]:
        raise ValueError("no cell to swap")
    return text[:start] + swapped + text[end:]


def rename_design(text):
    renamed, count = re.subn(r"^DESIGN \S+ ;", "DESIGN pte_other ;", text, count=1, flags=re.M)
    if count == 0:
        raise ValueError("no DESIGN statement")
    return renamed


def rebuffers_as_hold(text):
    renamed, count = re.subn(r"\brebuffer(\d+)\b", lambda match: f"hold{10 ** 7 + int(match[1])}", text)
    if count == 0:
        raise ValueError("no rebuffer instances")
    return renamed


def half_rows(text):
    lines = text.split("\n")
    rows = [index for index, line in enumerate(lines) if line.startswith("ROW ")]
    if not rows:
        raise ValueError("no rows")
    dropped = set(rows[::2])
    return "\n".join(line for index, line in enumerate(lines) if index not in dropped)


def move_instance(text, name, dx=0, dy=0, x=None, y=None):
    pattern = re.compile(rf"(^\s+- {re.escape(name)} \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)", re.M)
    match = pattern.search(text)
    if not match:
        raise ValueError(f"instance {name} not found")
    new_x = int(match[2]) + dx if x is None else x
    new_y = int(match[3]) + dy if y is None else y
    return text[:match.start()] + f"{match[1]}{new_x} {new_y}" + text[match.end():]


def move_port_driver(text, port, dy):
    nets = text.index("\nNETS ")
    net = re.compile(rf"^\s+- {re.escape(port)}\s(.*?);", re.M | re.S).search(text, nets)
    if not net:
        raise ValueError(f"net {port} not found")
    cells = [name for name, pin in re.findall(r"\( (\S+) (\S+) \)", net[1]) if name != "PIN"]
    if len(cells) != 1:
        raise ValueError(f"net {port} has {len(cells)} cell pins, not one")
    return move_instance(text, cells[0], dy=dy)


def insert_garbage(text):
    nets = [match.start() for match in re.finditer(r"^\*D_NET ", text, re.M)]
    if not nets:
        raise ValueError("no nets in the SPEF")
    middle = nets[len(nets) // 2]
    return text[:middle] + "*D_NET ??? 1.0 not a net\n" + text[middle:]


def half_nets(text):
    parts = text.split("\n*D_NET ")
    if len(parts) < 3:
        raise ValueError("no nets in the SPEF")
    return "\n*D_NET ".join(parts[:len(parts) // 2]) + "\n"


def scale_resistors(text, net, factor):
    head, found, tail = net[0].partition("*RES\n")
    if not found:
        raise ValueError(f"net {net[1]} has no resistors")
    body, end, rest = tail.partition("*END")
    slow = "\n".join(" ".join(line.split()[:-1] + [str(float(line.split()[-1]) * factor)]) if line.strip() else line
                     for line in body.split("\n"))
    return text[:net.start()] + head + found + slow + end + rest + text[net.end():]


# the first clock tree net gets fifty times its resistance, under its own name or its name map's index
def slow_clock_net(text):
    mapped = re.compile(r"^(\*\d+) clknet\S*$", re.M).search(text)
    name = re.escape(mapped[1]) if mapped else r"clknet\S*"
    net = re.compile(rf"^\*D_NET ({name}) .*?^\*END", re.M | re.S).search(text)
    if not net:
        raise ValueError("no clock net in the SPEF")
    return scale_resistors(text, net, 50)


# The first net on which a clock gate's CLK is the only clock pin, so that no register on the same net
# can read worse than the gate. The gate's name is unescaped as the timer prints it.
def lone_clock_gate(text):
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.index("\n*D_NET ")], re.M))
    for net in re.finditer(r"^\*D_NET (\S+) .*?^\*END", text, re.M | re.S):
        clocks = re.findall(r"^\*I (\S+):CLK I \*D (\S+)", net[0], re.M)
        if len(clocks) == 1 and clocks[0][1].startswith("ICG"):
            return net, re.sub(r"\\(.)", r"\1", names.get(clocks[0][0], clocks[0][0]))
    raise ValueError("no clock gate alone on a clock net in the SPEF")


# the net to that gate gets a hundred times its resistance
def slow_gate_net(text):
    net, gate = lone_clock_gate(text)
    return scale_resistors(text, net, 100)


# that gate must be named as the worst pin and as the worst gate
def gate_named_worst(text):
    pin = re.escape(lone_clock_gate(text)[1]) + "/CLK"
    return rf"^clock pins: .* worst [\d.]+ ps at {pin}, worst gate [\d.]+ ps at {pin}$"


def main():
    parser = argparse.ArgumentParser()
    for option in ("--lane", "--signoff", "--top", "--lane-sdc", "--top-sdc", "--work"):
        parser.add_argument(option, required=True, type=Path)
    options = parser.parse_args()
    work = options.work
    work.mkdir(parents=True, exist_ok=True)

    routed_lane = options.lane / "final.def"
    placed_lane = options.lane / "3_place.def"
    placed_top = options.top / "3_place.def"
    netlist = options.signoff / "layout/final.v"
    spef = options.signoff / "parasitics/SS.spef"
    typical_spef = options.signoff / "parasitics/TT.spef"
    lane = {"METRICS_LEVEL": "lane"}
    top = {"METRICS_LEVEL": "top"}
    lane_timing = dict(lane, METRICS_CORNER="SS", METRICS_NETLIST=str(netlist), METRICS_SPEF=str(spef),
                       METRICS_SDC=str(options.lane_sdc))
    top_timing = dict(top, METRICS_NETLIST=str(placed_top), METRICS_SPEF="placement", METRICS_SDC=str(options.top_sdc))
    lane_typical = dict(lane, METRICS_NETLIST=str(netlist), METRICS_SPEF=str(typical_spef),
                        METRICS_SDC=str(options.lane_sdc))
    record = ("revb_hold_endpoints_SS", "revb_data_slew_nets_SS", "revb_clock_slew_nets_SS")

    # name, script, settings, source and damage of a copy, expectations
    cases = [
        ("slvt_routed", "slvt_share", lane, routed_lane, None, {"passes": ["slvt_share_pct"]}),
        ("slvt_swapped", "slvt_share", lane, routed_lane, to_slvt, {"fails": ["slvt_share_pct"]}),
        ("slvt_other_design", "slvt_share", lane, routed_lane, rename_design, {"error": "holds no block named pte_lane"}),
        ("hold_routed", "hold_share", lane, routed_lane, None, {"passes": ["hold_buffer_area_pct"]}),
        ("hold_rebuffers", "hold_share", lane, routed_lane, rebuffers_as_hold, {"fails": ["hold_buffer_area_pct"]}),
        ("utilization_placed", "utilization", lane, placed_lane, None, {"passes": ["utilization_pct"]}),
        ("utilization_half_rows", "utilization", lane, placed_lane, half_rows, {"fails": ["utilization_pct"]}),
        ("utilization_routed", "utilization", dict(lane, METRICS_STAGE="routed"), routed_lane, half_rows,
         {"passes": ["utilization_routed_pct"]}),
        ("utilization_missing", "utilization", dict(lane, METRICS_DEF=str(work / "absent.def")), None, None,
         {"error": "METRICS_DEF: .* is missing"}),
        ("channels_placed", "channels", top, placed_top, None,
         {"passes": ["channel_um_u_lane0_u_lane1", "channel_um_u_lane2_u_lane3", "channel_um_u_lane4_u_lane5",
                     "channel_um_u_lane6_u_lane7"]}),
        ("channels_lane_moved", "channels", top, placed_top, lambda text: move_instance(text, "u_lane3", dx=5000),
         {"fails": ["channel_um_u_lane2_u_lane3"], "passes": ["channel_um_u_lane0_u_lane1"]}),
        ("channels_row_of_five", "channels", top, placed_top,
         lambda text: move_instance(text, "u_lane7", x=700000, y=0), {"error": "holds 5 lanes, not 4"}),
        ("channels_truncated", "channels", top, placed_top, lambda text: text[:len(text) // 2],
         {"error": "DEF parser returns an error"}),
        ("revb_routed", "revb_counts", lane_timing, None, None, {"passes": record + ("clock_net_slew_ps_SS",)}),
        ("clock_net_slow", "revb_counts", lane_timing, spef, slow_clock_net,
         {"passes": record, "fails": ["clock_net_slew_ps_SS"]}),
        ("revb_missing_spef", "revb_counts", dict(lane_timing, METRICS_SPEF=str(work / "absent.spef")), None, None,
         {"error": "METRICS_SPEF: .* is missing"}),
        ("revb_garbage_spef", "revb_counts", lane_timing, spef, insert_garbage, {"error": "syntax error"}),
        ("revb_half_spef", "revb_counts", lane_timing, spef, half_nets, {"error": "have no parasitics"}),
        ("revb_gap_wide", "revb_counts", dict(lane_timing, HOLD_GAP="1000"), None, None,
         {"passes": record, "above": {"revb_hold_endpoints_SS": 1000}}),
        ("revb_gap_text", "revb_counts", dict(lane_timing, HOLD_GAP="ten"), None, None, {"error": "HOLD_GAP is ten"}),
        ("revb_extra_text", "revb_counts", dict(lane_timing, REVB_HOLD_EXTRA="five"), None, None,
         {"error": "REVB_HOLD_EXTRA is five"}),
        ("revb_two_corners", "revb_counts", dict(lane_timing, METRICS_CORNER="SS FF"), None, None,
         {"error": "not SS or FF"}),
        ("clock_pins_routed", "clock_pins", lane_typical, None, None, {"passes": ["clock_pin_slew_ps_TT"]}),
        ("clock_gate_slow", "clock_pins", lane_typical, typical_spef, slow_gate_net,
         {"fails": ["clock_pin_slew_ps_TT"], "shows": gate_named_worst}),
        ("clock_pins_missing_spef", "clock_pins", dict(lane_typical, METRICS_SPEF=str(work / "absent.spef")), None,
         None, {"error": "METRICS_SPEF: .* is missing"}),
        ("south_placed", "south_slew", top_timing, None, None, {"passes": ["south_port_slew_ps_A"]}),
        ("south_driver_moved", "south_slew", top_timing, placed_top,
         lambda text: move_port_driver(text, "result_data[0]", 250000),
         {"fails": ["south_port_slew_ps_A", "south_port_slew_ps_B"]}),
        ("south_missing_spef", "south_slew", dict(top_timing, METRICS_SPEF=str(work / "absent.spef")), None, None,
         {"error": "METRICS_SPEF: .* is missing"}),
    ]

    texts = {}
    passed = failed = 0
    for name, script, settings, source, damage, expected in cases:
        settings = dict(settings)
        try:
            if source is not None:
                target = source
                if damage:
                    if source not in texts:
                        texts[source] = source.read_text()
                    target = work / f"{name}{source.suffix}"
                    target.write_text(damage(texts[source]))
                if callable(expected.get("shows")):
                    expected = dict(expected, shows=expected["shows"](texts[source]))
                key = "METRICS_SPEF" if source.suffix == ".spef" else \
                    "METRICS_NETLIST" if script == "south_slew" else "METRICS_DEF"
                settings[key] = str(target)
            status, log = run_check(work, name, script, settings)
            fault = judge(status, log, **expected)
        except (OSError, ValueError) as problem:
            fault = f"could not run: {problem}"
        if fault:
            failed += 1
            print(f"{name}: FAILED, {fault}, log in {work}/{name}.log")
        else:
            passed += 1
            shown = [line for line in log.splitlines() if line.startswith("metric ")]
            if not shown:
                shown = [line for line in log.splitlines() if line.startswith(("Error", "[ERROR"))][-1:]
            print(f"{name}: ok, {' / '.join(shown)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
