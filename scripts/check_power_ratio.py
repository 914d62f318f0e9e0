#!/usr/bin/env python3
"""Standard-cell power of the idle and half-load runs against the sustained workload."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from netlist import Unreadable, read_verilog, split_spares

BENCH = "tb/pohang_frc_tb.sv"
TOP = "pohang_frc_tb"
SCOPE = ("pohang_frc_tb", "dut")
FULL = "workload"
LIMITS_PCT = {"idle": 15.0, "half_load": 60.0}
PERIOD_NS = 0.94117
ANNOTATED_MIN_PCT = 95.0


def run(command, log, timeout, environment=None):
    print(" ".join(command), f"> {log}")
    try:
        with open(log, "w") as handle:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=environment).returncode
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{command[0]} ran past {timeout} s (see {log})")


# The testbench prints the times between which a run's traffic stands for its load.
def window(log):
    text = Path(log).read_text()
    start = re.findall(r"^FIGURE window_start_ns ([\d.]+)$", text, re.M)
    end = re.findall(r"^FIGURE window_end_ns ([\d.]+)$", text, re.M)
    if len(start) != 1 or len(end) != 1:
        raise Unreadable(f"{log}: wanted one window start and one window end, found {len(start)} and {len(end)}")
    return round(float(start[0]) * 1000), round(float(end[0]) * 1000)


# SAIF

def saif_tokens(text):
    return re.findall(r"\(|\)|(?:\\.|[^\s()\\])+|\"[^\"]*\"", text)


def saif_tree(tokens):
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise Unreadable("SAIF has an unbalanced ')'")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise Unreadable("SAIF is cut short or has text after its end")
    return stack[0][0]


def saif_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def instance_escape(name):
    """STA takes a SAIF instance name as the database spells it, with only brackets escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_net_saif(path):
    """Duration in ps and the state durations of each net of the design's scope."""
    tree = saif_tree(saif_tokens(Path(path).read_text()))
    if not tree or tree[0] != "SAIFILE":
        raise Unreadable(f"{path}: not a SAIF file")
    fields = {group[0]: group[1:] for group in tree[1:] if isinstance(group, list) and group}
    timescale = "".join(fields.get("TIMESCALE", []))
    if timescale not in ("1ps", "1.0ps"):
        raise Unreadable(f"{path}: timescale {timescale}, wanted 1 ps")
    duration = int(fields["DURATION"][0])
    scope = tree
    for name in SCOPE:
        matches = [group for group in scope if isinstance(group, list) and group[:2] == ["INSTANCE", name]]
        if len(matches) != 1:
            raise Unreadable(f"{path}: no instance {name} in the SAIF")
        scope = matches[0]
    nets = {}
    for group in scope:
        if isinstance(group, list) and group and group[0] == "NET":
            for entry in group[1:]:
                nets[saif_unescape(entry[0])] = {item[0]: int(item[1]) for item in entry[1:]}
    if not nets:
        raise Unreadable(f"{path}: no nets in scope {'/'.join(SCOPE)}")
    return duration, nets


def write_pin_saif(path, duration, nets, design):
    """The same activity given to every pin on each net, which is how STA finds it."""
    def entry(name, states):
        return f"({saif_escape(name)} " + " ".join(f"({key} {value})" for key, value in states.items()) + ")"

    missing = set()
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             '(PROGRAM_NAME "check_power_ratio.py")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {duration})"]
    lines += [f"(INSTANCE {name}" for name in SCOPE]
    lines.append("(NET")
    for port in sorted(design.ports):
        net = design.port_nets.get(port, port)
        if net in nets:
            lines.append(entry(port, nets[net]))
        else:
            missing.add(net)
    lines.append(")")
    for name in sorted(design.instances):
        pins = design.instances[name]["pins"]
        known = [(pin, nets[net]) for pin, net in sorted(pins.items()) if net in nets]
        missing.update(net for net in pins.values() if net not in nets and not net.startswith("1'b"))
        if known:
            lines.append(f"(INSTANCE {instance_escape(name)}")
            lines.append("(NET")
            lines += [entry(pin, states) for pin, states in known]
            lines.append(")")
            lines.append(")")
    lines += [")"] * (len(SCOPE) + 1)
    Path(path).write_text("\n".join(lines) + "\n")
    return missing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed design")
    parser.add_argument("--bench", default=BENCH, help="top of the testbench, which names its include file and cases")
    parser.add_argument("--spef", default="", help="its parasitics, else they are estimated from the placement")
    parser.add_argument("--simulator", required=True,
                        help="netlist command that takes -f FILELIST, --top MODULE, --seed N and plusargs")
    parser.add_argument("--activity", required=True,
                        help="options that write SAIF, with {saif}, {scope}, {start} and {end} (ps) to fill in")
    parser.add_argument("--openroad", required=True, help="command that runs a Tcl script and exits")
    parser.add_argument("--work", required=True, help="folder for netlist, activity, reports and logs")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models, read as libraries")
    parser.add_argument("--macros", nargs="*", default=[], help="macro models")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a step")
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [options.def_path, options.bench] + options.cells + options.macros + ([options.spef] if options.spef else []):
        if not Path(path).is_file():
            raise Unreadable(f"missing file {path}")
    estimate = not options.spef
    power_script = str(Path(__file__).with_suffix(".tcl"))

    # Netlist of the DEF, so that every activity finds its pin
    netlist = work / "netlist.v"
    environment = dict(os.environ, POWER_DEF=options.def_path, POWER_NETLIST_OUT=str(netlist))
    if run(shlex.split(options.openroad) + [power_script], work / "netlist.log", options.timeout, environment) != 0:
        raise Unreadable(f"writing the netlist failed (see {work / 'netlist.log'})")
    design = read_verilog(str(netlist))
    _, spares = split_spares(design.instances)
    print(f"{len(spares)} spare cells in {options.def_path}")
    file_list = work / "files.f"
    with open(file_list, "w") as handle:
        handle.write("// Generated by scripts/check_power_ratio.py\n")
        handle.writelines(f"-v {cells}\n" for cells in options.cells)
        handle.writelines(f"{macro}\n" for macro in options.macros)
        handle.write(f"{netlist}\n{options.bench}\n")
    simulate = shlex.split(options.simulator) + ["-f", str(file_list), "--top", TOP, "--seed", "1",
                                                 f"+period_ns={PERIOD_NS}"]

    power = {}
    spare_leakage = {}
    for test in (FULL, "half_load", "idle"):
        # Whole run, which gives the window and must pass on this netlist
        whole = work / f"{test}.whole.log"
        status = run(simulate + [f"+test={test}"], whole, options.timeout)
        text = whole.read_text()
        if status != 0 or "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.M):
            raise Unreadable(f"run {test} does not pass on the netlist, exit status {status} (see {whole})")
        start, end = window(whole)

        # Windowed run, with activity from the window's start and a stop at its end.
        # Stopped early, it ends with a failing status, so it is judged by its log and activity.
        saif = work / f"{test}.nets.saif"
        saif.unlink(missing_ok=True)
        fields = {"saif": str(saif), "scope": ".".join(SCOPE), "start": start, "end": end}
        cut = work / f"{test}.window.log"
        run(simulate + [f"+test={test}"] + shlex.split(options.activity.format(**fields)), cut, options.timeout)
        if window_start := re.findall(r"^FIGURE window_start_ns ([\d.]+)$", cut.read_text(), re.M):
            if round(float(window_start[0]) * 1000) != start:
                raise Unreadable(f"run {test}: the windowed run opened its window at another time (see {cut})")
        if "BENCH FAIL" in cut.read_text() or not saif.is_file():
            raise Unreadable(f"run {test}: the windowed run failed or wrote no activity (see {cut})")
        duration, nets = read_net_saif(saif)
        if duration != end - start:
            raise Unreadable(f"run {test}: activity over {duration} ps, window {end - start} ps")
        pin_saif = work / f"{test}.pins.saif"
        missing = write_pin_saif(pin_saif, duration, nets, design)
        if missing:
            print(f"run {test}: {len(missing)} nets without activity, for example {sorted(missing)[:3]}")

        # Power at the typical corner
        report = work / f"{test}.power.json"
        report.unlink(missing_ok=True)
        spare_report = work / f"{test}.spares.json"
        spare_report.unlink(missing_ok=True)
        log = work / f"{test}.power.log"
        environment = dict(os.environ, POWER_DEF=options.def_path, POWER_SPEF=options.spef,
                           POWER_SAIF=str(pin_saif), POWER_SCOPE="/".join(SCOPE), POWER_REPORT=str(report),
                           POWER_SPARE_REPORT=str(spare_report))
        environment.pop("POWER_NETLIST_OUT", None)
        if run(shlex.split(options.openroad) + [power_script], log, options.timeout, environment) != 0:
            raise Unreadable(f"power of run {test} failed (see {log})")
        annotation = re.search(r"^saif\s+(\d+)\s*$.*?^unannotated\s+(\d+)\s*$", log.read_text(), re.M | re.S)
        if annotation is None:
            raise Unreadable(f"{log}: no activity annotation summary")
        annotated, unannotated = int(annotation.group(1)), int(annotation.group(2))
        annotated_pct = 100.0 * annotated / (annotated + unannotated)
        if annotated_pct < ANNOTATED_MIN_PCT:
            raise Unreadable(f"run {test}: activity on only {annotated_pct:.1f} % of pins (see {log})")
        groups = json.loads(report.read_text())
        cells_w = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
        macros_w = groups["Macro"]["total"]
        if abs(cells_w + macros_w + groups["Pad"]["total"] - groups["Total"]["total"]) > 0.01 * groups["Total"]["total"]:
            raise Unreadable(f"{report}: the groups do not add up to the total")
        power[test] = cells_w

        # Spares are in the standard-cell figure, and their leakage is given apart
        entries = json.loads(spare_report.read_text())
        _, reported = split_spares(entry["name"] for entry in entries)
        if reported != spares:
            raise Unreadable(f"{spare_report}: {len(entries)} entries, {len(spares)} spare cells in the netlist")
        spare_leakage[test] = sum(entry["leakage"] for entry in entries)
        cycles = (end - start) / (PERIOD_NS * 1000)
        print(f"run {test}: window {start / 1000:.3f} to {end / 1000:.3f} ns ({cycles:.0f} cycles), "
              f"activity on {annotated_pct:.1f} % of pins, standard cells {1000 * cells_w:.3f} mW, "
              f"macros {1000 * macros_w:.3f} mW, spare leakage {1e6 * spare_leakage[test]:.4f} uW")

    if power[FULL] <= 0:
        raise Unreadable(f"run {FULL} shows no standard-cell power")
    corner = "typical corner (TT), " + ("wires estimated from the placement, no extracted parasitics: an estimate"
                                       if estimate else f"parasitics from {options.spef}")
    print(f"power at the {corner}")
    for test in (FULL, "half_load", "idle"):
        print(f"FIGURE power_{test}_mw {1000 * power[test]:.3f}")
    for test in (FULL, "half_load", "idle"):
        print(f"FIGURE spare_leakage_{test}_uw {1e6 * spare_leakage[test]:.4f}")
    misses = []
    for test, limit in LIMITS_PCT.items():
        share = 100.0 * power[test] / power[FULL]
        print(f"FIGURE power_{test}_over_workload_pct {share:.2f}")
        if share > limit:
            misses.append(f"{test} standard-cell power {share:.2f} % of the workload's, limit {limit:.0f} %")
    for miss in misses:
        print(f"MISS {miss}")
    if not misses:
        print("PASS idle at most 15 % and half load at most 60 % of the workload's standard-cell power"
              + (" (estimate)" if estimate else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, Unreadable, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"check_power_ratio: cannot judge: {type(error).__name__}: {error}")
        sys.exit(2)
