#!/usr/bin/env python3
"""Share of flops behind clock gates and share of SLVT cells in a netlist or DEF."""

import argparse
import re
import sys

from netlist import Unreadable, drivers, read_design, read_lefs

GATED_MIN_PCT = 90.0
SLVT_MAX_PCT = 28.0

FLOP = re.compile(r"^(ASYNC_)?S?DFF|^SDF")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB\d)")
STANDARD_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")
MAX_DEPTH = 64


# A flop counts as gated when a clock gate drives its clock pin through buffers and inverters alone.
def clock_source(net, driven, design):
    """The gate, port or other logic that drives a clock net through buffers and inverters."""
    for _ in range(MAX_DEPTH):
        source = driven.get(net)
        if source is None:
            return "undriven", net
        name, pin = source
        if name == "port":
            return "port", pin
        master = design.instances[name]["master"]
        if CLOCK_GATE.match(master):
            return "gate", name
        if not BUFFER.match(master):
            return "logic", name
        net = design.instances[name]["pins"].get("A")
        if net is None:
            return "undriven", name
    return "loop", net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", help="top module of a netlist that holds several")
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF")
    parser.add_argument("lefs", nargs="+", help="technology, cell and macro LEF files")
    options = parser.parse_args()

    masters, _ = read_lefs(options.lefs)
    design = read_design(options.design, options.top)
    driven = drivers(design, masters)

    # Clock gating
    flops = sorted(name for name, instance in design.instances.items() if FLOP.match(instance["master"]))
    if not flops:
        raise Unreadable(f"{options.design}: no flops found")
    ungated = {}
    for name in flops:
        clock = design.instances[name]["pins"].get("CLK")
        if clock is None:
            raise Unreadable(f"flop {name} has no clock connection")
        kind, source = clock_source(clock, driven, design)
        if kind in ("undriven", "loop"):
            raise Unreadable(f"clock of {name} cannot be traced ({kind} at {source})")
        if kind != "gate":
            ungated.setdefault(f"{kind} {source}", []).append(name)
    gated = len(flops) - sum(len(names) for names in ungated.values())
    gated_pct = 100.0 * gated / len(flops)
    gates = sum(1 for instance in design.instances.values() if CLOCK_GATE.match(instance["master"]))
    print(f"{len(flops)} flops, {gated} behind {gates} clock gates")
    for source, names in sorted(ungated.items(), key=lambda item: -len(item[1]))[:8]:
        print(f"  ungated: {len(names):5d} flops clocked from {source}, for example {names[0]}")

    # Threshold voltage flavors over standard cells
    flavors = {}
    for name, instance in design.instances.items():
        master = instance["master"]
        if masters[master]["class"] not in STANDARD_CLASSES:
            continue
        flavor = re.search(r"_ASAP7_75t_(\w+)$", master)
        if not flavor:
            raise Unreadable(f"{name}: cell {master} has no ASAP7 flavor suffix")
        flavors[flavor.group(1)] = flavors.get(flavor.group(1), 0) + 1
    cells = sum(flavors.values())
    if not cells:
        raise Unreadable(f"{options.design}: no standard cells found")
    slvt_pct = 100.0 * flavors.get("SL", 0) / cells
    print(f"{cells} standard cells: " + ", ".join(f"{flavors[f]} {f}" for f in sorted(flavors)))

    print(f"FIGURE gated_flop_pct {gated_pct:.2f}")
    print(f"FIGURE slvt_cell_pct {slvt_pct:.2f}")
    misses = []
    if gated_pct < GATED_MIN_PCT:
        misses.append(f"gated flops {gated_pct:.2f} % below {GATED_MIN_PCT:.0f} %")
    if slvt_pct > SLVT_MAX_PCT:
        misses.append(f"SLVT cells {slvt_pct:.2f} % above {SLVT_MAX_PCT:.0f} %")
    for miss in misses:
        print(f"MISS {miss}")
    if not misses:
        print(f"PASS gated flops at least {GATED_MIN_PCT:.0f} %, SLVT cells at most {SLVT_MAX_PCT:.0f} %")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, Unreadable, ValueError, KeyError, IndexError) as error:
        print(f"check_gating_vt: cannot judge: {type(error).__name__}: {error}")
        sys.exit(2)
