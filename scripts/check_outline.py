#!/usr/bin/env python3
"""Die, core, utilization and core ratio of the floorplan against the release's frozen outline."""

import argparse
import sys

from netlist import Unreadable, add_outline_options, judge_outline, read_def, read_lefs, spare_summary, split_spares

NOT_COUNTED = ("CORE WELLTAP", "CORE SPACER")


# Taps, fill and decap are not counted.
def areas(design, masters):
    cells = taps = macros = 0.0
    for name, instance in design.instances.items():
        master = masters.get(instance["master"])
        if master is None or master["size"] is None:
            raise Unreadable(f"no LEF size for {instance['master']} of {name}")
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"] in NOT_COUNTED:
            taps += area
        else:
            cells += area
    return cells, taps, macros


# The core is the bounding box of the rows, which are cut only around macros.
def core_box(design, sites):
    if not design.rows:
        raise Unreadable("the DEF has no rows")
    heights = {sites[site][1] for site, *_ in design.rows if site in sites}
    if len(heights) != 1:
        raise Unreadable(f"rows of unknown or mixed sites: {sorted({site for site, *_ in design.rows})}")
    x0 = min(x for _, x, _, _ in design.rows)
    y0 = min(y for _, _, y, _ in design.rows)
    x1 = max(end for _, _, _, end in design.rows)
    y1 = max(y for _, _, y, _ in design.rows) + heights.pop()
    return x0, y0, x1, y1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start_def", help="the floorplan, before any cell is added")
    parser.add_argument("placed_def")
    parser.add_argument("lefs", nargs="+", help="technology, cell and macro LEF files")
    add_outline_options(parser)
    options = parser.parse_args()

    masters, sites = read_lefs(options.lefs)
    start = read_def(options.start_def, with_nets=False)
    placed = read_def(options.placed_def, with_nets=False)

    x0, y0, x1, y1 = core_box(start, sites)
    if core_box(placed, sites) != (x0, y0, x1, y1) or placed.die != start.die:
        raise Unreadable("the placed DEF has another core or die than the floorplan")
    core_area = (x1 - x0) * (y1 - y0)
    die_width = start.die[2] - start.die[0]
    die_height = start.die[3] - start.die[1]
    print(f"die {die_width:.3f} x {die_height:.3f} um, core {x1 - x0:.3f} x {y1 - y0:.3f} um ({core_area:.1f} um2)")

    cells, _, macros = areas(start, masters)
    start_pct = 100.0 * (cells + macros) / core_area
    print(f"floorplan: cells {cells:.1f} um2, macros {macros:.1f} um2")
    placed_cells, placed_taps, placed_macros = areas(placed, masters)
    placed_pct = 100.0 * (placed_cells + placed_macros) / core_area
    print(f"placed: cells {placed_cells:.1f} um2, taps and fill {placed_taps:.1f} um2, macros {placed_macros:.1f} um2, "
          f"{100.0 * (placed_cells + placed_taps + placed_macros) / core_area:.2f} % with taps and fill")

    # Spares are among the placed cells
    _, spares = split_spares(placed.instances)
    if spares:
        spare_area = 0.0
        for name in spares:
            width, height = masters[placed.instances[name]["master"]]["size"]
            spare_area += width * height
        print(f"spares: {len(spares)} cells, {spare_area:.1f} um2, {100.0 * spare_area / core_area:.2f} % of the core "
              f"({spare_summary(spares)})")

    aspect = die_width / die_height
    core_aspect = (x1 - x0) / (y1 - y0)

    print(f"FIGURE utilization_start_pct {start_pct:.2f}")
    print(f"FIGURE utilization_placed_pct {placed_pct:.2f}")
    print(f"FIGURE aspect_ratio {aspect:.3f}")
    print(f"FIGURE core_ratio {core_aspect:.3f}")
    results = judge_outline(options, start.die, (x0, y0, x1, y1), start.units, start_pct)
    misses = [text for ok, text in results if not ok]
    for miss in misses:
        print(f"MISS {miss}")
    if not misses:
        print("PASS " + "; ".join(text for _, text in results))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, Unreadable, ValueError, KeyError, IndexError) as error:
        print(f"check_outline: cannot judge: {type(error).__name__}: {error}")
        sys.exit(2)
