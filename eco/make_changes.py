#!/usr/bin/env python3
"""Writes the release 1.2 change list: the patch's gates, each on the nearest free spare of its type."""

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


# The patch, in the patched RTL's terms
# A gate is (name, spare type, inputs, RTL signal). An input is a base net found by its signal and
# polarity ("+name" or "-name", from the report of eco/find_base_nets.py), a new net of this patch
# ("=name"), or a pin of a base cell ("@instance/pin", the net on it).
def patch_gates(base_nets):
    def exists(reference):
        return (reference[0], reference[1:]) in base_nets

    gates = []
    # Clipped bins that leave, a register for each pair of lanes. The base's nets that looked like the
    # clip of I or Q alone proved to differ from it in rare cases, so each clip is made again from the
    # too-high and too-low terms.
    # The first lane of a pair ends on the AND input of the AO21 that forms the pair's D, and the
    # second lane's OA21 on its OR input, so that no gate has two inputs on one net.
    def clip_terms(lane, part, polarity):
        signal = f"u_output.g_lane[{lane}]"
        terms = []
        for term in ("too_high", "too_low"):
            base = f"{signal}.u_round_{part}.{term}"
            other = "+" if polarity == "-" else "-"
            if exists(f"{polarity}{base}"):
                terms.append(f"{polarity}{base}")
            else:
                gates.append((f"lane{lane}_{term}_{part}_{'n' if polarity == '-' else 'p'}", "inv", [f"{other}{base}"],
                              f"{'~' if polarity == '-' else ''}{base}"))
                terms.append(f"=lane{lane}_{term}_{part}_{'n' if polarity == '-' else 'p'}")
        return terms

    for pair in range(4):
        first, second = 2 * pair, 2 * pair + 1
        clips = []
        for part in ("re", "im"):
            gates.append((f"lane{first}_clipped_{part}_n", "nor2", clip_terms(first, part, "+"),
                          f"~u_output.g_lane[{first}].clipped_{part}"))
            clips.append(f"=lane{first}_clipped_{part}_n")
        gates.append((f"lane{first}_clipped", "nand2", clips, f"u_output.lane_clipped[{first}]"))
        clips = []
        for part in ("re", "im"):
            gates.append((f"lane{second}_clipped_{part}", "nand2", clip_terms(second, part, "-"),
                          f"u_output.g_lane[{second}].clipped_{part}"))
            clips.append(f"=lane{second}_clipped_{part}")
        gates.append((f"lane{second}_sent_clipped", "oa21", clips + [f"+u_output.out_valid_next[{second}]"],
                      f"u_output.sent_clipped[{second}]"))
        gates.append((f"pair{pair}_clipped_d", "ao21",
                      [f"=lane{first}_clipped", f"+u_output.out_valid_next[{first}]", f"=lane{second}_sent_clipped"],
                      f"u_output.pair_clipped[{pair}].D"))
        gates.append((f"pair{pair}_clipped_n", "sdfh", [f"=pair{pair}_clipped_d", f"@u_output.out_valid[{first}]"],
                      f"u_output.pair_clipped[{pair}].QN"))

    # Lane terms to the flag
    gates.append(("out_set_01", "nand2", ["=pair0_clipped_n", "=pair1_clipped_n"], "u_csr.pair_clipped[0]|[1]"))
    gates.append(("out_set_23", "nand2", ["=pair2_clipped_n", "=pair3_clipped_n"], "u_csr.pair_clipped[2]|[3]"))
    gates.append(("out_set_n", "nor2", ["=out_set_01", "=out_set_23"], "~u_csr.|pair_clipped"))
    gates.append(("out_set", "inv", ["=out_set_n"], "u_csr.|pair_clipped"))

    # Bank clip events, each bank to a register
    for bank in range(8):
        prefix = f"g_bank[{bank}].u_bank"
        valid_next = f"+{prefix}.result_valid_next"
        if exists(f"+{prefix}.overflow_re") and exists(f"+{prefix}.overflow_im"):
            gates.append((f"bank{bank}_clip_d", "oa21",
                          [f"+{prefix}.overflow_re", f"+{prefix}.overflow_im", valid_next],
                          f"{prefix}.update_clipped.D"))
        else:
            for part in ("re", "im"):
                gates.append((f"bank{bank}_overflow_{part}", "nand2",
                              [f"-{prefix}.overflow_{part}_high", f"-{prefix}.overflow_{part}_low"],
                              f"{prefix}.overflow_{part}"))
            gates.append((f"bank{bank}_clip_d", "oa21",
                          [f"=bank{bank}_overflow_re", f"=bank{bank}_overflow_im", valid_next],
                          f"{prefix}.update_clipped.D"))
        gates.append((f"bank{bank}_clip_n", "sdfh", [f"=bank{bank}_clip_d", f"@{prefix}.update_valid"],
                      f"{prefix}.update_clipped.QN"))

    # Bank terms to the flag
    for first in (0, 2, 4, 6):
        gates.append((f"acc_set_{first}{first + 1}", "nand2", [f"=bank{first}_clip_n", f"=bank{first + 1}_clip_n"],
                      f"u_csr.bank_clipped[{first}]|[{first + 1}]"))
    gates.append(("acc_set_0123_n", "nor2", ["=acc_set_01", "=acc_set_23"], "~u_csr.bank_clipped[3:0]"))
    gates.append(("acc_set_4567_n", "nor2", ["=acc_set_45", "=acc_set_67"], "~u_csr.bank_clipped[7:4]"))
    gates.append(("acc_set", "nand2", ["=acc_set_0123_n", "=acc_set_4567_n"], "u_csr.|bank_clipped"))

    # Flags: set wins over the clearing write, and the core reset clears
    for flag, bit, reference in (("acc", 12, "access_error_flag"), ("out", 13, "drop_error_flag")):
        gates.append((f"{flag}_clear", "nor2", ["-u_csr.status_write", f"@u_csr.copy_data[{bit}]/QN"],
                      f"u_csr.status_write&&copy_data[{bit}]"))
        gates.append((f"{flag}_keep", "nor2", [f"={flag}_saturated_n", f"={flag}_clear"],
                      f"u_csr.{flag}_saturated_flag&&!clear"))
        gates.append((f"{flag}_saturated_d", "oa21", [f"={flag}_set", f"={flag}_keep", "+rst_n"],
                      f"u_csr.{flag}_saturated_flag.D"))
        gates.append((f"{flag}_saturated_n", "sdfh", [f"={flag}_saturated_d", f"@u_csr.{reference}"],
                      f"u_csr.{flag}_saturated_flag.QN"))
        gates.append((f"{flag}_saturated", "inv", [f"={flag}_saturated_n"], f"u_csr.{flag}_saturated_flag"))

    # Read bits, joined after the read select on the acknowledge data inputs
    gates.append(("status_read_n", "nand2", ["+u_csr.address_status", "-u_csr.copy_write"], "~u_csr.status_read"))
    gates.append(("status_load", "nor2", ["=status_read_n", "-u_csr.acknowledge_load"],
                  "u_csr.status_read&&acknowledge_load"))
    for flag, bit in (("acc", 12), ("out", 13)):
        gates.append((f"acknowledge_{bit}_d", "ao21",
                       ["=status_load", f"={flag}_saturated", f"@u_csr.acknowledge_value[{bit}]/D"],
                       f"u_csr.acknowledge_value[{bit}].D"))
    # INFO is address 5, which the base never decodes on its own
    gates.append(("address_a0_a2", "nor2", ["@u_csr.copy_address[0]/QN", "@u_csr.copy_address[2]/QN"],
                  "u_csr.copy_address[0]&&copy_address[2]"))
    gates.append(("address_a1_a3_n", "nand2", ["@u_csr.copy_address[1]/QN", "@u_csr.copy_address[3]/QN"],
                  "~(!u_csr.copy_address[1]&&!copy_address[3])"))
    gates.append(("address_info_part_n", "nand2", ["=address_a0_a2", "+u_csr.address_below_16_no_a3_odd"],
                  "~(u_csr.copy_address[11:4]==0&&copy_address[0]&&copy_address[2]&&!copy_address[3])"))
    gates.append(("address_info", "nor2", ["=address_info_part_n", "=address_a1_a3_n"], "u_csr.copy_address==INFO"))
    gates.append(("read_load", "nor2", ["+u_csr.copy_write", "-u_csr.acknowledge_load"],
                  "!u_csr.copy_write&&acknowledge_load"))
    gates.append(("acknowledge_4_d", "ao21", ["=address_info", "=read_load", "@u_csr.acknowledge_value[4]/D"],
                  "u_csr.acknowledge_value[4].D"))
    return gates


# Loads of this patch on base pins: the acknowledge data bits take the new terms
PIN_MOVES = [
    ("u_csr.acknowledge_value[12]", "D", "acknowledge_12_d"),
    ("u_csr.acknowledge_value[13]", "D", "acknowledge_13_d"),
    ("u_csr.acknowledge_value[4]", "D", "acknowledge_4_d"),
]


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
    # to, first from its inputs alone in the order of the patch, then twice more from its inputs and
    # loads together, each gate giving up its spare before it picks again.
    gates = patch_gates(base_nets)
    loads = {}
    for name, kind, inputs, signal in gates:
        for reference in inputs:
            if reference.startswith("="):
                loads.setdefault(reference[1:], []).append(name)
    for register, pin, gate in PIN_MOVES:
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

    # Then the gates, around the registers
    for name, kind, inputs, signal in gates:
        if kind != "sdfh":
            pick(name, kind, centre(name, inputs, False))
    for _ in range(2):
        for name, kind, inputs, signal in gates:
            if kind == "sdfh":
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
        input_pins, output_pin = SPARE_PINS.get(kind, (["A1", "A2", "B1", "B2"], "Y"))
        for pin, reference in zip(input_pins, inputs):
            net, _ = source(reference, new_places[name])
            implements = reference[1:] if reference[0] in "+-@" else reference[1:]
            if reference[0] == "-":
                implements = "~" + implements
            lines.append(f"{spare} {pin} {net} {implements}")
        lines.append(f"{spare} {output_pin} eco_{name} {signal}")

    for register, pin, gate in PIN_MOVES:
        lines.append(f"{netlist.unescape(base_cell(register))} {pin} eco_{gate} {register}.{pin}")

    with open(args.out, "w") as handle:
        handle.write("# Release 1.2 change list: STATUS bits 12 and 13 and the INFO revision, in spare cells\n")
        handle.write(f"# Generated by eco/make_changes.py from {args.netlist}, {args.nets} and {args.chains}\n")
        handle.write("# Each line connects one pin: instance, pin, the net that it joins and the patched RTL signal that the\n")
        handle.write("# pin carries. Nets named eco_* are new, and every other net is a net of the base. A comment opens\n")
        handle.write("# each spare with its type and place. A new register's SI follows the register named on its SI line,\n")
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
