#!/usr/bin/env python3
"""Writes the change list of a metal-only ECO case: each of its gates on the nearest free spare of its type."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

import netlist  # noqa: E402

# New registers on one clock leaf at most, how far a new register may be from a leaf's registers, and
# how much new wire a leaf may take in all (um). More loads or longer wires slow the leaf's clock edge
# past its limit and make its sinks take their clock late enough to miss hold on the scan hops into
# them, so the new wire is spread over the leaves.
LEAF_NEW_LOADS = 4
LEAF_REACH = 32.0
LEAF_WIRE = 60.0
LEAF_ORDERS = 2000

# Signals taken only where the base carries them through buffers and inverters from a register
TRACED = {"rst_n": "u_core_reset.stage2"}

SPARE_PINS = {
    "nand2": (["A", "B"], "Y"),
    "nor2": (["A", "B"], "Y"),
    "inv": (["A"], "Y"),
    "oa21": (["A1", "A2", "B"], "Y"),
    "ao21": (["A1", "A2", "B"], "Y"),
    "buf": (["A"], "Y"),
}
KINDS = set(SPARE_PINS) | {"sdfh", "clone"}


# Cases
# A case holds two kinds of line:
#   gate NAME KIND INPUTS SIGNAL   a spare of KIND whose output is the new net eco_NAME and carries SIGNAL
#   move INSTANCE PIN GATE         the base pin leaves its net for the output of GATE
# INPUTS is a comma-separated list. An input is a base net found by its signal and polarity ("+name" or
# "-name", from the report of eco/find_base_nets.py), the output of another gate ("=name"), or a pin of
# a base cell ("@instance/pin", the net on it). An sdfh gate takes its data and a register near which it
# takes a clock leaf. A clone takes one register ("@register"), whose D, clock leaf and scan enable it
# shares, and is spliced into the scan chain right after it, its QN driving only the next scan input.
def read_case(path):
    gates = []
    moves = []
    title = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if title is None and line.startswith("#"):
                title = line[1:].strip()
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "gate" and len(words) == 5 and words[2] in KINDS:
                gates.append((words[1], words[2], words[3].split(","), words[4]))
            elif words[0] == "move" and len(words) == 4:
                moves.append((words[1], words[2], words[3]))
            else:
                raise SystemExit(f"make_changes: {path}:{number}: not 'gate NAME KIND INPUTS SIGNAL' "
                                 f"or 'move INSTANCE PIN GATE': {line.strip()}")
    if not gates:
        raise SystemExit(f"make_changes: {path} has no gates")
    names = {name for name, _, _, _ in gates}
    for name, kind, inputs, signal in gates:
        for reference in inputs:
            if reference[:1] not in "+-=@" or (reference[0] == "=" and reference[1:] not in names):
                raise SystemExit(f"make_changes: {path}: gate {name} has an input that is none of +signal, "
                                 f"-signal, =gate and @instance/pin: {reference}")
        if kind == "clone" and (len(inputs) != 1 or inputs[0][0] != "@" or "/" in inputs[0]):
            raise SystemExit(f"make_changes: {path}: clone {name} must name one register as @register")
    for _, _, gate in moves:
        if gate not in names:
            raise SystemExit(f"make_changes: {path}: a move names {gate}, which is no gate")
    return title or path, gates, moves


def read_report(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split(None, 5)
            if len(fields) < 5 or fields[1] not in "+-":
                continue
            found = re.search(r"\(([-0-9.]+), ([-0-9.]+)", line)
            place = (float(found.group(1)), float(found.group(2))) if found else None
            if fields[2].startswith(("spare_", "1'b", "out_index")) or int(fields[3]) == 0:
                continue
            nets.setdefault((fields[1], fields[0]), []).append((fields[2], int(fields[3]), place))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", default="tests/cases/rehearsal.case", help="gates and moves of the change")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="report of eco/find_base_nets.py")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = netlist.read_verilog(args.netlist)
    placed = netlist.read_def(args.def_file, with_nets=False)
    places = {name: instance["place"] for name, instance in placed.instances.items()}
    by_register = {netlist.unescape(name).split("$")[0]: name for name in design.instances}
    base_nets = read_report(args.nets)
    title, gates, moves = read_case(args.case)

    chains = []
    with open(args.chains) as handle:
        for line in handle:
            if not line.startswith("#"):
                chain, position, instance, clock = line.split()
                chains.append((int(chain), int(position), netlist.unescape(instance), clock))
    following = {}
    for index, (chain, position, instance, clock) in enumerate(chains):
        if index + 1 < len(chains) and chains[index + 1][0] == chain:
            following[instance] = chains[index + 1][2]

    free = {}
    for name in design.instances:
        found = netlist.SPARE.match(netlist.unescape(name))
        if found and found.group(2) != "tie":
            free.setdefault(found.group(2), []).append(netlist.unescape(name))

    def place_of(name):
        place = places.get(netlist.unescape(name))
        if place is None:
            raise SystemExit(f"make_changes: {name} is not placed")
        return place[0], place[1]

    def base_cell(register):
        if register not in by_register:
            raise SystemExit(f"make_changes: no base cell {register}")
        return by_register[register]

    # Clock leaves of the core clock that drive registers alone, no clock gate, with their sinks.
    # A new register takes the leaf whose sinks lie nearest, so that the leaf's wire and latency
    # hardly change, and follows in the scan chain a register of the same leaf, so that the scan
    # hop into it has no skew.
    by_plain = {netlist.unescape(name): name for name in design.instances}
    leaves = {}
    for cell, instance in design.instances.items():
        net = instance["pins"].get("CLK")
        if net and re.match(r"^clknet_leaf_\d+_core_clk$", net):
            leaves.setdefault(net, []).append(cell)
    leaves = {net: cells for net, cells in leaves.items()
              if all(design.instances[cell]["master"].startswith("SDFH") for cell in cells)}
    taken = set()
    leaf_loads = {}

    leaf_wire = {}

    def leaf_distance(net, point):
        return min(abs(place_of(cell)[0] - point[0]) + abs(place_of(cell)[1] - point[1]) for cell in leaves[net])

    # The leaf that adds least to the most loaded leaf's new wire, then the register of that leaf
    # whose scan hop through the new register is shortest
    def clock_leaf(point, only=None):
        best = None
        for net in [only] if only else leaves:
            wire = leaf_distance(net, point)
            if leaf_loads.get(net, 0) >= LEAF_NEW_LOADS or wire > LEAF_REACH:
                continue
            cost = leaf_wire.get(net, 0.0) + wire
            if cost > LEAF_WIRE and not only:
                continue
            if best is None or cost < best[0]:
                best = (cost, net, wire)
        if best is None:
            raise SystemExit(f"make_changes: no clock leaf of registers alone within reach of {point}")
        _, net, wire = best
        chosen = None
        for cell in leaves[net]:
            plain = netlist.unescape(cell)
            if plain not in following or plain in taken or netlist.SPARE.match(plain) or "sync" in plain:
                continue
            x, y = place_of(cell)
            after_x, after_y = place_of(by_plain[following[plain]])
            hop = abs(x - point[0]) + abs(y - point[1]) + abs(after_x - point[0]) + abs(after_y - point[1])
            if chosen is None or hop < chosen[0]:
                chosen = (hop, cell)
        if chosen is None:
            raise SystemExit(f"make_changes: no register of {net} to follow in a chain")
        taken.add(netlist.unescape(chosen[1]))
        leaf_loads[net] = leaf_loads.get(net, 0) + 1
        leaf_wire[net] = leaf_wire.get(net, 0.0) + wire
        return net, chosen[1]

    new_places = {}
    lines = []
    chain_lines = []
    used = {}

    drivers = {}
    for cell, instance in design.instances.items():
        for pin, net in instance["pins"].items():
            if pin in ("Y", "QN"):
                drivers[net] = (cell, pin)

    # A register's output through buffers and inverters alone, with its polarity
    def traces_to(net, register, polarity):
        inverted = polarity == "-"
        for _ in range(16):
            if net not in drivers:
                return False
            cell, pin = drivers[net]
            master = design.instances[cell]["master"]
            if pin == "QN":
                return netlist.unescape(cell).split("$")[0] == register and inverted
            if master.startswith("INV"):
                inverted = not inverted
            elif not master.startswith("BUF"):
                return False
            net = design.instances[cell]["pins"]["A"]
        return False

    def source(reference, near):
        if reference.startswith("="):
            return f"eco_{reference[1:]}", new_places.get(reference[1:])
        if reference.startswith("@"):
            register, _, pin = reference[1:].partition("/")
            cell = base_cell(register)
            net = design.instances[cell]["pins"][pin or "CLK"]
            return net, place_of(cell)
        polarity, signal = reference[0], reference[1:]
        options = base_nets.get((polarity, signal))
        if signal in TRACED:
            options = [option for option in options or [] if traces_to(option[0], TRACED[signal], polarity)]
        if not options:
            raise SystemExit(f"make_changes: no base net for {polarity}{signal}")
        best = min(options, key=lambda option: (abs(option[2][0] - near[0]) + abs(option[2][1] - near[1]))
                   if near and option[2] else 0)
        return best[0], best[2]

    # Placement: every gate goes to the free spare of its type nearest the centre of what it connects
    # to, first from its inputs alone in the order of the case, then twice more from its inputs and
    # loads together, each gate giving up its spare before it picks again.
    loads = {}
    for name, kind, inputs, signal in gates:
        for reference in inputs:
            if reference.startswith("="):
                loads.setdefault(reference[1:], []).append(name)
    for register, pin, gate in moves:
        loads.setdefault(gate, []).append(f"@{register}")

    def centre(name, inputs, with_loads):
        points = []
        for reference in inputs:
            if reference.startswith("=") and reference[1:] not in new_places:
                continue
            point = source(reference, new_places.get(name))[1]
            if point:
                points.append(point)
        if with_loads:
            for load in loads.get(name, []):
                point = place_of(base_cell(load[1:])) if load.startswith("@") else new_places.get(load)
                if point:
                    points.append(point)
        if not points:
            return (90.0, 60.0)
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # A new register sits within reach of the registers of a leaf that it may take, because a long
    # wire on a leaf slows the clock edge at every register of that leaf
    leaf_sinks = [place_of(cell) for cells in leaves.values() for cell in cells]

    def near_leaf(spare):
        x, y = place_of(spare)
        return min(abs(x - sink_x) + abs(y - sink_y) for sink_x, sink_y in leaf_sinks) <= LEAF_REACH

    free["sdfh"] = [spare for spare in free["sdfh"] if near_leaf(spare)]

    def pick(name, kind, target):
        candidates = free.get(kind, [])
        if not candidates:
            raise SystemExit(f"make_changes: no free {kind} spare for {name}")
        spare = min(candidates, key=lambda candidate: abs(place_of(candidate)[0] - target[0])
                    + abs(place_of(candidate)[1] - target[1]))
        candidates.remove(spare)
        used[name] = spare
        new_places[name] = place_of(spare)

    # Registers first, each near the base nets of its cone: all pairs of register and free spare flop
    # are taken in order of distance, so that no register takes another's nearest flop without need
    by_name = {name: inputs for name, kind, inputs, signal in gates}
    registers = {name for name, kind, inputs, signal in gates if kind == "sdfh"}

    def cone_points(name, seen):
        points = []
        for reference in by_name[name]:
            if reference.startswith("="):
                if reference[1:] not in seen and reference[1:] not in registers and reference[1:] in by_name:
                    seen.add(reference[1:])
                    points += cone_points(reference[1:], seen)
            elif not reference.startswith("@"):
                point = source(reference, None)[1]
                if point:
                    points.append(point)
        return points

    pairs = []
    for name, kind, inputs, signal in gates:
        if kind != "sdfh":
            continue
        points = cone_points(name, {name})
        target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        for spare in free["sdfh"]:
            x, y = place_of(spare)
            clock = min(leaf_distance(net, (x, y)) for net in leaves)
            pairs.append((abs(x - target[0]) + abs(y - target[1]) + clock, name, spare))
    for distance, name, spare in sorted(pairs):
        if name not in used and spare in free["sdfh"]:
            free["sdfh"].remove(spare)
            used[name] = spare
            new_places[name] = place_of(spare)

    # A clone takes the free spare flop with the shortest scan hop from its register and on to the
    # register after it, within reach of the register's own clock leaf
    clones = {}
    for name, kind, inputs, signal in gates:
        if kind != "clone":
            continue
        register = inputs[0][1:]
        cell = base_cell(register)
        plain = netlist.unescape(cell)
        pins = design.instances[cell]["pins"]
        if plain not in following:
            raise SystemExit(f"make_changes: {register} is in no scan chain or ends one")
        # A clone shares its register's leaf, gated or not, so it loads exactly when the register does
        clock_loads = [other for other, instance in design.instances.items()
                       if pins.get("CLK") in (net for pin, net in instance["pins"].items() if pin != "Y")]
        if not pins.get("CLK") or not all(design.instances[other]["master"].startswith("SDFH") for other in clock_loads):
            raise SystemExit(f"make_changes: {register} is clocked by {pins.get('CLK')}, not by a clock leaf of "
                             f"registers alone")
        x, y = place_of(cell)
        after_x, after_y = place_of(by_plain[following[plain]])
        options = []
        for spare in free["sdfh"]:
            spare_x, spare_y = place_of(spare)
            reach = abs(spare_x - x) + abs(spare_y - y)
            if reach <= LEAF_REACH:
                options.append((reach + abs(spare_x - after_x) + abs(spare_y - after_y), spare))
        if not options:
            raise SystemExit(f"make_changes: no free spare flop within {LEAF_REACH} um of {register}")
        spare = min(options)[1]
        free["sdfh"].remove(spare)
        used[name] = spare
        new_places[name] = place_of(spare)
        clones[name] = cell

    # Then the gates, around the registers
    for name, kind, inputs, signal in gates:
        if kind not in ("sdfh", "clone"):
            pick(name, kind, centre(name, inputs, False))
    for _ in range(2):
        for name, kind, inputs, signal in gates:
            if kind in ("sdfh", "clone"):
                continue
            free[kind].append(used.pop(name))
            del new_places[name]
            pick(name, kind, centre(name, inputs, True))

    # Leaves for the registers: the order of the registers decides which leaf each takes, so orders are
    # tried from a fixed seed and the one whose most loaded leaf takes the least new wire is kept
    def leaf_plan(order):
        wire = {}
        loads = {}
        plan = {}
        for name in order:
            options = []
            for net in leaves:
                distance = leaf_distance(net, new_places[name])
                if distance <= LEAF_REACH and loads.get(net, 0) < LEAF_NEW_LOADS \
                        and wire.get(net, 0.0) + distance <= LEAF_WIRE:
                    options.append((wire.get(net, 0.0) + distance, net, distance))
            if not options:
                return None
            _, net, distance = min(options)
            plan[name] = net
            wire[net] = wire.get(net, 0.0) + distance
            loads[net] = loads.get(net, 0) + 1
        return max(wire.values()), plan

    leaf_of = {}
    if registers:
        generator = random.Random(1)
        order = sorted(registers)
        best_plan = None
        for _ in range(LEAF_ORDERS):
            found = leaf_plan(order)
            if found and (best_plan is None or found[0] < best_plan[0]):
                best_plan = found
            generator.shuffle(order)
        if best_plan is None:
            raise SystemExit(f"make_changes: no {LEAF_ORDERS} orders fit the registers on the clock leaves")
        leaf_of = {name: clock_leaf(new_places[name], best_plan[1][name]) for name in sorted(registers)}

    for name, kind, inputs, signal in gates:
        spare = used[name]
        target = centre(name, inputs, True)
        distance = abs(new_places[name][0] - target[0]) + abs(new_places[name][1] - target[1])
        lines.append(f"# {name}: {kind} at {new_places[name][0]:.1f} {new_places[name][1]:.1f}, "
                     f"{distance:.1f} um from the centre of what it connects to")
        if kind == "sdfh":
            data, _ = inputs
            data_net, _ = source(data, new_places[name])
            net, cell = leaf_of[name]
            pins = design.instances[cell]["pins"]
            successor = following[netlist.unescape(cell)]
            successor_cell = by_plain[successor]
            scan_net = design.instances[successor_cell]["pins"]["SI"]
            register = netlist.unescape(cell)
            lines.append(f"{spare} D {data_net} {signal.replace('.QN', '.D')}")
            lines.append(f"{spare} CLK {net} core_clk,leaf_of_{register}")
            lines.append(f"{spare} SE {pins['SE']} scan_en,as_{register}")
            lines.append(f"{spare} SI {scan_net} scan_chain,after_{register}")
            lines.append(f"{spare} QN eco_{name} {signal}")
            lines.append(f"{netlist.unescape(successor_cell)} SI eco_{name} scan_chain,after_{spare}")
            chain_lines.append((register, spare))
            continue
        if kind == "clone":
            cell = clones[name]
            pins = design.instances[cell]["pins"]
            register = netlist.unescape(cell)
            successor_cell = by_plain[following[register]]
            lines.append(f"{spare} D {pins['D']} {signal}.D")
            lines.append(f"{spare} CLK {pins['CLK']} core_clk,leaf_of_{register}")
            lines.append(f"{spare} SE {pins['SE']} scan_en,as_{register}")
            lines.append(f"{spare} SI {design.instances[successor_cell]['pins']['SI']} scan_chain,after_{register}")
            lines.append(f"{spare} QN eco_{name} {signal}.QN")
            lines.append(f"{netlist.unescape(successor_cell)} SI eco_{name} scan_chain,after_{spare}")
            chain_lines.append((register, spare))
            continue
        input_pins, output_pin = SPARE_PINS.get(kind, (["A1", "A2", "B1", "B2"], "Y"))
        for pin, reference in zip(input_pins, inputs):
            net, _ = source(reference, new_places[name])
            implements = reference[1:] if reference[0] in "+-@" else reference[1:]
            if reference[0] == "-":
                implements = "~" + implements
            lines.append(f"{spare} {pin} {net} {implements}")
        lines.append(f"{spare} {output_pin} eco_{name} {signal}")

    for register, pin, gate in moves:
        lines.append(f"{netlist.unescape(base_cell(register))} {pin} eco_{gate} {register}.{pin}")

    # The header names no build folder, so that the list is the same from any build of one base
    with open(args.out, "w") as handle:
        handle.write(f"# {title}, in spare cells\n")
        handle.write(f"# Generated by eco/make_changes.py from {args.case} and the base's netlist, layout and scan chains\n")
        handle.write("# Each line connects one pin: instance, pin, the net that it joins and the RTL signal that the pin\n")
        handle.write("# carries. Nets named eco_* are new, and every other net is a net of the base. A comment opens each\n")
        handle.write("# spare with its type and place. A new register's SI follows the register named on its SI line,\n")
        handle.write("# and the scan input of the register after that one moves to the new register's QN.\n")
        handle.write("# instance pin net implements\n")
        for line in lines:
            handle.write(line + "\n")
    counts = {}
    for spare in used.values():
        kind = netlist.SPARE.match(spare).group(2)
        counts[kind] = counts.get(kind, 0) + 1
    print(f"{len(used)} spares: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
