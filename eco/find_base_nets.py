#!/usr/bin/env python3
"""Finds the nets of the base netlist that carry the signals that a metal-only ECO case joins."""

import argparse
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

import netlist  # noqa: E402

SAMPLES = 2048
MASK = (1 << SAMPLES) - 1


# Cell functions from Liberty
def liberty_functions(paths):
    functions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    functions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if found and cell and pin:
                    functions[cell][pin] = found.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"value['\1']", text)
    return text.strip()


# Bit-parallel simulation of the combinational logic, with every register, macro output and input
# port taken as a free random variable
class Simulation:
    def __init__(self, design, functions, seed):
        self.design = design
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.registers = {}
        generator = random.Random(seed)
        gates = []
        for name, instance in design.instances.items():
            master = instance["master"]
            pins = instance["pins"]
            if master.startswith(("SDFH", "DFFHQN")):
                self.registers[register_name(name)] = biased_state(register_name(name), generator)
            elif master.startswith("TIELO"):
                self.values[pins["L"]] = 0
            elif master.startswith("TIEHI"):
                self.values[pins["H"]] = MASK
            elif master in functions and any(pin in pins for pin in functions[master]):
                outputs = {pin: compile(python_expression(text), master, "eval")
                           for pin, text in functions[master].items() if pin in pins}
                gates.append((name, pins, outputs))
            elif master.startswith(("fakeram", "fakeregfile", "ICG")):
                for pin, net in pins.items():
                    if re.match(r"(rd_out|rdata_out|GCLK)", pin):
                        self.values[net] = generator.getrandbits(SAMPLES)
        correlate(self.registers, generator)
        for name, instance in design.instances.items():
            if instance["master"].startswith(("SDFH", "DFFHQN")) and "QN" in instance["pins"]:
                self.values[instance["pins"]["QN"]] = ~self.registers[register_name(name)] & MASK
        for port, direction in design.ports.items():
            if direction == "INPUT":
                self.values[design.port_nets[port]] = generator.getrandbits(SAMPLES)
        self.evaluate(gates)

    def evaluate(self, gates):
        pending = gates
        while pending:
            waiting = []
            for name, pins, outputs in pending:
                inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
                if all(net in self.values for net in inputs.values()):
                    value = {pin: self.values[net] for pin, net in inputs.items()}
                    for pin, code in outputs.items():
                        self.values[pins[pin]] = eval(code) & MASK
                else:
                    waiting.append((name, pins, outputs))
            if len(waiting) == len(pending):
                raise netlist.Unreadable(f"{len(waiting)} gates have inputs that nothing drives, "
                                         f"for example {waiting[0][0]}")
            pending = waiting

    def register(self, name):
        if name not in self.registers:
            raise KeyError(f"no register {name} in the netlist")
        return self.registers[name]


# Samples are biased toward what makes the targets change: register addresses near the register
# map, stage valids mostly low, the resets and the request mostly in their running state, and
# accumulators near their limits, so that decodes, an empty pipeline and overflow each come up in a
# fair share of the samples.
ONE_IN_EIGHT = re.compile(r"^(.*_valid(\[\d+\])?|u_csr\.request_withdrawn)$")
SEVEN_IN_EIGHT = re.compile(r"^(u_core_reset\.stage2|u_csr\.u_request_sync\.stage2)$")
NEAR_LIMIT = re.compile(r"^g_bank\[\d\]\.u_bank\.(result|older|stored)_word\[(\d+)\]$")


def biased_state(name, generator):
    if ONE_IN_EIGHT.match(name):
        return generator.getrandbits(SAMPLES) & generator.getrandbits(SAMPLES) & generator.getrandbits(SAMPLES)
    if SEVEN_IN_EIGHT.match(name):
        return generator.getrandbits(SAMPLES) | generator.getrandbits(SAMPLES) | generator.getrandbits(SAMPLES)
    return generator.getrandbits(SAMPLES)


def correlate(registers, generator):
    low_address = generator.getrandbits(SAMPLES) | generator.getrandbits(SAMPLES) | generator.getrandbits(SAMPLES)
    for bit in range(3, 12):
        registers[f"u_csr.copy_address[{bit}]"] &= ~low_address & MASK
    words = {}
    for name in registers:
        found = NEAR_LIMIT.match(name)
        if found:
            words.setdefault(name.rsplit("[", 1)[0], []).append(int(found.group(2)))
    for word_name in words:
        for sign_bit in (23, 47):
            near = generator.getrandbits(SAMPLES) | generator.getrandbits(SAMPLES)
            sign = registers[f"{word_name}[{sign_bit}]"]
            for bit in range(sign_bit - 5, sign_bit):
                name = f"{word_name}[{bit}]"
                registers[name] = (registers[name] & ~near | ~sign & near) & MASK


def register_name(instance):
    return netlist.unescape(instance).split("$")[0]


# Signals that a case takes from base nets, as +name or -name inputs of its gates
def case_signals(path):
    signals = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "gate" and len(words) == 5:
                signals.update(reference[1:] for reference in words[3].split(",") if reference[:1] in "+-")
            elif words[0] != "move":
                raise netlist.Unreadable(f"{path}:{number}: not a gate or a move: {line.strip()}")
    return signals


# Targets, in the RTL's terms. A register's own output is a target under the register's name.
def bits(simulation, name, width):
    return [simulation.register(f"{name}[{bit}]") for bit in range(width)]


def word(values, sample):
    return sum(((value >> sample) & 1) << bit for bit, value in enumerate(values))


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def pack(per_sample):
    return sum(1 << sample for sample, bit in enumerate(per_sample) if bit)


def bank_targets(simulation, bank):
    prefix = f"g_bank[{bank}].u_bank"
    result = bits(simulation, f"{prefix}.result_word", 48)
    older = bits(simulation, f"{prefix}.older_word", 48)
    stored = bits(simulation, f"{prefix}.stored_word", 48)
    recent = simulation.register(f"{prefix}.select_recent")
    previous = simulation.register(f"{prefix}.select_older")
    kept = simulation.register(f"{prefix}.select_stored")
    addend = bits(simulation, "u_merge.addend_word", 39 * 8)[39 * bank:39 * bank + 38]
    targets = {}
    overflow = {"re": [], "im": []}
    above = {"re": [], "im": []}
    below = {"re": [], "im": []}
    tops = {(part, bit): [] for part in ("re", "im") for bit in (23, 24)}
    for sample in range(SAMPLES):
        base = ((word(result, sample) if (recent >> sample) & 1 else 0)
                | (word(older, sample) if (previous >> sample) & 1 else 0)
                | (word(stored, sample) if (kept >> sample) & 1 else 0))
        added = word(addend, sample)
        for part, low in (("re", 0), ("im", 24)):
            accumulator = signed((base >> low) & 0xFFFFFF, 24)
            contribution = signed((added >> (0 if part == "re" else 19)) & 0x7FFFF, 19)
            total = (accumulator + contribution) & 0x1FFFFFF
            overflow[part].append(((total >> 24) ^ (total >> 23)) & 1)
            above[part].append(int((total >> 23) & 3 == 1))
            below[part].append(int((total >> 23) & 3 == 2))
            for bit in (23, 24):
                tops[(part, bit)].append((total >> bit) & 1)
    valid = simulation.register(f"{prefix}.update_valid")
    for part in ("re", "im"):
        targets[f"{prefix}.overflow_{part}"] = pack(overflow[part])
        targets[f"{prefix}.overflow_{part}_high"] = pack(above[part])
        targets[f"{prefix}.overflow_{part}_low"] = pack(below[part])
        for bit in (23, 24):
            targets[f"{prefix}.sum_{part}[{bit}]"] = pack(tops[(part, bit)])
    targets[f"{prefix}.update_valid"] = valid
    reset = simulation.register("u_core_reset.stage2")
    targets[f"{prefix}.result_valid_next"] = valid & reset
    targets[f"{prefix}.clip"] = valid & (targets[f"{prefix}.overflow_re"] | targets[f"{prefix}.overflow_im"])
    return targets


def output_targets(simulation, lane):
    prefix = f"u_output.g_lane[{lane}]"
    bank = f"g_bank[{lane}].u_bank"
    result = bits(simulation, f"{bank}.result_word", 48)
    targets = {}
    clipped = {}
    for part, low in (("re", 0), ("im", 24)):
        select = bits(simulation, f"{prefix}.shift_{part}", 8)
        high = []
        low_clip = []
        rounds = []
        maxima = []
        upper_ones = []
        onto_minimum = []
        low_exact = []
        quotient_bits = {}
        for sample in range(SAMPLES):
            value = (word(result, sample) >> low) & 0xFFFFFF
            signed_value = signed(value, 24)
            one_hot = word(select, sample)
            quotient = 0
            round_up = 0
            for amount in range(8):
                if (one_hot >> amount) & 1:
                    quotient |= (signed_value >> amount) & 0xFFFFFF
                    if amount:
                        round_up |= (value >> (amount - 1)) & 1
            sign = (quotient >> 23) & 1
            fits = ((quotient >> 15) & 0x1FF) in (0, 0x1FF) and ((quotient >> 15) & 0x1FF) == (0x1FF if sign else 0)
            at_maximum = (quotient & 0xFFFF) == 0x7FFF
            high.append(int(not sign and (not fits or (at_maximum and round_up))))
            low_clip.append(int(sign and not fits))
            rounds.append(round_up)
            maxima.append(int(at_maximum))
            upper_ones.append(int((quotient >> 16) == 0xFF))
            onto_minimum.append(int(quotient == 0xFF7FFF and round_up))
            for bit in range(15, 24):
                quotient_bits.setdefault(bit, []).append((quotient >> bit) & 1)
            low_exact.append(int(sign and not fits and not (quotient == 0xFF7FFF and round_up)))
        targets[f"{prefix}.u_round_{part}.too_high"] = pack(high)
        targets[f"{prefix}.u_round_{part}.too_low"] = pack(low_clip)
        targets[f"{prefix}.u_round_{part}.round_up"] = pack(rounds)
        for bit, values in quotient_bits.items():
            targets[f"{prefix}.u_round_{part}.quotient[{bit}]"] = pack(values)
        targets[f"{prefix}.u_round_{part}.at_maximum"] = pack(maxima)
        targets[f"{prefix}.u_round_{part}.upper_ones"] = pack(upper_ones)
        targets[f"{prefix}.u_round_{part}.onto_minimum"] = pack(onto_minimum)
        targets[f"{prefix}.u_round_{part}.below_minimum"] = pack(low_exact)
        targets[f"{prefix}.u_round_{part}.at_maximum_round_up"] = pack(maxima) & pack(rounds)
        clipped[part] = pack(high) | pack(low_clip)
        targets[f"{prefix}.clipped_{part}"] = clipped[part]
    emit = simulation.register(f"{bank}.result_valid") & simulation.register(f"{bank}.result_final")
    reset = simulation.register("u_core_reset.stage2")
    targets[f"u_output.emit[{lane}]"] = emit
    targets[f"u_output.out_valid_next[{lane}]"] = emit & reset
    targets[f"u_output.lane_clipped[{lane}]"] = clipped["re"] | clipped["im"]
    targets[f"u_output.sent_clipped[{lane}]"] = emit & (clipped["re"] | clipped["im"])
    return targets


def csr_targets(simulation):
    address = bits(simulation, "u_csr.copy_address", 12)
    write = simulation.register("u_csr.copy_write")
    state = bits(simulation, "u_csr.serve_state", 2)

    def address_is(value):
        match = MASK
        for bit, signal in enumerate(address):
            match &= signal if (value >> bit) & 1 else ~signal & MASK
        return match

    decode = ~state[1] & state[0] & MASK
    status = address_is(1)
    info = address_is(5)
    data = bits(simulation, "u_csr.copy_data", 32)
    targets = {
        "u_csr.address_status": status,
        "u_csr.address_info": info,
        "u_csr.decode": decode,
        "u_csr.status_write": decode & write & status,
        "u_csr.status_read": status & ~write & MASK,
        "u_csr.info_read": info & ~write & MASK,
        "u_csr.clear_acc": decode & write & status & data[12],
        "u_csr.clear_out": decode & write & status & data[13],
        "u_csr.copy_write": write,
        "rst_n": simulation.register("u_core_reset.stage2"),
    }

    # Partial decodes that the read select may hold, in case INFO has no decode of its own
    upper = MASK
    for bit in range(3, 12):
        upper &= ~address[bit] & MASK
    targets["u_csr.address_upper_zero"] = upper
    up_to_8 = MASK
    for bit in range(4, 12):
        up_to_8 &= ~address[bit] & MASK
    targets["u_csr.address_below_16_no_a3_odd"] = up_to_8 & ~(address[3] & (address[0] | address[2])) & MASK
    for low_bits in range(8):
        match = upper
        for bit in range(3):
            match &= address[bit] if (low_bits >> bit) & 1 else ~address[bit] & MASK
        targets[f"u_csr.address_low_{low_bits}"] = match
    for pair in [(4, 5), (5, 7), (1, 5), (0, 5), (5, 6), (2, 5), (3, 5)]:
        match = 0
        for low_bits in pair:
            match |= targets[f"u_csr.address_low_{low_bits}"]
        targets[f"u_csr.address_low_{pair[0]}_or_{pair[1]}"] = match
    for bits_known, name in [((0, 2), "a0_a2"), ((0,), "a0"), ((2,), "a2")]:
        match = upper
        for bit in bits_known:
            match &= address[bit]
        targets[f"u_csr.address_upper_zero_{name}"] = match
        targets[f"u_csr.address_upper_zero_{name}_read"] = match & ~write & MASK

    # Acknowledge load, from the stage valids that make the pipeline busy
    busy = 0
    for name in ["u_input.beat_valid", "u_taps.tap_valid", "u_kernel.operand_valid", "u_kernel.partial_valid",
                 "u_kernel.product_valid", "u_merge.sum_valid"]:
        busy |= simulation.register(name)
    for index in range(8):
        busy |= simulation.register(f"u_position.bank_read_valid[{index}]")
        busy |= simulation.register(f"u_output.out_valid[{index}]")
        for stage in ("lookup_valid", "update_valid", "result_valid"):
            busy |= simulation.register(f"g_bank[{index}].u_bank.{stage}")
    table = address[11] & ~address[10] & MASK
    engine_busy = simulation.register("u_csr.ctrl_enable") | busy
    table_start = decode & table & ~engine_busy & MASK
    table_finish = state[1] & ~state[0] & simulation.register("u_taps.access_done") & MASK
    serve_done = (decode & ~table_start & MASK) | table_finish
    load = (targets["rst_n"] & simulation.register("u_csr.u_request_sync.stage2")
            & ~simulation.register("u_csr.request_withdrawn") & serve_done & MASK)
    targets["u_csr.pipe_empty"] = ~busy & MASK
    targets["u_csr.acknowledge_load"] = load
    targets["u_csr.status_load"] = load & targets["u_csr.status_read"]
    targets["u_csr.info_load"] = load & targets["u_csr.info_read"]
    for flag, bit in (("acc", 12), ("out", 13)):
        targets[f"u_csr.set_or_keep_{flag}"] = ~targets[f"u_csr.clear_{flag}"] & MASK
    return targets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", default="tests/cases/rehearsal.case", help="the case whose signals are looked for")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    wanted = case_signals(args.case)
    header = (f"# Generated by eco/find_base_nets.py from {args.netlist} for {args.case}, {SAMPLES} random samples "
              f"for each of the seeds {args.seeds}\n# target polarity net loads driver place\n")
    if not wanted:
        with open(args.report, "w") as report:
            report.write(header)
        print(f"{args.case} takes no signal from a base net; see {args.report}")
        return

    design = netlist.read_verilog(args.netlist)
    places = {}
    if args.def_file:
        placed = netlist.read_def(args.def_file, with_nets=False)
        places = {name: instance["place"] for name, instance in placed.instances.items()}
    functions = liberty_functions(args.liberty)

    # A net matches a target when it equals it, or its complement, in every sample of every seed
    values = {}
    targets = {}
    for seed in args.seeds:
        simulation = Simulation(design, functions, seed)
        for net, value in simulation.values.items():
            values.setdefault(net, []).append(value)
        found = {}
        for bank in range(8):
            found.update(bank_targets(simulation, bank))
        for lane in range(8):
            found.update(output_targets(simulation, lane))
        found.update(csr_targets(simulation))
        for name in wanted - set(found):
            if name in simulation.registers:
                found[name] = simulation.registers[name]
        unknown = sorted(wanted - set(found))
        if unknown:
            raise SystemExit(f"find_base_nets: {args.case} takes signals that are neither registers nor modelled "
                             f"here: {', '.join(unknown[:5])}")
        for target, value in found.items():
            if target in wanted:
                targets.setdefault(target, []).append(value)
    values = {net: tuple(signature) for net, signature in values.items() if len(signature) == len(args.seeds)}
    targets = {target: tuple(signature) for target, signature in targets.items()}

    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)
    members = design.nets()
    missing = 0
    with open(args.report, "w") as report:
        report.write(header)
        for target, value in targets.items():
            inverse = tuple(~part & MASK for part in value)
            found = [("+", net) for net in by_value.get(value, [])]
            found += [("-", net) for net in by_value.get(inverse, [])]
            if not found:
                missing += 1
                ones = sum(bin(part).count("1") for part in value)
                report.write(f"{target} none ({ones} of {SAMPLES * len(value)} samples high)\n")
            for polarity, net in found:
                pins = members.get(net, [])
                driver = [f"{name}/{pin}" for name, pin in pins
                          if pin in functions.get(design.instances[name]["master"], {}) or pin == "QN"]
                place = places.get(netlist.unescape(driver[0].split("/")[0])) if driver else None
                report.write(f"{target} {polarity} {net} {len(pins) - len(driver)} "
                             f"{driver[0] if driver else '-'} {place}\n")
    print(f"{len(targets)} targets, {missing} without a net; see {args.report}")


if __name__ == "__main__":
    main()
