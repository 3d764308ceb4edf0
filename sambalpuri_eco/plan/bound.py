import bisect
import fnmatch
import re
from dataclasses import asdict, dataclass
from pathlib import Path
from types import SimpleNamespace

from ..errors import ToolError
from ..library import LibertyReader, read_text
from ..sites import FILL, FREE, SiteMap
from .cells import CellView
from .delays import WIRE_OHM_PER_UM, WIRE_PF_PER_UM, DelayModel, Table, _group_body, _number_list, _templates, _units
from .netlist import PORT, Netlist
from .ports import PortSkew, port_registers
from .protect import Protection
from .setup import SKEW_HOLD_CELLS, SKEW_LIMIT_NS

# Terms that can limit the capture delay, in the order that breaks a tie
LIMITS = ("skew_cell", "launched_paths", "hold", "port_skew", "fixed_clock")
CONSTRAINT_ARCS = ("setup", "hold", "recovery", "removal", "skew", "min_pulse_width", "minimum_period", "nochange",
                   "non_seq", "max_clock_tree_path", "min_clock_tree_path")
CELL_HEADER = re.compile(r"\bcell\s*\(\s*\"?([^\s\"()]+)\"?\s*\)")
# The database escapes the brackets of a bus bit (out_im\[0\]).
BRACKET_INDEX = re.compile(r"\\?\[\d+\\?\]")
TRAILING_INDEX = re.compile(r"(?<=.)_\d+_$")
FIGURE_DIGITS = 4
OPEN = (bytes([FREE]), bytes([FILL]))  # site states that a new cell may take


@dataclass
class Bound:
    scenario: str
    launch_clock: float
    launch: float
    cells: float
    wires: float
    least_arrival: float
    required: float
    capture_delay: float
    slack: float
    limit: str
    capture: str  # the capture instance, or the port

    def figures(self):
        return {key: round(value, FIGURE_DIGITS) if isinstance(value, float) else value
                for key, value in asdict(self).items() if key != "capture"}


# LIBERTY ARCS
class ArcBook:
    """The delay and transition tables of every timing arc of one corner's Liberty, read cell by cell."""

    def __init__(self, paths):
        self.where = {}
        self.arcs = {}
        for path in paths:
            path = Path(path)
            text = read_text(path)
            source = {"path": path, "text": text, "units": _units(text), "templates": _templates(text),
                      "axes": template_axes(text)}
            for match in CELL_HEADER.finditer(text):
                self.where.setdefault(match.group(1), (source, match.start(), match.end()))

    def cell_arcs(self, master):
        if master in self.arcs:
            return self.arcs[master]
        found = {}
        if master in self.where:
            source, start, end = self.where[master]
            text = source["text"]
            body = _group_body(text, end)
            groups = LibertyReader(text[start:end] + "{" + body + "}", source["path"]).read()
            for pin in groups[0].children("pin"):
                for timing in pin.children("timing"):
                    kind = str(timing.attributes.get("timing_type", "combinational"))
                    if kind.startswith(CONSTRAINT_ARCS):
                        continue
                    tables = {group.kind: read_table(group, source) for group in timing.groups
                              if group.kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
                    for related in str(timing.attributes.get("related_pin", "")).split():
                        for output in pin.args:
                            found.setdefault((related, output), []).append(tables)
        self.arcs[master] = found
        return found

    def step(self, master, input_pin, output_pin, rise, slew, load):
        """(delay, transition) of the arc at this input slew and load, or None without an arc."""
        delay_name, slew_name = ("cell_rise", "rise_transition") if rise else ("cell_fall", "fall_transition")
        delays, transitions = [], []
        for tables in self.cell_arcs(master).get((input_pin, output_pin), []):
            if tables.get(delay_name) is not None:
                delays.append(tables[delay_name].lookup(slew, load))
            if tables.get(slew_name) is not None:
                transitions.append(tables[slew_name].lookup(slew, load))
        if not delays:
            return None
        return max(delays), max(transitions) if transitions else slew


def template_axes(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*\"?(\w+)\"?\s*\)", text):
        body = _group_body(text, match.end())
        axes = {}
        for number in ("1", "2"):
            index = re.search(r"index_" + number + r"\s*\(\s*\"([^\"]*)\"", body)
            if index:
                axes[number] = _number_list(index.group(1))
        found[match.group(1)] = axes
    return found


def read_table(group, source):
    time_scale, cap_scale = source["units"]
    template = group.args[0] if group.args else ""
    complex_values = {name: args for name, args in group.complex}
    if "values" not in complex_values:
        return None
    values = [value * time_scale for value in _number_list(" ".join(complex_values["values"]))]
    if template == "scalar" or len(values) == 1:
        return Table([0.0], [0.0], [[values[0]]])
    axes = dict(source["axes"].get(template, {}))
    for number in ("1", "2"):
        if f"index_{number}" in complex_values:
            axes[number] = _number_list(" ".join(complex_values[f"index_{number}"]))
    first = axes.get("1", [0.0])
    second = axes.get("2", [0.0])
    if len(first) * len(second) != len(values):
        return None
    rows = [values[i * len(second):(i + 1) * len(second)] for i in range(len(first))]
    if source["templates"].get(template, "input_net_transition") == "input_net_transition":
        return Table([value * time_scale for value in first], [value * cap_scale for value in second], rows)
    columns = [list(column) for column in zip(*rows)]
    return Table([value * time_scale for value in second], [value * cap_scale for value in first], columns)


# SHORTEST WIRE
def nearest_open_um(sites, point):
    """Manhattan distance from a point to the centre of the nearest site not taken, in um."""
    px, py = point
    half_height = sites.site_height / 2
    middle = bisect.bisect_left(sites.row_ys, py - half_height)
    best = None
    for positions in (range(middle, len(sites.by_y)), range(middle - 1, -1, -1)):
        for position in positions:
            y, index = sites.by_y[position]
            dy = abs(y + half_height - py)
            if best is not None and dy >= best:
                break
            row = sites.rows[index]
            if row.count == 0:
                continue
            states = sites.states[index]
            site = min(max(int((px - row.x) // row.step), 0), row.count - 1)
            candidates = []
            right = [found for found in (states.find(OPEN[0], site), states.find(OPEN[1], site)) if found >= 0]
            if right:
                candidates.append(min(right))
            left = max(states.rfind(OPEN[0], 0, site), states.rfind(OPEN[1], 0, site))
            if left >= 0:
                candidates.append(left)
            for found in candidates:
                distance = abs(row.x + found * row.step + row.step / 2 - px) + dy
                if best is None or distance < best:
                    best = distance
    return None if best is None else best / sites.dbu


def wire_delay_ns(length_um, load_pf):
    return WIRE_OHM_PER_UM * length_um * (WIRE_PF_PER_UM * length_um / 2 + load_pf) * 0.001


# GROUPS
def group_name(name):
    """The name with every bus index taken out: each [N], and each _N_ that ends a level of the name."""
    levels = []
    for level in re.split(r"([./])", BRACKET_INDEX.sub("", name)):
        while TRAILING_INDEX.search(level):
            level = TRAILING_INDEX.sub("", level)
        levels.append(level)
    return "".join(levels)


# BOUNDS
class BoundFinder:
    def __init__(self, timers, design, library, config, sites=None, libraries=None, changes=()):
        self.timers = timers
        self.design = design
        self.library = library
        self.libraries = dict(libraries or {})
        self.config = config
        self.sites = sites if sites is not None else SiteMap(design, config)
        self.cells = CellView(library, design)
        self.netlist = Netlist(design, self.cells)
        self.protection = Protection((), config)
        self.roles = {corner.name: corner.role for corner in config.corners}
        self.books = {}
        self.family_sizes = {}
        self.wires = {}
        self.port_registers = None
        self.ports = None
        self.shortest = None
        # Useful skew and skew across stages name their edits so.
        self.skew_cells = {edit["instance"] for edit in changes
                           if edit.get("op") == "insert_buffer" and "skew" in str(edit.get("reason", ""))}

    def role(self, scenario):
        return self.roles.get(scenario.corner, "typical")

    def book(self, corner):
        if corner not in self.books:
            self.books[corner] = ArcBook(self.config.corner(corner).liberty)
        return self.books[corner]

    def corner_library(self, corner):
        return self.libraries.get(corner, self.library)

    # LAUNCH AND PATH
    def sizes(self, instance):
        master = self.netlist.master_of(instance)
        if self.dont_touch(instance):
            return (master,)
        if master not in self.family_sizes:
            family = self.cells.family(master, tuple(self.config.dont_use))
            self.family_sizes[master] = tuple(family) if family else (master,)
        return self.family_sizes[master]

    def fastest(self, book, instance, input_pin, output_pin, rise, slew, load):
        # The largest size is not always the fastest at a small load (a
        # dfrbpq_2 is slower than a dfrbpq_1 at 2 fF), so every size is tried.
        steps = [book.step(master, input_pin, output_pin, rise, slew, load) for master in self.sizes(instance)]
        steps = [step for step in steps if step is not None]
        return min(steps) if steps else None

    def dont_touch(self, instance):
        record = self.design.instances.get(instance)
        return bool(record and record.dont_touch) or self.protection.cell_dont_touch(instance)

    def pin_pf(self, corner, pin):
        instance, name = self.netlist.split(pin)
        if instance == PORT:
            return 0.0
        cell = self.corner_library(corner).cells.get(self.netlist.master_of(instance))
        entry = cell.pins.get(name) if cell else None
        return float(entry.capacitance or 0.0) if entry else 0.0

    def shortest_wire_ns(self, corner, pin):
        key = (corner, pin)
        if key not in self.wires:
            place = self.netlist.location(pin)
            length = nearest_open_um(self.sites, place) if place is not None else None
            self.wires[key] = wire_delay_ns(length, self.pin_pf(corner, pin)) if length is not None else 0.0
        return self.wires[key]

    def least_arrival(self, scenario, points):
        corner = scenario.corner
        book = self.book(corner)
        first = points[0]
        figures = {"launch_clock": float(first["arrival"]), "launch": 0.0, "cells": 0.0, "wires": 0.0}
        slew = float(first["slew"] or 0.0)
        for position, (previous, point) in enumerate(zip(points, points[1:])):
            instance, input_pin = self.netlist.split(previous["pin"])
            other, output_pin = self.netlist.split(point["pin"])
            if instance != other or instance == PORT:
                figures["wires"] += self.shortest_wire_ns(corner, point["pin"])
                continue
            timed = float(point["arrival"]) - float(previous["arrival"]), float(point["slew"] or 0.0)
            record = self.design.instances.get(instance)
            found = None
            if record is None or not record.is_macro:
                if point.get("load") is None:
                    raise ToolError(f"timer {scenario.name} gave no load at {point['pin']} on the path to "
                                    f"{points[-1]['pin']}")
                found = self.fastest(book, instance, input_pin, output_pin, bool(point["rise"]), slew,
                                     float(point["load"]))
            delay, slew = found if found is not None else timed
            figures["launch" if position == 0 else "cells"] += delay
        figures["least_arrival"] = sum(figures.values())
        return figures

    # CAPTURE
    def capture_register(self, pin, points):
        """The flip-flop whose clock the endpoint's capture could move, or None."""
        instance, name = self.netlist.split(pin)
        record = self.design.instances.get(instance)
        if instance == PORT or record is None or record.is_macro or self.dont_touch(instance):
            return None
        master = self.netlist.master_of(instance)
        clocks = self.library.clock_pins(master)
        if not self.library.is_flip_flop(master) or not clocks or name in clocks:
            return None
        if self.netlist.split(points[0]["pin"])[0] == PORT:
            return None
        return instance

    def register_pins(self, instance, direction):
        master = self.netlist.master_of(instance)
        clocks = set(self.library.clock_pins(master))
        return [f"{instance}/{pin}" for pin, entry in self.cells.pins(master).items()
                if entry["direction"] == direction and pin not in clocks]

    def clock_pin(self, instance):
        return f"{instance}/{self.library.clock_pins(self.netlist.master_of(instance))[0]}"

    def skew_chain(self, instance):
        """The input of the first of the tool's skew cells in front of the register's clock pin, or None."""
        top = None
        net = self.netlist.net_of(self.clock_pin(instance))
        seen = set()
        while net and net not in seen:
            seen.add(net)
            driver = self.netlist.driver(net)
            owner = self.netlist.split(driver)[0] if driver else PORT
            if owner == PORT or owner not in self.skew_cells:
                break
            arc = self.design.single_arc(owner)
            if arc is None:
                break
            top = f"{owner}/{arc[0]}"
            net = self.netlist.net_of(top)
        return top

    def skew_put(self, wanted):
        """The delay that the tool's skew cells already put on each (register, scenario) clock."""
        tops = {instance: self.skew_chain(instance) for instance, _ in wanted}
        tops = {instance: top for instance, top in tops.items() if top is not None}
        if not tops:
            return {}
        pins = sorted({self.clock_pin(instance) for instance in tops} | set(tops.values()))
        arrivals = self.timers.clock_arrivals(pins)
        put = {}
        for instance, scenario in wanted:
            if instance not in tops:
                continue
            found, _ = arrivals[scenario]
            falling = int(bool(self.library.cells[self.netlist.master_of(instance)].falling))
            here, there = found.get(self.clock_pin(instance), {}), found.get(tops[instance], {})
            delays = [here[clock][falling] - there[clock][falling] for clock in here
                      if clock in there and here[clock][falling] is not None and there[clock][falling] is not None]
            if delays:
                put[(instance, scenario)] = max(delays)
        return put

    def shortest_fast_delay(self):
        # as useful skew counts it
        masters = [master for master in self.config.delays if master in self.library.cells
                   and not any(fnmatch.fnmatchcase(master, pattern) for pattern in self.config.dont_use)]
        fast = [corner.name for corner in self.config.corners if corner.role == "fast"]
        model = DelayModel(self.config, self.cells, masters)
        return min((model.cell_delay(corner, master, model.input_pf(master)) for master in masters for corner in fast),
                   default=0.0)

    def port_room(self, instance):
        context = SimpleNamespace(design=self.design, netlist=self.netlist, library=self.library,
                                  config=self.config, timers=self.timers)
        if self.port_registers is None:
            self.port_registers = port_registers(context)
        if instance not in self.port_registers:
            return None
        if self.ports is None:
            self.ports = PortSkew(context, reference={})
        pin = self.clock_pin(instance)
        rooms = [self.ports.limits[key] - self.ports.guard - (pins[pin] - self.ports.means[key])
                 for key, pins in self.ports.arrivals.items() if pin in pins]
        return min(rooms) if rooms else None

    # ALL ENDPOINTS
    def bounds(self, pins):
        pins = list(dict.fromkeys(pins))
        slow = [scenario for scenario in self.timers.scenarios if self.role(scenario) == "slow"]
        registers = set()
        for pin in pins:
            instance, _ = self.netlist.split(pin)
            if instance != PORT and self.library.is_flip_flop(self.netlist.master_of(instance)):
                registers.add(instance)
        outputs = {instance: self.register_pins(instance, "output") for instance in registers}
        inputs = {instance: self.register_pins(instance, "input") for instance in registers}
        asked = pins + [pin for instance in sorted(registers) for pin in outputs[instance] + inputs[instance]]
        slacks = self.timers.slacks(list(dict.fromkeys(asked)))

        # worst slow scenario and its worst path
        worst = {}
        for pin in pins:
            found = [(slacks[scenario][pin][0], scenario.name, scenario) for scenario in slow
                     if (slacks[scenario].get(pin) or (None,))[0] is not None]
            found = [item for item in found if item[0] < 0]
            if not found:
                continue
            slack, _, scenario = min(found, key=lambda item: item[:2])
            path = self.timers.path(scenario, pin, "setup")
            if not path:
                raise ToolError(f"timer {scenario.name} gave no setup path to {pin}")
            worst[pin] = (scenario, slack, path, self.capture_register(pin, path))
        put = self.skew_put({(instance, scenario) for scenario, _, _, instance in worst.values() if instance})

        found = {}
        for pin, (scenario, slack, path, instance) in worst.items():
            figures = self.least_arrival(scenario, path)
            required = float(path[-1]["arrival"]) + slack
            if instance is None:
                terms = {"fixed_clock": 0.0}
            else:
                terms = self.capture_terms(instance, slacks, outputs[instance], inputs[instance])
                terms["skew_cell"] = SKEW_LIMIT_NS - put.get((instance, scenario), 0.0)
            limit = min(terms, key=lambda name: (terms[name], LIMITS.index(name)))
            capture_delay = max(0.0, terms[limit])
            owner, _ = self.netlist.split(pin)
            found[pin] = Bound(scenario.name, figures["launch_clock"], figures["launch"], figures["cells"],
                               figures["wires"], figures["least_arrival"], required, capture_delay,
                               required + capture_delay - figures["least_arrival"], limit,
                               pin if owner == PORT else owner)
        return found

    def capture_terms(self, instance, slacks, outputs, inputs):
        """The limits on a register's capture delay that the timers' slacks and the port-skew rule set."""
        terms = {}
        guard = self.config.setup_guard_ps / 1000.0
        launched = [slacks[scenario][pin][0] for scenario in self.timers.scenarios
                    if self.role(scenario) in ("slow", "typical") for pin in outputs
                    if (slacks[scenario].get(pin) or (None,))[0] is not None]
        if launched:
            terms["launched_paths"] = min(launched) - guard
        held = [slacks[scenario][pin][1] for scenario in self.timers.scenarios if self.role(scenario) == "fast"
                for pin in inputs if (slacks[scenario].get(pin) or (None, None))[1] is not None]
        if held:
            if self.shortest is None:
                self.shortest = self.shortest_fast_delay()
            terms["hold"] = min(held) + SKEW_HOLD_CELLS * self.shortest
        room = self.port_room(instance)
        if room is not None:
            terms["port_skew"] = room
        return terms


def setup_bounds(timers, design, library, config, pins, sites=None, libraries=None, changes=()):
    """The bound of each endpoint among pins that fails setup at a slow corner, keyed by pin."""
    return BoundFinder(timers, design, library, config, sites, libraries, changes).bounds(pins)
