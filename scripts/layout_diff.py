#!/usr/bin/env python3
"""Compare a changed layout with its base, as DEF and optionally as GDS, and fail unless only metal changed."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "FILLS", "REGIONS", "GROUPS")
WIRING_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
COMPONENT_KEYS = ("PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "EEQMASTER", "HALO", "ROUTEHALO", "REGION",
                  "PROPERTY", "MASKSHIFT")


class LayoutError(Exception):
    pass


def read_lef(path):
    """Layers of each via that the technology LEF defines, as {name: [layers]}, its cut layers and all its layers."""
    vias = {}
    cuts = set()
    layers = set()
    layer = None
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
                layers.add(layer)
            elif words[0] == "TYPE" and layer is not None and words[1] == "CUT":
                cuts.add(layer)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via is not None:
                vias[via].append(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
    return vias, cuts, layers


def statements(def_path):
    """Each statement of the DEF's sections, as (section, tokens), and the lines outside them."""
    if not os.path.isfile(def_path):
        raise LayoutError(f"no file {def_path}")
    section = None
    tokens = []
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                elif words[0] in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID", "UNITS", "DESIGN"):
                    yield "HEADER", words
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section and not tokens:
                section = None
                continue
            tokens.extend(words)
            if tokens[-1] == ";":
                yield section, tokens
                tokens = []
    if section is not None or tokens:
        raise LayoutError(f"{def_path}: section {section} does not end")


def point(tokens, index, last):
    """Point at tokens[index] == '(', with '*' taken from the last point. Returns (x, y), next index."""
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise LayoutError(f"bad point {' '.join(tokens[index:close + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y) + tuple(values[2:]), close + 1


class Layout:
    def __init__(self, def_path, lef):
        self.cells = {}
        self.pins = {}
        self.header = Counter()
        self.others = defaultdict(Counter)
        self.nets = {}
        self.special = {}
        self.vias = dict(lef[0])
        self.cut_layers = lef[1]
        self.layer_names = lef[2]
        for section, tokens in statements(def_path):
            if section == "HEADER":
                self.header[" ".join(tokens)] += 1
            elif section == "COMPONENTS":
                self.add_component(tokens)
            elif section == "PINS":
                self.pins[tokens[1]] = " ".join(tokens)
            elif section == "VIAS":
                self.add_via(tokens)
            elif section == "NETS":
                self.nets[tokens[1]] = self.wiring(tokens)
            elif section == "SPECIALNETS":
                self.special[tokens[1]] = self.special_wiring(tokens)
            else:
                self.others[section][" ".join(tokens)] += 1
        if not self.cells or not self.nets:
            raise LayoutError(f"{def_path}: no components or no nets")

    def add_component(self, tokens):
        text = " ".join(tokens)
        if tokens[0] != "-" or len(tokens) < 4 or tokens[-1] != ";" or (len(tokens) > 4 and tokens[3] != "+"):
            raise LayoutError(f"bad component {text}")
        place = ("UNPLACED",)
        for group in " ".join(tokens[4:-1]).split(" + "):
            words = group.split()
            if words[0] in ("PLACED", "FIXED", "COVER"):
                if len(words) != 6 or words[1] != "(" or words[4] != ")":
                    raise LayoutError(f"bad placement in {text}")
                place = (words[0], int(words[2]), int(words[3]), words[5])
            elif words[0] in ("SOURCE", "WEIGHT", "EEQMASTER") and len(words) != 2:
                raise LayoutError(f"bad {words[0]} in {text}")
            elif words[0] not in COMPONENT_KEYS:
                raise LayoutError(f"unknown {words[0]} in {text}")
        self.cells[tokens[1]] = (tokens[2],) + place

    def add_via(self, tokens):
        name = tokens[1]
        layers = []
        for index, word in enumerate(tokens):
            if word == "LAYERS":
                layers = tokens[index + 1:index + 4]
            elif word == "RECT" and tokens[index - 1] == "+" and tokens[index + 1] not in layers:
                layers.append(tokens[index + 1])
        if not layers:
            raise LayoutError(f"via {name} has no layers")
        self.vias[name] = layers

    def via_layers(self, name):
        if name not in self.vias:
            raise LayoutError(f"unknown via {name}")
        layers = self.vias[name]
        cut = [layer for layer in layers if layer in self.cut_layers]
        if len(cut) != 1:
            raise LayoutError(f"via {name} has cut layers {cut}")
        return cut[0], [layer for layer in layers if layer not in self.cut_layers]

    def wiring(self, tokens):
        """Segments, vias and patches of a regular net, as a Counter of (layer, kind, place)."""
        shapes = Counter()
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            index = tokens.index(")", index) + 1
        while index < len(tokens) and tokens[index] != ";":
            if tokens[index] == "+" and tokens[index + 1] in WIRING_KEYS:
                index += 2
                while True:
                    index = self.path(tokens, index, shapes)
                    if tokens[index] != "NEW":
                        break
                    index += 1
            elif tokens[index] == "+" and tokens[index + 1] == "SHIELD":
                index += 3
            else:
                index += 1
        return shapes

    def path(self, tokens, index, shapes):
        layer = tokens[index]
        index += 1
        style = []
        last = None
        while index < len(tokens):
            word = tokens[index]
            if word in ("TAPER",):
                style.append(word)
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                style.extend(tokens[index:index + 2])
                index += 2
            elif word == "(":
                here, index = point(tokens, index, last)
                if last is not None:
                    ends = tuple(sorted((last[:2], here[:2])))
                    shapes[(layer, "wire", ends, last[2:] + here[2:], tuple(style))] += 1
                last = here
            elif word == "RECT":
                close = tokens.index(")", index)
                shapes[(layer, "patch", last[:2], tuple(tokens[index + 2:close]), tuple(style))] += 1
                index = close + 1
            elif word == "VIRTUAL":
                here, index = point(tokens, index + 1, last)
                last = here
            elif word in ("NEW", ";", "+"):
                return index
            else:
                cut, metals = self.via_layers(word)
                shapes[(cut, "via", last[:2], word, tuple(style))] += 1
                if layer in metals and len(metals) == 2:
                    layer = metals[1 - metals.index(layer)]
                index += 1
        raise LayoutError("wiring runs past the end of its statement")

    def special_wiring(self, tokens):
        """Pieces of a special net, split at NEW and at each wiring or shape keyword, by layer."""
        shapes = Counter()
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            index = tokens.index(")", index) + 1
        piece = []
        for word in tokens[index:]:
            if word in ("NEW", ";") or word in WIRING_KEYS + ("RECT", "POLYGON"):
                self.add_piece(piece, shapes)
                piece = []
            if word not in ("NEW", ";"):
                piece.append(word)
        return shapes

    def add_piece(self, piece, shapes):
        words = [word for word in piece if word != "+"]
        if words and words[0] in WIRING_KEYS + ("RECT", "POLYGON"):
            words = words[1:]
        if not words or words[0] not in self.layer_names:
            return
        shapes[(words[0], " ".join(words))] += 1
        for word in words:
            if word in self.vias:
                shapes[(self.via_layers(word)[0], " ".join(words))] += 1


def layer_order(name):
    match = re.match(r"([A-Za-z]+)(\d+)$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def compare_def(base, change, keep_layers, out):
    failures = []

    added = sorted(set(change.cells) - set(base.cells))
    removed = sorted(set(base.cells) - set(change.cells))
    resized = sorted(name for name in set(base.cells) & set(change.cells) if base.cells[name][0] != change.cells[name][0])
    moved = sorted(name for name in set(base.cells) & set(change.cells)
                   if base.cells[name][0] == change.cells[name][0] and base.cells[name][1:] != change.cells[name][1:])
    out(f"instances: {len(base.cells)} in base, {len(change.cells)} in change, {len(added)} added, "
        f"{len(removed)} removed, {len(moved)} moved, {len(resized)} resized")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        for name in names[:10]:
            out(f"  {label} {name}: {base.cells.get(name)} -> {change.cells.get(name)}")
        if names:
            failures.append(f"{len(names)} instances {label}")

    pins = sorted(name for name in set(base.pins) | set(change.pins) if base.pins.get(name) != change.pins.get(name))
    out(f"pins: {len(pins)} changed")
    if pins:
        failures.append(f"{len(pins)} pins changed, first {pins[0]}")
    if base.header != change.header:
        out("die, rows or tracks: changed")
        failures.append("die, rows or tracks changed")
    else:
        out("die, rows and tracks: unchanged")
    for section in sorted(set(base.others) | set(change.others)):
        if base.others[section] != change.others[section]:
            out(f"{section.lower()}: changed")
            failures.append(f"{section.lower()} changed")

    layer_added = Counter()
    layer_removed = Counter()
    changed_nets = []
    for name in sorted(set(base.nets) | set(change.nets)):
        old = base.nets.get(name, Counter())
        new = change.nets.get(name, Counter())
        if old == new and (name in base.nets) == (name in change.nets):
            continue
        changed_nets.append(name)
        for shape, count in (new - old).items():
            layer_added[shape[0]] += count
        for shape, count in (old - new).items():
            layer_removed[shape[0]] += count
    new_nets = sorted(set(change.nets) - set(base.nets))
    gone_nets = sorted(set(base.nets) - set(change.nets))
    out(f"nets: {len(base.nets)} in base, {len(change.nets)} in change, {len(new_nets)} added, {len(gone_nets)} removed, "
        f"{len(changed_nets)} with changed wiring")
    for name in new_nets[:10]:
        out(f"  added net {name}")
    for name in gone_nets[:10]:
        out(f"  removed net {name}")

    special_added = Counter()
    special_removed = Counter()
    for name in sorted(set(base.special) | set(change.special)):
        old = base.special.get(name, Counter())
        new = change.special.get(name, Counter())
        for shape, count in (new - old).items():
            special_added[shape[0]] += count
        for shape, count in (old - new).items():
            special_removed[shape[0]] += count

    layers = sorted(set(layer_added) | set(layer_removed) | set(special_added) | set(special_removed), key=layer_order)
    out(f"{'layer':6} {'nets +':>8} {'nets -':>8} {'special +':>10} {'special -':>10}")
    for layer in layers:
        out(f"{layer:6} {layer_added[layer]:8} {layer_removed[layer]:8} {special_added[layer]:10} {special_removed[layer]:10}")
    out(f"layers changed: {' '.join(layers) if layers else 'none'}")
    held = [layer for layer in layers if layer in keep_layers]
    if held:
        failures.append(f"wiring changed on kept layers {' '.join(held)}")
    return failures


def gds_layer_names(tech):
    """Layer names by (layer, datatype), from the LEF/DEF layer map of a KLayout technology file."""
    names = {}
    with open(tech) as stream:
        text = stream.read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


def compare_gds(base_path, change_path, tech, cut_layers, keep_layers, out):
    import klayout.db as kdb

    failures = []
    names = gds_layer_names(tech) if tech else {}
    layouts = []
    for path in (base_path, change_path):
        if not os.path.isfile(path):
            raise LayoutError(f"no file {path}")
        layout = kdb.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise LayoutError(f"{path} has {len(tops)} top cells")
        layouts.append((layout, tops[0]))

    def instances(layout, top):
        found = Counter()
        for inst in top.each_inst():
            found[(layout.cell(inst.cell_index).name, str(inst.dcplx_trans))] += 1
        return found

    old_insts = instances(*layouts[0])
    new_insts = instances(*layouts[1])
    is_via = re.compile(r"^(VIA|via)")
    cells_changed = [key for key in (old_insts - new_insts) + (new_insts - old_insts) if not is_via.match(key[0])]
    via_changes = Counter()
    for key, count in ((old_insts - new_insts) + (new_insts - old_insts)).items():
        if is_via.match(key[0]):
            via_changes[key[0]] += count
    out(f"gds instances: {sum(old_insts.values())} in base, {sum(new_insts.values())} in change, "
        f"{len(cells_changed)} cell placements differ, {sum(via_changes.values())} via placements differ")
    if cells_changed:
        failures.append(f"gds: {len(cells_changed)} cell placements differ, first {cells_changed[0]}")

    changed_layers = []
    base_layout, base_top = layouts[0]
    change_layout, change_top = layouts[1]
    keys = set()
    for layout in (base_layout, change_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    out(f"{'gds layer':12} {'base shapes':>12} {'change shapes':>14} {'xor polygons':>13}")
    for key in sorted(keys):
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(key[0], key[1])
            regions.append(kdb.Region(top.shapes(index)) if index is not None else kdb.Region())
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        name = names.get(key, f"{key[0]}/{key[1]}")
        changed_layers.append(name)
        out(f"{name:12} {regions[0].count():12} {regions[1].count():14} {difference.count():13}")
    via_layers = Counter()
    for via, count in via_changes.items():
        layout = change_layout if change_layout.cell(via) is not None else base_layout
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            name = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
            if name in cut_layers and not layout.cell(via).shapes(index).is_empty():
                via_layers[name] += count
    for name, count in sorted(via_layers.items(), key=lambda item: layer_order(item[0])):
        out(f"{name:12} {count} via placements differ")
        changed_layers.append(name)
    out(f"gds layers changed in the top cell: {' '.join(changed_layers) if changed_layers else 'none'}")
    held = [name for name in changed_layers if name.split(".")[0] in keep_layers]
    if held:
        failures.append(f"gds: shapes changed on kept layers {' '.join(held)}")

    # A kept layer's mask, flattened through the via and cell layouts: a new via whose enclosure lies
    # inside a cell pin leaves the metal's mask as it was
    masks = [key for key in sorted(keys) if names.get(key, "").split(".")[0] in keep_layers
             and names[key].split(".")[-1] in (names[key].split(".")[0], "drawing")]
    if keep_layers and not masks:
        failures.append(f"gds: no layer of the map is one of the kept layers {' '.join(sorted(keep_layers))}")
    for key in masks:
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(key[0], key[1])
            region = kdb.Region(top.begin_shapes_rec(index)) if index is not None else kdb.Region()
            region.merge()
            regions.append(region)
        difference = regions[0] ^ regions[1]
        out(f"mask {names[key]:8} {regions[0].count():10} merged polygons in base, {regions[1].count():10} in change, "
            f"{difference.count()} polygons of difference")
        if not difference.is_empty():
            failures.append(f"gds: the mask of kept layer {names[key]} differs in {difference.count()} polygons")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("change_def")
    parser.add_argument("--lef", default=os.environ.get("TECH_LEF"), help="technology LEF, for the layers of its vias")
    parser.add_argument("--gds", nargs=2, metavar=("BASE", "CHANGE"), help="also compare the streamed layouts")
    parser.add_argument("--tech", default=os.environ.get("KLAYOUT_TECH"), help="KLayout technology, for layer names")
    parser.add_argument("--keep", default="", help="layers whose wiring must not change, with commas between them")
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()

    lines = []

    def out(text):
        print(text)
        lines.append(text)

    try:
        if not args.lef or not os.path.isfile(args.lef):
            raise LayoutError(f"no technology LEF {args.lef}")
        lef = read_lef(args.lef)
        out(f"base {args.base_def}, change {args.change_def}")
        base = Layout(args.base_def, lef)
        change = Layout(args.change_def, lef)
        failures = compare_def(base, change, set(filter(None, args.keep.split(","))), out)
        if args.gds:
            failures += compare_gds(args.gds[0], args.gds[1], args.tech, lef[1], set(filter(None, args.keep.split(","))), out)
    except (LayoutError, ValueError, IndexError, TypeError, OSError, ImportError) as error:
        failures = [f"could not compare: {error}"]
    for failure in failures:
        out(f"FAIL: {failure}")
    out("layout_diff: metal-only change" if not failures else f"layout_diff: {len(failures)} failures")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
