"""Readers of LEF, DEF and flat structural Verilog for the checks."""

import re


class Unreadable(Exception):
    pass


class Design:
    """Instances with their masters and pin nets, ports with their directions."""

    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        self.port_nets = {}
        self.die = None
        self.rows = []
        self.units = None

    def resolve(self, net):
        """The net that an assign joins this one to."""
        for _ in range(64):
            if net not in self.aliases:
                return net
            net = self.aliases[net]
        raise Unreadable(f"assign loop at {net}")

    def nets(self):
        members = {}
        for name, instance in self.instances.items():
            for pin, net in instance["pins"].items():
                members.setdefault(net, []).append((name, pin))
        return members


# Names are kept without escapes, so that a DEF's u_x\[0\] and a netlist's \u_x[0] are one
# instance, and a bus bit in_re[3] is one net in both.
def unescape(name):
    return name.replace("\\", "")


# Spare cells
# Spares are found by name alone: spare_<cluster>_<type>_<n>, with the cluster a region word and an
# index (kernel3, northbanks1), and each input of a spare on the net <spare>_tie of its own tie cell.

SPARE_CLUSTERS = ("input", "kernel", "regport", "merge", "northbanks", "southbanks", "output", "eqnorth", "eqsouth")
SPARE_TYPES = ("sdfh", "icg", "nand2", "nor2", "inv", "aoi22", "oai22", "ao21", "oa21", "xor2", "buf", "tie")
SPARE = re.compile(rf"^spare_((?:{'|'.join(SPARE_CLUSTERS)})\d+)_({'|'.join(SPARE_TYPES)})_(\d+)$")


def spare_type(name):
    """The type word of a spare's name (sdfh, icg, tie and so on), or None for a design cell."""
    name = unescape(name)
    if not name.startswith("spare_"):
        return None
    match = SPARE.match(name)
    if match is None:
        raise Unreadable(f"{name} is named as a spare but not as spare_<cluster>_<type>_<n>")
    return match.group(2)


def split_spares(names):
    """Design cells and spares, each as a sorted list of the names given."""
    design, spares = [], []
    for name in names:
        (spares if spare_type(name) else design).append(name)
    return sorted(design), sorted(spares)


def spare_summary(names):
    """Count of spares by type, as one line of text."""
    counts = {}
    for name in names:
        kind = spare_type(name)
        counts[kind] = counts.get(kind, 0) + 1
    return ", ".join(f"{counts[kind]} {kind}" for kind in SPARE_TYPES if kind in counts) or "none"


# Change lists
# A metal-only ECO names one connection a line, as INSTANCE PIN NET IMPLEMENTS, and '#' starts a
# comment. A spare named there is in use and is a design cell from then on. A tie cell may be named
# too, when a freed one drives a constant.

def read_changes(path):
    """Connections of a change list, as (instance, pin, net, signal) in file order."""
    changes = []
    joined = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 4:
                raise Unreadable(f"{path}:{number}: not 'instance pin net implements': {line.strip()}")
            instance, pin, net, signal = unescape(words[0]), unescape(words[1]), unescape(words[2]), words[3]
            if joined.setdefault((instance, pin), net) != net:
                raise Unreadable(f"{path}:{number}: {instance}/{pin} joins {joined[(instance, pin)]} and {net}")
            changes.append((instance, pin, net, signal))
    if not changes:
        raise Unreadable(f"{path}: no connections")
    return changes


def used_spares(changes):
    """Spares and tie cells that a change list names, each as a sorted list."""
    names = {instance for instance, _, _, _ in changes if spare_type(instance)}
    return sorted(name for name in names if spare_type(name) != "tie"), \
        sorted(name for name in names if spare_type(name) == "tie")


# LEF

def read_lefs(paths):
    """Masters by name: class, size in um and pin directions; sites by name: size."""
    masters, sites = {}, {}
    for path in paths:
        macro = pin = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "size": None, "pins": {}}
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "CLASS" and macro and pin is None:
                    masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and macro and pin is None:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    masters[macro]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None
    if not masters:
        raise Unreadable(f"no MACRO in the LEF files {paths}")
    return masters, sites


# DEF

def def_statements(handle, section):
    """Statements of a DEF section, each joined onto one line, read as the file streams by."""
    statement = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            return
        statement.extend(words)
        if words[-1] == ";":
            yield statement
            statement = []
    raise Unreadable(f"DEF section {section} has no end")


def read_def(path, with_nets=True):
    design = Design()
    seen = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design.units = float(words[3])
            elif keyword == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                design.die = [n / design.units for n in numbers]
            elif keyword == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design.rows.append((words[2], x / design.units, y / design.units,
                                    (x + count * step) / design.units))
            elif keyword == "COMPONENTS":
                seen.add(keyword)
                for statement in def_statements(handle, keyword):
                    name, master = unescape(statement[1]), statement[2]
                    place = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER"):
                            place = (float(statement[index + 2]) / design.units,
                                     float(statement[index + 3]) / design.units, statement[index + 5])
                    design.instances[name] = {"master": master, "pins": {}, "place": place}
            elif keyword == "PINS":
                seen.add(keyword)
                for statement in def_statements(handle, keyword):
                    name = unescape(statement[1])
                    direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else None
                    use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                    if use not in ("POWER", "GROUND"):
                        design.ports[name] = direction
            elif keyword == "NETS" and with_nets:
                seen.add(keyword)
                for statement in def_statements(handle, keyword):
                    net = unescape(statement[1])
                    # connections come before the first '+', routing points after it
                    end = statement.index("+") if "+" in statement else len(statement) - 1
                    words = statement[2:end]
                    for index in range(0, len(words), 4):
                        group = words[index:index + 4]
                        if len(group) != 4 or group[0] != "(" or group[3] != ")":
                            raise Unreadable(f"{path}: net {net}: connection not understood: {' '.join(words)}")
                        instance, pin = unescape(group[1]), unescape(group[2])
                        if instance == "PIN":
                            design.port_nets[unescape(pin)] = net
                            continue
                        if instance not in design.instances:
                            raise Unreadable(f"{path}: net {net} names an unknown instance {instance}")
                        design.instances[instance]["pins"][pin] = net
    wanted = {"COMPONENTS", "PINS"} | ({"NETS"} if with_nets else set())
    if design.units is None or design.die is None or wanted - seen:
        raise Unreadable(f"{path}: no {', '.join(sorted(wanted - seen)) or 'UNITS or DIEAREA'} section")
    return design


# Frozen outline

START_UTILIZATION_TOLERANCE = 2.0


def add_outline_options(parser):
    """The release's frozen outline, which make passes from the project's outline settings."""
    group = parser.add_argument_group("frozen outline of the release")
    group.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                       help="die in um, at the origin")
    group.add_argument("--core", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                       help="core in um, centred in the die")
    group.add_argument("--start-utilization", type=float, required=True, metavar="PERCENT",
                       help=f"cells and macros over the core at the floorplan, within "
                            f"{START_UTILIZATION_TOLERANCE:g} points")
    group.add_argument("--core-ratio", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"),
                       help="window of the core's width over its height")


def judge_outline(options, die, core, units, start_pct):
    """Die, core, starting utilization and core ratio against the frozen outline, as (ok, text)
    pairs. Boxes are (x0, y0, x1, y1) in um, and the die and core are compared on the DEF's grid."""
    def grid(box):
        return tuple(round(value * units) for value in box)

    def size(box):
        return f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um"

    width, height = options.die
    core_width, core_height = options.core
    margin_x, margin_y = (width - core_width) / 2, (height - core_height) / 2
    frozen_die = (0.0, 0.0, width, height)
    frozen_core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    low, high = options.core_ratio
    return [
        (grid(die) == grid(frozen_die),
         f"die {size(die)} at ({die[0]:.3f}, {die[1]:.3f}), frozen {size(frozen_die)} at the origin"),
        (grid(core) == grid(frozen_core),
         f"core {size(core)} at ({core[0]:.3f}, {core[1]:.3f}), frozen {size(frozen_core)} "
         f"at ({margin_x:.3f}, {margin_y:.3f})"),
        (abs(start_pct - options.start_utilization) <= START_UTILIZATION_TOLERANCE,
         f"utilization at the floorplan {start_pct:.2f} %, frozen {options.start_utilization:g} "
         f"+- {START_UTILIZATION_TOLERANCE:g} %"),
        (low <= ratio <= high,
         f"core ratio {ratio:.3f} (east-west over north-south), frozen {low:g} to {high:g}"),
    ]


# Verilog

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)\s
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<integer>\d+)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise Unreadable(f"unexpected character {match.group()!r}")
        if kind == "escaped":
            yield "name", match.group("escaped")
        elif kind == "word":
            yield "name", match.group()
        else:
            yield kind, match.group()


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else ("end", "")

    def take(self, value=None):
        kind, text = self.peek()
        if kind == "end" or (value is not None and text != value):
            raise Unreadable(f"expected {value or 'more text'}, found {text or 'the end'} at token {self.position}")
        self.position += 1
        return text

    def skip_to(self, value):
        while self.take() != value:
            pass

    def net(self):
        """A scalar, a bus bit or a constant; part selects and concatenations are refused."""
        kind, text = self.peek()
        if kind == "number":
            self.take()
            value = text.split("'")[1][1:].replace("_", "")
            if len(value) != 1 or value not in "01":
                raise Unreadable(f"constant {text} wider than one bit")
            return f"1'b{value}"
        if text == "{":
            raise Unreadable("concatenation in a connection")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take()
            if self.peek()[1] == ":":
                raise Unreadable(f"part select of {name}")
            self.take("]")
            name = f"{name}[{bit}]"
        return name


def read_verilog(path, top=None):
    """The top module of a flat netlist: instances with their pin nets, and the ports."""
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek()[0] != "end":
        parser.take("module")
        name = parser.take()
        design = Design()
        widths = {}
        aliases = {}
        parser.skip_to(";")
        while parser.peek()[1] != "endmodule":
            keyword = parser.take()
            if keyword in ("input", "output", "inout", "wire"):
                bits = None
                if parser.peek()[1] == "[":
                    parser.take("[")
                    high = int(parser.take())
                    parser.take(":")
                    low = int(parser.take())
                    parser.take("]")
                    bits = range(min(high, low), max(high, low) + 1)
                while True:
                    signal = parser.take()
                    if keyword != "wire":
                        names = [f"{signal}[{bit}]" for bit in bits] if bits is not None else [signal]
                        for port in names:
                            design.ports[port] = keyword.upper()
                    widths[signal] = bits
                    if parser.take() == ";":
                        break
            elif keyword == "assign":
                target = parser.net()
                parser.take("=")
                source = parser.net()
                parser.take(";")
                aliases[target] = source
            else:
                instance = parser.take()
                pins = {}
                parser.take("(")
                while parser.peek()[1] != ")":
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    if parser.peek()[1] == "{":
                        # a bus pin, most significant bit first
                        parser.take("{")
                        bits = [parser.net()]
                        while parser.take() == ",":
                            bits.append(parser.net())
                        for index, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                    elif parser.peek()[1] != ")":
                        pins[pin] = parser.net()
                    parser.take(")")
                    if parser.peek()[1] == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                design.instances[instance] = {"master": keyword, "pins": pins, "place": None}
        parser.take("endmodule")
        design.aliases = aliases
        modules[name] = design
    if not modules:
        raise Unreadable(f"{path}: no module")
    if top is None:
        instantiated = {i["master"] for d in modules.values() for i in d.instances.values()}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise Unreadable(f"{path}: cannot tell the top module among {tops}")
        top = tops[0]
    if top not in modules:
        raise Unreadable(f"{path}: no module {top}")
    design = modules[top]
    instantiated = {i["master"] for i in design.instances.values()}
    if instantiated & set(modules):
        raise Unreadable(f"{path}: {top} is not flat, it instantiates {sorted(instantiated & set(modules))[:3]}")

    # An assign joins two nets, so every pin on the target moves to its source
    if design.aliases:
        for instance in design.instances.values():
            instance["pins"] = {pin: design.resolve(net) for pin, net in instance["pins"].items()}
    design.port_nets = {port: design.resolve(port) for port in design.ports}
    return design


def read_design(path, top=None):
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".v"):
        return read_verilog(path, top)
    raise Unreadable(f"{path}: neither a DEF nor a Verilog netlist")


def drivers(design, masters):
    """The driver of every net: an input port, or an instance and its output pin."""
    driven = {}
    for port, direction in design.ports.items():
        if direction == "INPUT" and port in design.port_nets:
            driven[design.port_nets[port]] = ("port", port)
    for name, instance in design.instances.items():
        master = masters.get(instance["master"])
        if master is None:
            raise Unreadable(f"no LEF for {instance['master']} of {name}")
        for pin, net in instance["pins"].items():
            direction = master["pins"].get(pin)
            if direction is None:
                raise Unreadable(f"{instance['master']} has no pin {pin} in its LEF ({name})")
            if direction == "OUTPUT":
                if net in driven:
                    raise Unreadable(f"net {net} has two drivers: {driven[net]} and {name}/{pin}")
                driven[net] = (name, pin)
    return driven
