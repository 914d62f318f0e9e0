#!/usr/bin/env python3
"""Footprint of a block abstract against that of a released base: size, class and pins."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SHOWN = 20
SIDES = ("west", "east", "south", "north")
SUPPLY = ("POWER", "GROUND")
IGNORED_PIN_WORDS = ("PROPERTY", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: {text!r} is not a number") from None


def read_abstract(path):
    """The one macro of a LEF: name, class, size and pins, with rectangles as exact decimals in um."""
    macros = []
    macro = pin = None
    in_port = in_obs = False
    layer = None
    with open(path) as lef:
        for line_number, line in enumerate(lef, 1):
            where = f"{path}:{line_number}"
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            closed = words[-1] == ";"
            values = [word for word in words[1:] if word != ";"]

            # Macro header
            if keyword == "MACRO":
                macro = {"name": values[0], "class": None, "size": None, "pins": {}}
                macros.append(macro)
                continue
            if macro is None:
                continue
            if in_obs:
                if keyword == "END" and not values:
                    in_obs = False
                continue
            if pin is None:
                if keyword == "CLASS":
                    macro["class"] = " ".join(values)
                elif keyword == "SIZE":
                    if len(values) != 3 or values[1] != "BY" or not closed:
                        raise Unreadable(f"{where}: SIZE not understood")
                    macro["size"] = (number(values[0], where), number(values[2], where))
                elif keyword == "PIN":
                    pin = {"name": values[0], "direction": None, "use": "SIGNAL", "shape": None, "rects": []}
                    if pin["name"] in macro["pins"]:
                        raise Unreadable(f"{where}: pin {pin['name']} given twice")
                    macro["pins"][pin["name"]] = pin
                elif keyword == "OBS":
                    in_obs = True
                elif keyword == "END" and values == [macro["name"]]:
                    macro = None
                continue

            # Pin ports
            if in_port:
                if keyword == "END" and not values:
                    in_port = False
                    layer = None
                elif keyword == "LAYER" and closed:
                    layer = values[0]
                elif keyword == "RECT" and closed:
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    if len(values) != 4 or layer is None:
                        raise Unreadable(f"{where}: RECT of pin {pin['name']} not understood")
                    x0, y0, x1, y1 = (number(value, where) for value in values)
                    pin["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif keyword in ("CLASS", "WIDTH") and closed:
                    pass
                else:
                    raise Unreadable(f"{where}: {keyword} in a port of pin {pin['name']} is not understood")
                continue

            # Pin header
            if keyword == "END" and values == [pin["name"]]:
                if not pin["rects"]:
                    raise Unreadable(f"{where}: pin {pin['name']} has no rectangle")
                pin = None
            elif keyword == "PORT" and not values:
                in_port = True
            elif keyword == "DIRECTION" and closed:
                pin["direction"] = " ".join(values)
            elif keyword == "USE" and closed:
                pin["use"] = values[0]
            elif keyword == "SHAPE" and closed:
                pin["shape"] = values[0]
            elif (keyword.startswith("ANTENNA") or keyword in IGNORED_PIN_WORDS) and closed:
                pass
            else:
                raise Unreadable(f"{where}: {keyword} in pin {pin['name']} is not understood")

    if pin is not None or in_port:
        raise Unreadable(f"{path}: ends inside a pin")
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, wanted one")
    if macros[0]["size"] is None:
        raise Unreadable(f"{path}: macro {macros[0]['name']} has no SIZE")
    return macros[0]


def edges(rects, size):
    """The sides of the macro that a pin's rectangles reach, or inside for a pin within the outline."""
    width, height = size
    touched = set()
    for _, x0, y0, x1, y1 in rects:
        for side, reaches in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0), ("north", y1 >= height)):
            if reaches:
                touched.add(side)
    return "/".join(sorted(touched)) or "inside"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def describe(rect):
    layer, x0, y0, x1, y1 = rect
    return f"{layer} {x0} {y0} {x1} {y1}"


def compare_pin(reference, new, reference_size, new_size, exact):
    """Differences of one pin, as text. Exact compares every rectangle, otherwise a signal pin's
    rectangles are compared by layer and dimensions, and a supply pin's by layer alone."""
    differences = []
    for field in ("direction", "use", "shape"):
        if reference[field] != new[field]:
            differences.append(f"{field} {reference[field]} became {new[field]}")
    reference_edge = edges(reference["rects"], reference_size)
    new_edge = edges(new["rects"], new_size)
    if reference_edge != new_edge:
        differences.append(f"edge {reference_edge} became {new_edge}")
    reference_layers = sorted({rect[0] for rect in reference["rects"]})
    new_layers = sorted({rect[0] for rect in new["rects"]})
    if reference_layers != new_layers:
        differences.append(f"layers {','.join(reference_layers)} became {','.join(new_layers)}")
    if not exact:
        if new["use"] not in SUPPLY and dimensions(reference["rects"]) != dimensions(new["rects"]):
            differences.append(f"rectangles {shapes(reference['rects'])} became {shapes(new['rects'])}")
        return differences
    reference_rects = sorted(reference["rects"])
    new_rects = sorted(new["rects"])
    if reference_rects != new_rects:
        gone = [rect for rect in reference_rects if rect not in new_rects]
        added = [rect for rect in new_rects if rect not in reference_rects]
        text = f"{len(gone)} of {len(reference_rects)} rectangles moved"
        if gone and added:
            text += f", first {describe(gone[0])} now {describe(added[0])}"
        elif gone:
            text += f", first {describe(gone[0])}"
        elif added:
            text = f"{len(added)} rectangles added, first {describe(added[0])}"
        differences.append(text)
    return differences


def dimensions(rects):
    return sorted((layer, x1 - x0, y1 - y0) for layer, x0, y0, x1, y1 in rects)


def shapes(rects):
    return ", ".join(f"{layer} {width} x {height}" for layer, width, height in dimensions(rects))


def along(rects, side):
    """A pin's place along its edge: the lowest x on the north and south edges, the lowest y on the
    west and east edges."""
    return min(rect[1] if side in ("south", "north") else rect[2] for rect in rects)


def order_misses(reference, new, names):
    """Pins that stand in another order along their edge than in the reference, by edge. Only the
    pins that keep their edge are compared, since a pin that left its edge is reported as such."""
    misses = []
    out_of_order = 0
    for side in SIDES:
        on_side = [name for name in names
                   if edges(reference["pins"][name]["rects"], reference["size"]) == side
                   and edges(new["pins"][name]["rects"], new["size"]) == side]
        reference_order = sorted(on_side, key=lambda name: (along(reference["pins"][name]["rects"], side), natural(name)))
        new_order = sorted(on_side, key=lambda name: (along(new["pins"][name]["rects"], side), natural(name)))
        moved = [place for place, (was, now) in enumerate(zip(reference_order, new_order)) if was != now]
        print(f"{side} edge: {len(on_side)} pins, {len(moved)} out of the reference's order")
        if moved:
            out_of_order += len(moved)
            first = moved[0]
            direction = "from the south" if side in ("west", "east") else "from the west"
            misses.append(f"{side} edge: {len(moved)} of {len(on_side)} pins out of the reference's order, first at "
                          f"place {first + 1} {direction}: {new_order[first]} where the reference has "
                          f"{reference_order[first]}")
    return misses, out_of_order


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", metavar="REFERENCE.lef")
    parser.add_argument("new", metavar="NEW.lef")
    parser.add_argument("--mode", choices=("size", "order"), default="size",
                        help="size: the same size and every pin rectangle in place; order: a die of its own, "
                             "with every pin on the same edge and layers and in the same order along its edge")
    parser.add_argument("--die", nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="the new abstract's frozen die in um")
    options = parser.parse_args(argv[1:])
    reference = read_abstract(options.reference)
    new = read_abstract(options.new)
    exact = options.mode == "size"
    misses = []

    # Macro
    if reference["name"] != new["name"]:
        misses.append(f"macro {reference['name']} became {new['name']}")
    if reference["class"] != new["class"]:
        misses.append(f"class {reference['class']} became {new['class']}")
    if exact and reference["size"] != new["size"]:
        misses.append(f"size {reference['size'][0]} x {reference['size'][1]} um became "
                      f"{new['size'][0]} x {new['size'][1]} um")
    if options.die:
        die = tuple(number(value, "--die") for value in options.die)
        if new["size"] != die:
            misses.append(f"size {new['size'][0]} x {new['size'][1]} um, frozen die {die[0]} x {die[1]} um")

    # Pins
    reference_pins = reference["pins"]
    new_pins = new["pins"]
    for name in sorted(set(reference_pins) - set(new_pins), key=natural):
        misses.append(f"pin {name} is missing from the new abstract")
    for name in sorted(set(new_pins) - set(reference_pins), key=natural):
        misses.append(f"pin {name} is new, not in the reference")
    if len(reference_pins) != len(new_pins):
        misses.append(f"pin count {len(reference_pins)} became {len(new_pins)}")
    common = sorted(set(reference_pins) & set(new_pins), key=natural)
    changed = 0
    for name in common:
        differences = compare_pin(reference_pins[name], new_pins[name], reference["size"], new["size"], exact)
        if differences:
            changed += 1
            misses.append(f"pin {name}: {'; '.join(differences)}")
    out_of_order = 0
    if not exact:
        edge_misses, out_of_order = order_misses(reference, new, common)
        misses += edge_misses

    print(f"reference {options.reference}: {reference['name']}, {reference['size'][0]} x {reference['size'][1]} um, "
          f"{len(reference_pins)} pins")
    print(f"new       {options.new}: {new['name']}, {new['size'][0]} x {new['size'][1]} um, {len(new_pins)} pins")
    print(f"FIGURE footprint_width_um {new['size'][0]}")
    print(f"FIGURE footprint_height_um {new['size'][1]}")
    print(f"FIGURE footprint_pins_reference {len(reference_pins)}")
    print(f"FIGURE footprint_pins_new {len(new_pins)}")
    print(f"FIGURE footprint_pins_compared {len(common)}")
    print(f"FIGURE footprint_pins_changed {changed}")
    if not exact:
        print(f"FIGURE footprint_pins_out_of_order {out_of_order}")
    for miss in misses[:SHOWN]:
        print(f"MISS {miss}")
    if len(misses) > SHOWN:
        print(f"{len(misses) - SHOWN} more differences not shown, {len(misses)} in all")
    if not misses and exact:
        print(f"PASS same footprint: size, class and {len(common)} pins with their edges, layers and rectangles")
    elif not misses:
        print(f"PASS same pins on a die of its own: class and {len(common)} pins with their edges, layers, "
              f"rectangle sizes and order along each edge")
    return 1 if misses else 0

if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, Unreadable, UnicodeDecodeError, IndexError) as error:
        print(f"check_footprint: cannot judge: {type(error).__name__}: {error}")
        sys.exit(2)
