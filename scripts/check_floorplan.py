#!/usr/bin/env python3
"""Holds the floorplan and the placed design to the floorplan and scan targets.

The LEF files and the flow's settings come from the environment, as make exports them, and the
release's frozen outline from the command line.
"""

import argparse
import os
import re
import sys

from netlist import (Unreadable, add_outline_options, judge_outline, read_changes, spare_summary, spare_type,
                     split_spares, used_spares)

BAND_TOLERANCE = 1.0          # um, for macro places against the band edges
PIN_EDGE_TOLERANCE = 0.2      # um, pins stand inside the die by half their length
TOP_SIGNAL_LAYER = 7          # signals on M1 to M7, supplies above

PIN_EDGES = [
    ("in_", "west"), ("out_", "east"), ("reg_", "north"), ("eq_in_", "south"),
    ("eq_out_", "north"), ("scan_", "north"), ("core_clk", "north"), ("cfg_clk", "north"),
    ("core_rst_n", "north"), ("cfg_rst_n", "north"),
]
LANE_WIDTHS = {"in_re": 12, "in_im": 12, "out_valid": 1, "out_index": 9, "out_re": 16, "out_im": 16}


class Miss(Exception):
    pass


def setting(name):
    value = os.environ.get(name)
    if value is None:
        raise Miss(f"setting {name} is not in the environment (run through make)")
    return value


def read_lefs(paths):
    """Sizes and pin directions of every macro in the LEF files."""
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and not macro:
                    site = words[1]
                elif words[0] == "SIZE" and (macro or site):
                    sizes[macro or site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


def statements(text, section):
    """The statements of a DEF section, each joined onto one line."""
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(item.split()) for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    rows = re.findall(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+)", text, re.M)
    design["rows"] = [(float(r[1]) / units, float(r[2]) / units, (float(r[1]) + int(r[3]) * float(r[4])) / units) for r in rows]
    design["site_step"] = float(rows[0][4]) / units if rows else None
    if rows:
        design["site"] = rows[0][0]
        design["core"] = (min(float(r[1]) for r in rows) / units, min(float(r[2]) for r in rows) / units,
                          max(float(r[1]) + int(r[3]) * float(r[4]) for r in rows) / units,
                          max(float(r[2]) for r in rows) / units)
    design["components"] = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", item)
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else None,
            "place": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(v) / units for v in halo.groups()] if halo else None,
        }
    design["pins"] = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "layers": layers,
            "place": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["nets"] = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        design["nets"][name] = {
            "pins": re.findall(r"\( (\S+) (\S+) \)", item.split(" + ")[0]),
            "layers": re.findall(r"(?:ROUTED|NEW) (M\d+)", item),
        }
    return design


def cell_area(design, sizes, with_taps):
    cells = macros = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            raise Miss(f"no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("fake"):
            macros += width * height
        elif with_taps or not master.startswith("TAPCELL"):
            cells += width * height
    return cells, macros


def check(misses, ok, text):
    print(("ok    " if ok else "MISS  ") + text)
    if not ok:
        misses.append(text)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("floorplan_def", metavar="FLOORPLAN_DEF")
    parser.add_argument("placed_def", metavar="PLACED_DEF", help="placed or routed design")
    parser.add_argument("chains_path", metavar="SCAN_CHAINS", help="chain list of the stitching step or of a metal-only ECO")
    parser.add_argument("--changes", help="change list of a metal-only ECO, whose spares are design cells")
    add_outline_options(parser)
    options = parser.parse_args(argv[1:])
    floorplan_def, placed_def, chains_path = options.floorplan_def, options.placed_def, options.chains_path
    misses = []

    lefs = [setting("TECH_LEF")] + setting("CELL_LEFS").split() + setting("MACRO_LEFS").split()
    sizes, directions = read_lefs(lefs)
    floorplan = read_def(floorplan_def)
    placed = read_def(placed_def)

    # Outline and utilization at the floorplan, against the release's frozen outline
    x0, y0, x1, top_row = floorplan["core"]
    width = x1 - x0
    height = top_row + sizes[floorplan["site"]][1] - y0
    cells, macros = cell_area(floorplan, sizes, with_taps=False)
    utilization = 100.0 * (cells + macros) / (width * height)
    print(f"core {width:.3f} x {height:.3f} um, cells {cells:.1f} um2, macros {macros:.1f} um2")
    for ok, result in judge_outline(options, floorplan["die"], (x0, y0, x1, y0 + height), floorplan["units"], utilization):
        check(misses, ok, result)
    check(misses, placed["die"] == floorplan["die"] and placed["core"] == floorplan["core"],
          "placed design on the floorplan's die and core")
    placed_cells, placed_macros = cell_area(placed, sizes, with_taps=True)
    print(f"utilization placed {100.0 * (placed_cells + placed_macros) / (width * height):.1f} % with taps, scan flops, buffers and spares")

    # Macros: orientation, band and halo
    halo = float(setting("MACRO_HALO"))
    components = placed["components"]
    def by_number(name):
        return [int(d) for d in re.findall(r"\d+", name)]
    regfiles = [n for n, c in components.items() if c["master"] == "fakeregfile_64x64"]
    slices = sorted((n for n in regfiles if n.startswith("u_taps.")), key=by_number)
    banks = sorted((n for n in regfiles if n.startswith("g_bank")), key=by_number)
    check(misses, len(slices) == 8 and len(banks) == 8 and len(regfiles) == 16,
          f"{len(slices)} tap table slices and {len(banks)} banks")
    core_top = y0 + height
    pin_halo = halo
    back_halo = float(setting("MACRO_BACK_HALO"))
    slice_width, slice_height = sizes["fakeregfile_64x64"]
    pin_side = {}
    # Table slices: table 0's row along the north core edge, table 1's along the south, slice s of a
    # row in pair s // 2 from the input strip eastwards. The west slice of a pair has its pins east
    # (FN) and the east slice west (N), across a channel of SLICE_CHANNEL between their halos.
    slice_channel = float(setting("SLICE_CHANNEL"))
    slice_pitch = 2 * slice_width + 2 * pin_halo + slice_channel + 2 * back_halo
    for name in slices:
        table, position = by_number(name)[:2]
        component = components[name]
        x, y = component["place"]
        row = "north" if table == 0 else "south"
        at_edge = abs(y + slice_height - core_top) < BAND_TOLERANCE if table == 0 else abs(y - y0) < BAND_TOLERANCE
        pair_x = x0 + float(setting("TABLE_INSET")) + (position // 2) * slice_pitch
        if position % 2 == 0:
            wanted, pins, wanted_x = "FN", "east", pair_x
        else:
            wanted, pins, wanted_x = "N", "west", pair_x + slice_width + 2 * pin_halo + slice_channel
        pin_side[name] = pins
        check(misses, component["orient"] == wanted and at_edge and abs(x - wanted_x) < BAND_TOLERANCE,
              f"table slice {name} in the {row} row at {x:.1f} um (pair at {pair_x:.1f} um), pins {pins} "
              f"across its pair's channel ({component['orient']})")
    # Banks in mirrored pairs: in each pair the west column's banks have their pins east (FN) and
    # the east column's west (N), across a channel of BANK_CHANNEL between their halos
    columns = len(banks) // 2
    bank_width = sizes["fakeregfile_64x64"][0]
    channel = float(setting("BANK_CHANNEL"))
    pair_pitch = 2 * bank_width + 2 * pin_halo + channel + 2 * back_halo
    bank_west = x1 - float(setting("OUTPUT_BAND")) - (columns // 2) * pair_pitch
    for index, name in enumerate(banks):
        component = components[name]
        x, y = component["place"]
        column = index % columns
        row = "north" if index < columns else "south"
        twin = banks[index + columns] if index < columns else banks[index - columns]
        in_row = (y > y0 + height / 2) == (row == "north")
        same_column = abs(components[twin]["place"][0] - x) < 0.01
        if column % 2 == 0:
            wanted, pins = "FN", "east"
            partner = banks[index + 1]
            facing = abs(components[partner]["place"][0] - (x + bank_width + 2 * pin_halo + channel)) < BAND_TOLERANCE
        else:
            wanted, pins = "N", "west"
            partner = banks[index - 1]
            facing = abs(x - (components[partner]["place"][0] + bank_width + 2 * pin_halo + channel)) < BAND_TOLERANCE
        pin_side[name] = pins
        check(misses, component["orient"] == wanted and x >= bank_west - BAND_TOLERANCE and in_row and same_column and facing,
              f"bank {name} in the bank band ({x:.1f} um), {row} row, pins {pins} facing bank {partner} "
              f"across the channel ({component['orient']})")

    # Halos: MACRO_HALO on the pin face, MACRO_BACK_HALO on the other sides, as left, bottom, right, top
    def wanted_halo(name):
        return [pin_halo if pin_side[name] == "west" else back_halo, back_halo,
                pin_halo if pin_side[name] == "east" else back_halo, back_halo]
    for name in slices + banks:
        component = components[name]
        check(misses, component["halo"] is not None and all(h >= w - 0.0005 for h, w in zip(component["halo"], wanted_halo(name))),
              f"halo of {name}: {component['halo']}, wanted at least {wanted_halo(name)}")

    # Keep-outs: no row under a macro or its narrow halo, and once legalized no cell inside its halo.
    # Fill and decaps may stand in the rows under a pin face's wider halo.
    def macro_box(name, sides):
        mx, my = components[name]["place"]
        mw, mh = sizes[components[name]["master"]]
        left, bottom, right, top = sides
        return mx - left + 0.001, my - bottom + 0.001, mx + mw + right - 0.001, my + mh + top - 0.001
    row_boxes = [macro_box(name, [back_halo] * 4) for name in slices + banks]
    boxes = [macro_box(name, wanted_halo(name)) for name in slices + banks]
    row_height = sizes[placed["site"]][1]
    covered = [r for r in placed["rows"] for b in row_boxes
               if r[0] < b[2] and r[2] > b[0] and r[1] < b[3] and r[1] + row_height > b[1]]
    check(misses, not covered, f"no row under a macro or its narrow halo ({len(covered)} found)")
    row_ys = {round(r[1], 3) for r in placed["rows"]}
    cells = [(n, c) for n, c in components.items()
             if not c["master"].startswith(("fake", "TAPCELL", "FILLER", "DECAP")) and c["place"]]
    if all(round(c["place"][1], 3) in row_ys for _, c in cells):
        intruders = [n for n, c in cells for b in boxes
                     if c["place"][0] < b[2] and c["place"][0] + sizes[c["master"]][0] > b[0]
                     and c["place"][1] < b[3] and c["place"][1] + sizes[c["master"]][1] > b[1]]
        check(misses, not intruders, f"no cell but fill inside a macro halo ({len(intruders)} found{': ' + ', '.join(intruders[:5]) if intruders else ''})")
    else:
        print("note  cells are not legalized yet, so the halos are judged by the rows alone")

    # Spare cells: fixed on a row's sites, clear of the macro halos
    _, spares = split_spares(components)
    spare_area = 0.0
    for name in spares:
        w, h = sizes[components[name]["master"]]
        spare_area += w * h
    print(f"{len(spares)} spare cells, {spare_area:.1f} um2: {spare_summary(spares)}" if spares else "no spare cells")
    print(f"FIGURE spare_cells {len(spares)}")
    step = placed["site_step"]

    def on_sites(name):
        x, y = components[name]["place"]
        w = sizes[components[name]["master"]][0]
        return any(abs(r[1] - y) < 0.001 and r[0] - 0.001 <= x and x + w <= r[2] + 0.001
                   and abs((x - r[0]) / step - round((x - r[0]) / step)) < 0.001 for r in placed["rows"])

    def in_halo(name):
        x, y = components[name]["place"]
        w, h = sizes[components[name]["master"]]
        return any(x < b[2] and x + w > b[0] and y < b[3] and y + h > b[1] for b in boxes)

    loose = [n for n in spares if components[n]["status"] != "FIXED"]
    check(misses, not loose, f"every spare cell FIXED ({len(loose)} not{': ' + ', '.join(loose[:5]) if loose else ''})")
    placed_spares = [n for n in spares if components[n]["place"]]
    off_rows = [n for n in placed_spares if not on_sites(n)]
    halo_spares = [n for n in placed_spares if in_halo(n)]
    astray = sorted(set(off_rows + halo_spares))
    check(misses, not astray, f"every spare cell on a row's sites and clear of the macro halos "
          f"({len(off_rows)} off the sites, {len(halo_spares)} in a halo{': ' + ', '.join(astray[:5]) if astray else ''})")

    # Pins: edge by prefix, lanes from north to south on the west and east edges
    die = placed["die"]
    edges = {}
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = pin["place"]
        edge = ("west" if x <= die[0] + PIN_EDGE_TOLERANCE else "east" if x >= die[2] - PIN_EDGE_TOLERANCE
                else "south" if y <= die[1] + PIN_EDGE_TOLERANCE else "north" if y >= die[3] - PIN_EDGE_TOLERANCE else "inside")
        edges[name] = edge
        wanted = next((side for prefix, side in PIN_EDGES if name.startswith(prefix)), None)
        if wanted is None:
            check(misses, False, f"pin {name} has no edge rule")
        elif edge != wanted:
            check(misses, False, f"pin {name} on the {edge} edge, wanted {wanted}")
    wrong = [m for m in misses if m.startswith("pin ")]
    check(misses, not wrong, f"{len(edges)} signal pins on their edges by prefix")
    lane_of = {}
    for name in edges:
        match = re.match(r"(\w+)\\?\[(\d+)\\?\]$", name)
        if match and match.group(1) in LANE_WIDTHS:
            lane_of[name] = int(match.group(2)) // LANE_WIDTHS[match.group(1)]
    for side in ("west", "east"):
        ordered = sorted((n for n in lane_of if edges[n] == side), key=lambda n: -placed["pins"][n]["place"][1])
        lanes = [lane_of[n] for n in ordered]
        check(misses, lanes == sorted(lanes), f"{side} pins in lane order from north to south ({len(lanes)} pins)")

    # Layers: signal pins and wires on M1 to M7, supply pins on M8 and M9
    def level(layer):
        return int(layer[1:]) if layer.startswith("M") else 0
    high = [n for n, p in placed["pins"].items() if p["use"] not in ("POWER", "GROUND") and any(level(l) > TOP_SIGNAL_LAYER for l in p["layers"])]
    high += [n for n, net in placed["nets"].items() if any(level(l) > TOP_SIGNAL_LAYER for l in net["layers"])]
    check(misses, not high, f"signal pins and wires on M1 to M{TOP_SIGNAL_LAYER} ({len(high)} above)")
    for variable in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        top = setting(variable).split("-")[-1]
        check(misses, level(top) <= TOP_SIGNAL_LAYER, f"{variable} {setting(variable)} ends at or below M{TOP_SIGNAL_LAYER}")
    supply_layers = {l for p in placed["pins"].values() if p["use"] in ("POWER", "GROUND") for l in p["layers"]}
    check(misses, supply_layers and supply_layers <= {"M8", "M9"}, f"supply pins on {sorted(supply_layers)}")

    # Scan chains: each wired from scan_in through SI and QN to scan_out, through buffers and
    # inverters that repair may add, on one clock domain
    chains = {}
    with open(chains_path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, inst, clock = line.split()
            chains.setdefault(int(chain), []).append((int(position), inst, clock))
    count = int(setting("SCAN_CHAINS"))
    check(misses, sorted(chains) == list(range(count)), f"{len(chains)} scan chains, {count} wanted")

    pin_net = {}
    drivers = {}
    for net_name, net in placed["nets"].items():
        for inst, pin in net["pins"]:
            pin_net[(inst, pin)] = net_name
            master = components[inst]["master"] if inst in components else None
            if (inst == "PIN" and placed["pins"].get(pin, {}).get("direction") == "INPUT") or directions.get((master, pin)) == "OUTPUT":
                drivers[net_name] = (inst, pin)

    def source_of(net_name):
        """The flop or input port behind a net, through buffers and inverters."""
        for _ in range(32):
            inst, pin = drivers.get(net_name, (None, None))
            if inst is None or inst == "PIN":
                return pin
            if not components[inst]["master"].startswith(("BUF", "INV")):
                return inst
            net_name = pin_net.get((inst, "A"))
        return None

    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    spare_flops = {n for n in flops if spare_type(n)}
    used = set()
    if options.changes:
        spares, _ = used_spares(read_changes(options.changes))
        absent = [n for n in spares if n not in components]
        if absent:
            raise Miss(f"{options.changes} uses spares that {placed_def} lacks: {', '.join(absent[:5])}")
        used = set(spares) & flops
    free_spare_flops = spare_flops - used
    chained = set()
    for chain, members in sorted(chains.items()):
        members.sort()
        clocks = {clock for _, _, clock in members}
        previous = f"scan_in[{chain}]"
        broken = 0
        for _, inst, _ in members:
            chained.add(inst)
            if source_of(pin_net.get((inst, "SI"))) != previous:
                broken += 1
            previous = inst
        if source_of(pin_net.get(("PIN", f"scan_out[{chain}]"))) != previous:
            broken += 1
        check(misses, len(clocks) == 1 and broken == 0,
              f"scan chain {chain}: {len(members)} flops on {'/'.join(sorted(clocks))}, {broken} broken links")
    cfg_chain = int(setting("SCAN_CFG_CHAIN"))
    check(misses, {c for _, _, c in chains.get(cfg_chain, [])} == {"cfg_clk"}, f"chain {cfg_chain} holds the cfg_clk flops")
    design_flops = flops - free_spare_flops
    check(misses, chained - free_spare_flops == design_flops,
          f"every design scan flop in a chain ({len(design_flops - chained)} left out, {len(chained - flops)} unknown)")

    # Spare flops stay out of the chains, which are stitched before the spares are placed
    print(f"FIGURE spare_flops {len(spare_flops)}")
    spares_chained = sorted(chained & free_spare_flops)
    unused = "unused " if options.changes else ""
    check(misses, not spares_chained, f"no {unused}spare flop in a chain ({len(spares_chained)} of {len(free_spare_flops)} found"
          f"{': ' + ', '.join(spares_chained[:5]) if spares_chained else ''})")

    # A spare flop that the ECO uses is spliced in by metal. Its clock net must come from its chain's clock
    # port and already drive other registers, through buffers alone, because a flop behind a stage's clock
    # gate would hold its last value. Only a clone of a register on the same leaf may sit behind a gate.
    clock_of = {inst: clock for members in chains.values() for _, inst, clock in members}
    net_pins = {}
    for (inst, pin), net_name in pin_net.items():
        net_pins.setdefault(net_name, []).append((inst, pin))

    def clock_root(net_name):
        gates = 0
        for _ in range(64):
            inst, pin = drivers.get(net_name, (None, None))
            if inst is None or inst == "PIN":
                return pin, gates
            master = components[inst]["master"]
            if not master.startswith(("BUF", "INV", "ICG")):
                return inst, gates
            gates += master.startswith("ICG")
            net_name = pin_net.get((inst, "CLK" if master.startswith("ICG") else "A"))
        return None, gates

    if options.changes:
        print(f"FIGURE spare_flops_used {len(used)}")
    for name in sorted(used):
        net_name = pin_net.get((name, "CLK"))
        root, gates = clock_root(net_name)
        sinks = [inst for inst, pin in net_pins.get(net_name, []) if pin == "CLK" and inst != name and inst in components]
        registers = [inst for inst in sinks if inst in flops - spare_flops]
        gate_sinks = [inst for inst in sinks if components[inst]["master"].startswith("ICG")]
        chain_clock = clock_of.get(name)
        # A clone takes the D of a register on its own leaf, so behind a gate it loads when that register does
        data = pin_net.get((name, "D"))
        clone_of = [inst for inst in registers if data is not None and pin_net.get((inst, "D")) == data]
        check(misses, root == chain_clock and (not gates or clone_of) and registers and not gate_sinks,
              f"used spare flop {name} in {f'a {chain_clock} chain' if chain_clock else 'no chain'}, clocked by "
              f"{net_name} from {root} through {gates} clock gates, beside {len(registers)} design registers "
              f"{f'(a clone of {clone_of[0]}) ' if clone_of else ''}and {len(gate_sinks)} clock gates")

    # No chain ends on a synchronizer's first stage: one whose D comes from a reset port or a flop of the other clock
    asynchronous = set(setting("ASYNC_INPUTS").split())
    for chain, members in sorted(chains.items()):
        last = members[-1][1]
        source = source_of(pin_net.get((last, "D")))
        first_stage = source in asynchronous or (source in clock_of and clock_of[source] != clock_of[last])
        check(misses, not first_stage, f"scan chain {chain} ends on {last}, no synchronizer first stage")

    print(f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, Miss, Unreadable, AttributeError, ValueError, KeyError) as error:
        print(f"check_floorplan: cannot judge: {error}")
        sys.exit(2)
