#!/usr/bin/env python3
"""Spare cells of a layout by type and cluster, with their pitch, reach and hookup."""

import argparse
import bisect
import math
import re
import statistics
import sys

from netlist import SPARE_CLUSTERS, SPARE_TYPES, Unreadable, def_statements, read_changes, read_lefs, unescape, \
    used_spares

REQUIRED_REGIONS = ["input", "kernel", "regport", "merge", "northbanks", "southbanks", "output", "eqnorth", "eqsouth"]
REGION_NAMES = {
    "input": "input strip", "kernel": "kernel band", "regport": "register port and CSR",
    "merge": "merge, between the bank rows", "output": "output band",
    "eqnorth": "north equalizer strip", "eqsouth": "south equalizer strip",
    "northbanks": "north bank row and channels", "southbanks": "south bank row and channels",
}

# Masters of each type. A logic type may take any drive strength of its function.
EXACT_MASTERS = {"sdfh": "SDFHx1_ASAP7_75t_R", "icg": "ICGx1_ASAP7_75t_R", "tie": "TIELOx1_ASAP7_75t_R"}
FUNCTIONS = {"nand2": "NAND2", "nor2": "NOR2", "inv": "INV", "aoi22": "AOI22", "oai22": "OAI22", "ao21": "AO21",
             "oa21": "OA21", "xor2": "XOR2", "buf": "BUF"}

SPARE_NAME = re.compile(rf"^spare_(({'|'.join(SPARE_CLUSTERS)})(\d+))_({'|'.join(SPARE_TYPES)})_(\d+)$")

# Sampling of the standard-cell area, and the gap that separates two rows or columns of clusters
SAMPLE_UM = 0.5
GROUP_GAP_UM = 5.0
DEFAULT_HALO_UM = 2.0
SHOWN = 20


def read_layout(path, instances=frozenset(), net_names=frozenset()):
    """Units, die, rows, components and the nets that touch a spare or are named as one, and those
    that touch one of the instances or have one of the names given."""
    layout = {"units": None, "die": None, "rows": [], "components": {}, "nets": {}}
    sections = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: DIEAREA is not a rectangle")
                layout["die"] = numbers
            elif keyword == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                if len(words) < 13 or words[6] != "DO" or words[8] != "BY":
                    raise Unreadable(f"{path}: ROW not understood: {line.strip()}")
                layout["rows"].append((words[1], words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                       int(words[11]), int(words[12])))
            elif keyword == "COMPONENTS":
                sections.add(keyword)
                for statement in def_statements(handle, keyword):
                    read_component(path, statement, layout["components"])
            elif keyword == "NETS":
                sections.add(keyword)
                read_nets(path, handle, layout["nets"], instances, net_names)
    missing = {"COMPONENTS", "NETS"} - sections
    if missing or layout["units"] is None or layout["die"] is None or not layout["rows"]:
        raise Unreadable(f"{path}: no {', '.join(sorted(missing)) or 'UNITS, DIEAREA or ROW'}")
    return layout


def read_component(path, statement, components):
    if statement[0] != "-" or len(statement) < 3:
        raise Unreadable(f"{path}: component not understood: {' '.join(statement[:8])}")
    name = unescape(statement[1])
    component = {"master": statement[2], "status": "UNPLACED", "x": None, "y": None, "orient": None, "halo": None}
    for index, word in enumerate(statement):
        if word == "+" and index + 1 < len(statement):
            keyword = statement[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                if statement[index + 2] != "(" or statement[index + 5] != ")":
                    raise Unreadable(f"{path}: placement of {name} not understood")
                component.update(status=keyword, x=int(statement[index + 3]), y=int(statement[index + 4]),
                                 orient=statement[index + 6])
            elif keyword == "UNPLACED":
                component["status"] = keyword
            elif keyword == "HALO":
                values = statement[index + 2:index + 6]
                if values[:1] == ["SOFT"]:
                    values = statement[index + 3:index + 7]
                component["halo"] = [int(value) for value in values]
    components[name] = component


def read_nets(path, handle, nets, instances, net_names):
    """Connections of each net, kept only for the nets wanted; routing after the first '+' is skipped."""
    name = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "END" and words[1:2] == ["NETS"]:
                return
            if words[0] != "-" or len(words) < 2:
                raise Unreadable(f"{path}: net statement not understood: {line.strip()}")
            name = unescape(words[1])
            connections = []
            listing = True
            words = words[2:]
        if listing:
            for word in words:
                if word in ("+", ";"):
                    listing = False
                    break
                connections.append(word)
        if words and words[-1] == ";":
            keep(path, name, connections, nets, instances, net_names)
            name = None
    raise Unreadable(f"{path}: NETS has no end")


def keep(path, name, words, nets, instances, net_names):
    if name is None:
        raise Unreadable(f"{path}: a net statement without a name")
    if len(words) % 4:
        raise Unreadable(f"{path}: net {name}: connections not understood: {' '.join(words[:12])}")
    pairs = []
    for index in range(0, len(words), 4):
        group = words[index:index + 4]
        if group[0] != "(" or group[3] != ")":
            raise Unreadable(f"{path}: net {name}: connection not understood: {' '.join(group)}")
        pairs.append((unescape(group[1]), unescape(group[2])))
    if name.startswith("spare_") or name in net_names or \
            any(instance.startswith("spare_") or instance in instances for instance, _ in pairs):
        nets[name] = pairs


def parse_name(name):
    """Cluster, region, type and number of a spare or tie name, or None."""
    match = SPARE_NAME.match(name)
    if not match:
        return None
    cluster, word, _, kind, number = match.groups()
    return {"cluster": cluster, "region": word, "type": kind, "number": int(number)}


def master_fits(kind, master):
    if kind in EXACT_MASTERS:
        return master == EXACT_MASTERS[kind]
    return re.match(rf"^{FUNCTIONS[kind]}x", master) is not None


def lines_of(points, axis):
    """Points split into lines across the axis: a new line starts wherever two neighbours are more than
    GROUP_GAP_UM apart across it."""
    lines = []
    for point in sorted(points, key=lambda point: point[1 - axis]):
        if not lines or point[1 - axis] - lines[-1][-1][1 - axis] > GROUP_GAP_UM:
            lines.append([])
        lines[-1].append(point)
    return lines


def pitch(points, axis):
    """Median step between neighbouring cluster centres along one axis, with the steps and the line count."""
    lines = lines_of(points, axis)
    steps = []
    for line in lines:
        values = sorted(point[axis] for point in line)
        steps.extend(b - a for a, b in zip(values, values[1:]))
    if not steps:
        return None, steps, len(lines)
    return statistics.median(steps), steps, len(lines)


def cell_area(layout, masters, sites, units):
    """Row spans by row bottom, in DEF units, with the macros and their halos cut out."""
    macros = []
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"component {name}: master {component['master']} is in no LEF given")
        if not master["class"].startswith("BLOCK"):
            continue
        if component["x"] is None:
            raise Unreadable(f"macro {name} is not placed")
        width, height = (round(value * units) for value in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        halo = component["halo"] or [round(DEFAULT_HALO_UM * units)] * 4
        macros.append((component["x"] - halo[0], component["y"] - halo[1],
                       component["x"] + width + halo[2], component["y"] + height + halo[3]))
    spans = {}
    for name, site, x, y, across, up, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise Unreadable(f"row {name}: site {site} is in no LEF given")
        site_width, site_height = (round(value * units) for value in sites[site])
        if up != 1:
            raise Unreadable(f"row {name} is {up} sites high")
        x1 = x + (across - 1) * step_x + site_width
        spans.setdefault((y, y + site_height), []).append((x, x1))
    return spans, macros


def farthest_point(spans, macros, centers, die, units):
    """The sampled point of the standard-cell area farthest from every cluster centre, straight and along x and y."""
    bands = sorted(spans.items())
    bottoms = [band[0][0] for band in bands]
    step = round(SAMPLE_UM * units)
    worst = (-1.0, None)
    worst_manhattan = (-1.0, None)
    samples = 0
    for py in range(die[1] + step // 2, die[3], step):
        index = bisect.bisect_right(bottoms, py) - 1
        if index < 0 or py >= bands[index][0][1]:
            continue
        intervals = bands[index][1]
        blocked = [(x0, x1) for x0, y0, x1, y1 in macros if y0 <= py < y1]
        for px in range(die[0] + step // 2, die[2], step):
            if not any(x0 <= px < x1 for x0, x1 in intervals) or any(x0 <= px < x1 for x0, x1 in blocked):
                continue
            samples += 1
            x, y = px / units, py / units
            nearest = min(math.hypot(cx - x, cy - y) for cx, cy in centers)
            nearest_manhattan = min(abs(cx - x) + abs(cy - y) for cx, cy in centers)
            if nearest > worst[0]:
                worst = (nearest, (x, y))
            if nearest_manhattan > worst_manhattan[0]:
                worst_manhattan = (nearest_manhattan, (x, y))
    return samples, worst, worst_manhattan


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", help="report file; standard output when not given")
    parser.add_argument("--changes", help="change list of a metal-only ECO, whose spares are reported as used")
    parser.add_argument("--max-reach", type=float,
                        help="largest distance in um from any point of the standard-cell area to a cluster centre")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lefs", metavar="LEF", nargs="+", help="technology, cell and macro LEF files")
    options = parser.parse_args()

    masters, sites = read_lefs(options.lefs)
    changes = read_changes(options.changes) if options.changes else []
    used_names, named_ties = used_spares(changes)
    used = set(used_names)
    layout = read_layout(options.def_file, {change[0] for change in changes}, {change[2] for change in changes})
    units = layout["units"]
    components = layout["components"]
    nets = layout["nets"]
    misses = []

    # Spares and ties by name
    spares, ties, misnamed = {}, {}, []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        parts = parse_name(name)
        if parts is None:
            misnamed.append(name)
            continue
        if component["master"] not in masters:
            raise Unreadable(f"spare {name}: master {component['master']} is in no LEF given")
        (ties if parts["type"] == "tie" else spares)[name] = dict(parts, **component)
    for name in misnamed:
        misses.append(f"{name} starts with spare_ but is not named spare_<cluster>_<type>_<n>")
    for name, cell in sorted({**spares, **ties}.items()):
        if not master_fits(cell["type"], cell["master"]):
            misses.append(f"{name} is a {cell['master']}, not a master of type {cell['type']}")
        if cell["status"] != "FIXED":
            misses.append(f"{name} is {cell['status']}, not FIXED")

    # Hookup of each spare
    pin_nets = {}
    for net, pairs in nets.items():
        for instance, pin in pairs:
            pin_nets.setdefault(instance, {})[pin] = net
    absent = sorted({change[0] for change in changes} - set(components))
    if absent:
        raise Unreadable(f"{options.changes} names cells that {options.def_file} lacks: {', '.join(absent[:5])}")
    served = {}
    for name, spare in sorted(spares.items()):
        tie_net = f"{name}_tie"
        if name in used:
            drivers = [instance for instance, _ in nets.get(tie_net, []) if instance in ties]
            spare["tie"] = drivers[0] if len(drivers) == 1 else None
            continue
        directions = masters[spare["master"]]["pins"]
        connected = pin_nets.get(name, {})
        inputs = sorted(pin for pin, direction in directions.items() if direction == "INPUT")
        outputs = sorted(pin for pin, direction in directions.items() if direction == "OUTPUT")
        for pin in inputs:
            if connected.get(pin) != tie_net:
                misses.append(f"{name}/{pin} is on {connected.get(pin, 'no net')}, not on {tie_net}")
        for pin in outputs:
            net = connected.get(pin)
            others = [pair for pair in nets.get(net, []) if pair != (name, pin)]
            if others:
                instance, other_pin = others[0]
                misses.append(f"{name}/{pin} drives {net}, which reaches other pins ({len(others)}, such as "
                              f"{instance}/{other_pin})")
        pairs = nets.get(tie_net)
        if pairs is None:
            misses.append(f"{name} has no net {tie_net}")
            spare["tie"] = None
            continue
        drivers = [(instance, pin) for instance, pin in pairs if instance in ties]
        strangers = [(instance, pin) for instance, pin in pairs if instance != name and instance not in ties]
        if len(drivers) != 1:
            misses.append(f"{tie_net} is driven by {len(drivers)} spare tie cells, not by one")
        else:
            tie, tie_pin = drivers[0]
            if masters[ties[tie]["master"]]["pins"].get(tie_pin) != "OUTPUT":
                misses.append(f"{tie_net} reaches {tie}/{tie_pin}, which is not the tie output")
            if ties[tie]["cluster"] != spare["cluster"]:
                misses.append(f"{name} is tied by {tie} of another cluster")
            served.setdefault(tie, []).append(name)
        if strangers:
            instance, pin = strangers[0]
            misses.append(f"{tie_net} reaches pins that are not its spare's ({len(strangers)}, such as {instance}/{pin})")
        spare["tie"] = drivers[0][0] if len(drivers) == 1 else None
    # The tie cell of a used spare is freed, and may drive a constant for the change list
    freed = {}
    for tie in sorted(ties):
        count = len(served.get(tie, []))
        if count == 0 and changes:
            freed.setdefault(ties[tie]["cluster"], []).append(tie)
        elif count != 1:
            misses.append(f"tie cell {tie} serves {count} spares, not one")
    for cluster, names in sorted(freed.items()):
        used_here = sum(1 for name in used if spares[name]["cluster"] == cluster)
        if len(names) > used_here:
            misses.append(f"cluster {cluster} has {len(names)} tie cells that serve no spare, for {used_here} used spares")

    # Every connection of the change list, in the layout
    for instance, pin, net, _ in changes:
        actual = pin_nets.get(instance, {}).get(pin)
        if actual != net:
            misses.append(f"{instance}/{pin} is on {actual or 'no net'}, not on {net} as {options.changes} gives")

    # Clusters
    clusters = {}
    for name, cell in {**spares, **ties}.items():
        if cell["x"] is None:
            continue
        width, height = masters[cell["master"]]["size"]
        box = (cell["x"] / units, cell["y"] / units, cell["x"] / units + width, cell["y"] / units + height)
        cluster = clusters.setdefault(cell["cluster"], {"region": cell["region"], "boxes": [], "spares": []})
        cluster["boxes"].append(box)
        if cell["type"] != "tie":
            cluster["spares"].append(name)
    for cluster in clusters.values():
        boxes = cluster["boxes"]
        cluster["center"] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                             (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    regions = {cluster["region"] for cluster in clusters.values()}
    for region in REQUIRED_REGIONS:
        if region not in regions:
            misses.append(f"region {region} has no spare cluster")
    unplaced = [name for name, cell in {**spares, **ties}.items() if cell["x"] is None]
    if unplaced:
        misses.append(f"{len(unplaced)} spare and tie cells are not placed, such as {sorted(unplaced)[0]}")

    # Pitch and reach
    centers = [cluster["center"] for cluster in clusters.values()]
    pitch_x, steps_x, rows = pitch(centers, 0)
    pitch_y, steps_y, columns = pitch(centers, 1)
    spans, macros = cell_area(layout, masters, sites, units)
    if centers:
        samples, worst, worst_manhattan = farthest_point(spans, macros, centers, layout["die"], units)
        if options.max_reach is not None and worst[1] is not None and worst[0] > options.max_reach:
            misses.append(f"the point {worst[1][0]:.2f} {worst[1][1]:.2f} um lies {worst[0]:.2f} um from the nearest "
                          f"cluster, over the limit of {options.max_reach:.2f} um")
        if not samples:
            raise Unreadable("no sample point falls in the standard-cell area")
    else:
        samples, worst, worst_manhattan = 0, (None, None), (None, None)

    # Report
    lines = [f"Generated by scripts/spare_report.py from {options.def_file}", ""]
    lines.append("Spares by type")
    lines.append(f"  {'type':8s} {'count':>5s}  masters")
    by_type = {}
    for cell in spares.values():
        by_type.setdefault(cell["type"], []).append(cell["master"])
    for kind in SPARE_TYPES:
        if kind in by_type:
            found = sorted(set(by_type[kind]))
            lines.append(f"  {kind:8s} {len(by_type[kind]):5d}  {', '.join(found)}")
    lines.append(f"  {'spares':8s} {len(spares):5d}")
    lines.append(f"  {'ties':8s} {len(ties):5d}  {', '.join(sorted({cell['master'] for cell in ties.values()}))}")
    lines.append(f"  {'clusters':8s} {len(clusters):5d}")
    lines.append("")

    if changes:
        lines.append(f"Spares used by {options.changes}, by type")
        lines.append(f"  {'type':8s} {'count':>5s} {'used':>5s} {'free':>5s}")
        for kind in SPARE_TYPES:
            if kind in by_type:
                taken = sum(1 for name in used if spares[name]["type"] == kind)
                lines.append(f"  {kind:8s} {len(by_type[kind]):5d} {taken:5d} {len(by_type[kind]) - taken:5d}")
        lines.append(f"  {'spares':8s} {len(spares):5d} {len(used):5d} {len(spares) - len(used):5d}")
        lines.append("")
        lines.append("Spares used, by cluster, with the spares left free there")
        touched = sorted({spares[name]["cluster"] for name in used})
        for cluster in touched:
            members = [name for name, cell in spares.items() if cell["cluster"] == cluster]
            taken = sorted(name for name in members if name in used)
            lines.append(f"  {cluster:10s} {len(taken):3d} used {len(members) - len(taken):3d} free  {', '.join(taken)}")
        untouched = sorted({cell["cluster"] for cell in spares.values()} - set(touched))
        lines.append(f"  {len(untouched)} other clusters, with every spare free")
        lines.append(f"  tie cells named as constant drivers: {', '.join(named_ties) or 'none'}")
        lines.append("")

    lines.append("Clusters, west to east and south to north, with the centre of each cluster's box in um")
    order = sorted(clusters, key=lambda name: (round(clusters[name]["center"][0]), clusters[name]["center"][1]))
    for name in order:
        cluster = clusters[name]
        region = cluster["region"]
        description = REGION_NAMES[region]
        x, y = cluster["center"]
        lines.append(f"  {name:10s} {description:30s} centre {x:8.2f} {y:8.2f}  {len(cluster['spares'])} spares")
        for spare in sorted(cluster["spares"], key=lambda item: (SPARE_TYPES.index(spares[item]["type"]),
                                                                 spares[item]["number"])):
            cell = spares[spare]
            lines.append(f"    {spare:28s} {cell['master']:22s} {cell['x'] / units:8.3f} {cell['y'] / units:8.3f} "
                         f"{cell['orient']:3s} {cell['status']:7s} {cell.get('tie') or '-'}"
                         + ("  used" if spare in used else ""))
    lines.append("")

    lines.append("Cluster pitch, the median step between neighbouring cluster centres in a row or a column")
    if pitch_x is not None:
        lines.append(f"  east-west   {pitch_x:6.2f} um, {len(steps_x)} steps in {rows} rows, "
                     f"{min(steps_x):.2f} to {max(steps_x):.2f} um")
    else:
        lines.append("  east-west   no row holds two clusters")
    if pitch_y is not None:
        lines.append(f"  north-south {pitch_y:6.2f} um, {len(steps_y)} steps in {columns} columns, "
                     f"{min(steps_y):.2f} to {max(steps_y):.2f} um")
    else:
        lines.append("  north-south no column holds two clusters")
    lines.append("")

    lines.append(f"Reach, over the rows less the macros and their halos, sampled every {SAMPLE_UM} um ({samples} points)")
    if worst[1] is not None:
        lines.append(f"  farthest point {worst[1][0]:.2f} {worst[1][1]:.2f} um lies {worst[0]:.2f} um from the "
                     f"nearest cluster centre")
        lines.append(f"  along x and y, {worst_manhattan[1][0]:.2f} {worst_manhattan[1][1]:.2f} um lies "
                     f"{worst_manhattan[0]:.2f} um from the nearest one")
    else:
        lines.append("  no cluster")
    lines.append("")

    figures = [
        ("spare_cells", len(spares)), ("spare_ties", len(ties)), ("spare_clusters", len(clusters)),
        ("spare_pitch_x_um", f"{pitch_x:.2f}" if pitch_x is not None else "none"),
        ("spare_pitch_y_um", f"{pitch_y:.2f}" if pitch_y is not None else "none"),
        ("spare_reach_um", f"{worst[0]:.2f}" if worst[1] is not None else "none"),
        ("spare_reach_manhattan_um", f"{worst_manhattan[0]:.2f}" if worst_manhattan[1] is not None else "none"),
    ]
    if changes:
        figures += [("spare_cells_used", len(used)), ("spare_cells_free", len(spares) - len(used))]
    lines.append("Checks")
    lines.extend(f"FIGURE {name} {value}" for name, value in figures)
    lines.extend(f"MISS {miss}" for miss in misses)
    if not misses and changes:
        lines.append(f"PASS {len(spares) - len(used)} free spares and their tie cells fixed and named by the rule, every "
                     f"input on its own tie net, every output open, {len(used)} used spares wired as the change list "
                     f"gives, a cluster in each of {len(REQUIRED_REGIONS)} regions")
    elif not misses:
        lines.append(f"PASS {len(spares)} spares and {len(ties)} tie cells fixed and named by the rule, every input on "
                     f"its own tie net, every output open, a cluster in each of {len(REQUIRED_REGIONS)} regions")
    text = "\n".join(lines) + "\n"

    if options.out:
        with open(options.out, "w") as report:
            report.write(text)
        summary = [line for line in lines if line.startswith(("FIGURE", "PASS"))]
        shown = [line for line in lines if line.startswith("MISS")]
        print("\n".join(summary + shown[:SHOWN]))
        if len(shown) > SHOWN:
            print(f"{len(shown) - SHOWN} more misses in {options.out}, {len(shown)} in all")
    else:
        sys.stdout.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, Unreadable, ValueError, KeyError, IndexError) as error:
        print(f"spare_report: cannot judge: {type(error).__name__}: {error}")
        sys.exit(2)
