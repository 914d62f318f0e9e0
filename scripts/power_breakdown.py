#!/usr/bin/env python3
"""Standard-cell power by group, unit and clock tree level, at full load, half load and idle."""

import argparse
import json
import os
import re
import shlex
import sys
from collections import deque
from pathlib import Path

from check_power_ratio import SCOPE, read_net_saif, run, write_pin_saif
from netlist import Unreadable, drivers, read_lefs, read_verilog, spare_type, unescape

TESTS = ("workload", "half_load", "idle")
CLOCK_PORTS = ("core_clk", "cfg_clk")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
GATE = re.compile(r"^ICG")
CLOCK_INPUTS = {"A", "CLK"}

# Units by the first part of an instance name, and output ports by their prefix
UNIT_NAMES = {"u_input": "input", "u_taps": "taps", "u_kernel": "kernel", "u_position": "position",
              "u_merge": "merge", "u_output": "output", "u_passthrough": "passthrough", "u_csr": "registers",
              "u_cfg_port": "register port", "u_core_reset": "resets", "u_cfg_reset": "resets",
              "u_datapath_gate": "datapath gate"}
PORT_UNITS = (("out_", "output"), ("eq_", "passthrough"), ("cfg_", "register port"), ("scan_", "scan"))
TREE_KINDS = ("root to gates", "gates", "buffers under gates", "leaf buffers", "macro drivers")


def is_spare(name):
    """A spare, or a buffer that a tree builder put behind a spare's tie cell and named after it."""
    try:
        return bool(spare_type(name))
    except Unreadable:
        return name.startswith("spare_")


def unit_of(name):
    first = name.split(".")[0]
    if first.startswith("g_bank["):
        return "banks"
    return UNIT_NAMES.get(first, "top")


def port_unit(port):
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    return "top"


class Structure:
    """Cells of the design by role: registers, clock tree with levels, units."""

    def __init__(self, design, masters):
        self.design = design
        self.instances = design.instances
        driven = drivers(design, masters)
        self.driver = {net: source for net, source in driven.items()}
        self.loads = {}
        for name, instance in self.instances.items():
            pins = masters[instance["master"]]["pins"]
            for pin, net in instance["pins"].items():
                if pins.get(pin) == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))
        self.masters = masters
        self.registers = {name for name, i in self.instances.items() if FLOP.match(i["master"])}
        self.macros = {name for name, i in self.instances.items() if masters[i["master"]]["class"].startswith("BLOCK")}
        self.spares = {name for name in self.instances if is_spare(name)}
        self.trace_clocks()
        self.assign_units()

    def clock_input(self, name):
        nets = [net for pin, net in self.instances[name]["pins"].items() if pin in CLOCK_INPUTS]
        return nets[0] if nets else None

    def output_net(self, name):
        pins = self.masters[self.instances[name]["master"]]["pins"]
        nets = [net for pin, net in self.instances[name]["pins"].items() if pins.get(pin) == "OUTPUT"]
        return nets[0] if nets else None

    def trace_clocks(self):
        """Tree cells from each clock port: level, kind, gate above and registers below."""
        self.tree = {}
        self.clock_of = {}
        self.gate_above = {}
        self.ungated = set()
        queue = deque()
        for port in CLOCK_PORTS:
            net = self.design.port_nets.get(port, port)
            queue.append((net, 0, None, port))
        while queue:
            net, level, gate, clock = queue.popleft()
            for name, pin in self.loads.get(net, []):
                master = self.instances[name]["master"]
                if name in self.registers or name in self.macros:
                    if pin in ("CLK", "CE", "clk") or name in self.macros:
                        self.clock_of[name] = clock
                        self.gate_above[name] = gate
                        if gate is None and name in self.registers:
                            self.ungated.add(name)
                    continue
                if pin not in CLOCK_INPUTS or name in self.tree:
                    continue
                if GATE.match(master):
                    self.tree[name] = {"level": level + 1, "kind": "gates", "gate": name, "clock": clock}
                    queue.append((self.instances[name]["pins"]["GCLK"], level + 1, name, clock))
                elif BUFFER.match(master):
                    self.tree[name] = {"level": level + 1, "kind": None, "gate": gate, "clock": clock}
                    queue.append((self.output_net(name), level + 1, gate, clock))
        # Buffers that feed a gate, through any number of buffers, form the trunk
        trunk = set()
        for name, cell in self.tree.items():
            if cell["kind"] != "gates":
                continue
            source = self.driver.get(self.instances[name]["pins"].get("CLK"))
            while source and source[0] != "port" and source[0] in self.tree and source[0] not in trunk:
                trunk.add(source[0])
                source = self.driver.get(self.clock_input(source[0]))
        for name, cell in self.tree.items():
            if cell["kind"]:
                continue
            sinks = [load for load, _ in self.loads.get(self.output_net(name), [])
                     if load in self.registers or load in self.macros]
            if "macro_clock" in name:
                cell["kind"] = "macro drivers"
            elif sinks:
                cell["kind"] = "leaf buffers"
            elif name in trunk or cell["gate"] is None:
                cell["kind"] = "root to gates"
            else:
                cell["kind"] = "buffers under gates"
        self.levels = max((cell["level"] for cell in self.tree.values()), default=0)

    def assign_units(self):
        """Registers, gates and macros by name; logic by the nearest register, gate or macro it feeds;
        tree cells by the units of the registers below them."""
        self.unit = {}
        queue = deque()
        for name in self.instances:
            if name in self.spares:
                self.unit[name] = "spare cells"
            elif name in self.registers or name in self.macros or GATE.match(self.instances[name]["master"]):
                self.unit[name] = unit_of(name)
        for name, unit in list(self.unit.items()):
            if unit != "spare cells":
                queue.append((name, unit))
        for port, direction in self.design.ports.items():
            if direction == "OUTPUT":
                net = self.design.port_nets.get(port, port)
                source = self.driver.get(net)
                if source and source[0] != "port" and source[0] not in self.unit:
                    self.unit[source[0]] = port_unit(port)
                    queue.append((source[0], port_unit(port)))
        while queue:
            name, unit = queue.popleft()
            pins = self.masters[self.instances[name]["master"]]["pins"]
            for pin, net in self.instances[name]["pins"].items():
                if pins.get(pin) != "INPUT":
                    continue
                source = self.driver.get(net)
                if source is None or source[0] == "port" or source[0] in self.unit or source[0] in self.tree:
                    continue
                self.unit[source[0]] = unit
                queue.append((source[0], unit))

        # Tree cells: the one unit below them, or the shared tree
        below = {}
        for name in list(self.registers) + list(self.macros):
            if name not in self.clock_of:
                continue
            net = self.instances[name]["pins"].get("CLK") if name in self.registers else None
            cell = self.driver.get(net)[0] if net and self.driver.get(net) else None
            while cell and cell in self.tree:
                below.setdefault(cell, set()).add(self.unit.get(name, "top"))
                input_net = [n for p, n in self.instances[cell]["pins"].items() if p in CLOCK_INPUTS]
                source = self.driver.get(input_net[0]) if input_net else None
                cell = source[0] if source and source[0] != "port" else None
        for name in self.tree:
            if GATE.match(self.instances[name]["master"]):
                continue
            units = below.get(name, set())
            self.unit[name] = units.pop() if len(units) == 1 else "shared clock tree"
        for name, instance in self.instances.items():
            if re.match(r"^(FILLER|DECAP|TAPCELL)", instance["master"]):
                self.unit.setdefault(name, "fill and taps")
            self.unit.setdefault(name, "unattributed logic")

    def group(self, name):
        if name in self.macros:
            return "macros"
        if name in self.tree:
            return "clock network"
        if name in self.registers:
            return "registers"
        return "combinational"


def mapped_activity(structure, reference):
    """Activity of each net of a design that was not simulated, from a run of another netlist
    of the same logic: nets by name, and each clock tree net by the net that feeds its buffers."""
    nets = {}
    missing = 0
    for net in set(structure.loads) | set(structure.driver):
        if net in reference:
            nets[net] = reference[net]
            continue
        source = net
        for _ in range(64):
            driver = structure.driver.get(source)
            if driver is None or driver[0] == "port" or driver[0] not in structure.tree \
                    or GATE.match(structure.instances[driver[0]]["master"]):
                break
            input_nets = [n for p, n in structure.instances[driver[0]]["pins"].items() if p in CLOCK_INPUTS]
            source = input_nets[0]
            if source in reference:
                break
        if source in reference:
            nets[net] = reference[source]
        else:
            missing += 1
    return nets, missing


def table(title, rows, columns, power, width=28):
    """Rows of power in mW at each test, with the part that does not follow the load."""
    lines = [title, f"{'':{width}} {'cells':>6} {'full':>8} {'half':>8} {'idle':>8} {'fixed':>8} {'follows':>8}"]
    for row in rows:
        full, half, idle = (power[test].get(row, 0.0) for test in TESTS)
        fixed = 2 * half - full
        lines.append(f"{row:{width}} {columns.get(row, 0):>6} {full:8.3f} {half:8.3f} {idle:8.3f} {fixed:8.3f} {full - fixed:8.3f}")
    totals = [sum(power[test].get(row, 0.0) for row in rows) for test in TESTS]
    lines.append(f"{'total':{width}} {sum(columns.get(row, 0) for row in rows):>6} {totals[0]:8.3f} {totals[1]:8.3f} "
                 f"{totals[2]:8.3f} {2 * totals[1] - totals[0]:8.3f} {totals[0] - (2 * totals[1] - totals[0]):8.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--label", required=True, help="name of the layout in the report")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed design")
    parser.add_argument("--spef", default="", help="its parasitics, else they are estimated from the placement")
    parser.add_argument("--activity", required=True,
                        help="work folder of the power check, with each run's nets SAIF and the netlist it simulated")
    parser.add_argument("--openroad", required=True, help="command that runs a Tcl script and exits")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--work", required=True, help="folder for netlist, activity, reports and logs")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a step")
    parser.add_argument("--reuse", action="store_true", help="take the power reports already in the work folder")
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    activity = Path(options.activity)
    for path in [options.def_path, activity / "netlist.v"] + [activity / f"{t}.nets.saif" for t in TESTS] + \
            ([options.spef] if options.spef else []):
        if not Path(path).is_file():
            raise Unreadable(f"missing file {path}")
    script = str(Path(__file__).with_suffix(".tcl"))

    netlist = work / "netlist.v"
    environment = dict(os.environ, POWER_DEF=options.def_path, POWER_NETLIST_OUT=str(netlist))
    if not (options.reuse and netlist.is_file()) and run(shlex.split(options.openroad) + [script], work / "netlist.log", options.timeout, environment) != 0:
        raise Unreadable(f"writing the netlist failed (see {work / 'netlist.log'})")
    masters, _ = read_lefs(options.lef)
    design = read_verilog(str(netlist))
    structure = Structure(design, masters)
    simulated = read_verilog(str(activity / "netlist.v"))
    same = set(simulated.instances) == set(design.instances)
    print(f"{options.label}: {len(design.instances)} instances, {len(structure.registers)} registers, "
          f"{len(structure.tree)} clock tree cells in {structure.levels} levels, "
          + ("the simulated netlist" if same else "activity mapped from another netlist of the same logic"))

    power = {test: {} for test in TESTS}
    per_instance = {test: {} for test in TESTS}
    duties = {test: {} for test in TESTS}
    for test in TESTS:
        duration, nets = read_net_saif(activity / f"{test}.nets.saif")
        if same:
            mapped, missing = nets, 0
        else:
            mapped, missing = mapped_activity(structure, nets)
        pin_saif = work / f"{test}.pins.saif"
        write_pin_saif(pin_saif, duration, mapped, design)
        report = work / f"{test}.groups.json"
        instances = work / f"{test}.instances.json"
        log = work / f"{test}.power.log"
        environment = dict(os.environ, POWER_DEF=options.def_path, POWER_SPEF=options.spef, POWER_SAIF=str(pin_saif),
                           POWER_SCOPE="/".join(SCOPE), POWER_REPORT=str(report), POWER_INSTANCES=str(instances))
        environment.pop("POWER_NETLIST_OUT", None)
        if not (options.reuse and instances.is_file() and report.is_file()):
            if run(shlex.split(options.openroad) + [script], log, options.timeout, environment) != 0:
                raise Unreadable(f"power of run {test} failed (see {log})")
        annotation = re.search(r"^saif\s+(\d+)\s*$.*?^unannotated\s+(\d+)\s*$", log.read_text(), re.M | re.S)
        if annotation is None:
            raise Unreadable(f"{log}: no activity annotation summary")
        annotated, unannotated = int(annotation.group(1)), int(annotation.group(2))
        groups = json.loads(report.read_text())
        # The timer escapes brackets in names, which JSON does not allow
        text = re.sub(r'\\(?![\\"/bfnrtu])', "", instances.read_text())
        cells = {unescape(entry["name"]): entry for entry in json.loads(text)}
        unknown = set(cells) - set(design.instances)
        if unknown:
            raise Unreadable(f"{instances}: {len(unknown)} instances not in the netlist, e.g. {sorted(unknown)[:3]}")
        standard = sum(groups[g]["total"] for g in ("Sequential", "Combinational", "Clock"))
        summed = sum(entry["total"] for name, entry in cells.items() if name not in structure.macros)
        if abs(summed - standard) > 0.005 * standard + 1e-6:
            raise Unreadable(f"{instances}: instances add up to {1e3 * summed:.3f} mW, groups to {1e3 * standard:.3f} mW")
        per_instance[test] = {name: 1e3 * entry["total"] for name, entry in cells.items()}
        per_instance[test + ":switching"] = {name: 1e3 * entry["switching"] for name, entry in cells.items()}
        for gate in (n for n in structure.tree if structure.tree[n]["kind"] == "gates"):
            net = design.instances[gate]["pins"].get("ENA")
            states = mapped.get(net)
            duties[test][gate] = None if states is None else states["T1"] / duration
        print(f"{options.label} {test}: activity on {100.0 * annotated / (annotated + unannotated):.1f} % of pins"
              + (f", {missing} nets without a match" if missing else "")
              + f", standard cells {1e3 * standard:.3f} mW (timer's groups: sequential "
              f"{1e3 * groups['Sequential']['total']:.3f}, combinational {1e3 * groups['Combinational']['total']:.3f}, "
              f"clock {1e3 * groups['Clock']['total']:.3f})")

    def add(table_power, key, name, test):
        table_power[test][key] = table_power[test].get(key, 0.0) + per_instance[test].get(name, 0.0)

    lines = [f"# power breakdown of {options.label}, typical corner, mW; fixed = 2 x half - full, follows = full - fixed",
             f"# design {options.def_path}, parasitics {options.spef or 'estimated from the placement'}, "
             f"activity {options.activity}", ""]
    standard = [n for n in design.instances if n not in structure.macros]

    groups, counts = {t: {} for t in TESTS}, {}
    for name in standard:
        counts[structure.group(name)] = counts.get(structure.group(name), 0) + 1
        for test in TESTS:
            add(groups, structure.group(name), name, test)
    lines += table("by group", ["clock network", "registers", "combinational"], counts, groups) + [""]

    units, counts = {t: {} for t in TESTS}, {}
    for name in standard:
        unit = structure.unit[name]
        counts[unit] = counts.get(unit, 0) + 1
        for test in TESTS:
            add(units, unit, name, test)
    order = sorted(counts, key=lambda unit: -units["workload"].get(unit, 0.0))
    lines += table("by unit (logic by the register it feeds, tree cells by the unit below them)", order, counts, units) + [""]

    tree, counts = {t: {} for t in TESTS}, {}
    for name, cell in structure.tree.items():
        counts[cell["kind"]] = counts.get(cell["kind"], 0) + 1
        for test in TESTS:
            add(tree, cell["kind"], name, test)
            tree[test][cell["kind"] + " (nets)"] = tree[test].get(cell["kind"] + " (nets)", 0.0) + \
                per_instance[test + ":switching"].get(name, 0.0)
    clock_pins = {}
    for test in TESTS:
        tree[test]["register clock pins"] = 0.0
    lines += table("clock tree by level (cells with their output nets; the nets' part below)", list(TREE_KINDS),
                   counts, tree)
    lines += table("", [kind + " (nets)" for kind in TREE_KINDS], {k + " (nets)": counts.get(k, 0) for k in TREE_KINDS},
                   tree)[2:]
    by_level = {}
    for cell in structure.tree.values():
        by_level[cell["level"]] = by_level.get(cell["level"], 0) + 1
    lines.append("cells at each level: " + ", ".join(f"{level}: {count}" for level, count in sorted(by_level.items())))
    lines.append("")

    # Ungated registers, and the gates that stay open between frames at half load
    ungated = sorted(structure.ungated - structure.spares)
    share = {test: sum(per_instance[test].get(n, 0.0) for n in ungated) for test in TESTS}
    total = {test: sum(per_instance[test].get(n, 0.0) for n in standard) for test in TESTS}
    by_unit = {}
    for name in ungated:
        by_unit[structure.unit[name]] = by_unit.get(structure.unit[name], 0) + 1
    lines.append(f"ungated registers: {len(ungated)} (spares left out), "
                 + ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit.items(), key=lambda item: -item[1])))
    lines.append("  their own power: " + ", ".join(f"{test} {share[test]:.3f} mW ({100 * share[test] / total[test]:.1f} %)"
                                                  for test in TESTS))
    lines.append("")
    lines.append("gates: enable high at full load, half load and idle (share of the window), and the power of the branch "
                 "(gate, buffers and registers below it) at half load, mW")
    branch = {}
    for name in list(structure.tree) + list(structure.registers):
        gate = structure.gate_above.get(name) if name in structure.registers else structure.tree[name]["gate"]
        if gate:
            branch.setdefault(gate, []).append(name)
    rows = []
    for gate in sorted(duties["workload"]):
        members = branch.get(gate, []) + [gate]
        half = sum(per_instance["half_load"].get(n, 0.0) for n in members)
        full_duty, half_duty, idle_duty = (duties[test][gate] for test in TESTS)
        registers = sum(1 for n in members if n in structure.registers)
        open_between = full_duty is not None and half_duty is not None and full_duty > 0 and half_duty > 0.75 * full_duty
        rows.append((gate, registers, full_duty, half_duty, idle_duty, half, open_between))
    for gate, registers, full_duty, half_duty, idle_duty, half, open_between in rows:
        duty_text = " ".join("     -" if d is None else f"{d:6.3f}" for d in (full_duty, half_duty, idle_duty))
        lines.append(f"  {gate:48} {registers:4} regs {duty_text} {half:7.3f}" + ("  open between frames" if open_between else ""))
    opened = [row for row in rows if row[6]]
    lines.append(f"gates open between frames at half load: {len(opened)}, branches {sum(r[5] for r in opened):.3f} mW at half load")

    text = "\n".join(lines) + "\n"
    (work / "breakdown.rpt").write_text(text)
    summary = {"label": options.label, "groups": groups, "units": units, "tree": tree, "tree_cells": len(structure.tree),
               "levels": structure.levels, "ungated": len(ungated), "ungated_power": share}
    (work / "breakdown.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, Unreadable, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"power_breakdown: cannot judge: {type(error).__name__}: {error}")
        sys.exit(2)
