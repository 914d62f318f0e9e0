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
ANNOTATED_MIN_PCT = 95.0
CLOCK_PORT = "core_clk"
PERIOD_TOLERANCE_PCT = 1.0

# One toggle more or less in the window moves the measured period by 1/toggles, so a window needs
# at least this many for that error to stay at a quarter of the tolerance.
CLOCK_TOGGLES_MIN = 400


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


def design_period_ns(path):
    """Period of the core clock as design.json gives it, found by its port."""
    clocks = [clock for clock in json.loads(Path(path).read_text())["clocks"] if clock.get("port") == CLOCK_PORT]
    if len(clocks) != 1:
        raise Unreadable(f"{path}: wanted one clock on port {CLOCK_PORT}, found {len(clocks)}")
    period = float(clocks[0]["period_ns"])
    if not period > 0:
        raise Unreadable(f"{path}: period of {CLOCK_PORT} is {period} ns")
    return period


def constraints_period_ps(log):
    """Period of the clock on the core clock port, as the timer read the functional constraints."""
    found = re.findall(rf"^constraints: clock (\S+) on port {CLOCK_PORT}, period ([\d.]+) ps$",
                       Path(log).read_text(), re.M)
    if len(found) != 1:
        raise Unreadable(f"{log}: wanted one clock on port {CLOCK_PORT} in the constraints, found {len(found)}")
    period = float(found[0][1])
    if not period > 0:
        raise Unreadable(f"{log}: clock {found[0][0]} has a period of {period} ps")
    return period


def activity_period_ps(test, duration, nets, design):
    """Period of the core clock in a run's activity, twice the window over the clock port's toggles."""
    net = design.port_nets.get(CLOCK_PORT, CLOCK_PORT)
    if net not in nets:
        raise Unreadable(f"run {test}: no activity on {CLOCK_PORT} (net {net})")
    states = nets[net]
    if any(key not in states for key in ("T0", "T1", "TC")):
        raise Unreadable(f"run {test}: activity of {CLOCK_PORT} lacks T0, T1 or TC: {states}")
    if states.get("TX", 0) != 0 or states["T0"] + states["T1"] != duration:
        raise Unreadable(f"run {test}: {CLOCK_PORT} is not 0 or 1 through the window: {states}, duration {duration} ps")
    toggles = states["TC"]
    if toggles < CLOCK_TOGGLES_MIN:
        raise Unreadable(f"run {test}: {CLOCK_PORT} toggles {toggles} times in the window, "
                         f"too few to give its period within {100 / CLOCK_TOGGLES_MIN:.2f} %")
    return 2 * duration / toggles, toggles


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
    parser.add_argument("--design", default="design.json", help="design description, which gives the core period")
    parser.add_argument("--max-mw", nargs="*", default=[], metavar="RUN=MW",
                        help="most standard-cell power of a run, for example idle=0.857")
    parser.add_argument("--half-load-saving", metavar="FULL:HALF",
                        help="a reference's full-load and half-load power in mW: half load must be at most the "
                             "reference's, less half of what full load saves against it")
    parser.add_argument("--force-period-ns", type=float,
                        help="bench period instead of the design's, for the bad case whose activity must be refused")
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [options.def_path, options.bench, options.design] + options.cells + options.macros + ([options.spef] if options.spef else []):
        if not Path(path).is_file():
            raise Unreadable(f"missing file {path}")
    estimate = not options.spef
    power_script = str(Path(__file__).with_suffix(".tcl"))

    # Netlist of the DEF, so that every activity finds its pin, and the period of the constraints
    netlist = work / "netlist.v"
    environment = dict(os.environ, POWER_DEF=options.def_path, POWER_NETLIST_OUT=str(netlist),
                       POWER_CLOCK_PORT=CLOCK_PORT)
    if run(shlex.split(options.openroad) + [power_script], work / "netlist.log", options.timeout, environment) != 0:
        raise Unreadable(f"writing the netlist failed (see {work / 'netlist.log'})")
    constraints_ps = constraints_period_ps(work / "netlist.log")
    design_ns = design_period_ns(options.design)
    bench_ns = design_ns if options.force_period_ns is None else options.force_period_ns
    print(f"{CLOCK_PORT}: {constraints_ps:.3f} ps in the functional constraints, {design_ns} ns in {options.design}, "
          f"bench runs at {bench_ns} ns" + ("" if options.force_period_ns is None else " (forced)"))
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
                                                 f"+period_ns={bench_ns}"]

    power = {}
    spare_leakage = {}
    periods = {}
    period_misses = []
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

        # The activity must come from a run at the period that the power is timed at
        period_ps, toggles = activity_period_ps(test, duration, nets, design)
        periods[test] = period_ps
        offset_pct = 100.0 * (period_ps - constraints_ps) / constraints_ps
        print(f"run {test}: {CLOCK_PORT} toggles {toggles} times in {duration / 1000:.3f} ns, a period of "
              f"{period_ps:.2f} ps, {offset_pct:+.2f} % from the constraints")
        if abs(offset_pct) > PERIOD_TOLERANCE_PCT:
            period_misses.append(f"run {test}: activity at a period of {period_ps:.2f} ps, {offset_pct:+.2f} % from "
                                 f"the constraints' {constraints_ps:.3f} ps, limit {PERIOD_TOLERANCE_PCT:.0f} %")
            print(f"run {test}: no power from activity at another period")
            continue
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
                           POWER_SPARE_REPORT=str(spare_report), POWER_CLOCK_PORT=CLOCK_PORT)
        environment.pop("POWER_NETLIST_OUT", None)
        if run(shlex.split(options.openroad) + [power_script], log, options.timeout, environment) != 0:
            raise Unreadable(f"power of run {test} failed (see {log})")
        if constraints_period_ps(log) != constraints_ps:
            raise Unreadable(f"{log}: the constraints give {CLOCK_PORT} another period than in {work / 'netlist.log'}")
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
        cycles = toggles / 2
        print(f"run {test}: window {start / 1000:.3f} to {end / 1000:.3f} ns ({cycles:.0f} cycles), "
              f"activity on {annotated_pct:.1f} % of pins, standard cells {1000 * cells_w:.3f} mW, "
              f"macros {1000 * macros_w:.3f} mW, spare leakage {1e6 * spare_leakage[test]:.4f} uW")

    print(f"FIGURE constraints_period_ps {constraints_ps:.3f}")
    for test in (FULL, "half_load", "idle"):
        print(f"FIGURE activity_period_{test}_ps {periods[test]:.2f}")
    if period_misses:
        for miss in period_misses:
            print(f"MISS {miss}")
        return 1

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
    for entry in options.max_mw:
        test, _, value = entry.partition("=")
        if test not in power or not value:
            raise Unreadable(f"--max-mw {entry}: wanted RUN=MW with RUN one of {', '.join(power)}")
        if 1000 * power[test] > float(value):
            misses.append(f"{test} standard-cell power {1000 * power[test]:.3f} mW, limit {float(value):.3f} mW")
    if options.half_load_saving:
        full_reference, half_reference = (float(value) for value in options.half_load_saving.split(":"))
        limit = half_reference - (full_reference - 1000 * power[FULL]) / 2
        print(f"FIGURE power_half_load_limit_mw {limit:.3f}")
        if 1000 * power["half_load"] > limit:
            misses.append(f"half_load standard-cell power {1000 * power['half_load']:.3f} mW, limit {limit:.3f} mW "
                          f"({half_reference} mW less half of the full-load saving against {full_reference} mW)")
    for miss in misses:
        print(f"MISS {miss}")
    if not misses:
        print("PASS idle at most 15 % and half load at most 60 % of the workload's standard-cell power"
              + "".join(f", {entry} mW at most" for entry in options.max_mw)
              + (", half load within its saving" if options.half_load_saving else "")
              + (" (estimate)" if estimate else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, Unreadable, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"check_power_ratio: cannot judge: {type(error).__name__}: {error}")
        sys.exit(2)
