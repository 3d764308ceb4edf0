import fnmatch
import gzip
import itertools
import re
from dataclasses import dataclass, field
from pathlib import Path

from .errors import InputError

SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}
FLIP_FLOP_GROUPS = {"ff", "ff_bank"}
TIME_SCALE_NS = {"1ps": 1e-3, "10ps": 1e-2, "100ps": 1e-1, "1ns": 1.0, "10ns": 10.0, "100ns": 100.0}
CAP_SCALE_PF = {"ff": 1e-3, "pf": 1.0, "nf": 1e3}

# Cells with more inputs than this are compared by function text, not truth table.
TRUTH_TABLE_LIMIT = 12


# LIBERTY TOKENS

TOKEN = re.compile(
    r"""
    (?P<space>[ \t\r\f]+|\\[ \t]*\r?\n)
    |(?P<newline>\n)
    |(?P<comment>/\*.*?\*/|//[^\n]*)
    |(?P<string>"(?:[^"\\]|\\.)*")
    |(?P<punct>[{}();:,])
    |(?P<word>[^\s{}();:,"\\]+)
    """,
    re.S | re.X,
)


@dataclass
class Token:
    kind: str
    text: str
    line: int
    start: int
    end: int


@dataclass
class Group:
    kind: str
    args: list
    line: int
    attributes: dict = field(default_factory=dict)
    complex: list = field(default_factory=list)
    groups: list = field(default_factory=list)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyReader:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = self.tokenize()
        self.position = 0

    def fail(self, line, fault):
        raise InputError(self.path, f"line {line}: {fault}")

    def tokenize(self):
        tokens = []
        line = 1
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                self.fail(line, f"unexpected character {self.text[position]!r}")
            kind = match.lastgroup
            text = match.group()
            if kind in ("newline", "string", "word", "punct"):
                tokens.append(Token(kind, text, line, match.start(), match.end()))
            line += text.count("\n")
            position = match.end()
        if position != len(self.text):
            self.fail(line, f"unexpected character {self.text[position]!r}")
        tokens.append(Token("end", "", line, len(self.text), len(self.text)))
        return tokens

    def peek(self, skip_newlines=True):
        if skip_newlines:
            while self.tokens[self.position].kind == "newline":
                self.position += 1
        return self.tokens[self.position]

    def take(self, skip_newlines=True):
        token = self.peek(skip_newlines)
        self.position += 1
        return token

    def expect(self, text):
        token = self.take()
        if token.text != text or token.kind not in ("punct",):
            self.fail(token.line, f"expected '{text}', found {token.text or 'end of file'!r}")
        return token

    def read(self):
        groups = []
        while self.peek().kind != "end":
            token = self.take()
            if token.kind != "word":
                self.fail(token.line, f"expected a group, found {token.text!r}")
            self.expect("(")
            args = self.arguments()
            self.expect("{")
            groups.append(self.body(Group(token.text, args, token.line)))
        return groups

    def arguments(self):
        args = []
        current = []
        while True:
            token = self.take()
            if token.kind == "end":
                self.fail(token.line, "unterminated argument list")
            if token.text == ")" and token.kind == "punct":
                break
            if token.text in ("(", "{", "}", ";") and token.kind == "punct":
                self.fail(token.line, f"unexpected '{token.text}' in an argument list")
            if token.text == "," and token.kind == "punct":
                args.append(self.argument_text(current))
                current = []
            else:
                current.append(token)
        if current or args:
            args.append(self.argument_text(current))
        return args

    def argument_text(self, tokens):
        if not tokens:
            return ""
        if len(tokens) == 1 and tokens[0].kind == "string":
            return unquote(tokens[0].text)
        return self.text[tokens[0].start:tokens[-1].end].strip()

    def body(self, group):
        while True:
            token = self.take()
            if token.kind == "end":
                self.fail(group.line, f"group {group.kind} is not closed")
            if token.kind == "punct" and token.text == "}":
                return group
            if token.kind == "punct" and token.text == ";":
                continue
            if token.kind != "word":
                self.fail(token.line, f"expected an attribute or group, found {token.text!r}")
            following = self.take()
            if following.kind == "punct" and following.text == ":":
                group.attributes[token.text] = self.simple_value(token)
            elif following.kind == "punct" and following.text == "(":
                args = self.arguments()
                after = self.peek()
                if after.kind == "punct" and after.text == "{":
                    self.take()
                    group.groups.append(self.body(Group(token.text, args, token.line)))
                else:
                    if after.kind == "punct" and after.text == ";":
                        self.take()
                    group.complex.append((token.text, args))
            else:
                self.fail(token.line, f"expected ':' or '(' after {token.text}")

    def simple_value(self, name):
        # Some kit files leave out the semicolon, so a value also ends at the line's end.
        parts = []
        while True:
            token = self.peek(skip_newlines=not parts)
            if token.kind in ("newline", "end"):
                break
            if token.kind == "punct" and token.text in (";", "}"):
                if token.text == ";":
                    self.take()
                break
            if token.kind == "punct" and token.text in ("{", "("):
                self.fail(token.line, f"unexpected '{token.text}' in the value of {name.text}")
            parts.append(self.take(skip_newlines=False))
        if not parts:
            self.fail(name.line, f"attribute {name.text} has no value")
        if len(parts) == 1 and parts[0].kind == "string":
            return unquote(parts[0].text)
        return self.text[parts[0].start:parts[-1].end]


def unquote(text):
    return text[1:-1].replace("\\\n", "").replace('\\"', '"')


# BOOLEAN FUNCTIONS

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]\.]*)|(?P<op>[!'&*|+^()])|(?P<const>[01]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        position = match.end()
        if match.lastgroup:
            tokens.append((match.lastgroup, match.group(match.lastgroup)))
    tokens.append(("end", ""))
    index = 0

    def peek():
        return tokens[index]

    def advance():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def disjunction():
        node = conjunction()
        while peek() in (("op", "|"), ("op", "+")):
            advance()
            node = ("or", node, conjunction())
        return node

    def conjunction():
        node = exclusive()
        while True:
            token = peek()
            if token in (("op", "&"), ("op", "*")):
                advance()
                node = ("and", node, exclusive())
            elif token[0] in ("name", "const") or token in (("op", "("), ("op", "!")):
                node = ("and", node, exclusive())
            else:
                return node

    def exclusive():
        node = unary()
        while peek() == ("op", "^"):
            advance()
            node = ("xor", node, unary())
        return node

    def unary():
        token = advance()
        if token == ("op", "!"):
            node = ("not", unary())
        elif token == ("op", "("):
            node = disjunction()
            if advance() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in {text!r}")
        elif token[0] == "name":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1] == "1")
        else:
            raise ValueError(f"cannot read function {text!r}")
        while peek() == ("op", "'"):
            advance()
            node = ("not", node)
        return node

    tree = disjunction()
    if peek()[0] != "end":
        raise ValueError(f"cannot read function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] in ("not", "and", "or", "xor"):
        for child in tree[1:]:
            variables(child, found)
    return found


def truth_table(tree, names):
    rows = []
    for bits in itertools.product((False, True), repeat=len(names)):
        rows.append(evaluate(tree, dict(zip(names, bits))))
    return tuple(rows)


# CELL MODEL

@dataclass
class Pin:
    name: str
    direction: str
    capacitance: float | None = None
    max_capacitance: float | None = None
    max_transition: float | None = None
    max_fanout: float | None = None
    function: str | None = None
    three_state: str | None = None
    clock: bool = False


@dataclass
class Cell:
    name: str
    area: float
    footprint: str | None
    dont_use: bool
    sequential: bool
    clock_gate: bool
    pins: dict
    source: Path
    flip_flop: bool = False
    async_pins: tuple = ()  # asynchronous set and clear
    falling: bool = False  # clocked on the falling edge

    @property
    def inputs(self):
        return [pin.name for pin in self.pins.values() if pin.direction == "input"]

    @property
    def outputs(self):
        return [pin.name for pin in self.pins.values() if pin.direction in ("output", "inout")]

    @property
    def drive(self):
        return drive_strength(self.name)


def drive_strength(name):
    suffix = name.rsplit("_", 1)[-1]
    return int(suffix) if suffix.isdigit() else 0


class Library:
    def __init__(self, cells, files):
        self.cells = cells
        self.files = files
        self.signatures = {}

    @classmethod
    def from_liberty(cls, paths):
        cells = {}
        files = []
        for path in paths:
            path = Path(path)
            for cell in read_liberty(path):
                cells[cell.name] = cell
            files.append(path)
        return cls(cells, files)

    # CLASSIFICATION

    def single_arc(self, master):
        cell = self.cells.get(master)
        if cell is None or cell.sequential or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        output = cell.pins[cell.outputs[0]]
        if not output.function or output.three_state:
            return None
        try:
            tree = parse_function(output.function)
        except ValueError:
            return None
        if variables(tree) != {cell.inputs[0]}:
            return None
        return truth_table(tree, [cell.inputs[0]])

    def is_delay(self, master):
        return "dlygate" in master and self.single_arc(master) == (False, True)

    def is_buffer(self, master):
        return "dlygate" not in master and self.single_arc(master) == (False, True)

    def is_inverter(self, master):
        return self.single_arc(master) == (True, False)

    def is_sequential(self, master):
        cell = self.cells.get(master)
        return bool(cell and (cell.sequential or cell.clock_gate))

    def is_flip_flop(self, master):
        cell = self.cells.get(master)
        return bool(cell and cell.flip_flop and not cell.clock_gate)

    def clock_pins(self, master):
        cell = self.cells.get(master)
        return [pin.name for pin in cell.pins.values() if pin.clock] if cell else []

    # SIZING FAMILIES

    def signature(self, master):
        if master not in self.signatures:
            self.signatures[master] = function_signature(self.cells[master])
        return self.signatures[master]

    def family(self, master, dont_use=()):
        cell = self.cells.get(master)
        if cell is None:
            return []
        members = []
        for other in self.cells.values():
            if other.footprint != cell.footprint or self.signature(other.name) != self.signature(master):
                continue
            banned = other.dont_use or any(fnmatch.fnmatchcase(other.name, pattern) for pattern in dont_use)
            if banned and other.name != master:
                continue
            members.append(other)
        members.sort(key=lambda item: (item.drive, item.area, item.name))
        return [member.name for member in members]

    def equivalent_pins(self, master, first, second):
        cell = self.cells.get(master)
        if cell is None or first == second or cell.sequential or cell.clock_gate:
            return False
        inputs = cell.inputs
        if first not in inputs or second not in inputs:
            return False
        swappable = False
        for name in cell.outputs:
            pin = cell.pins[name]
            if not pin.function:
                return False
            try:
                tree = parse_function(pin.function)
            except ValueError:
                return False
            used = variables(tree)
            if first not in used and second not in used:
                continue
            if first not in used or second not in used:
                return False
            names = sorted(used)
            if len(names) > TRUTH_TABLE_LIMIT:
                return False
            swapped = [second if item == first else first if item == second else item for item in names]
            for bits in itertools.product((False, True), repeat=len(names)):
                if evaluate(tree, dict(zip(names, bits))) != evaluate(tree, dict(zip(swapped, bits))):
                    return False
            swappable = True
        return swappable


def function_signature(cell):
    inputs = tuple(sorted(cell.inputs))
    outputs = []
    for name in sorted(cell.outputs):
        pin = cell.pins[name]
        function = pin.function or ""
        try:
            tree = parse_function(function) if function else None
        except ValueError:
            tree = None
        if tree is not None:
            names = sorted(variables(tree) | set(inputs))
            table = truth_table(tree, names) if len(names) <= TRUTH_TABLE_LIMIT else function
            outputs.append((name, tuple(names), table, pin.three_state or ""))
        else:
            outputs.append((name, (), function, pin.three_state or ""))
    return inputs, tuple(outputs)


# LIBERTY TO CELLS

def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rb") as stream:
                data = stream.read()
        else:
            data = path.read_bytes()
    except OSError as error:
        raise InputError(path, f"cannot be read ({error.strerror or error})")
    try:
        return data.decode("utf-8")
    except UnicodeDecodeError:
        return data.decode("latin-1")


def number(text, path, line, name):
    try:
        return float(str(text).strip().strip('"'))
    except ValueError:
        raise InputError(path, f"line {line}: {name} is not a number ({text!r})")


def unit_scale(library, path):
    time_scale = 1.0
    cap_scale = 1.0
    time_unit = library.attributes.get("time_unit")
    if time_unit is not None:
        key = time_unit.replace(" ", "").lower()
        if key not in TIME_SCALE_NS:
            raise InputError(path, f"line {library.line}: unsupported time_unit {time_unit!r}")
        time_scale = TIME_SCALE_NS[key]
    for name, args in library.complex:
        if name == "capacitive_load_unit":
            if len(args) != 2 or args[1].strip().lower() not in CAP_SCALE_PF:
                raise InputError(path, f"line {library.line}: unsupported capacitive_load_unit {args}")
            cap_scale = number(args[0], path, library.line, name) * CAP_SCALE_PF[args[1].strip().lower()]
    defaults = {}
    for key, scale in (("max_transition", time_scale), ("max_capacitance", cap_scale), ("max_fanout", 1.0)):
        text = library.attributes.get(f"default_{key}")
        if text is not None:
            defaults[key] = number(text, path, library.line, f"default_{key}") * scale
    return time_scale, cap_scale, defaults


def bus_bits(library, bus, path):
    type_name = bus.attributes.get("bus_type")
    for item in library.children("type"):
        if item.args and item.args[0] == type_name:
            first = int(number(item.attributes.get("bit_from", 0), path, item.line, "bit_from"))
            last = int(number(item.attributes.get("bit_to", 0), path, item.line, "bit_to"))
            step = 1 if last >= first else -1
            return list(range(first, last + step, step))
    raise InputError(path, f"line {bus.line}: bus {bus.args[0] if bus.args else '?'} has unknown bus_type {type_name!r}")


RANGE = re.compile(r"^(?P<base>.+)\[(?P<first>\d+):(?P<last>\d+)\]$")


def expand_pin_name(name):
    match = RANGE.match(name)
    if not match:
        return [name]
    first, last = int(match["first"]), int(match["last"])
    step = 1 if last >= first else -1
    return [f"{match['base']}[{bit}]" for bit in range(first, last + step, step)]


def make_pin(name, attributes, path, line, units):
    time_scale, cap_scale, defaults = units

    def value(key, scale, default=None):
        if key not in attributes:
            return None if default is None else defaults.get(default)
        return number(attributes[key], path, line, key) * scale

    direction = attributes.get("direction", "").strip().lower()
    if direction not in ("input", "output", "inout", "internal"):
        raise InputError(path, f"line {line}: pin {name} has no valid direction")
    driving = direction in ("output", "inout")
    for key in ("function", "three_state"):
        if key in attributes:
            try:
                parse_function(attributes[key])
            except ValueError as error:
                raise InputError(path, f"line {line}: pin {name}: {error}")
    return Pin(
        name=name,
        direction=direction,
        capacitance=value("capacitance", cap_scale),
        max_capacitance=value("max_capacitance", cap_scale, "max_capacitance" if driving else None),
        max_transition=value("max_transition", time_scale, "max_transition"),
        max_fanout=value("max_fanout", 1.0, "max_fanout" if driving else None),
        function=attributes.get("function"),
        three_state=attributes.get("three_state"),
        clock=attributes.get("clock", "false").strip().lower() == "true",
    )


def cell_pins(library, cell, path, units):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            for arg in group.args:
                for name in expand_pin_name(arg):
                    pins[name] = make_pin(name, group.attributes, path, group.line, units)
        elif group.kind == "bus":
            if not group.args:
                raise InputError(path, f"line {group.line}: bus without a name")
            base = group.args[0]
            bits = bus_bits(library, group, path)
            for bit in bits:
                name = f"{base}[{bit}]"
                pins[name] = make_pin(name, group.attributes, path, group.line, units)
            for member in group.children("pin"):
                attributes = dict(group.attributes)
                attributes.update(member.attributes)
                for arg in member.args:
                    for name in expand_pin_name(arg):
                        if name == base:
                            continue
                        pins[name] = make_pin(name, attributes, path, member.line, units)
    return pins


def state_pins(attributes, path, line):
    found = set()
    for key in ("clear", "preset"):
        if key in attributes:
            try:
                found |= variables(parse_function(attributes[key].strip().strip('"')))
            except ValueError:
                raise InputError(path, f"line {line}: {key} function not understood") from None
    clocked_on = attributes.get("clocked_on", "").strip().strip('"').replace(" ", "")
    falling = clocked_on.startswith("!") or clocked_on.endswith("'")
    return tuple(sorted(found)), falling


def read_liberty(path):
    path = Path(path)
    reader = LibertyReader(read_text(path), path)
    groups = reader.read()
    libraries = [group for group in groups if group.kind == "library"]
    if not libraries:
        raise InputError(path, "no library group")
    cells = []
    for library in libraries:
        units = unit_scale(library, path)
        for group in library.children("cell"):
            if not group.args:
                raise InputError(path, f"line {group.line}: cell without a name")
            attributes = group.attributes
            area = number(attributes["area"], path, group.line, "area") if "area" in attributes else 0.0
            kinds = {child.kind for child in group.groups}
            state = [child for child in group.groups if child.kind in FLIP_FLOP_GROUPS]
            async_pins, falling = state_pins(state[0].attributes, path, group.line) if state else ((), False)
            cells.append(Cell(
                name=group.args[0],
                area=area,
                footprint=attributes.get("cell_footprint"),
                dont_use=attributes.get("dont_use", "false").strip().lower() == "true",
                sequential=bool(kinds & SEQUENTIAL_GROUPS),
                clock_gate="clock_gating_integrated_cell" in attributes,
                pins=cell_pins(library, group, path, units),
                source=path,
                flip_flop=bool(kinds & FLIP_FLOP_GROUPS),
                async_pins=async_pins,
                falling=falling,
            ))
    return cells
