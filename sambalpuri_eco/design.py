import fnmatch
import re
from dataclasses import dataclass, field
from pathlib import Path

from .errors import InputError, ToolError

PORT = "PIN"
STANDARD_CLASSES = {"CORE", "CORE_FEEDTHRU", "CORE_TIEHIGH", "CORE_TIELOW"}
FILL_CLASSES = {"CORE_SPACER"}
SIGNAL_TYPES = {"SIGNAL", "CLOCK"}
DUMP_KEYS = ("top", "dbu_per_micron", "site", "rows", "masters", "instances", "nets", "digest")


@dataclass
class Instance:
    name: str
    master: str
    origin: tuple
    orient: str
    status: str
    dont_touch: bool
    bbox: tuple
    halo: tuple | None
    is_macro: bool
    is_fill: bool
    master_class: str = "CORE"

    @property
    def placed(self):
        return self.status in ("PLACED", "FIRM", "LOCKED", "FIXED")


@dataclass
class Net:
    name: str
    type: str
    dont_touch: bool
    pins: list
    routed: bool
    wire_length: int
    special: bool = False

    @property
    def ports(self):
        return [name for owner, name in self.pins if owner == PORT]


@dataclass
class Design:
    top: str
    dbu: int
    die: tuple
    core: tuple
    site: dict
    rows: list
    masters: dict
    instances: dict
    nets: dict
    blockages: list
    gcells: dict
    digest: str
    ports: dict = field(default_factory=dict)
    pin_nets: dict = field(default_factory=dict)
    clock_pins: set = field(default_factory=set)
    clock_nets: set | None = None
    library: object = None
    macro_pins: dict = field(default_factory=dict)

    @classmethod
    def from_dump(cls, dump, library=None):
        missing = [key for key in DUMP_KEYS if key not in dump]
        if missing:
            raise ToolError(f"design dump has no '{missing[0]}'")
        masters = dump["masters"]
        instances = {}
        for name, entry in dump["instances"].items():
            master = entry["master"]
            if master not in masters:
                raise ToolError(f"design dump: instance {name} has master {master}, which the dump does not list")
            master_class = masters[master].get("class", "CORE")
            halo = entry.get("halo")
            instances[name] = Instance(
                name=name,
                master=master,
                origin=tuple(entry["origin"]),
                orient=entry.get("orient", "R0"),
                status=entry.get("status", "PLACED"),
                dont_touch=bool(entry.get("dont_touch", False)),
                bbox=tuple(entry["bbox"]),
                halo=tuple(halo) if halo else None,
                is_macro=master_class.startswith("BLOCK"),
                is_fill=master_class in FILL_CLASSES,
                master_class=master_class,
            )
        nets = {}
        pin_nets = {}
        for name, entry in dump["nets"].items():
            pins = [tuple(pin) for pin in entry.get("pins", [])]
            for owner, pin in pins:
                if owner != PORT and owner not in instances:
                    raise ToolError(f"design dump: net {name} names instance {owner}, which the dump does not list")
                pin_nets[(owner, pin)] = name
            nets[name] = Net(
                name=name,
                type=entry.get("type", "SIGNAL"),
                dont_touch=bool(entry.get("dont_touch", False)),
                pins=pins,
                routed=bool(entry.get("routed", False)),
                wire_length=int(entry.get("wire_length", 0)),
                special=bool(entry.get("special", False)),
            )
        design = cls(
            top=dump["top"],
            dbu=int(dump["dbu_per_micron"]),
            die=tuple(dump.get("die", ())),
            core=tuple(dump.get("core", ())),
            site=dump["site"],
            rows=dump["rows"],
            masters=masters,
            instances=instances,
            nets=nets,
            blockages=dump.get("blockages", []),
            gcells=dump.get("gcells", {}),
            digest=dump["digest"],
            pin_nets=pin_nets,
        )
        design.ports = dump.get("ports") or design.infer_ports()
        design.macro_pins = {(instance, pin): tuple(point) for instance, pins in dump.get("macro_pins", {}).items()
                             for pin, point in pins.items()}
        if library is not None:
            design.use_library(library)
        return design

    # CONNECTIVITY

    def pin_direction(self, instance, pin):
        master = self.masters[self.instances[instance].master]
        entry = master.get("pins", {}).get(pin)
        return entry.get("direction", "INPUT") if entry else None

    def pin_use(self, instance, pin):
        master = self.masters[self.instances[instance].master]
        entry = master.get("pins", {}).get(pin)
        return entry.get("use", "SIGNAL") if entry else None

    def infer_ports(self):
        # Without port directions in the dump, a port on a net that a cell drives is an output.
        ports = {}
        for net in self.nets.values():
            driven = any(owner != PORT and self.pin_direction(owner, pin) == "OUTPUT" for owner, pin in net.pins)
            for name in net.ports:
                ports[name] = "OUTPUT" if driven else "INPUT"
        return ports

    def net_of(self, instance, pin):
        return self.pin_nets.get((instance, pin))

    def physical_loads(self, net):
        loads = []
        for owner, pin in self.nets[net].pins:
            if owner == PORT:
                if self.ports.get(pin, "INPUT") == "OUTPUT":
                    loads.append(pin)
            elif self.pin_direction(owner, pin) == "INPUT":
                loads.append(f"{owner}/{pin}")
        return loads

    def driver(self, net):
        for owner, pin in self.nets[net].pins:
            if owner == PORT:
                if self.ports.get(pin, "INPUT") == "INPUT":
                    return pin
            elif self.pin_direction(owner, pin) == "OUTPUT":
                return f"{owner}/{pin}"
        return None

    def split_pin(self, text):
        if text in self.ports and "/" not in text:
            return PORT, text
        owner, _, pin = text.rpartition("/")
        return owner, pin

    # CLOCKS

    def use_library(self, library):
        self.library = library
        self.clock_pins = set()
        for name, master in self.masters.items():
            cell = library.cells.get(name)
            if cell is None:
                continue
            for pin in master.get("pins", {}):
                if pin in cell.pins and cell.pins[pin].clock:
                    self.clock_pins.add((name, pin))
        self.clock_nets = None

    def single_arc(self, instance):
        pins = self.masters[self.instances[instance].master].get("pins", {})
        signal = {name: entry for name, entry in pins.items() if entry.get("use", "SIGNAL") in ("SIGNAL", "CLOCK")}
        inputs = [name for name, entry in signal.items() if entry.get("direction") == "INPUT"]
        outputs = [name for name, entry in signal.items() if entry.get("direction") == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None

    def find_clock_nets(self):
        found = {net.name for net in self.nets.values() if net.type == "CLOCK"}
        for net in self.nets.values():
            for owner, pin in net.pins:
                if owner == PORT:
                    continue
                master = self.instances[owner].master
                if (master, pin) in self.clock_pins or self.pin_use(owner, pin) == "CLOCK":
                    found.add(net.name)
                    break

        # trace back through buffers and inverters
        pending = list(found)
        while pending:
            net = pending.pop()
            source = self.driver(net)
            if source is None or "/" not in source:
                continue
            owner, _ = self.split_pin(source)
            arc = self.single_arc(owner)
            if arc is None:
                continue
            upstream = self.net_of(owner, arc[0])
            if upstream and upstream not in found:
                found.add(upstream)
                pending.append(upstream)
        return found

    def is_clock_net(self, net):
        if self.clock_nets is None:
            self.clock_nets = self.find_clock_nets()
        return net in self.clock_nets

    # AREA AND STATE

    def cell_area_um2(self):
        total = 0.0
        for instance in self.instances.values():
            if instance.master_class in STANDARD_CLASSES:
                total += float(self.masters[instance.master].get("area_um2", 0.0))
        return total

    def unrouted_nets(self):
        unrouted = []
        for net in self.nets.values():
            if net.special or net.type not in SIGNAL_TYPES or net.routed:
                continue
            if len(net.pins) >= 2:
                unrouted.append(net.name)
        return sorted(unrouted)

    def apply_dont_touch(self, cells=(), nets=()):
        for instance in self.instances.values():
            if any(fnmatch.fnmatchcase(instance.name, pattern) for pattern in cells):
                instance.dont_touch = True
        for net in self.nets.values():
            if any(fnmatch.fnmatchcase(net.name, pattern) for pattern in nets):
                net.dont_touch = True


# VERILOG NETLIST

VERILOG_TOKEN = re.compile(
    r"""
    (?P<space>\s+)
    |(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    |(?P<escaped>\\\S+)
    |(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    |(?P<name>[A-Za-z_][\w$]*)
    |(?P<punct>[()\[\]{},;.:=#])
    """,
    re.S | re.X,
)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"}


@dataclass
class Netlist:
    top: str
    ports: dict
    instances: dict
    connections: dict


class NetlistReader:
    def __init__(self, path, top):
        self.path = Path(path)
        self.top = top
        self.tokens = []
        self.position = 0
        self.ranges = {}
        self.parents = {}

    def fail(self, fault):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 1
        raise InputError(self.path, f"line {line}: {fault}")

    def tokenize(self, text):
        line = 1
        position = 0
        for match in VERILOG_TOKEN.finditer(text):
            if match.start() != position:
                self.tokens.append(("bad", text[position], line))
                self.position = len(self.tokens) - 1
                self.fail(f"unexpected character {text[position]!r}")
            kind = match.lastgroup
            value = match.group()
            if kind == "escaped":
                self.tokens.append(("name", value[1:], line))
            elif kind not in ("space", "comment"):
                self.tokens.append((kind, value, line))
            line += value.count("\n")
            position = match.end()
        if position != len(text):
            self.tokens.append(("bad", text[position], line))
            self.position = len(self.tokens) - 1
            self.fail(f"unexpected character {text[position]!r}")
        self.tokens.append(("end", "", line))

    def peek(self):
        return self.tokens[self.position]

    def take(self):
        token = self.tokens[self.position]
        if token[0] != "end":
            self.position += 1
        return token

    def expect(self, text):
        token = self.take()
        if token[1] != text or token[0] not in ("punct", "name"):
            self.position -= 1
            self.fail(f"expected '{text}', found {token[1] or 'end of file'!r}")
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            self.position -= 1
            self.fail(f"expected a name, found {token[1] or 'end of file'!r}")
        return token[1]

    def number(self):
        token = self.take()
        if token[0] != "constant" or not token[1].isdigit():
            self.position -= 1
            self.fail(f"expected a number, found {token[1]!r}")
        return int(token[1])

    def read(self):
        try:
            text = self.path.read_text(errors="replace")
        except OSError as error:
            raise InputError(self.path, f"cannot be read ({error.strerror or error})")
        self.tokenize(text)
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] == "module":
                name = self.name()
                if name == self.top:
                    return self.module(name)
                self.skip_module()
        raise InputError(self.path, f"no module {self.top}")

    def skip_module(self):
        while self.peek()[0] != "end" and self.take()[1] != "endmodule":
            pass

    # DECLARATIONS

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        first, last = span
        step = -1 if first >= last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def declaration(self, kind, ports):
        span = None
        if self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        if self.peek()[1] == "[":
            self.take()
            first = self.number()
            self.expect(":")
            last = self.number()
            self.expect("]")
            span = (first, last)
        while True:
            name = self.name()
            if span is not None:
                self.ranges[name] = span
            if kind in ("input", "output", "inout"):
                for bit in self.bits(name):
                    ports[bit] = kind.upper()
            if self.peek()[1] == ",":
                self.take()
                if self.peek()[1] in DECLARATIONS:
                    return
                continue
            return

    # EXPRESSIONS

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take()
            result = []
            while True:
                result += self.expression()
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.expect("}")
                return result
        if token[0] == "constant":
            self.take()
            width = token[1].split("'")[0]
            return [None] * (int(width) if "'" in token[1] and width else 1)
        name = self.name()
        if self.peek()[1] == "[":
            self.take()
            first = self.number()
            if self.peek()[1] == ":":
                self.take()
                last = self.number()
                self.expect("]")
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            self.expect("]")
            return [f"{name}[{first}]"]
        return self.bits(name)

    # UNION OF ASSIGNED NETS

    def root(self, net):
        while self.parents.get(net, net) != net:
            self.parents[net] = self.parents.get(self.parents[net], self.parents[net])
            net = self.parents[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parents[second] = first

    def module(self, top):
        ports = {}
        instances = {}
        connections = {}
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                token = self.peek()
                if token[1] in ("input", "output", "inout"):
                    self.take()
                    self.declaration(token[1], ports)
                elif token[1] == ",":
                    self.take()
                else:
                    self.name()
            self.take()
        self.expect(";")

        while True:
            token = self.take()
            keyword = token[1]
            if token[0] == "end":
                self.fail(f"module {top} has no endmodule")
            if keyword == "endmodule":
                break
            if keyword in DECLARATIONS:
                self.declaration(keyword, ports)
                self.expect(";")
            elif keyword == "assign":
                while True:
                    left = self.expression()
                    self.expect("=")
                    right = self.expression()
                    if len(left) != len(right):
                        self.fail("an assign joins buses of different widths")
                    for first, second in zip(left, right):
                        if first is not None and second is not None:
                            self.join(first, second)
                    if self.peek()[1] != ",":
                        break
                    self.take()
                self.expect(";")
            elif token[0] == "name":
                master = keyword
                if self.peek()[1] == "#":
                    self.fail(f"parameters on instance of {master} are not supported")
                name = self.name()
                if name in instances:
                    self.fail(f"instance {name} appears twice")
                instances[name] = master
                self.expect("(")
                while self.peek()[1] != ")":
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    if self.peek()[1] != ".":
                        self.fail(f"instance {name} connects pins by position, which is not supported")
                    self.take()
                    pin = self.name()
                    self.expect("(")
                    nets = [] if self.peek()[1] == ")" else self.expression()
                    self.expect(")")
                    connections[(name, pin)] = nets
                self.take()
                self.expect(";")
            else:
                self.position -= 1
                self.fail(f"unexpected {keyword!r}")

        for port in ports:
            self.root(port)
        resolved = {}
        for key, nets in connections.items():
            resolved[key] = [self.root(net) if net is not None else None for net in nets]
        ports = {name: (direction, self.root(name)) for name, direction in ports.items()}
        return Netlist(top, ports, instances, resolved)


def read_netlist(path, top):
    return NetlistReader(path, top).read()


def plain(name):
    return name.replace("\\", "")


def compare_netlist(design, netlist):
    faults = []
    pin_sets = {}

    def signal_pins(master):
        if master not in pin_sets:
            pin_sets[master] = signal_pin_names(design, master)
        return pin_sets[master]

    dump_instances = {plain(name): instance for name, instance in design.instances.items()}

    # INSTANCES
    for name, master in netlist.instances.items():
        instance = dump_instances.get(plain(name))
        if instance is None:
            faults.append(f"instance {name} is not in the database")
        elif instance.master != master:
            faults.append(f"instance {name} is {master} in the netlist and {instance.master} in the database")
    listed = {plain(name) for name in netlist.instances}
    for name, instance in dump_instances.items():
        if name not in listed and signal_pins(instance.master):
            faults.append(f"instance {name} of the database is not in the netlist")
    if faults:
        return faults

    # PIN TO NET, BOTH SIDES
    verilog = {}
    for (name, pin), nets in netlist.connections.items():
        master = netlist.instances[name]
        pins = signal_pins(master)
        if pin in pins:
            if len(nets) > 1:
                faults.append(f"pin {name}/{pin} gets {len(nets)} nets")
                continue
            if nets and nets[0] is not None:
                verilog[(plain(name), pin)] = nets[0]
            continue
        bus = sorted((bit for bit in pins if bit.startswith(pin + "[")), key=bit_index, reverse=True)
        if not bus:
            if master not in design.masters or pin not in design.masters[master].get("pins", {}):
                faults.append(f"pin {name}/{pin} is not a pin of {master}")
            continue
        if len(nets) != len(bus):
            faults.append(f"bus pin {name}/{pin} gets {len(nets)} nets for {len(bus)} bits")
            continue
        for bit, net in zip(bus, nets):
            if net is not None:
                verilog[(plain(name), bit)] = net
    for port, (_, net) in netlist.ports.items():
        verilog[(PORT, plain(port))] = net

    database = {}
    for net in design.nets.values():
        if net.special or net.type not in SIGNAL_TYPES:
            continue
        for owner, pin in net.pins:
            if owner != PORT and pin not in signal_pins(design.instances[owner].master):
                continue
            database[(plain(owner), pin)] = net.name

    # SAME PARTITION
    matched = {}
    claimed = {}
    for key, net in database.items():
        label = key[1] if key[0] == PORT else f"{key[0]}/{key[1]}"
        other = verilog.get(key)
        if other is None:
            faults.append(f"{label} is on net {net} in the database and unconnected in the netlist")
            continue
        if net in matched and matched[net] != other:
            faults.append(f"net {net} of the database is split in the netlist at {label}")
        matched.setdefault(net, other)
        if other in claimed and claimed[other] != net:
            faults.append(f"the netlist joins nets {claimed[other]} and {net} of the database at {label}")
        claimed.setdefault(other, net)
        if len(faults) > 20:
            break
    for key in verilog:
        if key not in database:
            label = key[1] if key[0] == PORT else f"{key[0]}/{key[1]}"
            if key[0] == PORT and not any(pin == key for net in design.nets.values() for pin in net.pins):
                faults.append(f"port {label} of the netlist is not in the database")
            elif key[0] != PORT:
                faults.append(f"{label} is connected in the netlist and unconnected in the database")
    return faults


def signal_pin_names(design, master):
    entry = design.masters.get(master)
    if entry is None:
        return set()
    return {name for name, pin in entry.get("pins", {}).items() if pin.get("use", "SIGNAL") in ("SIGNAL", "CLOCK")}


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1
