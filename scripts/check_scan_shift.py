#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

from netlist import Unreadable, drivers, read_changes, read_lefs, read_verilog, split_spares, unescape, used_spares

BENCH = "tests/scan_shift_tb.sv"
TOP = "scan_shift_tb"
CHAINS = 16
BUFFER = re.compile(r"^(BUF|INV|HB\d)")
FLOP = re.compile(r"^(ASYNC_)?S?DFF|^SDF")


# The stitching step writes one flop a line, as chain, position, instance and clock.
def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                raise Unreadable(f"{path}:{number}: not 'chain position instance clock': {line.strip()}")
            chains.setdefault(int(words[0]), []).append((int(words[1]), unescape(words[2])))
    if sorted(chains) != list(range(CHAINS)):
        raise Unreadable(f"{path}: chains {sorted(chains)}, wanted 0 to {CHAINS - 1}")
    for chain, members in chains.items():
        members.sort()
        if [position for position, _ in members] != list(range(len(members))):
            raise Unreadable(f"{path}: chain {chain} has gaps or repeats in its positions")
        chains[chain] = [name for _, name in members]
    return chains


def inverters_before(net, design, driven):
    """Inverters between a net and the flop or port that drives it through buffers."""
    count = 0
    for _ in range(64):
        source = driven.get(net)
        if source is None or source[0] == "port":
            return count
        master = design.instances[source[0]]["master"]
        if not BUFFER.match(master):
            return count
        count += master.startswith("INV")
        net = design.instances[source[0]]["pins"].get("A")
    return count


def polarity(chains, design, masters):
    """Each SDFH flop inverts once through QN, and any inverter on a link once more."""
    driven = drivers(design, masters)
    inversions = {}
    for chain, members in chains.items():
        count = len(members)
        for name in members:
            if name not in design.instances:
                raise Unreadable(f"chain {chain}: {name} is not in the netlist")
            count += inverters_before(design.instances[name]["pins"].get("SI"), design, driven)
        count += inverters_before(design.port_nets.get(f"scan_out[{chain}]"), design, driven)
        inversions[chain] = count
    return inversions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", required=True, help="command that takes -f FILELIST, --top MODULE and plusargs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the stitching step or of a metal-only ECO")
    parser.add_argument("--changes", help="change list of a metal-only ECO, whose spares are design flops")
    parser.add_argument("--work", required=True, help="folder for the generated files and the log")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell models, read as libraries")
    parser.add_argument("--macros", nargs="*", default=[], help="macro models")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    options = parser.parse_args()

    chains = read_chains(options.chains)
    changes = read_changes(options.changes) if options.changes else None
    masters, _ = read_lefs(options.lef)
    design = read_verilog(options.netlist)
    inversions = polarity(chains, design, masters)

    # Every design flop in a chain, and no free spare flop, since spares are placed after stitching.
    # A spare flop that the change list uses is a design flop, spliced into a chain by metal.
    chained = {name for members in chains.values() for name in members}
    flops = {name for name, instance in design.instances.items() if FLOP.match(instance["master"])}
    _, spare_flops = split_spares(flops)
    used = set()
    if changes:
        spares, _ = used_spares(changes)
        absent = [name for name in spares if name not in design.instances]
        if absent:
            raise Unreadable(f"{options.changes} uses spares that {options.netlist} lacks: {', '.join(absent[:5])}")
        used = set(spares) & flops
    free_flops = [name for name in spare_flops if name not in used]
    unchained = sorted(flops - chained - set(free_flops))
    spares_chained = sorted(chained & set(free_flops))
    print(f"{len(flops)} flops, {len(chained)} of them in {CHAINS} chains, {len(spare_flops)} spare flops"
          + (f" ({spare_flops[0]} to {spare_flops[-1]})" if spare_flops else ""))
    print(f"FIGURE spare_flops {len(spare_flops)}")
    if options.changes:
        print(f"{len(used)} spare flops in use by {options.changes}" + (f": {', '.join(sorted(used))}" if used else ""))
        print(f"FIGURE spare_flops_used {len(used)}")
    misses = []
    if unchained:
        misses.append(f"design flops in no chain: {len(unchained)} ({', '.join(unchained[:5])})")
    if spares_chained:
        unused = "unused " if options.changes else ""
        misses.append(f"{unused}spare flops in a chain: {len(spares_chained)} ({', '.join(spares_chained[:5])})")

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    chain_file = work / "chains.hex"
    with open(chain_file, "w") as handle:
        handle.write(f"// Generated by scripts/check_scan_shift.py from {options.chains}\n")
        for chain in range(CHAINS):
            handle.write(f"{len(chains[chain]) | (inversions[chain] % 2) << 16:08x}\n")
    file_list = work / "files.f"
    with open(file_list, "w") as handle:
        handle.write("// Generated by scripts/check_scan_shift.py\n")
        handle.writelines(f"-v {cells}\n" for cells in options.cells)
        handle.writelines(f"{macro}\n" for macro in options.macros)
        handle.write(f"{options.netlist}\n{BENCH}\n")

    log = work / "simulation.log"
    command = shlex.split(options.simulator) + ["-f", str(file_list), "--top", TOP, f"+chains={chain_file}"]
    print(" ".join(command))
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        raise Unreadable(f"the simulation ran past {options.timeout} s (see {log})")
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("chain ") or "FIGURE" in line:
            print(line)
    figure = re.search(r"^FIGURE scan_chains_flushed (\d+)$", text, re.M)
    if figure is None:
        raise Unreadable(f"the simulation printed no figure, exit status {status} (see {log})")
    flushed = int(figure.group(1))
    if flushed != CHAINS or status != 0 or "SHIFT PASS" not in text:
        misses.append(f"{CHAINS - flushed} of {CHAINS} chains fail to shift the pattern (exit status {status}, see {log})")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        return 1
    print(f"PASS every one of {CHAINS} chains shifts the pattern through, and every design flop is in one"
          + (f", {len(used)} used spare flops among them" if options.changes else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, Unreadable, ValueError, KeyError) as error:
        print(f"check_scan_shift: cannot judge: {type(error).__name__}: {error}")
        sys.exit(2)
