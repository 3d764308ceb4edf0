import fnmatch
import math
import time
from dataclasses import dataclass, field

from ..errors import InputError
from ..timer import EditRefused
from .cells import CellView
from .netlist import PORT, Netlist
from .ports import PortSkew
from .protect import Protection

# Timer figures are in ns. A change smaller than this is rounding in the
# timer's reply, not a change of the design.
EPSILON_NS = 0.0001
ELECTRICAL_KINDS = ("slew_count", "cap_count", "fanout_count")
# Shares of a net's Liberty slew and capacitance limits that an edited net
# may use. A new net's wire is only estimated until the next extraction; a
# changed net keeps its extracted wire.
NEW_NET_SHARE = 0.8
CHANGED_NET_SHARE = 0.9


@dataclass
class Candidate:
    target: str
    reason: str
    edits: list = field(default_factory=list)
    area_um2: float = 0.0
    reservations: list = field(default_factory=list)
    beside: list = field(default_factory=list)
    vacate: list = field(default_factory=list)
    objects: set = field(default_factory=set)
    sent: int = 0
    after: dict | None = None
    usage_before: dict = field(default_factory=dict)
    clock_slews: dict = field(default_factory=dict)
    timed: bool = True
    refused: str | None = None


@dataclass
class Trial:
    accepted: bool
    reason: str | None = None
    before: dict | None = None
    after: dict | None = None


class RoundContext:
    def __init__(self, design, library, timers, config, sites, budget, round_index, protected, deadline,
                 libraries=None, port_reference=None, hold_margins=None, closure=False, excluded=()):
        self.design = design
        self.library = library
        self.libraries = dict(libraries or {})
        self.timers = timers
        self.config = config
        self.sites = sites
        self.budget = budget
        self.round_index = round_index
        self.deadline = deadline
        self.cells = CellView(library, design)
        self.netlist = Netlist(design, self.cells)
        self.protection = Protection(protected, config)
        self.roles = {corner.name: corner.role for corner in config.corners}
        self.scenarios = list(timers.scenarios)
        self.modes = sorted({scenario.mode for scenario in self.scenarios})
        self.edits = []
        self.unresolved = {}
        self.trials = []
        self.port_reference = port_reference
        self.ports = None
        self.hold_margins = dict(hold_margins or {})
        self.closure = closure  # the best round meets every bar
        self.excluded = list(excluded)  # edits of rejected rounds near a regressed path
        self.excluded_keys = {key for edit in self.excluded for key in exclusion_keys(edit)}
        self.timed_out = []
        self.pending = 0
        self.counter = 0
        self.taken_names = set(design.instances) | set(design.nets)
        self.dont_use = set(config.dont_use)
        self.clock_cells = self._clock_cells()
        self.state = timers.summaries()
        self.round_start = dict(self.state)
        self.phase_start = dict(self.state)

    def port_skew(self):
        if self.ports is None:
            self.ports = PortSkew(self, self.port_reference)
            self.port_reference = self.ports.reference
        return self.ports

    # TIME
    def seconds_left(self, phase_deadline=None):
        end = self.deadline if phase_deadline is None else min(self.deadline, phase_deadline)
        return end - time.monotonic()

    # SCENARIOS
    def role(self, scenario):
        return self.roles.get(scenario.corner, "typical")

    def scenarios_of_role(self, *roles):
        return [scenario for scenario in self.scenarios if self.role(scenario) in roles]

    def target(self, kind, scenario, pin):
        return f"{kind}:{scenario.mode}:{scenario.corner}:{pin}"

    # OBJECTS
    def _clock_cells(self):
        cells = set()
        for name, net in self.design.nets.items():
            if net.type != "CLOCK" and not self.design.is_clock_net(name):
                continue
            driver = self.design.driver(name)
            if driver and "/" in driver:
                instance = driver.rsplit("/", 1)[0]
                if instance in self.design.instances:
                    cells.add(instance)
        return cells

    def master_pins(self, master):
        return self.cells.pins(master)

    def cell_blocker(self, instance, allow_clock=False, protect_named=False):
        if not self.netlist.has_instance(instance):
            return "no_candidate"
        if instance in self.netlist.added:
            return "no_candidate"
        record = self.design.instances[instance]
        if record.is_macro or record.is_fill:
            return "dont_touch"
        if record.dont_touch or self.protection.cell_dont_touch(instance):
            return "dont_touch"
        if instance in self.clock_cells and not allow_clock:
            return "dont_touch"
        if protect_named and self.protection.instance_named(instance, self.master_pins(record.master)):
            return "dont_touch"
        if self.netlist.master_of(instance) not in self.library.cells:
            return "no_candidate"
        return None

    def cell_dont_touch(self, instance):
        record = self.design.instances.get(instance)
        return bool(record and record.dont_touch) or self.protection.cell_dont_touch(instance)

    def net_dont_touch(self, net):
        record = self.netlist.net_record(net)
        return bool(record and record.dont_touch) or self.protection.net_dont_touch(net)

    def port_buffer_blocker(self, net, loads):
        # With a port among the loads, apply leaves the port on its net and moves
        # the driver and every other load to the new net, so none of them may
        # be a dont-touch cell's pin. A net of the candidate itself has a new driver.
        if not self.netlist.has_net(net) or not any(self.netlist.split(load)[0] == PORT for load in loads):
            return None
        if self.net_dont_touch(net):
            return "dont_touch"
        listed = set(loads)
        for instance, pin in self.netlist.pins(net):
            if instance != PORT and self.netlist.join(instance, pin) not in listed and self.cell_dont_touch(instance):
                return "dont_touch"
        return None

    def net_blocker(self, net, allow_clock=False):
        if not self.netlist.has_net(net):
            return "no_candidate"
        record = self.netlist.net_record(net)
        if record is not None:
            if record.dont_touch or getattr(record, "special", False):
                return "dont_touch"
            if record.type not in ("SIGNAL", "CLOCK"):
                return "dont_touch"
        if self.protection.net_dont_touch(net):
            return "dont_touch"
        if self.netlist.is_clock(net) and not allow_clock:
            return "dont_touch"
        return None

    # MASTERS
    def usable(self, master):
        if master not in self.library.cells:
            return False
        return not any(fnmatch.fnmatchcase(master, pattern) for pattern in self.dont_use)

    def family(self, master):
        return [member for member in self.cells.family(master, tuple(self.dont_use))
                if member == master or self.usable(member)]

    def area(self, master):
        cell = self.library.cells.get(master)
        if cell is not None and cell.area:
            return float(cell.area)
        return float(self.design.masters.get(master, {}).get("area_um2", 0.0))

    def size(self, master):
        entry = self.design.masters.get(master)
        height = self.sites.site_height
        if entry and entry.get("width"):
            return int(entry["width"]), int(entry.get("height") or height)
        # Masters not yet in use are missing from the dump; Liberty area over
        # the row height gives their width, rounded as apply rounds it.
        width_um = self.area(master) / (height / self.design.dbu)
        width = round(width_um * self.design.dbu / self.sites.site_width) * self.sites.site_width
        return max(width, self.sites.site_width), height

    def width_sites(self, master):
        return self.sites.width_in_sites(self.size(master)[0])

    def buffer_pins(self, master):
        pins = self.master_pins(master)
        inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise InputError(self.config.path, f"{master} is listed as a buffer or delay cell but is not a "
                                               "one-input, one-output cell")
        return inputs[0], outputs[0]

    def pin_pf(self, load):
        instance, pin = self.netlist.split(load)
        if instance == PORT:
            return 0.01
        entry = self.master_pins(self.netlist.master_of(instance)).get(pin)
        return float((entry and entry["capacitance"]) or 0.002)

    def max_cap_pf(self, master):
        for pin in self.master_pins(master).values():
            if pin["direction"] == "output" and pin["max_capacitance"]:
                return float(pin["max_capacitance"])
        return None

    # NET LIMITS
    def corner_library(self, corner):
        return self.libraries.get(corner, self.library)

    def master_limits(self, corner, master, pin):
        cell = self.corner_library(corner).cells.get(master)
        entry = cell.pins.get(pin) if cell else None
        if entry is None:
            return None, None
        capacitance = entry.max_capacitance if entry.direction in ("output", "inout") else None
        return entry.max_transition, capacitance

    def pin_limits(self, corner, name, masters=None):
        instance, _, pin = name.rpartition("/")
        master = (masters or {}).get(instance)
        if master is None and instance and self.netlist.has_instance(instance):
            master = self.netlist.master_of(instance)
        if master is None:
            return None, None
        return self.master_limits(corner, master, pin)

    def slow_corner(self):
        return next((corner.name for corner in self.config.corners if corner.role == "slow"),
                    self.config.corners[0].name)

    def tight_transition(self, loads):
        # A macro pin, or a pin that takes less slew than a delay cell's own
        # input, is driven by a buffer beside it.
        corner = self.slow_corner()
        ordinary = [self.master_limits(corner, master, pin)[0] for master in self.config.delays
                    if master in self.library.cells for pin in self.library.cells[master].inputs]
        ordinary = min([value for value in ordinary if value], default=None)
        tight = []
        for load in loads:
            limit, _ = self.pin_limits(corner, load)
            if self.netlist.is_macro_pin(load) or (limit and ordinary and limit < ordinary):
                tight.append(limit or ordinary or math.inf)
        return min(tight) if tight else None

    def net_usage(self, net, masters):
        # The largest share of a slew or capacitance limit, over one scenario
        # per corner; a net's slews hardly depend on the mode.
        usage = 0.0
        corners = {}
        for scenario in self.scenarios:
            corners.setdefault(scenario.corner, scenario)
        for corner, scenario in corners.items():
            reply = self.timers.net(scenario, net)
            pins = ([reply["driver"]] if reply.get("driver") else []) + list(reply.get("fanout") or [])
            transitions, capacitances = [], []
            for pin in pins:
                transition, capacitance = self.pin_limits(corner, pin, masters)
                if transition:
                    transitions.append(transition)
                if capacitance:
                    capacitances.append(capacitance)
            if transitions and reply.get("slew_ns") is not None:
                usage = max(usage, float(reply["slew_ns"]) / min(transitions))
            if capacitances and reply.get("load_pf") is not None:
                usage = max(usage, float(reply["load_pf"]) / min(capacitances))
        return usage

    # GEOMETRY
    def points(self, pins, fallback_net=None):
        found = [self.netlist.location(pin) for pin in pins]
        known = [point for point in found if point is not None]
        if len(known) == len(found):
            return found
        if not known and fallback_net is not None:
            driver = self.netlist.driver(fallback_net)
            location = self.netlist.location(driver) if driver else None
            known = [location] if location else []
        if not known:
            middle = self.die_center()
            return [middle for _ in found]
        center = centroid(known)
        return [point if point is not None else center for point in found]

    def die_center(self):
        rows = self.sites.rows
        if not rows:
            return (0.0, 0.0)
        x0 = min(row.x for row in rows)
        x1 = max(row.x_end for row in rows)
        y0 = min(row.y for row in rows)
        y1 = max(row.y for row in rows) + self.sites.site_height
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    def wire_um(self, points):
        if len(points) < 2:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) / self.design.dbu

    # EDITS
    def new_names(self):
        while True:
            self.counter += 1
            instance = f"eco_r{self.round_index}_{self.counter}"
            net = f"{instance}_net"
            if instance not in self.taken_names and net not in self.taken_names:
                self.taken_names.update((instance, net))
                return instance, net

    def _edit(self, op, candidate, gain_ps, pre, **fields):
        edit = {"op": op, "round": self.round_index, "target": candidate.target, "reason": candidate.reason,
                "gain_ps": round(float(gain_ps), 1), "pre": pre}
        edit.update(fields)
        candidate.edits.append(edit)
        return edit

    def add_resize(self, candidate, instance, master, gain_ps):
        current = self.netlist.master_of(instance)
        extra = self.width_sites(master) - self.width_sites(current)
        if extra > 0:
            box = self.netlist.box(instance)
            if not self.sites.reserve_beside(box, extra):
                return False
            candidate.beside.append((box, extra))
        candidate.area_um2 += self.area(master) - self.area(current)
        candidate.objects.add(instance)
        self._edit("resize", candidate, gain_ps, {"master": current}, instance=instance, master=master)
        return True

    def reserve_site(self, candidate, master, near):
        site = self.sites.find(near, self.width_sites(master))
        if site is not None:
            candidate.reservations.append((site[0], site[1], self.width_sites(master)))
        return site

    def site_center(self, site, master):
        width, height = self.size(master)
        return (site[0] + width / 2, site[1] + height / 2)

    def add_buffer(self, candidate, net, loads, master, near, gain_ps, site=None):
        candidate.refused = self.port_buffer_blocker(net, loads)
        if candidate.refused:
            return None
        if site is None:
            site = self.reserve_site(candidate, master, near)
        if site is None:
            return None
        instance, new_net = self.new_names()
        candidate.area_um2 += self.area(master)
        candidate.objects.update([net, instance, new_net] + list(loads))
        self._edit("insert_buffer", candidate, gain_ps, {"net": net}, net=net, loads=list(loads), master=master,
                   instance=instance, new_net=new_net, site=[int(site[0]), int(site[1]), site[2]])
        return new_net

    def add_clone(self, candidate, instance, loads, near, gain_ps):
        master = self.netlist.master_of(instance)
        site = self.reserve_site(candidate, master, near)
        if site is None:
            return None
        clone, new_net = self.new_names()
        candidate.area_um2 += self.area(master)
        candidate.objects.update([instance, clone, new_net] + list(loads))
        self._edit("clone", candidate, gain_ps, {"master": master}, instance=instance, new_instance=clone,
                   new_net=new_net, loads=list(loads), site=[int(site[0]), int(site[1]), site[2]])
        return new_net

    def add_move(self, candidate, instance, site, gain_ps):
        # The old sites are freed when the move is kept; the new ones are
        # reserved by the caller's search.
        record = self.design.instances[instance]
        place = [int(record.origin[0]), int(record.origin[1]), record.orient]
        candidate.vacate.append(self.netlist.box(instance))
        candidate.objects.add(instance)
        self._edit("move", candidate, gain_ps, {"site": place}, instance=instance,
                   site=[int(site[0]), int(site[1]), site[2]])

    def add_removal(self, candidate, instance, input_net, output_net, gain_ps):
        master = self.netlist.master_of(instance)
        candidate.area_um2 -= self.area(master)
        candidate.vacate.append(self.netlist.box(instance))
        candidate.objects.update([instance, input_net, output_net])
        self._edit("remove_buffer", candidate, gain_ps,
                   {"master": master, "input_net": input_net, "output_net": output_net}, instance=instance)

    def abandon(self, candidate):
        for x, y, width in candidate.reservations:
            self.sites.release(x, y, width)
        for box, extra in candidate.beside:
            self.sites.release_beside(box, extra)
        candidate.reservations.clear()
        candidate.beside.clear()

    # EDITED NETS
    def edited_nets(self, edits):
        created, changed, removed = set(), set(), set()
        for edit in edits:
            if edit["op"] == "insert_buffer":
                created.add(edit["new_net"])
                changed.add(edit["net"])
            elif edit["op"] == "remove_buffer":
                changed.add(edit["pre"]["input_net"])
                removed.add(edit["pre"]["output_net"])
            elif edit["op"] == "resize":
                for pin in self.master_pins(edit["master"]):
                    net = self.netlist.net_of(f"{edit['instance']}/{pin}")
                    if net:
                        changed.add(net)
        return created - removed, changed - created - removed

    @staticmethod
    def edited_masters(edits):
        return {edit["instance"]: edit["master"] for edit in edits if edit["op"] in ("insert_buffer", "resize")}

    def net_margin(self, candidate):
        created, changed = self.edited_nets(candidate.edits)
        masters = self.edited_masters(candidate.edits)
        for net in sorted(created):
            if self.net_usage(net, masters) > NEW_NET_SHARE:
                return "setup_trade"
        for net in sorted(changed):
            if self.net_usage(net, masters) > max(CHANGED_NET_SHARE, candidate.usage_before.get(net, 0.0)):
                return "setup_trade"
        return None

    # CLOCK SLEW
    def clock_slew_scenarios(self):
        return self.scenarios_of_role("typical") or self.scenarios_of_role("slow")

    def clock_pins_behind(self, edits):
        """Register clock pins on the clock nets that the edits change or
        create, and on the clock nets that those feed through the tree."""
        waiting, clock_nets = [], set()

        def clock(net):
            return net in clock_nets or (self.netlist.has_net(net) and self.netlist.is_clock(net))

        def reach(net):
            if self.netlist.has_net(net) and self.netlist.is_clock(net):
                waiting.extend(self.netlist.loads(net))

        for edit in edits:
            op = edit["op"]
            if op == "insert_buffer" and clock(edit["net"]):
                clock_nets.add(edit["new_net"])
                waiting.extend(edit["loads"])
                reach(edit["net"])
            elif op == "remove_buffer":
                reach(edit["pre"]["input_net"])
                reach(edit["pre"]["output_net"])
            elif op == "resize":
                for pin in self.master_pins(edit["master"]):
                    reach(self.netlist.net_of(f"{edit['instance']}/{pin}"))

        found, seen = set(), set()
        while waiting:
            pin = waiting.pop()
            if pin in seen:
                continue
            seen.add(pin)
            instance, name = self.netlist.split(pin)
            if instance == PORT:
                continue
            cell = self.library.cells.get(self.netlist.master_of(instance))
            if cell is None or name not in cell.pins:
                continue
            if cell.pins[name].clock and not cell.clock_gate:
                found.add(pin)
            elif cell.clock_gate or not cell.sequential:
                for output in cell.outputs:
                    reach(self.netlist.net_of(f"{instance}/{output}"))
        return sorted(found)

    def clock_pins_of(self, instance):
        # A moved cell changes the wire of every net on its pins, the nets
        # that a resize of it would reach.
        master = self.netlist.master_of(instance)
        return self.clock_pins_behind([{"op": "resize", "instance": instance, "master": master}])

    def clock_slews(self, pins):
        return self.timers.slews(pins, self.clock_slew_scenarios())

    def clock_slew_fault(self, candidate):
        # A pin over the limit before the move may stay there but get no worse.
        if not candidate.clock_slews:
            return None, {}
        limit = self.config.clock_slew_ps / 1000.0
        now = self.clock_slews(sorted(candidate.clock_slews))
        worst = None
        for scenario, figures in now.items():
            for pin, slew in figures.items():
                before = candidate.clock_slews[pin].get(scenario)
                if slew is None or slew <= max(limit, before or 0.0) + EPSILON_NS:
                    continue
                if worst is None or slew > worst[0]:
                    worst = (slew, before, pin, scenario)
        if worst is None:
            return None, {}
        slew, before, pin, scenario = worst
        return "clock_slew", {"clock_slew": {"pin": pin, "scenario": scenario.name, "slew_ns": round(slew, 4),
                                             "before_ns": None if before is None else round(before, 4),
                                             "limit_ns": limit}}

    # TRIALS
    def excluded_edit(self, edit):
        return bool(self.excluded_keys) and not self.excluded_keys.isdisjoint(exclusion_keys(edit))

    def stage(self, candidate):
        # Sends only the edits the timers have not seen, so a candidate can
        # grow while its first edits are already stacked.
        if any(self.excluded_edit(edit) for edit in candidate.edits[candidate.sent:]):
            self.withdraw(candidate)
            return "regressed"
        if not self.budget.can_spend(candidate.area_um2):
            self.withdraw(candidate)
            return "area_budget"
        _, changed = self.edited_nets(candidate.edits[candidate.sent:])
        masters = self.edited_masters(candidate.edits[:candidate.sent])
        for net in sorted(changed - set(candidate.usage_before)):
            if self.netlist.has_net(net):
                candidate.usage_before[net] = self.net_usage(net, masters)
        if candidate.timed:
            pins = [pin for pin in self.clock_pins_behind(candidate.edits[candidate.sent:])
                    if pin not in candidate.clock_slews]
            if pins:
                for scenario, figures in self.clock_slews(pins).items():
                    for pin, slew in figures.items():
                        candidate.clock_slews.setdefault(pin, {})[scenario] = slew
        # Only the last edit is summarized: the timers' summary of a state
        # between two edits of one candidate is never judged.
        try:
            unsent = candidate.edits[candidate.sent:]
            for position, edit in enumerate(unsent):
                last = position == len(unsent) - 1
                after = self.timers.try_edit(edit, summarize=last)
                if last:
                    candidate.after = after
                candidate.sent += 1
        except EditRefused:
            self.withdraw(candidate)
            return "no_candidate"
        return None

    def withdraw(self, candidate):
        # The state before the candidate is known, so the undos are quiet.
        for _ in range(candidate.sent):
            self.timers.undo(summarize=False)
        candidate.sent = 0
        candidate.after = None
        self.abandon(candidate)

    def trial(self, candidate, judge, margin=True):
        if not candidate.edits:
            self.abandon(candidate)
            return Trial(False, "no_candidate")
        refused = self.stage(candidate)
        if refused:
            self.record(candidate, refused)
            return Trial(False, refused)
        before, after = self.state, candidate.after
        reason = judge(before, after) or (self.net_margin(candidate) if margin else None)
        figures = {}
        if reason is None:
            reason, figures = self.clock_slew_fault(candidate)
        self.record(candidate, reason, before, after, **figures)
        if reason is not None:
            self.withdraw(candidate)
            return Trial(False, reason, before, after)
        self._commit(candidate)
        self.state = after
        return Trial(True, None, before, after)

    def keep_untimed(self, candidate):
        # For edits on a net that carries no timing, such as a tie cell's:
        # the timers take the edits and their summary becomes the state, but
        # nothing is judged. The site map and the area budget still apply.
        candidate.timed = False
        return self.trial(candidate, lambda before, after: None, margin=False)

    def note(self, target, why, reason, **figures):
        self.trials.append(dict({"target": target, "why": why, "kept": False, "reason": reason}, **figures))

    def record(self, candidate, reason, before=None, after=None, **figures):
        # One line per what-if trial, so that a violation left over can be
        # traced to the candidates that were tried for it.
        entry = {"target": candidate.target, "why": candidate.reason, "kept": reason is None, "reason": reason,
                 "cells": [edit.get("master") or edit["op"] for edit in candidate.edits],
                 "gain_ps": [edit.get("gain_ps") for edit in candidate.edits]}
        if before is not None and after is not None:
            entry["change"] = {
                scenario.name: {key: round((after[scenario][key] or 0.0) - (before[scenario][key] or 0.0), 4)
                                for key in ("wns", "tns", "hold_wns", "hold_tns")}
                for scenario in self.scenarios}
        entry.update(figures)
        self.trials.append(entry)

    def _commit(self, candidate):
        for edit in candidate.edits:
            if edit["op"] == "insert_buffer":
                width, height = self.size(edit["master"])
                input_pin, output_pin = self.buffer_pins(edit["master"])
                self.netlist.apply(edit, input_pin, output_pin, width, height)
            elif edit["op"] == "clone":
                width, height = self.size(self.netlist.master_of(edit["instance"]))
                self.netlist.apply(edit, width=width, height=height)
            else:
                self.netlist.apply(edit)
            self.edits.append(edit)
        for box in candidate.vacate:
            self.sites.vacate(box)
        self.budget.spend(candidate.area_um2)
        self.pending += len(candidate.edits)

    def flush(self):
        if self.pending:
            self.timers.keep()
            self.pending = 0

    # JUDGEMENT
    def wns_loss(self, before, after, scenario):
        # WNS counts clamped at zero: positive margin may be spent down to the
        # setup guard band, a failing scenario may not get worse.
        guard = self.config.setup_guard_ps / 1000.0
        floor = min(max(before[scenario]["wns"], self.phase_start[scenario]["wns"]), guard)
        return max(0.0, floor - after[scenario]["wns"])

    def setup_loss(self, before, after):
        noise = self.config.tns_noise_ps / 1000.0
        for scenario in self.scenarios:
            if self.wns_loss(before, after, scenario) > EPSILON_NS:
                return "setup_trade"
        for mode in self.modes:
            slow = [scenario for scenario in self.scenarios if scenario.mode == mode and self.role(scenario) == "slow"]
            now = sum(after[scenario]["tns"] for scenario in slow)
            if now < sum(before[scenario]["tns"] for scenario in slow) - noise:
                return "setup_trade"
            if now < sum(self.phase_start[scenario]["tns"] for scenario in slow) - noise:
                return "setup_trade"
        return None

    def new_faults(self, before, after, hold=True, electrical=True):
        for scenario in self.scenarios:
            if hold and after[scenario]["hold_count"] > before[scenario]["hold_count"]:
                return "setup_trade"
            if electrical and any(after[scenario][kind] > before[scenario][kind] for kind in ELECTRICAL_KINDS):
                return "setup_trade"
        return None

    def slow_tns(self, summaries, mode=None):
        return sum(summaries[scenario]["tns"] for scenario in self.scenarios
                   if self.role(scenario) == "slow" and (mode is None or scenario.mode == mode))

    def electrical_total(self, summaries):
        return sum(summaries[scenario][kind] for scenario in self.scenarios for kind in ELECTRICAL_KINDS)

    # LEFTOVERS
    def leave(self, kind, scenario, pin, reason, slack_ns=None, figures=None):
        target = self.target(kind, scenario, pin)
        entry = {"target": target, "kind": kind, "mode": scenario.mode, "corner": scenario.corner, "pin": pin,
                 "reason": reason}
        if slack_ns is not None:
            entry["slack_ns"] = round(float(slack_ns), 4)
        if figures:
            entry["figures"] = figures
        self.unresolved[target] = entry


def exclusion_keys(edit):
    # An excluded edit matches on its op and instance, or on its op, net and loads.
    keys = []
    if edit.get("instance"):
        keys.append((edit["op"], "instance", edit["instance"]))
    if edit.get("net"):
        keys.append((edit["op"], "net", edit["net"], frozenset(edit.get("loads") or ())))
    return keys


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
