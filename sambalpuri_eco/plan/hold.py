import itertools
import math
from dataclasses import dataclass, field

from .context import NEW_NET_SHARE, Candidate, centroid
from .delays import WIRE_PF_PER_UM, DelayModel
from .electrical import pick_reason
from .netlist import PORT

MAX_CHAIN = 6
MAX_PASSES = 4
FIRST_BATCH = 8
BATCH = 40
PATHS_PER_PASS = 200
SIDE_PINS_PER_NET = 32
INTERNAL_WIRE_UM = 10.0
LAST_CELL_HEADROOM = 1.3
TIGHT_LOAD_FACTOR = 1.5
# Needs are planned 3% over the guard band, so that a chain confirmed a few
# ps short does not cost another pass.
NEED_MARGIN = 1.03
# Largest reroute loss that an endpoint's margin takes on.
MARGIN_LIMIT_NS = 0.1
GIVE_UP = ("no_room", "area_budget", "dont_touch")
# Largest delay that a refused branch chain adds to its endpoint's need.
SHORTFALL_LIMIT_NS = 0.3


@dataclass
class Insertion:
    net: str
    loads: list
    chain: tuple
    delays: dict
    near: tuple


@dataclass
class Point:
    net: str
    pin: str
    side: list


@dataclass
class Plan:
    endpoints: list
    scenario: object
    insertions: list = field(default_factory=list)
    points: list = field(default_factory=list)
    need: dict = field(default_factory=dict)

    @property
    def deep(self):
        return bool(self.points)

    def delay(self, corner):
        return sum(insertion.delays[corner] for insertion in self.insertions)


class ChainBook:
    """Every chain of the allowed delay cells and buffers, at most one buffer and that one last."""

    def __init__(self, context, model):
        self.context = context
        self.model = model
        self.corners = [corner.name for corner in context.config.corners]
        self.slow = [corner.name for corner in context.config.corners if corner.role == "slow"]
        delays = sorted({master for master in context.config.delays if context.usable(master)}, key=context.area)
        buffers = sorted({master for master in context.config.buffers if context.usable(master)}, key=context.area)
        self.buffer_order = buffers
        self.shapes = []
        for size in range(0, MAX_CHAIN + 1):
            for cells in itertools.combinations_with_replacement(delays, size):
                ordered = tuple(sorted(cells, key=lambda master: -model.cell_delay(self.slow[0], master, 0.01)))
                if ordered:
                    self.shapes.append(ordered)
                if size < MAX_CHAIN:
                    for buffer in buffers:
                        self.shapes.append(ordered + (buffer,))
        self.internal = {}
        for shape in self.shapes:
            self.internal[shape] = {corner: self._internal(corner, shape) for corner in self.corners}
        self.cache = {}

    def _internal(self, corner, shape):
        total = 0.0
        for position, master in enumerate(shape[:-1]):
            load = self.model.input_pf(shape[position + 1]) + WIRE_PF_PER_UM * INTERNAL_WIRE_UM
            total += self.model.cell_delay(corner, master, load)
        return total

    def tight_buffer(self, load_pf, tight):
        # The smallest buffer that meets the pin's slew limit: a sharper
        # slew than needed raises an SRAM's hold requirement. The load is
        # taken at its upper estimate, since the last cell's wire is known
        # only after placement and the timers refuse a new net over margin.
        for master in self.buffer_order:
            slews = [self.model.output_slew(corner, master, load_pf * TIGHT_LOAD_FACTOR) for corner in self.slow]
            if all(slew is None or slew <= tight * NEW_NET_SHARE for slew in slews):
                return master
        return None

    def options(self, load_pf, tight=None):
        key = (round(load_pf, 3), tight)
        if key in self.cache:
            return self.cache[key]
        found = []
        last_delay = {}
        buffer = self.tight_buffer(load_pf, tight) if tight is not None else None
        for shape in self.shapes:
            last = shape[-1]
            limit = self.context.max_cap_pf(last)
            if limit is not None and limit < load_pf * LAST_CELL_HEADROOM:
                continue
            if tight is not None and last != buffer:
                continue
            if last not in last_delay:
                last_delay[last] = {corner: self.model.cell_delay(corner, last, load_pf) for corner in self.corners}
            delays = {corner: self.internal[shape][corner] + last_delay[last][corner] for corner in self.corners}
            area = sum(self.context.area(master) for master in shape)
            found.append((area, self.slow_delay(delays), shape, delays))
        found.sort(key=lambda option: (option[0], option[1]))
        self.cache[key] = found
        return found

    def slow_delay(self, delays):
        return max(delays[corner] for corner in self.slow)

    def choose(self, need, capacity, load_pf, tight=None):
        best = None
        for _, slow_delay, shape, delays in self.options(load_pf, tight):
            if slow_delay > capacity:
                continue
            shortfall = [need[corner] - delays[corner] for corner in need if need[corner] > 0]
            if all(value <= 0 for value in shortfall):
                return shape, delays, True
            coverage = min((delays[corner] / need[corner] for corner in need if need[corner] > 0), default=1.0)
            if best is None or coverage > best[0] + 1e-9:
                best = (coverage, shape, delays)
        if best is None:
            return None, None, False
        return best[1], best[2], False


def plan_hold(context, phase_deadline):
    masters = sorted({master for master in context.config.delays + context.config.buffers if context.usable(master)})
    if not masters:
        return
    model = DelayModel(context.config, context.cells, masters)
    guard = context.config.hold_guard_ps / 1000.0
    context.phase_start = dict(context.state)
    outcome = {}
    proofs = {}
    given_up = set()
    # per endpoint and corner, delay that a refused chain showed missing
    short = {}

    for _ in range(MAX_PASSES):
        if context.seconds_left(phase_deadline) <= 0:
            context.timed_out.append("hold")
            break
        # endpoints short of the guard band
        book = ChainBook(context, model)
        slack = shortfalls(context, guard)
        pins = sorted(pin for pin in slack if pin not in given_up)
        if not pins:
            break
        setup = context.timers.slacks(pins)

        # endpoint branches, then paths
        plans, deep = endpoint_plans(context, book, pins, slack, setup, guard, outcome, short)
        deep.sort(key=lambda pin: min(slack[pin].values()))
        plans += path_plans(context, book, deep[:PATHS_PER_PASS], slack, guard, outcome, proofs, given_up,
                            phase_deadline)

        # worst first
        plans.sort(key=lambda plan: min(min(slack[pin].values()) for pin in plan.endpoints))
        known = {pin: dict(corners) for pin, corners in short.items()}
        accepted = apply_plans(context, model, book, plans, slack, outcome, given_up, phase_deadline, short)
        # a refused chain that showed missing delay earns another pass
        if not accepted and short == known:
            break

    # LEFTOVERS
    report = context.timers.endpoints("hold", 0.0)
    for pin, items in group_report(report).items():
        scenario, value = min(items.items(), key=lambda item: item[1])
        if value >= 0:
            continue
        if pin in proofs:
            context.leave("hold", scenario, pin, "unfixable_hold", slack_ns=value, figures=proofs[pin])
        elif pin in outcome:
            context.leave("hold", scenario, pin, pick_reason(outcome[pin]), slack_ns=value)


def shortfalls(context, guard):
    """Hold slack per endpoint and scenario where it is under the guard band,
    each endpoint's margin taken off."""
    margins = context.hold_margins
    report = context.timers.endpoints("hold", guard + max(max(margins.values(), default=0.0),
                                                          macro_pin_margin(context)))
    slack = {}
    for scenario, items in report.items():
        for pin, value in items:
            # an endpoint that lost hold to an earlier round's reroute is planned with that loss on top
            value -= endpoint_margin(context, pin)
            if value < guard:
                slack.setdefault(pin, {})[scenario] = value
    return slack


def macro_pin_margin(context):
    return context.config.macro_pin_hold_margin_ps / 1000.0


def endpoint_margin(context, pin):
    # A macro input pin loses more hold to a reroute than a flip-flop does, so
    # it carries a margin from the first round on.
    margin = context.hold_margins.get(pin, 0.0)
    if context.netlist.is_macro_pin(pin):
        margin = max(margin, macro_pin_margin(context))
    return margin


def forecast(context):
    """Hold slacks under the guard band plus the largest margin, as the
    timers see them at the end of planning."""
    limit = context.config.hold_guard_ps / 1000.0 + MARGIN_LIMIT_NS
    return {pin: {scenario.name: value for scenario, value in items.items()}
            for pin, items in group_report(context.timers.endpoints("hold", limit)).items()}


def learn_margins(margins, planned, judged, limit_ns):
    """Raises each endpoint's margin to the hold slack it lost between the
    end of planning and the next extraction. An endpoint missing from the
    forecast was at the forecast's limit or above it."""
    learned = dict(margins)
    for pin, scenarios in judged.items():
        for scenario, value in scenarios.items():
            before = planned.get(pin, {}).get(scenario, limit_ns)
            loss = min(before - value, MARGIN_LIMIT_NS)
            if loss > learned.get(pin, 0.0):
                learned[pin] = loss
    return learned


def group_report(report):
    grouped = {}
    for scenario, items in report.items():
        for pin, value in items:
            grouped.setdefault(pin, {})[scenario] = value
    return grouped


def corner_need(context, slack_by_scenario, guard, extra=None):
    need = {corner.name: 0.0 for corner in context.config.corners}
    for scenario, value in slack_by_scenario.items():
        need[scenario.corner] = max(need[scenario.corner], (guard - value) * NEED_MARGIN)
    for corner, value in (extra or {}).items():
        if need.get(corner, 0.0) > 0:
            need[corner] += value
    return need


def capacity(context, setup, pins):
    # Typical-corner slack must cover the slow delay too; the insertion rule
    # does not scale the delay per corner.
    guard = context.config.setup_guard_ps / 1000.0
    values = []
    per_mode = {}
    for scenario, slacks in setup.items():
        if context.role(scenario) not in ("slow", "typical"):
            continue
        for pin in pins:
            pair = slacks.get(pin)
            if pair is None or pair[0] is None:
                continue
            values.append(pair[0] - guard)
            per_mode[scenario.mode] = min(per_mode.get(scenario.mode, math.inf), pair[0])
    return (min(values) if values else math.inf), per_mode


def load_pf(context, loads, points):
    return sum(context.pin_pf(load) for load in loads) + WIRE_PF_PER_UM * context.wire_um(points)


def worst_scenario(slack_by_scenario):
    return min(slack_by_scenario.items(), key=lambda item: (item[1], item[0].name))[0]


# ENDPOINT BRANCHES
def endpoint_plans(context, book, pins, slack, setup, guard, outcome, short=None):
    groups = {}
    deep = []
    for pin in pins:
        net = context.netlist.net_of(pin)
        blocked = context.net_blocker(net) if net else "no_candidate"
        if blocked:
            outcome.setdefault(pin, []).append(blocked)
            deep.append(pin)
            continue
        groups.setdefault(net, []).append(pin)

    plans = []
    for net in sorted(groups):
        members = groups[net]
        plan = branch_plan(context, book, net, members, slack, setup, guard, short)
        if plan is None and len(members) > 1:
            for member in members:
                single = branch_plan(context, book, net, [member], slack, setup, guard, short)
                if single is None:
                    deep.append(member)
                else:
                    plans.append(single)
        elif plan is None:
            deep.extend(members)
        else:
            plans.append(plan)
    return plans, deep


def branch_plan(context, book, net, members, slack, setup, guard, short=None):
    if context.port_buffer_blocker(net, members):
        return None
    merged = {}
    extra = {}
    for pin in members:
        for scenario, value in slack[pin].items():
            merged[scenario] = min(merged.get(scenario, math.inf), value)
        for corner, value in (short or {}).get(pin, {}).items():
            extra[corner] = max(extra.get(corner, 0.0), value)
    need = corner_need(context, merged, guard, extra)
    room, _ = capacity(context, setup, members)
    points = context.points(members, net)
    shape, delays, covers = book.choose(need, room, load_pf(context, members, points),
                                        context.tight_transition(members))
    if not covers:
        return None
    insertion = Insertion(net, list(members), shape, delays, centroid(points))
    return Plan(list(members), worst_scenario(merged), [insertion])


# PATH BRANCHES
def path_plans(context, book, pins, slack, guard, outcome, proofs, given_up, phase_deadline, noted=True):
    paths = {}
    for pin in pins:
        if context.seconds_left(phase_deadline) <= 0:
            break
        path = context.timers.path(worst_scenario(slack[pin]), pin, "hold")
        paths[pin] = branches(context, path)

    # branch slacks in one request
    wanted = list(dict.fromkeys(pin for found in paths.values() for pin in pins_of(found)))
    figures = context.timers.slacks(wanted) if wanted else {}

    plans = []
    claimed = set()
    for pin, found in paths.items():
        if not found:
            outcome.setdefault(pin, []).append("dont_touch")
            given_up.add(pin)
            continue
        plan, proof = distribute(context, book, pin, found, slack[pin], figures, guard, claimed)
        if plan is None and noted:
            context.note(context.target("hold", worst_scenario(slack[pin]), pin), "hold_path",
                         "unfixable_hold" if proof is not None else "contested", proof=proof,
                         points=len(found))
        if plan is None and proof is not None:
            proofs[pin] = proof
            given_up.add(pin)
        if plan is None:
            continue
        plans.append(plan)
    return plans


def branches(context, path):
    found = []
    for previous, point in zip(path, path[1:]):
        first, _ = context.netlist.split(previous["pin"])
        second, _ = context.netlist.split(point["pin"])
        if first == second and first != PORT:
            continue
        net = point.get("net") or context.netlist.net_of(point["pin"])
        if not net or context.net_blocker(net):
            continue
        if point["pin"] not in context.netlist.loads(net):
            continue
        if context.port_buffer_blocker(net, [point["pin"]]):
            continue
        side = [load for load in context.netlist.loads(net) if load != point["pin"]][:SIDE_PINS_PER_NET]
        found.append(Point(net, point["pin"], side))
    found.reverse()
    return found


def pins_of(points):
    return [pin for point in points for pin in [point.pin] + point.side]


def covered(remaining):
    return all(value <= 0 for value in remaining.values())


def take(remaining, delays):
    for corner in remaining:
        remaining[corner] -= delays[corner]


def distribute(context, book, endpoint, found, slack_by_scenario, figures, guard, claimed):
    # Here each point is judged on its own setup slack, as the rule reads.
    # Where two points share a setup path, spread finds out on the timers.
    need = corner_need(context, slack_by_scenario, guard)
    remaining = dict(need)
    best_setup = {}
    total_slow = 0.0
    contested = False
    rooms = []
    for point in found:
        if point.pin in claimed:
            contested = True
            continue
        room, per_mode = capacity(context, figures, [point.pin])
        for mode, value in per_mode.items():
            best_setup[mode] = max(best_setup.get(mode, -math.inf), value)
        rooms.append((room, point))

    # widest room first
    rooms.sort(key=lambda item: -item[0])
    used = []
    for room, point in rooms:
        if covered(remaining):
            break
        shape, delays, _ = book.choose(remaining, room, point_load(context, point),
                                       context.tight_transition([point.pin] + point.side))
        if shape is None:
            continue
        used.append(point.pin)
        total_slow += book.slow_delay(delays)
        take(remaining, delays)

    if used and covered(remaining):
        claimed.update(used)
        plan = Plan([endpoint], worst_scenario(slack_by_scenario), points=[point for _, point in rooms], need=need)
        return plan, None
    if contested:
        return None, None

    # proof of no distribution
    proof = {
        "need_ps": {corner: round(value * 1000, 1) for corner, value in need.items()},
        "best_chain_slow_ps": round(total_slow * 1000, 1),
        "best_setup_slack_ps": {mode: round(value * 1000, 1) for mode, value in sorted(best_setup.items())},
        "insertion_points": len(found),
    }
    return None, proof


def point_load(context, point):
    return load_pf(context, [point.pin], context.points([point.pin], point.net))


def spread(context, book, plan, guard, candidate=None, moved=None):
    # A candidate handed in may already hold staged chains, which have moved
    # the loads in moved off their nets in the timers though not yet in the
    # planner's netlist.
    if candidate is None:
        candidate = Candidate(context.target("hold", plan.scenario, plan.endpoints[0]), "hold_delay")
    moved = set() if moved is None else moved
    remaining = dict(plan.need)
    points = [point for point in plan.points
              if context.netlist.net_of(point.pin) == point.net and point.pin not in moved]
    figures = context.timers.slacks(pins_of(points))

    while points and not covered(remaining):
        room = {point.pin: capacity(context, figures, [point.pin])[0] for point in points}
        point = max(points, key=lambda point: room[point.pin])
        points.remove(point)
        shape, delays, _ = book.choose(remaining, room[point.pin], point_load(context, point),
                                       context.tight_transition([point.pin] + point.side))
        if shape is None:
            continue

        # failing side loads with room for the chain
        loads = [point.pin]
        slow_delay = book.slow_delay(delays)
        for load in point.side:
            if context.netlist.net_of(load) != point.net or load in moved:
                continue
            holds = [slacks[load][1] for slacks in figures.values()
                     if slacks.get(load) and slacks[load][1] is not None]
            if holds and min(holds) < guard and capacity(context, figures, [load])[0] >= slow_delay \
                    and not context.port_buffer_blocker(point.net, loads + [load]):
                loads.append(load)

        insertion = Insertion(point.net, loads, shape, delays, centroid(context.points(loads, point.net)))
        if not add_chain(context, candidate, insertion, plan.scenario.corner):
            context.withdraw(candidate)
            return candidate.refused or "no_room"
        refused = context.stage(candidate)
        if refused:
            return refused
        moved.update(loads)
        take(remaining, delays)
        if points and not covered(remaining):
            figures = context.timers.slacks(pins_of(points))

    if not covered(remaining):
        context.withdraw(candidate)
        return "setup_trade"
    return candidate


# TRIALS
def apply_plans(context, model, book, plans, slack, outcome, given_up, phase_deadline, short=None):
    guard = context.config.hold_guard_ps / 1000.0
    accepted = 0
    batch = []
    size = FIRST_BATCH
    for plan in plans:
        if context.seconds_left(phase_deadline) <= 0:
            context.timed_out.append("hold")
            break
        if not current(context, plan):
            continue
        candidate = spread(context, book, plan, guard) if plan.deep else build(context, plan)
        if isinstance(candidate, str):
            reason = candidate
            context.note(context.target("hold", plan.scenario, plan.endpoints[0]), "hold_delay", reason,
                         deep=plan.deep)
        else:
            reason = context.trial(candidate, lambda before, after: judge_branch(context, plan, before, after,
                                                                               slack, short)).reason
        if reason is not None:
            for pin in plan.endpoints:
                outcome.setdefault(pin, []).append(reason)
                if reason in GIVE_UP:
                    given_up.add(pin)
            continue
        accepted += 1
        batch.append(plan)
        if len(batch) >= size:
            confirm(context, model, batch, slack)
            batch = []
            size = BATCH
    if batch:
        confirm(context, model, batch, slack)
    context.flush()
    return accepted


def current(context, plan):
    if plan.deep:
        return any(context.netlist.net_of(point.pin) == point.net for point in plan.points)
    for insertion in plan.insertions:
        if not context.netlist.has_net(insertion.net):
            return False
        if any(context.netlist.net_of(load) != insertion.net for load in insertion.loads):
            return False
    return True


def build(context, plan):
    candidate = Candidate(context.target("hold", plan.scenario, plan.endpoints[0]), "hold_delay")
    for insertion in plan.insertions:
        if not add_chain(context, candidate, insertion, plan.scenario.corner):
            context.abandon(candidate)
            return candidate.refused or "no_room"
    return candidate


def add_chain(context, candidate, insertion, corner):
    candidate.refused = context.port_buffer_blocker(insertion.net, insertion.loads)
    if candidate.refused:
        return False

    # The last cell drives the loads, so it takes the site nearest them and
    # the cells before it line up behind it.
    sites = []
    near = insertion.near
    for master in reversed(insertion.chain):
        site = context.reserve_site(candidate, master, near)
        if site is None:
            return False
        sites.append(site)
        near = context.site_center(site, master)
    sites.reverse()

    net = insertion.net
    gain = insertion.delays[corner] * 1000 / len(insertion.chain)
    for master, site in zip(insertion.chain, sites):
        net = context.add_buffer(candidate, net, insertion.loads, master, None, gain, site=site)
        if net is None:
            return False
    return True


def judge_branch(context, plan, before, after, slack, short):
    reason = judge(context, before, after)
    if reason == "no_candidate" and short is not None and not plan.deep:
        learn_shortfall(context, plan, slack, context.timers.slacks(plan.endpoints), short)
    return reason


def learn_shortfall(context, plan, slack, now, short):
    """A branch chain whose trial lowered the hold total delivered less than
    its planned delay at the endpoint. What went missing, the planned delay
    plus the measured loss, is taken as a requirement that grew with the
    chain (at an SRAM pin, the hold requirement rises with a sharper data
    slew) and is added to the endpoint's need in the round's later passes,
    so that the book offers a longer chain."""
    for pin in plan.endpoints:
        for scenario, before in slack.get(pin, {}).items():
            pair = now.get(scenario, {}).get(pin)
            if pair is None or pair[1] is None:
                continue
            corner = scenario.corner
            planned = plan.delay(corner)
            # the pass's slack has the endpoint's margin taken off
            loss = before + endpoint_margin(context, pin) - pair[1]
            missing = min(planned + loss, SHORTFALL_LIMIT_NS)
            if missing > short.get(pin, {}).get(corner, 0.0):
                short.setdefault(pin, {})[corner] = missing


def judge(context, before, after):
    reason = context.setup_loss(before, after) or context.new_faults(before, after)
    if reason:
        return reason
    if sum(after[scenario]["hold_tns"] for scenario in context.scenarios) < \
            sum(before[scenario]["hold_tns"] for scenario in context.scenarios) - 1e-6:
        return "no_candidate"
    return None


def confirm(context, model, plans, slack):
    context.flush()
    pins = [pin for plan in plans for pin in plan.endpoints]
    now = context.timers.slacks(pins)
    for plan in plans:
        if plan.deep or len(plan.insertions) != 1:
            continue
        for corner in {scenario.corner for scenario in context.scenarios}:
            observed = []
            for pin in plan.endpoints:
                for scenario, value in slack[pin].items():
                    if scenario.corner != corner:
                        continue
                    pair = now.get(scenario, {}).get(pin)
                    if pair is None or pair[1] is None:
                        continue
                    observed.append(pair[1] - value - endpoint_margin(context, pin))
            if observed:
                observed.sort()
                model.learn(corner, plan.delay(corner), observed[len(observed) // 2])
