#!/usr/bin/env python3
"""Share of flops behind clock gates and share of SLVT cells in a netlist or DEF."""

import argparse
import re
import sys

from netlist import Unreadable, drivers, read_design, read_lefs, spare_summary, split_spares

GATED_MIN_PCT = 90.0
SLVT_MAX_PCT = 28.0

FLOP = re.compile(r"^(ASYNC_)?S?DFF|^SDF")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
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
        if TIE.match(master):
            return "tie", name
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
    parser.add_argument("--max-slvt-cells", type=int,
                        help="most SLVT cells allowed, a count that the share alone would let grow with the design")
    options = parser.parse_args()

    masters, _ = read_lefs(options.lefs)
    design = read_design(options.design, options.top)
    driven = drivers(design, masters)

    # Clock gating
    # Spare flops have their clock pin on their own tie net. They count as ungated flops, and a
    # design flop whose clock comes from a tie cell is a fault.
    _, spares = split_spares(design.instances)
    spares = set(spares)
    flops = sorted(name for name, instance in design.instances.items() if FLOP.match(instance["master"]))
    if not flops:
        raise Unreadable(f"{options.design}: no flops found")
    spare_flops = [name for name in flops if name in spares]
    design_flops = [name for name in flops if name not in spares]
    ungated = {}
    tied = []
    for name in design_flops:
        clock = design.instances[name]["pins"].get("CLK")
        if clock is None:
            raise Unreadable(f"flop {name} has no clock connection")
        kind, source = clock_source(clock, driven, design)
        if kind in ("undriven", "loop"):
            raise Unreadable(f"clock of {name} cannot be traced ({kind} at {source})")
        if kind == "tie":
            tied.append(name)
        if kind != "gate":
            ungated.setdefault(f"{kind} {source}", []).append(name)
    gated = len(design_flops) - sum(len(names) for names in ungated.values())
    gated_pct = 100.0 * gated / len(flops)
    design_gated_pct = 100.0 * gated / len(design_flops) if design_flops else 0.0
    gates = [name for name, instance in design.instances.items() if CLOCK_GATE.match(instance["master"])]
    spare_gates = [name for name in gates if name in spares]
    print(f"{len(flops)} flops, {gated} behind {len(gates) - len(spare_gates)} clock gates")
    for source, names in sorted(ungated.items(), key=lambda item: -len(item[1]))[:8]:
        print(f"  ungated: {len(names):5d} flops clocked from {source}, for example {names[0]}")
    if spare_flops:
        print(f"  ungated: {len(spare_flops):5d} spare flops, never clocked, for example {spare_flops[0]}")
    if spares:
        print(f"{len(spares)} spare cells ({spare_summary(spares)}), whose {len(spare_gates)} clock gates are not counted")
    else:
        print("no spare cells")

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
    print(f"FIGURE gated_flop_pct_without_spares {design_gated_pct:.2f}")
    print(f"FIGURE spare_flops {len(spare_flops)}")
    print(f"FIGURE slvt_cell_pct {slvt_pct:.2f}")
    print(f"FIGURE slvt_cells {flavors.get('SL', 0)}")
    misses = []
    if gated_pct < GATED_MIN_PCT:
        misses.append(f"gated flops {gated_pct:.2f} % below {GATED_MIN_PCT:.0f} %, spare flops counted as ungated")
    if tied:
        misses.append(f"design flops clocked from a tie cell: {len(tied)} ({', '.join(tied[:5])})")
    if slvt_pct > SLVT_MAX_PCT:
        misses.append(f"SLVT cells {slvt_pct:.2f} % above {SLVT_MAX_PCT:.0f} %")
    if options.max_slvt_cells is not None and flavors.get("SL", 0) > options.max_slvt_cells:
        misses.append(f"SLVT cells {flavors.get('SL', 0)}, more than {options.max_slvt_cells}")
    for miss in misses:
        print(f"MISS {miss}")
    if not misses:
        print(f"PASS gated flops at least {GATED_MIN_PCT:.0f} %, SLVT cells at most {SLVT_MAX_PCT:.0f} %"
              + ("" if options.max_slvt_cells is None else f" and at most {options.max_slvt_cells}"))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, Unreadable, ValueError, KeyError, IndexError) as error:
        print(f"check_gating_vt: cannot judge: {type(error).__name__}: {error}")
        sys.exit(2)
